// readout case: a descriptor set held by the formatter's readout alone

  // The host stalls the ring with RATIO_Q8 at 0, so no pairing has a match
  // to hand to the formatter and every pairing ends while the formatter waits
  // in the middle of a record. The own and temporal reasons of that record's
  // sets then clear, and only the readout reason keeps them busy. Every name
  // here starts with readout_ because the case files share the scope of tb_top.
  bit     readout_case = 1'b0;
  int     readout_log;
  longint readout_cycles = 0;
  int     readout_ring_size = 131072;
  int     readout_ratio = 0;
  int     readout_hold = 10000;
  int     readout_timeout_us = 4000;
  int     readout_chunk = 64;
  int     readout_admissions = 0;

  int     readout_pairings = 0;
  int     readout_other_ratio = 0;

  always @(posedge dut.clk_core) begin
    readout_cycles++;
    if (dut.rst_core_n && dut.core.scheduler.pair_admitted) readout_admissions++;
    if (readout_case && dut.rst_core_n && dut.core.pair_start) begin
      readout_pairings++;
      if (dut.core.pair_ratio_q8 != 8'(readout_ratio)) readout_other_ratio++;
    end
  end

  // ------------------------------------------------------------------
  // partial ring reads

  // As ring_read, with a word count, so that the formatter moves on by about
  // that many words.
  task automatic readout_ring_read(input int count, output bit ok, output int words);
    byte payload [$], response [$], status;
    payload = '{byte'(count), byte'(count >> 8)};
    command(8'h05, payload, ok, status, response);
    ok = ok && status == 0;
    words = ok ? (response.size() - 7) / 4 : 0;
    for (int i = 0; i < words; i++) begin
      int word;
      word = {response[6 + 4 * i + 3], response[6 + 4 * i + 2], response[6 + 4 * i + 1], response[6 + 4 * i]};
      $fdisplay(ring_file, "%08x", word);
      if (word[31:16] == 16'h5045 && word[13:12] == 2'd2) records++;
    end
    ring_words += words;
  endtask

  // ------------------------------------------------------------------
  // formatter position

  function automatic bit readout_in_descriptors();
    return dut.core.formatter.state inside {dut.core.formatter.DescRequest, dut.core.formatter.DescBeats,
                                            dut.core.formatter.DescWord};
  endfunction

  // Waits until the formatter has not moved for 20 us, because after a ring
  // read the DMA and the result crossing take words for a while.
  task automatic readout_settle();
    logic [63:0] position;
    for (int i = 0; i < 50; i++) begin
      position = {dut.core.formatter.sequence_number, 11'(dut.core.formatter.index), dut.core.formatter.camera,
                dut.core.formatter.word, 8'(dut.core.formatter.state), 3'(dut.core.formatter.beat)};
      #20us;
      if (position == {dut.core.formatter.sequence_number, 11'(dut.core.formatter.index), dut.core.formatter.camera,
                     dut.core.formatter.word, 8'(dut.core.formatter.state), 3'(dut.core.formatter.beat)})
        break;
    end
  endtask

  // in the left readout with at least one descriptor emitted and one to go
  function automatic bit readout_mid_left();
    return readout_in_descriptors() && dut.core.formatter.camera == 1'b0 && dut.core.formatter.index >= 1 &&
           dut.core.formatter.index < dut.core.formatter.key_count[0];
  endfunction

  // ------------------------------------------------------------------
  // reasons of the stalled record's sets

  // From the placement on, each set of record N counts the cycles in which
  // its readout reason is the only one set, by the scheduler's flags and by
  // the testbench's own reader state, and the cycles in which a sampler asks
  // for it meanwhile. After the hold the times of its readout end, of the
  // next list of its camera, and of the next request and grant are kept.
  bit       readout_placed = 1'b0;
  bit       readout_resumed = 1'b0;
  int       readout_record = -1;
  int       readout_index = 0;
  int       readout_count = 0;
  logic [1:0] readout_set [2];
  longint   readout_alone [2] = '{0, 0};
  longint   readout_mismatch [2] = '{0, 0};
  longint   readout_waiting [2] = '{0, 0};
  longint   readout_done_at [2] = '{-1, -1};
  longint   readout_list_at [2] = '{-1, -1};
  longint   readout_request_at [2] = '{-1, -1};
  longint   readout_grant_at [2] = '{-1, -1};
  int       readout_grant_sequence [2] = '{-1, -1};
  bit       readout_list_before [2] = '{1'b1, 1'b1};

  // Sampled at the falling edge, after both the scheduler's flags and the
  // testbench's reader state have taken the rising edge.
  always @(negedge dut.clk_core) if (readout_placed && dut.rst_core_n) begin
    for (int c = 0; c < 2; c++) begin
      logic [1:0] target;
      logic       scheduler_alone, testbench_alone;
      target = readout_set[c];

      if (readout_done_at[c] < 0) begin
        scheduler_alone = dut.core.scheduler.set_readout[target] && !dut.core.scheduler.set_own[target] &&
                          !dut.core.scheduler.set_next[target];
        testbench_alone = !pairing_reading[target] && !temporal_pending[target];
        if (scheduler_alone && testbench_alone) readout_alone[c]++;
        if (scheduler_alone != testbench_alone && dut.core.scheduler.set_readout[target]) readout_mismatch[c]++;
        if (dut.core.readout_done[target]) readout_done_at[c] = readout_cycles;
      end

      // a sampler that asks for this set while it is busy
      if (dut.core.scheduler.set_request[c] && !dut.core.scheduler.granted[c] &&
          dut.core.scheduler.sample_found[c] &&
          dut.core.scheduler.rec_replayed[dut.core.scheduler.sample_index[c]][c] &&
          {1'(c), dut.core.scheduler.rec_set[dut.core.scheduler.sample_index[c]][c]} == target &&
          dut.core.scheduler.set_busy[target] && scheduler_alone_now(target))
        readout_waiting[c]++;

      // the next list, request and grant of this camera after the readout
      if (readout_resumed) begin
        if (readout_list_at[c] < 0 && !readout_list_before[c] && dut.core.sampler_list_valid[c])
          readout_list_at[c] = readout_cycles;
        readout_list_before[c] = dut.core.sampler_list_valid[c];
        if (readout_request_at[c] < 0 && readout_list_at[c] >= 0 && dut.core.scheduler.set_request[c])
          readout_request_at[c] = readout_cycles;
        if (readout_grant_at[c] < 0 && dut.core.set_grant[c] && dut.core.set_slot[c] == target[0]) begin
          readout_grant_at[c] = readout_cycles;
          readout_grant_sequence[c] = int'(dut.core.scheduler.rec_sequence[dut.core.scheduler.grant_index[c]]);
        end
      end
    end
  end

  function automatic bit scheduler_alone_now(input logic [1:0] target);
    return dut.core.scheduler.set_readout[target] && !dut.core.scheduler.set_own[target] &&
           !dut.core.scheduler.set_next[target];
  endfunction

  // ------------------------------------------------------------------
  // run

  initial begin
    if ($test$plusargs("readout")) begin
      bit     ok, full;
      int     value, words, reads;
      longint started;
      readout_case = 1'b1;
      void'($value$plusargs("ring_size=%d", readout_ring_size));
      void'($value$plusargs("ratio_q8=%d", readout_ratio));
      void'($value$plusargs("readout_hold=%d", readout_hold));
      void'($value$plusargs("readout_timeout_us=%d", readout_timeout_us));
      wait (case_dir != "");
      readout_log = $fopen({case_dir, "/readout.txt"}, "w");

      // The host reads nothing from here on until the hold ends. RATIO_Q8 and
      // RING_SIZE are written in the wait before the core window is
      // programmed (after the NOP and the ID read), because a pair can be
      // admitted as soon as run is set.
      host_paused = 1'b1;
      wait (tag == 8'd3);
      reg_write(32'h020, readout_ratio, ok);
      check(ok && !dut.core.control_run, $sformatf("RATIO_Q8 written with %0d before run is set", readout_ratio));
      reg_write(32'h804, readout_ring_size, ok);
      reg_read(32'h810, value, full);
      check(ok && full && value[0] == 1'b0 && !dut.core.control_run,
            $sformatf("RING_SIZE of %0d bytes applied before run is set", readout_ring_size));
      wait (dut.core.control_run);

      // ring full
      started = $time;
      full = 1'b0;
      while (!full && $time - started < 40ms) begin
        #50us;
        reg_read(32'h810, value, ok);
        full = ok && value[1];
      end
      check(full, $sformatf("ring full at %0d us with the host stalled", $time / 1000000));

      // Each read of a few words lets the DMA write as many, so the formatter
      // steps forward until it waits inside a left readout.
      reads = 0;
      readout_settle();
      while (full && !readout_mid_left() && reads < 100) begin
        readout_ring_read(readout_chunk, ok, words);
        reads++;
        readout_settle();
      end
      readout_record = int'(dut.core.formatter.sequence_number);
      readout_index = int'(dut.core.formatter.index);
      readout_count = int'(dut.core.formatter.key_count[0]);
      readout_set[0] = {1'b0, dut.core.formatter.set_slot[0]};
      readout_set[1] = {1'b1, dut.core.formatter.set_slot[1]};
      #20us;
      check(readout_mid_left() && int'(dut.core.formatter.sequence_number) == readout_record &&
            int'(dut.core.formatter.index) == readout_index,
            $sformatf("formatter stalled at left descriptor %0d of %0d of record %0d after %0d partial reads (%0d us)",
                      readout_index, readout_count, readout_record, reads, $time / 1000000));
      $fdisplay(readout_log, "placed %0d record %0d descriptor %0d of %0d sets %0d %0d", readout_cycles,
                readout_record, readout_index, readout_count, readout_set[0], readout_set[1]);
      readout_placed = 1'b1;

      // hold until both sets have been held by the readout alone for a while
      started = $time;
      wait ((readout_alone[0] >= readout_hold && readout_alone[1] >= readout_hold) ||
            $time - started >= readout_timeout_us * 1us);
      $display("readout: after the hold (%0d us) the formatter is in %s of record %0d, sets busy own %b next %b readout %b, set requests %b, sampler lists %b, %0d admissions",
               $time / 1000000, dut.core.formatter.state.name(), dut.core.formatter.sequence_number, dut.core.scheduler.set_own,
               dut.core.scheduler.set_next, dut.core.scheduler.set_readout, dut.core.scheduler.set_request,
               dut.core.sampler_list_valid, readout_admissions);
      $fdisplay(readout_log, "resumed %0d", readout_cycles);
      readout_resumed = 1'b1;

      // Admissions stop here, and the host reads until every admitted pair
      // has its record.
      reg_write(32'h00C, 32'h2, ok);
      check(ok, "run cleared after the hold");
      pairs_wanted = readout_admissions;
      while (records < pairs_wanted) begin
        ring_read(ok, words);
        if (!ok) break;
      end
      $display("readout: %0d records read by %0d us", records, $time / 1000000);
      host_paused = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // end checks

  always @(end_of_run) if (readout_case) begin
    check(readout_pairings > 0 && readout_other_ratio == 0,
          $sformatf("every pairing ran with RATIO_Q8 at %0d (%0d pairings, %0d with another ratio)", readout_ratio,
                    readout_pairings, readout_other_ratio));
    for (int c = 0; c < 2; c++) begin
      string name;
      name = $sformatf("%s%0d", c ? "R" : "L", readout_set[c][0]);
      check(readout_placed && readout_alone[c] > 0 && readout_mismatch[c] == 0,
            $sformatf("set %s of record %0d held by the readout reason alone for %0d cycles (%0d cycles where scheduler and testbench disagree)",
                      name, readout_record, readout_alone[c], readout_mismatch[c]));
      $display("readout: set %s readout ended at cycle %0d; next list of camera %s at %0d, request at %0d, grant to pair %0d at %0d; %0d cycles of a sampler asking while the readout alone held it",
               name, readout_done_at[c], c ? "R" : "L", readout_list_at[c], readout_request_at[c],
               readout_grant_sequence[c], readout_grant_at[c], readout_waiting[c]);
      $fdisplay(readout_log, "set %s alone %0d done %0d list %0d request %0d grant %0d pair %0d waiting %0d", name,
                readout_alone[c], readout_done_at[c], readout_list_at[c], readout_request_at[c], readout_grant_at[c],
                readout_grant_sequence[c], readout_waiting[c]);
    end
    $fclose(readout_log);
  end
