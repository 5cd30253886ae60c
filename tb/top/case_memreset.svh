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
  //   waiting-N  the source is forced N cycles into a span in which a pair
  //              whose frames gave no candidate has ended its replay and
  //              waits for the samplers, which still work on the oldest pair
  //              with every patch word of it in. Neither pair is aborted.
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

  // kind 0 port, 1 offer, 2 words, 3 waiting, -1 unknown
  function automatic void memreset_parse(input string point, output int kind, output int keypoint, output int words);
    int dash;
    kind = -1;
    keypoint = 0;
    words = 0;
    if (point.len() > 5 && point.substr(0, 4) == "port-") kind = 0;
    else if (point.len() > 6 && point.substr(0, 5) == "offer-") kind = 1;
    else if (point.len() > 6 && point.substr(0, 5) == "words-") kind = 2;
    else if (point.len() > 8 && point.substr(0, 7) == "waiting-") kind = 3;
    if (kind < 0) return;
    if (kind == 3) begin
      words = point.substr(8, point.len() - 1).atoi();
      return;
    end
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
    if (kind == 3) begin
      memreset_waiting_apply(index, words);
      return;
    end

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
  // a pair without keypoints waiting behind the samplers

  // Candidates that the score pipelines gave in each record's replay, and
  // the cycle in which that replay closed. Replays never overlap, so every
  // candidate belongs to the record admitted last.
  int     memreset_candidates [4][2];
  int     memreset_replay_record = 0;
  longint memreset_cycle = 0;
  longint memreset_replay_end [4] = '{-1, -1, -1, -1};

  always @(posedge dut.clk_core) begin
    memreset_cycle++;
    if (memreset_on && dut.rst_core_n) begin
      if (dut.core.pair_admitted) begin
        memreset_replay_record = int'(dut.core.scheduler.replay_index);
        memreset_candidates[memreset_replay_record] = '{0, 0};
        memreset_replay_end[memreset_replay_record] = -1;
      end
      for (int c = 0; c < 2; c++)
        if (dut.core.cand_valid[c] && dut.core.cand_ready[c] && dut.core.score_live[c])
          memreset_candidates[memreset_replay_record][c]++;
      for (int i = 0; i < 4; i++)
        if (dut.core.scheduler.rec_live[i] && memreset_replay_end[i] < 0 &&
            dut.core.scheduler.rec_replayed[i] == dut.core.scheduler.rec_use[i] &&
            !dut.core.scheduler.rec_replay_open[i])
          memreset_replay_end[i] = memreset_cycle;
    end
  end

  // The oldest pair in flight has every patch word in and a sampler still
  // working on it, and the only other pair in flight uses both cameras, got
  // no candidate from either, has ended its replay and has neither list
  // sampled nor granted.
  function automatic bit memreset_waiting(output int older, output int empty);
    int record;
    older = -1;
    empty = -1;
    for (int k = 0; k < 4; k++) begin
      record = int'(2'(dut.core.scheduler.head_index + 2'(k)));
      if (!dut.core.scheduler.rec_live[record]) continue;
      if (dut.core.scheduler.rec_aborted[record]) return 1'b0;
      if (older < 0) begin
        bit working;
        if (!patches_in(record)) return 1'b0;
        working = 1'b0;
        for (int c = 0; c < 2; c++)
          if (dut.core.scheduler.granted[c] && dut.core.scheduler.grant_index[c] == 2'(record) &&
              !dut.core.scheduler.rec_sampled[record][c])
            working = 1'b1;
        if (!working) return 1'b0;
        older = record;
      end else if (empty < 0) begin
        if (dut.core.scheduler.rec_use[record] != 2'b11 || dut.core.scheduler.rec_replayed[record] != 2'b11 ||
            dut.core.scheduler.rec_replay_open[record] || dut.core.scheduler.rec_sampled[record] != 2'b00 ||
            memreset_candidates[record][0] != 0 || memreset_candidates[record][1] != 0)
          return 1'b0;
        for (int c = 0; c < 2; c++)
          if (dut.core.scheduler.granted[c] && dut.core.scheduler.grant_index[c] == 2'(record)) return 1'b0;
        empty = record;
      end else begin
        return 1'b0;
      end
    end
    return empty >= 0;
  endfunction

  // cycles for which the state has held, 0 while it does not
  int memreset_waiting_cycles = 0;

  always @(posedge dut.clk_core) begin
    int older, empty;
    #100;
    if (memreset_on && dut.rst_core_n && dut.rst_mem_n && memreset_waiting(older, empty))
      memreset_waiting_cycles++;
    else
      memreset_waiting_cycles = 0;
  end

  function automatic string memreset_sampler_detail(input int c, input int record);
    if (dut.core.scheduler.rec_sampled[record][c]) return "sampled";
    return $sformatf("still working with %0d of %0d patches in", patches_done[c], dut.core.desc_count[c]);
  endfunction

  int memreset_kept_sequence [MemresetMax];
  int memreset_kept_trigger [MemresetMax];
  bit memreset_kept_recorded [MemresetMax];
  bit memreset_hit_recorded [MemresetMax];
  bit memreset_waiting_point [MemresetMax];
  int memreset_hit_header [MemresetMax];
  bit memreset_waiting_aborted [MemresetMax];
  int memreset_waiting_headers = 0;
  int memreset_wiped = 0;

  initial begin
    foreach (memreset_waiting_point[i]) begin
      memreset_waiting_point[i] = 1'b0;
      memreset_kept_recorded[i] = 1'b0;
      memreset_hit_recorded[i] = 1'b0;
    end
  end

  always @(posedge dut.clk_core) begin
    if (memreset_on && dut.rst_core_n && dut.core.header_valid && dut.core.header_ready) begin
      memreset_waiting_headers++;
      for (int r = 0; r < memreset_done; r++) begin
        if (memreset_waiting_point[r]) begin
          if (int'(dut.core.header_sequence) == memreset_kept_sequence[r] &&
              int'(dut.core.header_trigger_index) == memreset_kept_trigger[r])
            memreset_kept_recorded[r] = 1'b1;
          if (int'(dut.core.header_sequence) == memreset_hit_sequence[r] &&
              int'(dut.core.header_trigger_index) == memreset_hit_trigger[r]) begin
            memreset_hit_recorded[r] = 1'b1;
            memreset_hit_header[r] = memreset_waiting_headers;
          end
        end
      end
    end
  end

  // The host loop is held while the span is sought. Draining the ring over
  // the stalled link takes longer than the four triggers between two spans,
  // so the reset wipes the records not yet read and the case is compared
  // with --ring-loss. The reset waits until no record is in the result path,
  // so that it cuts none in emission.
  task automatic memreset_waiting_apply(input int index, input int delay);
    string   point, detail;
    int      older, empty, cycles, aborts_before, skipped, unread;
    bit      found, landed, settled;
    realtime start_time, force_time;

    point = memreset_points[index];

    // The records of the pairs of the point before are read first, so that
    // this reset does not wipe them and the compare sees them.
    start_time = $realtime;
    if (index > 0 && memreset_waiting_point[index - 1] && !memreset_waiting_aborted[index - 1]) begin
      while (!memreset_hit_recorded[index - 1] && $realtime - start_time < 2.0e9) @(posedge dut.clk_core);
      while (records + memreset_wiped < memreset_hit_header[index - 1] && $realtime - start_time < 2.0e9)
        @(posedge dut.clk_core);
    end

    host_paused = 1'b1;
    wait (usb_tickets == usb_serving);
    start_time = $realtime;
    skipped = 0;
    found = 1'b0;
    while (!found && $realtime - start_time < 5.0e9) begin
      @(posedge dut.clk_core);
      #101;
      settled = memreset_headers == memreset_results && !result_path_busy();
      if (memreset_waiting_cycles == delay + 1 && settled) found = 1'b1;
      else if (memreset_waiting_cycles == delay + 1) skipped++;
    end
    if (!found) begin
      check(1'b0, $sformatf("memreset %s: a pair without candidates waiting behind the samplers of an older pair reached (%0d spans skipped)",
                            point, skipped));
      host_paused = 1'b0;
      return;
    end
    void'(memreset_waiting(older, empty));
    memreset_kept_sequence[index] = int'(dut.core.scheduler.rec_sequence[older]);
    memreset_kept_trigger[index] = int'(dut.core.scheduler.rec_trigger[older]);
    memreset_hit_sequence[index] = int'(dut.core.scheduler.rec_sequence[empty]);
    memreset_hit_trigger[index] = int'(dut.core.scheduler.rec_trigger[empty]);

    #(MemresetForceDelay - 101.0);
    force dut.mem_reset.source_all_n = 1'b0;
    force_time = $realtime;
    aborts_before = memreset_aborts;

    // the state in the cycle in which the core first sees the reset
    cycles = 0;
    do begin
      @(posedge dut.clk_core);
      #100;
      cycles++;
    end while (!dut.core.domain_in_reset[0] && cycles < 20);
    landed = dut.core.domain_in_reset[0] && memreset_waiting(older, empty) &&
             int'(dut.core.scheduler.rec_sequence[older]) == memreset_kept_sequence[index] &&
             int'(dut.core.scheduler.rec_sequence[empty]) == memreset_hit_sequence[index];
    detail = "state left";
    if (landed)
      detail = $sformatf("pair %0d (trigger %0d) without candidates, replay ended %0d cycles before, lists waiting; pair %0d (trigger %0d) left sampler %s, right sampler %s",
                         memreset_hit_sequence[index], memreset_hit_trigger[index],
                         memreset_cycle - memreset_replay_end[empty], memreset_kept_sequence[index],
                         memreset_kept_trigger[index], memreset_sampler_detail(0, older),
                         memreset_sampler_detail(1, older));
    check(landed, $sformatf("memreset %s: the core saw the reset %0d cycles after the force edge, %0d cycles into the span (%s)",
                            point, cycles, delay + cycles, detail));
    memreset_waiting_point[index] = 1'b1;
    memreset_armed[index] = 1'b1;
    memreset_done++;
    unread = memreset_results - records - memreset_wiped;
    memreset_wiped += unread;
    $display("memreset %s: source forced at %0t ps, %0d pairs in flight, %0d spans skipped, %0d records not yet read",
             point, longint'(force_time), memreset_flight_sequence.size(), skipped, unread);

    #(MemresetHold - ($realtime - force_time));
    release dut.mem_reset.source_all_n;
    wait (dut.rst_mem_n);
    memreset_end_time = $realtime;
    host_paused = 1'b0;
    #20us;
    memreset_waiting_aborted[index] = memreset_aborts != aborts_before;
    check(memreset_aborts == aborts_before,
          $sformatf("memreset %s: neither pair %0d nor pair %0d aborted (%0d aborts seen)", point,
                    memreset_kept_sequence[index], memreset_hit_sequence[index], memreset_aborts - aborts_before));

    // Aborted pairs leave the flight list, so that later points see the
    // pairs that are really in flight.
    memreset_flight_sequence.delete();
    for (int k = 0; k < 4; k++) begin
      int record;
      record = int'(2'(dut.core.scheduler.head_index + 2'(k)));
      if (dut.core.scheduler.rec_live[record] && !dut.core.scheduler.rec_aborted[record] &&
          !dut.core.scheduler.rec_handed[record])
        memreset_flight_sequence.push_back(int'(dut.core.scheduler.rec_sequence[record]));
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
        if (memreset_waiting_point[r]) begin
          check(memreset_kept_recorded[r] && memreset_hit_recorded[r],
                $sformatf("memreset %s: pair %0d (trigger %0d) and pair %0d (trigger %0d) kept their records (%0d, %0d)",
                          memreset_points[r], memreset_kept_sequence[r], memreset_kept_trigger[r],
                          memreset_hit_sequence[r], memreset_hit_trigger[r], memreset_kept_recorded[r],
                          memreset_hit_recorded[r]));
          continue;
        end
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
