-- Frame-slot handoff: messages between the pixel, memory and core domains

const
  SLOTS: 3;
  ENTRIES: 2;
  DEPTH: 2;
  OLD: 3;
  SIZES: 1;
  DISCARDS: true;
  LOSSES: 0;
  MEMORY_RESETS: 0;
  CORE_RESETS: 0;

type
  camera_t: scalarset(2);
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(ENTRIES);
  age_t: 0..OLD;
  size_t: 0..SIZES-1;
  depth_t: 0..DEPTH;

  slot_state_t: enum { FREE, WRITING, COMPLETE };

  frame_t: record
    slot: slot_t;
    age: age_t;
    size: size_t;
  end;

  mem_slot_t: record
    state: slot_state_t;
    age: age_t;
    size: size_t;
    locked: boolean;
    owner: entry_t;
    admitted: boolean;
  end;

  writer_t: record
    active: boolean;
    slot: slot_t;
  end;

  mem_frame_t: record
    valid: boolean;
    slot: slot_t;
  end;

  request_kind_t: enum { LOCK, READ, RELEASE };

  request_t: record
    kind: request_kind_t;
    entry: entry_t;
    use: array[camera_t] of boolean;
    slot: array[camera_t] of slot_t;
    age: age_t;
    size: size_t;
  end;

  request_queue_t: record
    count: depth_t;
    item: array[0..DEPTH-1] of request_t;
  end;

  event_kind_t: enum { FRAME, GRANT, REFUSE, READ_END };

  event_t: record
    kind: event_kind_t;
    entry: entry_t;
    error_flag: boolean;
    camera: camera_t;
    frame: frame_t;
  end;

  event_queue_t: record
    count: depth_t;
    item: array[0..DEPTH-1] of event_t;
  end;

  table_t: record
    valid: boolean;
    consumed: boolean;
    dropped: boolean;
    frame: frame_t;
  end;

  entry_state_t: enum { IDLE, LOCKING, HELD, READING, DONE };

  core_entry_t: record
    state: entry_state_t;
    use: array[camera_t] of boolean;
    slot: array[camera_t] of slot_t;
    age: age_t;
    size: size_t;
    failed: boolean;
  end;

var
  -- environment
  clock_running: array[camera_t] of boolean;
  size_register: size_t;
  losses_left: 0..LOSSES;
  memory_resets_left: 0..MEMORY_RESETS;
  core_resets_left: 0..CORE_RESETS;
  mem_reset: boolean;
  core_reset: boolean;

  -- memory side
  mem_slots: array[camera_t] of array[slot_t] of mem_slot_t;
  writer: array[camera_t] of writer_t;
  mem_newest: array[camera_t] of mem_frame_t;
  mem_older: array[camera_t] of mem_frame_t;
  mem_held: array[entry_t] of boolean;

  -- crossings
  to_mem: request_queue_t;
  to_core: event_queue_t;

  -- core side
  newest: array[camera_t] of table_t;
  older: array[camera_t] of table_t;
  lost: array[camera_t] of boolean;
  loss_hold: array[camera_t] of boolean;
  entries: array[entry_t] of core_entry_t;

-- procedures

function bridge_down(): boolean;
begin
  return mem_reset | core_reset;
end;

procedure clear_slot(var s: mem_slot_t);
begin
  s.state := FREE;
  undefine s.age;
  undefine s.size;
  s.locked := false;
  undefine s.owner;
  s.admitted := false;
end;

procedure clear_table(var n: table_t);
begin
  n.valid := false;
  n.consumed := false;
  n.dropped := false;
  undefine n.frame;
end;

procedure clear_mem_frame(var f: mem_frame_t);
begin
  f.valid := false;
  undefine f.slot;
end;

procedure clear_entry(var e: core_entry_t);
begin
  e.state := IDLE;
  for c: camera_t do
    e.use[c] := false;
  end;
  undefine e.slot;
  undefine e.age;
  undefine e.size;
  e.failed := false;
end;

procedure flush_bridge();
begin
  to_mem.count := 0;
  undefine to_mem.item;
  to_core.count := 0;
  undefine to_core.item;
end;

procedure send_request(r: request_t);
begin
  assert to_mem.count < DEPTH "request channel overflow";
  to_mem.item[to_mem.count] := r;
  to_mem.count := to_mem.count + 1;
end;

procedure pop_request();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < to_mem.count then
      to_mem.item[i] := to_mem.item[i + 1];
    end;
  end;
  to_mem.count := to_mem.count - 1;
  undefine to_mem.item[to_mem.count];
end;

procedure send_short_request(k: request_kind_t; e: entry_t);
var r: request_t;
begin
  undefine r;
  r.kind := k;
  r.entry := e;
  for c: camera_t do
    r.use[c] := false;
  end;
  send_request(r);
end;

procedure send_event(m: event_t);
begin
  assert to_core.count < DEPTH "event channel overflow";
  to_core.item[to_core.count] := m;
  to_core.count := to_core.count + 1;
end;

procedure send_response(k: event_kind_t; e: entry_t; error_flag: boolean);
var m: event_t;
begin
  undefine m;
  m.kind := k;
  m.entry := e;
  m.error_flag := error_flag;
  send_event(m);
end;

procedure pop_event();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < to_core.count then
      to_core.item[i] := to_core.item[i + 1];
    end;
  end;
  to_core.count := to_core.count - 1;
  undefine to_core.item[to_core.count];
end;

procedure abort_writer(c: camera_t);
begin
  if writer[c].active then
    clear_slot(mem_slots[c][writer[c].slot]);
    writer[c].active := false;
    undefine writer[c].slot;
  end;
end;

procedure age_frame(var a: age_t);
begin
  if a < OLD then
    a := a + 1;
  end;
end;

function locked_count(c: camera_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if mem_slots[c][s].locked then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_newest(c: camera_t; s: slot_t): boolean;
begin
  return mem_newest[c].valid & mem_newest[c].slot = s;
end;

function is_older(c: camera_t; s: slot_t): boolean;
begin
  return mem_older[c].valid & mem_older[c].slot = s;
end;

-- Only the last two complete frames of a camera can still be admitted, so
-- any other one is freed as soon as it is unlocked.
procedure unlock_slot(c: camera_t; s: slot_t);
begin
  mem_slots[c][s].locked := false;
  undefine mem_slots[c][s].owner;
  if !is_newest(c, s) & !is_older(c, s) then
    clear_slot(mem_slots[c][s]);
  end;
end;

-- writer slot choice: free, then the older frame, then the newest
function slot_rank(c: camera_t; s: slot_t): 0..3;
begin
  if mem_slots[c][s].locked | mem_slots[c][s].state = WRITING then
    return 3;
  end;
  if mem_slots[c][s].state = FREE then
    return 0;
  end;
  if is_newest(c, s) then
    return 2;
  end;
  return 1;
end;

-- A camera still busy with a frame misses the trigger.
procedure start_frame(c: camera_t);
var chosen: slot_t;
var found: boolean;
begin
  found := false;
  for rank: 0..2 do
    for s: slot_t do
      if !found & slot_rank(c, s) = rank then
        chosen := s;
        found := true;
      end;
    end;
  end;
  if !found then
    error "writer finds no unlocked slot";
  end;

  -- a complete frame is lost only when no slot is free, and the newest one
  -- only when the older one is locked or gone
  if mem_slots[c][chosen].state = COMPLETE then
    assert forall s: slot_t do mem_slots[c][s].state != FREE end
           "complete frame overwritten while a slot is free";
  end;
  if is_newest(c, chosen) then
    assert !mem_older[c].valid | mem_slots[c][mem_older[c].slot].locked
           "newest frame overwritten while the older one is unlocked";
    clear_mem_frame(mem_newest[c]);
  end;
  if is_older(c, chosen) then
    -- Only runs with OLD at three can reach this, because with two the
    -- older frame is too old for a lock by the time the writer starts.
    cover "writer takes an older frame while its lock is on the way"
      OLD < 3 | exists i: 0..DEPTH-1 do
        i < to_mem.count & to_mem.item[i].kind = LOCK & to_mem.item[i].use[c]
        & to_mem.item[i].slot[c] = chosen & to_mem.item[i].age < OLD
        & to_mem.item[i].age = mem_slots[c][chosen].age
      end;
    clear_mem_frame(mem_older[c]);
  end;
  mem_slots[c][chosen].state := WRITING;
  mem_slots[c][chosen].age := 0;
  mem_slots[c][chosen].size := size_register;
  mem_slots[c][chosen].admitted := false;
  writer[c].active := true;
  writer[c].slot := chosen;
end;

function present(c: camera_t): boolean;
begin
  return !lost[c];
end;

-- table entry of camera c, the older frame when o is set
function entry_fresh(c: camera_t; o: boolean): boolean;
begin
  if o then
    return older[c].valid & !older[c].consumed & older[c].frame.age < OLD;
  end;
  return newest[c].valid & !newest[c].consumed & newest[c].frame.age < OLD;
end;

function entry_age(c: camera_t; o: boolean): age_t;
begin
  if o then
    return older[c].frame.age;
  end;
  return newest[c].frame.age;
end;

function entry_size(c: camera_t; o: boolean): size_t;
begin
  if o then
    return older[c].frame.size;
  end;
  return newest[c].frame.size;
end;

-- Both cameras pair only on equal trigger index and size.
function agree(c: camera_t; oc: boolean; d: camera_t; od: boolean): boolean;
begin
  return entry_fresh(c, oc) & entry_fresh(d, od)
         & entry_age(c, oc) = entry_age(d, od)
         & entry_size(c, oc) = entry_size(d, od);
end;

function both_present(): boolean;
begin
  return forall c: camera_t do present(c) end;
end;

function agree_any(c: camera_t; d: camera_t): boolean;
begin
  return agree(c, false, d, false) | agree(c, true, d, false)
         | agree(c, false, d, true) | agree(c, true, d, true);
end;

-- A lost camera leaves a single-camera pair of the other one's newest frame.
function pair_ready(): boolean;
begin
  if both_present() then
    return exists c: camera_t do exists d: camera_t do
      c != d & agree_any(c, d)
    end end;
  end;
  return exists c: camera_t do present(c) & entry_fresh(c, false) end;
end;

-- Whether camera c gives the chosen pair its older frame. The newest frames
-- win, then a newest with an older one (at most one such pairing agrees,
-- because trigger indices rise within a camera), then the two older frames.
function pick_older(c: camera_t): boolean;
var o: boolean;
begin
  o := false;
  if both_present() then
    for d: camera_t do
      if d != c then
        if agree(c, false, d, false) then
          o := false;
        elsif agree(c, true, d, false) then
          o := true;
        elsif agree(c, false, d, true) then
          o := false;
        else
          o := true;
        end;
      end;
    end;
  end;
  return o;
end;

function chosen_age(): age_t;
var a: age_t;
begin
  a := 0;
  for c: camera_t do
    if present(c) then
      a := entry_age(c, pick_older(c));
    end;
  end;
  return a;
end;

-- A ready pair that is no longer the chosen one after a change of the table
-- is dropped, counted and consumed at once. The dropped flag only records
-- the count, for the check that no frame is counted twice.
procedure note_drop(was_ready: boolean; was_age: age_t);
begin
  if was_ready & !(pair_ready() & chosen_age() = was_age) then
    cover "pair dropped" true;
    for c: camera_t do
      if newest[c].valid & newest[c].frame.age = was_age then
        newest[c].consumed := true;
        newest[c].dropped := true;
      end;
      if older[c].valid & older[c].frame.age = was_age then
        older[c].consumed := true;
        older[c].dropped := true;
      end;
    end;
  end;
end;

-- Frames that can no longer be admitted are cleared to keep the state count
-- down. A consumed newest frame is kept until it is OLD triggers old,
-- because the order invariant reads its consumed bit.
procedure tidy_tables();
begin
  for c: camera_t do
    if newest[c].valid & newest[c].frame.age = OLD then
      clear_table(newest[c]);
    end;
    if older[c].valid & (older[c].consumed | older[c].frame.age = OLD) then
      clear_table(older[c]);
    end;
  end;
end;

-- environment

-- Frames carry their age in trigger periods instead of the trigger index,
-- saturating at OLD. Equal ages below OLD mean equal trigger indices.
rule "trigger"
  !core_reset
==>
var was_ready: boolean;
var was_age: age_t;
begin
  was_ready := pair_ready();
  was_age := 0;
  if was_ready then
    was_age := chosen_age();
    age_frame(was_age);
  end;
  for c: camera_t do
    for s: slot_t do
      if mem_slots[c][s].state != FREE then
        age_frame(mem_slots[c][s].age);
        -- no lock can name a frame this old, so its flag no longer matters
        if mem_slots[c][s].age = OLD & !mem_slots[c][s].locked then
          mem_slots[c][s].admitted := false;
        end;
      end;
    end;
    if newest[c].valid then
      age_frame(newest[c].frame.age);
    end;
    if older[c].valid then
      age_frame(older[c].frame.age);
    end;
  end;
  note_drop(was_ready, was_age);
  tidy_tables();
  for e: entry_t do
    if entries[e].state != IDLE then
      age_frame(entries[e].age);
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < to_mem.count & to_mem.item[i].kind = LOCK then
      age_frame(to_mem.item[i].age);
    end;
    if i < to_core.count & to_core.item[i].kind = FRAME then
      age_frame(to_core.item[i].frame.age);
    end;
  end;
  for c: camera_t do
    if !mem_reset & !loss_hold[c] & clock_running[c] & !writer[c].active then
      start_frame(c);
    end;
  end;
end;

rule "size register change"
  SIZES > 1
==>
begin
  size_register := (size_register + 1) % SIZES;
end;

ruleset c: camera_t do

  rule "clock stops"
    clock_running[c] & losses_left > 0
  ==>
  begin
    clock_running[c] := false;
    losses_left := losses_left - 1;
  end;

  rule "clock returns"
    !clock_running[c]
  ==>
  begin
    clock_running[c] := true;
  end;

end;

rule "memory reset asserted"
  !mem_reset & memory_resets_left > 0
==>
begin
  mem_reset := true;
  memory_resets_left := memory_resets_left - 1;
  for c: camera_t do
    abort_writer(c);
    for s: slot_t do
      clear_slot(mem_slots[c][s]);
    end;
    clear_mem_frame(mem_newest[c]);
    clear_mem_frame(mem_older[c]);
  end;
  for e: entry_t do
    mem_held[e] := false;
  end;
  flush_bridge();

  -- error completions and failed pairs
  if !core_reset then
    for e: entry_t do
      switch entries[e].state
      case LOCKING:
        send_response(REFUSE, e, true);
      case READING:
        send_response(READ_END, e, true);
      else
      end;
      if entries[e].state != IDLE then
        entries[e].failed := true;
      end;
    end;
    for c: camera_t do
      clear_table(newest[c]);
      clear_table(older[c]);
    end;
  end;
end;

rule "memory reset released"
  mem_reset
==>
begin
  mem_reset := false;
end;

rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  for c: camera_t do
    clear_table(newest[c]);
    clear_table(older[c]);
    lost[c] := false;
    loss_hold[c] := false;
    for s: slot_t do
      if mem_slots[c][s].locked then
        unlock_slot(c, s);
      end;
    end;
  end;
  for e: entry_t do
    clear_entry(entries[e]);
    mem_held[e] := false;
  end;
  flush_bridge();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- memory side: capture writers

ruleset c: camera_t do

  rule "frame complete"
    !mem_reset & !loss_hold[c] & clock_running[c] & writer[c].active
    & (core_reset | to_core.count < DEPTH)
  ==>
  var s: slot_t;
  var m: event_t;
  begin
    s := writer[c].slot;
    mem_slots[c][s].state := COMPLETE;
    if mem_older[c].valid then
      if !mem_slots[c][mem_older[c].slot].locked then
        clear_slot(mem_slots[c][mem_older[c].slot]);
      end;
    end;
    mem_older[c] := mem_newest[c];
    mem_newest[c].valid := true;
    mem_newest[c].slot := s;
    writer[c].active := false;
    undefine writer[c].slot;

    if !core_reset then
      undefine m;
      m.kind := FRAME;
      m.error_flag := false;
      m.camera := c;
      m.frame.slot := s;
      m.frame.age := mem_slots[c][s].age;
      m.frame.size := mem_slots[c][s].size;
      send_event(m);
    end;
  end;

  rule "frame discarded, short or long"
    DISCARDS & !mem_reset & !loss_hold[c] & clock_running[c] & writer[c].active
  ==>
  begin
    abort_writer(c);
  end;

end;

-- memory side: requests

rule "memory takes lock"
  !bridge_down() & to_mem.count > 0 & to_mem.item[0].kind = LOCK
  & to_core.count < DEPTH
==>
var r: request_t;
var ok: boolean;
begin
  r := to_mem.item[0];
  pop_request();
  if mem_held[r.entry] then
    error "lock for an entry that already holds slots";
  end;

  ok := r.age < OLD;
  for c: camera_t do
    if r.use[c] then
      if mem_slots[c][r.slot[c]].state != COMPLETE
         | mem_slots[c][r.slot[c]].locked then
        ok := false;
      elsif mem_slots[c][r.slot[c]].age != r.age
            | mem_slots[c][r.slot[c]].size != r.size then
        ok := false;
      end;
    end;
  end;

  if ok then
    cover "lock of an older frame granted"
      exists c: camera_t do r.use[c] & is_older(c, r.slot[c]) end;
    for c: camera_t do
      if r.use[c] then
        if mem_slots[c][r.slot[c]].admitted then
          error "frame admitted twice";
        end;
        mem_slots[c][r.slot[c]].locked := true;
        mem_slots[c][r.slot[c]].owner := r.entry;
        mem_slots[c][r.slot[c]].admitted := true;
      end;
    end;
    mem_held[r.entry] := true;
    send_response(GRANT, r.entry, false);
  else
    send_response(REFUSE, r.entry, false);
  end;
end;

-- Replay and patch reads are one read request here. Both are reads of the
-- locked slots and complete, or fail on a reset, in the same way.
rule "memory takes read"
  !bridge_down() & to_mem.count > 0 & to_mem.item[0].kind = READ
  & to_core.count < DEPTH
==>
var e: entry_t;
begin
  e := to_mem.item[0].entry;
  pop_request();
  if !mem_held[e] then
    error "read for an entry without locked slots";
  end;
  for c: camera_t do
    if entries[e].use[c] then
      assert mem_slots[c][entries[e].slot[c]].locked
             & mem_slots[c][entries[e].slot[c]].owner = e
             "read from an unlocked slot";
      assert mem_slots[c][entries[e].slot[c]].age = entries[e].age
             & mem_slots[c][entries[e].slot[c]].size = entries[e].size
             "read from another frame";
    end;
  end;
  send_response(READ_END, e, false);
end;

rule "memory takes release"
  !bridge_down() & to_mem.count > 0 & to_mem.item[0].kind = RELEASE
==>
var e: entry_t;
begin
  e := to_mem.item[0].entry;
  pop_request();
  if !mem_held[e] then
    error "release for an entry without locked slots";
  end;
  for c: camera_t do
    for s: slot_t do
      if mem_slots[c][s].locked & mem_slots[c][s].owner = e then
        unlock_slot(c, s);
      end;
    end;
  end;
  mem_held[e] := false;
end;

-- core side: camera monitor

ruleset c: camera_t do

  rule "monitor declares camera lost"
    !core_reset & !clock_running[c] & !lost[c]
  ==>
  var was_ready: boolean;
  var was_age: age_t;
  begin
    was_ready := pair_ready();
    was_age := 0;
    if was_ready then
      was_age := chosen_age();
    end;
    lost[c] := true;
    loss_hold[c] := true;
    abort_writer(c);
    clear_table(newest[c]);
    clear_table(older[c]);
    note_drop(was_ready, was_age);
    tidy_tables();
  end;

  rule "monitor releases front end"
    !core_reset & clock_running[c] & loss_hold[c]
  ==>
  begin
    loss_hold[c] := false;
  end;

end;

-- core side: scheduler

ruleset e: entry_t do

  rule "admit pair"
    !bridge_down() & entries[e].state = IDLE & pair_ready()
    & to_mem.count < DEPTH
  ==>
  var r: request_t;
  var o: array[camera_t] of boolean;
  begin
    undefine r;
    r.kind := LOCK;
    r.entry := e;
    for c: camera_t do
      o[c] := pick_older(c);
      r.use[c] := present(c);
      if present(c) then
        if o[c] then
          r.slot[c] := older[c].frame.slot;
        else
          r.slot[c] := newest[c].frame.slot;
        end;
        r.age := entry_age(c, o[c]);
        r.size := entry_size(c, o[c]);
      end;
    end;
    assert forall c: camera_t do forall d: camera_t do
             forall oc: boolean do forall od: boolean do
               (c != d & both_present() & agree(c, oc, d, od))
               -> entry_age(c, oc) >= r.age
             end end
           end end
           "an older pair admitted while a newer one is ready";
    cover "pair admitted with an older frame"
      exists c: camera_t do r.use[c] & o[c] end;
    assert forall c: camera_t do
             r.use[c] -> ((o[c] -> !older[c].dropped) & (!o[c] -> !newest[c].dropped))
           end
           "frame of a dropped pair admitted";

    -- frames older than the admitted ones can no longer be admitted
    for c: camera_t do
      if r.use[c] then
        if !o[c] then
          newest[c].consumed := true;
        end;
        older[c].consumed := older[c].valid;
      end;
    end;
    tidy_tables();
    entries[e].state := LOCKING;
    entries[e].use := r.use;
    entries[e].slot := r.slot;
    entries[e].age := r.age;
    entries[e].size := r.size;
    entries[e].failed := false;
    send_request(r);
  end;

  rule "reads start"
    !bridge_down() & entries[e].state = HELD & !entries[e].failed
    & to_mem.count < DEPTH
  ==>
  begin
    send_short_request(READ, e);
    entries[e].state := READING;
  end;

  rule "failed pair finishes"
    !core_reset & entries[e].failed
    & (entries[e].state = HELD | entries[e].state = DONE)
  ==>
  begin
    clear_entry(entries[e]);
  end;

  rule "pair finishes, slots released"
    !bridge_down() & entries[e].state = DONE & !entries[e].failed
    & to_mem.count < DEPTH
  ==>
  begin
    send_short_request(RELEASE, e);
    clear_entry(entries[e]);
  end;

end;

rule "core takes event"
  !core_reset & to_core.count > 0
==>
var m: event_t;
var was_ready: boolean;
var was_age: age_t;
begin
  was_ready := pair_ready();
  was_age := 0;
  if was_ready then
    was_age := chosen_age();
  end;
  m := to_core.item[0];
  pop_event();
  switch m.kind
  case FRAME:
    -- An event that arrives while the front end is held in reset is dropped,
    -- and the camera rejoins with its next complete frame.
    if !loss_hold[m.camera] then
      older[m.camera] := newest[m.camera];
      newest[m.camera].valid := true;
      newest[m.camera].consumed := false;
      newest[m.camera].dropped := false;
      newest[m.camera].frame := m.frame;
      lost[m.camera] := false;
      note_drop(was_ready, was_age);
      tidy_tables();
    end;
  case GRANT:
    if entries[m.entry].state != LOCKING then
      error "grant for an entry that is not locking";
    end;
    entries[m.entry].state := HELD;
  case REFUSE:
    if entries[m.entry].state != LOCKING then
      error "refusal for an entry that is not locking";
    end;
    clear_entry(entries[m.entry]);
  case READ_END:
    if entries[m.entry].state != READING then
      error "read end for an entry that is not reading";
    end;
    if m.error_flag then
      entries[m.entry].failed := true;
    end;
    entries[m.entry].state := DONE;
  end;
end;

startstate
begin
  for c: camera_t do
    clock_running[c] := true;
    for s: slot_t do
      clear_slot(mem_slots[c][s]);
    end;
    writer[c].active := false;
    undefine writer[c].slot;
    clear_mem_frame(mem_newest[c]);
    clear_mem_frame(mem_older[c]);
    clear_table(newest[c]);
    clear_table(older[c]);
    lost[c] := false;
    loss_hold[c] := false;
  end;
  size_register := 0;
  losses_left := LOSSES;
  memory_resets_left := MEMORY_RESETS;
  core_resets_left := CORE_RESETS;
  mem_reset := false;
  core_reset := false;
  for e: entry_t do
    mem_held[e] := false;
    clear_entry(entries[e]);
  end;
  flush_bridge();
end;

-- ownership

invariant "writer never holds a locked slot"
  forall c: camera_t do
    writer[c].active -> !mem_slots[c][writer[c].slot].locked
  end;

invariant "locked slots hold complete frames"
  forall c: camera_t do forall s: slot_t do
    mem_slots[c][s].locked -> mem_slots[c][s].state = COMPLETE
  end end;

invariant "only the last two complete frames are unlocked"
  forall c: camera_t do forall s: slot_t do
    (mem_slots[c][s].state = COMPLETE & !mem_slots[c][s].locked)
    -> (is_newest(c, s) | is_older(c, s))
  end end;

invariant "newest and older frames are complete, in order"
  forall c: camera_t do
    (mem_newest[c].valid -> mem_slots[c][mem_newest[c].slot].state = COMPLETE)
    & (mem_older[c].valid -> mem_slots[c][mem_older[c].slot].state = COMPLETE)
    & ((mem_newest[c].valid & mem_older[c].valid)
       -> (mem_newest[c].slot != mem_older[c].slot
           & (mem_slots[c][mem_older[c].slot].age > mem_slots[c][mem_newest[c].slot].age
              | mem_slots[c][mem_older[c].slot].age = OLD)))
  end;

invariant "at most two locked slots per camera"
  forall c: camera_t do
    locked_count(c) <= 2
  end;

-- data

invariant "admitted pair keeps its frames"
  forall e: entry_t do
    (entries[e].state = HELD | entries[e].state = READING
     | entries[e].state = DONE)
    & !entries[e].failed
    ->
    forall c: camera_t do
      entries[e].use[c] ->
        (mem_slots[c][entries[e].slot[c]].locked
         & mem_slots[c][entries[e].slot[c]].owner = e
         & mem_slots[c][entries[e].slot[c]].age = entries[e].age
         & mem_slots[c][entries[e].slot[c]].size = entries[e].size)
    end
  end;

-- order

-- A consumed newest frame that was not dropped was admitted.
invariant "no frame older than an admitted one can be admitted"
  forall c: camera_t do
    (newest[c].valid & newest[c].consumed & !newest[c].dropped) -> !older[c].valid
  end;

-- resets

invariant "bridge empty while the memory side is in reset"
  mem_reset -> to_mem.count = 0;

invariant "bridge empty while the core is in reset"
  core_reset -> (to_mem.count = 0 & to_core.count = 0);

-- Every outstanding request is in a channel, or its completion is. With
-- the memory side in reset that completion is the error one.
function request_queued(k: request_kind_t; e: entry_t): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < to_mem.count & to_mem.item[i].kind = k & to_mem.item[i].entry = e
  end;
end;

function event_queued(k: event_kind_t; e: entry_t): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < to_core.count & to_core.item[i].kind = k & to_core.item[i].entry = e
  end;
end;

invariant "outstanding requests are in flight"
  forall e: entry_t do
    (entries[e].state = LOCKING ->
       (request_queued(LOCK, e) | event_queued(GRANT, e) | event_queued(REFUSE, e)))
    & (entries[e].state = READING ->
       (request_queued(READ, e) | event_queued(READ_END, e)))
  end;

-- progress

liveness "pairs keep finishing"
  exists e: entry_t do entries[e].state = DONE & !entries[e].failed end;

liveness "locks drain"
  forall c: camera_t do locked_count(c) = 0 end;

liveness "lost cameras rejoin"
  LOSSES = 0 | forall c: camera_t do !lost[c] end;

-- reachability

cover "lock refused"
  exists i: 0..DEPTH-1 do
    i < to_core.count & to_core.item[i].kind = REFUSE & !to_core.item[i].error_flag
  end;

cover "two pairs hold slots"
  exists c: camera_t do locked_count(c) = 2 end;

cover "memory reset with a pair in flight"
  MEMORY_RESETS = 0 | (mem_reset & exists e: entry_t do entries[e].failed end);

cover "core reset while a frame is written"
  CORE_RESETS = 0 | (core_reset & exists c: camera_t do writer[c].active end);

cover "single-camera pair in flight"
  LOSSES = 0 | exists e: entry_t do
    entries[e].state = READING & exists c: camera_t do !entries[e].use[c] end
  end;

