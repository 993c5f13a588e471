module walker_row_rotator (
  input  logic [511:0] window,
  input  logic [4:0]   offset,
  input  logic [5:0]   count,
  output logic [255:0] row
);

  logic [375:0] by_sixteen;
  logic [311:0] by_eight;
  logic [279:0] by_four;
  logic [263:0] by_two;
  logic [255:0] by_one;
  logic [31:0]  keep;

  assign by_sixteen = offset[4] ? window[503:128] : window[375:0];
  assign by_eight = offset[3] ? by_sixteen[375:64] : by_sixteen[311:0];
  assign by_four = offset[2] ? by_eight[311:32] : by_eight[279:0];
  assign by_two = offset[1] ? by_four[279:16] : by_four[263:0];
  assign by_one = offset[0] ? by_two[263:8] : by_two[255:0];

  // bytes past the section end are written as zero
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = i < count;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      row[8*i +: 8] = by_one[8*i +: 8] & {8{keep[i]}};
    end
  end

endmodule
