// Directed tests of the frame scheduler, included by tb_scheduler

  // pairs that are ready but neither admitted nor dropped at the end
  function automatic int waiting_pairs();
    return int'(dut.pair_ready);
  endfunction

  task automatic memory_reset(int cycles);
    domain_in_reset[0] = 1'b1;
    fail_reads();
    reset_memory_side();
    event_queue.delete();
    // requests in flight complete with the error flag
    foreach (response_queue[i]) begin
      response_queue[i].error = 1'b1;
      if (response_queue[i].kind == 2'd0) response_queue[i].kind = 2'd1;
      response_queue[i].due = cycle;
    end
    read_done = '0;
    if (slot_rsp_valid) begin
      slot_rsp_error = 1'b1;
      if (slot_rsp_kind == 2'd0) slot_rsp_kind = 2'd1;
    end
    run_cycles(cycles);
    domain_in_reset[0] = 1'b0;
  endtask

  task automatic quiet_reset(int bit_index, int cycles);
    domain_in_reset[bit_index] = 1'b1;
    if (bit_index == 1) fail_reads();
    if (bit_index == 2 || bit_index == 3) begin
      pixel_reset[bit_index - 2] = 1'b1;
      abort_writer(bit_index - 2);
    end
    run_cycles(cycles);
    domain_in_reset[bit_index] = 1'b0;
    pixel_reset = '0;
  endtask

  task automatic test_steady();
    start_test("steady pairs");
    run_cycles(40 * 20_000);
    drain(200_000);
    if (aborted_count != 0) error("aborted pairs without an error");
    if (loss_count[0] + loss_count[1] != 0) error("camera loss without a stopped clock");
    finish_test(30);
  endtask

  // Short frames, no start interval and matching as the bottleneck: the next
  // descriptor phase wants the sets of the pairing still running.
  task automatic test_zero_interval();
    start_test("zero start interval, short frames");
    frame_period = 4_000;
    frame_length = 1_000;
    replay_length = 800;
    describe_min = 100;
    describe_span = 300;
    match_length = 3_000;
    control_descriptors = 1'b1;
    run_cycles(400_000);
    drain(200_000);
    finish_test(30);
  endtask

  task automatic test_host_stall();
    start_test("host stall holds the descriptor readout");
    control_descriptors = 1'b1;
    run_cycles(100_000);
    host_stall = 150_000;
    run_cycles(300_000);
    host_stall = 0;
    run_cycles(100_000);
    drain(600_000);
    $display("     samplers waited %0d cycles for sets held by the readout reason alone", readout_alone_wait);
    if (dropped_count == 0) error("no pair was dropped while the host stalled");
    finish_test(10);
  endtask

  task automatic test_drops();
    start_test("drop counting");
    start_interval = 50_000;
    run_cycles(600_000);
    control_run = 1'b0;
    run_cycles(100_000);
    drain(200_000);
    if (admitted_count + dropped_count + waiting_pairs() != pairs_complete)
      error($sformatf("%0d admitted, %0d dropped, %0d waiting of %0d complete pairs", admitted_count,
                      dropped_count, waiting_pairs(), pairs_complete));
    if (dropped_count < 10) error("too few drops for the start interval");
    finish_test(8);
  endtask

  task automatic test_registers();
    start_test("register changes between pairs");
    pair_window = 215;
    for (int step = 0; step < 30; step++) begin
      run_cycles(int'($urandom_range(30_000, 5_000)));
      @(negedge clk);
      ratio_q8 = 8'($urandom);
      min_score = 27'($urandom);
      control_descriptors = 1'($urandom);
      if (step == 12) pair_window = 400_000;
      if (step == 20) begin
        size_w = '{5'd6, 5'd6};
        size_h = '{5'd3, 5'd3};
      end
    end
    drain(300_000);
    if (window_count == 0) error("no pair was flagged outside the window");
    finish_test(20);
  endtask

  task automatic test_loss(int camera, int pairs);
    string side = camera == 0 ? "left" : "right";
    string plural = pairs == 1 ? "" : "s";
    start_test($sformatf("%s camera lost for %0d pair%s", side, pairs, plural));
    // S10: the clock stops while the reads of a pair run
    run_cycles(8 * 20_000 + (pairs == 1 ? 4_000 : 7_000));
    camera_on[camera] = 1'b0;
    run_cycles(pairs * 20_000);
    @(negedge clk);
    camera_on[camera] = 1'b1;
    run_cycles(8 * 20_000);
    drain(200_000);
    if (loss_count[camera] != 1 || loss_count[1 - camera] != 0) error("loss count");
    if (records_single < pairs - 1 || records_single > pairs + 1)
      error($sformatf("%0d single-camera records", records_single));
    if (!camera_joined[camera]) error("camera did not rejoin");
    finish_test(14);
  endtask

  task automatic test_core_reset();
    start_test("core reset in mid-traffic");
    control_descriptors = 1'b1;
    run_cycles(10 * 20_000 + 5_000);
    core_reset(16);
    // a frame event offered in the first cycle after the reset
    if (newest_slot[0] >= 0)
      event_queue.push_back('{camera: 1'b0, slot: 2'(newest_slot[0]), discard: 1'b0,
                              trigger: 16'(slot_frame[0][newest_slot[0]] >> 1), width: size_w[0],
                              height: size_h[0]});
    run_cycles(2);
    if (event_queue.size() != 0) error("frame event after the reset was not taken");
    run_cycles(10 * 20_000);
    drain(200_000);
    finish_test(6);
  endtask

  // wait until a pair is replaying (0) or a sampler is working (1)
  task automatic wait_for_phase(int phase);
    @(posedge clk);
    if (phase == 0) while (!(replay_started != 2'b00 && replay_requested != 2'b00)) @(posedge clk);
    else while (!(sampling != 2'b00 && patch_drain == 2'b00)) @(posedge clk);
    run_cycles(20);
  endtask

  task automatic test_memory_reset(int phase);
    string stage = phase == 0 ? "replay" : "descriptor phase";
    start_test({"memory reset in mid-traffic, ", stage});
    control_descriptors = 1'b1;
    run_cycles(8 * 20_000);
    wait_for_phase(phase);
    memory_reset(20);
    run_cycles(10 * 20_000);
    drain(200_000);
    if (aborted_count == 0) error("no pair was aborted");
    finish_test(8);
  endtask

  task automatic test_read_reset(int phase);
    string stage = phase == 0 ? "replay" : "descriptor phase";
    start_test({"read-capture reset in mid-traffic, ", stage});
    run_cycles(8 * 20_000);
    wait_for_phase(phase);
    quiet_reset(1, 20);
    run_cycles(10 * 20_000);
    drain(200_000);
    if (aborted_count == 0) error("no pair was aborted");
    finish_test(8);
  endtask

  task automatic test_quiet_reset(int bit_index, string name);
    start_test($sformatf("%s reset in mid-traffic", name));
    run_cycles(8 * 20_000 + 3_100);
    quiet_reset(bit_index, 24);
    run_cycles(8 * 20_000);
    drain(200_000);
    if (loss_count[0] + loss_count[1] != 0) error("a short pixel reset was taken as a loss");
    if (aborted_count != 0) error("aborted pairs");
    finish_test(12);
  endtask

  // Slots stay locked through long descriptor phases, so the writer reuses
  // the newest complete slot and the lock that follows is refused.
  task automatic test_refused_lock();
    start_test("S3, S4 and S16, lock refused after the writer reused the newest slot");
    describe_min = 30_000;
    describe_span = 10_000;
    run_cycles(600_000);
    drain(400_000);
    if (dropped_count == 0) error("no drop");
    finish_test(6);
  endtask

  task automatic test_timestamps(real ppm);
    start_test($sformatf("timestamps at %0.0f ppm, 10 Hz sync", ppm));
    half_period = 10.0 * (1.0 + ppm * 1e-6);
    frame_period = 833_333;
    frame_length = 20_000;
    replay_length = 20_000;
    sync_interval_ns = 100e6;
    sync_phase_ns = 3e6;
    worst_timestamp_error = 0.0;
    worst_raw_error = 0.0;
    timestamps_checked = 0;
    sync_time.delete();
    sync_edges = 0;
    sync_start_ns = $realtime;
    sync_enable = 1'b1;
    run_cycles(10_700_000);
    sync_enable = 1'b0;
    drain(400_000);
    $display("     %0d timestamps, worst error %0.0f ns rescaled, %0.0f ns raw", timestamps_checked,
             worst_timestamp_error, worst_raw_error);
    if (timestamps_checked < 10) error("too few timestamps checked");
    if (worst_timestamp_error >= 1000.0) error("timestamp error of 1 us or more");
    finish_test(10);
  endtask

  // Frame-slot handoff S1: a right-only pair loses its locks between replay
  // and the descriptor phase.
  task automatic test_scenario_s1();
    int admitted_before, records_before;
    start_test("S1, memory reset between replay and patch reads");
    merge_length = 3_000;
    run_cycles(3 * 20_000);
    camera_on[0] = 1'b0;
    wait (camera_lost[0]);
    // wait for the next right-only admission and the end of its replay
    admitted_before = admitted_count;
    wait (admitted_count > admitted_before);
    wait (score_frame_done[1]);
    run_cycles(10);
    if (sampling != 2'b00 || set_request != 2'b00) error("descriptor phase already started");
    records_before = records;
    memory_reset(20);
    run_cycles(5);
    if (dut.newest_valid != 2'b00) error("newest table not cleared by the memory reset");
    camera_on[0] = 1'b1;
    run_cycles(8 * 20_000);
    drain(200_000);
    if (aborted_count != 1) error($sformatf("%0d aborted pairs", aborted_count));
    if (drained_grants == 0) error("the aborted pair's sampler was not drained");
    if (records <= records_before + 3) error("pairs after the reset were not admitted normally");
    finish_test(6);
  endtask

  // Frame-slot handoff S2: memory reset during replay.
  task automatic test_scenario_s2();
    int admitted_before;
    start_test("S2, memory reset during replay");
    run_cycles(3 * 20_000);
    admitted_before = admitted_count;
    wait (admitted_count > admitted_before);
    run_cycles(500);
    if (!score_busy[0]) error("replay is not running");
    memory_reset(20);
    run_cycles(5);
    if (dut.newest_valid != 2'b00) error("newest table not cleared by the memory reset");
    if (aborted_count != 1) error("the pair was not failed at once");
    run_cycles(6 * 20_000);
    drain(200_000);
    finish_test(5);
  endtask

  // memory reset with a lock request or a read in the bridge
  task automatic test_reset_at_request(int kind);
    string request = kind == 0 ? "lock" : "read";
    start_test($sformatf("memory reset with a %s in flight", request));
    run_cycles(4 * 20_000);
    @(posedge clk);
    while (!(slot_req_valid && slot_req_ready && slot_req_kind == 2'(kind))) @(posedge clk);
    @(negedge clk);
    memory_reset(20);
    run_cycles(8 * 20_000);
    drain(200_000);
    // S8: a pair whose patches had all arrived still produces its record
    if (kind == 1 && aborted_count != 0) error("a pair with all its patches was aborted");
    finish_test(6);
  endtask

  // With lists freed by the samplers alone, only the readout reason keeps a
  // stalled record's sets from the samplers.
  task automatic test_host_stall_free_lists();
    start_test("host stall, lists freed by the samplers");
    lists_by_sampler = 1'b1;
    control_descriptors = 1'b1;
    run_cycles(100_000);
    host_stall = 150_000;
    run_cycles(300_000);
    host_stall = 0;
    run_cycles(100_000);
    drain(600_000);
    $display("     samplers waited %0d cycles for sets held by the readout reason alone", readout_alone_wait);
    if (readout_alone_wait == 0) error("no sampler waited for a set held by the readout reason alone");
    finish_test(10);
  endtask

  // Frame-slot handoff S6: the left event of the next trigger arrives while a
  // ready pair is admitted, in its select cycle and then, for a second pair,
  // in its issue cycle. The event must be held off in both cycles, the lock
  // must name the selected pair, that pair must be admitted or counted once,
  // and the new left frame must still pair with its right frame afterwards.
  task automatic event_during_admission(int issue_cycle);
    int trigger_n, drops_before;
    string where;
    where = issue_cycle ? "issue" : "select";
    control_run = 1'b0;
    while (!dut.pair_ready) run_cycles(1);
    trigger_n = int'(dut.newest_trigger[0]);
    events_held = 1'b1;
    while (!(event_queue.size() != 0 && event_queue[0].camera == 1'b0)) run_cycles(1);
    drops_before = dropped_count;
    control_run = 1'b1;
    #1;
    if (!dut.do_select) error("the pair was not selected when run was set");
    if (issue_cycle) begin
      if (frame_event_ready) error("frame_event_ready high in the select cycle");
      run_cycles(1);
    end
    frame_event_valid = 1'b1;
    {frame_event_camera, frame_event_slot, frame_event_discard, frame_event_trigger,
     frame_event_width, frame_event_height} = event_queue[0];
    #1;
    if (frame_event_ready) error($sformatf("frame_event_ready high in the %s cycle", where));
    while (!(slot_req_valid && slot_req_kind == 2'd0)) run_cycles(1);
    if (int'(slot_req_trigger) != trigger_n)
      error($sformatf("lock for trigger %0d, not for the selected pair of trigger %0d", slot_req_trigger,
                      trigger_n));
    run_cycles(60);
    // The memory side may have freed the selected left slot when the newer
    // frame completed, and then refuses the lock. Either way the selected pair
    // is admitted or counted once.
    if (dropped_count - drops_before != (frames_admitted.exists(2 * trigger_n) ? 0 : 1))
      error($sformatf("%0d drops counted for the selected pair, which was %0s", dropped_count - drops_before,
                      frames_admitted.exists(2 * trigger_n) ? string'("admitted") : string'("refused")));
    events_held = 1'b0;
    run_cycles(3 * 20_000);
    if (!frames_admitted.exists(2 * (trigger_n + 1)))
      error($sformatf("the left frame of trigger %0d, offered in the %s cycle, was never admitted", trigger_n + 1,
                      where));
  endtask

  task automatic test_scenario_s6();
    start_test("S6, frame event during admission");
    run_cycles(4 * 20_000);
    event_during_admission(0);
    event_during_admission(1);
    run_cycles(2 * 20_000);
    drain(200_000);
    if (admitted_count + dropped_count + waiting_pairs() != pairs_complete)
      error($sformatf("%0d admitted, %0d dropped, %0d waiting of %0d complete pairs", admitted_count,
                      dropped_count, waiting_pairs(), pairs_complete));
    finish_test(6);
  endtask

  // Frame-slot handoff S13 and S14: right-only pairs from the first pair on,
  // with a slow matcher.
  task automatic test_scenario_s13();
    start_test("S13 and S14, right-only pairs with a slow matcher");
    camera_on[0] = 1'b0;
    match_length = 25_000;
    run_cycles(8 * 20_000);
    drain(300_000);
    if (records_single != records) error("a record with the left camera");
    if (first_runs != 3'b000) error("the first record ran a pairing");
    finish_test(4);
  endtask

  // admissions and locks seen by the interleaved-frames test
  longint admission_cycles [$];
  int     older_locks;

  always @(posedge clk) begin
    if (rst_n && pair_admitted) admission_cycles.push_back(cycle);
    if (rst_n && slot_req_valid && slot_req_ready && slot_req_kind == 2'd0 && slot_req_use[0] &&
        newest_slot[0] >= 0 && int'(slot_req_trigger) < (slot_frame[0][newest_slot[0]] >> 1))
      older_locks++;
  end

  // The left camera completes its frame of trigger n+1 before the right
  // camera completes its frame of trigger n. The pair of trigger n must stay
  // admissible until the pair of trigger n+1 is complete, so every admission
  // comes about one start interval after the one before.
  // With a delay difference above the blanking time, a pair that holds the
  // third left slot makes the writer reuse the older left frame, and the pair
  // it belonged to must then be counted once.
  task automatic interleaved_phase(int right_delay, logic check_intervals);
    longint longest;
    admission_cycles.delete();
    older_locks = 0;
    exposure = '{100, right_delay};
    run_cycles(40 * 6_000);
    longest = 0;
    for (int i = 4; i < admission_cycles.size(); i++)
      if (admission_cycles[i] - admission_cycles[i - 1] > longest)
        longest = admission_cycles[i] - admission_cycles[i - 1];
    $display("     right delay %0d: %0d admissions, %0d with the older left frame, longest interval %0d",
             right_delay, admission_cycles.size(), older_locks, longest);
    if (admission_cycles.size() < 20) error($sformatf("%0d admissions", admission_cycles.size()));
    if (check_intervals) begin
      if (longest > longint'(start_interval) + 100)
        error($sformatf("admission interval of %0d cycles against a start interval of %0d", longest,
                        start_interval));
      if (older_locks == 0) error("no pair was admitted with the older left frame");
    end
  endtask

  task automatic test_interleaved();
    start_test("interleaved frames from different trigger delays");
    // The start interval is 100 cycles above 1.5 frame periods, so that the
    // admissions drift through the gap in which only the older left frame
    // pairs. Admissions spaced by exactly the start interval keep their
    // phase to the frames and can miss the gap on every pair.
    frame_period = 6_000;
    start_interval = 9_100;
    interleaved_phase(2_500, 1'b1);
    interleaved_phase(3_500, 1'b0);
    control_run = 1'b0;
    run_cycles(20_000);
    drain(200_000);
    if (admitted_count + dropped_count + waiting_pairs() != pairs_complete)
      error($sformatf("%0d admitted, %0d dropped, %0d waiting of %0d complete pairs", admitted_count,
                      dropped_count, waiting_pairs(), pairs_complete));
    finish_test(40);
  endtask

  // Selects of admitted pairs, and each refused lock with its select
  longint admitted_selects [$];
  longint refused_selects [$];
  longint refused_answers [$];
  longint select_cycle = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.do_select) select_cycle = cycle;
      if (pair_admitted) admitted_selects.push_back(select_cycle);
      if (slot_rsp_valid && slot_rsp_ready && slot_rsp_kind == 2'd1) begin
        refused_selects.push_back(select_cycle);
        refused_answers.push_back(cycle);
      end
    end
  end

  // The start interval runs from the select of the last admitted pair. A
  // grant held back must not move the next select, and a refused lock must
  // not start the interval again. Frames come every 6,000 cycles, so a
  // complete pair waits whenever the 15,000-cycle interval runs out.
  task automatic select_spacing(string phase, int from);
    for (int i = from + 1; i < admitted_selects.size(); i++)
      if (admitted_selects[i] - admitted_selects[i - 1] != longint'(start_interval))
        error($sformatf("%s: select %0d cycles after the select of the admitted pair before", phase,
                        admitted_selects[i] - admitted_selects[i - 1]));
  endtask

  task automatic test_interval_from_select();
    int from;
    start_test("start interval counted from the select");
    frame_period = 6_000;
    start_interval = 15_000;
    admitted_selects.delete();
    refused_selects.delete();
    refused_answers.delete();

    // grants after 4 cycles, then after 60
    lock_delay = 4;
    run_cycles(40_000);
    from = admitted_selects.size();
    run_cycles(5 * 15_000);
    select_spacing("grant after 4 cycles", from);
    lock_delay = 60;
    run_cycles(15_000);
    from = admitted_selects.size();
    run_cycles(5 * 15_000);
    select_spacing("grant after 60 cycles", from);
    if (admitted_selects.size() < 10) error($sformatf("%0d admissions", admitted_selects.size()));

    // one lock refused: the next select follows with the next complete pair,
    // well inside a start interval of the refused select
    from = admitted_selects.size();
    locks_to_refuse = 1;
    run_cycles(3 * 15_000);
    if (refused_selects.size() != 1) begin
      error($sformatf("%0d refused locks", refused_selects.size()));
    end else begin
      longint next_select;
      next_select = -1;
      for (int i = from; i < admitted_selects.size(); i++)
        if (admitted_selects[i] > refused_selects[0] && next_select < 0) next_select = admitted_selects[i];
      $display("     refused select at %0d, answer at %0d, next admitted select at %0d, previous at %0d",
               refused_selects[0], refused_answers[0], next_select, admitted_selects[from - 1]);
      if (refused_selects[0] - admitted_selects[from - 1] != longint'(start_interval))
        error($sformatf("refused select %0d cycles after the admitted one before",
                        refused_selects[0] - admitted_selects[from - 1]));
      if (next_select < 0 || next_select - refused_selects[0] >= longint'(start_interval))
        error($sformatf("next admitted select %0d cycles after the refused one", next_select - refused_selects[0]));
    end
    drain(200_000);
    finish_test(10);
  endtask

  // wait for the n-th admission since the last reset
  task automatic await_admission(int n, int limit);
    for (int waited = 0; admitted_count < n && waited < limit; waited++) @(negedge clk);
    if (admitted_count < n) error($sformatf("%0d admissions after %0d cycles, %0d expected", admitted_count,
                                            limit, n));
  endtask

  // wait until both cameras replay the frames of a trigger
  task automatic await_replay(int trigger_n);
    for (int waited = 0; waited < 200; waited++) begin
      if (replay_started == 2'b11 && replay_requested == 2'b11 && replay_frame[0] == 2 * trigger_n &&
          replay_frame[1] == 2 * trigger_n + 1)
        return;
      @(negedge clk);
    end
    error($sformatf("the pair of trigger %0d is not replayed", trigger_n));
  endtask

  function automatic logic recorded(int trigger_n);
    foreach (record_triggers[i]) if (record_triggers[i] == trigger_n) return 1'b1;
    return 1'b0;
  endfunction

  // 128 x 64 frames, whose replay takes 8,192 cycles, with admissions paced
  // by the replay
  task automatic small_frames(int period);
    frame_period = period;
    start_interval = period;
    size_w = '{5'd2, 5'd2};
    size_h = '{5'd2, 5'd2};
    replay_length = 8_192;
    describe_span = 0;
  endtask

  // Pair 2 replays while pair 1 reads its patches. Pair 2's replay ends with
  // the error word after 85 words, and a patch error word of pair 1 follows
  // some cycles later, so the older pair is aborted after the younger one.
  task automatic younger_then_older_abort(int spacing, logic [1:0] patch_cameras, logic read_capture);
    int older, younger, records_before;
    small_frames(7_500);
    describe_min = 4_000;
    await_admission(3, 60_000);
    if (admitted_triggers.size() < 3) return;
    older = admitted_triggers[1];
    younger = admitted_triggers[2];
    await_replay(younger);
    repeat (4 * 85) @(negedge clk);
    for (int c = 0; c < 2; c++)
      if (patch_cameras[c] && !(sampling[c] && sample_frame[c] == c + 2 * older && !patch_drain[c]))
        error($sformatf("camera %0d does not read the patches of the older pair", c));
    records_before = records;

    // A read-capture reset is held for 16 cycles. The patch error word can
    // come after it, behind patch words already in the FIFO.
    replay_error <= 2'b11;
    if (read_capture) domain_in_reset[1] = 1'b1;
    for (int k = 0; k <= spacing || (read_capture && k <= 16); k++) begin
      if (k == spacing) patch_error <= patch_cameras;
      if (k == 16) domain_in_reset[1] = 1'b0;
      @(negedge clk);
    end

    run_cycles(8 * 7_500);
    if (records < records_before + 3)
      error($sformatf("%0d records in the eight frame periods after the aborts", records - records_before));
    drain(300_000);
    if (aborted_count != 2) error($sformatf("%0d pairs aborted, 2 expected", aborted_count));
    if (recorded(older) || recorded(younger)) error("a record of an aborted pair");
  endtask

  task automatic test_older_abort_after_younger();
    start_test("older pair aborted 1 and 13 cycles after a younger one");
    younger_then_older_abort(1, 2'b01, 1'b0);
    core_reset(4);
    younger_then_older_abort(13, 2'b01, 1'b0);
    finish_test(4);
  endtask

  task automatic test_read_capture_staggered_errors();
    start_test("read-capture reset, older pair's patch error 24 cycles after the younger pair's replay error");
    younger_then_older_abort(24, 2'b11, 1'b1);
    finish_test(4);
  endtask

  // A read-capture reset ends a replay with the error word after the score
  // pipelines' frame_done. At 128 x 64, frame_done follows the step that
  // takes pixel (127, 50), and 1,662 steps of the frame remain after it.
  task automatic test_late_replay_error();
    int percents [4] = '{85, 90, 95, 99};
    int hit [4];
    start_test("replay error word in the rows after the last candidate row");
    size_w = '{5'd2, 5'd2};
    size_h = '{5'd2, 5'd2};
    replay_length = 6_530;
    replay_tail = 1_662;
    foreach (percents[i]) begin
      int aborted_before;
      longint due;
      await_admission(admitted_count + 1, 40_000);
      if (admitted_triggers.size() == 0) break;
      hit[i] = admitted_triggers[$];
      await_replay(hit[i]);
      due = (replay_request[0] > replay_request[1] ? replay_request[0] : replay_request[1]) +
            longint'(4 * (2_048 * percents[i] / 100));
      while (cycle < due) @(negedge clk);
      if (replay_started != 2'b00 || replay_last[0] < 0 || replay_last[1] < 0)
        error($sformatf("the error word at %0d%% of the words is not between frame_done and the last word",
                        percents[i]));
      aborted_before = aborted_count;
      replay_error <= 2'b11;
      run_cycles(200);
      if (aborted_count != aborted_before + 1)
        error($sformatf("error word at %0d%% of the words: %0d pairs aborted", percents[i], aborted_count - aborted_before));
    end

    // the pairs after the aborts
    run_cycles(5 * 20_000);
    drain(200_000);
    foreach (hit[i]) if (recorded(hit[i])) error($sformatf("a record of the aborted pair of trigger %0d", hit[i]));
    finish_test(3);
  endtask

  // Every patch word of pair 0 has arrived, and its samplers take 190 more
  // cycles to desc_done. Pair 1 has replayed and waits for the samplers. A
  // memory reset before pair 0's read request must abort pair 1 alone.
  task automatic reset_after_last_patch(int offset);
    int first, second;
    longint last_word;
    small_frames(7_500);
    describe_min = 8_800;
    patch_tail = 190;
    control_descriptors = 1'b1;
    await_admission(2, 40_000);
    if (admitted_triggers.size() < 2) return;
    first = admitted_triggers[0];
    second = admitted_triggers[1];
    for (int waited = 0; waited < 40_000 && !(sampling == 2'b11 && sample_frame[0] == 2 * first &&
                                              sample_frame[1] == 2 * first + 1); waited++)
      @(negedge clk);
    last_word = (sample_end[0] > sample_end[1] ? sample_end[0] : sample_end[1]) - longint'(patch_tail);
    while (cycle < last_word + longint'(offset)) @(negedge clk);
    if (reads_taken != 0 || slot_req_valid && slot_req_kind == 2'd1)
      error("pair 0 has sent its read before the reset");
    if (admitted_count != 2) error($sformatf("%0d pairs admitted at the reset, 2 expected", admitted_count));
    for (int c = 0; c < 2; c++)
      if (sampling[c] && sample_frame[c] == c + 2 * second) error("pair 1 reads its patches at the reset");
    memory_reset(20);
    run_cycles(6 * 7_500);
    drain(300_000);
    if (!recorded(first))
      error($sformatf("reset %0d cycles after the last patch word: no record of pair 0", offset));
    if (recorded(second)) error("a record of pair 1");
    if (aborted_count != 1) error($sformatf("reset %0d cycles after the last patch word: %0d pairs aborted",
                                            offset, aborted_count));
  endtask

  task automatic test_reset_after_last_patch();
    int offsets [4] = '{1, 64, 128, 189};
    start_test("memory reset between a pair's last patch word and its read, 1 to 189 cycles");
    foreach (offsets[i]) begin
      if (i > 0) core_reset(4);
      reset_after_last_patch(offsets[i]);
    end
    finish_test(4);
  endtask

  // both frames of a trigger give no candidate
  function automatic void mark_empty(int trigger_n);
    empty_frame[2 * trigger_n] = 1'b1;
    empty_frame[2 * trigger_n + 1] = 1'b1;
  endfunction

  // Pair 0 has every patch word in and its samplers take 190 more cycles to
  // desc_done. Pair 1 has replayed and waits for the samplers, with lists
  // that are empty or not. A memory reset before pair 0's read request must
  // spare an empty pair 1 and abort one with keypoints.
  task automatic empty_list_waiting(int offset, logic empty);
    int first, second;
    longint last_word;
    small_frames(7_500);
    describe_min = 8_800;
    patch_tail = 190;
    control_descriptors = 1'b1;
    await_admission(2, 40_000);
    if (admitted_triggers.size() < 2) return;
    first = admitted_triggers[0];
    second = admitted_triggers[1];
    if (empty) mark_empty(second);
    for (int waited = 0; waited < 40_000 && !(sampling == 2'b11 && sample_frame[0] == 2 * first &&
                                              sample_frame[1] == 2 * first + 1); waited++)
      @(negedge clk);
    last_word = (sample_end[0] > sample_end[1] ? sample_end[0] : sample_end[1]) - longint'(patch_tail);
    while (cycle < last_word + longint'(offset)) @(negedge clk);
    if (reads_taken != 0 || slot_req_valid && slot_req_kind == 2'd1)
      error("pair 0 has sent its read before the reset");
    if (admitted_count != 2) error($sformatf("%0d pairs admitted at the reset, 2 expected", admitted_count));
    if (dut.replaying || dut.replay_open != 2'b00 || list_queue[0].size() != 2 || list_queue[1].size() != 2)
      error("pair 1 has not ended its replay or its lists do not wait");
    for (int c = 0; c < 2; c++)
      if (sampling[c] && sample_frame[c] == c + 2 * second) error("pair 1 is sampled at the reset");
    memory_reset(20);
    run_cycles(6 * 7_500);
    drain(300_000);
    if (!recorded(first)) error($sformatf("%s pair 1, reset %0d cycles after the last patch word: no record of pair 0",
                                          empty ? "empty" : "listed", offset));
    if (recorded(second) != empty)
      error($sformatf("%s pair 1, reset %0d cycles after the last patch word: %0s record of pair 1",
                      empty ? "empty" : "listed", offset, empty ? "no" : "a"));
    if (aborted_count != int'(!empty))
      error($sformatf("%s pair 1, reset %0d cycles after the last patch word: %0d pairs aborted",
                      empty ? "empty" : "listed", offset, aborted_count));
  endtask

  // Pair 1 has taken its last replay word, and its score pipelines give
  // frame_done 400 cycles later. The memory reset comes 100 cycles into that
  // span, when the lengths of its lists are not known yet. Pair 0 is sampled.
  // Pair 1 must keep its record if its lists turn out empty and be aborted
  // otherwise.
  task automatic empty_list_in_replay(logic empty);
    int first, second;
    small_frames(10_000);
    score_drain = 400;
    control_descriptors = 1'b1;
    await_admission(2, 40_000);
    if (admitted_triggers.size() < 2) return;
    first = admitted_triggers[0];
    second = admitted_triggers[1];
    if (empty) mark_empty(second);
    for (int waited = 0; waited < 40_000 && !(score_stall == 2'b11 && replay_frame[0] == 2 * second &&
                                              replay_frame[1] == 2 * second + 1); waited++)
      @(negedge clk);
    run_cycles(100);
    if (score_stall != 2'b11 || score_frame_done != 2'b00 || !dut.replaying)
      error("pair 1 has its replay words in and no frame_done at the reset");
    if (sampling != 2'b00 || set_request != 2'b00) error("a sampler works on pair 0 at the reset");
    if (admitted_count != 2) error($sformatf("%0d pairs admitted at the reset, 2 expected", admitted_count));
    memory_reset(20);
    run_cycles(6 * 10_000);
    drain(300_000);
    if (!recorded(first)) error($sformatf("%s pair 1 in replay: no record of pair 0", empty ? "empty" : "listed"));
    if (recorded(second) != empty)
      error($sformatf("%s pair 1 in replay: %0s record of pair 1", empty ? "empty" : "listed", empty ? "no" : "a"));
    if (aborted_count != int'(!empty))
      error($sformatf("%s pair 1 in replay: %0d pairs aborted", empty ? "empty" : "listed", aborted_count));
  endtask

  task automatic test_reset_with_empty_lists();
    int offsets [3] = '{1, 64, 189};
    start_test("memory reset with lists without keypoints waiting or in replay");
    foreach (offsets[i]) begin
      if (i > 0) core_reset(4);
      empty_list_waiting(offsets[i], 1'b1);
    end
    core_reset(4);
    empty_list_waiting(64, 1'b0);
    core_reset(4);
    empty_list_in_replay(1'b1);
    core_reset(4);
    empty_list_in_replay(1'b0);
    finish_test(3);
  endtask

  // The left camera delivers the frame of trigger 0x0030 and no other while
  // its clock runs. The right camera misses that trigger and streams on until
  // the index comes round to 0x0030 again, 65,536 triggers later.
  task automatic test_trigger_wrap();
    longint wrapped;
    start_test("frames one wrap of the trigger index apart");
    frame_period = 1_000;
    frame_length = 600;
    replay_length = 600;
    describe_min = 100;
    describe_span = 100;
    match_length = 100;
    stream_first[0] = 'h30;
    stream_last[0] = 'h30;
    stream_skip[1] = 'h30;
    wrapped = 65_536 + 'h30;
    while (trigger_serial < wrapped) run_cycles(1_000);
    run_cycles(3_000);
    if (camera_joined != 2'b11) error("a camera left pairing while the index wrapped");
    if (admitted_count != 0)
      error($sformatf("%0d pairs admitted while the left camera held only the frame of trigger 0x0030",
                      admitted_count));

    // both cameras stream again
    stream_first[0] = trigger_serial + 1;
    stream_last[0] = stream_last[1];
    run_cycles(30 * 1_000);
    drain(100_000);
    finish_test(3);
  endtask

  // frame starts since the last core reset
  int starts_since_reset [2];

  always @(posedge clk)
    if (!rst_n) starts_since_reset <= '{0, 0};
    else for (int c = 0; c < 2; c++) starts_since_reset[c] <= starts_since_reset[c] + int'(frame_start[c]);

  // The left frame of trigger `tag` is in progress at a core reset, and the
  // right camera skips that trigger. The left frame completes after the new
  // trigger `tag`, before the right frame of that trigger for an odd tag and
  // after it for an even one. No left frame starts in between, because the
  // sensor is still busy with the frame in progress.
  task automatic frame_across_reset(int tag);
    int frame;
    longint serial;
    logic [4:0] width, height;
    logic taken = 1'b0;
    frame_period = 1_000;
    stream_skip[1] = tag;
    while (!(writer_slot[0] >= 0 && writer_serial[0] == tag)) run_cycles(1);
    run_cycles(100);
    if (writer_slot[1] >= 0) error("the right camera has a frame in progress at the reset");
    if (admitted_count == 0) error("no pair admitted before the reset");
    frame = writer_frame[0];
    width = writer_w[0];
    height = writer_h[0];
    serial = writer_serial[0] - trigger_serial - 1;
    core_reset(16);

    // The memory side goes on capturing through a core reset, but the
    // testbench clears its model, so the frame in progress is put back.
    stream_skip[1] = -1;
    writer_slot[0] = choose_slot(0);
    slot_state[0][writer_slot[0]] = 1;
    writer_frame[0] = frame;
    writer_serial[0] = serial;
    writer_w[0] = width;
    writer_h[0] = height;
    writer_end[0] = longint'(1) << 62;

    while (trigger_serial < tag) run_cycles(1);
    run_cycles(tag % 2 == 1 ? 400 : 900);
    writer_end[0] = cycle + 1;
    for (int waited = 0; waited < 100 && !taken; waited++) begin
      @(posedge clk);
      if (frame_event_valid && frame_event_ready && !frame_event_camera) taken = 1'b1;
      @(negedge clk);
    end
    if (!taken) error($sformatf("the left frame of the old trigger %0d was not taken", tag));
    if (starts_since_reset[0] != 0) error("a left frame started before the old frame completed");
    run_cycles(2_000);

    // counted nowhere and never paired
    if (discarded_count[0] + discarded_count[1] + dropped_count + aborted_count + loss_count[0] + loss_count[1] != 0)
      error($sformatf("old frame %0d: %0d, %0d discarded, %0d dropped, %0d aborted, %0d, %0d lost", tag,
                      discarded_count[0], discarded_count[1], dropped_count, aborted_count, loss_count[0],
                      loss_count[1]));
    foreach (admitted_triggers[i])
      if (admitted_triggers[i] == tag)
        error($sformatf("the left frame of the old trigger %0d was paired with the new right frame", tag));

    // pairs from the first left frame started after the reset
    run_cycles(20 * 1_000);
    drain(100_000);
    if (admitted_triggers.size() == 0 || admitted_triggers[0] != tag + 1)
      error($sformatf("first pair after the reset is not that of trigger %0d", tag + 1));
    if (recorded(tag)) error($sformatf("a record of trigger %0d", tag));
    if (records < 10) error($sformatf("%0d records after the old frame", records));
    if (discarded_count[0] + discarded_count[1] + aborted_count + loss_count[0] + loss_count[1] != 0)
      error("discard, abort or loss events after the old frame");
    if (admitted_count + dropped_count + waiting_pairs() != pairs_complete - 1)
      error($sformatf("%0d admitted, %0d dropped, %0d waiting of %0d complete pairs, the old frame's among them",
                      admitted_count, dropped_count, waiting_pairs(), pairs_complete));
  endtask

  task automatic test_frame_across_reset();
    start_test("frame in progress at a core reset, old trigger index 1 to 4");
    frame_length = 600;
    replay_length = 600;
    describe_min = 100;
    describe_span = 100;
    match_length = 100;
    for (int tag = 1; tag <= 4; tag++) begin
      if (tag > 1) core_reset(4);
      frame_across_reset(tag);
    end
    finish_test(10);
  endtask

  // +first=N and +last=M run tests N to M, +only=N runs test N alone
  task automatic run_tests();
    int first, last, only;
    first = 0;
    last = 35;
    if ($value$plusargs("first=%d", only)) first = only;
    if ($value$plusargs("last=%d", only)) last = only;
    if ($value$plusargs("only=%d", only)) begin
      first = only;
      last = only;
    end
    for (int n = first; n <= last; n++) begin
      case (n)
        0: test_steady();
        1: test_zero_interval();
        2: test_host_stall();
        3: test_drops();
        4: test_registers();
        5: test_loss(0, 1);
        6: test_loss(0, 2);
        7: test_loss(1, 1);
        8: test_loss(1, 2);
        9: test_refused_lock();
        10: test_core_reset();
        11: test_memory_reset(0);
        12: test_memory_reset(1);
        13: test_read_reset(0);
        14: test_read_reset(1);
        15: test_quiet_reset(2, "left pixel");
        16: test_quiet_reset(3, "right pixel");
        17: test_quiet_reset(4, "USB");
        18: test_scenario_s1();
        19: test_scenario_s2();
        20: test_reset_at_request(0);
        21: test_reset_at_request(1);
        22: test_host_stall_free_lists();
        23: test_scenario_s6();
        24: test_scenario_s13();
        25: test_timestamps(50.0);
        26: test_timestamps(-50.0);
        27: test_interleaved();
        28: test_interval_from_select();
        29: test_older_abort_after_younger();
        30: test_read_capture_staggered_errors();
        31: test_late_replay_error();
        32: test_reset_after_last_patch();
        33: test_trigger_wrap();
        34: test_frame_across_reset();
        35: test_reset_with_empty_lists();
        default: begin
          failed++;
          $display("FAIL no test %0d", n);
        end
      endcase
    end
  endtask
