module reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  localparam int COUNT_WIDTH = (HOLD_CYCLES > 1) ? $clog2(HOLD_CYCLES) : 1;
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'(HOLD_CYCLES - 1);

  logic                   stage1;
  logic                   stage2;
  logic [COUNT_WIDTH-1:0] hold_count;

  // synchronizer
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // hold-off count
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      hold_count <= '0;
      reset_out <= 1'b1;
    end else if (stage2 && reset_out) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == LAST_COUNT) begin
        reset_out <= 1'b0;
      end
    end
  end

endmodule
