module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [5:0]  ring_node_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic        ring_in_error,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic        ring_out_error,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        core_side_ready,
  input  logic        core_in_reset,
  output logic        ring_side_ready,
  output logic        core_reset_seen
);

  logic        acknowledge_seen;
  logic        core_ready_seen;
  logic        core_ready;
  logic        for_node;
  logic        accept;
  logic        refuse;
  logic        answered;
  logic        abort;
  logic        send_answer;
  logic        holding;
  logic        answer_ready;
  logic        answer_error;
  logic [31:0] answer_data;

  // handshake from the core
  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .reset(reset),
    .d    (reg_acknowledge),
    .q    (acknowledge_seen)
  );

  // never reset, so that a high output is a sample of the core side and not a reset value
  sync_2ff u_ready_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (core_side_ready),
    .q    (core_ready_seen)
  );

  assign ring_side_ready = !reset;

  // core reset
  // core_in_reset follows core_rst_n even while core_clk is stopped. The flag holds the core side
  // as not ready from that reset until the core side has answered it with core_side_ready low, so
  // a ready flag left high by a stopped core_clk is never taken as ready.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (reset || !core_ready_seen) begin
      core_reset_seen <= 1'b0;
    end
  end

  assign core_ready = core_ready_seen && !core_reset_seen && !core_in_reset;

  // packet decisions
  assign for_node = ring_in_valid && !ring_in_done && ring_in_addr[15:10] == ring_node_id;
  assign accept = for_node && core_ready && !holding && !acknowledge_seen;
  assign refuse = for_node && !accept;
  assign answered = reg_request && acknowledge_seen;
  assign abort = reg_request && !acknowledge_seen && !core_ready;
  assign send_answer = answer_ready && !ring_in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      reg_request <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (accept) begin
        holding <= 1'b1;
        reg_request <= 1'b1;
      end else if (answered || abort) begin
        reg_request <= 1'b0;
        answer_ready <= 1'b1;
      end else if (send_answer) begin
        holding <= 1'b0;
        answer_ready <= 1'b0;
      end
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= ring_in_write;
      reg_address <= ring_in_addr[9:0];
      reg_write_data <= ring_in_data;
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (answered) begin
      answer_error <= reg_error;
      answer_data <= reg_write ? reg_write_data : reg_read_data;
    end else if (abort) begin
      answer_error <= 1'b1;
      answer_data <= reg_write ? reg_write_data : 32'd0;
    end
  end

  // ring output
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= (ring_in_valid && !accept) || answer_ready;
      if (ring_in_valid) begin
        ring_out_write <= ring_in_write;
        ring_out_done <= ring_in_done || refuse;
        ring_out_error <= ring_in_error || refuse;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= (refuse && !ring_in_write) ? 32'd0 : ring_in_data;
      end else if (answer_ready) begin
        ring_out_write <= reg_write;
        ring_out_done <= 1'b1;
        ring_out_error <= answer_error;
        ring_out_addr <= {ring_node_id, reg_address};
        ring_out_data <= answer_data;
      end
    end
  end

`ifndef SYNTHESIS
  // answer fields held while the node may load them
  // A capture during a change could mix old and new bits, which a zero-delay simulation never shows,
  // so the crossing's rule is checked from the node's first reset on.
  bit reset_seen = 1'b0;

  always @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  always @(reg_read_data or reg_error)
    if (reset_seen && !reset && reg_request && acknowledge_seen)
      $error("answer fields changed while the node may load them");
`endif

endmodule
