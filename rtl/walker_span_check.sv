module walker_span_check (
  input  logic [6:0] start,
  input  logic [5:0] length,

  input  logic       word0_valid,
  input  logic       word0_end,
  input  logic [5:0] word0_limit,
  input  logic       word0_bad,
  input  logic       word1_valid,
  input  logic       word1_eof,
  input  logic [5:0] word1_limit,
  input  logic       word1_bad,

  output logic       ready,
  output logic       waiting,
  output logic       bad,
  output logic       short,
  output logic       none
);

  logic [7:0] finish;
  logic       end_known;
  logic [6:0] frame_end;
  logic       need0;
  logic       need1;
  logic       need2;
  logic       missing;
  logic       bad0;
  logic       bad1;
  logic       past_end;

  assign finish = {1'b0, start} + {2'b00, length};

  // frame end relative to the window, once its last word is in
  assign end_known = word0_end || (word1_valid && word1_eof);
  assign frame_end = word0_end ? {1'b0, word0_limit} : 7'd32 + {1'b0, word1_limit};

  // words that hold the span
  assign need0 = start < 7'd32;
  assign need1 = start < 7'd64 && finish > 8'd32;
  assign need2 = finish > 8'd64;
  assign missing = (need0 && !word0_valid) || (need1 && !word1_valid) || need2;

  // a bad word counts only inside the frame
  assign bad0 = need0 && word0_valid && word0_bad;
  assign bad1 = need1 && word1_valid && word1_bad && !word0_end;

  assign past_end = end_known && start >= frame_end;

  always_comb begin
    none = 1'b0;
    bad = 1'b0;
    short = 1'b0;
    waiting = 1'b0;
    ready = 1'b0;
    if (past_end) begin
      none = 1'b1;
    end else if (bad0 || bad1) begin
      bad = 1'b1;
    end else if (end_known && finish > {1'b0, frame_end}) begin
      short = 1'b1;
    end else if (missing) begin
      waiting = 1'b1;
    end else begin
      ready = 1'b1;
    end
  end

endmodule
