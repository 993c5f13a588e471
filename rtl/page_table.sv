module page_table (
  input  logic       clk,
  input  logic       reset,

  input  logic       page_take,
  input  logic       page_take_first,
  output logic       page_free_valid,
  output logic [5:0] page_free_id,
  output logic [6:0] page_free_count,

  input  logic       page_close,
  input  logic [5:0] page_close_id,
  input  logic [5:0] page_close_next,
  input  logic [4:0] page_close_rows,
  input  logic       page_close_last,

  input  logic       page_commit,
  input  logic [8:0] page_commit_owner,
  input  logic [4:0] page_commit_subseq,
  input  logic       page_abort,

  input  logic       page_release,
  input  logic [8:0] page_release_owner,

  input  logic       page_match_valid,
  input  logic [8:0] page_match_owner,
  input  logic [4:0] page_match_subseq,
  output logic       page_match_done,
  output logic       page_match_found,
  output logic [5:0] page_match_page,

  input  logic [5:0] page_read_id,
  output logic [5:0] page_read_next,
  output logic [4:0] page_read_rows,
  output logic       page_read_last,

  output logic [6:0] status_free_pages
);

  typedef enum logic [1:0] {
    PAGE_FREE   = 2'd0,
    PAGE_OPEN   = 2'd1,
    PAGE_FILLED = 2'd2
  } page_state_t;

  page_state_t state [64];
  logic [5:0]  next_page [64];
  logic [4:0]  rows [64];
  logic        last [64];
  logic [8:0]  owner [64];
  logic [4:0]  subseq [64];
  logic        first [64];

  logic [63:0] free_mask;
  logic [63:0] ready_mask;
  logic [63:0] spare_mask;
  logic [63:0] candidates;
  logic [63:0] lowest;
  logic [5:0]  lowest_id;
  logic        refill;
  logic        spare_valid;
  logic [5:0]  spare_id;
  logic [6:0]  free_total;
  logic [63:0] match_hits;
  logic [63:0] match_vector;
  logic        match_pending;
  logic [5:0]  match_id;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      free_mask[p] = state[p] == PAGE_FREE;
    end
  end

  // page states
  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (reset) begin
        state[p] <= PAGE_FREE;
      end else if (page_take && page_free_id == 6'(p)) begin
        state[p] <= PAGE_OPEN;
      end else if (state[p] == PAGE_OPEN && page_commit) begin
        state[p] <= PAGE_FILLED;
      end else if (state[p] == PAGE_OPEN && page_abort) begin
        state[p] <= PAGE_FREE;
      end else if (state[p] == PAGE_FILLED && page_release && owner[p] == page_release_owner) begin
        state[p] <= PAGE_FREE;
      end
    end
  end

  // page fields
  always_ff @(posedge clk) begin
    for (int p = 0; p < 64; p++) begin
      if (page_take && page_free_id == 6'(p)) begin
        first[p] <= page_take_first;
      end
      if (page_close && page_close_id == 6'(p)) begin
        next_page[p] <= page_close_next;
        rows[p] <= page_close_rows;
        last[p] <= page_close_last;
      end
      if (state[p] == PAGE_OPEN && page_commit) begin
        owner[p] <= page_commit_owner;
        subseq[p] <= page_commit_subseq;
      end
    end
  end

  // free page allocator
  // One page is held ready and a spare behind it, so a take in every cycle
  // still finds a page. The search leaves out both and never waits on the
  // take, which only picks where its result goes.
  assign refill = page_take || !page_free_valid;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      ready_mask[p] = page_free_valid && page_free_id == 6'(p);
      spare_mask[p] = spare_valid && spare_id == 6'(p);
    end
  end

  assign candidates = free_mask & ~ready_mask & ~spare_mask;
  assign lowest = candidates & (~candidates + 64'd1);

  always_comb begin
    lowest_id = '0;
    for (int p = 0; p < 64; p++) begin
      lowest_id = lowest_id | (lowest[p] ? 6'(p) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_free_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (refill) begin
      page_free_valid <= spare_valid || |candidates;
      spare_valid <= spare_valid && |candidates;
    end else if (!spare_valid) begin
      spare_valid <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      page_free_id <= spare_valid ? spare_id : lowest_id;
    end
    if (refill || !spare_valid) begin
      spare_id <= lowest_id;
    end
  end

  // free count
  // The count is registered and follows the states one cycle late. A take is
  // subtracted at once, because a one-fragment message is admitted in the
  // cycle after its head page is taken. Pages freed in the previous cycle are
  // missing from the count.
  always_comb begin
    free_total = '0;
    for (int p = 0; p < 64; p++) begin
      free_total = free_total + 7'(free_mask[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_free_count <= 7'd64;
    end else begin
      page_free_count <= free_total - 7'(page_take);
    end
  end

  assign status_free_pages = page_free_count;

  // head page search
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      match_hits[p] = state[p] == PAGE_FILLED && first[p] && owner[p] == page_match_owner && subseq[p] == page_match_subseq;
    end
  end

  always_comb begin
    match_id = '0;
    for (int p = 0; p < 64; p++) begin
      match_id = match_id | (match_vector[p] ? 6'(p) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_pending <= 1'b0;
      page_match_done <= 1'b0;
    end else begin
      match_pending <= page_match_valid;
      page_match_done <= match_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (page_match_valid) begin
      match_vector <= match_hits;
    end
    if (match_pending) begin
      page_match_found <= |match_vector;
      page_match_page <= match_id;
    end
  end

  // link read
  assign page_read_next = next_page[page_read_id];
  assign page_read_rows = rows[page_read_id];
  assign page_read_last = last[page_read_id];

endmodule
