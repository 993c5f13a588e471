module walker_row_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         op_valid,
  input  logic [1:0]   op_kind,
  input  logic         op_section_first,
  input  logic         op_section_last,
  input  logic         op_frag_last,
  input  logic [1:0]   op_reason,
  input  logic [63:0]  op_info,
  input  logic [255:0] op_data,
  output logic         op_pop,

  output logic         page_take,
  output logic         page_take_first,
  input  logic         page_free_valid,
  input  logic [5:0]   page_free_id,
  input  logic [6:0]   page_free_count,
  output logic         page_close,
  output logic [5:0]   page_close_id,
  output logic [5:0]   page_close_next,
  output logic [4:0]   page_close_rows,
  output logic         page_close_last,

  output logic         frag_start,
  output logic [23:0]  frag_key,
  output logic [4:0]   frag_subseq,
  output logic         frag_last,
  output logic [5:0]   frag_head_page,
  input  logic         frag_decision_valid,
  input  logic         frag_admit,
  input  logic         frag_reserve_limited,
  output logic         frag_end,
  output logic         frag_end_ok,

  output logic         row_write,
  output logic [9:0]   row_write_addr,
  output logic [255:0] row_write_data,

  output logic         evt_drop_format,
  output logic         evt_drop_bad_frame,
  output logic         evt_drop_no_page_walker
);

  localparam logic [1:0] OP_BEGIN = 2'd0;
  localparam logic [1:0] OP_ROW = 2'd1;
  localparam logic [1:0] OP_FAIL = 2'd2;
  localparam logic [1:0] OP_COUNT = 2'd3;

  localparam logic [1:0] REASON_FORMAT = 2'd1;
  localparam logic [1:0] REASON_BAD_FRAME = 2'd2;
  localparam logic [1:0] REASON_NO_PAGE = 2'd3;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FRAGMENT = 2'd1;
  localparam logic [1:0] STATE_END = 2'd2;
  localparam logic [1:0] STATE_ARMED = 2'd3;

  logic [1:0]   state;
  logic         decided;
  logic         admitted;
  logic         limited;
  logic         failed;
  logic [1:0]   fail_reason;
  logic [9:0]   frag_row;
  logic [5:0]   current_page;
  logic [5:0]   head_page;
  logic [9:0]   group_addr;
  logic [2:0]   group_used;
  logic         first_group;
  logic         end_group_written;
  logic [7:0]   sections;
  logic [55:0]  header_slot;
  logic [191:0] first_slots;
  logic [255:0] group_slots;

  logic         decision_now;
  logic         admit_now;
  logic         limited_now;
  logic         reserve_room;
  logic         dead;
  logic [5:0]   page_now;
  logic         page_ready;
  logic         group_full;
  logic [4:0]   last_page_rows;

  logic         write_group;
  logic         write_data;
  logic         write_first;
  logic         reserve;
  logic         need_page;
  logic         request_page;
  logic         no_page;
  logic         add_slot;
  logic         start_fragment;
  logic         arm;
  logic         finishing;
  logic         count_event;
  logic [1:0]   event_reason;
  logic         first_load;
  logic         group_load;
  logic         data_load;
  logic         first_clk;
  logic         group_clk;
  logic         data_clk;

  // Rows are written before the decision arrives, to keep short messages at line rate. They go
  // to the fragment's own open pages, which the tracker aborts on a drop, and a drop stops all
  // further writes and takes.
  assign decision_now = decided || (state != STATE_IDLE && frag_decision_valid);
  assign admit_now = decided ? admitted : frag_admit;
  assign limited_now = decided ? limited : frag_reserve_limited;
  assign dead = failed || (decision_now && !admit_now);

  // frag_end is raised in the cycle the decision is seen, once every row is written, and the
  // next fragment can start in that same cycle
  assign finishing = state == STATE_ARMED && decision_now;
  assign frag_end = finishing;

  // a page taken this cycle is addressed straight from the page table
  assign page_now = page_take ? page_free_id : current_page;
  assign page_ready = frag_row[3:0] != 4'd0 || page_take;
  assign group_full = group_used == 3'd4;
  assign last_page_rows = frag_row[3:0] == 4'd0 ? 5'd16 : {1'b0, frag_row[3:0]};

  // step of the head operation
  always_comb begin
    write_group = 1'b0;
    write_data = 1'b0;
    write_first = 1'b0;
    reserve = 1'b0;
    need_page = 1'b0;
    add_slot = 1'b0;
    start_fragment = 1'b0;
    arm = 1'b0;
    count_event = 1'b0;
    event_reason = op_reason;
    op_pop = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (op_valid) begin
          op_pop = 1'b1;
          if (op_kind == OP_BEGIN) begin
            start_fragment = 1'b1;
          end
          if (op_kind == OP_COUNT) begin
            count_event = 1'b1;
          end
        end
      end

      STATE_ARMED: begin
        if (finishing) begin
          count_event = admit_now && failed;
          event_reason = fail_reason;
          if (op_valid && op_kind == OP_BEGIN) begin
            op_pop = 1'b1;
            start_fragment = 1'b1;
          end
        end
      end

      STATE_FRAGMENT: begin
        if (op_valid) begin
          if (op_kind != OP_ROW || dead) begin
            op_pop = 1'b1;
          end else if (op_section_first && group_full) begin
            if (!page_ready) begin
              need_page = 1'b1;
            end else begin
              write_group = !first_group;
              reserve = 1'b1;
            end
          end else if (!page_ready) begin
            need_page = 1'b1;
          end else begin
            write_data = 1'b1;
            add_slot = op_section_last;
            op_pop = 1'b1;
          end
        end
      end

      default: begin
        if (dead) begin
          arm = 1'b1;
        end else if (!first_group && !end_group_written) begin
          write_group = 1'b1;
        end else begin
          write_first = 1'b1;
          arm = 1'b1;
        end
      end
    endcase
  end

  // page requests
  // A further page waits for the decision. A new context or a one-fragment message then takes it
  // only if more than 16 pages stay free after the take. No take is in flight while a page is
  // needed, so the count lacks only the pages freed in the previous cycle.
  assign reserve_room = page_free_count > 7'd17;
  assign request_page = need_page && decision_now && (reserve_room || !limited_now);
  assign no_page = need_page && decision_now && (!page_free_valid || (limited_now && !reserve_room));

  // fragment state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      decided <= 1'b0;
      admitted <= 1'b0;
      limited <= 1'b0;
      failed <= 1'b0;
      fail_reason <= 2'd0;
      frag_row <= 10'd0;
      group_used <= 3'd0;
      first_group <= 1'b1;
      end_group_written <= 1'b0;
      sections <= 8'd0;
    end else begin
      if (state != STATE_IDLE && frag_decision_valid && !decided) begin
        decided <= 1'b1;
        admitted <= frag_admit;
        limited <= frag_reserve_limited;
      end

      if (start_fragment) begin
        state <= op_reason != 2'd0 ? STATE_END : STATE_FRAGMENT;
        decided <= 1'b0;
        failed <= op_reason != 2'd0 || !page_free_valid;
        fail_reason <= page_free_valid ? op_reason : REASON_NO_PAGE;
        frag_row <= 10'd1;
        group_used <= 3'd1;
        first_group <= 1'b1;
        end_group_written <= 1'b0;
        sections <= 8'd0;
      end

      if (state == STATE_FRAGMENT && op_valid && op_kind == OP_FAIL && !failed) begin
        failed <= 1'b1;
        fail_reason <= op_reason;
      end

      if (no_page) begin
        failed <= 1'b1;
        fail_reason <= REASON_NO_PAGE;
      end

      if (state == STATE_FRAGMENT && op_pop && (op_kind == OP_FAIL || op_frag_last)) begin
        state <= STATE_END;
      end

      if (reserve) begin
        frag_row <= frag_row + 10'd1;
        group_used <= 3'd0;
        first_group <= 1'b0;
      end

      if (write_data) begin
        frag_row <= frag_row + 10'd1;
      end

      if (add_slot) begin
        group_used <= group_used + 3'd1;
        sections <= sections + 8'd1;
      end

      if (write_group && state == STATE_END) begin
        end_group_written <= 1'b1;
      end

      if (arm) begin
        state <= STATE_ARMED;
      end

      if (finishing && !start_fragment) begin
        state <= STATE_IDLE;
      end
    end
  end

  // descriptor slots
  assign first_load = start_fragment || (add_slot && first_group);
  assign group_load = reserve || (add_slot && !first_group);

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge first_clk) begin
    if (start_fragment) begin
      header_slot <= op_info[63:8];
      first_slots <= 192'd0;
    end else begin
      for (int s = 1; s < 4; s++) begin
        if (group_used == 3'(s)) begin
          first_slots[64*(s-1) +: 64] <= op_info;
        end
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (reserve) begin
      group_addr <= {page_now, frag_row[3:0]};
      group_slots <= 256'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (group_used == 3'(s)) begin
          group_slots[64*s +: 64] <= op_info;
        end
      end
    end
  end

  // pages in use
  always_ff @(posedge clk) begin
    if (reset) begin
      current_page <= 6'd0;
      head_page <= 6'd0;
    end else if (page_take) begin
      current_page <= page_free_id;
      if (page_take_first) begin
        head_page <= page_free_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_take <= 1'b0;
      page_take_first <= 1'b0;
    end else begin
      page_take <= (start_fragment && op_reason == 2'd0 || request_page) && page_free_valid;
      page_take_first <= start_fragment && op_reason == 2'd0 && page_free_valid;
    end
  end

  // a full page is closed in the cycle after the take of its successor
  always_ff @(posedge clk) begin
    if (reset) begin
      page_close <= 1'b0;
      page_close_id <= 6'd0;
      page_close_next <= 6'd0;
      page_close_rows <= 5'd0;
      page_close_last <= 1'b0;
    end else begin
      page_close <= (page_take && !page_take_first) || write_first;
      page_close_last <= write_first;
      if (write_first) begin
        page_close_id <= current_page;
        page_close_next <= 6'd0;
        page_close_rows <= last_page_rows;
      end else begin
        page_close_id <= current_page;
        page_close_next <= page_free_id;
        page_close_rows <= 5'd16;
      end
    end
  end

  // tracker handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      frag_start <= 1'b0;
      frag_key <= 24'd0;
      frag_subseq <= 5'd0;
      frag_last <= 1'b0;
      frag_end_ok <= 1'b0;
    end else begin
      frag_start <= start_fragment;
      if (start_fragment) begin
        frag_key <= op_info[63:40];
        frag_subseq <= op_info[7:3];
        frag_last <= op_info[2];
      end
      if (arm) begin
        frag_end_ok <= !failed;
      end
    end
  end

  assign frag_head_page = page_take_first ? page_free_id : head_page;

  // buffer write port
  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
      row_write_addr <= 10'd0;
    end else begin
      row_write <= write_group || write_data || write_first;
      if (write_group) begin
        row_write_addr <= group_addr;
      end else if (write_first) begin
        row_write_addr <= {head_page, 4'd0};
      end else begin
        row_write_addr <= {page_now, frag_row[3:0]};
      end
    end
  end

  assign data_load = write_group || write_first || write_data;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write_group) begin
      row_write_data <= group_slots;
    end else if (write_first) begin
      row_write_data <= {first_slots, header_slot, sections};
    end else begin
      row_write_data <= op_data;
    end
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_drop_format <= 1'b0;
      evt_drop_bad_frame <= 1'b0;
      evt_drop_no_page_walker <= 1'b0;
    end else begin
      evt_drop_format <= count_event && event_reason == REASON_FORMAT;
      evt_drop_bad_frame <= count_event && event_reason == REASON_BAD_FRAME;
      evt_drop_no_page_walker <= count_event && event_reason == REASON_NO_PAGE;
    end
  end

endmodule
