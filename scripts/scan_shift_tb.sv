`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int Chains = 26;
  localparam int ShiftPeriod = 10000;
  localparam int PatternTail = 64;

  // clocks
  // The six clock inputs are one 10 ns clock, each gated by its own enable, which changes only
  // while the clock is low. Chains are shifted one clock at a time, so a flop on another clock
  // than its chain's holds and breaks the pattern.
  localparam int Clocks = 6;
  localparam string ClockNames[Clocks] = '{"rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3", "ring_clk", "core_clk"};
  logic shift_clk = 1'b0;
  logic [Clocks-1:0] clock_enable = '1;
  wire [Clocks-1:0] clocks = {Clocks{shift_clk}} & clock_enable;
  always #(ShiftPeriod / 2) shift_clk = ~shift_clk;

  function automatic int chain_clock(int chain);
    return (chain < 5) ? chain : 5;
  endfunction

  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // functional outputs, left open
  wire eg_valid;
  wire eg_first;
  wire eg_last;
  wire [5:0] eg_bytes;
  wire [255:0] eg_data;
  wire [11:0] eg_section;
  wire sd_valid;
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
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_done;
  wire ring_out_error;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;

  mataura_fhp dut (
    .core_clk(clocks[5]),
    .core_rst_n(1'b1),
    .rx_fclk0(clocks[0]),
    .rx_fclk1(clocks[1]),
    .rx_fclk2(clocks[2]),
    .rx_fclk3(clocks[3]),
    .rx_rst0_n(1'b1),
    .rx_rst1_n(1'b1),
    .rx_rst2_n(1'b1),
    .rx_rst3_n(1'b1),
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
    .ring_clk(clocks[4]),
    .ring_rst_n(1'b1),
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
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths
  int lengths[Chains];
  int longest;

  task automatic read_lengths();
    string file_name;
    int file;
    int count;
    int value;
    if (!$value$plusargs("chain_lengths=%s", file_name)) $fatal(1, "no +chain_lengths file given");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "cannot read %s", file_name);
    count = 0;
    while ($fscanf(file, "%d", value) == 1) begin
      if (count < Chains) lengths[count] = value;
      count++;
    end
    $fclose(file);
    if (count != Chains) $fatal(1, "%s lists %0d chain lengths, not %0d", file_name, count, Chains);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (lengths[chain] < 1) $fatal(1, "chain %0d has length %0d", chain, lengths[chain]);
      if (lengths[chain] > longest) longest = lengths[chain];
    end
  endtask

  // shift
  // The inputs change and the outputs are sampled on the falling edge, half a period from the
  // rising edge that shifts.
  logic [Chains-1:0] samples[$];
  logic [Chains-1:0] applied[$];

  task automatic shift(input logic [Chains-1:0] value);
    @(negedge shift_clk);
    samples.push_back(scan_out);
    scan_in = value;
    applied.push_back(value);
  endtask

  initial begin
    logic [Chains-1:0] flush_value;
    logic [31:0] state[Chains];
    int errors[Chains];
    int first_error[Chains];
    int edges[Chains];
    int failures;

    read_lengths();

    // flush with zeros on every clock
    // After the flush the output shows the chain's polarity, since a chain of QN flops may invert.
    for (int cycle = 0; cycle < longest + 8; cycle++) shift('0);
    @(negedge shift_clk);
    flush_value = scan_out;

    // random pattern, one clock at a time
    // The sample after edge j shows the bit applied before edge j - length + 1, and the flush
    // value before that, so a chain one flop longer or shorter fails too.
    for (int chain = 0; chain < Chains; chain++) state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    for (int clock = 0; clock < Clocks; clock++) begin
      int cycles;
      cycles = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        if (chain_clock(chain) == clock && lengths[chain] > cycles) cycles = lengths[chain];
      end
      cycles += PatternTail;
      clock_enable = '0;
      clock_enable[clock] = 1'b1;
      samples.delete();
      applied.delete();
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic [Chains-1:0] value;
        value = '0;
        for (int chain = 0; chain < Chains; chain++) begin
          if (chain_clock(chain) != clock) continue;
          state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
          value[chain] = state[chain][0];
        end
        shift(value);
      end
      shift('0);

      for (int chain = 0; chain < Chains; chain++) begin
        if (chain_clock(chain) != clock) continue;
        errors[chain] = 0;
        first_error[chain] = -1;
        edges[chain] = samples.size();
        if ($isunknown(flush_value[chain])) begin
          errors[chain] = 1;
          first_error[chain] = 0;
          continue;
        end
        for (int edge_count = 0; edge_count < samples.size(); edge_count++) begin
          int source;
          logic expected;
          source = edge_count - lengths[chain];
          expected = (source < 0) ? flush_value[chain] : applied[source][chain] ^ flush_value[chain];
          if (samples[edge_count][chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = edge_count;
            errors[chain]++;
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] != 0) begin
        failures++;
        $display("FAIL chain %0d: %0d flops on %s, %0d of %0d samples wrong, first after edge %0d, flush value %b",
                 chain, lengths[chain], ClockNames[chain_clock(chain)], errors[chain], edges[chain],
                 first_error[chain], flush_value[chain]);
      end else begin
        $display("chain %0d: %0d flops on %s, %0d samples delivered, %s", chain, lengths[chain],
                 ClockNames[chain_clock(chain)], edges[chain], flush_value[chain] ? "inverting" : "not inverting");
      end
    end
    if (failures != 0) begin
      $display("FAIL scan shift: %0d of %0d chains did not deliver", failures, Chains);
      $error("%0d of %0d chains did not deliver", failures, Chains);
    end else begin
      $display("PASS scan shift: %0d chains deliver after their lengths, each on its own clock", Chains);
    end
    $finish;
  end

endmodule
