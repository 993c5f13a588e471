module lane_fifo #(
  parameter int FIFO_DEPTH = 8,
  localparam int LEVEL_WIDTH = $clog2(2 * FIFO_DEPTH)
) (
  input  logic                   lane_clk,
  input  logic                   lane_reset,
  input  logic [71:0]            lane_word,
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   pop,
  output logic                   nonempty,
  output logic [73:0]            head_word,
  output logic [LEVEL_WIDTH-1:0] fill_level,
  output logic                   draining,
  output logic                   lane_core_reset
);

  localparam int INDEX_WIDTH = LEVEL_WIDTH;
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);
  localparam int GRAY_OFFSET = 2 ** (INDEX_WIDTH - 1) - FIFO_DEPTH;
  localparam logic [INDEX_WIDTH-1:0] GRAY_ORIGIN = INDEX_WIDTH'(GRAY_OFFSET ^ (GRAY_OFFSET >> 1));

  // pointers cross as a window centred in the reflected Gray code, so that the wrap
  // from 2 * FIFO_DEPTH - 1 to 0 also changes one bit, and GRAY_ORIGIN moves index 0
  // to code zero to match the reset value of the synchronizers
  function automatic logic [INDEX_WIDTH-1:0] index_to_gray(input logic [INDEX_WIDTH-1:0] index);
    logic [INDEX_WIDTH-1:0] shifted;
    shifted = index + INDEX_WIDTH'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1) ^ GRAY_ORIGIN;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] gray_to_index(input logic [INDEX_WIDTH-1:0] gray);
    logic [INDEX_WIDTH-1:0] code;
    logic [INDEX_WIDTH-1:0] binary;
    code = gray ^ GRAY_ORIGIN;
    binary[INDEX_WIDTH-1] = code[INDEX_WIDTH-1];
    for (int position = INDEX_WIDTH - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ code[position];
    end
    return binary - INDEX_WIDTH'(GRAY_OFFSET);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(2 * FIFO_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [ADDRESS_WIDTH-1:0] next_address(input logic [ADDRESS_WIDTH-1:0] address);
    if (address == ADDRESS_WIDTH'(FIFO_DEPTH - 1)) begin
      return '0;
    end
    return address + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_distance(
    input logic [INDEX_WIDTH-1:0] ahead,
    input logic [INDEX_WIDTH-1:0] behind
  );
    logic [INDEX_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[INDEX_WIDTH]) begin
      difference = difference + (INDEX_WIDTH + 1)'(2 * FIFO_DEPTH);
    end
    return difference[INDEX_WIDTH-1:0];
  endfunction

  logic                        core_ready_seen;
  logic                        clear_pointers;
  logic                        lane_active;
  logic                        overflow_pending;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [ADDRESS_WIDTH-1:0]    write_address;
  logic [INDEX_WIDTH-1:0]      write_gray;
  logic [INDEX_WIDTH-1:0]      read_gray_seen;
  logic [INDEX_WIDTH-1:0]      read_index_seen;
  logic                        full;
  logic                        drained;
  logic                        lane_open;
  logic                        word_arrives;
  logic                        idle_arrives;
  logic                        write_enable;
  logic                        overflow;
  logic [1:0]                  idle_count;
  logic [1:0]                  word_idles;
  logic [FIFO_DEPTH-1:0][73:0] entries;

  logic                        lane_running;
  logic                        lane_running_seen;
  logic                        lane_reset_seen;
  logic                        core_side_ready;
  logic [INDEX_WIDTH-1:0]      write_gray_seen;
  logic [INDEX_WIDTH-1:0]      write_index_seen;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic [FIFO_DEPTH-1:0]       read_slot;
  logic [INDEX_WIDTH-1:0]      read_gray;

  // write side
  sync_2ff u_ready_sync (
    .clk  (lane_clk),
    .reset(1'b0),
    .d    (core_side_ready),
    .q    (core_ready_seen)
  );

  // the write pointer returns to zero only while the core side is seen in reset,
  // and the lane accepts words only after that, so that the pointer never jumps
  // under a read side that is still running
  assign clear_pointers = !lane_active && !core_ready_seen;

  sync_2ff #(
    .WIDTH(INDEX_WIDTH)
  ) u_read_sync (
    .clk  (lane_clk),
    .reset(1'b0),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  assign read_index_seen = gray_to_index(read_gray_seen);
  assign full = index_distance(write_index, read_index_seen) >= INDEX_WIDTH'(FIFO_DEPTH);
  assign drained = write_index == read_index_seen;

  // The lane takes no word while in reset. At power-up the domain reset is undefined
  // until the first lane edge, so a lane made active on that edge could otherwise
  // write or overflow on the next.
  assign lane_open = lane_active && !lane_reset;
  assign word_arrives = lane_open && lane_word[64];
  assign idle_arrives = lane_open && !lane_word[64];
  assign overflow = word_arrives && full;

  // after an overflow every word is dropped until the FIFO has drained, so that no
  // gap is ever stored and the fill level keeps measuring the lane's position in
  // the frame stream
  assign write_enable = word_arrives && !full && !overflow_pending;

  // idle words inside a frame
  // Each word carries the number of valid-low words since its frame's start word,
  // modulo 4, so that the merge sees a lane that missed or gained a word as a
  // disagreement at that word.
  assign word_idles = lane_word[65] ? 2'd0 : idle_count;

  // The lane becomes active on the edge that clears its pointers, so that the core side
  // never sees it running on a write side left from power-up.
  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      lane_active <= 1'b0;
    end else if (clear_pointers) begin
      lane_active <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (clear_pointers) begin
      overflow_pending <= 1'b0;
      write_index <= '0;
      write_address <= '0;
      write_gray <= '0;
      idle_count <= '0;
    end else begin
      if (idle_arrives) begin
        idle_count <= idle_count + 1'b1;
      end else if (word_arrives && lane_word[65]) begin
        idle_count <= '0;
      end
      if (overflow) begin
        overflow_pending <= 1'b1;
      end else if (drained) begin
        overflow_pending <= 1'b0;
      end
      if (write_enable) begin
        write_index <= next_index(write_index);
        write_address <= next_address(write_address);
        write_gray <= index_to_gray(next_index(write_index));
      end
    end
  end

  // entries
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : entry
    logic entry_clk;
    logic [73:0] entry_word;

    clock_gate u_gate (
      .clk        (lane_clk),
      .enable     (write_enable && write_address == ADDRESS_WIDTH'(slot)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {word_idles, lane_word};
    end

    assign entries[slot] = entry_word;
  end

  // core side reset
  // the lane reports itself running only once active again, so that a lane reset
  // that begins and ends while core_clk is stopped is still seen by the core side
  assign lane_running = lane_active;

  sync_2ff u_running_sync (
    .clk  (clk),
    .reset(1'b0),
    .d    (lane_running),
    .q    (lane_running_seen)
  );

  // After a core reset the read side waits until it has seen the lane inactive, because a
  // lane clock that stopped before the reset reached the lane leaves the old active flag
  // and write pointer standing. The synchronizer has no reset, so that a low output is
  // a sample of the lane and not its own reset value.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_reset_seen <= 1'b0;
      core_side_ready <= 1'b0;
    end else begin
      if (!lane_running_seen) begin
        lane_reset_seen <= 1'b1;
      end
      core_side_ready <= lane_running_seen && lane_reset_seen;
    end
  end

  assign lane_core_reset = !core_side_ready;

  // read side
  sync_2ff #(
    .WIDTH(INDEX_WIDTH)
  ) u_write_sync (
    .clk  (clk),
    .reset(lane_core_reset),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  sync_2ff u_overflow_sync (
    .clk  (clk),
    .reset(lane_core_reset),
    .d    (overflow_pending),
    .q    (draining)
  );

  always_ff @(posedge clk) begin
    if (lane_core_reset) begin
      read_index <= '0;
      read_slot <= FIFO_DEPTH'(1);
      read_gray <= '0;
      write_index_seen <= '0;
    end else begin
      write_index_seen <= gray_to_index(write_gray_seen);
      if (pop) begin
        read_index <= next_index(read_index);
        read_slot <= {read_slot[FIFO_DEPTH-2:0], read_slot[FIFO_DEPTH-1]};
        read_gray <= index_to_gray(next_index(read_index));
      end
    end
  end

  assign nonempty = core_side_ready && (write_gray_seen != read_gray);
  assign fill_level = index_distance(write_index_seen, read_index);

  // one-hot select, to keep the head word a few gates from its registers
  always_comb begin
    head_word = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      head_word = head_word | (entries[slot] & {74{read_slot[slot]}});
    end
  end

endmodule
