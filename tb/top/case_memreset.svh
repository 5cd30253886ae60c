// memory reset cases

  // ------------------------------------------------------------------
  // options

  // +memresets=P,Q,... sets off one memory reset at each point, in the
  // descriptor phase of the first pair admitted after record memreset_after,
  // then of the first one admitted after the next record, and so on. A point
  // names keypoint K of that pair, on whichever sampler reaches it first:
  //   port-K     the core sees the reset in the cycle in which its request
  //              for the patch of K goes onto the patch request port
  //   offer-K    the core sees it one cycle earlier, while the sampler offers
  //              that request
  //   words-K-W  the reset follows the sampler's W-th word of that patch, so
  //              the rest of it is owed (W = 0: the request has just gone out)
  localparam int MemresetMax = 16;

  bit    memreset_on;
  string memreset_points [$];
  int    memreset_after;
  int    memreset_tail;

  initial begin
    string list, item;
    memreset_on = $value$plusargs("memresets=%s", list);
    if (memreset_on) begin
      item = "";
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list.substr(i, i) == ",") begin
          memreset_points.push_back(item);
          item = "";
        end else begin
          item = {item, list.substr(i, i)};
        end
      end
      if (memreset_points.size() > MemresetMax) $fatal(1, "more than %0d memory reset points", MemresetMax);
    end
    if (!$value$plusargs("memreset_after=%d", memreset_after)) memreset_after = 1;
    if (!$value$plusargs("memreset_tail=%d", memreset_tail)) memreset_tail = 2;
  end

  // kind 0 port, 1 offer, 2 words, -1 unknown
  function automatic void memreset_parse(input string point, output int kind, output int keypoint, output int words);
    int dash;
    kind = -1;
    keypoint = 0;
    words = 0;
    if (point.len() > 5 && point.substr(0, 4) == "port-") kind = 0;
    else if (point.len() > 6 && point.substr(0, 5) == "offer-") kind = 1;
    else if (point.len() > 6 && point.substr(0, 5) == "words-") kind = 2;
    if (kind < 0) return;
    dash = kind == 0 ? 4 : 5;
    if (kind == 2) begin
      int second;
      second = -1;
      for (int i = dash + 1; i < point.len(); i++) if (point.substr(i, i) == "-") second = i;
      if (second < 0) begin
        kind = -1;
        return;
      end
      keypoint = point.substr(dash + 1, second - 1).atoi();
      words = point.substr(second + 1, point.len() - 1).atoi();
    end else begin
      keypoint = point.substr(dash + 1, point.len() - 1).atoi();
    end
  endfunction

  initial begin
    int kind, keypoint, words;
    #1;
    foreach (memreset_points[i]) begin
      memreset_parse(memreset_points[i], kind, keypoint, words);
      if (kind < 0) $fatal(1, "unknown memory reset point %s", memreset_points[i]);
    end
  end

  // ------------------------------------------------------------------
  // samplers

  // The state of sampler c as the testbench needs it: the list read of the
  // next patch, a request on offer, words being taken, the keypoint it works
  // on and the words of that patch taken so far.
  function automatic void memreset_sampler(input int c, output bit list_read, output bit offering,
                                           output bit receiving, output int keypoint, output int words);
    logic [2:0] state;
    logic [1:0] offset;
    if (c == 0) begin
      list_read = dut.core.sampler[0].unit.fetch_start;
      state = dut.core.sampler[0].unit.fetch_state;
      keypoint = int'(dut.core.sampler[0].unit.fetch_index);
      offset = dut.core.sampler[0].unit.fetch_offset;
      words = int'(dut.core.sampler[0].unit.fetch_line) * (offset == 2'd0 ? 8 : 9) +
              int'(dut.core.sampler[0].unit.fetch_word);
    end else begin
      list_read = dut.core.sampler[1].unit.fetch_start;
      state = dut.core.sampler[1].unit.fetch_state;
      keypoint = int'(dut.core.sampler[1].unit.fetch_index);
      offset = dut.core.sampler[1].unit.fetch_offset;
      words = int'(dut.core.sampler[1].unit.fetch_line) * (offset == 2'd0 ? 8 : 9) +
              int'(dut.core.sampler[1].unit.fetch_word);
    end
    offering = state == 3'd3;
    receiving = state == 3'd4;
  endfunction

  // ------------------------------------------------------------------
  // pairs in flight and records

  // Pairs admitted and neither formatted nor aborted, in admission order, and
  // the records that reached the result port.
  int memreset_flight_sequence [$];
  int memreset_headers = 0;
  int memreset_results = 0;
  int memreset_aborts = 0;

  // per reset: the pair hit and the first record after the reset
  int memreset_done = 0;
  bit memreset_armed [MemresetMax];
  int memreset_hit_sequence [MemresetMax];
  int memreset_hit_trigger [MemresetMax];
  int memreset_next_sequence [MemresetMax];
  int memreset_next_trigger [MemresetMax];
  int memreset_expected_aborts = 0;

  initial begin
    foreach (memreset_armed[i]) begin
      memreset_armed[i] = 1'b0;
      memreset_next_sequence[i] = -1;
      memreset_next_trigger[i] = -1;
    end
  end

  always @(posedge dut.clk_core) begin
    if (memreset_on && dut.rst_core_n) begin
      if (dut.core.pair_admitted) begin
        memreset_flight_sequence.push_back(int'(dut.core.scheduler.rec_sequence[dut.core.scheduler.replay_index]));
      end
      if (dut.core.event_aborted) memreset_aborts++;
      if (dut.result_valid && dut.result_ready && dut.result_last) memreset_results++;
      if (dut.core.header_valid && dut.core.header_ready) begin
        int number, trigger;
        number = int'(dut.core.header_sequence);
        trigger = int'(dut.core.header_trigger_index);
        memreset_headers++;
        foreach (memreset_flight_sequence[i]) begin
          if (memreset_flight_sequence[i] == number) begin
            memreset_flight_sequence.delete(i);
            break;
          end
        end
        for (int r = 0; r < memreset_done; r++) begin
          if (memreset_armed[r]) begin
            if (memreset_next_sequence[r] < 0 && number >= memreset_hit_sequence[r]) begin
              memreset_next_sequence[r] = number;
              memreset_next_trigger[r] = trigger;
            end
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // patch reads against the slot locks

  // Every patch request that the memory side takes must name a slot that the
  // slot table holds locked at that edge.
  int      memreset_patch_reads = 0;
  int      memreset_reads_after = 0;
  int      memreset_unlocked = 0;
  realtime memreset_end_time = 0.0;

  always @(posedge dut.clk_mem) begin
    if (memreset_on && dut.rst_mem_n && dut.mem_patch_req_valid && dut.mem_patch_req_ready) begin
      memreset_patch_reads++;
      if (memreset_done > 0) memreset_reads_after++;
      if (!dut.slot_locked[dut.mem_patch_req_camera][dut.mem_patch_req_slot]) begin
        memreset_unlocked++;
        if (memreset_unlocked <= 10)
          $display("FAIL memreset: patch read of unlocked slot %0d of camera %0d taken by the memory side at %0t ps, %.3f us after memory reset %0d ended",
                   dut.mem_patch_req_slot, dut.mem_patch_req_camera, $time,
                   ($realtime - memreset_end_time) / 1.0e6, memreset_done);
      end
    end
  end

  // ------------------------------------------------------------------
  // one reset

  // The source of the memory reset synchronizer is forced low 10 ns after a
  // clk_core edge E. rst_mem_n then falls at the third clk_mem edge after
  // the force, 25 to 32.5 ns after E whatever the phase of the two clocks,
  // and the core's two-flop synchronizer shows the reset from edge E + 3.
  // The source is held for 16 clk_core cycles, as long as a soft reset.
  localparam realtime MemresetForceDelay = 10.0e3;
  localparam realtime MemresetHold = 320.0e3;

  task automatic memreset_apply(input int index);
    string   point, detail;
    int      kind, keypoint, words, camera, record, position, cycles;
    int      sampler_keypoint, sampler_words, aborts_before, expected, hit_sequence, hit_trigger;
    bit      list_read, offering, receiving, landed, ok, up_to_date;
    realtime admission_time, force_time;

    point = memreset_points[index];
    memreset_parse(point, kind, keypoint, words);

    // The host loop is held from before the admission. Then the records of
    // the older pairs are read as they reach the ring, before the descriptor
    // phase, so that the reset wipes no record.
    host_paused = 1'b1;
    wait (usb_tickets == usb_serving);
    do begin
      @(posedge dut.clk_core);
      #100;
    end while (!dut.core.pair_admitted);
    record = int'(dut.core.scheduler.replay_index);
    hit_sequence = int'(dut.core.scheduler.rec_sequence[record]);
    hit_trigger = int'(dut.core.scheduler.rec_trigger[record]);
    admission_time = $realtime;
    $display("memreset %s: pair %0d (trigger %0d) admitted at %0t ps", point, hit_sequence, hit_trigger, $time);
    while ((memreset_flight_sequence[0] != hit_sequence || records < memreset_headers) &&
           $realtime - admission_time < 1.0e9) begin
      int taken;
      if (records < memreset_results) ring_read(ok, taken);
      else @(posedge dut.clk_core);
    end

    // the aim, in the descriptor phase of that pair
    camera = -1;
    while (camera < 0 && $realtime - admission_time < 2.0e9) begin
      @(posedge dut.clk_core);
      #100;
      for (int c = 0; c < 2 && camera < 0; c++) begin
        if (!(dut.core.scheduler.granted[c] &&
              int'(dut.core.scheduler.rec_sequence[dut.core.scheduler.grant_index[c]]) == hit_sequence))
          continue;
        memreset_sampler(c, list_read, offering, receiving, sampler_keypoint, sampler_words);
        if (kind != 2 && list_read && sampler_keypoint == keypoint) camera = c;
        if (kind == 2 && receiving && sampler_keypoint == keypoint && sampler_words == words) camera = c;
      end
    end
    if (camera < 0) begin
      check(1'b0, $sformatf("memreset %s: keypoint %0d of pair %0d reached", point, keypoint, hit_sequence));
      host_paused = 1'b0;
      return;
    end

    // The list read comes three cycles before the request goes onto the port.
    if (kind == 0) @(posedge dut.clk_core);
    #(MemresetForceDelay - 100.0);
    force dut.mem_reset.source_all_n = 1'b0;
    force_time = $realtime;
    up_to_date = memreset_headers == records;

    // the cycle in which the core first sees the reset
    cycles = 0;
    do begin
      @(posedge dut.clk_core);
      #100;
      cycles++;
    end while (!dut.core.domain_in_reset[0] && cycles < 20);
    memreset_sampler(camera, list_read, offering, receiving, sampler_keypoint, sampler_words);
    case (kind)
      0: landed = dut.patch_req_valid && !dut.patch_req_ready && dut.patch_req_camera == 1'(camera);
      1: landed = offering && sampler_keypoint == keypoint && dut.core.patch_offer[camera] &&
                  !(dut.patch_req_valid && dut.patch_req_camera == 1'(camera));
      default: landed = receiving && sampler_keypoint == keypoint;
    endcase
    detail = $sformatf("camera %0d, %0d cycles after the force edge, port valid %0d ready %0d camera %0d, sampler %0s of keypoint %0d with %0d words",
                       camera, cycles, dut.patch_req_valid, dut.patch_req_ready, dut.patch_req_camera,
                       offering ? "offering" : receiving ? "receiving" : "idle", sampler_keypoint, sampler_words);
    case (kind)
      0: check(landed, $sformatf("memreset %s: the core saw the reset with the request for keypoint %0d waiting at its patch request port (%s)",
                                 point, keypoint, detail));
      1: check(landed, $sformatf("memreset %s: the core saw the reset while the sampler offered the request for keypoint %0d (%s)",
                                 point, keypoint, detail));
      default: check(landed, $sformatf("memreset %s: the core saw the reset with words of the patch of keypoint %0d owed (%s)",
                                       point, keypoint, detail));
    endcase
    check(up_to_date, $sformatf("memreset %s: every record formatted before the reset read from the ring (%0d formatted, %0d read)",
                                point, memreset_headers, records));

    // The pair hit and every younger pair in flight are aborted. No older
    // pair is left after the drain.
    memreset_hit_sequence[index] = hit_sequence;
    memreset_hit_trigger[index] = hit_trigger;
    position = -1;
    foreach (memreset_flight_sequence[i]) if (memreset_flight_sequence[i] == memreset_hit_sequence[index]) position = i;
    expected = position < 0 ? 0 : memreset_flight_sequence.size() - position;
    aborts_before = memreset_aborts;
    memreset_armed[index] = 1'b1;
    memreset_done++;
    $display("memreset %s: source forced at %0t ps, %.1f us after the admission, %0d pairs in flight", point,
             longint'(force_time), (force_time - admission_time) / 1.0e6, memreset_flight_sequence.size());

    #(MemresetHold - ($realtime - force_time));
    release dut.mem_reset.source_all_n;
    wait (dut.rst_mem_n);
    memreset_end_time = $realtime;
    host_paused = 1'b0;
    #20us;
    check(position == 0 && memreset_aborts - aborts_before == expected,
          $sformatf("memreset %s: pair %0d and the %0d younger pairs in flight aborted (%0d aborts seen)", point,
                    memreset_hit_sequence[index], expected - 1, memreset_aborts - aborts_before));
    memreset_expected_aborts += expected;
    while (position >= 0 && memreset_flight_sequence.size() > position) begin
      void'(memreset_flight_sequence.pop_back());
    end
  endtask

  // ------------------------------------------------------------------
  // stimulus

  int  memreset_register_aborted, memreset_register_dropped;
  bit  memreset_registers_read = 1'b0;

  initial begin
    bit ok, all_ok;
    #1;
    if (memreset_on) begin
      // This case's ring and register reads share the link with the main loop.
      usb_shared = 1'b1;
      foreach (memreset_points[i]) begin
        wait (records >= memreset_after + i);
        memreset_apply(i);
      end
      wait (records >= memreset_after + memreset_points.size() + memreset_tail);
      reg_read(32'h088, memreset_register_aborted, all_ok);
      reg_read(32'h09C, memreset_register_dropped, ok);
      memreset_registers_read = all_ok && ok;
      pairs_wanted = records;
    end
  end

  // ------------------------------------------------------------------
  // end of run

  always @(end_of_run) begin
    if (memreset_on) begin
      check(memreset_done == memreset_points.size(),
            $sformatf("memreset: %0d of %0d memory resets applied", memreset_done, memreset_points.size()));
      check(memreset_unlocked == 0 && memreset_reads_after > 0,
            $sformatf("memreset: every patch request taken by the memory side names a locked slot (%0d of %0d unlocked, %0d taken after a reset)",
                      memreset_unlocked, memreset_patch_reads, memreset_reads_after));
      for (int r = 0; r < memreset_done; r++) begin
        check(memreset_next_sequence[r] == memreset_hit_sequence[r] &&
              memreset_next_trigger[r] != memreset_hit_trigger[r],
              $sformatf("memreset %s: pair %0d (trigger %0d) left no record, and the next record took its sequence number (sequence %0d, trigger %0d)",
                        memreset_points[r], memreset_hit_sequence[r], memreset_hit_trigger[r],
                        memreset_next_sequence[r], memreset_next_trigger[r]));
      end
      check(memreset_registers_read && memreset_register_aborted == memreset_expected_aborts &&
            memreset_register_dropped == 0,
            $sformatf("memreset: ABORTED_PAIRS %0d of %0d expected, DROPPED_RECORDS %0d of 0 (registers read %0d)",
                      memreset_register_aborted, memreset_expected_aborts, memreset_register_dropped,
                      memreset_registers_read));
    end
  end
