const
  lane_count: 2;
  fifo_depth: 3;
  hidden_words: 3;
  count_modulus: 8;
  pairing_bound: 2;

  -- cleared by make races, which gives the release 1.0 rule with frame counts
  long_frame_pairing: true;

type
  lane_t: 0..lane_count - 1;
  entry_t: 0..fifo_depth - 1;
  level_t: 0..fifo_depth;
  frame_count_t: 0..count_modulus - 1;
  frames_t: 0..pairing_bound + 1;
  length_t: 1..2;

  -- frames started at the source since the word's own frame
  age_t: 0..fifo_depth;

  -- a hidden lane writes words that the merge does not see yet
  lane_state_t: enum { lane_reset, lane_hidden, lane_accepting, lane_draining };
  position_t: enum { word_single, word_first, word_second };
  fault_t: enum { no_fault, sof_flipped, overflow };

  word_record: record
    sof: boolean;
    eof: boolean;
    flipped: boolean;
    age: age_t;
    count: frame_count_t;
  end;

  lane_record: record
    state: lane_state_t;
    taken: boolean;
    level: level_t;
    fifo: array [entry_t] of word_record;
    count: frame_count_t;
  end;

var
  lanes: array [lane_t] of lane_record;
  position: position_t;
  paired: boolean;
  offsets_known: boolean;
  offset: array [lane_t] of frame_count_t;

  -- frames of two words started on writing lanes while unpaired
  unpaired_frames: frames_t;
  disturbed: boolean;

function all_taken(): boolean;
begin
  return forall l: lane_t do lanes[l].taken end;
end;

function all_accepting(): boolean;
begin
  return forall l: lane_t do lanes[l].state = lane_accepting end;
end;

function all_writing(): boolean;
begin
  return forall l: lane_t do
    lanes[l].state = lane_accepting | lanes[l].state = lane_hidden
  end;
end;

function any_draining(): boolean;
begin
  return exists l: lane_t do lanes[l].state = lane_draining end;
end;

-- fill level as the merge sees it
function seen_level(lane: lane_t): level_t;
begin
  if lanes[lane].state = lane_hidden then
    return 0;
  else
    return lanes[lane].level;
  end;
end;

function all_nonempty(): boolean;
begin
  return forall l: lane_t do seen_level(l) > 0 end;
end;

function fuller(lane: lane_t): boolean;
begin
  return exists l: lane_t do seen_level(lane) > seen_level(l) + 1 end;
end;

function spread_wide(): boolean;
begin
  return exists l: lane_t do fuller(l) end;
end;

-- the spread at a point where every lane has written the same word, which the
-- merge samples at least once in every lane period
function settled_spread_wide(): boolean;
begin
  return all_taken() & spread_wide();
end;

function heads_sof(): boolean;
begin
  return all_nonempty() & forall l: lane_t do lanes[l].fifo[0].sof end;
end;

function heads_agree(): boolean;
begin
  return forall l: lane_t do
    lanes[l].fifo[0].sof = lanes[0].fifo[0].sof
    & lanes[l].fifo[0].eof = lanes[0].fifo[0].eof
  end;
end;

function eof_agree(): boolean;
begin
  return forall l: lane_t do lanes[l].fifo[0].eof = lanes[0].fifo[0].eof end;
end;

-- release 1.0 frame numbers
function frame_number(lane: lane_t): frame_count_t;
begin
  if offsets_known & lane != 0 then
    return (lanes[lane].fifo[0].count + count_modulus - offset[lane]) % count_modulus;
  else
    return lanes[lane].fifo[0].count;
  end;
end;

function frames_aligned(): boolean;
begin
  return forall l: lane_t do frame_number(l) = frame_number(0) end;
end;

-- another lane is 1 to half the modulus frames ahead
function behind(lane: lane_t): boolean;
var distance: frame_count_t;
begin
  for l: lane_t do
    distance := (frame_number(l) + count_modulus - frame_number(lane)) % count_modulus;
    if distance >= 1 & distance <= count_modulus / 2 then
      return true;
    end;
  end;
  return false;
end;

-- start words that cannot be paired
function mismatch_drop(lane: lane_t): boolean;
begin
  if long_frame_pairing then
    if heads_agree() & !lanes[0].fifo[0].eof then
      return false;
    elsif eof_agree() then
      return true;
    else
      return lanes[lane].fifo[0].eof;
    end;
  else
    if offsets_known & !frames_aligned() then
      if exists l: lane_t do !behind(l) end then
        return behind(lane);
      else
        return true;
      end;
    elsif heads_agree() then
      return false;
    elsif offsets_known | eof_agree() then
      return true;
    else
      return lanes[lane].fifo[0].eof;
    end;
  end;
end;

function any_mismatch(): boolean;
begin
  return heads_sof() & exists l: lane_t do mismatch_drop(l) end;
end;

function pair_rule(): boolean;
begin
  if long_frame_pairing then
    return heads_agree() & !lanes[0].fifo[0].eof;
  else
    return heads_agree() & (!offsets_known | frames_aligned());
  end;
end;

function can_pair(): boolean;
begin
  return !paired & all_taken() & all_accepting() & heads_sof()
       & !spread_wide() & !any_mismatch() & pair_rule();
end;

function stale_head(): boolean;
begin
  return exists l: lane_t do
    seen_level(l) > 0 & (lanes[l].state = lane_draining | !lanes[l].fifo[0].sof)
  end;
end;

function can_pop(): boolean;
begin
  return paired & all_nonempty() & !any_draining() & !settled_spread_wide();
end;

-- The merge acts before the next lane word arrives, so lane words wait for it.
-- Only a spread seen between the writes of one word may go unnoticed.
function merge_due(): boolean;
begin
  if exists l: lane_t do
       lanes[l].state = lane_hidden & lanes[l].level >= hidden_words
     end then
    return true;
  elsif paired then
    return any_draining() | settled_spread_wide() | can_pop();
  else
    return stale_head() | settled_spread_wide() | any_mismatch() | can_pair();
  end;
end;

procedure pop(lane: lane_t);
begin
  for i: entry_t do
    if i + 1 < lanes[lane].level then
      lanes[lane].fifo[i] := lanes[lane].fifo[i + 1];
    end;
  end;
  lanes[lane].level := lanes[lane].level - 1;
  undefine lanes[lane].fifo[lanes[lane].level];
end;

procedure clear_lane(lane: lane_t);
begin
  undefine lanes[lane].fifo;
  lanes[lane].level := 0;
  lanes[lane].state := lane_reset;
  if long_frame_pairing then
    undefine lanes[lane].count;
  else
    lanes[lane].count := 0;
  end;
end;

procedure forget_offsets();
begin
  offsets_known := false;
  undefine offset;
end;

procedure disturb();
begin
  disturbed := true;
  unpaired_frames := 0;
end;

-- paired lanes resynchronize only after a reset, an inverted sof or an overflow
procedure resync();
begin
  if !disturbed then
    error "paired lanes resynchronized without a disturbance";
  end;
  paired := false;
end;

-- next word at the source
procedure next_word(length: length_t);
begin
  for l: lane_t do
    lanes[l].taken := false;
  end;

  if position = word_first then
    position := word_second;
  else
    if length = 1 then
      position := word_single;
    else
      position := word_first;
    end;

    for l: lane_t do
      for i: entry_t do
        if i < lanes[l].level then
          if lanes[l].fifo[i].age = fifo_depth then
            error "frame age out of range";
          end;
          lanes[l].fifo[i].age := lanes[l].fifo[i].age + 1;
        end;
      end;
    end;

    if position = word_first & !paired & all_writing()
       & unpaired_frames <= pairing_bound then
      unpaired_frames := unpaired_frames + 1;
    end;
  end;
end;

startstate "core reset"
begin
  for l: lane_t do
    clear_lane(l);
    lanes[l].taken := true;
  end;
  position := word_single;
  paired := false;
  forget_offsets();
  unpaired_frames := 0;
  disturbed := true;
end;

-- lane words
ruleset lane: lane_t; length: length_t; fault: fault_t do
  rule "lane takes word"
    !merge_due()
    & (!lanes[lane].taken | all_taken())
    & (length = 1 | (all_taken() & position != word_first))
    & (fault = no_fault | lanes[lane].state = lane_accepting
       | (fault = sof_flipped & lanes[lane].state = lane_hidden))
  ==>
  var word: word_record;
  begin
    if all_taken() then
      next_word(length);
    end;
    lanes[lane].taken := true;

    word.sof := position != word_second;
    word.eof := position != word_first;
    word.age := 0;
    word.flipped := fault = sof_flipped;
    if word.flipped then
      word.sof := !word.sof;
    end;

    if !long_frame_pairing & lanes[lane].state != lane_reset then
      if word.sof then
        lanes[lane].count := (lanes[lane].count + 1) % count_modulus;
      end;
      word.count := lanes[lane].count;
    end;

    if lanes[lane].state = lane_accepting | lanes[lane].state = lane_hidden then
      if fault = overflow then
        lanes[lane].state := lane_draining;
      elsif lanes[lane].level = fifo_depth then
        error "lane FIFO full without a stall";
      else
        lanes[lane].fifo[lanes[lane].level] := word;
        lanes[lane].level := lanes[lane].level + 1;
      end;
    end;

    if fault != no_fault then
      disturb();
    end;
  end;
end;

-- a reset or a drain ends between two words
ruleset lane: lane_t do
  rule "lane leaves reset"
    lanes[lane].state = lane_reset & all_taken() & !merge_due()
  ==>
  begin
    lanes[lane].state := lane_hidden;
  end;

  rule "merge sees lane"
    lanes[lane].state = lane_hidden
  ==>
  begin
    lanes[lane].state := lane_accepting;
  end;

  rule "lane drained"
    lanes[lane].state = lane_draining & lanes[lane].level = 0
    & all_taken() & !merge_due()
  ==>
  begin
    lanes[lane].state := lane_accepting;
  end;

  rule "lane reset"
    true
  ==>
  begin
    disturb();
    clear_lane(lane);
    paired := false;
    forget_offsets();
  end;
end;

rule "core reset"
  true
==>
begin
  disturb();
  for l: lane_t do
    clear_lane(l);
  end;
  paired := false;
  forget_offsets();
end;

-- resynchronization
ruleset lane: lane_t do
  rule "discard head"
    !paired & seen_level(lane) > 0
    & (lanes[lane].state = lane_draining | !lanes[lane].fifo[0].sof)
  ==>
  begin
    pop(lane);
  end;
end;

rule "discard fuller heads"
  !paired & spread_wide()
==>
var discard: array [lane_t] of boolean;
begin
  for l: lane_t do
    discard[l] := fuller(l);
  end;
  for l: lane_t do
    if discard[l] then
      pop(l);
    end;
  end;
end;

rule "discard mismatched start words"
  !paired & any_mismatch()
==>
var discard: array [lane_t] of boolean;
begin
  for l: lane_t do
    discard[l] := mismatch_drop(l);
  end;
  for l: lane_t do
    if discard[l] then
      pop(l);
    end;
  end;
end;

rule "pair"
  can_pair()
==>
begin
  paired := true;
  disturbed := exists l: lane_t do
    exists i: entry_t do i < lanes[l].level & lanes[l].fifo[i].flipped end
  end;
  unpaired_frames := 0;
  if !long_frame_pairing & !offsets_known then
    offsets_known := true;
    for l: lane_t do
      offset[l] := (lanes[l].fifo[0].count + count_modulus - lanes[0].fifo[0].count)
                 % count_modulus;
    end;
  end;
end;

-- paired lanes
rule "resync on lane fault"
  paired & (any_draining() | spread_wide())
==>
begin
  resync();
end;

rule "pop"
  can_pop()
==>
var
  agree: boolean;
  age: age_t;
begin
  agree := heads_agree();
  age := lanes[0].fifo[0].age;
  if agree & exists l: lane_t do lanes[l].fifo[0].age != age end then
    error "mixed-frame word delivered";
  end;
  for l: lane_t do
    pop(l);
  end;
  if !agree then
    resync();
    if !long_frame_pairing then
      forget_offsets();
    end;
  end;
end;

invariant "lanes pair within the bound"
  unpaired_frames <= pairing_bound;
