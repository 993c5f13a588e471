module reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  localparam int STAGES = HOLD_CYCLES + 1;

  logic [STAGES-1:0] stage;

  // synchronizer and hold-off
  // The input clears only this chain, in which each flop feeds the next alone. The domain's reset
  // is the registered end of the chain, so it asserts and releases on a clock edge and no register
  // of the domain sees the raw input.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // domain reset
  always_ff @(posedge clk) begin
    reset_out <= !stage[STAGES-1];
  end

endmodule
