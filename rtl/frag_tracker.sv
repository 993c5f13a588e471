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
  output logic        frag_reserve_limited,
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
    LOOKUP_ENCODE,
    LOOKUP_READ,
    LOOKUP_DATA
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
  localparam logic [2:0] DROP_RESERVE = 3'd3;
  localparam logic [2:0] DROP_COMPLETE = 3'd4;

  context_state_t state [256];

  // key table
  logic [63:0]   table_valid;
  logic [23:0]   table_key [64];
  logic [7:0]    table_context [64];
  logic          table_insert;
  logic [63:0]   table_remove;
  logic          released_now;
  logic          released;
  logic [7:0]    released_context;

  // free context and entry search
  logic [255:0]  context_free;
  logic [15:0]   group_free;
  logic [3:0]    group_lowest [16];
  logic [15:0]   group_free_seen;
  logic [3:0]    group_lowest_seen [16];
  logic [3:0]    lowest_group;
  logic [7:0]    free_context;
  logic [5:0]    lowest_entry;
  logic          entry_found;
  logic [5:0]    free_entry;
  logic          free_entry_valid;

  // lookup
  lookup_stage_t lookup_stage;
  logic [23:0]   lookup_key;
  logic [4:0]    lookup_subseq;
  logic          lookup_last;
  logic [5:0]    lookup_head;
  logic          lookup_bypass;
  logic [63:0]   match;
  logic [63:0]   match_live;
  logic [7:0]    match_context;
  logic          hit_valid;
  logic [7:0]    hit_context;
  logic          hit_live;
  logic          hit_complete;
  context_t      lookup_data;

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
  logic          decide_hit;
  logic          hit_duplicate;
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

  // lookup stages
  always_ff @(posedge clk) begin
    if (frag_start) begin
      lookup_key <= frag_key;
      lookup_subseq <= frag_subseq;
      lookup_last <= frag_last;
      lookup_head <= frag_head_page;
      lookup_bypass <= frag_subseq == 5'd0 && frag_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_stage <= LOOKUP_IDLE;
    end else if (frag_start) begin
      lookup_stage <= LOOKUP_ENCODE;
    end else if (lookup_stage == LOOKUP_ENCODE) begin
      lookup_stage <= lookup_bypass ? LOOKUP_IDLE : LOOKUP_READ;
    end else if (decide) begin
      lookup_stage <= LOOKUP_IDLE;
    end else if (lookup_read) begin
      lookup_stage <= LOOKUP_DATA;
    end
  end

  // key compare in the frag_start cycle
  // The walker holds frag_key from frag_start on and never raises frag_start in a frag_end cycle,
  // so the compare already sees the entry that the previous fragment's commit inserted.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      match[e] <= table_valid[e] && table_key[e] == frag_key;
    end
  end

  // hit encode
  // The table never holds a key twice, so the contexts of the matching entries are simply ORed.
  assign match_live = match & table_valid;

  always_comb begin
    match_context = '0;
    for (int e = 0; e < 64; e++) begin
      match_context = match_context | (match_live[e] ? table_context[e] : 8'd0);
    end
  end

  // A hit becomes a miss when its context is freed. The encode does not see an entry cleared
  // in its own cycle, so the hit is compared with the context freed in the previous cycle.
  assign hit_live = hit_valid && !(released && released_context == hit_context)
                    && !(open_phase == OPEN_RELEASE && open_slot == hit_context);

  always_ff @(posedge clk) begin
    if (lookup_stage == LOOKUP_ENCODE) begin
      hit_valid <= |match_live;
      hit_context <= match_context;
    end else begin
      hit_valid <= hit_live;
    end
    hit_complete <= state[hit_context] == CONTEXT_COMPLETE;
  end

  // context port, scrubber first, then end write, then lookup
  assign scrub_reserved = scrub_cycle == 4'd15;
  assign scrub_read = scrub_reserved && state[scrub_index] == CONTEXT_FILLING && !(open_valid && open_slot == scrub_index);
  assign end_write = open_phase == OPEN_WRITE && !scrub_read;
  assign lookup_read = lookup_stage == LOOKUP_READ && hit_live && !scrub_read && open_phase != OPEN_WRITE;
  assign port_enable = scrub_read || end_write || lookup_read;

  always_comb begin
    if (scrub_read) begin
      port_address = scrub_index;
    end else if (end_write) begin
      port_address = open_slot;
    end else begin
      port_address = hit_context;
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

  always_ff @(posedge clk) begin
    if (lookup_stage == LOOKUP_DATA) begin
      lookup_data <= read_context;
    end
  end

  // decision
  // a miss is decided in the cycle after the encode, a hit in the cycle after its read
  assign decide = (lookup_stage == LOOKUP_READ && !hit_live) || lookup_stage == LOOKUP_DATA;
  assign decide_hit = lookup_stage == LOOKUP_DATA && hit_live;
  assign hit_duplicate = read_context.bitmap[lookup_subseq];
  assign reserve_ok = page_free_count > 7'd16;

  always_comb begin
    admit = 1'b0;
    allocate = 1'b0;
    reason = 3'd0;
    if (decide_hit) begin
      if (hit_complete) begin
        reason = DROP_COMPLETE;
      end else if (hit_duplicate) begin
        reason = DROP_DUPLICATE;
      end else begin
        admit = 1'b1;
      end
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
      if (lookup_stage == LOOKUP_ENCODE && lookup_bypass) begin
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
    if (lookup_stage == LOOKUP_ENCODE && lookup_bypass) begin
      frag_admit <= reserve_ok;
      frag_reserve_limited <= 1'b1;
      frag_drop_reason <= reserve_ok ? 3'd0 : DROP_RESERVE;
      fragment_bypass <= 1'b1;
    end else if (decide) begin
      frag_admit <= admit;
      frag_reserve_limited <= allocate;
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

  // The admitted context stays in the lookup data register until the
  // fragment ends, and only its updated form is stored. This keeps the
  // context update off the macro read path of the decision.
  always_ff @(posedge clk) begin
    if (decide && admit) begin
      open_slot <= allocate ? free_context : hit_context;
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
      decided_context = lookup_data;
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

  // key table
  // A new context enters the table at the commit that allocates it, and leaves it with the
  // page_release that frees it.
  assign table_insert = end_commit && !fragment_bypass && open_allocate;
  assign released_now = page_release && !page_release_owner[8];

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      table_remove[e] = released_now && table_context[e] == page_release_owner[7:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (reset) begin
        table_valid[e] <= 1'b0;
      end else if (table_insert && free_entry == 6'(e)) begin
        table_valid[e] <= 1'b1;
      end else if (table_remove[e]) begin
        table_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (table_insert && free_entry == 6'(e)) begin
        table_key[e] <= lookup_key;
        table_context[e] <= open_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
    end else begin
      released <= released_now;
    end
    released_context <= page_release_owner[7:0];
  end

  // free entry, one cycle behind the table
  always_comb begin
    lowest_entry = '0;
    entry_found = 1'b0;
    for (int e = 63; e >= 0; e--) begin
      if (!table_valid[e]) begin
        lowest_entry = 6'(e);
        entry_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_entry_valid <= 1'b0;
    end else begin
      free_entry_valid <= entry_found;
    end
    free_entry <= lowest_entry;
  end

  // free context, two cycles behind the state flops
  // The next allocation comes at least three cycles after the commit that allocated, so the
  // lag never hands out a context twice.
  always_comb begin
    for (int c = 0; c < 256; c++) begin
      context_free[c] = state[c] == CONTEXT_FREE;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |context_free[16*g +: 16];
      group_lowest[g] = '0;
      for (int c = 15; c >= 0; c--) begin
        if (context_free[16*g + c]) begin
          group_lowest[g] = 4'(c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_free_seen <= group_free;
    group_lowest_seen <= group_lowest;
  end

  always_comb begin
    lowest_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free_seen[g]) begin
        lowest_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_context <= {lowest_group, group_lowest_seen[lowest_group]};
  end

`ifndef SYNTHESIS
  // key table checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(frag_start && frag_end))
        else $error("frag_start in a frag_end cycle");
    end
    if (!reset && table_insert) begin
      assert (free_entry_valid && !table_valid[free_entry])
        else $error("key table overflow");
      for (int e = 0; e < 64; e++) begin
        assert (!(table_valid[e] && table_key[e] == lookup_key))
          else $error("key table holds key %06x twice", lookup_key);
      end
    end
    if (!reset && decide && allocate) begin
      assert (state[free_context] == CONTEXT_FREE)
        else $error("context %0d allocated while live", free_context);
    end
  end
`endif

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
      evt_drop_no_page_reserve <= 1'b0;
      evt_drop_timeout <= 1'b0;
      evt_drop_late <= 1'b0;
      evt_message <= 1'b0;
    end else begin
      evt_fragment <= end_commit;
      evt_drop_duplicate <= decide && (reason == DROP_DUPLICATE || reason == DROP_COMPLETE);
      evt_drop_no_page_reserve <= (decide && reason == DROP_RESERVE) || (lookup_stage == LOOKUP_ENCODE && lookup_bypass && !reserve_ok);
      evt_drop_timeout <= scrub_free;
      evt_drop_late <= end_commit && !fragment_bypass && end_late;
      evt_message <= end_push;
    end
  end

endmodule
