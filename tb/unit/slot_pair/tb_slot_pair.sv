// Capture writers and slot table together, with locks placed around the writers' events
`timescale 1ns / 1ps

module tb_slot_pair;

  localparam logic [1:0] KindLock = 2'd0;
  localparam logic [1:0] KindRelease = 2'd2;
  localparam logic [1:0] Grant = 2'd0;
  localparam logic [1:0] Refuse = 2'd1;

  localparam int First = 32;
  localparam int LineEnd = 33;
  localparam int FrameEnd = 34;

  localparam int Width = 1;
  localparam int Height = 1;
  localparam int FrameWords = 512 * Width * Height;
  localparam int Guard = 20000;

  // writer events, lock targets, offsets
  localparam int EventComplete = 0;
  localparam int EventChoice = 1;
  localparam int EventBackoff = 2;
  localparam int EventNext = 3;
  localparam int Events = 4;
  localparam int TargetNewest = 0;
  localparam int TargetOlder = 1;
  localparam int Targets = 2;
  localparam int Reach = 4;
  localparam int Offsets = 2 * Reach + 1;

  // ------------------------------------------------------------------
  // clock, reset, bookkeeping

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   passed = 0, failed = 0, case_errors = 0, printed = 0;
  int   errors = 0, case_error_total = 0;
  string case_name = "";
  int   check_errors [string];

  always #3.75 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string check, input string message);
    case_errors++;
    errors++;
    if (check_errors.exists(check)) check_errors[check]++;
    else check_errors[check] = 1;
    if ((check_errors[check] <= 4 || case_errors <= 2) && printed < 200) begin
      printed++;
      $display("  error [%s] cycle %0d, %s: %s", case_name, cycle, check, message);
    end
  endtask

  // ------------------------------------------------------------------
  // devices under test, connected as in lapwing_top

  logic [1:0]            fifo_valid, fifo_ready;
  logic [1:0][35:0]      fifo_data;
  logic [1:0][9:0]       fifo_level;
  logic [1:0][15:0]      frame_trigger;
  logic [1:0]            cmd_valid, cmd_write, write_valid, write_done, write_error;
  logic [1:0]            cmd_ready = '0, write_ready = '0;
  logic [1:0][22:0]      cmd_address;
  logic [1:0][6:0]       cmd_length;
  logic [1:0][31:0]      write_data;
  logic [1:0][2:0]       slot_locked, slot_filled, slot_writing;
  logic [1:0]            newest_valid, previous_valid;
  logic [1:0][1:0]       newest_slot, previous_slot;
  logic [1:0][2:0][15:0] slot_trigger;
  logic [1:0][2:0][4:0]  slot_width, slot_height;
  logic [1:0]            event_valid, event_camera, event_discard, event_overflow;
  logic [1:0][1:0]       event_slot;
  logic [1:0][15:0]      event_trigger;
  logic [1:0][4:0]       event_width, event_height;

  logic                  req_valid = 1'b0, req_ready;
  logic [1:0]            req_kind = '0;
  logic                  req_entry = 1'b0;
  logic [1:0]            req_use = '0;
  logic [1:0]            req_slot_l = '0, req_slot_r = '0;
  logic [15:0]           req_trigger = '0;
  logic [4:0]            req_width = '0, req_height = '0;
  logic                  rsp_valid, rsp_entry, rsp_error;
  logic [1:0]            rsp_kind;
  logic [1:0]            entry_held;
  logic [2:0]            protocol_error;

  for (genvar c = 0; c < 2; c++) begin : writer
    lws_capture_writer #(.CAMERA(1'(c))) u_writer (
      .clk(clk), .rst_n(rst_n),
      .fifo_valid(fifo_valid[c]), .fifo_ready(fifo_ready[c]), .fifo_data(fifo_data[c]),
      .fifo_level(fifo_level[c]), .fifo_flush(1'b0),
      .size_valid(1'b1), .trigger_index(frame_trigger[c]),
      .width_units(5'(Width)), .height_units(5'(Height)),
      .cmd_valid(cmd_valid[c]), .cmd_ready(cmd_ready[c]), .cmd_write(cmd_write[c]),
      .cmd_address(cmd_address[c]), .cmd_length(cmd_length[c]),
      .write_valid(write_valid[c]), .write_ready(write_ready[c]), .write_data(write_data[c]),
      .write_done(write_done[c]), .write_error(write_error[c]),
      .slot_locked(slot_locked[c]), .slot_complete(), .slot_filled(slot_filled[c]),
      .slot_writing(slot_writing[c]), .newest_valid(newest_valid[c]), .newest_slot(newest_slot[c]),
      .previous_valid(previous_valid[c]), .previous_slot(previous_slot[c]),
      .slot_trigger(slot_trigger[c]), .slot_width(slot_width[c]), .slot_height(slot_height[c]),
      .frame_event_valid(event_valid[c]), .frame_event_ready(1'b1),
      .frame_event_camera(event_camera[c]), .frame_event_slot(event_slot[c]),
      .frame_event_discard(event_discard[c]), .frame_event_trigger(event_trigger[c]),
      .frame_event_width(event_width[c]), .frame_event_height(event_height[c]),
      .discard_count(), .event_overflow(event_overflow[c])
    );
  end

  lws_slot_table u_table (
    .clk(clk), .rst_n(rst_n), .core_in_reset(1'b0),
    .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind), .req_entry(req_entry),
    .req_use(req_use), .req_slot_l(req_slot_l), .req_slot_r(req_slot_r),
    .req_trigger(req_trigger), .req_width(req_width), .req_height(req_height),
    .rsp_valid(rsp_valid), .rsp_ready(1'b1), .rsp_kind(rsp_kind), .rsp_entry(rsp_entry),
    .rsp_error(rsp_error),
    .slot_locked(slot_locked), .slot_filled(slot_filled), .slot_writing(slot_writing),
    .newest_valid(newest_valid), .newest_slot(newest_slot),
    .previous_valid(previous_valid), .previous_slot(previous_slot),
    .slot_trigger(slot_trigger), .slot_width(slot_width), .slot_height(slot_height),
    .entry_held(entry_held), .protocol_error(protocol_error)
  );

  // ------------------------------------------------------------------
  // capture FIFOs, one word a cycle from the frame source. The end marker
  // of a frame can be held back to place the frame's completion.

  typedef struct {
    logic [35:0] word;
    int          from;
  } source_word_t;

  logic [35:0]  fifo_memory [2][1024];
  int           fifo_head [2], fifo_tail [2];
  source_word_t source [2][$];

  for (genvar c = 0; c < 2; c++) begin : fifo
    assign fifo_valid[c] = fifo_tail[c] != fifo_head[c];
    assign fifo_data[c] = fifo_memory[c][fifo_head[c] % 1024];
    assign fifo_level[c] = 10'(fifo_tail[c] - fifo_head[c]);
    assign frame_trigger[c] = fifo_data[c][31:16];

    always @(posedge clk) begin
      if (!rst_n) begin
        fifo_head[c] <= 0;
        fifo_tail[c] <= 0;
      end else begin
        if (fifo_valid[c] && fifo_ready[c]) fifo_head[c] <= fifo_head[c] + 1;
        if (source[c].size() > 0 && cycle + 1 >= source[c][0].from && fifo_tail[c] - fifo_head[c] < 512) begin
          fifo_memory[c][fifo_tail[c] % 1024] <= source[c].pop_front().word;
          fifo_tail[c] <= fifo_tail[c] + 1;
        end
      end
    end
  end

  // arbiter ports, with a fixed latency so that every case runs
  // the same schedule
  int owed_address [2][$];
  int word_index [2];
  int done_delay [2][$];

  for (genvar c = 0; c < 2; c++) begin : port
    assign write_error[c] = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        cmd_ready[c] <= 1'b0;
        write_ready[c] <= 1'b0;
        write_done[c] <= 1'b0;
        owed_address[c].delete();
        done_delay[c].delete();
        word_index[c] <= 0;
      end else begin
        write_done[c] <= 1'b0;
        if (cmd_valid[c] && cmd_ready[c]) owed_address[c].push_back(int'(cmd_address[c]));
        if (write_ready[c] && write_valid[c]) begin
          if (word_index[c] == 15) begin
            word_index[c] <= 0;
            void'(owed_address[c].pop_front());
            done_delay[c].push_back(3);
          end else begin
            word_index[c] <= word_index[c] + 1;
          end
        end
        for (int i = 0; i < done_delay[c].size(); i++) done_delay[c][i]--;
        if (done_delay[c].size() > 0 && done_delay[c][0] <= 0) begin
          void'(done_delay[c].pop_front());
          write_done[c] <= 1'b1;
        end
        cmd_ready[c] <= 1'b1;
        write_ready[c] <= owed_address[c].size() > 1
                          || (owed_address[c].size() == 1 && !(write_ready[c] && word_index[c] == 15));
      end
    end
  end

  function automatic int slot_of(input int c, input int address);
    return (address >> 19) - 3 * c;
  endfunction

  // ------------------------------------------------------------------
  // scheduler side: requests go out so that the table takes each one in
  // its planned compare cycle, and responses are always taken at once

  typedef struct {
    int          compare;
    logic [1:0]  kind;
    logic        entry;
    logic [1:0]  use_mask;
    logic [1:0]  slot_l, slot_r;
    logic [15:0] trigger;
    string       name;
  } request_t;

  typedef struct {
    request_t request;
    int       taken;
    int       expected_kind;
    bit       expected_error;
    int       answered;
    int       answer_kind;
  } lock_t;

  request_t planned [$];
  lock_t    locks [$];
  int       last_compare = -10;
  int       last_release = -10;

  always @(posedge clk) begin
    if (rst_n && req_valid && req_ready) req_valid <= 1'b0;
    else if (rst_n && !req_valid && planned.size() > 0 && cycle + 2 >= planned[0].compare) begin
      req_valid <= 1'b1;
      req_kind <= planned[0].kind;
      req_entry <= planned[0].entry;
      req_use <= planned[0].use_mask;
      req_slot_l <= planned[0].slot_l;
      req_slot_r <= planned[0].slot_r;
      req_trigger <= planned[0].trigger;
      req_width <= 5'(Width);
      req_height <= 5'(Height);
    end
  end

  // ------------------------------------------------------------------
  // Reference of Frame-slot handoff, updated from what each writer and the
  // table show in every cycle. A frame is held by a slot from its frame
  // complete until the writer starts on the slot or frees it, and it is
  // kept while it is the newest, the older or a locked frame. The lock view
  // of a slot is its lock from the grant to the release, and a named slot
  // of a lock from the cycle after its compare while the decision is
  // pending.

  bit   held [2][3];
  int   frame [2][3];
  int   newest [2], older [2];
  int   lock_entry [2][3];
  bit   admitted [2][3];
  bit   pending_view [2][3];
  bit   view [2][3];
  bit   view_before [2][3];
  bit   newest_view_before [2][3];
  bit   older_view_before [2][3];
  bit   held_before [2][3];
  int   memory [2][3][FrameWords];
  bit   entry_expected [2];
  int   release_at [2];
  logic [2:0] protocol_expected;
  logic [1:0][2:0] writing_before;
  logic [1:0][2:0] writing_before_2;
  int   event_seen [2][$];
  int   event_slot_of [2][int];

  // race bookkeeping of the running case
  int   choice_at [2][$];
  int   backoff_at [2][$];
  int   complete_at [2][$];

  function automatic bit kept(input int c, input int s);
    return s == newest[c] || s == older[c] || lock_entry[c][s] >= 0 || pending_view[c][s];
  endfunction

  function automatic bit slot_holds(input int c, input int s, input int trigger);
    for (int i = 0; i < FrameWords; i++) if (memory[c][s][i] != trigger) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string kind_name(input int kind);
    return kind == Grant ? "grant" : kind == Refuse ? "refuse" : kind < 0 ? "none" : $sformatf("kind %0d", kind);
  endfunction

  task automatic reference_step();
    int rank_best;
    int rank [3];

    // frame complete, seen in the cycle in which the writer shows it as newest
    for (int c = 0; c < 2; c++) begin
      if (event_valid[c]) begin
        int s;
        s = int'(event_slot[c]);
        if (event_discard[c] || s > 2 || int'(event_camera[c]) != c || event_width[c] != 5'(Width)
            || event_height[c] != 5'(Height))
          fail("frame event", $sformatf("camera %0d: slot %0d, discard %0d, camera %0d, size %0d x %0d",
                                        c, s, event_discard[c], event_camera[c], event_width[c],
                                        event_height[c]));
        else begin
          if (!slot_holds(c, s, int'(event_trigger[c])))
            fail("frame data", $sformatf("camera %0d frame %0d: slot %0d does not hold every word of it",
                                         c, event_trigger[c], s));
          if (older[c] == s) older[c] = -1;
          if (newest[c] == s) newest[c] = -1;
          older[c] = newest[c];
          newest[c] = s;
          held[c][s] = 1'b1;
          frame[c][s] = int'(event_trigger[c]);
          admitted[c][s] = 1'b0;
          event_slot_of[c][int'(event_trigger[c])] = s;
          event_seen[c].push_back(int'(event_trigger[c]));
          complete_at[c].push_back(cycle);
          if (!newest_valid[c] || newest_slot[c] != 2'(newest[c]) || previous_valid[c] != (older[c] >= 0)
              || (older[c] >= 0 && previous_slot[c] != 2'(older[c])))
            fail("newest and older", $sformatf("camera %0d: newest %0d/%0d, older %0d/%0d, expected %0d, %0d",
                                               c, newest_valid[c], newest_slot[c], previous_valid[c],
                                               previous_slot[c], newest[c], older[c]));
        end
      end
      if (event_overflow[c]) fail("frame event", $sformatf("camera %0d: event overflow", c));
    end

    // Slot choices. The writer chooses in the cycle before it shows the
    // slot as writing, and backs off when the slot is gone from writing
    // in the next cycle.
    for (int c = 0; c < 2; c++) begin
      if (writing_before[c] == '0 && slot_writing[c] != '0) begin
        int s;
        s = $countones(slot_writing[c]) == 1 ? $clog2(slot_writing[c]) : -1;
        choice_at[c].push_back(cycle - 1);
        if (s < 0) fail("choice", $sformatf("camera %0d shows %03b as writing", c, slot_writing[c]));
        else begin
          if (view_before[c][s])
            fail("choice", $sformatf("camera %0d chose slot %0d, locked in the cycle of the choice", c, s));
          rank_best = 4;
          for (int t = 0; t < 3; t++) begin
            if (view_before[c][t]) rank[t] = 4;
            else if (!held_before[c][t]) rank[t] = 0;
            else if (older_view_before[c][t]) rank[t] = 1;
            else if (newest_view_before[c][t]) rank[t] = 2;
            else rank[t] = 0;
            if (rank[t] < rank_best) rank_best = rank[t];
          end
          if (!view_before[c][s] && rank[s] != rank_best)
            fail("choice order", $sformatf("camera %0d chose slot %0d of rank %0d, ranks %0d %0d %0d",
                                           c, s, rank[s], rank[0], rank[1], rank[2]));
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (writing_before[c][s] && !writing_before_2[c][s] && !slot_writing[c][s]) begin
          backoff_at[c].push_back(cycle - 1);
          if (!view_before[c][s])
            fail("back-off", $sformatf("camera %0d backed off from slot %0d, which was not locked", c, s));
        end
        if (writing_before[c][s] && !writing_before_2[c][s] && slot_writing[c][s] && view_before[c][s])
          fail("back-off", $sformatf("camera %0d kept writing slot %0d, locked in its first writing cycle", c, s));

        // a slot written for a second cycle is taken, and its frame is lost
        if (writing_before[c][s] && slot_writing[c][s] && held[c][s]) begin
          held[c][s] = 1'b0;
          admitted[c][s] = 1'b0;
          if (newest[c] == s) newest[c] = -1;
          if (older[c] == s) older[c] = -1;
        end
      end
    end

    // grants and refusals, two cycles after the compare
    if (rsp_valid) begin
      int index;
      index = -1;
      foreach (locks[i]) if (index < 0 && locks[i].answered < 0 && locks[i].taken >= 0) index = i;
      if (index < 0) fail("response", $sformatf("%s for entry %0d with no lock outstanding",
                                                 kind_name(int'(rsp_kind)), rsp_entry));
      else begin
        locks[index].answered = cycle;
        locks[index].answer_kind = int'(rsp_kind);
        if (locks[index].expected_error) protocol_expected[0] = 1'b1;
        if (int'(rsp_kind) != locks[index].expected_kind || rsp_entry != locks[index].request.entry
            || rsp_error || cycle != locks[index].taken + 2)
          fail("response", $sformatf("%s: %s for entry %0d (error %0d) in cycle %0d, expected %s two cycles after the compare in %0d",
                                     locks[index].request.name, kind_name(int'(rsp_kind)), rsp_entry, rsp_error,
                                     cycle, kind_name(locks[index].expected_kind), locks[index].taken));
        if (rsp_kind == Grant) begin
          entry_expected[rsp_entry] = 1'b1;
          for (int c = 0; c < 2; c++) begin
            if (locks[index].request.use_mask[c]) begin
              int s;
              s = int'(c == 0 ? locks[index].request.slot_l : locks[index].request.slot_r);
              lock_entry[c][s] = int'(rsp_entry);
              admitted[c][s] = 1'b1;
              if (!slot_holds(c, s, int'(locks[index].request.trigger)))
                fail("locked slot contents", $sformatf("%s: camera %0d slot %0d granted, but does not hold frame %0d",
                                                       locks[index].request.name, c, s,
                                                       locks[index].request.trigger));
            end
          end
        end
      end
    end

    // releases take effect two cycles after their compare
    for (int e = 0; e < 2; e++) begin
      if (release_at[e] == cycle) begin
        entry_expected[e] = 1'b0;
        for (int c = 0; c < 2; c++) for (int s = 0; s < 3; s++) if (lock_entry[c][s] == e) lock_entry[c][s] = -1;
        release_at[e] = -1;
      end
    end

    // lock view, and frames that are no longer kept
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        view[c][s] = lock_entry[c][s] >= 0 || pending_view[c][s];
        if (held[c][s] && !kept(c, s)) begin
          held[c][s] = 1'b0;
          admitted[c][s] = 1'b0;
        end
      end
    end
    for (int c = 0; c < 2; c++) for (int s = 0; s < 3; s++) pending_view[c][s] = 1'b0;

    // the compare, against the slots of this cycle
    if (req_valid && req_ready) begin
      request_t request;
      lock_t lock;
      bit fits, repeated;
      request = planned.pop_front();
      if (request.kind != req_kind || request.entry != req_entry) fail("handshake", "request order lost");
      if (request.compare != cycle && request.compare > last_compare + 3)
        fail("handshake", $sformatf("%s taken in cycle %0d, planned for %0d", request.name, cycle,
                                    request.compare));
      last_compare = cycle;
      if (request.kind == KindRelease) begin
        if (!entry_expected[request.entry]) fail("handshake", "release of an entry that holds nothing");
        for (int c = 0; c < 2; c++) for (int s = 0; s < 3; s++) if (lock_entry[c][s] == int'(request.entry)) begin
          if (!slot_holds(c, s, frame[c][s]) || !held[c][s])
            fail("locked slot contents", $sformatf("release: camera %0d slot %0d no longer holds its frame %0d",
                                                   c, s, frame[c][s]));
        end
        release_at[request.entry] = cycle + 2;
      end else begin
        fits = 1'b1;
        repeated = 1'b0;
        for (int c = 0; c < 2; c++) begin
          if (request.use_mask[c]) begin
            int s;
            s = int'(c == 0 ? request.slot_l : request.slot_r);
            if (!(held[c][s] && kept(c, s) && !slot_writing[c][s] && lock_entry[c][s] < 0
                  && frame[c][s] == int'(request.trigger)))
              fits = 1'b0;
            if (held[c][s] && !slot_writing[c][s] && admitted[c][s]) repeated = 1'b1;
            if (!slot_writing[c][s]) pending_view[c][s] = 1'b1;
          end
        end
        lock.request = request;
        lock.taken = cycle;
        lock.expected_error = entry_expected[request.entry] || repeated;
        lock.expected_kind = (fits && !lock.expected_error) ? Grant : Refuse;
        lock.answered = -1;
        lock.answer_kind = -1;
        locks.push_back(lock);
      end
    end

    // writes, none of which may reach a slot in the lock view
    for (int c = 0; c < 2; c++) begin
      if (cmd_valid[c] && cmd_ready[c]) begin
        int s;
        s = slot_of(c, int'(cmd_address[c]));
        if (s < 0 || s > 2 || !cmd_write[c] || cmd_length[c] != 7'd16)
          fail("command", $sformatf("camera %0d: address 0x%06x, write %0d, length %0d", c, cmd_address[c],
                                    cmd_write[c], cmd_length[c]));
        else if (view[c][s])
          fail("locked slot written", $sformatf("camera %0d: write command to slot %0d, locked for frame %0d",
                                                c, s, frame[c][s]));
      end
      if (write_ready[c] && write_valid[c]) begin
        int s;
        s = slot_of(c, owed_address[c][0]);
        if (s >= 0 && s <= 2) begin
          if (view[c][s])
            fail("locked slot written", $sformatf("camera %0d: data word to slot %0d, locked for frame %0d",
                                                  c, s, frame[c][s]));
          if (int'(write_data[c][15:0]) < FrameWords)
            memory[c][s][int'(write_data[c][15:0])] = int'(write_data[c][31:16]);
        end
      end
    end

    // status and the writer's own view of locked slots
    if (entry_held != {entry_expected[1], entry_expected[0]})
      fail("entry held", $sformatf("entry_held %02b, expected %0d%0d", entry_held, entry_expected[1],
                                   entry_expected[0]));
    if (protocol_error != protocol_expected)
      fail("protocol error", $sformatf("protocol_error %03b, expected %03b", protocol_error, protocol_expected));
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        if (lock_entry[c][s] >= 0 && (!slot_filled[c][s] || !held[c][s]))
          fail("locked slot complete", $sformatf("camera %0d slot %0d locked for frame %0d, slot_filled %0d",
                                                 c, s, frame[c][s], slot_filled[c][s]));

    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        view_before[c][s] = view[c][s];
        held_before[c][s] = held[c][s];
        newest_view_before[c][s] = newest[c] == s;
        older_view_before[c][s] = older[c] == s;
      end
    end
    writing_before_2 = writing_before;
    writing_before = slot_writing;
  endtask

  always @(posedge clk) if (rst_n) reference_step();

  // ------------------------------------------------------------------
  // case steps

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    planned.delete();
    locks.delete();
    for (int c = 0; c < 2; c++) begin
      source[c].delete();
      event_seen[c].delete();
      event_slot_of[c].delete();
      choice_at[c].delete();
      backoff_at[c].delete();
      complete_at[c].delete();
      newest[c] = -1;
      older[c] = -1;
      for (int s = 0; s < 3; s++) begin
        held[c][s] = 1'b0;
        frame[c][s] = -1;
        lock_entry[c][s] = -1;
        admitted[c][s] = 1'b0;
        pending_view[c][s] = 1'b0;
        view[c][s] = 1'b0;
        view_before[c][s] = 1'b0;
        held_before[c][s] = 1'b0;
        newest_view_before[c][s] = 1'b0;
        older_view_before[c][s] = 1'b0;
        for (int i = 0; i < FrameWords; i++) memory[c][s][i] = -1;
      end
    end
    for (int e = 0; e < 2; e++) begin
      entry_expected[e] = 1'b0;
      release_at[e] = -1;
    end
    protocol_expected = '0;
    writing_before = '0;
    writing_before_2 = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // A frame of whole tile lines with each word tagged by the trigger index
  // in the upper half, then the end marker, which enters the FIFO no
  // earlier than cycle end_cycle. The writer takes the trigger index of a
  // frame from its first word.
  task automatic queue_frame(input int c, input int trigger, input int start, input int end_cycle);
    logic [35:0] word;
    for (int index = 0; index < FrameWords; index++) begin
      word = {4'b0000, 16'(trigger), 16'(index)};
      word[First] = index == 0;
      word[LineEnd] = index % (16 * Width) == 16 * Width - 1;
      source[c].push_back('{word, start});
    end
    word = {4'b0000, 16'(trigger), 16'd0};
    word[FrameEnd] = 1'b1;
    source[c].push_back('{word, end_cycle > start ? end_cycle : start});
  endtask

  task automatic wait_frame(input int c, input int trigger);
    int waited;
    waited = 0;
    while (!(event_seen[c].size() > 0 && event_seen[c][$] == trigger) && waited < Guard) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= Guard) fail("time-out", $sformatf("camera %0d: frame %0d not complete", c, trigger));
  endtask

  task automatic run_frames(input bit [1:0] cameras, input int trigger);
    for (int c = 0; c < 2; c++) if (cameras[c]) queue_frame(c, trigger, cycle + 2, 0);
    for (int c = 0; c < 2; c++) if (cameras[c]) wait_frame(c, trigger);
  endtask

  function automatic int slot_with(input int c, input int trigger);
    return event_slot_of[c].exists(trigger) ? event_slot_of[c][trigger] : 0;
  endfunction

  function automatic request_t lock_request(input string name, input int compare, input int entry,
                                            input int trigger);
    request_t request;
    request.name = name;
    request.compare = compare;
    request.kind = KindLock;
    request.entry = 1'(entry);
    request.use_mask = 2'b11;
    request.slot_l = 2'(slot_with(0, trigger));
    request.slot_r = 2'(slot_with(1, trigger));
    request.trigger = 16'(trigger);
    return request;
  endfunction

  function automatic request_t release_request(input int entry);
    request_t request;
    request.name = $sformatf("release of entry %0d", entry);
    request.compare = 0;
    request.kind = KindRelease;
    request.entry = 1'(entry);
    request.use_mask = '0;
    request.slot_l = '0;
    request.slot_r = '0;
    request.trigger = '0;
    return request;
  endfunction

  task automatic send_now(input request_t request);
    request.compare = cycle + 2;
    planned.push_back(request);
    while (planned.size() > 0) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_answers();
    int waited;
    waited = 0;
    while ((planned.size() > 0 || (locks.size() > 0 && locks[$].answered < 0)) && waited < Guard) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= Guard) fail("time-out", "lock not answered");
    repeat (3) @(negedge clk);
  endtask

  function automatic int find_lock(input string name);
    foreach (locks[i]) if (locks[i].request.name == name) return i;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // race cases

  int reached [Events][Targets][Offsets][2];
  int granted [Events][Targets][Offsets][2];
  int backoffs [Events][Targets][Offsets][2];
  string event_name [Events] = '{"frame complete", "slot choice", "back-off", "next choice"};
  string target_name [Targets] = '{"newest", "older"};

  // Cycles from the first word or end marker entering the FIFO to the event,
  // measured by a calibration case of each kind and checked in every case
  int lead [Events] = '{-1, -1, -1, -1};
  int probes = 0;

  // Every case locks the pair of one trigger in both cameras, while the
  // writer event happens in camera cam only.
  task automatic run_case(input int event_kind, input int target, input int offset, input int cam,
                          input int base, input bit calibrating = 1'b0);
    int      t0, t1, t2, t3;
    int      planned_event, race_trigger, target_trigger;
    int      event_cycle, complete_cycle, measured, lock_index, backoff_count;
    int      expected;
    string   race_name;
    request_t race_lock, stale_lock, repeat_lock;

    t0 = base;
    t1 = base + 1;
    t2 = base + 2;
    t3 = base + 3;
    reset_all();
    case_name = $sformatf("%s%s, lock of the %s frame, offset %0d, camera %0d",
                          calibrating ? "calibration, " : "", event_name[event_kind],
                          target_name[target], offset, cam);
    case_errors = 0;

    // setup
    run_frames(2'b11, t0);
    run_frames(2'b11, t1);
    if (event_kind == EventChoice) begin
      // the third slot is held by entry 1, so the first choice is the older frame
      send_now(lock_request("setup lock", 0, 1, t0));
      run_frames(2'b11, t2);
      race_trigger = t3;
    end else if (event_kind == EventNext) begin
      // As for the choice, and the other camera already holds t3. The
      // writer completes t3 in the older slot and then chooses for t4,
      // whose first word waits behind the end marker of t3.
      send_now(lock_request("setup lock", 0, 1, t0));
      run_frames(2'b11, t2);
      run_frames(2'(1 << (1 - cam)), t3);
      race_trigger = t3 + 1;
    end else if (event_kind == EventBackoff) begin
      // the first choice is the free slot that held t0
      run_frames(2'b11, t2);
      race_trigger = t3;
    end else begin
      race_trigger = t2;
    end
    for (int c = 0; c < 2; c++) begin
      choice_at[c].delete();
      backoff_at[c].delete();
      complete_at[c].delete();
    end

    if (event_kind == EventComplete) target_trigger = target == TargetNewest ? t1 : t0;
    else if (event_kind == EventNext) target_trigger = target == TargetNewest ? t3 : t2;
    else target_trigger = target == TargetNewest ? t2 : t1;
    race_name = $sformatf("lock of frame %0d", target_trigger);

    // Race. The event is planned for cycle planned_event, and the lock is
    // compared offset cycles after it. The back-off sweep compares the stale
    // lock in the choice cycle and the race lock around the back-off.
    planned_event = cycle + 800;
    if (event_kind == EventComplete || event_kind == EventNext) begin
      queue_frame(cam, event_kind == EventNext ? t3 : race_trigger, cycle + 2,
                  planned_event - (lead[event_kind] < 0 ? 0 : lead[event_kind]));
      if (event_kind == EventNext) queue_frame(cam, race_trigger, cycle + 2, 0);
      race_lock = lock_request(race_name, planned_event + offset, 0, target_trigger);

      // t3 of camera cam is not complete yet and goes to the older slot
      if (event_kind == EventNext && target == TargetNewest) begin
        if (cam == 0) race_lock.slot_l = 2'(slot_with(0, t1));
        else race_lock.slot_r = 2'(slot_with(1, t1));
      end
      planned.push_back(race_lock);
    end else begin
      queue_frame(cam, race_trigger, planned_event - (lead[event_kind] < 0 ? 0 : lead[event_kind]), 0);
      if (event_kind == EventChoice) begin
        race_lock = lock_request(race_name, planned_event + offset, 0, target_trigger);
        planned.push_back(race_lock);
      end else begin
        stale_lock = lock_request("stale lock", planned_event, 0, t0);
        race_lock = lock_request(race_name, planned_event + 1 + offset, 1, target_trigger);
        if (offset < 0) begin
          planned.push_back(race_lock);
          planned.push_back(stale_lock);
        end else begin
          planned.push_back(stale_lock);
          planned.push_back(race_lock);
        end
      end
    end
    wait_frame(cam, race_trigger);
    wait_answers();

    // the event cycle, measured
    event_cycle = -1;
    if (event_kind == EventComplete && complete_at[cam].size() > 0) event_cycle = complete_at[cam][0];
    if (event_kind == EventChoice && choice_at[cam].size() > 0) event_cycle = choice_at[cam][0];
    if (event_kind == EventBackoff && backoff_at[cam].size() > 0) event_cycle = backoff_at[cam][0];
    complete_cycle = complete_at[cam].size() > 0 ? complete_at[cam][0] : -1;
    if (event_kind == EventNext && complete_cycle >= 0)
      foreach (choice_at[cam][i]) if (event_cycle < 0 && choice_at[cam][i] >= complete_cycle) event_cycle = choice_at[cam][i];
    backoff_count = backoff_at[cam].size();
    if (event_cycle < 0) begin
      fail("window", "the writer event was not seen");
    end else if (calibrating) begin
      lead[event_kind] = event_cycle - planned_event;
      if (event_kind == EventChoice) lead[EventBackoff] = lead[event_kind];
      $display("calibration: %s %0d cycles after the first word or end marker enters the FIFO",
               event_name[event_kind], lead[event_kind]);
      if (event_kind == EventNext)
        $display("calibration: %s %0d cycles after the frame complete", event_name[event_kind],
                 event_cycle - complete_cycle);
    end
    lock_index = find_lock(race_name);
    if (!calibrating && (lock_index < 0 || locks[lock_index].answered < 0 || event_cycle < 0)) begin
      fail("window", "race lock not decided");
    end else if (!calibrating) begin
      measured = locks[lock_index].taken - event_cycle;

      // Outcome worked from Frame-slot handoff. A completing frame frees the
      // older frame in its own cycle, so a compare from then on finds it
      // gone. A choice before the compare leaves the first choice writing.
      // A stale lock on the free slot only sends the writer round once.
      if (event_kind == EventComplete) expected = (target == TargetNewest || measured < 0) ? Grant : Refuse;
      else if (event_kind == EventChoice) expected = (target == TargetNewest || measured <= 0) ? Grant : Refuse;
      else if (event_kind == EventNext && target == TargetOlder) expected = measured <= 0 ? Grant : Refuse;
      else if (event_kind == EventNext) expected = locks[lock_index].taken >= complete_cycle ? Grant : Refuse;
      else expected = Grant;
      if (locks[lock_index].answer_kind != expected)
        fail("lock outcome", $sformatf("%s at offset %0d: %s, expected %s", race_name, measured,
                                       kind_name(locks[lock_index].answer_kind), kind_name(expected)));
      if ((event_kind == EventChoice || event_kind == EventNext) && target == TargetOlder && measured == 0
          && backoff_count != 1)
        fail("window", $sformatf("%0d back-offs for a lock compared in the cycle of the choice", backoff_count));
      if (event_kind == EventBackoff) begin
        int stale;
        stale = find_lock("stale lock");
        if (stale < 0 || choice_at[cam].size() < 1 || locks[stale].taken != choice_at[cam][0])
          fail("window", "stale lock not compared in the cycle of the choice");
        else if (locks[stale].answer_kind != Refuse)
          fail("lock outcome", "stale lock granted");
      end
      if (measured != offset)
        fail("window", $sformatf("lock compared at offset %0d, planned %0d", measured, offset));
      if (measured >= -Reach && measured <= Reach) begin
        reached[event_kind][target][measured + Reach][cam]++;
        if (locks[lock_index].answer_kind == Grant) granted[event_kind][target][measured + Reach][cam]++;
        backoffs[event_kind][target][measured + Reach][cam] += backoff_count;
      end

      // A frame admitted in the back-off cycle keeps its admitted mark, so
      // asking for it again is a protocol error (bit 0) and refused. The
      // repeated lock names camera cam alone, because the other camera's
      // mark would refuse it as well.
      if ((event_kind == EventChoice || event_kind == EventNext) && target == TargetOlder
          && locks[lock_index].answer_kind == Grant) begin
        send_now(release_request(1));
        repeat_lock = lock_request("repeated lock", cycle + 2, 1, target_trigger);
        repeat_lock.use_mask = 2'(1 << cam);
        planned.push_back(repeat_lock);
        probes++;
        wait_answers();
        lock_index = find_lock("repeated lock");
        if (lock_index < 0 || locks[lock_index].answer_kind != Refuse || !protocol_error[0])
          fail("admitted mark", $sformatf("repeated lock of frame %0d: %s, protocol_error %03b",
                                          target_trigger, lock_index < 0 ? "not sent"
                                          : kind_name(locks[lock_index].answer_kind), protocol_error));
      end
    end

    // one more frame in each camera while the locks are held, then release
    run_frames(2'b11, race_trigger + 1);
    for (int e = 0; e < 2; e++) if (entry_expected[e]) send_now(release_request(e));
    repeat (4) @(negedge clk);
    rst_n = 1'b0;

    case_error_total += case_errors;
    if (case_errors == 0) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d errors", case_name, case_errors);
    end
  endtask

  // ------------------------------------------------------------------
  // coverage and summary

  function automatic bit reachable(input int event_kind, input int offset);
    // Two locks are taken at least three cycles apart, and the stale lock
    // that causes the back-off is compared in the cycle before it.
    return event_kind != EventBackoff || offset <= -Reach || offset >= 2;
  endfunction

  task automatic report_coverage();
    string line;
    int missing;
    missing = 0;
    $display("race coverage, cases per offset of the lock compare from the writer event (camera 0 + camera 1):");
    line = "  event           lock of ";
    for (int offset = -Reach; offset <= Reach; offset++) line = {line, $sformatf(" %5s", offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset))};
    $display("%s", line);
    for (int event_kind = 0; event_kind < Events; event_kind++) begin
      for (int target = 0; target < Targets; target++) begin
        line = $sformatf("  %-15s %-7s  ", event_name[event_kind], target_name[target]);
        for (int offset = 0; offset < Offsets; offset++) begin
          if (!reachable(event_kind, offset - Reach)) line = {line, "     -"};
          else line = {line, $sformatf(" %5s", $sformatf("%0d+%0d", reached[event_kind][target][offset][0],
                                                         reached[event_kind][target][offset][1]))};
          if (reachable(event_kind, offset - Reach)
              && (reached[event_kind][target][offset][0] == 0 || reached[event_kind][target][offset][1] == 0))
            missing++;
        end
        $display("%s", line);
        line = "                  granted  ";
        for (int offset = 0; offset < Offsets; offset++)
          line = {line, $sformatf(" %5s", $sformatf("%0d+%0d", granted[event_kind][target][offset][0],
                                                    granted[event_kind][target][offset][1]))};
        $display("%s", line);
        line = "                  back-offs";
        for (int offset = 0; offset < Offsets; offset++)
          line = {line, $sformatf(" %5s", $sformatf("%0d+%0d", backoffs[event_kind][target][offset][0],
                                                    backoffs[event_kind][target][offset][1]))};
        $display("%s", line);
      end
    end
    if (missing > 0) begin
      $display("FAIL coverage: %0d reachable offsets not reached on both cameras", missing);
      failed++;
    end else begin
      passed++;
    end
  endtask

  initial begin
    int base;
    base = 100;
    run_case(EventComplete, TargetNewest, 0, 0, base, 1'b1);
    run_case(EventChoice, TargetNewest, 0, 0, base + 8, 1'b1);
    run_case(EventNext, TargetNewest, 0, 0, base + 16, 1'b1);
    base += 24;
    for (int event_kind = 0; event_kind < Events; event_kind++)
      for (int target = 0; target < Targets; target++)
        for (int offset = -Reach; offset <= Reach; offset++)
          for (int cam = 0; cam < 2; cam++) begin
            if (!reachable(event_kind, offset)) continue;
            run_case(event_kind, target, offset, cam, base);
            base += 8;
          end
    report_coverage();
    $display("admitted mark: %0d repeated locks of a frame granted around the choice", probes);
    if (errors != case_error_total) begin
      $display("FAIL %0d errors between cases", errors - case_error_total);
      failed++;
    end
    foreach (check_errors[name]) $display("check %s: %0d errors", name, check_errors[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
