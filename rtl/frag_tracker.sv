module frag_tracker (
  input  logic        clk,
  input  logic        reset,

  input  logic        frag_start,
  input  logic [23:0] frag_key,
  input  logic [4:0]  frag_subseq,
  input  logic        frag_last,
  input  logic [5:0]  frag_head_page,
  output logic        frag_decision_valid,
  output logic        frag_admit,
  output logic [2:0]  frag_drop_reason,
  input  logic        frag_end,
  input  logic        frag_end_ok,

  input  logic [6:0]  page_free_count,
  output logic        page_commit,
  output logic [8:0]  page_commit_owner,
  output logic [4:0]  page_commit_subseq,
  output logic        page_abort,
  output logic        page_release,
  output logic [8:0]  page_release_owner,

  output logic        complete_valid,
  input  logic        complete_ready,
  output logic [8:0]  complete_owner,
  output logic [5:0]  complete_head_page,
  output logic [4:0]  complete_last_subseq,
  input  logic        release_valid,
  input  logic [8:0]  release_owner,

  input  logic [9:0]  cfg_timeout,
  input  logic [15:0] cfg_age_prescale,

  output logic        evt_fragment,
  output logic        evt_drop_duplicate,
  output logic        evt_drop_collision,
  output logic        evt_drop_no_page_reserve,
  output logic        evt_drop_timeout,
  output logic        evt_drop_late,
  output logic        evt_message,
  output logic [6:0]  status_queue_entries,
  output logic [8:0]  status_live_contexts
);

  typedef enum logic [1:0] {
    CONTEXT_FREE     = 2'd0,
    CONTEXT_FILLING  = 2'd1,
    CONTEXT_COMPLETE = 2'd2
  } context_state_t;

  typedef enum logic [1:0] {
    LOOKUP_IDLE,
    LOOKUP_SAMPLE,
    LOOKUP_READ
  } lookup_stage_t;

  typedef enum logic [1:0] {
    OPEN_IDLE,
    OPEN_DECIDED,
    OPEN_WRITE,
    OPEN_RELEASE
  } open_phase_t;

  typedef struct packed {
    logic [23:0] key;
    logic [31:0] bitmap;
    logic        e_seen;
    logic [4:0]  last;
    logic [5:0]  head;
    logic [9:0]  stamp;
  } context_t;

  localparam logic [2:0] DROP_DUPLICATE = 3'd1;
  localparam logic [2:0] DROP_PAIR_FULL = 3'd2;
  localparam logic [2:0] DROP_RESERVE = 3'd3;
  localparam logic [2:0] DROP_COMPLETE = 3'd4;

  context_state_t state [256];

  // lookup
  lookup_stage_t lookup_stage;
  logic [23:0]   lookup_key;
  logic [4:0]    lookup_subseq;
  logic          lookup_last;
  logic [5:0]    lookup_head;
  logic [6:0]    lookup_pair;
  logic          lookup_bypass;
  logic [1:0]    lookup_want;
  logic [1:0]    lookup_read_previous;
  context_t      lookup_data [2];
  logic [7:0]    hash;
  logic [1:0]    read_slot;

  // fragment in flight
  logic          fragment_admitted;
  logic          fragment_bypass;

  // open context
  open_phase_t   open_phase;
  logic [7:0]    open_slot;
  logic          open_allocate;
  context_t      open_context;
  context_t      decided_context;
  logic [9:0]    open_stamp;
  logic          open_valid;

  // context port
  logic          scrub_read;
  logic          end_write;
  logic          lookup_read;
  logic          port_enable;
  logic [7:0]    port_address;
  logic [63:0]   read_low;
  logic [63:0]   read_high;
  context_t      read_context;

  // decision
  logic          decide;
  logic          stall;
  logic [1:0]    live;
  context_t      slot_data [2];
  logic [1:0]    hit;
  logic          hit_slot;
  logic          hit_complete;
  logic          hit_duplicate;
  logic          free_slot;
  logic          reserve_ok;
  logic          admit;
  logic [2:0]    reason;
  logic          allocate;

  // fragment end
  logic          end_commit;
  context_t      end_context;
  logic [31:0]   end_mask;
  logic          end_complete;
  logic          end_late;
  logic          end_push;
  logic [19:0]   push_entry;

  // release port
  logic          late_release;
  logic          scrub_free;
  logic          scrub_pending;
  logic [7:0]    scrub_slot;
  logic [3:0]    scrub_cycle;
  logic [7:0]    scrub_index;
  logic          scrub_reserved;

  // age counter
  logic [15:0]   prescale_count;
  logic [15:0]   prescale_limit;
  logic [9:0]    age_now;
  logic [9:0]    age_next;
  logic          age_tick;
  logic [9:0]    window_low;
  logic          window_wraps;
  logic          above_low;
  logic          below_now;
  logic          stamp_live;

  // completion queue
  logic [19:0]   queue [64];
  logic [5:0]    queue_read;
  logic [5:0]    queue_write;
  logic [6:0]    queue_stored;
  logic          queue_pop;
  logic          output_load;

  assign open_valid = open_phase != OPEN_IDLE;
  assign hash = frag_key[23:16] ^ frag_key[15:8] ^ frag_key[7:0];

  // lookup stages
  always_ff @(posedge clk) begin
    if (frag_start) begin
      lookup_key <= frag_key;
      lookup_subseq <= frag_subseq;
      lookup_last <= frag_last;
      lookup_head <= frag_head_page;
      lookup_pair <= hash[7:1];
      lookup_bypass <= frag_subseq == 5'd0 && frag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_stage <= LOOKUP_IDLE;
      lookup_want <= 2'b00;
    end else if (frag_start) begin
      lookup_stage <= LOOKUP_SAMPLE;
    end else if (lookup_stage == LOOKUP_SAMPLE) begin
      lookup_stage <= lookup_bypass ? LOOKUP_IDLE : LOOKUP_READ;
      lookup_want[0] <= state[{lookup_pair, 1'b0}] != CONTEXT_FREE;
      lookup_want[1] <= state[{lookup_pair, 1'b1}] != CONTEXT_FREE;
    end else if (decide) begin
      lookup_stage <= LOOKUP_IDLE;
    end else if (lookup_read) begin
      lookup_want[read_slot[1]] <= 1'b0;
    end
  end

  // context port, scrubber first, then end write, then lookup
  assign scrub_reserved = scrub_cycle == 4'd15;
  assign scrub_read = scrub_reserved && state[scrub_index] == CONTEXT_FILLING && !(open_valid && open_slot == scrub_index);
  assign end_write = open_phase == OPEN_WRITE && !scrub_read;
  assign lookup_read = lookup_stage == LOOKUP_READ && lookup_want != 2'b00 && !scrub_read && open_phase != OPEN_WRITE;
  assign read_slot = lookup_want[0] ? 2'b01 : 2'b10;
  assign port_enable = scrub_read || end_write || lookup_read;

  always_comb begin
    if (scrub_read) begin
      port_address = scrub_index;
    end else if (end_write) begin
      port_address = open_slot;
    end else begin
      port_address = {lookup_pair, read_slot[1]};
    end
  end

  sram_256x64 u_context_low (
    .clk        (clk),
    .enable     (port_enable),
    .write      (end_write),
    .address    (port_address),
    .write_data ({open_context.key, open_context.bitmap, open_context.e_seen, open_context.last, 2'b00}),
    .read_data  (read_low)
  );

  sram_256x64 u_context_high (
    .clk        (clk),
    .enable     (port_enable),
    .write      (end_write),
    .address    (port_address),
    .write_data ({open_context.head, open_context.stamp, 48'd0}),
    .read_data  (read_high)
  );

  assign read_context = {read_low[63:2], read_high[63:48]};

  // read data, taken from the macro in the cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_read_previous <= 2'b00;
    end else begin
      lookup_read_previous <= lookup_read ? read_slot : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (lookup_read_previous[s]) begin
        lookup_data[s] <= read_context;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_data[s] = lookup_read_previous[s] ? read_context : lookup_data[s];
    end
  end

  // decision
  assign stall = scrub_pending && scrub_slot[7:1] == lookup_pair;
  assign decide = lookup_stage == LOOKUP_READ && lookup_want == 2'b00 && !stall;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      live[s] = state[{lookup_pair, 1'(s)}] != CONTEXT_FREE && !(open_phase == OPEN_RELEASE && open_slot == {lookup_pair, 1'(s)});
      hit[s] = live[s] && slot_data[s].key == lookup_key;
    end
  end

  assign hit_slot = !hit[0];
  assign hit_complete = state[{lookup_pair, hit_slot}] == CONTEXT_COMPLETE;
  assign hit_duplicate = slot_data[hit_slot].bitmap[lookup_subseq];
  assign free_slot = live[0];
  assign reserve_ok = page_free_count > 7'd16;

  always_comb begin
    admit = 1'b0;
    allocate = 1'b0;
    reason = 3'd0;
    if (hit != 2'b00) begin
      if (hit_complete) begin
        reason = DROP_COMPLETE;
      end else if (hit_duplicate) begin
        reason = DROP_DUPLICATE;
      end else begin
        admit = 1'b1;
      end
    end else if (live == 2'b11) begin
      reason = DROP_PAIR_FULL;
    end else if (!reserve_ok) begin
      reason = DROP_RESERVE;
    end else begin
      admit = 1'b1;
      allocate = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frag_decision_valid <= 1'b0;
      fragment_admitted <= 1'b0;
    end else begin
      frag_decision_valid <= 1'b0;
      if (lookup_stage == LOOKUP_SAMPLE && lookup_bypass) begin
        frag_decision_valid <= 1'b1;
        fragment_admitted <= reserve_ok;
      end else if (decide) begin
        frag_decision_valid <= 1'b1;
        fragment_admitted <= admit;
      end else if (frag_end) begin
        fragment_admitted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_stage == LOOKUP_SAMPLE && lookup_bypass) begin
      frag_admit <= reserve_ok;
      frag_drop_reason <= reserve_ok ? 3'd0 : DROP_RESERVE;
      fragment_bypass <= 1'b1;
    end else if (decide) begin
      frag_admit <= admit;
      frag_drop_reason <= reason;
      fragment_bypass <= 1'b0;
    end
  end

  // open context
  always_comb begin
    end_context = decided_context;
    end_context.bitmap[lookup_subseq] = 1'b1;
    if (lookup_subseq == 5'd0) begin
      end_context.head = lookup_head;
    end
    if (lookup_last) begin
      end_context.e_seen = 1'b1;
      end_context.last = lookup_subseq;
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      end_mask[b] = 5'(b) <= end_context.last;
    end
  end

  assign end_commit = frag_end && frag_end_ok && fragment_admitted;
  assign end_complete = end_context.e_seen && (end_context.bitmap & end_mask) == end_mask;
  assign end_late = end_complete && (end_context.bitmap & ~end_mask) != 32'd0;

  assign late_release = open_phase == OPEN_RELEASE && !release_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_phase <= OPEN_IDLE;
    end else if (decide && admit) begin
      open_phase <= OPEN_DECIDED;
    end else if (open_phase == OPEN_DECIDED && frag_end) begin
      if (!frag_end_ok) begin
        open_phase <= OPEN_IDLE;
      end else if (end_late) begin
        open_phase <= OPEN_RELEASE;
      end else if (end_complete) begin
        open_phase <= OPEN_IDLE;
      end else begin
        open_phase <= OPEN_WRITE;
      end
    end else if (end_write || late_release) begin
      open_phase <= OPEN_IDLE;
    end
  end

  // The admitted context stays in the lookup data registers until the
  // fragment ends, and only its updated form is stored. This keeps the wide
  // select off the macro read path of the decision.
  always_ff @(posedge clk) begin
    if (decide && admit) begin
      open_slot <= {lookup_pair, hit != 2'b00 ? hit_slot : free_slot};
      open_allocate <= allocate;
    end
    if (decide) begin
      open_stamp <= age_now;
    end
    if (open_phase == OPEN_DECIDED && frag_end) begin
      open_context <= end_context;
    end
  end

  always_comb begin
    if (open_allocate) begin
      decided_context = '{key: lookup_key, bitmap: 32'd0, e_seen: 1'b0, last: 5'd0, head: 6'd0, stamp: open_stamp};
    end else begin
      decided_context = lookup_data[open_slot[0]];
    end
  end

  // page ownership at the fragment end
  assign page_commit = end_commit;
  assign page_abort = frag_end && !end_commit;
  assign page_commit_owner = fragment_bypass ? {3'b100, lookup_head} : {1'b0, open_slot};
  assign page_commit_subseq = lookup_subseq;

  assign end_push = end_commit && (fragment_bypass || (end_complete && !end_late));
  assign push_entry = fragment_bypass ? {3'b100, lookup_head, lookup_head, 5'd0} : {1'b0, open_slot, end_context.head, end_context.last};

  // release port, emitter first, then late drop, then scrubber
  always_comb begin
    page_release = release_valid || late_release || scrub_free;
    if (release_valid) begin
      page_release_owner = release_owner;
    end else if (late_release) begin
      page_release_owner = {1'b0, open_slot};
    end else begin
      page_release_owner = {1'b0, scrub_slot};
    end
  end

  // context states
  always_ff @(posedge clk) begin
    for (int c = 0; c < 256; c++) begin
      if (reset) begin
        state[c] <= CONTEXT_FREE;
      end else if (end_commit && !fragment_bypass && open_slot == 8'(c) && end_complete && !end_late) begin
        state[c] <= CONTEXT_COMPLETE;
      end else if (end_commit && !fragment_bypass && open_slot == 8'(c) && open_allocate) begin
        state[c] <= CONTEXT_FILLING;
      end else if (release_valid && release_owner == {1'b0, 8'(c)}) begin
        state[c] <= CONTEXT_FREE;
      end else if (late_release && open_slot == 8'(c)) begin
        state[c] <= CONTEXT_FREE;
      end else if (scrub_free && scrub_slot == 8'(c)) begin
        state[c] <= CONTEXT_FREE;
      end
    end
  end

  // age counter
  assign prescale_limit = cfg_age_prescale < 16'd16 ? 16'd15 : cfg_age_prescale - 16'd1;

  assign age_tick = prescale_count >= prescale_limit;
  assign age_next = age_tick ? age_now + 10'd1 : age_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      prescale_count <= 16'd0;
      age_now <= 10'd0;
    end else begin
      prescale_count <= age_tick ? 16'd0 : prescale_count + 16'd1;
      age_now <= age_next;
    end
  end

  // A stamp has not expired while it lies in the window from now - timeout
  // to now, taken modulo 1024. The window's lower end is registered, and the
  // read stamp meets only two compares on its way to page_release.
  always_ff @(posedge clk) begin
    window_low <= age_next - cfg_timeout;
  end

  assign window_wraps = window_low > age_now;
  assign above_low = read_context.stamp >= window_low;
  assign below_now = read_context.stamp <= age_now;
  assign stamp_live = window_wraps ? above_low || below_now : above_low && below_now;

  // scrubber
  assign scrub_free = scrub_pending && !stamp_live && state[scrub_slot] == CONTEXT_FILLING && !(open_valid && open_slot == scrub_slot) && !release_valid && !late_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_cycle <= 4'd0;
      scrub_index <= 8'd0;
      scrub_pending <= 1'b0;
    end else begin
      scrub_cycle <= scrub_cycle + 4'd1;
      if (scrub_reserved) begin
        scrub_index <= scrub_index + 8'd1;
      end
      scrub_pending <= scrub_read;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read) begin
      scrub_slot <= scrub_index;
    end
  end

  // completion queue, head entry in the output registers
  assign queue_pop = complete_valid && complete_ready;
  assign output_load = !complete_valid || queue_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_valid <= 1'b0;
      queue_read <= 6'd0;
      queue_write <= 6'd0;
      queue_stored <= 7'd0;
    end else begin
      if (output_load) begin
        complete_valid <= queue_stored != 7'd0 || end_push;
      end
      if (output_load && queue_stored != 7'd0) begin
        queue_read <= queue_read + 6'd1;
      end
      if (end_push && !(output_load && queue_stored == 7'd0)) begin
        queue_write <= queue_write + 6'd1;
      end
      queue_stored <= queue_stored + 7'(end_push && !(output_load && queue_stored == 7'd0)) - 7'(output_load && queue_stored != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (queue_stored != 7'd0) begin
        {complete_owner, complete_head_page, complete_last_subseq} <= queue[queue_read];
      end else begin
        {complete_owner, complete_head_page, complete_last_subseq} <= push_entry;
      end
    end
    if (end_push && !(output_load && queue_stored == 7'd0)) begin
      queue[queue_write] <= push_entry;
    end
  end

  // status
  // complete messages still holding pages, queued or with the emitter
  always_ff @(posedge clk) begin
    if (reset) begin
      status_queue_entries <= 7'd0;
    end else begin
      status_queue_entries <= status_queue_entries + 7'(end_push) - 7'(release_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_live_contexts <= 9'd0;
    end else begin
      status_live_contexts <= status_live_contexts + 9'(end_commit && !fragment_bypass && open_allocate) - 9'((release_valid && !release_owner[8]) || late_release || scrub_free);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_fragment <= 1'b0;
      evt_drop_duplicate <= 1'b0;
      evt_drop_collision <= 1'b0;
      evt_drop_no_page_reserve <= 1'b0;
      evt_drop_timeout <= 1'b0;
      evt_drop_late <= 1'b0;
      evt_message <= 1'b0;
    end else begin
      evt_fragment <= end_commit;
      evt_drop_duplicate <= decide && (reason == DROP_DUPLICATE || reason == DROP_COMPLETE);
      evt_drop_collision <= decide && reason == DROP_PAIR_FULL;
      evt_drop_no_page_reserve <= (decide && reason == DROP_RESERVE) || (lookup_stage == LOOKUP_SAMPLE && lookup_bypass && !reserve_ok);
      evt_drop_timeout <= scrub_free;
      evt_drop_late <= end_commit && !fragment_bypass && end_late;
      evt_message <= end_push;
    end
  end

endmodule
