-- Frame-slot handoff: core admission pipeline and descriptor sets, one rule per clock

const
  OLD: 2;
  SEQS: 4;
  LOSS: true;
  HOST_STALLS: false;
  LATE: true;

type
  camera_t: 0..1;
  set_t: 0..1;
  seq_t: 0..SEQS-1;
  age_t: 0..OLD;
  pairing_t: enum { LL, RR, LR };
  arrival_t: enum { NOTHING, TRIGGER, FRAME_LEFT, FRAME_RIGHT, RIGHT_LATE, LEFT_STOPS, LEFT_RETURNS };

  frame_t: record
    valid: boolean;
    consumed: boolean;
    age: age_t;
    id: boolean;
  end;

  pair_t: record
    valid: boolean;
    use: array[camera_t] of boolean;
    has_previous: array[camera_t] of boolean;
    previous: array[camera_t] of seq_t;
    locked: array[camera_t] of boolean;
    sampled: array[camera_t] of boolean;
    set: array[camera_t] of set_t;
    previous_set: array[camera_t] of set_t;
  end;

  list_queue_t: record
    count: 0..2;
    item: array[0..1] of seq_t;
  end;

  sampler_state_t: enum { S_IDLE, S_WAIT, S_WRITE };

  sampler_t: record
    state: sampler_state_t;
    seq: seq_t;
  end;

  -- Readers that keep a descriptor set busy: the pairings of its own pair,
  -- the next temporal pairing of its camera, and the formatter readout.
  desc_set_t: record
    own: boolean;
    next: boolean;
    readout: boolean;
    tag: seq_t;
  end;

var
  -- camera side as the core sees it
  delivered: array[camera_t] of boolean;
  right_late: boolean;
  stopped: boolean;
  lost: boolean;

  -- scheduler tables, the newest two complete frames of each camera
  newest: array[camera_t] of frame_t;
  older: array[camera_t] of frame_t;
  select_valid: boolean;
  select_use: array[camera_t] of boolean;
  select_older: array[camera_t] of boolean;
  select_id: array[camera_t] of boolean;
  next_seq: seq_t;
  last_valid: array[camera_t] of boolean;
  last_seq: array[camera_t] of seq_t;
  pairs: array[seq_t] of pair_t;

  -- replay, top-k lists and samplers
  replay_busy: boolean;
  replay_seq: seq_t;
  lists: array[camera_t] of list_queue_t;
  sampler: array[camera_t] of sampler_t;

  -- descriptor sets
  sets: array[camera_t] of array[set_t] of desc_set_t;
  pointer: array[camera_t] of set_t;
  last_set: array[camera_t] of set_t;

  -- matcher and formatter
  match_next: seq_t;
  match_busy: boolean;
  match_seq: seq_t;
  match_pairing: pairing_t;
  handoff_valid: boolean;
  handoff_seq: seq_t;
  format_busy: boolean;
  format_seq: seq_t;
  output_next: seq_t;
  record_out: boolean;

-- procedures

function present(c: camera_t): boolean;
begin
  return c = 1 | !lost;
end;

function fresh(c: camera_t): boolean;
begin
  return newest[c].valid & !newest[c].consumed & newest[c].age < OLD;
end;

function entry_fresh(c: camera_t; o: boolean): boolean;
begin
  if o then
    return older[c].valid & !older[c].consumed & older[c].age < OLD;
  end;
  return fresh(c);
end;

function entry_consumed(c: camera_t; o: boolean): boolean;
begin
  if o then
    return !older[c].valid | older[c].consumed;
  end;
  return !newest[c].valid | newest[c].consumed;
end;

function entry_age(c: camera_t; o: boolean): age_t;
begin
  if o then
    return older[c].age;
  end;
  return newest[c].age;
end;

function entry_id(c: camera_t; o: boolean): boolean;
begin
  if o then
    return older[c].id;
  end;
  return newest[c].id;
end;

-- Equal ages below OLD are the same trigger index.
function agree(o0: boolean; o1: boolean): boolean;
begin
  return entry_fresh(0, o0) & entry_fresh(1, o1) & entry_age(0, o0) = entry_age(1, o1);
end;

function pair_ready(): boolean;
begin
  if present(0) & present(1) then
    return agree(false, false) | agree(false, true) | agree(true, false) | agree(true, true);
  end;
  return fresh(1);
end;

-- whether the chosen pair takes camera c's older frame, newest pair first
function pick_older(c: camera_t): boolean;
begin
  if !(present(0) & present(1)) | agree(false, false) then
    return false;
  elsif agree(false, true) then
    return c = 1;
  elsif agree(true, false) then
    return c = 0;
  end;
  return true;
end;

procedure deliver(c: camera_t; a: age_t);
begin
  if newest[c].valid then
    older[c] := newest[c];
  else
    older[c].valid := false;
    older[c].consumed := false;
    undefine older[c].age;
    undefine older[c].id;
  end;
  newest[c].id := !(newest[c].valid & newest[c].id);
  newest[c].valid := true;
  newest[c].consumed := false;
  newest[c].age := a;
end;

procedure forget_newest(c: camera_t);
begin
  newest[c].valid := false;
  newest[c].consumed := false;
  undefine newest[c].age;
  undefine newest[c].id;
end;

procedure forget(c: camera_t);
begin
  forget_newest(c);
  older[c].valid := false;
  older[c].consumed := false;
  undefine older[c].age;
  undefine older[c].id;
end;

function set_busy(c: camera_t; k: set_t): boolean;
begin
  return sets[c][k].own | sets[c][k].next | sets[c][k].readout;
end;

function lock_holders(c: camera_t): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  for p: seq_t do
    if pairs[p].valid & pairs[p].locked[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function pairs_locked(): 0..SEQS;
var n: 0..SEQS;
begin
  n := 0;
  for p: seq_t do
    if pairs[p].valid & (pairs[p].locked[0] | pairs[p].locked[1]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- admission conditions besides a ready pair
function pipeline_free(): boolean;
begin
  return !replay_busy & !select_valid & pairs_locked() < 2
         & lists[0].count < 2 & lists[1].count < 2
         & !pairs[next_seq].valid;
end;

function pairing_runs(p: seq_t; k: pairing_t): boolean;
begin
  switch k
  case LL: return pairs[p].use[0] & pairs[p].has_previous[0];
  case RR: return pairs[p].use[1] & pairs[p].has_previous[1];
  case LR: return pairs[p].use[0] & pairs[p].use[1];
  end;
end;

function sampled_all(p: seq_t): boolean;
begin
  return pairs[p].valid
         & (pairs[p].use[0] -> pairs[p].sampled[0])
         & (pairs[p].use[1] -> pairs[p].sampled[1]);
end;

procedure pop_list(c: camera_t);
begin
  if lists[c].count = 2 then
    lists[c].item[0] := lists[c].item[1];
  else
    undefine lists[c].item[0];
  end;
  undefine lists[c].item[1];
  lists[c].count := lists[c].count - 1;
end;

procedure push_list(c: camera_t; p: seq_t);
begin
  assert lists[c].count < 2 "top-k list overflow";
  lists[c].item[lists[c].count] := p;
  lists[c].count := lists[c].count + 1;
end;

-- Check one pairing's operands against the pair record.
procedure check_pairing(p: seq_t; k: pairing_t);
begin
  switch k
  case LL:
    assert sets[0][pairs[p].set[0]].tag = p "LL current set is not this pair";
    assert sets[0][pairs[p].previous_set[0]].tag = pairs[p].previous[0]
           "LL previous set is not the recorded previous frame";
  case RR:
    assert sets[1][pairs[p].set[1]].tag = p "RR current set is not this pair";
    assert sets[1][pairs[p].previous_set[1]].tag = pairs[p].previous[1]
           "RR previous set is not the recorded previous frame";
  case LR:
    assert sets[0][pairs[p].set[0]].tag = p & sets[1][pairs[p].set[1]].tag = p
           "LR sets are not this pair";
  end;
end;

function last_pairing(p: seq_t; k: pairing_t): boolean;
begin
  switch k
  case LL: return !pairing_runs(p, RR) & !pairing_runs(p, LR);
  case RR: return !pairing_runs(p, LR);
  case LR: return true;
  end;
end;

function first_pairing(p: seq_t): pairing_t;
begin
  if pairing_runs(p, LL) then return LL; end;
  if pairing_runs(p, RR) then return RR; end;
  return LR;
end;

-- one clock cycle

ruleset arrival: arrival_t; match_step: boolean; host_ready: boolean do
rule "clock"
  (host_ready | HOST_STALLS)
  &
  (arrival = FRAME_LEFT -> (!delivered[0] & !stopped))
  & (arrival = FRAME_RIGHT -> !delivered[1])
  & (arrival = RIGHT_LATE -> right_late)
  & (arrival = LEFT_STOPS -> (LOSS & !stopped))
  & (arrival = LEFT_RETURNS -> stopped)
  -- Frame events and the loss flag wait while an admission is selected or
  -- issued, because the issue stage writes the entry that select read.
  & ((arrival = FRAME_LEFT | arrival = FRAME_RIGHT | arrival = RIGHT_LATE | arrival = LEFT_STOPS)
     -> !(select_valid | (pair_ready() & pipeline_free())))
==>
var do_select: boolean;
var do_issue: boolean;
var issue_seq: seq_t;
var replay_done: boolean;
var take_list: array[camera_t] of boolean;
var allocate: array[camera_t] of boolean;
var write_done: array[camera_t] of boolean;
var match_start: boolean;
var match_end: boolean;
var format_start: boolean;
var format_end: boolean;
var p: seq_t;
var k: pairing_t;
begin
  -- decisions from the current state
  do_select := pair_ready() & pipeline_free();
  do_issue := select_valid;
  replay_done := replay_busy;
  for c: camera_t do
    take_list[c] := sampler[c].state = S_IDLE & lists[c].count > 0;
    allocate[c] := sampler[c].state = S_WAIT & !set_busy(c, pointer[c]);
    write_done[c] := sampler[c].state = S_WRITE;
  end;
  match_start := !match_busy & sampled_all(match_next);
  format_start := !format_busy & handoff_valid;
  match_end := match_busy & match_step
               & (!last_pairing(match_seq, match_pairing) | !handoff_valid | format_start);
  format_end := format_busy & host_ready;
  record_out := false;

  -- formatter
  if format_end then
    p := format_seq;
    assert p = output_next "record out of order";
    for c: camera_t do
      if pairs[p].use[c] then
        assert sets[c][pairs[p].set[c]].tag = p "readout of another pair's descriptors";
        sets[c][pairs[p].set[c]].readout := false;
      end;
    end;
    output_next := (output_next + 1) % SEQS;
    record_out := true;
    format_busy := false;
    undefine format_seq;
    undefine pairs[p];
    pairs[p].valid := false;
  end;
  if format_start then
    format_busy := true;
    format_seq := handoff_seq;
    handoff_valid := false;
    undefine handoff_seq;
  end;

  -- matcher
  if match_end then
    p := match_seq;
    k := match_pairing;
    check_pairing(p, k);
    if k = LL then
      sets[0][pairs[p].previous_set[0]].next := false;
    elsif k = RR then
      sets[1][pairs[p].previous_set[1]].next := false;
    end;
    if k = LL & pairing_runs(p, RR) then
      match_pairing := RR;
    elsif k != LR & pairing_runs(p, LR) then
      match_pairing := LR;
    else
      for c: camera_t do
        if pairs[p].use[c] then
          sets[c][pairs[p].set[c]].own := false;
        end;
      end;
      assert !handoff_valid | format_start "matcher overruns the formatter";
      handoff_valid := true;
      handoff_seq := p;
      match_busy := false;
      undefine match_seq;
      undefine match_pairing;
      match_next := (match_next + 1) % SEQS;
    end;
  end;
  if match_start then
    p := match_next;
    if pairing_runs(p, LL) | pairing_runs(p, RR) | pairing_runs(p, LR) then
      match_busy := true;
      match_seq := p;
      match_pairing := first_pairing(p);
    else
      -- nothing to match, such as the first single-camera pair after reset
      for c: camera_t do
        if pairs[p].use[c] then
          sets[c][pairs[p].set[c]].own := false;
        end;
      end;
      if !handoff_valid | format_start then
        handoff_valid := true;
        handoff_seq := p;
        match_next := (match_next + 1) % SEQS;
      end;
    end;
  end;

  -- samplers and slot release
  for c: camera_t do
    if write_done[c] then
      p := sampler[c].seq;
      assert pairs[p].locked[c] "patch reads from an unlocked slot";
      pairs[p].sampled[c] := true;
      pop_list(c);
      sampler[c].state := S_IDLE;
      undefine sampler[c].seq;
      if sampled_all(p) then
        pairs[p].locked[0] := false;
        pairs[p].locked[1] := false;
      end;
    end;
    if allocate[c] then
      p := sampler[c].seq;
      assert !set_busy(c, pointer[c]) "descriptor set written while busy";
      sets[c][pointer[c]].own := true;
      sets[c][pointer[c]].next := true;
      sets[c][pointer[c]].readout := true;
      sets[c][pointer[c]].tag := p;
      pairs[p].set[c] := pointer[c];
      if pairs[p].has_previous[c] then
        pairs[p].previous_set[c] := last_set[c];
      end;
      last_set[c] := pointer[c];
      pointer[c] := 1 - pointer[c];
      sampler[c].state := S_WRITE;
    end;
    if take_list[c] then
      sampler[c].state := S_WAIT;
      sampler[c].seq := lists[c].item[0];
    end;
  end;

  -- replay into top-k lists
  if replay_done then
    for c: camera_t do
      if pairs[replay_seq].use[c] then
        push_list(c, replay_seq);
      end;
    end;
    replay_busy := false;
    undefine replay_seq;
  end;

  -- issue stage
  if do_issue then
    issue_seq := next_seq;
    assert !pairs[issue_seq].valid "sequence number still in use";
    pairs[issue_seq].valid := true;
    for c: camera_t do
      pairs[issue_seq].use[c] := select_use[c];
      pairs[issue_seq].sampled[c] := false;
      pairs[issue_seq].locked[c] := select_use[c];
      pairs[issue_seq].has_previous[c] := false;
      if select_use[c] then
        assert entry_id(c, select_older[c]) = select_id[c] & !entry_consumed(c, select_older[c])
               "admitted frame is not the selected one";
        -- frames older than the admitted ones can no longer be admitted
        if select_older[c] then
          older[c].consumed := true;
        else
          newest[c].consumed := true;
          older[c].consumed := true;
        end;
        if last_valid[c] then
          pairs[issue_seq].has_previous[c] := true;
          pairs[issue_seq].previous[c] := last_seq[c];
        end;
        last_valid[c] := true;
        last_seq[c] := issue_seq;
      end;
    end;
    replay_busy := true;
    replay_seq := issue_seq;
    next_seq := (next_seq + 1) % SEQS;
    select_valid := false;
    undefine select_use;
    undefine select_older;
    undefine select_id;
  end;

  -- select stage
  if do_select then
    select_valid := true;
    for c: camera_t do
      select_use[c] := present(c);
      if present(c) then
        select_older[c] := pick_older(c);
        select_id[c] := entry_id(c, pick_older(c));
      end;
    end;
  end;
  -- frame events, trigger and camera loss
  switch arrival
  case TRIGGER:
    -- A right frame not yet complete may still complete one period late.
    right_late := LATE & !delivered[1];
    for c: camera_t do
      delivered[c] := false;
      if newest[c].valid & newest[c].age < OLD then
        newest[c].age := newest[c].age + 1;
      end;
      if older[c].valid & older[c].age < OLD then
        older[c].age := older[c].age + 1;
      end;
    end;
  case FRAME_LEFT:
    delivered[0] := true;
    deliver(0, 0);
    lost := false;
  case FRAME_RIGHT:
    delivered[1] := true;
    right_late := false;
    deliver(1, 0);
  case RIGHT_LATE:
    right_late := false;
    deliver(1, 1);
  case LEFT_STOPS:
    stopped := true;
    lost := true;
    forget(0);
  case LEFT_RETURNS:
    stopped := false;
  else
  end;

  -- A frame that can no longer be admitted is cleared, to keep the state
  -- count down. One that the select stage has chosen is kept, and a newest
  -- frame stays until it is two triggers old, because the order invariant
  -- reads its consumed bit.
  for c: camera_t do
    if newest[c].valid & newest[c].age = OLD
       & !(select_valid & select_use[c] & !select_older[c]) then
      forget_newest(c);
    end;
    if older[c].valid & (older[c].consumed | (older[c].age = OLD & !(select_valid & select_older[c]))) then
      older[c].valid := false;
      older[c].consumed := false;
      undefine older[c].age;
      undefine older[c].id;
    end;
  end;
end;
end;

startstate
begin
  stopped := false;
  lost := false;
  right_late := false;
  for c: camera_t do
    delivered[c] := false;
    forget(c);
    last_valid[c] := false;
    undefine last_seq[c];
    lists[c].count := 0;
    undefine lists[c].item;
    sampler[c].state := S_IDLE;
    undefine sampler[c].seq;
    for k: set_t do
      sets[c][k].own := false;
      sets[c][k].next := false;
      sets[c][k].readout := false;
      undefine sets[c][k].tag;
    end;
    pointer[c] := 0;
    last_set[c] := 1;
  end;
  select_valid := false;
  undefine select_use;
  undefine select_older;
  undefine select_id;
  next_seq := 0;
  for p: seq_t do
    undefine pairs[p];
    pairs[p].valid := false;
  end;
  replay_busy := false;
  undefine replay_seq;
  match_next := 0;
  match_busy := false;
  undefine match_seq;
  undefine match_pairing;
  handoff_valid := false;
  undefine handoff_seq;
  format_busy := false;
  undefine format_seq;
  output_next := 0;
  record_out := false;
end;

-- ownership

invariant "at most two pairs hold slots per camera"
  forall c: camera_t do lock_holders(c) <= 2 end;

-- order

-- Only issue marks a frame consumed, so a consumed newest frame was admitted.
invariant "no frame older than an admitted one can be admitted"
  forall c: camera_t do
    (newest[c].valid & newest[c].consumed) -> (!older[c].valid | older[c].consumed)
  end;

-- progress

liveness "records keep coming"
  record_out;

-- reachability of the review cases

cover "pair admitted with the left frame before the newest"
  !LATE | (select_valid & select_use[0] & select_older[0]);

cover "pair admitted after a right frame that completed one period late"
  !LATE | (select_valid & select_use[1] & !select_older[1] & newest[1].age = 1);

cover "left rejoins after missing one pair"
  !LOSS | (match_busy & match_pairing = LL
           & pairs[match_seq].previous[0] = (match_seq + SEQS - 2) % SEQS);

cover "left rejoins after missing two pairs"
  !LOSS | (match_busy & match_pairing = LL
           & pairs[match_seq].previous[0] = (match_seq + SEQS - 3) % SEQS);

cover "sampler waits for a readout held by the host"
  !HOST_STALLS | exists c: camera_t do
    sampler[c].state = S_WAIT & format_busy
    & sets[c][pointer[c]].readout
    & !sets[c][pointer[c]].own & !sets[c][pointer[c]].next
  end;
