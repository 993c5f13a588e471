module lane_capture (
  input  logic        clk,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_ctrl,
  output logic [71:0] lane_word
);

  always_ff @(posedge clk) begin
    lane_word <= {rx_ctrl, rx_data};
  end

endmodule
