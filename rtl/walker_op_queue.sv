module walker_op_queue #(
  parameter int WIDTH = 327
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_op,
  output logic             ready,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_op,
  input  logic             pop
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       entry_clk;

  assign ready = count != 2'd2;
  assign head_valid = count != 2'd0;
  assign head_op = read_slot ? entry1 : entry0;

  clock_gate u_gate0 (
    .clk         (clk),
    .enable      (push && !write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (push && write_slot),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= push_op;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= push_op;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
