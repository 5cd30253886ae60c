// rate cases

  // +rate measures rate_admissions, port rates, bus use, the descriptor phase and
  // the similarity array over a long run, stops the triggers after
  // +rate_triggers of them and checks the drop count at the end. +host_load
  // adds MEM_READ traffic on the host port, and +host_cap checks that the
  // port ran at its credit.
  bit     rate_on;
  int     rate_triggers;
  int     rate_interval;
  int     rate_tail_us;
  int     rate_pause_us;
  int     rate_min_triggers;
  bit     rate_full_size;
  bit     rate_host_load;
  bit     rate_host_cap;

  initial begin
    rate_on = $test$plusargs("rate");
    if (!$value$plusargs("rate_triggers=%d", rate_triggers)) rate_triggers = 62;
    if (!$value$plusargs("start_interval=%d", rate_interval)) rate_interval = 1250000;
    if (!$value$plusargs("rate_tail_us=%d", rate_tail_us)) rate_tail_us = 50000 + rate_interval / 50;
    if (!$value$plusargs("rate_pause_us=%d", rate_pause_us)) rate_pause_us = 10000;
    if (!$value$plusargs("rate_min_triggers=%d", rate_min_triggers)) rate_min_triggers = 60;
    rate_host_load = $test$plusargs("host_load");
    rate_host_cap = $test$plusargs("host_cap");
  end

  // Figures that follow K: patches per descriptor phase, the descriptor
  // phase limit and the multiply-accumulate share of the start interval. The
  // limit is the phase of the specification's schedule with the host port at
  // its cap, under the patch credit.
  localparam int     RatePatches = 2 * K;
  localparam real    RatePhaseLimitUs = K == 512 ? 16900.0 : 19400.0;
  localparam longint RateMatchingCycles = 3 * longint'(K) * ((K + 63) / 64) * 64;

  // rate_admissions and pair cycles
  localparam int RateMaxPairs = 128;
  // The start interval runs from the select of the admitted pair, so two
  // admissions are spaced by the start interval plus the difference of their
  // lock round trips. A round trip takes 13 to 21 cycles in the device, so
  // the difference is at most 8.
  localparam int RateIntervalSpread = 8;

  longint rate_core_cycles = 0;
  longint rate_mem_cycles = 0;
  int     rate_admissions = 0;
  int     rate_triggers_at_admission = 0;
  longint rate_admit_core [RateMaxPairs];
  longint rate_select_core [RateMaxPairs];
  longint rate_elapsed_core [RateMaxPairs];
  longint rate_last_select = -1;
  longint rate_last_elapsed = -1;
  bit     rate_elapsed_before = 1'b1;
  longint rate_admit_mem [RateMaxPairs];
  longint rate_admit_busy [RateMaxPairs];
  realtime rate_admit_time [RateMaxPairs];
  longint rate_admit_words [RateMaxPairs][5];
  longint rate_admit_array [RateMaxPairs];
  longint rate_admit_host_words [RateMaxPairs][4];
  longint rate_admit_host_charged [RateMaxPairs];
  longint rate_admit_host_windows [RateMaxPairs];
  longint rate_admit_host_spent [RateMaxPairs];

  // port words and busy cycles on clk_mem
  longint rate_port_words [5] = '{default: 0};
  longint rate_busy_cycles = 0;
  longint rate_patches_taken = 0;

  always @(posedge dut.clk_mem) begin
    if (rate_on) begin
      rate_mem_cycles++;
      for (int port = 0; port < 5; port++)
        if (dut.sdram.cmd_valid[port] && dut.sdram.cmd_ready[port]) rate_port_words[port] += dut.sdram.cmd_length[port];
      if (dut.sdram.ctrl_busy) rate_busy_cycles++;
      if (dut.mem_patch_req_valid && dut.mem_patch_req_ready) rate_patches_taken++;
    end
  end

  // Host port words by source, cycles charged to its credit, and arbiter
  // windows whose refill found the credit used up. Reads and writes inside
  // the load region are the load's, other reads are RING_READ and other
  // writes the result DMA.
  localparam int RateLoadAddress = 32'h0140_0000;
  localparam int RateLoadWords = 1024;
  localparam int RateLoadCommandWords = 256;

  typedef enum int {HostRingRead, HostLoadRead, HostResultWrite, HostLoadWrite} rate_host_source_e;

  longint rate_host_words [4] = '{default: 0};
  longint rate_host_charged = 0;
  longint rate_host_windows = 0;
  longint rate_host_windows_spent = 0;
  int     rate_ring_fill_worst = 0;

  always @(posedge dut.clk_mem) begin
    if (rate_on) begin
      if (dut.sdram.cmd_valid[3] && dut.sdram.cmd_ready[3]) begin
        bit in_load;
        in_load = dut.sdram.cmd_address[3] >= 23'(RateLoadAddress / 4) &&
                  dut.sdram.cmd_address[3] < 23'(RateLoadAddress / 4 + RateLoadWords);
        rate_host_words[{dut.sdram.cmd_write[3], in_load}] += dut.sdram.cmd_length[3];
        rate_host_charged += dut.sdram.cmd_length[3] + int'(dut.sdram.arbiter.HostOverhead);
      end
      if (dut.sdram.arbiter.window_end) begin
        rate_host_windows++;
        if (!dut.sdram.arbiter.host_allowed) rate_host_windows_spent++;
      end
      if (rate_admissions > 0 && int'(dut.host.ring_words) > rate_ring_fill_worst)
        rate_ring_fill_worst = int'(dut.host.ring_words);
    end
  end

  // Busy cycles per arbiter window, summed over the last 130 windows
  // (133,120 cycles, 0.998 ms) for the 1 ms figure.
  localparam int RateWindowsPerMs = 130;

  int     rate_window_ring [RateWindowsPerMs] = '{default: 0};
  int     rate_window_count = 0;
  int     rate_window_sum = 0;
  int     rate_window_worst = 0;
  int     rate_window_ms_worst = 0;
  realtime rate_window_ms_worst_time = 0.0;
  int     rate_windows_over = 0;

  always @(posedge dut.clk_mem) begin
    if (rate_on && dut.sdram.window_strobe && rate_admissions > 0) begin
      rate_window_sum += int'(dut.sdram.window_total) - rate_window_ring[rate_window_count % RateWindowsPerMs];
      rate_window_ring[rate_window_count % RateWindowsPerMs] = int'(dut.sdram.window_total);
      rate_window_count++;
      if (int'(dut.sdram.window_total) > rate_window_worst) rate_window_worst = int'(dut.sdram.window_total);
      if (rate_window_count >= RateWindowsPerMs) begin
        if (rate_window_sum > rate_window_ms_worst) begin
          rate_window_ms_worst = rate_window_sum;
          rate_window_ms_worst_time = $realtime;
        end
        if (rate_window_sum * 10 > RateWindowsPerMs * 1024 * 7) rate_windows_over++;
      end
    end
  end

  // descriptor phase: first sampler patch request to the last descriptor
  int     rate_phases = 0;
  bit     rate_phase_open = 1'b0;
  longint rate_phase_start = 0;
  logic [1:0] rate_phase_done;
  logic [1:0] rate_desc_done_before = '0;
  longint rate_phase_cycles [RateMaxPairs];
  longint rate_phase_patches [RateMaxPairs];
  longint rate_patches_before = 0;

  // similarity array
  longint rate_array_busy = 0;
  longint rate_array_busy_pair = 0;
  logic [1:0] rate_pairing_kind = '0;
  longint rate_array_pair_cycles [RateMaxPairs];
  int     rate_array_pairs = 0;

  always @(posedge dut.clk_core) begin
    logic [1:0] done_now;
    if (rate_on) begin
      rate_core_cycles++;

      // the select of each admitted pair and the cycle in which the start
      // interval it began ran out
      if (dut.core.scheduler.do_select) rate_last_select = rate_core_cycles;
      if (dut.core.scheduler.interval_elapsed && !rate_elapsed_before) rate_last_elapsed = rate_core_cycles;
      rate_elapsed_before = dut.core.scheduler.interval_elapsed;

      if (dut.core.pair_admitted && rate_admissions < RateMaxPairs) begin
        if (rate_admissions == 0) rate_triggers_at_admission = triggers_seen;
        rate_admit_core[rate_admissions] = rate_core_cycles;
        rate_select_core[rate_admissions] = rate_last_select;
        if (rate_admissions > 0) rate_elapsed_core[rate_admissions - 1] = rate_last_elapsed;
        rate_admit_mem[rate_admissions] = rate_mem_cycles;
        rate_admit_busy[rate_admissions] = rate_busy_cycles;
        rate_admit_time[rate_admissions] = $realtime;
        rate_admit_array[rate_admissions] = rate_array_busy;
        for (int port = 0; port < 5; port++) rate_admit_words[rate_admissions][port] = rate_port_words[port];
        for (int source = 0; source < 4; source++) rate_admit_host_words[rate_admissions][source] = rate_host_words[source];
        rate_admit_host_charged[rate_admissions] = rate_host_charged;
        rate_admit_host_windows[rate_admissions] = rate_host_windows;
        rate_admit_host_spent[rate_admissions] = rate_host_windows_spent;
        if (rate_admissions > 0)
          $display("rate: admission %0d at %.3f ms, interval %0d cycles, pair cycle %.1f%% busy, worst 1 ms %.1f%%, %0d descriptor rate_phases, last %.2f ms",
                   rate_admissions, $realtime / 1.0e9, rate_admit_core[rate_admissions] - rate_admit_core[rate_admissions - 1],
                   100.0 * real'(rate_busy_cycles - rate_admit_busy[rate_admissions - 1]) / real'(rate_mem_cycles - rate_admit_mem[rate_admissions - 1]),
                   100.0 * real'(rate_window_ms_worst) / real'(RateWindowsPerMs * 1024), rate_phases,
                   rate_phases > 0 ? real'(rate_phase_cycles[rate_phases - 1]) * 2.0e-5 : 0.0);
        $fflush;
        rate_admissions++;
      end

      done_now = dut.core.desc_done & dut.core.sampler_live;
      if (!rate_phase_open && |dut.core.patch_offer) begin
        rate_phase_open = 1'b1;
        rate_phase_start = rate_core_cycles;
        rate_phase_done = '0;
      end
      if (rate_phase_open) begin
        rate_phase_done |= done_now & ~rate_desc_done_before;
        if (rate_phase_done == 2'b11 && rate_phases < RateMaxPairs) begin
          rate_phase_cycles[rate_phases] = rate_core_cycles - rate_phase_start;
          rate_phase_patches[rate_phases] = rate_patches_taken - rate_patches_before;
          rate_patches_before = rate_patches_taken;
          rate_phases++;
          rate_phase_open = 1'b0;
        end
      end
      rate_desc_done_before = done_now;

      if (dut.core.pair_busy) begin
        rate_array_busy++;
        rate_array_busy_pair++;
      end
      if (dut.core.pair_start) rate_pairing_kind = dut.core.pairing;
      if (dut.core.pair_done && dut.core.array_live) begin
        if (rate_pairing_kind == 2'd2 && rate_array_pairs < RateMaxPairs) begin
          rate_array_pair_cycles[rate_array_pairs] = rate_array_busy_pair;
          rate_array_pairs++;
          rate_array_busy_pair = 0;
        end
      end
    end
  end

  int rate_discards_after_admission = 0;

  // Triggers that each sensor took. A sensor reads out one frame at a time,
  // so a trigger that comes during a readout gives that camera no frame, and
  // its index can never make a complete pair.
  localparam int RateMaxTriggers = 1024;

  bit rate_answered [2][RateMaxTriggers];

  always @(posedge left_sensor.busy)
    if (rate_on && triggers_seen > 0 && triggers_seen <= RateMaxTriggers) rate_answered[0][triggers_seen - 1] = 1'b1;
  always @(posedge right_sensor.busy)
    if (rate_on && triggers_seen > 0 && triggers_seen <= RateMaxTriggers) rate_answered[1][triggers_seen - 1] = 1'b1;

  always @(posedge dut.clk_core)
    if (rate_on && rate_admissions > 0 && |dut.core.scheduler.event_discarded) rate_discards_after_admission++;

  // host load

  // The load region in the host scratch area is written as soon as the
  // SDRAM is initialized, then read back in 256-word MEM_READ commands, one
  // after another, until the counters have been read at the end of the run.
  // Each word must equal its pattern.
  bit rate_load_stop = 1'b0;
  bit rate_load_written = 1'b0;
  realtime rate_load_written_at = 0.0;
  int rate_load_commands = 0;
  int rate_load_failed = 0;
  int rate_load_words_checked = 0;
  int rate_load_words_wrong = 0;

  function automatic int rate_load_pattern(input int word_address);
    return word_address * 32'h9E37_79B9 ^ 32'h0F1E_2D3C;
  endfunction

  initial begin
    bit  ok;
    byte payload [$], response [$], status;
    int  offset;
    #1;
    if (rate_on && rate_host_load) begin
      usb_shared = 1'b1;
      wait (board_reset_n && dut.rst_usb_n && dut.rst_core_n && dut.rst_mem_n && dut.sdram.controller.ready);

      rate_load_written = 1'b1;
      for (offset = 0; offset < RateLoadWords; offset += RateLoadCommandWords) begin
        int words [$];
        words.delete();
        for (int i = 0; i < RateLoadCommandWords; i++)
          words.push_back(rate_load_pattern(RateLoadAddress / 4 + offset + i));
        ports_mem_write_payload(RateLoadAddress + 4 * offset, words, payload);
        command(8'h04, payload, ok, status, response);
        rate_load_written &= ok && status == 0;
      end
      rate_load_written_at = $realtime;
      $display("rate: host load region of %0d words written at %0t ps", RateLoadWords, $time);

      offset = 0;
      while (!rate_load_stop) begin
        int address;
        address = RateLoadAddress + 4 * offset;
        payload = '{byte'(address), byte'(address >> 8), byte'(address >> 16), byte'(address >> 24),
                    byte'(RateLoadCommandWords), byte'(RateLoadCommandWords >> 8)};
        command(8'h03, payload, ok, status, response);
        rate_load_commands++;
        if (ok && status == 0 && response.size() == 7 + 4 * RateLoadCommandWords) begin
          for (int i = 0; i < RateLoadCommandWords; i++) begin
            rate_load_words_checked++;
            if (ports_word(response, i) != rate_load_pattern(RateLoadAddress / 4 + offset + i)) begin
              rate_load_words_wrong++;
              if (rate_load_words_wrong <= 10)
                $display("FAIL rate: host load word %08x read %08x at %0t ps", RateLoadAddress / 4 + offset + i,
                         ports_word(response, i), $time);
            end
          end
        end else begin
          rate_load_failed++;
          if (rate_load_failed <= 10)
            $display("FAIL rate: host load MEM_READ at %08x %0s at %0t ps", address,
                     ok ? $sformatf("answered status %0d", status) : "without a good response", $time);
          usb.discard_received();
          #2ms;
        end
        offset = (offset + RateLoadCommandWords) % RateLoadWords;
      end
    end
  end

  // end of the run: stop the triggers, let the last pairs finish, read the
  // counters over the register bus
  int     rate_triggers_at_stop = 0;
  realtime rate_stop_time = 0.0;
  int     rate_register_admitted, rate_register_dropped, rate_register_aborted;
  int     rate_register_discarded_left, rate_register_discarded_right;
  bit     rate_registers_read = 1'b0;

  // A ring read of the main loop can be in progress when the pause starts,
  // so we wait out its longest command (6.7 ms of receive time-out) first.
  // Short frames give short reads, and their cases wait less.
  task automatic rate_pause();
    host_paused = 1'b1;
    #(rate_pause_us * 1us);
  endtask

  initial begin
    bit ok, all_ok;
    #1;
    if (rate_on) begin
      wait (triggers_seen >= rate_triggers);
      rate_pause();
      reg_write(32'h028, 0, ok);
      rate_triggers_at_stop = triggers_seen;
      rate_stop_time = $realtime;
      $display("rate: triggers stopped after %0d at %0t ps", rate_triggers_at_stop, $time);
      host_paused = 1'b0;

      // The last frames end 16 ms after their trigger, and a complete pair
      // waits at most one start interval before it is admitted.
      #(rate_tail_us * 1us);
      wait (records >= rate_admissions);
      rate_pause();
      all_ok = ok;
      reg_read(32'h080, rate_register_admitted, ok);
      all_ok &= ok;
      reg_read(32'h084, rate_register_dropped, ok);
      all_ok &= ok;
      reg_read(32'h088, rate_register_aborted, ok);
      all_ok &= ok;
      reg_read(32'h08C, rate_register_discarded_left, ok);
      all_ok &= ok;
      reg_read(32'h090, rate_register_discarded_right, ok);
      all_ok &= ok;
      rate_registers_read = all_ok;
      rate_load_stop = 1'b1;
      pairs_wanted = records;
      host_paused = 1'b0;
    end
  end

  // summary
  function automatic real rate_mbps(input longint words, input realtime span);
    return real'(words) * 4.0 / (span * 1.0e-12) / 1.0e6;
  endfunction

  int rate_summary_file;

  task automatic rate_line(input string name, input string value, input string target, input string verdict);
    $fdisplay(rate_summary_file, "| %-44s | %-22s | %-26s | %-4s |", name, value, target, verdict);
  endtask

  // Host port by source over the span of the port rates, and its credit. The
  // credit gains 32 cycles a window, so a port at its cap is charged 32
  // cycles in every window of the span.
  task automatic rate_host_summary(input int first, input int running, input realtime span);
    string   names [4];
    longint  words, charged, windows, spent;
    real     credit_used;
    bit      cap_ok;
    names[HostRingRead] = "host RING_READ";
    names[HostLoadRead] = "host MEM_READ";
    names[HostResultWrite] = "result writes";
    names[HostLoadWrite] = "host MEM_WRITE";
    for (int source = 0; source < 4; source++) begin
      words = rate_admit_host_words[running][source] - rate_admit_host_words[first][source];
      rate_line({names[source], ", words and MB/s"}, $sformatf("%0d, %.2f", words, rate_mbps(words, span)), "", "");
    end
    words = rate_admit_words[running][3] - rate_admit_words[first][3];
    rate_line("host port, words", $sformatf("%0d", words), "", "");

    charged = rate_admit_host_charged[running] - rate_admit_host_charged[first];
    windows = rate_admit_host_windows[running] - rate_admit_host_windows[first];
    spent = rate_admit_host_spent[running] - rate_admit_host_spent[first];
    credit_used = windows > 0 ? real'(charged) / (32.0 * real'(windows)) : 0.0;
    cap_ok = windows > 0 && credit_used >= 0.95;
    rate_line("host cycles charged per 1,024-cycle window", windows > 0 ?
              $sformatf("%.2f (%.2f%%)", real'(charged) / real'(windows), 100.0 * real'(charged) / real'(windows) / 1024.0) :
              "no window", "cap 32 (3.13%)", "");
    rate_line("windows ending with the host credit spent", windows > 0 ?
              $sformatf("%0d of %0d (%.1f%%)", spent, windows, 100.0 * real'(spent) / real'(windows)) : "no window", "", "");
    rate_line("host credit used", $sformatf("%.1f%%", 100.0 * credit_used), rate_host_cap ? "at least 95%" : "",
              rate_host_cap ? (cap_ok ? "pass" : "FAIL") : "");
    if (rate_host_cap)
      check(cap_ok, $sformatf("rate: host port charged %0d cycles in %0d windows, %.1f%% of its credit, at least 95%%",
                              charged, windows, 100.0 * credit_used));
    rate_line("ring fill after the first admission, highest", $sformatf("%0d of %0d words", rate_ring_fill_worst,
              int'(dut.host.ring_size)), "", "");
  endtask

  always @(end_of_run) begin
    if (rate_on) begin
      int      first, last, running, intervals_bad, interval_min, interval_max, not_admitted, unanswered;
      int      unanswered_late;
      realtime span;
      real     capture_rate, replay_rate, host_rate, patch_rate, pair_use_worst, pair_use_sum;
      real     ms_use, phase_worst, phase_sum, array_fraction, array_worst;
      real     capture_expected, replay_expected, frame_edge;
      bit      capture_ok, replay_ok;
      int      trigger_period;
      longint  patch_min, patch_max;
      bit      ok;

      trigger_period = frame_period != 0 ? frame_period : 833333;
      rate_full_size = width == 1280 && height == 800;
      rate_summary_file = $fopen({case_dir, "/rate_summary.txt"}, "w");
      $fdisplay(rate_summary_file, "| %-44s | %-22s | %-26s | %-4s |", "Figure", "Measured", "Target", "");
      $fdisplay(rate_summary_file, "|%s|%s|%s|%s|", {46{"-"}}, {24{"-"}}, {28{"-"}}, {6{"-"}});

      // admission intervals
      first = 0;
      last = rate_admissions - 1;
      intervals_bad = 0;
      interval_min = '1 >> 1;
      interval_max = 0;
      for (int i = 1; i < rate_admissions; i++) begin
        int interval;
        interval = int'(rate_admit_core[i] - rate_admit_core[i - 1]);
        if (interval < interval_min) interval_min = interval;
        if (interval > interval_max) interval_max = interval;
        if (interval < rate_interval - RateIntervalSpread || interval > rate_interval + RateIntervalSpread) begin
          intervals_bad++;
          if (intervals_bad <= 10)
            $display("FAIL rate: admission %0d came %0d cycles after admission %0d", i, interval, i - 1);
        end
      end
      check(rate_admissions >= 2 && intervals_bad == 0,
            $sformatf("rate: %0d admissions, every interval %0d +- %0d cycles (%0d to %0d seen, %0d outside)",
                      rate_admissions, rate_interval, RateIntervalSpread, interval_min, interval_max, intervals_bad));

      // The mean interval differs from the start interval only by the
      // difference of the first and last lock round trips.
      if (rate_admissions >= 2) begin
        longint  total;
        real     mean, pairs_per_second, target_per_second;
        bit      mean_ok;
        total = rate_admit_core[last] - rate_admit_core[first];
        mean = real'(total) / real'(last - first);
        mean_ok = total >= longint'(last - first) * longint'(rate_interval) - RateIntervalSpread &&
                  total <= longint'(last - first) * longint'(rate_interval) + RateIntervalSpread;
        pairs_per_second = 50.0e6 / mean;
        target_per_second = 50.0e6 / real'(rate_interval);
        check(mean_ok, $sformatf("rate: mean admission interval %.4f cycles, %0d +- %.4f (%.4f pairs/s at 50 MHz against %.4f)",
                                 mean, rate_interval, real'(RateIntervalSpread) / real'(last - first), pairs_per_second,
                                 target_per_second));
        rate_line("mean admission interval, cycles", $sformatf("%.4f", mean),
                  $sformatf("%0d +- %.4f", rate_interval, real'(RateIntervalSpread) / real'(last - first)),
                  mean_ok ? "pass" : "FAIL");
        rate_line("pairs per second at 50 MHz", $sformatf("%.4f", pairs_per_second),
                  $sformatf("%.4f", target_per_second), mean_ok ? "pass" : "FAIL");
        rate_line("pairs per second, simulated time", $sformatf("%.4f", real'(last - first) /
                  ((rate_admit_time[last] - rate_admit_time[first]) * 1.0e-12)), "", "");
      end
      rate_line("admissions", $sformatf("%0d", rate_admissions), "", "");
      rate_line("admission interval, cycles", $sformatf("%0d to %0d", interval_min, interval_max),
                $sformatf("%0d +- %0d", rate_interval, RateIntervalSpread), intervals_bad == 0 ? "pass" : "FAIL");

      // Select to select: never under the start interval, and exactly it
      // unless another condition held the select. The interval must run out
      // exactly one start interval after the select of the admitted pair.
      begin
        int select_short, select_exact, select_held, elapsed_wrong, select_min, select_max;
        select_short = 0;
        select_exact = 0;
        select_held = 0;
        elapsed_wrong = 0;
        select_min = '1 >> 1;
        select_max = 0;
        for (int i = 1; i < rate_admissions; i++) begin
          longint select_interval, elapsed_after;
          select_interval = rate_select_core[i] - rate_select_core[i - 1];
          elapsed_after = rate_elapsed_core[i - 1] - rate_select_core[i - 1];
          if (select_interval < select_min) select_min = int'(select_interval);
          if (select_interval > select_max) select_max = int'(select_interval);
          if (select_interval < rate_interval) begin
            select_short++;
            if (select_short <= 10)
              $display("FAIL rate: select of admission %0d came %0d cycles after the one before", i, select_interval);
          end else if (select_interval == rate_interval) begin
            select_exact++;
          end else begin
            select_held++;
          end
          if (rate_interval > 0 && elapsed_after != rate_interval) begin
            elapsed_wrong++;
            if (elapsed_wrong <= 10)
              $display("FAIL rate: start interval ran out %0d cycles after the select of admission %0d", elapsed_after,
                       i - 1);
          end
        end
        check(rate_admissions >= 2 && select_short == 0 && elapsed_wrong == 0 && rate_select_core[0] >= 0,
              $sformatf("rate: select to select %0d to %0d cycles, %0d exactly %0d, %0d held by another condition, %0d short; interval ran out other than %0d cycles after the select %0d times",
                        select_min, select_max, select_exact, rate_interval, select_held, select_short, rate_interval,
                        elapsed_wrong));
        rate_line("select to select, cycles", $sformatf("%0d to %0d", select_min, select_max),
                  $sformatf("at least %0d", rate_interval), select_short == 0 && elapsed_wrong == 0 ? "pass" : "FAIL");
      end

      // Drops against triggers. A discarded frame, or a trigger that one
      // sensor did not take, leaves that index without a complete pair, so it
      // is neither admitted nor dropped.
      unanswered = 0;
      unanswered_late = 0;
      for (int i = 0; i < rate_triggers_at_stop && i < RateMaxTriggers; i++) begin
        if (!(rate_answered[0][i] && rate_answered[1][i])) begin
          unanswered++;
          if (i >= rate_triggers_at_admission) unanswered_late++;
        end
      end
      not_admitted = rate_triggers_at_stop - rate_register_admitted - rate_register_discarded_left - unanswered;
      check(rate_registers_read && rate_register_admitted == rate_admissions,
            $sformatf("rate: ADMITTED_PAIRS reads %0d, %0d rate_admissions seen", rate_register_admitted, rate_admissions));
      check(rate_registers_read && triggers_seen == rate_triggers_at_stop && rate_register_dropped == not_admitted,
            $sformatf("rate: DROPPED_PAIRS reads %0d, %0d triggers less %0d admitted, %0d discarded and %0d not taken by both sensors give %0d",
                      rate_register_dropped, rate_triggers_at_stop, rate_register_admitted, rate_register_discarded_left,
                      unanswered, not_admitted));
      check(rate_triggers_at_stop <= RateMaxTriggers && unanswered_late == 0,
            $sformatf("rate: both sensors took every trigger from the first admission on (%0d of %0d triggers untaken, %0d before it)",
                      unanswered_late, rate_triggers_at_stop - rate_triggers_at_admission, unanswered - unanswered_late));
      check(rate_registers_read && rate_register_aborted == 0 && rate_register_discarded_left == rate_register_discarded_right &&
            rate_discards_after_admission == 0,
            $sformatf("rate: no aborted pair, discarded frames %0d and %0d, none after the first admission",
                      rate_register_discarded_left, rate_register_discarded_right));
      check(records == rate_admissions, $sformatf("rate: %0d records read for %0d rate_admissions", records, rate_admissions));
      rate_line("triggers", $sformatf("%0d", rate_triggers_at_stop), $sformatf("at least %0d", rate_min_triggers),
                rate_triggers_at_stop >= rate_min_triggers ? "pass" : "FAIL");
      rate_line("DROPPED_PAIRS", $sformatf("%0d", rate_register_dropped),
                $sformatf("%0d (%0d pairs less %0d admitted)", not_admitted, not_admitted + rate_register_admitted,
                          rate_register_admitted),
                rate_register_dropped == not_admitted ? "pass" : "FAIL");
      check(rate_triggers_at_stop >= rate_min_triggers, $sformatf("rate: %0d triggers, at least %0d", rate_triggers_at_stop,
                                                             rate_min_triggers));

      // Port rates between the first admission and the last one before the
      // triggers stopped, so that capture ran through the whole span.
      running = first;
      for (int i = 0; i < rate_admissions; i++) if (rate_admit_time[i] <= rate_stop_time) running = i;
      if (running > first) begin
        span = rate_admit_time[running] - rate_admit_time[first];
        capture_rate = rate_mbps(rate_admit_words[running][0] + rate_admit_words[running][1] - rate_admit_words[first][0]
                                 - rate_admit_words[first][1], span);
        replay_rate = rate_mbps(rate_admit_words[running][2] - rate_admit_words[first][2], span);
        host_rate = rate_mbps(rate_admit_words[running][3] - rate_admit_words[first][3], span);
        patch_rate = rate_mbps(rate_admit_words[running][4] - rate_admit_words[first][4], span);
        capture_expected = 2.0 * real'(width) * real'(height) * 50.0e6 / real'(trigger_period) / 1.0e6;
        replay_expected = 2.0 * real'(width) * real'(height) * real'(running - first) / (span * 1.0e-12) / 1.0e6;
        frame_edge = 2.0 * real'(width) * real'(height) / (span * 1.0e-12) / 1.0e6;
        capture_ok = capture_rate > capture_expected - frame_edge && capture_rate < capture_expected + frame_edge;
        replay_ok = replay_rate > replay_expected - frame_edge && replay_rate < replay_expected + frame_edge;
        rate_line("capture, MB/s", $sformatf("%.2f", capture_rate),
                  $sformatf("123 (%.2f +- %.2f)", capture_expected, frame_edge), capture_ok ? "pass" : "FAIL");
        rate_line("replay, MB/s", $sformatf("%.2f", replay_rate),
                  $sformatf("82 (%.2f +- %.2f)", replay_expected, frame_edge), replay_ok ? "pass" : "FAIL");
        rate_line("patch, MB/s", $sformatf("%.2f", patch_rate), "about 60", patch_rate <= 60.0 ? "pass" : "FAIL");
        rate_line("host and result, MB/s", $sformatf("%.2f", host_rate), "cap 16.7 (32 of 1,024 cycles)",
                  host_rate <= 16.7 ? "pass" : "FAIL");
        check(capture_ok, $sformatf("rate: capture %.2f MB/s, %.2f within one frame pair (%.2f)", capture_rate,
                                    capture_expected, frame_edge));
        check(replay_ok, $sformatf("rate: replay %.2f MB/s, %.2f within one frame pair (%.2f)", replay_rate,
                                   replay_expected, frame_edge));
        if (rate_full_size) check(patch_rate <= 60.0, $sformatf("rate: patch %.2f MB/s, at most about 60", patch_rate));
        check(host_rate <= 16.7, $sformatf("rate: host %.2f MB/s, at most 16.7", host_rate));
        rate_host_summary(first, running, span);

        // bus use per pair cycle
        pair_use_worst = 0.0;
        pair_use_sum = 0.0;
        for (int i = 1; i < rate_admissions; i++) begin
          real share;
          share = real'(rate_admit_busy[i] - rate_admit_busy[i - 1]) / real'(rate_admit_mem[i] - rate_admit_mem[i - 1]);
          pair_use_sum += share;
          if (share > pair_use_worst) pair_use_worst = share;
        end
        rate_line("bus use per pair cycle, mean and worst", $sformatf("%.1f%%, %.1f%%", 100.0 * pair_use_sum /
                  real'(rate_admissions - 1), 100.0 * pair_use_worst), "70%", pair_use_worst <= 0.70 ? "pass" : "FAIL");
        check(pair_use_worst <= 0.70, $sformatf("rate: bus use per pair cycle at most %.1f%%, limit 70%%",
                                                100.0 * pair_use_worst));
      end else if (rate_host_cap) begin
        check(1'b0, "rate: host port at its cap, but no span of admissions to measure it over");
      end

      if (rate_host_load) begin
        rate_line("host load, MEM_READ commands, words checked", $sformatf("%0d, %0d", rate_load_commands,
                  rate_load_words_checked), "every word as written",
                  rate_load_failed == 0 && rate_load_words_wrong == 0 ? "pass" : "FAIL");
        check(rate_load_written && rate_admissions > 0 && rate_load_written_at < rate_admit_time[0] &&
              rate_load_commands > 0 && rate_load_failed == 0 && rate_load_words_wrong == 0,
              $sformatf("rate: host load region written at %.3f ms, before the first admission, %0d MEM_READ commands, %0d failed, %0d of %0d words wrong",
                        rate_load_written_at / 1.0e9, rate_load_commands, rate_load_failed, rate_load_words_wrong,
                        rate_load_words_checked));
      end

      // bus use per 1 ms window
      ms_use = real'(rate_window_ms_worst) / real'(RateWindowsPerMs * 1024);
      rate_line("bus use, worst 1 ms window", $sformatf("%.1f%% at %.3f ms", 100.0 * ms_use,
                rate_window_ms_worst_time / 1.0e9), "70%", rate_window_count >= RateWindowsPerMs && rate_windows_over == 0 ? "pass" : "FAIL");
      rate_line("bus use, worst 1,024-cycle window", $sformatf("%0d cycles", rate_window_worst), "", "");
      check(rate_window_count >= RateWindowsPerMs && rate_windows_over == 0,
            $sformatf("rate: worst 1 ms window %.1f%% busy, %0d of %0d windows above 70%%", 100.0 * ms_use,
                      rate_windows_over, rate_window_count - RateWindowsPerMs + 1));

      // descriptor phase
      phase_worst = 0.0;
      phase_sum = 0.0;
      patch_min = 64'h7FFF_FFFF_FFFF_FFFF;
      patch_max = 0;
      for (int i = 0; i < rate_phases; i++) begin
        real length;
        length = real'(rate_phase_cycles[i]) * 0.02;
        phase_sum += length;
        if (length > phase_worst) phase_worst = length;
        if (rate_phase_patches[i] < patch_min) patch_min = rate_phase_patches[i];
        if (rate_phase_patches[i] > patch_max) patch_max = rate_phase_patches[i];
      end
      if (rate_phases > 0) begin
        rate_line("descriptor phase, mean and longest, ms", $sformatf("%.2f, %.2f", phase_sum / 1000.0 /
                  real'(rate_phases), phase_worst / 1000.0),
                  K == 512 ? "14.6 (16.9 host at cap)" : "16.8 (19.4 host at cap)",
                  rate_phases >= rate_admissions - 1 && (phase_worst <= RatePhaseLimitUs || !rate_full_size) ? "pass" : "FAIL");
        rate_line("patches per descriptor phase", $sformatf("%0d to %0d", patch_min, patch_max),
                  $sformatf("%0d,%03d", RatePatches / 1000, RatePatches % 1000), "");
      end
      check(rate_phases >= rate_admissions - 1 && rate_phases > 0 && (phase_worst <= RatePhaseLimitUs || !rate_full_size),
            $sformatf("rate: %0d descriptor rate_phases, longest %.2f ms, at most %.1f", rate_phases, phase_worst / 1000.0,
                      RatePhaseLimitUs / 1000.0));

      // similarity array
      array_worst = 0.0;
      for (int i = 0; i < rate_array_pairs; i++)
        if (real'(rate_array_pair_cycles[i]) > array_worst) array_worst = real'(rate_array_pair_cycles[i]);
      array_fraction = rate_admissions >= 2 ? real'(rate_admit_array[last] - rate_admit_array[first]) /
                                         real'(rate_admit_core[last] - rate_admit_core[first]) : 0.0;
      rate_line("similarity array busy, first to last admission", $sformatf("%.1f%%", 100.0 * array_fraction),
                $sformatf("%.0f%%", 100.0 * real'(RateMatchingCycles) / 1.25e6), "");
      rate_line("similarity array cycles per pair, longest", $sformatf("%.0f (%.1f%%)", array_worst,
                100.0 * array_worst / real'(rate_interval)),
                $sformatf("%.0f%% of 1,250,000", 100.0 * real'(RateMatchingCycles) / 1.25e6),
                array_worst <= real'(rate_interval) ? "pass" : "FAIL");
      check(rate_array_pairs > 0 && array_worst <= real'(rate_interval),
            $sformatf("rate: similarity array busy at most %.0f cycles a pair, within the start interval",
                      array_worst));

      $fclose(rate_summary_file);
      $display("rate: summary in %s/rate_summary.txt", case_dir);
    end
  end
