/^endmodule/i\
 assign eg_valid = 1'bx;
