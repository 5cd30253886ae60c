// Slot table testbench: capture writers and scheduler around a reference of the frame-slot handoff
`timescale 1ns / 1ps

module tb_slot_table;

  localparam int Idle = 0;
  localparam int Start = 1;
  localparam int Write = 2;

  localparam logic [1:0] KindLock = 2'd0;
  localparam logic [1:0] KindRead = 2'd1;
  localparam logic [1:0] KindRelease = 2'd2;

  localparam logic [1:0] Grant = 2'd0;
  localparam logic [1:0] Refuse = 2'd1;
  localparam logic [1:0] PatchEnd = 2'd3;

  // ------------------------------------------------------------------
  // clock, reset, bookkeeping

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     passed = 0, failed = 0, errors = 0, printed = 0;
  string  test_name = "none";
  string  case_name = "";
  int     check_errors [string];
  int     test_check_errors [string];

  always #5 clk = ~clk;

  task automatic fail(input string check, input string message);
    errors++;
    if (check_errors.exists(check)) check_errors[check]++;
    else check_errors[check] = 1;
    if (test_check_errors.exists(check)) test_check_errors[check]++;
    else test_check_errors[check] = 1;

    // the first three of each check in each test
    if (test_check_errors[check] <= 3 && printed < 400) begin
      printed++;
      $display("  error [%s%s] cycle %0d, %s: %s", test_name, case_name, cycle, check, message);
    end
  endtask

  // xorshift, so that a seed gives the same run in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  // ------------------------------------------------------------------
  // device under test

  logic                  core_in_reset = 1'b0;
  logic                  req_valid = 1'b0, req_ready;
  logic [1:0]            req_kind = '0;
  logic                  req_entry = 1'b0;
  logic [1:0]            req_use = '0;
  logic [1:0]            req_slot_l = '0, req_slot_r = '0;
  logic [15:0]           req_trigger = '0;
  logic [4:0]            req_width = '0, req_height = '0;
  logic                  rsp_valid, rsp_ready = 1'b0;
  logic [1:0]            rsp_kind;
  logic                  rsp_entry, rsp_error;
  logic [1:0][2:0]       slot_locked;
  logic [1:0][2:0]       slot_filled = '0, slot_writing = '0;
  logic [1:0]            newest_valid = '0, previous_valid = '0;
  logic [1:0][1:0]       newest_slot = '0, previous_slot = '0;
  logic [1:0][2:0][15:0] slot_trigger = '0;
  logic [1:0][2:0][4:0]  slot_width = '0, slot_height = '0;
  logic [1:0]            entry_held;
  logic [2:0]            protocol_error;

  lws_slot_table dut (.*);

  // ------------------------------------------------------------------
  // capture writers
  //
  // Each writer follows Frame-slot handoff and the capture unit's timing:
  // it chooses a slot from slot_locked in one cycle, shows it in
  // slot_writing from the next, and in that next cycle either backs off
  // (the slot now reads as locked) or stores the new tags and starts.

  int          writer_state [2];
  int          writer_slot [2];
  logic [2:0]  filled [2], writing [2];
  logic        newest_on [2], previous_on [2];
  int          newest_at [2], previous_at [2];
  logic [15:0] tag_trigger [2][3];
  logic [4:0]  tag_width [2][3], tag_height [2][3];
  int          frame_id [2][3];
  int          frame_count = 0;

  // planned frame start and end
  longint      start_at [2], finish_at [2];
  logic        finish_good [2];
  logic [15:0] start_trigger [2];
  logic [4:0]  start_width [2], start_height [2];
  logic [15:0] frame_trigger [2];
  logic [4:0]  frame_width [2], frame_height [2];
  int          frame_being_written [2];

  // The capture writer drops a slot that it backs off from, because its
  // writing flag hides the slot's complete flag for that cycle. By default
  // the model keeps the frame, as the handoff's slot states have it.
  logic        writer_drops_on_backoff = 1'b0;

  function automatic int choose_slot(input logic [2:0] lock_mask, input logic [2:0] full,
                                     input logic [2:0] kept, input logic newest_is, input int newest);
    int best = -1, best_rank = 3, rank;
    for (int s = 0; s < 3; s++) begin
      if (lock_mask[s]) rank = 3;
      else if (!(full[s] && kept[s])) rank = 0;
      else if (newest_is && newest == s) rank = 2;
      else rank = 1;
      if (rank < best_rank) begin
        best = s;
        best_rank = rank;
      end
    end
    return best;
  endfunction

  // ------------------------------------------------------------------
  // reference of the table

  logic [1:0][2:0] ref_locked, ref_view;
  logic [1:0][2:0] locks_in_cycle;
  int              ref_owner [2][3];
  int              ref_lock_frame [2][3];
  logic [1:0]      ref_held;
  logic [2:0]      ref_error;
  logic            ref_rsp_valid;
  logic [1:0]      ref_rsp_kind;
  logic            ref_rsp_entry, ref_rsp_error;
  int              admitted [int];     // frame id: 1 admitted, 2 decided while the core was in reset

  // request taken in the cycle before, decided in this one
  logic            decide_valid;
  logic [1:0]      decide_kind;
  logic            decide_entry, decide_held, decide_grant, decide_flag;
  logic [1:0]      decide_use;
  int              decide_slot [2], decide_frame [2];

  // ------------------------------------------------------------------
  // scheduler side

  typedef struct {
    logic [1:0]  kind;
    logic        entry;
    logic [1:0]  use_mask;
    logic [1:0]  slot_l, slot_r;
    logic [15:0] trigger;
    logic [4:0]  width, height;
    longint      issue_at;
  } request_t;

  typedef struct {
    longint     at;
    logic [1:0] kind;
    logic       entry, error;
  } response_t;

  request_t    request_queue [$];
  response_t   response_log [$];
  longint      last_take = -1;
  int          responses_seen = 0;
  longint      take_log [$];
  int          request_wait = 0;
  logic        core_reset_drive = 1'b0;
  int          ready_percent = 100;
  logic        scheduler_held [2], scheduler_waiting [2];

  // ------------------------------------------------------------------
  // race coverage: writer events around the compare of each lock
  //
  // Offsets are the event cycle minus the compare cycle, -3 to +3. A frame
  // complete counts when the named slot was the older or the newest frame
  // just before it. A choice counts as named when the named slot would be
  // the writer's first choice if this request had not locked it.

  localparam int CompleteOlder = 0;
  localparam int CompleteNewest = 1;
  localparam int ChoiceNamed = 2;
  localparam int ChoiceOther = 3;

  function automatic string kind_name(input int kind);
    case (kind)
      CompleteOlder: return "frame complete, named slot older";
      CompleteNewest: return "frame complete, named slot newest";
      ChoiceNamed: return "writer choice, named slot";
      default: return "writer choice, other slot";
    endcase
  endfunction

  typedef struct {
    longint at;
    int     camera;
    logic   is_complete;
    logic   newest_was, previous_was;
    int     newest_slot_was, previous_slot_was;
    logic [2:0] full, locks;
  } writer_event_t;

  typedef struct {
    longint          at;
    logic [1:0]      use_mask;
    int              slot [2];
    logic [1:0][2:0] locks;
  } open_take_t;

  writer_event_t event_history [$];
  open_take_t    open_takes [$];
  int            coverage [4][7];
  int            coverage_directed [4][7];
  logic          directed_mode = 1'b0;

  function automatic void cover_event(input writer_event_t event_seen, input open_take_t take);
    int c = event_seen.camera;
    int offset = int'(event_seen.at - take.at);
    int kind;
    if (!take.use_mask[c] || offset < -3 || offset > 3) return;
    if (event_seen.is_complete) begin
      if (event_seen.previous_was && event_seen.previous_slot_was == take.slot[c]) kind = CompleteOlder;
      else if (event_seen.newest_was && event_seen.newest_slot_was == take.slot[c]) kind = CompleteNewest;
      else return;
    end else begin
      logic [2:0] locks = event_seen.locks, kept;
      int         first;
      if (take.slot[c] < 3 && !take.locks[c][take.slot[c]]) locks[take.slot[c]] = 1'b0;
      for (int s = 0; s < 3; s++)
        kept[s] = locks[s] || (event_seen.newest_was && event_seen.newest_slot_was == s)
                  || (event_seen.previous_was && event_seen.previous_slot_was == s);
      first = choose_slot(locks, event_seen.full, kept, event_seen.newest_was, event_seen.newest_slot_was);
      kind = first == take.slot[c] ? ChoiceNamed : ChoiceOther;
    end
    coverage[kind][offset + 3]++;
    if (directed_mode) coverage_directed[kind][offset + 3]++;
  endfunction

  // ------------------------------------------------------------------
  // reset of every model

  task automatic reset_models();
    for (int c = 0; c < 2; c++) begin
      writer_state[c] = Idle;
      writer_slot[c] = 0;
      filled[c] = '0;
      writing[c] = '0;
      newest_on[c] = 1'b0;
      previous_on[c] = 1'b0;
      newest_at[c] = 0;
      previous_at[c] = 0;
      start_at[c] = -1;
      finish_at[c] = -1;
      finish_good[c] = 1'b1;
      frame_being_written[c] = -1;
      for (int s = 0; s < 3; s++) begin
        tag_trigger[c][s] = '0;
        tag_width[c][s] = '0;
        tag_height[c][s] = '0;
        frame_id[c][s] = -1;
        ref_owner[c][s] = 0;
        ref_lock_frame[c][s] = -1;
      end
      scheduler_held[c] = 1'b0;
      scheduler_waiting[c] = 1'b0;
    end
    ref_locked = '0;
    ref_view = '0;
    ref_held = '0;
    ref_error = '0;
    ref_rsp_valid = 1'b0;
    ref_rsp_kind = '0;
    ref_rsp_entry = 1'b0;
    ref_rsp_error = 1'b0;
    decide_valid = 1'b0;
    admitted.delete();
    request_queue.delete();
    event_history.delete();
    open_takes.delete();
    request_wait = 0;
  endtask

  initial reset_models();

  // ------------------------------------------------------------------
  // per-cycle checks against the reference

  task automatic check_outputs();
    if (slot_locked !== ref_view)
      fail("lock view", $sformatf("slot_locked %b_%b, expected %b_%b", slot_locked[1], slot_locked[0],
                                  ref_view[1], ref_view[0]));
    if (entry_held !== ref_held)
      fail("entry held", $sformatf("entry_held %b, expected %b", entry_held, ref_held));
    if (protocol_error !== ref_error)
      fail("protocol error", $sformatf("protocol_error %b, expected %b", protocol_error, ref_error));
    if (rsp_valid !== ref_rsp_valid)
      fail("response", $sformatf("rsp_valid %b, expected %b", rsp_valid, ref_rsp_valid));
    else if (rsp_valid && (rsp_kind !== ref_rsp_kind || rsp_entry !== ref_rsp_entry || rsp_error !== ref_rsp_error))
      fail("response", $sformatf("response kind %0d entry %0d error %0d, expected kind %0d entry %0d error %0d",
                                 rsp_kind, rsp_entry, rsp_error, ref_rsp_kind, ref_rsp_entry, ref_rsp_error));

    if (req_ready && core_in_reset) fail("handshake", "request ready while the core is in reset");
    if (req_ready && rsp_valid) fail("handshake", "request ready while a response waits");
    if (req_valid && !req_ready && !rsp_valid && !core_in_reset) begin
      request_wait++;
      if (request_wait == 4) fail("handshake", "request not taken within three cycles");
    end else begin
      request_wait = 0;
    end

    // locked slots keep their frame
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        if (!ref_locked[c][s]) continue;
        if (frame_id[c][s] != ref_lock_frame[c][s] || (writer_state[c] == Write && writer_slot[c] == s))
          fail("locked slot written", $sformatf("camera %0d slot %0d locked for frame %0d, writer %s frame %0d",
                                                c, s, ref_lock_frame[c][s],
                                                writer_state[c] == Write && writer_slot[c] == s ? "writing" : "holds",
                                                writer_state[c] == Write && writer_slot[c] == s
                                                ? frame_being_written[c] : frame_id[c][s]));
        else if (!filled[c][s])
          fail("locked slot complete", $sformatf("camera %0d slot %0d locked for frame %0d but not complete",
                                                 c, s, ref_lock_frame[c][s]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // reference step: decision of the request taken last cycle, then the take

  function automatic logic slot_complete_now(input int c, input int s);
    return s < 3 && filled[c][s] && !writing[c][s]
           && (ref_locked[c][s] || (newest_on[c] && newest_at[c] == s) || (previous_on[c] && previous_at[c] == s));
  endfunction

  task automatic reference_step();
    logic            take;
    logic [1:0][2:0] locked_next, pending;
    int              named [2];

    take = req_valid && req_ready;
    locks_in_cycle = ref_locked;
    locked_next = ref_locked;
    pending = '0;

    if (ref_rsp_valid && rsp_ready) ref_rsp_valid = 1'b0;

    if (decide_valid) begin
      if (core_in_reset) begin
        if (decide_kind == KindLock && decide_grant)
          for (int c = 0; c < 2; c++)
            if (decide_use[c] && !admitted.exists(decide_frame[c])) admitted[decide_frame[c]] = 2;
      end else begin
        decided[decide_kind]++;
        if (decide_kind == KindLock && decide_grant) grants++;
        if (decide_kind == KindLock && decide_flag) protocol_refusals++;
        case (decide_kind)
          KindLock: begin
            ref_rsp_valid = 1'b1;
            ref_rsp_kind = decide_grant ? Grant : Refuse;
            ref_rsp_entry = decide_entry;
            ref_rsp_error = 1'b0;
            if (decide_flag) ref_error[0] = 1'b1;
            if (decide_grant) begin
              ref_held[decide_entry] = 1'b1;
              for (int c = 0; c < 2; c++) begin
                if (!decide_use[c]) continue;
                locked_next[c][decide_slot[c]] = 1'b1;
                ref_owner[c][decide_slot[c]] = int'(decide_entry);
                ref_lock_frame[c][decide_slot[c]] = decide_frame[c];
                admitted[decide_frame[c]] = 1;
              end
            end
          end
          KindRead: begin
            ref_rsp_valid = 1'b1;
            ref_rsp_kind = PatchEnd;
            ref_rsp_entry = decide_entry;
            ref_rsp_error = !decide_held;
            if (!decide_held) ref_error[1] = 1'b1;
          end
          KindRelease: begin
            if (!decide_held) ref_error[2] = 1'b1;
            ref_held[decide_entry] = 1'b0;
            for (int c = 0; c < 2; c++)
              for (int s = 0; s < 3; s++)
                if (ref_locked[c][s] && ref_owner[c][s] == int'(decide_entry)) locked_next[c][s] = 1'b0;
          end
          default: ref_error[2] = 1'b1;
        endcase
      end
    end
    decide_valid = 1'b0;

    // the compare, from the writers' state in this cycle
    if (take) begin
      open_take_t take_record;
      named[0] = int'(req_slot_l);
      named[1] = int'(req_slot_r);
      last_take = cycle;
      take_log.push_back(cycle);
      decide_valid = 1'b1;
      decide_kind = req_kind;
      decide_entry = req_entry;
      decide_use = req_use;
      decide_held = ref_held[req_entry];
      decide_flag = decide_held;
      decide_grant = req_use != 2'b00;
      for (int c = 0; c < 2; c++) begin
        decide_slot[c] = named[c];
        decide_frame[c] = named[c] < 3 ? frame_id[c][named[c]] : -1;
        if (!req_use[c] || req_kind != KindLock) continue;
        if (slot_complete_now(c, named[c])) begin
          if (admitted.exists(frame_id[c][named[c]])) begin
            if (admitted[frame_id[c][named[c]]] == 2) fail("testbench", "lock of a frame decided in a core reset");
            decide_flag = 1'b1;
          end
          if (ref_locked[c][named[c]] || tag_trigger[c][named[c]] != req_trigger
              || tag_width[c][named[c]] != req_width || tag_height[c][named[c]] != req_height)
            decide_grant = 1'b0;
        end else begin
          decide_grant = 1'b0;
        end
        if (req_kind == KindLock && named[c] < 3 && !writing[c][named[c]]) pending[c][named[c]] = 1'b1;
      end
      if (decide_flag) decide_grant = 1'b0;

      if (req_kind == KindLock) begin
        take_record.at = cycle;
        take_record.use_mask = req_use;
        take_record.slot = named;
        take_record.locks = ref_locked;
        foreach (event_history[i])
          if (event_history[i].at >= cycle - 3) cover_event(event_history[i], take_record);
        open_takes.push_back(take_record);
      end
    end

    if (core_in_reset) begin
      locked_next = '0;
      ref_held = '0;
      ref_rsp_valid = 1'b0;
      pending = '0;
    end
    ref_locked = locked_next;
    ref_view = locked_next | pending;
  endtask

  // ------------------------------------------------------------------
  // writer step, one camera

  task automatic writer_step(input int c);
    logic [2:0]    kept;
    logic [2:0]    filled_next, writing_next;
    writer_event_t event_seen;
    logic          event_made = 1'b0;
    int            choice;

    for (int s = 0; s < 3; s++) begin
      kept[s] = slot_locked[c][s] || (newest_on[c] && newest_at[c] == s) || (previous_on[c] && previous_at[c] == s);
    end
    filled_next = filled[c];
    writing_next = writing[c];

    // a frame that is neither newest, older nor locked is free
    for (int s = 0; s < 3; s++)
      if (filled[c][s] && (!kept[s] || (writer_drops_on_backoff && writing[c][s]))) filled_next[s] = 1'b0;

    event_seen.at = cycle;
    event_seen.camera = c;
    event_seen.newest_was = newest_on[c];
    event_seen.newest_slot_was = newest_at[c];
    event_seen.previous_was = previous_on[c];
    event_seen.previous_slot_was = previous_at[c];

    case (writer_state[c])
      Idle: begin
        if (start_at[c] >= 0 && start_at[c] <= cycle) begin
          choice = choose_slot(slot_locked[c], filled[c], kept, newest_on[c], newest_at[c]);
          event_seen.is_complete = 1'b0;
          event_seen.full = filled[c];
          event_seen.locks = locks_in_cycle[c];
          event_made = 1'b1;
          if (choice < 0) begin
            fail("testbench", $sformatf("camera %0d found every slot locked", c));
            start_at[c] = -1;
          end else begin
            writer_slot[c] = choice;
            writing_next = 3'(1 << choice);
            frame_trigger[c] = start_trigger[c];
            frame_width[c] = start_width[c];
            frame_height[c] = start_height[c];
            writer_state[c] = Start;
          end
        end
      end

      Start: begin
        writing_next = '0;
        if (slot_locked[c][writer_slot[c]]) begin
          writer_state[c] = Idle;
        end else begin
          writing_next = writing[c];
          start_at[c] = -1;
          filled_next[writer_slot[c]] = 1'b0;
          tag_trigger[c][writer_slot[c]] = frame_trigger[c];
          tag_width[c][writer_slot[c]] = frame_width[c];
          tag_height[c][writer_slot[c]] = frame_height[c];
          frame_being_written[c] = frame_count;
          frame_id[c][writer_slot[c]] = frame_count;
          frame_count++;
          if (newest_on[c] && newest_at[c] == writer_slot[c]) newest_on[c] = 1'b0;
          if (previous_on[c] && previous_at[c] == writer_slot[c]) previous_on[c] = 1'b0;
          writer_state[c] = Write;
        end
      end

      Write: begin
        if (finish_at[c] >= 0 && finish_at[c] <= cycle) begin
          finish_at[c] = -1;
          writing_next = '0;
          writer_state[c] = Idle;
          if (finish_good[c]) begin
            event_seen.is_complete = 1'b1;
            event_made = 1'b1;
            filled_next[writer_slot[c]] = 1'b1;
            previous_on[c] = newest_on[c];
            previous_at[c] = newest_at[c];
            newest_on[c] = 1'b1;
            newest_at[c] = writer_slot[c];
          end
        end
      end

      default: ;
    endcase

    filled[c] = filled_next;
    writing[c] = writing_next;

    if (event_made) begin
      foreach (open_takes[i]) cover_event(event_seen, open_takes[i]);
      event_history.push_back(event_seen);
    end
  endtask

  // ------------------------------------------------------------------
  // scheduler step: the request queue and the responses

  task automatic scheduler_step();
    if (req_valid && req_ready) void'(request_queue.pop_front());
    if (rsp_valid && rsp_ready) begin
      response_t seen;
      seen.at = cycle;
      seen.kind = rsp_kind;
      seen.entry = rsp_entry;
      seen.error = rsp_error;
      response_log.push_back(seen);
      responses_seen++;
      scheduler_waiting[rsp_entry] = 1'b0;
      if (rsp_kind == Grant) scheduler_held[rsp_entry] = 1'b1;
    end
    while (event_history.size() > 0 && event_history[0].at < cycle - 3) void'(event_history.pop_front());
    while (open_takes.size() > 0 && open_takes[0].at < cycle - 3) void'(open_takes.pop_front());
    while (take_log.size() > 64) void'(take_log.pop_front());
    while (response_log.size() > 64) void'(response_log.pop_front());
  endtask

  task automatic drive_inputs();
    for (int c = 0; c < 2; c++) begin
      slot_filled[c] <= filled[c];
      slot_writing[c] <= writing[c];
      newest_valid[c] <= newest_on[c];
      newest_slot[c] <= 2'(newest_at[c]);
      previous_valid[c] <= previous_on[c];
      previous_slot[c] <= 2'(previous_at[c]);
      for (int s = 0; s < 3; s++) begin
        slot_trigger[c][s] <= tag_trigger[c][s];
        slot_width[c][s] <= tag_width[c][s];
        slot_height[c][s] <= tag_height[c][s];
      end
    end
    core_in_reset <= core_reset_drive;
    rsp_ready <= !core_reset_drive && random_below(100) < ready_percent;
    if (request_queue.size() > 0 && request_queue[0].issue_at <= cycle + 1 && !core_reset_drive) begin
      req_valid <= 1'b1;
      req_kind <= request_queue[0].kind;
      req_entry <= request_queue[0].entry;
      req_use <= request_queue[0].use_mask;
      req_slot_l <= request_queue[0].slot_l;
      req_slot_r <= request_queue[0].slot_r;
      req_trigger <= request_queue[0].trigger;
      req_width <= request_queue[0].width;
      req_height <= request_queue[0].height;
    end else begin
      req_valid <= 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // random traffic

  logic        random_on = 1'b0;
  logic        random_errors = 1'b0;
  int          random_races = 0;
  longint      next_trigger_at = 0;
  logic [15:0] trigger_index = 16'd1;
  logic [4:0]  size_width = 5'd2, size_height = 5'd2;
  int          frame_length_max = 40;
  longint      core_reset_until = -1;
  longint      random_end = 0;
  int          memory_resets = 0, core_resets = 0;
  int          decided [4], grants = 0, protocol_refusals = 0;

  function automatic logic [15:0] flip_tag(inout logic [4:0] width, inout logic [4:0] height,
                                           input logic [15:0] trigger);
    int bit_index = random_below(26);
    if (bit_index < 16) return trigger ^ (16'd1 << bit_index);
    if (bit_index < 21) width ^= 5'(1 << (bit_index - 16));
    else height ^= 5'(1 << (bit_index - 21));
    return trigger;
  endfunction

  // a slot of the camera for a lock: mostly the newest or older frame
  function automatic int pick_slot(input int c);
    int roll = random_below(100);
    if (roll < 55 && newest_on[c]) return newest_at[c];
    if (roll < 85 && previous_on[c]) return previous_at[c];
    return random_below(3);
  endfunction

  task automatic random_lock(input int entry, input int delay = 4);
    request_t request;
    int       slot_l, slot_r, source;
    logic     found = 1'b0;
    int       roll = random_below(100);

    request.kind = KindLock;
    request.entry = 1'(entry);
    request.use_mask = roll < 80 ? 2'b11 : roll < 90 ? 2'b01 : 2'b10;
    request.issue_at = cycle + longint'(delay);

    // the right frame of the left frame's trigger, if there is one
    slot_l = pick_slot(0);
    slot_r = pick_slot(1);
    for (int s = 0; s < 3; s++)
      if (!found && filled[1][s] && tag_trigger[1][s] == tag_trigger[0][slot_l]) begin
        slot_r = s;
        found = 1'b1;
      end
    request.slot_l = 2'(slot_l);
    request.slot_r = 2'(slot_r);
    source = request.use_mask == 2'b10 ? 1 : 0;
    request.trigger = tag_trigger[source][source ? slot_r : slot_l];
    request.width = tag_width[source][source ? slot_r : slot_l];
    request.height = tag_height[source][source ? slot_r : slot_l];
    if (random_below(100) < 8) request.trigger = flip_tag(request.width, request.height, request.trigger);

    // frames already admitted are never asked for again in legal traffic
    for (int c = 0; c < 2; c++) begin
      int s = c ? slot_r : slot_l;
      if (request.use_mask[c] && frame_id[c][s] >= 0 && admitted.exists(frame_id[c][s])
          && !(random_errors && admitted[frame_id[c][s]] == 1 && random_below(100) < 10)) return;
    end

    request_queue.push_back(request);
    scheduler_waiting[entry] = 1'b1;

    // a writer event near the compare, which is normally one cycle after valid
    if (random_below(100) < random_races) begin
      int     c = request.use_mask == 2'b11 ? random_below(2) : source;
      longint at = request.issue_at + 1 + longint'(random_below(7) - 3);
      if (writer_state[c] == Write && finish_at[c] > at && at > cycle) begin
        finish_at[c] = at;
        finish_good[c] = 1'b1;
      end else if (writer_state[c] == Idle && start_at[c] < 0 && at > cycle) begin
        start_at[c] = at;
        start_trigger[c] = trigger_index - 16'd1;
        start_width[c] = size_width;
        start_height[c] = size_height;
      end
    end
  endtask

  task automatic random_step();
    request_t request;

    // triggers and frame starts
    if (cycle >= next_trigger_at) begin
      next_trigger_at = cycle + 24 + random_below(40);
      if (random_below(100) < 6) begin
        size_width = 5'(2 + random_below(3));
        size_height = 5'(2 + random_below(3));
      end
      for (int c = 0; c < 2; c++) begin
        if (writer_state[c] == Idle && start_at[c] < 0) begin
          start_at[c] = cycle + random_below(12);
          start_trigger[c] = trigger_index;
          start_width[c] = size_width;
          start_height[c] = size_height;
        end
      end
      trigger_index++;
    end

    // frame ends
    for (int c = 0; c < 2; c++)
      if (writer_state[c] == Write && finish_at[c] < 0) begin
        finish_at[c] = cycle + 2 + random_below(frame_length_max);
        finish_good[c] = random_below(100) >= 8;
      end

    // core resets
    // a lock in the first cycle after a core reset
    if (core_reset_until >= 0 && cycle >= core_reset_until) begin
      core_reset_drive = 1'b0;
      core_reset_until = -1;
      random_lock(0, 1);
    end else if (core_reset_until < 0 && random_below(4000) == 0) begin
      core_reset_drive = 1'b1;
      core_reset_until = cycle + 2 + random_below(6);
      core_resets++;
      request_queue.delete();
      for (int e = 0; e < 2; e++) begin
        scheduler_held[e] = 1'b0;
        scheduler_waiting[e] = 1'b0;
      end
    end

    // requests, one at a time as the scheduler's entries allow
    if (core_reset_drive || request_queue.size() > 0 || rsp_valid || random_below(100) >= 12) return;
    if (random_errors && random_below(100) < 3) begin
      request.kind = 2'(random_below(4));
      request.entry = 1'(random_below(2));
      request.use_mask = 2'b11;
      request.slot_l = 2'(pick_slot(0));
      request.slot_r = 2'(pick_slot(1));
      request.trigger = tag_trigger[0][request.slot_l];
      request.width = tag_width[0][request.slot_l];
      request.height = tag_height[0][request.slot_l];
      request.issue_at = cycle + 1;
      for (int c = 0; c < 2; c++) begin
        int s = c ? int'(request.slot_r) : int'(request.slot_l);
        if (request.kind == KindLock && admitted.exists(frame_id[c][s]) && admitted[frame_id[c][s]] == 2) return;
      end
      request_queue.push_back(request);
      return;
    end
    for (int e = 0; e < 2; e++) begin
      if (scheduler_waiting[e]) continue;
      if (scheduler_held[e] && random_below(100) < 10) begin
        request.kind = KindRead;
        request.entry = 1'(e);
        request.use_mask = 2'b11;
        request.slot_l = '0;
        request.slot_r = '0;
        request.trigger = '0;
        request.width = '0;
        request.height = '0;
        request.issue_at = cycle + 1;
        request_queue.push_back(request);
        request.kind = KindRelease;
        request.issue_at = cycle + 3 + random_below(4);
        request_queue.push_back(request);
        scheduler_held[e] = 1'b0;
        return;
      end
      if (!scheduler_held[e]) begin
        random_lock(e);
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // the clocked environment

  logic   trace_enabled = 1'b0;
  longint trace_from = -1, trace_to = -1;

  task automatic trace_line();
    $display("    %0d  req %b%b kind %0d slots %0d,%0d  rsp %b kind %0d  locked %b_%b  writing %b_%b  filled %b_%b  newest %0d%s,%0d%s  older %0d%s,%0d%s",
             cycle, req_valid, req_ready, req_kind, req_slot_l, req_slot_r, rsp_valid, rsp_kind,
             slot_locked[1], slot_locked[0], slot_writing[1], slot_writing[0], slot_filled[1], slot_filled[0],
             newest_slot[0], newest_valid[0] ? "" : "-", newest_slot[1], newest_valid[1] ? "" : "-",
             previous_slot[0], previous_valid[0] ? "" : "-", previous_slot[1], previous_valid[1] ? "" : "-");
  endtask

  always @(posedge clk) begin
    if (trace_enabled && cycle >= trace_from && cycle <= trace_to) trace_line();
    if (!rst_n) begin
      reset_models();
    end else begin
      check_outputs();
      reference_step();
      for (int c = 0; c < 2; c++) writer_step(c);
      scheduler_step();
      if (random_on) random_step();
    end
    drive_inputs();
    cycle++;
  end

  // ------------------------------------------------------------------
  // test sequencing, all on the falling edge

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic memory_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_drive = 1'b0;
    random_on = 1'b0;
    ready_percent = 100;
    writer_drops_on_backoff = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
    test_check_errors.delete();
    memory_reset();
  endtask

  task automatic end_test();
    wait_cycles(4);
    if (errors == 0) begin
      passed++;
      $display("ok   %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  task automatic expect_true(input logic condition, input string message);
    if (!condition) fail("directed", message);
  endtask

  // one frame per camera in mask, started now, complete after length cycles
  task automatic frames(input logic [1:0] mask, input logic [15:0] trigger, input logic good = 1'b1,
                        input logic [4:0] width = 5'd4, input logic [4:0] height = 5'd3);
    for (int c = 0; c < 2; c++) begin
      if (!mask[c]) continue;
      start_at[c] = cycle;
      start_trigger[c] = trigger;
      start_width[c] = width;
      start_height[c] = height;
    end
    wait_cycles(3);
    for (int c = 0; c < 2; c++) begin
      if (!mask[c]) continue;
      expect_true(writer_state[c] == Write, $sformatf("camera %0d did not start the frame of trigger %0d", c, trigger));
      finish_at[c] = cycle + 2;
      finish_good[c] = good;
    end
    wait_cycles(4);
  endtask

  task automatic send(input logic [1:0] kind, input logic entry, input logic [1:0] use_mask = 2'b11,
                      input int slot_l = 0, input int slot_r = 0, input logic [15:0] trigger = 0,
                      input logic [4:0] width = 5'd4, input logic [4:0] height = 5'd3, input int delay = 1);
    request_t request;
    request.kind = kind;
    request.entry = entry;
    request.use_mask = use_mask;
    request.slot_l = 2'(slot_l);
    request.slot_r = 2'(slot_r);
    request.trigger = trigger;
    request.width = width;
    request.height = height;
    request.issue_at = cycle + longint'(delay);
    request_queue.push_back(request);
  endtask

  // the response to the last request, waited for
  task automatic await_response(output response_t seen);
    int count_before = responses_seen;
    int limit = 20;
    while (responses_seen == count_before && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (responses_seen == count_before) begin
      fail("directed", "no response");
      seen.kind = 2'd2;
      seen.at = -1;
      seen.entry = 1'b0;
      seen.error = 1'b1;
    end else begin
      seen = response_log[$];
    end
  endtask

  task automatic lock_and_expect(input logic entry, input logic [1:0] use_mask, input int slot_l, input int slot_r,
                                 input logic [15:0] trigger, input logic [1:0] kind,
                                 input logic [4:0] width = 5'd4, input logic [4:0] height = 5'd3,
                                 input string what = "lock");
    response_t seen;
    send(KindLock, entry, use_mask, slot_l, slot_r, trigger, width, height);
    await_response(seen);
    expect_true(seen.kind == kind && seen.entry == entry,
                $sformatf("%s: response kind %0d entry %0d, expected kind %0d", what, seen.kind, seen.entry, kind));
    if (seen.at >= 0 && take_log.size() > 0)
      expect_true(seen.at == take_log[$] + 2,
                  $sformatf("%s: response in cycle %0d, compare in %0d", what, seen.at, take_log[$]));
    wait_cycles(2);
  endtask

  task automatic read_and_release(input logic entry, input logic expect_error = 1'b0);
    response_t seen;
    send(KindRead, entry);
    await_response(seen);
    expect_true(seen.kind == PatchEnd && seen.error == expect_error,
                $sformatf("read of entry %0d: response kind %0d error %0d", entry, seen.kind, seen.error));
    send(KindRelease, entry);
    wait_cycles(6);
  endtask

  // ------------------------------------------------------------------
  // directed tests

  task automatic test_lock_release();
    begin_test("lock, read and release of both cameras");
    frames(2'b11, 16'd5);
    expect_true(filled[0] == 3'b001 && filled[1] == 3'b001, "frames of trigger 5 not in slot 0");
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd5, Grant);
    expect_true(ref_locked[0][0] && ref_locked[1][0] && entry_held == 2'b01, "slots of entry 0 not locked");
    frames(2'b11, 16'd6);
    frames(2'b11, 16'd7);
    expect_true(writing[0] == 3'b000 && filled[0] == 3'b111, "frames 6 and 7 not beside the locked frame");
    read_and_release(1'b0);
    expect_true(slot_locked == '0 && entry_held == 2'b00, "release left slots locked");
    end_test();
  endtask

  task automatic test_single_camera();
    begin_test("single-camera locks");
    frames(2'b11, 16'd9);
    lock_and_expect(1'b0, 2'b01, 0, 2, 16'd9, Grant, 5'd4, 5'd3, "left only");
    expect_true(slot_locked == 6'b000_001, "left-only lock shows on the right");
    lock_and_expect(1'b1, 2'b10, 1, 0, 16'd9, Grant, 5'd4, 5'd3, "right only");
    expect_true(slot_locked == 6'b001_001, "right-only lock not shown");
    read_and_release(1'b0);
    expect_true(slot_locked == 6'b001_000, "release of entry 0 touched entry 1");
    read_and_release(1'b1);
    end_test();
  endtask

  task automatic test_refusals();
    begin_test("refusals: tags, free, writing and unknown slots");
    frames(2'b11, 16'h0005);
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'h8005, Refuse, 5'd4, 5'd3, "trigger bit 15");
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'h0004, Refuse, 5'd4, 5'd3, "trigger bit 0");
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'h0005, Refuse, 5'd5, 5'd3, "width");
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'h0005, Refuse, 5'd4, 5'd2, "height");
    lock_and_expect(1'b0, 2'b11, 1, 0, 16'h0005, Refuse, 5'd4, 5'd3, "free left slot");
    lock_and_expect(1'b0, 2'b11, 0, 3, 16'h0005, Refuse, 5'd4, 5'd3, "right slot 3");
    expect_true(protocol_error == 3'b000, "a plain refusal raised a protocol error");

    // a slot that the writer is filling is refused and never shown locked
    start_at[0] = cycle;
    start_trigger[0] = 16'd6;
    start_width[0] = 5'd4;
    start_height[0] = 5'd3;
    wait_cycles(3);
    expect_true(writer_state[0] == Write && writer_slot[0] == 1, "left frame 6 not in slot 1");
    send(KindLock, 1'b0, 2'b01, 1, 0, 16'd6);
    repeat (8) begin
      @(negedge clk);
      expect_true(!slot_locked[0][1], "slot being written shown as locked");
    end
    expect_true(response_log.size() > 0 && response_log[$].kind == Refuse, "lock of a slot being written granted");
    finish_at[0] = cycle;
    wait_cycles(3);

    // the older frame is freed when a newer one completes
    frames(2'b11, 16'd7);
    lock_and_expect(1'b0, 2'b01, 0, 0, 16'h0005, Refuse, 5'd4, 5'd3, "left frame two frames old");
    lock_and_expect(1'b0, 2'b01, 1, 0, 16'd6, Grant, 5'd4, 5'd3, "left older frame");
    end_test();
  endtask

  task automatic test_protocol_errors();
    response_t seen;
    begin_test("protocol errors");
    frames(2'b11, 16'd3);
    send(KindRead, 1'b1);
    await_response(seen);
    expect_true(seen.kind == PatchEnd && seen.error, "read of an idle entry without the error flag");
    wait_cycles(2);
    expect_true(protocol_error == 3'b010, "read of an idle entry not flagged in bit 1");
    send(KindRelease, 1'b1);
    wait_cycles(6);
    expect_true(protocol_error == 3'b110, "release of an idle entry not flagged in bit 2");
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd3, Grant);
    expect_true(protocol_error == 3'b110, "good lock flagged");
    frames(2'b11, 16'd4);
    lock_and_expect(1'b0, 2'b11, 1, 1, 16'd4, Refuse, 5'd4, 5'd3, "lock for an entry that holds slots");
    expect_true(protocol_error == 3'b111, "lock for a held entry not flagged in bit 0");
    end_test();

    begin_test("protocol errors: admitted frame and kind 3");
    frames(2'b11, 16'd3);
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd3, Grant);
    lock_and_expect(1'b1, 2'b11, 0, 0, 16'd3, Refuse, 5'd4, 5'd3, "second lock of a locked frame");
    expect_true(protocol_error == 3'b001, "second lock of an admitted frame not flagged in bit 0");
    read_and_release(1'b0);
    send(2'd3, 1'b0);
    wait_cycles(6);
    expect_true(protocol_error == 3'b101, "request kind 3 not flagged in bit 2");
    expect_true(response_log.size() == 0 || response_log[$].kind == PatchEnd, "kind 3 answered");
    end_test();

    // the released frame is still the newest, so it is still admitted
    begin_test("protocol errors: released frame asked for again");
    frames(2'b11, 16'd3);
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd3, Grant);
    read_and_release(1'b0);
    expect_true(protocol_error == 3'b000, "read and release of a held entry flagged");
    lock_and_expect(1'b1, 2'b11, 0, 0, 16'd3, Refuse, 5'd4, 5'd3, "released frame again");
    expect_true(protocol_error == 3'b001, "lock of a released, admitted frame not flagged");
    end_test();
  endtask

  // S4 and S5 of Frame-slot handoff
  task automatic test_two_pairs();
    begin_test("two pairs hold slots (S4, S5)");
    frames(2'b11, 16'd1);
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd1, Grant);
    frames(2'b11, 16'd2);
    lock_and_expect(1'b1, 2'b11, 1, 1, 16'd2, Grant);
    for (int n = 3; n < 7; n++) begin
      frames(2'b11, 16'(n));
      expect_true(newest_at[0] == 2 && newest_at[1] == 2, $sformatf("frame %0d not in the only unlocked slot", n));
    end
    read_and_release(1'b0);
    expect_true(slot_locked == 6'b010_010, "release of pair N touched pair N+1");
    for (int n = 7; n < 10; n++) frames(2'b11, 16'(n));
    expect_true(ref_lock_frame[0][1] == frame_id[0][1] && ref_lock_frame[1][1] == frame_id[1][1],
                "frames of pair N+1 changed");
    read_and_release(1'b1);
    end_test();
  endtask

  task automatic test_core_reset();
    response_t seen;
    begin_test("core reset drops locks, entries and a waiting response");
    frames(2'b11, 16'd1);
    lock_and_expect(1'b0, 2'b11, 0, 0, 16'd1, Grant);
    frames(2'b11, 16'd2);

    // a response left waiting when the reset comes
    ready_percent = 0;
    send(KindLock, 1'b1, 2'b11, 1, 1, 16'd2);
    wait_cycles(6);
    expect_true(rsp_valid, "grant of entry 1 not waiting");
    core_reset_drive = 1'b1;
    wait_cycles(4);
    expect_true(slot_locked == '0 && entry_held == '0 && !rsp_valid, "core reset left a lock or a response");
    core_reset_drive = 1'b0;
    ready_percent = 100;
    wait_cycles(3);

    // after it the admitted frames stay admitted
    lock_and_expect(1'b0, 2'b11, 1, 1, 16'd2, Refuse, 5'd4, 5'd3, "frame admitted before the core reset");
    expect_true(protocol_error == 3'b001, "lock of a frame admitted before the core reset not flagged");
    frames(2'b11, 16'd3);
    lock_and_expect(1'b0, 2'b11, 2, 2, 16'd3, Grant, 5'd4, 5'd3, "first lock after the core reset");
    read_and_release(1'b0);
    end_test();

    // a reset in each cycle of a decision
    for (int offset = 0; offset < 4; offset++) begin
      begin_test($sformatf("core reset %0d cycles after the lock is valid", offset));
      frames(2'b11, 16'd1);
      send(KindLock, 1'b0, 2'b11, 0, 0, 16'd1);
      wait_cycles(offset + 1);
      core_reset_drive = 1'b1;
      request_queue.delete();
      wait_cycles(3);
      core_reset_drive = 1'b0;
      wait_cycles(3);
      expect_true(slot_locked == '0 && entry_held == '0, "lock survived the core reset");
      frames(2'b11, 16'd2);
      lock_and_expect(1'b0, 2'b11, 1, 1, 16'd2, Grant, 5'd4, 5'd3, "lock after the core reset");
      read_and_release(1'b0);
      end_test();
    end
  endtask

  task automatic test_first_cycle();
    response_t seen;
    begin_test("requests in the first cycle after a core and a memory reset");
    frames(2'b11, 16'd1);
    core_reset_drive = 1'b1;
    wait_cycles(4);
    core_reset_drive = 1'b0;
    send(KindLock, 1'b0, 2'b11, 0, 0, 16'd1, 5'd4, 5'd3, 0);
    await_response(seen);
    expect_true(seen.kind == Grant, "lock in the first cycle after the core reset not granted");
    read_and_release(1'b0);

    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    send(KindRead, 1'b1, 2'b11, 0, 0, 16'd0, 5'd4, 5'd3, 0);
    await_response(seen);
    expect_true(seen.kind == PatchEnd && seen.error, "read in the first cycle after the memory reset lost");
    end_test();
  endtask

  // ------------------------------------------------------------------
  // race sweeps: one writer event at every offset around the compare

  task automatic race_case(input int kind, input int offset, input int camera);
    int       named, other = 1 - camera;
    longint   valid_at, event_at;
    response_t seen;
    logic [1:0] expected;

    // slots 0 and 1 hold triggers 1 and 2, slot 2 is free
    if (kind == ChoiceNamed) begin
      frames(2'b11, 16'd1);
      lock_and_expect(1'b1, 2'b11, 0, 0, 16'd1, Grant);
      frames(2'b11, 16'd2);
      frames(2'b11, 16'd3);
      named = 1;
    end else begin
      frames(2'b11, 16'd1);
      frames(2'b11, 16'd2);
      named = kind == CompleteOlder ? 0 : 1;
    end

    valid_at = cycle + 6;
    event_at = valid_at + 1 + longint'(offset);
    trace_from = valid_at - 3;
    trace_to = valid_at + 6;
    if (trace_enabled) $display("  trace of %s at offset %0d, camera %0d, compare planned in cycle %0d:",
                                kind_name(kind), offset, camera, valid_at + 1);
    if (kind == CompleteOlder || kind == CompleteNewest) begin
      start_at[camera] = cycle;
      start_trigger[camera] = 16'd3;
      start_width[camera] = 5'd4;
      start_height[camera] = 5'd3;
      finish_at[camera] = event_at;
      finish_good[camera] = 1'b1;
    end else begin
      start_at[camera] = event_at;
      start_trigger[camera] = 16'd4;
      start_width[camera] = 5'd4;
      start_height[camera] = 5'd3;
    end

    send(KindLock, 1'b0, 2'b11, named, named, kind == ChoiceNamed ? 16'd2 : 16'(named + 1), 5'd4, 5'd3,
         int'(valid_at - cycle));
    await_response(seen);
    expect_true(take_log.size() > 0 && take_log[$] == valid_at + 1,
                $sformatf("compare in cycle %0d, planned %0d", take_log.size() > 0 ? take_log[$] : -1, valid_at + 1));

    expected = Grant;
    if ((kind == CompleteOlder || kind == ChoiceNamed) && offset < 0) expected = Refuse;
    expect_true(seen.kind == expected, $sformatf("%s at offset %0d on camera %0d: response %0d, expected %0d",
                                                 kind_name(kind), offset, camera, seen.kind, expected));
    wait_cycles(12);
    if (writer_state[camera] == Write) begin
      if (kind == ChoiceNamed && offset >= 0)
        expect_true(writer_slot[camera] == 2, $sformatf("writer took slot %0d instead of the newest", writer_slot[camera]));
      finish_at[camera] = cycle;
      wait_cycles(3);
    end
    if (seen.kind == Grant) read_and_release(1'b0);
    if (kind == ChoiceNamed) read_and_release(1'b1);
    wait_cycles(2);
    if (writer_state[other] != Idle) fail("testbench", "other camera busy");
  endtask

  task automatic test_races(input int kind);
    begin_test($sformatf("race sweep: %s", kind_name(kind)));
    directed_mode = 1'b1;
    for (int camera = 0; camera < 2; camera++)
      for (int offset = -3; offset <= 3; offset++) begin
        int    earlier [string] = check_errors;
        string line = "";
        memory_reset();
        case_name = $sformatf(", offset %0d, camera %0d", offset, camera);
        race_case(kind, offset, camera);
        foreach (check_errors[name]) begin
          int grown = check_errors[name] - (earlier.exists(name) ? earlier[name] : 0);
          if (grown > 0) begin
            if (line != "") line = {line, ", "};
            line = {line, $sformatf("%s %0d", name, grown)};
          end
        end
        if (line != "") $display("  case offset %0d camera %0d: %s", offset, camera, line);
      end
    case_name = "";
    directed_mode = 1'b0;
    end_test();
  endtask

  // ------------------------------------------------------------------
  // random traffic

  task automatic test_random(input int seed, input int cycles, input int races, input logic with_errors);
    string name = $sformatf("random seed %0d, %0d cycles, %0d%% locks with a writer event near the compare",
                            seed, cycles, races);
    if (with_errors) name = {name, ", protocol errors"};
    begin_test(name);
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'd1;
    random_on = 1'b1;
    random_races = races;
    random_errors = with_errors;
    ready_percent = 70;
    next_trigger_at = cycle;
    random_end = cycle + longint'(cycles);

    // memory resets in mid-traffic, each with a read offered in the first
    // cycle after it
    while (cycle < random_end) begin
      wait_cycles(2000 + random_below(6000));
      if (cycle >= random_end) break;
      rst_n = 1'b0;
      wait_cycles(2 + random_below(3));
      rst_n = 1'b1;
      send(KindRead, 1'b0);
      memory_resets++;
    end
    random_on = 1'b0;
    core_reset_drive = 1'b0;
    request_queue.delete();
    end_test();
  endtask

  task automatic test_coverage();
    int missing = 0;
    test_name = "race coverage";
    errors = 0;
    $display("race coverage, writer events per offset from the compare (directed + random):");
    $display("  %-36s %8s %8s %8s %8s %8s %8s %8s", "event", "-3", "-2", "-1", "0", "+1", "+2", "+3");
    for (int kind = 0; kind < 4; kind++) begin
      string line = $sformatf("  %-36s", kind_name(kind));
      for (int offset = 0; offset < 7; offset++) begin
        line = {line, $sformatf(" %8s", $sformatf("%0d+%0d", coverage_directed[kind][offset],
                                                  coverage[kind][offset] - coverage_directed[kind][offset]))};
        if (coverage_directed[kind][offset] == 0 || coverage[kind][offset] == coverage_directed[kind][offset])
          missing++;
      end
      $display("%s", line);
    end
    if (missing > 0) fail("coverage", $sformatf("%0d offsets not reached by both directed and random cases", missing));
    if (errors == 0) begin
      passed++;
      $display("ok   %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seeds = 4, random_cycles = 100_000;
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("cycles=%d", random_cycles));
    trace_enabled = $test$plusargs("trace");

    test_lock_release();
    test_single_camera();
    test_refusals();
    test_protocol_errors();
    test_two_pairs();
    test_core_reset();
    test_first_cycle();
    for (int kind = 0; kind < 4; kind++) test_races(kind);
    for (int seed = 1; seed <= seeds; seed++) test_random(seed, random_cycles, 60, 1'b0);
    test_random(seeds + 1, random_cycles, 60, 1'b1);

    if ($test$plusargs("writer_drops_on_backoff")) begin
      begin_test("race sweep with the capture writer's back-off");
      writer_drops_on_backoff = 1'b1;
      directed_mode = 1'b1;
      for (int camera = 0; camera < 2; camera++) begin
        memory_reset();
        writer_drops_on_backoff = 1'b1;
        race_case(ChoiceNamed, 0, camera);
      end
      directed_mode = 1'b0;
      end_test();
    end

    test_coverage();

    $display("requests decided: %0d locks (%0d granted, %0d refused as protocol errors), %0d reads, %0d releases, %0d of kind 3",
             decided[0], grants, protocol_refusals, decided[1], decided[2], decided[3]);
    $display("random traffic: %0d core resets and %0d memory resets in mid-traffic", core_resets, memory_resets);
    foreach (check_errors[name]) $display("check %s: %0d errors", name, check_errors[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
