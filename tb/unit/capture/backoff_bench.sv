// One capture writer with a FIFO source, an arbiter port, slot locks that
// land around its slot choice, and the checks of Frame-slot handoff
`timescale 1ns / 1ps

module backoff_bench #(
  parameter logic CAMERA = 1'b0,
  parameter int   SEED = 1
) (
  input logic clk
);

  localparam int First = 32;
  localparam int LineEnd = 33;
  localparam int FrameEnd = 34;

  // lock targets
  localparam int TargetChoice = 0;
  localparam int TargetOther = 1;
  localparam int TargetRefused = 2;
  localparam int Targets = 3;

  localparam int Offsets = 7;
  localparam int Guard = 100000;

  logic rst_n = 1'b0;
  int   cycle = 0;

  // bookkeeping
  string case_name = "";
  int    case_errors = 0;
  int    check_errors [string];
  int    passed = 0;
  int    failed = 0;

  task automatic fail(input string check, input string message);
    case_errors++;
    if (check_errors.exists(check)) check_errors[check]++;
    else check_errors[check] = 1;
    if (check_errors[check] <= 3)
      $display("  error [camera %0d, %s] cycle %0d, %s: %s", CAMERA, case_name, cycle, check, message);
  endtask

  logic [31:0] random_state = 32'h9E37_79B9 ^ 32'(SEED);

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  // device under test
  logic             fifo_valid;
  logic             fifo_ready;
  logic [35:0]      fifo_data;
  logic [9:0]       fifo_level;
  logic [15:0]      trigger_index = '0;
  logic [4:0]       width_units = 5'd2;
  logic [4:0]       height_units = 5'd2;
  logic             cmd_valid;
  logic             cmd_ready;
  logic             cmd_write;
  logic [22:0]      cmd_address;
  logic [6:0]       cmd_length;
  logic             write_valid;
  logic             write_ready;
  logic [31:0]      write_data;
  logic             write_done;
  logic             write_error;
  logic [2:0]       slot_locked;
  logic [2:0]       slot_complete;
  logic [2:0]       slot_filled;
  logic [2:0]       slot_writing;
  logic             newest_valid;
  logic [1:0]       newest_slot;
  logic             previous_valid;
  logic [1:0]       previous_slot;
  logic [2:0][15:0] slot_trigger;
  logic [2:0][4:0]  slot_width;
  logic [2:0][4:0]  slot_height;
  logic             event_valid;
  logic             event_ready;
  logic             event_camera;
  logic [1:0]       event_slot;
  logic             event_discard;
  logic [15:0]      event_trigger;
  logic [4:0]       event_width;
  logic [4:0]       event_height;
  logic [31:0]      discard_count;
  logic             event_overflow;

  lws_capture_writer #(.CAMERA(CAMERA)) u_writer (
    .clk(clk), .rst_n(rst_n), .core_in_reset(1'b0),
    .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
    .fifo_level(fifo_level), .fifo_flush(1'b0),
    .size_valid(1'b1), .trigger_index(trigger_index),
    .width_units(width_units), .height_units(height_units),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
    .cmd_address(cmd_address), .cmd_length(cmd_length),
    .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data),
    .write_done(write_done), .write_error(write_error),
    .slot_locked(slot_locked), .slot_complete(slot_complete), .slot_filled(slot_filled),
    .slot_writing(slot_writing), .newest_valid(newest_valid), .newest_slot(newest_slot),
    .previous_valid(previous_valid), .previous_slot(previous_slot),
    .slot_trigger(slot_trigger), .slot_width(slot_width), .slot_height(slot_height),
    .frame_event_valid(event_valid), .frame_event_ready(event_ready),
    .frame_event_camera(event_camera), .frame_event_slot(event_slot),
    .frame_event_discard(event_discard), .frame_event_trigger(event_trigger),
    .frame_event_width(event_width), .frame_event_height(event_height),
    .discard_count(discard_count), .event_overflow(event_overflow)
  );

  always @(posedge clk) cycle <= cycle + 1;

  // capture FIFO, filled one word a cycle from the frame source
  logic [35:0] fifo_memory [1024];
  int          fifo_head = 0;
  int          fifo_tail = 0;
  logic [35:0] source [$];
  int          source_from = 0;

  assign fifo_valid = fifo_tail != fifo_head;
  assign fifo_data = fifo_memory[fifo_head % 1024];
  assign fifo_level = 10'(fifo_tail - fifo_head);

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 0;
      fifo_tail <= 0;
    end else begin
      if (fifo_valid && fifo_ready) fifo_head <= fifo_head + 1;
      if (source.size() > 0 && cycle + 1 >= source_from && fifo_tail - fifo_head < 512) begin
        fifo_memory[fifo_tail % 1024] <= source.pop_front();
        fifo_tail <= fifo_tail + 1;
      end
    end
  end

  // arbiter port, counting the words of each frame per slot
  int owed_address [$];
  int word_index = 0;
  int done_delay [$];
  int words_written [int];

  function automatic int slot_of(input logic [22:0] address);
    return int'(address[22:19]) - 3 * int'(CAMERA);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      write_ready <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
      owed_address.delete();
      done_delay.delete();
      word_index <= 0;
    end else begin
      write_done <= 1'b0;
      if (cmd_valid) begin
        if (slot_of(cmd_address) < 0 || slot_of(cmd_address) > 2)
          fail("command", $sformatf("address 0x%06x outside the camera's slots", cmd_address));
        else if (slot_locked[slot_of(cmd_address)])
          fail("locked slot written", $sformatf("write command to locked slot %0d", slot_of(cmd_address)));
      end
      if (cmd_valid && cmd_ready) begin
        if (!cmd_write || cmd_length != 7'd16) fail("command", "not a 16-word write");
        owed_address.push_back(int'(cmd_address));
      end
      if (write_ready) begin
        if (!write_valid) begin
          fail("command", "burst waited for data");
        end else begin
          int key;
          if (slot_locked[slot_of(23'(owed_address[0]))])
            fail("locked slot written", $sformatf("data word to locked slot %0d", slot_of(23'(owed_address[0]))));
          key = slot_of(23'(owed_address[0])) * 65536 + int'(write_data[31:16]);
          if (words_written.exists(key)) words_written[key]++;
          else words_written[key] = 1;
          if (word_index == 15) begin
            word_index <= 0;
            void'(owed_address.pop_front());
            done_delay.push_back(random_below(8));
          end else begin
            word_index <= word_index + 1;
          end
        end
      end
      for (int i = 0; i < done_delay.size(); i++) done_delay[i]--;
      if (done_delay.size() > 0 && done_delay[0] <= 0) begin
        void'(done_delay.pop_front());
        write_done <= 1'b1;
      end
      cmd_ready <= random_below(100) < 50;
      write_ready <= owed_address.size() > 0 && random_below(100) < 80;
    end
  end

  // frame events
  typedef struct {
    int slot;
    bit discard;
    int trigger;
    int width;
    int height;
  } frame_event_t;

  frame_event_t events [$];

  always @(posedge clk) begin
    event_ready <= random_below(100) < 70;
    if (rst_n && event_valid && event_ready) begin
      if (event_camera != CAMERA) fail("frame event", "event names the other camera");
      events.push_back('{int'(event_slot), event_discard, int'(event_trigger),
                         int'(event_width), int'(event_height)});
    end
    if (rst_n && event_overflow) fail("frame event", "event overflow");
  end

  // Slot table side of one lock. The compare takes the writer's outputs of
  // the compare cycle, and the named slot shows in slot_locked from the next
  // cycle, which is the early lock view of the table. A refused lock shows
  // it for that one cycle only, and not at all when it was being written.
  int          lock_compare = -1;
  int          lock_slot = 0;
  logic [15:0] lock_trigger;
  logic [4:0]  lock_width;
  logic [4:0]  lock_height;
  int          lock_result = -1;
  bit          release_request = 1'b0;
  logic [15:0] held_trigger [3];
  logic [4:0]  held_width [3];
  logic [4:0]  held_height [3];
  int          lock_age [3];
  int          view_slot = -1;
  int          backoffs = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_locked <= '0;
      view_slot = -1;
    end else begin
      if (view_slot >= 0) begin
        slot_locked[view_slot] <= 1'b0;
        view_slot = -1;
      end

      if (cycle == lock_compare) begin
        bit complete;
        complete = slot_filled[lock_slot] && !slot_writing[lock_slot]
                   && ((newest_valid && int'(newest_slot) == lock_slot)
                       || (previous_valid && int'(previous_slot) == lock_slot));
        if (complete && !slot_locked[lock_slot] && $countones(slot_locked) < 2
            && slot_trigger[lock_slot] == lock_trigger && slot_width[lock_slot] == lock_width
            && slot_height[lock_slot] == lock_height) begin
          slot_locked[lock_slot] <= 1'b1;
          held_trigger[lock_slot] <= lock_trigger;
          held_width[lock_slot] <= lock_width;
          held_height[lock_slot] <= lock_height;
          lock_age[lock_slot] <= 0;
          lock_result = 1;
        end else begin
          lock_result = 0;
          if (!slot_writing[lock_slot] && !slot_locked[lock_slot]) begin
            slot_locked[lock_slot] <= 1'b1;
            held_trigger[lock_slot] <= slot_trigger[lock_slot];
            held_width[lock_slot] <= slot_width[lock_slot];
            held_height[lock_slot] <= slot_height[lock_slot];
            lock_age[lock_slot] <= 0;
            view_slot = lock_slot;
          end
        end
      end

      if (release_request) begin
        slot_locked <= '0;
        release_request = 1'b0;
      end

      // A slot chosen in the compare cycle shows as writing in the first
      // cycle of its lock, and the writer must drop it in that cycle.
      for (int s = 0; s < 3; s++) begin
        if (slot_locked[s]) begin
          lock_age[s] <= lock_age[s] + 1;
          if (!slot_filled[s])
            fail("locked slot complete", $sformatf("slot %0d locked for frame %0d, slot_filled %03b",
                                                   s, held_trigger[s], slot_filled));
          if (slot_trigger[s] != held_trigger[s] || slot_width[s] != held_width[s]
              || slot_height[s] != held_height[s])
            fail("locked slot tags", $sformatf("slot %0d locked for frame %0d (%0d x %0d), tagged %0d (%0d x %0d)",
                                               s, held_trigger[s], held_width[s], held_height[s],
                                               slot_trigger[s], slot_width[s], slot_height[s]));
          if (slot_writing[s]) begin
            if (lock_age[s] == 0) backoffs++;
            else fail("locked slot writing", $sformatf("slot %0d shown as writing in cycle %0d of its lock",
                                                       s, lock_age[s] + 1));
          end
        end
      end
    end
  end

  // first cycle in which the writer shows a slot as writing
  int watch_from = -1;
  int writing_seen = -1;

  always @(posedge clk) begin
    if (rst_n && watch_from >= 0 && cycle >= watch_from && writing_seen < 0 && slot_writing != '0)
      writing_seen = cycle;
  end

  // Reference of the camera's slots from Frame-slot handoff: the newest and
  // older frames, the lock bits, and the frame each slot holds.
  int ref_newest;
  int ref_older;
  bit ref_locked [3];
  int ref_frame [3];
  int ref_width [3];
  int ref_height [3];

  // Choice order: a free slot, then the older frame, then the newest frame,
  // never a locked one. Every slot in allowed may be taken.
  function automatic void reference_choice(output bit allowed [3], output int count);
    bit unlocked_free [3];
    count = 0;
    for (int s = 0; s < 3; s++) begin
      unlocked_free[s] = !ref_locked[s] && s != ref_newest && s != ref_older;
      allowed[s] = 1'b0;
    end
    for (int s = 0; s < 3; s++) if (unlocked_free[s]) begin allowed[s] = 1'b1; count++; end
    if (count == 0 && ref_older >= 0 && !ref_locked[ref_older]) begin
      allowed[ref_older] = 1'b1;
      count = 1;
    end
    if (count == 0 && ref_newest >= 0 && !ref_locked[ref_newest]) begin
      allowed[ref_newest] = 1'b1;
      count = 1;
    end
  endfunction

  task automatic reset_writer();
    @(negedge clk);
    rst_n = 1'b0;
    source.delete();
    events.delete();
    words_written.delete();
    lock_compare = -1;
    lock_result = -1;
    release_request = 1'b0;
    watch_from = -1;
    ref_newest = -1;
    ref_older = -1;
    for (int s = 0; s < 3; s++) begin
      ref_locked[s] = 1'b0;
      ref_frame[s] = -1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // A frame of whole tile lines, its words tagged with the trigger index
  // in the upper half, then the end marker.
  task automatic queue_frame(input int trigger, input int width, input int height, input int start);
    int words_per_line;
    int index;
    logic [35:0] word;
    trigger_index = 16'(trigger);
    width_units = 5'(width);
    height_units = 5'(height);
    words_per_line = 16 * width;
    index = 0;
    for (int line = 0; line < 32 * height; line++) begin
      for (int column = 0; column < words_per_line; column++) begin
        word = {4'b0000, 16'(trigger), 16'(index)};
        word[First] = index == 0;
        word[LineEnd] = column == words_per_line - 1;
        source.push_back(word);
        index++;
      end
    end
    word = '0;
    word[FrameEnd] = 1'b1;
    source.push_back(word);
    source_from = start;
  endtask

  task automatic wait_event(output frame_event_t frame_event, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (events.size() == 0 && waited < Guard) begin
      @(negedge clk);
      waited++;
    end
    if (events.size() == 0) begin
      timed_out = 1'b1;
      fail("time-out", $sformatf("no frame event in %0d cycles", Guard));
    end else begin
      frame_event = events.pop_front();
    end
  endtask

  // The frame's event, slot, words and tags against the reference, which
  // then takes the frame as the newest.
  task automatic check_frame(input string name, input int trigger, input int width, input int height,
                             input bit allowed [3]);
    frame_event_t frame_event;
    bit timed_out;
    int words;
    int total;
    wait_event(frame_event, timed_out);
    if (timed_out) return;
    @(negedge clk);

    if (frame_event.discard || frame_event.trigger != trigger) begin
      fail("frame slot", $sformatf("%s frame %0d: event for frame %0d, discard %0d",
                                   name, trigger, frame_event.trigger, frame_event.discard));
      return;
    end
    if (frame_event.slot > 2 || !allowed[frame_event.slot])
      fail("frame slot", $sformatf("%s frame %0d written to slot %0d, allowed %0d%0d%0d (slot 2 to 0)",
                                   name, trigger, frame_event.slot, allowed[2], allowed[1], allowed[0]));
    if (frame_event.slot > 2) return;

    words = 32 * height * 16 * width;
    total = 0;
    foreach (words_written[key]) if (key % 65536 == trigger) total += words_written[key];
    if (!words_written.exists(frame_event.slot * 65536 + trigger)
        || words_written[frame_event.slot * 65536 + trigger] != words || total != words)
      fail("frame data", $sformatf("%s frame %0d: %0d of %0d words in slot %0d, %0d in all",
                                   name, trigger,
                                   words_written.exists(frame_event.slot * 65536 + trigger)
                                     ? words_written[frame_event.slot * 65536 + trigger] : 0,
                                   words, frame_event.slot, total));
    if (frame_event.width != width || frame_event.height != height
        || slot_trigger[frame_event.slot] != 16'(trigger) || slot_width[frame_event.slot] != 5'(width)
        || slot_height[frame_event.slot] != 5'(height))
      fail("frame data", $sformatf("%s frame %0d: slot %0d tagged %0d (%0d x %0d), event size %0d x %0d",
                                   name, trigger, frame_event.slot, slot_trigger[frame_event.slot],
                                   slot_width[frame_event.slot], slot_height[frame_event.slot],
                                   frame_event.width, frame_event.height));

    if (ref_older == frame_event.slot) ref_older = -1;
    if (ref_newest == frame_event.slot) ref_newest = -1;
    ref_older = ref_newest;
    ref_newest = frame_event.slot;
    ref_frame[frame_event.slot] = trigger;
    ref_width[frame_event.slot] = width;
    ref_height[frame_event.slot] = height;

    if (!newest_valid || int'(newest_slot) != ref_newest
        || previous_valid != (ref_older >= 0) || (ref_older >= 0 && int'(previous_slot) != ref_older))
      fail("newest and older", $sformatf("%s frame %0d: newest %0d/%0d, older %0d/%0d, expected %0d, %0d",
                                         name, trigger, newest_valid, newest_slot, previous_valid,
                                         previous_slot, ref_newest, ref_older));
  endtask

  task automatic run_frame(input string name, input int trigger, input int width, input int height);
    bit allowed [3];
    int count;
    reference_choice(allowed, count);
    queue_frame(trigger, width, height, cycle + 2);
    check_frame(name, trigger, width, height, allowed);
  endtask

  // One lock through the table side, decided in cycle compare. A stale
  // request names a frame that the slot no longer holds.
  task automatic request_lock(input int slot, input int compare, input bit stale);
    lock_slot = slot;
    lock_trigger = 16'(ref_frame[slot]) ^ (stale ? 16'h8000 : 16'h0000);
    lock_width = 5'(ref_width[slot]);
    lock_height = 5'(ref_height[slot]);
    lock_result = -1;
    lock_compare = compare;
  endtask

  // coverage per lock target and offset of the choice from the compare
  int reached [Targets][Offsets];
  int granted [Targets][Offsets];
  int backed_off [Targets][Offsets];
  string target_name [Targets] = '{"first choice", "other slot", "first choice, refused"};

  // Setup variants 0 to 5 leave one slot locked by an earlier pair, the
  // older frame in a second and the newest frame in the third, in all six
  // arrangements. The writer's first choice is then the older frame.
  task automatic run_case(input int variant, input int target, input int offset, input int trigger_base);
    int  trigger;
    int  locked_slot;
    int  older_slot;
    int  newest_slot_before;
    int  target_slot;
    int  start;
    int  choice;
    int  discards_before;
    int  backoffs_before;
    bit  expect_granted;
    bit  allowed [3];
    int  count;

    case_name = $sformatf("setup %0d, lock of the %s, offset %0d", variant, target_name[target], offset);
    case_errors = 0;
    trigger = trigger_base;
    reset_writer();

    // setup
    for (int i = 0; i < variant % 3 + 2; i++) run_frame("setup", trigger++, 2, 2);
    request_lock(ref_older, cycle + 2, 1'b0);
    repeat (4) @(negedge clk);
    if (lock_result != 1) fail("setup", $sformatf("lock of the older slot %0d refused", ref_older));
    else ref_locked[ref_older] = 1'b1;
    for (int i = 0; i <= variant / 3; i++) run_frame("setup", trigger++, 2, 2);
    locked_slot = -1;
    for (int s = 0; s < 3; s++) if (ref_locked[s]) locked_slot = s;
    older_slot = ref_older;
    newest_slot_before = ref_newest;
    if (locked_slot < 0 || older_slot < 0 || newest_slot_before < 0 || ref_locked[older_slot]
        || ref_locked[newest_slot_before] || older_slot == newest_slot_before) begin
      fail("setup", $sformatf("locked %0d, older %0d, newest %0d", locked_slot, older_slot, newest_slot_before));
      failed++;
      return;
    end
    case_name = $sformatf("%s, slots locked %0d older %0d newest %0d", case_name,
                          locked_slot, older_slot, newest_slot_before);

    // Race frame. The first word reaches the idle writer in cycle start, so
    // the writer chooses in that cycle, and the compare is placed offset
    // cycles before it.
    target_slot = target == TargetOther ? newest_slot_before : older_slot;
    discards_before = int'(discard_count);
    backoffs_before = backoffs;
    start = cycle + 8;
    request_lock(target_slot, start - offset, target == TargetRefused);
    writing_seen = -1;
    watch_from = start - 4;
    queue_frame(trigger, 3, 2, start);

    // A choice before the compare leaves the first choice writing, so its
    // lock is refused. From the compare on it is granted, and the frame goes
    // to the newest slot. The one-cycle view of a stale lock sends the
    // writer to the newest slot only when it falls on the choice itself
    // (offset 1). At offset 0 the writer backs off and takes the older
    // slot again.
    expect_granted = target == TargetOther || (target == TargetChoice && offset >= 0);
    for (int s = 0; s < 3; s++) allowed[s] = 1'b0;
    if ((target == TargetChoice && offset >= 0) || (target == TargetRefused && offset == 1))
      allowed[newest_slot_before] = 1'b1;
    else
      allowed[older_slot] = 1'b1;

    while (lock_result < 0 && cycle < start + 8) @(negedge clk);
    if (lock_result != int'(expect_granted))
      fail("lock outcome", $sformatf("lock of slot %0d %s, expected %s", target_slot,
                                     lock_result == 1 ? "granted" : lock_result == 0 ? "refused" : "not decided",
                                     expect_granted ? "granted" : "refused"));
    if (lock_result == 1) ref_locked[target_slot] = 1'b1;
    check_frame("race", trigger, 3, 2, allowed);

    choice = writing_seen - 1;
    if (writing_seen < 0 || choice != start)
      fail("window", $sformatf("writer chose in cycle %0d, expected %0d (compare %0d)", choice, start,
                               start - offset));
    else reached[target][offset + 3]++;
    if (lock_result == 1) granted[target][offset + 3]++;
    backed_off[target][offset + 3] += backoffs - backoffs_before;
    if ((backoffs != backoffs_before) != (target != TargetOther && offset == 0))
      fail("window", $sformatf("%0d back-offs seen", backoffs - backoffs_before));
    trigger++;

    // One more frame while the locks are held.
    reference_choice(allowed, count);
    if (count != 1) fail("setup", $sformatf("%0d slots open to the next frame", count));
    queue_frame(trigger, 2, 2, cycle + 2);
    check_frame("next", trigger, 2, 2, allowed);
    if (int'(discard_count) != discards_before)
      fail("discard", $sformatf("discard count moved by %0d", int'(discard_count) - discards_before));

    // release
    release_request = 1'b1;
    repeat (3) @(negedge clk);

    if (case_errors == 0) passed++;
    else failed++;
  endtask

  task automatic sweep();
    int trigger_base;
    trigger_base = 100 + 1000 * int'(CAMERA);
    for (int variant = 0; variant < 6; variant++)
      for (int target = 0; target < Targets; target++)
        for (int offset = -3; offset <= 3; offset++) begin
          run_case(variant, target, offset, trigger_base);
          trigger_base += 8;
        end
  endtask

endmodule
