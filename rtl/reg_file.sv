module reg_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_acknowledge,
  output logic [31:0] reg_read_data,
  output logic        reg_error,
  input  logic        ring_side_ready,
  input  logic        core_reset_seen,
  output logic        core_side_ready,
  input  logic        evt_frame,
  input  logic        evt_frame_dropped,
  input  logic        evt_lane_overflow,
  input  logic        evt_resync,
  input  logic        evt_drop_format,
  input  logic        evt_drop_bad_frame,
  input  logic        evt_drop_no_page_walker,
  input  logic        evt_fragment,
  input  logic        evt_drop_duplicate,
  input  logic        evt_drop_no_page_reserve,
  input  logic        evt_drop_timeout,
  input  logic        evt_drop_late,
  input  logic        evt_message,
  input  logic        evt_section,
  input  logic [6:0]  status_free_pages,
  input  logic [6:0]  status_queue_entries,
  input  logic [8:0]  status_live_contexts,
  output logic        cfg_enable,
  output logic [8:0]  cfg_carrier_prbs,
  output logic        cfg_comp_hdr_present,
  output logic [3:0]  cfg_iq_width,
  output logic [3:0]  cfg_comp_method,
  output logic [9:0]  cfg_timeout,
  output logic [15:0] cfg_age_prescale
);

  localparam logic [31:0] BLOCK_ID = 32'h4D46_4850;
  localparam int COUNTERS = 13;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_CARRIER_PRBS = 10'h002;
  localparam logic [9:0] ADDRESS_COMPRESSION = 10'h003;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h004;
  localparam logic [9:0] ADDRESS_AGE_PRESCALE = 10'h005;
  localparam logic [9:0] ADDRESS_STATUS = 10'h006;
  localparam logic [5:0] COUNTER_PAGE = 6'h01;
  localparam logic [3:0] COUNTER_GAP = 4'h7;

  logic                       request_seen;
  logic                       ring_ready_seen;
  logic                       node_reset_seen;
  logic                       node_ready;
  logic                       reset_pending;
  logic                       handshake_reset;
  logic                       access;
  logic                       write_access;

  logic [13:0]                event_seen;
  logic [6:0]                 free_pages;
  logic [6:0]                 queue_entries;
  logic [8:0]                 live_contexts;
  logic [COUNTERS-1:0][1:0]   increment;
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0]        counter_clear;

  logic                       counter_address;
  logic [3:0]                 counter_index;
  logic [3:0]                 counter_offset [COUNTERS];
  logic [31:0]                read_value;
  logic                       known_address;
  logic                       read_only;

  // handshake with the ring node
  // These synchronizers are never reset, so that a low output is a sample of the ring side and not
  // a reset value.
  sync_2ff u_ring_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (ring_side_ready),
    .q    (ring_ready_seen)
  );

  sync_2ff u_reset_seen_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (core_reset_seen),
    .q    (node_reset_seen)
  );

  sync_2ff u_request_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (reg_request),
    .q    (request_seen)
  );

  // core side state
  // A core reset leaves core_side_ready high and only marks the reset pending. The flag falls once
  // the ring node is seen to hold the core side as not ready, and rises again out of reset when the
  // node lets go, so the node sees it fall after it has seen the reset. A request raised before
  // that is dropped by the node before the core side can take it.
  assign node_ready = ring_ready_seen && !node_reset_seen;

  always_ff @(posedge clk) begin
    if (!node_ready) begin
      core_side_ready <= 1'b0;
      reset_pending <= 1'b0;
    end else if (!core_side_ready) begin
      core_side_ready <= !reset;
      reset_pending <= 1'b0;
    end else if (reset) begin
      reset_pending <= 1'b1;
    end
  end

  assign handshake_reset = reset || reset_pending || !core_side_ready;
  assign access = request_seen && !reg_acknowledge && !handshake_reset;
  assign write_access = access && reg_write;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      reg_acknowledge <= 1'b0;
    end else if (access) begin
      reg_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      reg_acknowledge <= 1'b0;
    end
  end

  // address decode
  // Offset 7 has no counter and is an unknown address. The counters above it keep their
  // offsets.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_offset[index] = index < int'(COUNTER_GAP) ? 4'(index) : 4'(index + 1);
    end
  end

  assign counter_index = reg_address[3:0];
  assign counter_address = reg_address[9:4] == COUNTER_PAGE && counter_index <= 4'(COUNTERS) && counter_index != COUNTER_GAP;

  always_comb begin
    read_value = '0;
    known_address = 1'b1;
    read_only = 1'b0;
    case (reg_address)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
        read_only = 1'b1;
      end
      ADDRESS_CONTROL: begin
        read_value[0] = cfg_enable;
      end
      ADDRESS_CARRIER_PRBS: begin
        read_value[8:0] = cfg_carrier_prbs;
      end
      ADDRESS_COMPRESSION: begin
        read_value[8:0] = {cfg_comp_hdr_present, cfg_comp_method, cfg_iq_width};
      end
      ADDRESS_TIMEOUT: begin
        read_value[9:0] = cfg_timeout;
      end
      ADDRESS_AGE_PRESCALE: begin
        read_value[15:0] = cfg_age_prescale;
      end
      ADDRESS_STATUS: begin
        read_value[6:0] = free_pages;
        read_value[14:8] = queue_entries;
        read_value[24:16] = live_contexts;
        read_only = 1'b1;
      end
      default: begin
        known_address = counter_address;
        for (int index = 0; index < COUNTERS; index++) begin
          if (counter_address && counter_index == counter_offset[index]) begin
            read_value = counter[index];
          end
        end
      end
    endcase
  end

  // answer fields
  // They are never reset. An acknowledge can still be crossing to the ring node when a core
  // reset starts, and the node then takes these fields as the answer.
  always_ff @(posedge clk) begin
    if (access) begin
      reg_read_data <= (!reg_write && known_address) ? read_value : 32'd0;
      reg_error <= !known_address || (reg_write && read_only);
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b1;
      cfg_carrier_prbs <= 9'd273;
      cfg_iq_width <= 4'd9;
      cfg_comp_method <= 4'd1;
      cfg_comp_hdr_present <= 1'b1;
      cfg_timeout <= 10'd256;
      cfg_age_prescale <= 16'd1000;
    end else if (write_access) begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          cfg_enable <= reg_write_data[0];
        end
        ADDRESS_CARRIER_PRBS: begin
          cfg_carrier_prbs <= reg_write_data[8:0];
        end
        ADDRESS_COMPRESSION: begin
          cfg_iq_width <= reg_write_data[3:0];
          cfg_comp_method <= reg_write_data[7:4];
          cfg_comp_hdr_present <= reg_write_data[8];
        end
        ADDRESS_TIMEOUT: begin
          cfg_timeout <= reg_write_data[9:0];
        end
        ADDRESS_AGE_PRESCALE: begin
          cfg_age_prescale <= reg_write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // events and status
  always_ff @(posedge clk) begin
    if (reset) begin
      event_seen <= '0;
    end else begin
      event_seen <= {evt_drop_bad_frame, evt_section, evt_message, evt_drop_late, evt_drop_timeout,
                     evt_drop_no_page_reserve, evt_drop_no_page_walker,
                     evt_drop_duplicate, evt_drop_format, evt_fragment, evt_resync,
                     evt_lane_overflow, evt_frame_dropped, evt_frame};
    end
  end

  always_ff @(posedge clk) begin
    free_pages <= status_free_pages;
    queue_entries <= status_queue_entries;
    live_contexts <= status_live_contexts;
  end

  // counters in address order
  always_comb begin
    increment[0] = {1'b0, event_seen[0]};
    increment[1] = {1'b0, event_seen[1]};
    increment[2] = {1'b0, event_seen[2]};
    increment[3] = {1'b0, event_seen[3]};
    increment[4] = {1'b0, event_seen[4]};
    increment[5] = {1'b0, event_seen[5]};
    increment[6] = {1'b0, event_seen[6]};
    increment[7] = {1'b0, event_seen[7]} + {1'b0, event_seen[8]};
    increment[8] = {1'b0, event_seen[9]};
    increment[9] = {1'b0, event_seen[10]};
    increment[10] = {1'b0, event_seen[11]};
    increment[11] = {1'b0, event_seen[12]};
    increment[12] = {1'b0, event_seen[13]};
  end

  // a clearing write and an event in one cycle leave the event counted
  for (genvar index = 0; index < COUNTERS; index++) begin : counter_bank
    assign counter_clear[index] = write_access && counter_address && counter_index == counter_offset[index];

    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= 32'(increment[index]);
      end else begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

endmodule
