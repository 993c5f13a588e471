module walker_section_decoder (
  input  logic [47:0] header,
  input  logic        comp_present,
  input  logic [8:0]  carrier_prbs,
  input  logic [3:0]  iq_width,
  input  logic [3:0]  comp_method,

  output logic [11:0] section_id,
  output logic        rb,
  output logic        sym_inc,
  output logic [9:0]  start_prb,
  output logic [8:0]  prb_count,
  output logic [5:0]  prb_size,
  output logic [7:0]  comp_hdr,
  output logic        bad_count,
  output logic        bad_method
);

  logic [7:0]  num_prbu;
  logic [9:0]  remaining_prbs;
  logic [3:0]  width;
  logic [3:0]  method;
  logic [4:0]  width_bits;
  logic [5:0]  three_width;

  assign section_id = {header[7:0], header[15:12]};
  assign rb = header[11];
  assign sym_inc = header[10];
  assign start_prb = {header[9:8], header[23:16]};
  assign num_prbu = header[31:24];
  assign comp_hdr = comp_present ? header[39:32] : 8'd0;

  // zero numPrbu means the rest of the carrier
  assign remaining_prbs = {1'b0, carrier_prbs} - start_prb;
  assign prb_count = num_prbu != 8'd0 ? {1'b0, num_prbu} : remaining_prbs[8:0];
  assign bad_count = num_prbu == 8'd0 && {1'b0, carrier_prbs} <= start_prb;

  // bytes per PRB, width 0 stands for 16
  assign width = comp_present ? header[39:36] : iq_width;
  assign method = comp_present ? header[35:32] : comp_method;
  assign width_bits = width == 4'd0 ? 5'd16 : {1'b0, width};
  assign three_width = {width_bits, 1'b0} + {1'b0, width_bits};
  assign prb_size = three_width + {5'd0, method != 4'd0 && method < 4'd4};
  assign bad_method = method > 4'd3;

endmodule
