`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CorePeriod = 1000;
  localparam int LanePeriod = 2352;
  localparam int RingPeriod = 20000;

  // minimum reset lengths
  localparam int CoreResetLength = 9410;
  localparam int LaneResetLength = 9410;
  localparam int RingResetLength = 4 * RingPeriod;

  // Every domain has left reset 15 ring clock edges after the last release, and the check runs well past it.
  localparam int CheckLength = 30 * RingPeriod;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(LanePeriod / 2) lane_clk = ~lane_clk;
  always #(RingPeriod / 2) ring_clk = ~ring_clk;

  // control outputs
  wire eg_valid;
  wire eg_first;
  wire eg_last;
  wire sd_valid;
  wire ring_out_valid;
  wire ring_out_done;
  wire ring_out_error;

  // data outputs, left open
  wire ring_out_write;
  wire [5:0] eg_bytes;
  wire [255:0] eg_data;
  wire [11:0] eg_section;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [25:0] scan_out;
  wire sd_comp_present;
  wire sd_dir;
  wire sd_rb;
  wire sd_sym_inc;
  wire [15:0] sd_bytes;
  wire [7:0] sd_comp_hdr;
  wire [3:0] sd_filter_index;
  wire [7:0] sd_frame_id;
  wire [8:0] sd_num_prb;
  wire [2:0] sd_payload_version;
  wire [15:0] sd_pc_id;
  wire [11:0] sd_section_id;
  wire [7:0] sd_seq_id;
  wire [5:0] sd_slot_id;
  wire [9:0] sd_start_prb;
  wire [3:0] sd_subframe_id;
  wire [5:0] sd_symbol_id;

  mataura_fhp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk0(lane_clk[0]),
    .rx_fclk1(lane_clk[1]),
    .rx_fclk2(lane_clk[2]),
    .rx_fclk3(lane_clk[3]),
    .rx_rst0_n(lane_rst_n[0]),
    .rx_rst1_n(lane_rst_n[1]),
    .rx_rst2_n(lane_rst_n[2]),
    .rx_rst3_n(lane_rst_n[3]),
    .rx_data0(64'd0),
    .rx_data1(64'd0),
    .rx_data2(64'd0),
    .rx_data3(64'd0),
    .rx_ctrl0(8'd0),
    .rx_ctrl1(8'd0),
    .rx_ctrl2(8'd0),
    .rx_ctrl3(8'd0),
    .eg_valid(eg_valid),
    .eg_ready(1'b1),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_bytes(eg_bytes),
    .eg_section(eg_section),
    .sd_valid(sd_valid),
    .sd_ready(1'b1),
    .sd_bytes(sd_bytes),
    .sd_comp_hdr(sd_comp_hdr),
    .sd_comp_present(sd_comp_present),
    .sd_dir(sd_dir),
    .sd_filter_index(sd_filter_index),
    .sd_frame_id(sd_frame_id),
    .sd_num_prb(sd_num_prb),
    .sd_payload_version(sd_payload_version),
    .sd_pc_id(sd_pc_id),
    .sd_rb(sd_rb),
    .sd_section_id(sd_section_id),
    .sd_seq_id(sd_seq_id),
    .sd_slot_id(sd_slot_id),
    .sd_start_prb(sd_start_prb),
    .sd_subframe_id(sd_subframe_id),
    .sd_sym_inc(sd_sym_inc),
    .sd_symbol_id(sd_symbol_id),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(6'd5),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_done(1'b0),
    .ring_in_error(1'b0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_done(ring_out_done),
    .ring_out_error(ring_out_error),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out)
  );

  // resets, each released after its minimum length
  initial #CoreResetLength core_rst_n = 1'b1;
  initial #LaneResetLength lane_rst_n = '1;
  initial #RingResetLength ring_rst_n = 1'b1;

  // sampling
  // Each output is sampled from the release of its own domain, on the falling edge of the core
  // clock, half a period clear of any change.
  string names[7] = '{"eg_valid", "eg_first", "eg_last", "sd_valid", "ring_out_valid", "ring_out_done", "ring_out_error"};
  int released[7] = '{CoreResetLength, CoreResetLength, CoreResetLength, CoreResetLength, RingResetLength,
                      RingResetLength, RingResetLength};
  int samples[7];
  int unknown_samples[7];
  time first_unknown[7];
  bit checking = 1'b1;

  always @(negedge core_clk) begin
    if (checking) begin
      logic [6:0] values;
      values = {ring_out_error, ring_out_done, ring_out_valid, sd_valid, eg_last, eg_first, eg_valid};
      for (int i = 0; i < 7; i++) begin
        if ($time >= released[i]) begin
          samples[i]++;
          if ($isunknown(values[i])) begin
            if (unknown_samples[i] == 0) first_unknown[i] = $time;
            unknown_samples[i]++;
          end
        end
      end
    end
  end

  initial begin
    int failures;
    #(RingResetLength + CheckLength);
    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < 7; i++) begin
      if (samples[i] == 0 || unknown_samples[i] != 0) begin
        failures++;
        $display("FAIL %s unknown in %0d of %0d samples from %0d ps, first at %0d ps", names[i], unknown_samples[i],
                 samples[i], released[i], first_unknown[i]);
      end else begin
        $display("known %s in %0d samples from %0d ps", names[i], samples[i], released[i]);
      end
    end
    if (failures != 0) begin
      $display("FAIL reset: %0d of 7 control outputs unknown after reset", failures);
      $error("%0d control outputs unknown after reset", failures);
    end else begin
      $display("PASS reset: 7 control outputs known from the release of their domains to %0d ps",
               RingResetLength + CheckLength);
    end
    $finish;
  end

endmodule
