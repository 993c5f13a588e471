const
  key_count: 3;
  slot_count: 3;
  entry_count: 2;
  subseq_count: 3;
  page_count: 2;
  page_reserve: 0;
  scrub_period: 4;
  decision_limit: 8;

  -- bypasses and compares, cleared one at a time by make races
  open_compare: true;
  scrubber_compare: true;
  scrubber_skips_open: true;
  end_write_first: true;

type
  key_t: 0..key_count - 1;
  slot_t: 0..slot_count - 1;
  slot_number_t: 0..slot_count;
  entry_t: 0..entry_count - 1;
  entry_number_t: 0..entry_count;
  subseq_t: 0..subseq_count - 1;
  page_t: 0..page_count - 1;
  page_number_t: 0..page_count;
  queue_index_t: 0..page_count - 1;
  queue_count_t: 0..page_count;
  cycle_t: 0..scrub_period - 1;
  latency_t: 0..decision_limit;

  -- contexts first, then one-fragment messages by head page
  owner_t: 0..slot_count + page_count - 1;

  page_state_t: enum { page_free, page_open, page_filled };
  context_state_t: enum { context_free, context_filling, context_complete };
  open_phase_t: enum { open_decided, open_write, open_release };
  lookup_stage_t: enum { lookup_idle, lookup_encode, lookup_reading, lookup_data };
  walker_state_t: enum { walker_idle, walker_waiting, walker_admitted, walker_dropped };
  operation_t: enum { op_none, op_start, op_end, op_end_bad };

  content_record: record
    key: key_t;
    bitmap: array [subseq_t] of boolean;
    e_seen: boolean;
    last: subseq_t;
    generation: boolean;
  end;

  page_record: record
    state: page_state_t;
    owner: owner_t;
    subseq: subseq_t;
    first: boolean;
    generation: boolean;
  end;

  open_record: record
    valid: boolean;
    slot: slot_t;
    phase: open_phase_t;
    allocate: boolean;
    content: content_record;
  end;

  entry_record: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  lookup_record: record
    stage: lookup_stage_t;
    key: key_t;
    subseq: subseq_t;
    match: array [entry_t] of boolean;
    hit: boolean;
    slot: slot_t;
    complete: boolean;
    data: content_record;
    latency: latency_t;
  end;

  walker_record: record
    state: walker_state_t;
    bypass: boolean;
    subseq: subseq_t;
    head: page_t;
  end;

  scrubber_record: record
    in_flight: boolean;
    slot: slot_t;
    stale: boolean;
    index: slot_t;
  end;

  queue_record: record
    owner: owner_t;
    last: subseq_t;
  end;

  emitter_record: record
    busy: boolean;
    entry: queue_record;
  end;

var
  cycle: cycle_t;
  states: array [slot_t] of context_state_t;
  store: array [slot_t] of content_record;
  generation: array [slot_t] of boolean;
  key_table: array [entry_t] of entry_record;
  released: boolean;
  released_slot: slot_t;
  free_search: slot_number_t;
  free_slot: slot_number_t;
  free_entry: entry_number_t;
  open: open_record;
  lookup: lookup_record;
  walker: walker_record;
  scrubber: scrubber_record;
  pages: array [page_t] of page_record;
  queue: array [queue_index_t] of queue_record;
  queue_count: queue_count_t;
  emitter: emitter_record;

-- key 0 and key 1 end at subsequence 1 (2 is late), key 2 is a one-fragment message
function last_subseq(key: key_t): subseq_t;
begin
  if key = 2 then
    return 0;
  else
    return 1;
  end;
end;

function free_pages(): page_number_t;
var count: page_number_t;
begin
  count := 0;
  for p: page_t do
    if pages[p].state = page_free then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free_page(): page_t;
begin
  for p: page_t do
    if pages[p].state = page_free then
      return p;
    end;
  end;
  error "no free page";
end;

function owner_queued(owner: owner_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i].owner = owner end
       | (emitter.busy & emitter.entry.owner = owner);
end;

function opened(slot: slot_t): boolean;
begin
  return open.valid & open.slot = slot;
end;

-- context as the next reader will see it
function pending(slot: slot_t): boolean;
begin
  return opened(slot) & open.phase != open_decided;
end;

function current_key(slot: slot_t): key_t;
begin
  if pending(slot) then
    return open.content.key;
  end;
  return store[slot].key;
end;

function current_bit(slot: slot_t; subseq: subseq_t): boolean;
begin
  if pending(slot) then
    return open.content.bitmap[subseq];
  end;
  return store[slot].bitmap[subseq];
end;

function current_generation(slot: slot_t): boolean;
begin
  if pending(slot) then
    return open.content.generation;
  end;
  return store[slot].generation;
end;

procedure free_page(p: page_t);
begin
  undefine pages[p];
  pages[p].state := page_free;
end;

-- the macro keeps old data, but only its generation is ever compared
procedure free_store(slot: slot_t);
var stamp: boolean;
begin
  stamp := store[slot].generation;
  undefine store[slot];
  store[slot].generation := stamp;
end;

procedure release_pages(owner: owner_t);
begin
  for p: page_t do
    if pages[p].state = page_filled & pages[p].owner = owner then
      free_page(p);
    end;
  end;
end;

procedure push_queue(owner: owner_t; last: subseq_t);
begin
  if queue_count = page_count then
    error "completion queue overflow";
  end;
  queue[queue_count].owner := owner;
  queue[queue_count].last := last;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure close_lookup();
begin
  undefine lookup;
  lookup.stage := lookup_idle;
end;

procedure close_open();
begin
  undefine open;
  open.valid := false;
end;

-- the table and the state flops change on the same edge
procedure forget(slot: slot_t);
begin
  for e: entry_t do
    if key_table[e].valid & key_table[e].slot = slot then
      undefine key_table[e];
      key_table[e].valid := false;
    end;
  end;
end;

function lowest_free_slot(flops: array [slot_t] of context_state_t): slot_number_t;
begin
  for c: slot_t do
    if flops[c] = context_free then
      return c;
    end;
  end;
  return slot_count;
end;

function lowest_free_entry(entries: array [entry_t] of entry_record): entry_number_t;
begin
  for e: entry_t do
    if !entries[e].valid then
      return e;
    end;
  end;
  return entry_count;
end;

procedure clock(operation: operation_t; key: key_t; subseq: subseq_t;
                expired: boolean; release: boolean);
var
  next_states: array [slot_t] of context_state_t;
  table_now: array [entry_t] of entry_record;
  scrub_read: boolean;
  end_write: boolean;
  lookup_read: boolean;
  release_busy: boolean;
  freed: boolean;
  freed_slot: slot_t;
  hit_live: boolean;
  content: content_record;
  admit: boolean;
  allocate: boolean;
  next_open: open_record;
  complete: boolean;
  late: boolean;
  owner: owner_t;
  page: page_t;
  ending: boolean;
  starting: boolean;
begin
  next_states := states;
  table_now := key_table;
  next_open := open;
  freed := false;
  ending := operation = op_end | operation = op_end_bad;
  starting := operation = op_start;

  -- the hit is dropped once its context has been freed
  hit_live := false;
  if (lookup.stage = lookup_reading | lookup.stage = lookup_data) & lookup.hit then
    hit_live := true;
    if scrubber_compare & released & released_slot = lookup.slot then
      hit_live := false;
    end;
    if open_compare & opened(lookup.slot) & open.phase = open_release then
      hit_live := false;
    end;
  end;

  -- context store port
  scrub_read := cycle = scrub_period - 1 & !scrubber.in_flight
              & states[scrubber.index] = context_filling
              & !(scrubber_skips_open & opened(scrubber.index));
  end_write := open.valid & open.phase = open_write;
  lookup_read := lookup.stage = lookup_reading & hit_live;
  if scrub_read then
    end_write := false;
    lookup_read := false;
  elsif end_write_first then
    if end_write then
      lookup_read := false;
    end;
  elsif lookup_read then
    end_write := false;
  end;

  -- page release port, emitter first
  release_busy := false;
  if release then
    owner := emitter.entry.owner;
    for s: subseq_t do
      if s <= emitter.entry.last
         & !exists p: page_t do
              pages[p].state = page_filled & pages[p].owner = owner
              & pages[p].first & pages[p].subseq = s
            end then
        error "emitter waits for a page that is not there";
      end;
    end;
    if owner < slot_count then
      if states[owner] != context_complete then
        error "emitter releases a context that is not complete";
      end;
      next_states[owner] := context_free;
      free_store(owner);
      forget(owner);
      freed := true;
      freed_slot := owner;
    end;
    release_pages(owner);
    release_busy := true;
  end;

  if open.valid & open.phase = open_release & !release_busy then
    release_pages(open.slot);
    next_states[open.slot] := context_free;
    free_store(open.slot);
    forget(open.slot);
    freed := true;
    freed_slot := open.slot;
    next_open.valid := false;
    release_busy := true;
  end;

  -- scrubber age compare and free
  if scrubber.in_flight then
    if expired & states[scrubber.slot] = context_filling
       & !(scrubber_skips_open & opened(scrubber.slot)) & !release_busy then
      if scrubber.stale then
        error "scrubber timed out on stale context data";
      end;
      release_pages(scrubber.slot);
      next_states[scrubber.slot] := context_free;
      free_store(scrubber.slot);
      forget(scrubber.slot);
      freed := true;
      freed_slot := scrubber.slot;
    end;
  end;

  -- decision, a miss after the encode and a hit after its read
  if (lookup.stage = lookup_reading & !hit_live) | lookup.stage = lookup_data then
    admit := false;
    allocate := false;
    if hit_live then
      if states[lookup.slot] = context_free then
        error "lookup hit a freed context";
      end;
      if !lookup.complete & !lookup.data.bitmap[lookup.subseq] then
        admit := true;
        next_open.slot := lookup.slot;
        next_open.allocate := false;
        next_open.content := lookup.data;
      end;
    elsif free_pages() > page_reserve then
      admit := true;
      allocate := true;
      if free_slot = slot_count then
        error "no free context";
      end;
      if states[free_slot] != context_free then
        error "allocated context is live";
      end;
      next_open.slot := free_slot;
      next_open.allocate := true;
      undefine next_open.content;
      next_open.content.key := lookup.key;
      next_open.content.e_seen := false;
      for s: subseq_t do
        next_open.content.bitmap[s] := false;
      end;
    end;

    if admit then
      if open.valid & !end_write & !(open.phase = open_release & !next_open.valid) then
        error "open register still busy at the decision";
      end;
      next_open.valid := true;
      next_open.phase := open_decided;
      walker.state := walker_admitted;
    else
      walker.state := walker_dropped;
    end;
    close_lookup();
  end;

  -- lookup read, data in the next cycle
  if lookup_read then
    lookup.stage := lookup_data;
    lookup.data := store[lookup.slot];
    if open_compare & opened(lookup.slot) & open.phase != open_decided then
      lookup.data := open.content;
    end;
    lookup.complete := states[lookup.slot] = context_complete;
  end;
  if lookup.stage = lookup_reading | lookup.stage = lookup_data then
    lookup.hit := hit_live;
  end;

  -- encode, or the decision of a one-fragment message
  if lookup.stage = lookup_encode then
    if walker.bypass then
      if free_pages() > page_reserve then
        walker.state := walker_admitted;
      else
        walker.state := walker_dropped;
      end;
      close_lookup();
    else
      lookup.hit := false;
      for e: entry_t do
        if lookup.match[e] & table_now[e].valid then
          if lookup.hit then
            error "key found twice in the table";
          end;
          lookup.hit := true;
          lookup.slot := table_now[e].slot;
        end;
      end;
      undefine lookup.match;
      lookup.stage := lookup_reading;
    end;
  end;

  -- decision_valid follows the decision by one cycle
  if lookup.stage != lookup_idle then
    lookup.latency := lookup.latency + 1;
    if lookup.latency + 2 > decision_limit then
      error "decision later than the limit";
    end;
  end;

  -- end write
  if end_write then
    store[open.slot] := open.content;
    if next_open.slot = open.slot & next_open.phase = open_write then
      next_open.valid := false;
    end;
  end;

  -- scrubber read
  if scrubber.in_flight then
    scrubber.in_flight := false;
    undefine scrubber.slot;
    undefine scrubber.stale;
  end;
  if scrub_read then
    scrubber.in_flight := true;
    scrubber.slot := scrubber.index;
    scrubber.stale := store[scrubber.index].generation != generation[scrubber.index];
  end;
  if cycle = scrub_period - 1 then
    scrubber.index := (scrubber.index + 1) % slot_count;
  end;

  -- fragment end
  if ending then
    if walker.state = walker_waiting then
      error "fragment end before the decision";
    end;
    if operation = op_end & walker.state = walker_admitted then
      if walker.bypass then
        owner := slot_count + walker.head;
      else
        if !(open.valid & open.phase = open_decided) then
          error "no open context at fragment end";
        end;
        owner := open.slot;
        content := open.content;
        if open.allocate then
          if states[open.slot] != context_free then
            error "allocated slot is live at fragment end";
          end;
          generation[open.slot] := !generation[open.slot];
          content.generation := generation[open.slot];
          next_states[open.slot] := context_filling;

          -- insert at the commit
          if free_entry = entry_count then
            error "key table overflow";
          end;
          if key_table[free_entry].valid then
            error "key table overflow";
          end;
          for e: entry_t do
            if key_table[e].valid & key_table[e].key = content.key then
              error "key table holds a key twice";
            end;
          end;
          key_table[free_entry].valid := true;
          key_table[free_entry].key := content.key;
          key_table[free_entry].slot := open.slot;
        elsif states[open.slot] != context_filling then
          error "open context was freed under its fragment";
        end;
      end;

      for p: page_t do
        if pages[p].state = page_open then
          pages[p].state := page_filled;
          pages[p].owner := owner;
          pages[p].subseq := walker.subseq;
          if owner < slot_count then
            pages[p].generation := content.generation;
          end;
        end;
      end;

      if walker.bypass then
        push_queue(owner, 0);
      else
        content.bitmap[walker.subseq] := true;
        if walker.subseq = last_subseq(content.key) then
          content.e_seen := true;
          content.last := walker.subseq;
        end;
        complete := content.e_seen;
        late := false;
        for s: subseq_t do
          if content.e_seen & s <= content.last & !content.bitmap[s] then
            complete := false;
          end;
          if content.e_seen & s > content.last & content.bitmap[s] then
            late := true;
          end;
        end;
        next_open.content := content;
        if complete & late then
          next_open.phase := open_release;
        elsif complete then
          next_states[open.slot] := context_complete;
          push_queue(owner, content.last);
          next_open.valid := false;
        else
          next_open.phase := open_write;
        end;
      end;
    else
      for p: page_t do
        if pages[p].state = page_open then
          free_page(p);
        end;
      end;
      if !walker.bypass & walker.state = walker_admitted then
        next_open.valid := false;
      end;
    end;
    undefine walker;
    walker.state := walker_idle;
  end;

  -- fragment start takes its head page, and its key is compared with the table of this cycle
  if starting then
    page := first_free_page();
    pages[page].state := page_open;
    pages[page].first := true;
    walker.state := walker_waiting;
    walker.bypass := subseq = 0 & last_subseq(key) = 0;
    walker.subseq := subseq;
    walker.head := page;
    for e: entry_t do
      lookup.match[e] := table_now[e].valid & table_now[e].key = key;
    end;
    lookup.stage := lookup_encode;
    lookup.key := key;
    lookup.subseq := subseq;
    lookup.latency := 0;
  end;

  -- emitter
  if release then
    undefine emitter;
    emitter.busy := false;
  elsif !emitter.busy & queue_count > 0 then
    emitter.busy := true;
    emitter.entry := queue[0];
    pop_queue();
  end;

  -- searches, the context search two cycles behind the state flops and the entry search one
  free_slot := free_search;
  free_search := lowest_free_slot(states);
  free_entry := lowest_free_entry(table_now);

  released := freed;
  if freed then
    released_slot := freed_slot;
  else
    undefine released_slot;
  end;

  if next_open.valid then
    open := next_open;
  else
    close_open();
  end;
  states := next_states;
  cycle := (cycle + 1) % scrub_period;
end;

startstate "reset"
begin
  cycle := 0;
  for s: slot_t do
    states[s] := context_free;
    undefine store[s];
    store[s].generation := false;
    generation[s] := false;
  end;
  for e: entry_t do
    undefine key_table[e];
    key_table[e].valid := false;
  end;
  released := false;
  undefine released_slot;
  free_search := 0;
  free_slot := 0;
  free_entry := 0;
  close_open();
  close_lookup();
  undefine walker;
  walker.state := walker_idle;
  undefine scrubber;
  scrubber.in_flight := false;
  scrubber.index := 0;
  for p: page_t do
    free_page(p);
  end;
  undefine queue;
  queue_count := 0;
  undefine emitter;
  emitter.busy := false;
end;

function operation_allowed(operation: operation_t; key: key_t; subseq: subseq_t): boolean;
var in_fragment: boolean;
begin
  in_fragment := walker.state = walker_admitted | walker.state = walker_dropped;
  if operation = op_none then
    return key = 0 & subseq = 0;
  elsif operation = op_start then
    return walker.state = walker_idle & free_pages() > 0;
  else
    return in_fragment & key = 0 & subseq = 0;
  end;
end;

-- one core cycle with every input choice
-- The walker registers frag_start, so a fragment starts in the cycle after the previous end at the earliest.
ruleset operation: operation_t; key: key_t; subseq: subseq_t;
        expired: boolean; release: boolean do
  rule "core cycle"
    operation_allowed(operation, key, subseq)
    & (expired -> scrubber.in_flight)
    & (release -> emitter.busy)
  ==>
  begin
    clock(operation, key, subseq, expired, release);
  end;
end;

-- ownership
invariant "page owner is live"
  forall p: page_t do
    (pages[p].state = page_open -> walker.state != walker_idle)
    & (pages[p].state = page_filled ->
        (pages[p].owner < slot_count
           -> states[pages[p].owner] != context_free
              & pages[p].generation = generation[pages[p].owner])
        & (pages[p].owner >= slot_count -> owner_queued(pages[p].owner)))
  end;

invariant "filling context matches its pages"
  forall c: slot_t do
    states[c] = context_filling & !(opened(c) & open.phase = open_release) ->
      current_generation(c) = generation[c]
      & forall s: subseq_t do
          current_bit(c, s) =
            exists p: page_t do
              pages[p].state = page_filled & pages[p].owner = c
              & pages[p].first & pages[p].subseq = s
            end
        end
  end;

invariant "one head page per fragment"
  forall p: page_t do
    forall q: page_t do
      (p != q & pages[p].state = page_filled & pages[q].state = page_filled
       & pages[p].first & pages[q].first)
        -> !(pages[p].owner = pages[q].owner & pages[p].subseq = pages[q].subseq)
    end
  end;

invariant "complete contexts are queued"
  forall c: slot_t do
    (states[c] = context_complete) = owner_queued(c)
  end;

invariant "one live context per key"
  forall c: slot_t do
    forall d: slot_t do
      (c != d & states[c] = context_filling & states[d] = context_filling)
        -> current_key(c) != current_key(d)
    end
  end;

invariant "key table holds the live contexts"
  forall c: slot_t do
    (states[c] != context_free)
      = exists e: entry_t do key_table[e].valid & key_table[e].slot = c end
  end
  & forall e: entry_t do
      key_table[e].valid & states[key_table[e].slot] = context_filling
        -> key_table[e].key = current_key(key_table[e].slot)
    end;

liveness "drains"
  walker.state = walker_idle & queue_count = 0 & !emitter.busy & !open.valid
  & (forall p: page_t do pages[p].state = page_free end)
  & (forall c: slot_t do states[c] = context_free end);
