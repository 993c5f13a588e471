module walker_header_rotator (
  input  logic [511:0] window,
  input  logic [5:0]   offset,
  output logic [95:0]  message_bytes,
  output logic [47:0]  section_bytes
);

  logic [511:0] by_unit;
  logic [511:0] by_pair;
  logic [383:0] by_quad;
  logic [127:0] by_word;
  logic [55:0]  by_two;

  // offset[5] comes late from a word compare and selects in the last stage
  assign by_unit = offset[2] ? {32'd0, window[511:32]} : window;
  assign by_pair = offset[3] ? {64'd0, by_unit[511:64]} : by_unit;
  assign by_quad = offset[4] ? by_pair[511:128] : by_pair[383:0];
  assign by_word = offset[5] ? by_quad[383:256] : by_quad[127:0];

  assign message_bytes = by_word[95:0];

  // byte shift for section headers
  assign by_two = offset[1] ? by_word[71:16] : by_word[55:0];
  assign section_bytes = offset[0] ? by_two[55:8] : by_two[47:0];

endmodule
