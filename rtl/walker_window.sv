module walker_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic         merge_sof,
  input  logic         merge_eof,
  input  logic [5:0]   merge_bytes,
  input  logic         merge_bad,
  output logic         merge_ready,

  input  logic         drop_one,
  input  logic         drop_two,

  output logic         word0_valid,
  output logic [255:0] word0_data,
  output logic         word0_sof,
  output logic         word0_eof,
  output logic [5:0]   word0_limit,
  output logic         word0_bad,
  output logic         word0_bad_first,

  output logic         word1_valid,
  output logic [255:0] word1_data,
  output logic         word1_sof,
  output logic         word1_eof,
  output logic [5:0]   word1_limit,
  output logic         word1_bad,
  output logic         word1_bad_first
);

  localparam int FLAGS = 4 + 6;

  logic [2:0]       valid;
  logic [255:0]     data0;
  logic [255:0]     data1;
  logic [255:0]     data2;
  logic [FLAGS-1:0] flags0;
  logic [FLAGS-1:0] flags1;
  logic [FLAGS-1:0] flags2;

  logic             frame_bad;
  logic             accept;
  logic             earlier_bad;
  logic             incoming_bad;
  logic [5:0]       incoming_limit;
  logic [FLAGS-1:0] incoming_flags;

  logic [1:0]       kept;
  logic [2:0]       shifted_valid;
  logic [2:0]       next_valid;
  logic [2:0]       take_input;
  logic [2:0]       slot_load;
  logic [2:0]       slot_clk;

  // ready depends on registers only, and a full window refuses a word even in a cycle that frees a slot
  assign merge_ready = !valid[2] && !reset;
  assign accept = merge_valid && merge_ready;

  // bad flag sticks to the rest of the frame
  assign earlier_bad = frame_bad && !merge_sof;
  assign incoming_bad = merge_bad || earlier_bad;
  assign incoming_limit = merge_eof ? merge_bytes : 6'd32;
  assign incoming_flags = {merge_sof, merge_eof, incoming_bad, merge_bad && !earlier_bad, incoming_limit};

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_bad <= 1'b0;
    end else if (accept) begin
      frame_bad <= incoming_bad;
    end
  end

  // slots after the drop
  always_comb begin
    if (drop_two) begin
      shifted_valid = {2'b00, valid[2]};
    end else if (drop_one) begin
      shifted_valid = {1'b0, valid[2:1]};
    end else begin
      shifted_valid = valid;
    end

    kept = 2'd0;
    if (shifted_valid[0]) begin
      kept = 2'd1;
    end
    if (shifted_valid[1]) begin
      kept = 2'd2;
    end
    if (shifted_valid[2]) begin
      kept = 2'd3;
    end

    take_input = 3'b000;
    if (accept) begin
      take_input[kept] = 1'b1;
    end
    next_valid = shifted_valid | take_input;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 3'b000;
    end else begin
      valid <= next_valid;
    end
  end

  // a slot is clocked only when a word moves into it
  assign slot_load[0] = take_input[0] || (drop_two ? valid[2] : drop_one && valid[1]);
  assign slot_load[1] = take_input[1] || (!drop_two && drop_one && valid[2]);
  assign slot_load[2] = take_input[2];

  for (genvar i = 0; i < 3; i++) begin : g_slot_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    if (drop_two && valid[2]) begin
      data0 <= data2;
      flags0 <= flags2;
    end else if (!drop_two && drop_one && valid[1]) begin
      data0 <= data1;
      flags0 <= flags1;
    end else begin
      data0 <= merge_data;
      flags0 <= incoming_flags;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    if (!drop_two && drop_one && valid[2]) begin
      data1 <= data2;
      flags1 <= flags2;
    end else begin
      data1 <= merge_data;
      flags1 <= incoming_flags;
    end
  end

  always_ff @(posedge slot_clk[2]) begin
    data2 <= merge_data;
    flags2 <= incoming_flags;
  end

  assign word0_valid = valid[0];
  assign word0_data = data0;
  assign {word0_sof, word0_eof, word0_bad, word0_bad_first, word0_limit} = flags0;

  assign word1_valid = valid[1];
  assign word1_data = data1;
  assign {word1_sof, word1_eof, word1_bad, word1_bad_first, word1_limit} = flags1;

endmodule
