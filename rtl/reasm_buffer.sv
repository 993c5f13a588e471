module reasm_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         row_write,
  input  logic [9:0]   row_write_addr,
  input  logic [255:0] row_write_data,

  input  logic         row_read,
  input  logic [9:0]   row_read_addr,
  output logic         row_read_grant,
  output logic         row_read_valid,
  output logic [255:0] row_read_data
);

  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   read_select;
  logic [255:0] bank_data [4];
  logic [255:0] selected_data;

  // bank decode, write first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_hit[b] = row_write && (row_write_addr[1:0] == 2'(b));
    end
  end

  assign row_read_grant = row_read && !write_hit[row_read_addr[1:0]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = row_read_grant && (row_read_addr[1:0] == 2'(b));
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : u_bank
    logic       enable;
    logic [7:0] address;

    assign enable = write_hit[b] || read_hit[b];
    assign address = write_hit[b] ? row_write_addr[9:2] : row_read_addr[9:2];

    sram_256x128 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write_hit[b]),
      .address    (address),
      .write_data (row_write_data[127:0]),
      .read_data  (bank_data[b][127:0])
    );

    sram_256x128 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write_hit[b]),
      .address    (address),
      .write_data (row_write_data[255:128]),
      .read_data  (bank_data[b][255:128])
    );
  end

  // The bank select is registered one-hot next to the macro access. Only an
  // and-or level then lies between the macro outputs and the read register.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
      row_read_valid <= 1'b0;
    end else begin
      read_select <= read_hit;
      row_read_valid <= |read_select;
    end
  end

  always_comb begin
    selected_data = '0;
    for (int b = 0; b < 4; b++) begin
      selected_data = selected_data | ({256{read_select[b]}} & bank_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    row_read_data <= selected_data;
  end

endmodule
