const
  key_count: 3;
  slot_count: 4;
  subseq_count: 3;
  page_count: 4;
  page_reserve: 1;
  fragment_pages: 2;

  -- cleared by make races
  further_page_reserve: true;

type
  key_t: 0..key_count - 1;
  slot_t: 0..slot_count - 1;
  subseq_t: 0..subseq_count - 1;
  page_t: 0..page_count - 1;
  page_number_t: 0..page_count;
  queue_index_t: 0..page_count - 1;
  queue_count_t: 0..page_count;

  -- contexts first, then one-fragment messages by head page
  owner_t: 0..slot_count + page_count - 1;

  page_state_t: enum { page_free, page_open, page_filled };
  context_state_t: enum { context_free, context_filling, context_complete };
  walker_state_t: enum { walker_idle, walker_context, walker_bypass };

  page_record: record
    state: page_state_t;
    owner: owner_t;
    subseq: subseq_t;
    first: boolean;
    key: key_t;
    generation: boolean;
  end;

  context_record: record
    state: context_state_t;
    key: key_t;
    bitmap: array [subseq_t] of boolean;
    e_seen: boolean;
    last: subseq_t;
    head: page_t;
    -- flips at every allocation of the slot, never undefined
    generation: boolean;
  end;

  walker_record: record
    state: walker_state_t;
    key: key_t;
    subseq: subseq_t;
    slot: slot_t;
    allocate: boolean;
    head: page_t;
    pages: page_number_t;
  end;

  emitter_record: record
    busy: boolean;
    owner: owner_t;
    next: subseq_t;
  end;

var
  pages: array [page_t] of page_record;
  contexts: array [slot_t] of context_record;
  walker: walker_record;
  queue: array [queue_index_t] of owner_t;
  queue_count: queue_count_t;
  emitter: emitter_record;

-- key 0 sends subsequences 0 to 2, key 1 sends 0 and 1 (2 is late),
-- key 2 is a one-fragment message (1 and 2 are late)
function last_subseq(key: key_t): subseq_t;
begin
  if key = 0 then
    return 2;
  elsif key = 1 then
    return 1;
  else
    return 0;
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

function is_context(owner: owner_t): boolean;
begin
  return owner < slot_count;
end;

function owner_last(owner: owner_t): subseq_t;
begin
  if is_context(owner) then
    return contexts[owner].last;
  else
    return 0;
  end;
end;

-- opens a context or bypasses the context store
function reserve_limited(): boolean;
begin
  return walker.state = walker_bypass
       | (walker.state = walker_context & walker.allocate);
end;

function owner_queued(owner: owner_t): boolean;
begin
  return exists i: queue_index_t do i < queue_count & queue[i] = owner end
       | (emitter.busy & emitter.owner = owner);
end;

procedure free_page(p: page_t);
begin
  pages[p].state := page_free;
  undefine pages[p].owner;
  undefine pages[p].subseq;
  undefine pages[p].first;
  undefine pages[p].key;
  undefine pages[p].generation;
end;

-- parallel match on the owner
procedure release_pages(owner: owner_t);
begin
  for p: page_t do
    if pages[p].state = page_filled & pages[p].owner = owner then
      free_page(p);
    end;
  end;
end;

procedure free_context(slot: slot_t);
var generation: boolean;
begin
  generation := contexts[slot].generation;
  undefine contexts[slot];
  contexts[slot].state := context_free;
  contexts[slot].generation := generation;
end;

procedure walker_done();
begin
  undefine walker;
  walker.state := walker_idle;
end;

procedure abort_fragment();
begin
  for p: page_t do
    if pages[p].state = page_open then
      free_page(p);
    end;
  end;
  walker_done();
end;

procedure take_page(p: page_t);
begin
  pages[p].state := page_open;
  pages[p].first := walker.pages = 0;
  walker.pages := walker.pages + 1;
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

procedure push_queue(owner: owner_t);
begin
  if queue_count = page_count then
    error "completion queue overflow";
  end;
  queue[queue_count] := owner;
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

startstate "reset"
begin
  for p: page_t do
    undefine pages[p];
    pages[p].state := page_free;
  end;
  for s: slot_t do
    undefine contexts[s];
    contexts[s].state := context_free;
    contexts[s].generation := false;
  end;
  undefine walker;
  walker.state := walker_idle;
  undefine queue;
  queue_count := 0;
  undefine emitter;
  emitter.busy := false;
end;

-- fragment start, head page and decision
ruleset key: key_t; subseq: subseq_t do
  rule "fragment start"
    walker.state = walker_idle & free_pages() > 0
  ==>
  var
    hit: boolean;
    slot: slot_t;
    free_slot: boolean;
    admit: boolean;
  begin
    walker.key := key;
    walker.subseq := subseq;
    walker.pages := 0;
    walker.head := first_free_page();
    take_page(walker.head);
    admit := false;

    if subseq = 0 & subseq = last_subseq(key) then
      walker.state := walker_bypass;
      admit := free_pages() > page_reserve;
    else
      hit := false;
      for s: slot_t do
        if !hit & contexts[s].state != context_free & contexts[s].key = key then
          hit := true;
          slot := s;
        end;
      end;

      walker.state := walker_context;
      if hit then
        walker.slot := slot;
        walker.allocate := false;
        admit := contexts[slot].state = context_filling & !contexts[slot].bitmap[subseq];
      else
        walker.allocate := true;
        admit := free_pages() > page_reserve;
        if admit then
          free_slot := false;
          for s: slot_t do
            if !free_slot & contexts[s].state = context_free then
              free_slot := true;
              walker.slot := s;
            end;
          end;
          if !free_slot then
            error "miss finds no free context";
          end;
        end;
      end;
    end;

    if !admit then
      abort_fragment();
    end;
  end;
end;

-- fragment body
rule "fragment takes a page"
  walker.state != walker_idle & walker.pages < fragment_pages
==>
begin
  if free_pages() = 0 then
    abort_fragment();
  elsif further_page_reserve & reserve_limited() & free_pages() <= page_reserve + 1 then
    abort_fragment();
  else
    take_page(first_free_page());
  end;
end;

rule "fragment bad word"
  walker.state != walker_idle
==>
begin
  abort_fragment();
end;

-- fragment end and context update
rule "fragment end"
  walker.state != walker_idle
==>
var
  owner: owner_t;
  slot: slot_t;
  generation: boolean;
  key: key_t;
  complete: boolean;
  late: boolean;
begin
  key := walker.key;
  if walker.state = walker_bypass then
    owner := slot_count + walker.head;
    generation := false;
  else
    slot := walker.slot;
    owner := slot;
    if walker.allocate then
      if contexts[slot].state != context_free then
        error "allocated slot is live at fragment end";
      end;
      contexts[slot].state := context_filling;
      contexts[slot].key := key;
      contexts[slot].e_seen := false;
      contexts[slot].generation := !contexts[slot].generation;
      for s: subseq_t do
        contexts[slot].bitmap[s] := false;
      end;
    end;
    if contexts[slot].state != context_filling | contexts[slot].key != key then
      error "open context changed under its fragment";
    end;
    generation := contexts[slot].generation;
  end;

  for p: page_t do
    if pages[p].state = page_open then
      pages[p].state := page_filled;
      pages[p].owner := owner;
      pages[p].subseq := walker.subseq;
      pages[p].key := key;
      pages[p].generation := generation;
    end;
  end;

  if walker.state = walker_bypass then
    push_queue(owner);
  else
    contexts[slot].bitmap[walker.subseq] := true;
    if walker.subseq = 0 then
      contexts[slot].head := walker.head;
    end;
    if walker.subseq = last_subseq(key) then
      contexts[slot].e_seen := true;
      contexts[slot].last := walker.subseq;
    end;

    if contexts[slot].e_seen then
      complete := true;
      late := false;
      for s: subseq_t do
        if s <= contexts[slot].last & !contexts[slot].bitmap[s] then
          complete := false;
        end;
        if s > contexts[slot].last & contexts[slot].bitmap[s] then
          late := true;
        end;
      end;
      if complete & late then
        release_pages(owner);
        free_context(slot);
      elsif complete then
        contexts[slot].state := context_complete;
        push_queue(owner);
      end;
    end;
  end;

  walker_done();
end;

-- timeout, age abstracted to any time
ruleset slot: slot_t do
  rule "scrubber frees"
    contexts[slot].state = context_filling
    & !(walker.state = walker_context & walker.slot = slot)
  ==>
  begin
    release_pages(slot);
    free_context(slot);
  end;
end;

-- emission
rule "emitter takes message"
  !emitter.busy & queue_count > 0
==>
begin
  emitter.busy := true;
  emitter.owner := queue[0];
  emitter.next := 0;
  pop_queue();
end;

rule "emitter sends fragment"
  emitter.busy
==>
var
  owner: owner_t;
  found: page_number_t;
  head: page_t;
begin
  owner := emitter.owner;
  found := 0;
  for p: page_t do
    if pages[p].state = page_filled & pages[p].owner = owner
       & pages[p].first & pages[p].subseq = emitter.next then
      found := found + 1;
      head := p;
    end;
  end;
  if found = 0 then
    error "emitter waits for a page that is not there";
  end;
  if found > 1 then
    error "two fragments with one subsequence";
  end;

  if is_context(owner) then
    if contexts[owner].state != context_complete then
      error "emitting a context that is not complete";
    end;
    if pages[head].key != contexts[owner].key
       | pages[head].generation != contexts[owner].generation then
      error "stale page emitted";
    end;
    if emitter.next = 0 & contexts[owner].head != head then
      error "head page does not match";
    end;
  elsif emitter.next = 0 & owner != slot_count + head then
    error "one-fragment message head does not match";
  end;

  if emitter.next = owner_last(owner) then
    release_pages(owner);
    if is_context(owner) then
      free_context(owner);
    end;
    undefine emitter;
    emitter.busy := false;
  else
    emitter.next := emitter.next + 1;
  end;
end;

-- ownership
invariant "page owner is live"
  forall p: page_t do
    (pages[p].state = page_open -> walker.state != walker_idle)
    & (pages[p].state = page_filled ->
        (is_context(pages[p].owner)
           -> contexts[pages[p].owner].state != context_free
              & contexts[pages[p].owner].key = pages[p].key
              & contexts[pages[p].owner].generation = pages[p].generation)
        & (!is_context(pages[p].owner) -> owner_queued(pages[p].owner)))
  end;

invariant "free pages carry nothing"
  forall p: page_t do
    pages[p].state = page_free -> isundefined(pages[p].owner)
  end;

invariant "fragment pages match the bitmap"
  forall c: slot_t do
    contexts[c].state != context_free ->
      forall s: subseq_t do
        contexts[c].bitmap[s] =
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

invariant "complete contexts are queued once"
  forall c: slot_t do
    (contexts[c].state = context_complete) = owner_queued(c)
  end
  & forall i: queue_index_t do
      forall j: queue_index_t do
        (i < j & j < queue_count) -> queue[i] != queue[j]
      end
    end;

invariant "reserve-limited fragment keeps the reserve"
  reserve_limited() -> free_pages() > page_reserve;

-- the key table has one entry per page
invariant "every live context holds a page"
  forall c: slot_t do
    contexts[c].state != context_free ->
      exists p: page_t do pages[p].state = page_filled & pages[p].owner = c end
  end;

invariant "at most one live context per key"
  forall c: slot_t do
    forall d: slot_t do
      (c != d & contexts[c].state != context_free & contexts[d].state != context_free)
        -> contexts[c].key != contexts[d].key
    end
  end;

-- deadlock freedom: every state can drain once input stops
liveness "drains"
  walker.state = walker_idle & queue_count = 0 & !emitter.busy
  & (forall p: page_t do pages[p].state = page_free end)
  & (forall c: slot_t do contexts[c].state = context_free end);
