// modes cases: sensor start offsets, frame-size changes, a small result ring

  // +modes=offset, size or ring picks the case. Every name here starts with
  // modes_ because the case files share the scope of tb_top.
  string  modes_case = "";
  int     modes_log;
  longint modes_cycles = 0;

  always @(posedge dut.clk_core) modes_cycles++;

  function automatic void modes_split(input string text, output string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // The case holds the host from the start and issues its own commands once
  // the core window is programmed. The main loop reads the ring again when
  // host_paused is cleared.
  task automatic modes_take_host();
    host_paused = 1'b1;
    wait (dut.core.control_run);
    #100us;
  endtask

  // ------------------------------------------------------------------
  // sensor log for the compare

  // Every frame start at the sensor pins with the trigger it answers and its
  // size, and every sync edge that the core counts.
  always @(posedge cam_l_fv) if (modes_case != "")
    $fdisplay(modes_log, "frame L %0d %0d %0d %0d", triggers_seen - 1, $time, left_sensor.width, left_sensor.height);

  always @(posedge cam_r_fv) if (modes_case != "")
    $fdisplay(modes_log, "frame R %0d %0d %0d %0d", triggers_seen - 1, $time, right_sensor.width,
              right_sensor.height);

  always @(posedge imu_sync) if (modes_case != "" && dut.rst_core_n) $fdisplay(modes_log, "sync %0d", $time);

  // ------------------------------------------------------------------
  // admissions, from the led[3] pin

  // An admission interval counts only when both admissions fall in one
  // steady phase. The offset case ends a phase whenever a sensor goes to
  // standby, because the pairs stop until it is back.
  longint modes_admit_cycle [$];
  int     modes_admit_phase [$];
  int     modes_phase = 0;
  bit     modes_phase_open = 1'b1;

  // When the start interval, counted from the select of the last admitted
  // pair, runs out without a ready pair, the newest frames of the two
  // cameras are printed, so a late admission shows why.
  always @(posedge dut.clk_core) begin
    if (modes_case == "offset" && dut.rst_core_n && dut.core.scheduler.since_admission == start_interval &&
        !dut.core.scheduler.pair_ready && modes_admit_cycle.size() > 0)
      $display("modes: start interval over at %0t ps without a ready pair (newest left trigger %0d, right %0d, consumed %b)",
               $time, dut.core.scheduler.newest_trigger[0], dut.core.scheduler.newest_trigger[1],
               dut.core.scheduler.newest_consumed);
  end

  always @(led[3]) if (modes_case != "" && dut.rst_core_n && board_reset_n) begin
    modes_admit_cycle.push_back(modes_cycles);
    modes_admit_phase.push_back(modes_phase_open ? modes_phase : -1);
    $fdisplay(modes_log, "admit %0d %0d", $time, modes_cycles);
  end

  // ------------------------------------------------------------------
  // trigger delays

  // Each sensor steps its trigger-to-frame-start delay through eight values
  // from 40 pixel clocks to the largest delay, one step per frame, left and
  // right in a different order. A delay is set when the previous frame ends.
  real modes_delay_max_us = 0.0;

  function automatic int modes_delay(input real period_ps, input int step);
    int top;
    top = int'(modes_delay_max_us * 1.0e6 / period_ps);
    if (top <= 40) return 40;
    return 40 + (top - 40) * (step % 8) / 7;
  endfunction

  int modes_left_frames = 0;
  int modes_right_frames = 0;

  always @(negedge cam_l_fv) if (modes_case == "offset") begin
    modes_left_frames++;
    left_sensor.trigger_delay = modes_delay(left_sensor.period_ps, 3 * modes_left_frames);
  end

  always @(negedge cam_r_fv) if (modes_case == "offset") begin
    modes_right_frames++;
    right_sensor.trigger_delay = modes_delay(right_sensor.period_ps, 5 * modes_right_frames + 2);
  end

  // ------------------------------------------------------------------
  // offset case

  // The left sensor answers every trigger. The right one is in standby until
  // an offset after a trigger of the programmed period, then answers
  // triggers until the case has seen enough admissions, and goes to standby
  // again before the next offset.
  string  modes_offsets [$];
  int     modes_pair_window = 0;
  int     modes_admissions_per_phase = 4;
  int     modes_tolerance = 100;

  initial begin
    string text;
    bit    ok;
    if ($value$plusargs("modes=%s", text)) modes_case = text;
    if (modes_case != "") begin
      wait (case_dir != "");
      modes_log = $fopen({case_dir, "/sensors.txt"}, "w");
      if ($value$plusargs("delay_max_us=%s", text)) modes_delay_max_us = text.atoreal();
      void'($value$plusargs("pair_window=%d", modes_pair_window));
      void'($value$plusargs("admissions_per_phase=%d", modes_admissions_per_phase));
      void'($value$plusargs("admission_tolerance=%d", modes_tolerance));
    end

    if (modes_case == "offset") begin
      if ($value$plusargs("come_up_us=%s", text)) modes_split(text, modes_offsets);
      if (modes_offsets.size() == 0) modes_offsets.push_back("0");
      right_sensor.standby = 1'b1;
      modes_phase_open = 1'b0;
      modes_take_host();
      if (modes_pair_window != 0) begin
        reg_write(32'h02C, modes_pair_window, ok);
        check(ok && modes_admit_cycle.size() == 0,
              $sformatf("PAIR_WINDOW set to %0d before the first admission", modes_pair_window));
      end
      host_paused = 1'b0;

      // Trigger 1 is the first of the programmed period, and the first
      // offset counts from it.
      wait (triggers_seen >= 1);
      foreach (modes_offsets[i]) begin
        real offset_us;
        int  target;
        offset_us = modes_offsets[i].atoreal();
        @(posedge cam_l_trigger);
        #(offset_us * 1us);
        right_sensor.standby = 1'b0;
        modes_phase++;
        modes_phase_open = 1'b1;
        $display("modes: right sensor up %.1f us after trigger %0d", offset_us, triggers_seen - 1);
        target = modes_admit_cycle.size() + modes_admissions_per_phase;
        wait (modes_admit_cycle.size() >= target);
        if (i + 1 < modes_offsets.size()) begin
          modes_phase_open = 1'b0;
          right_sensor.standby = 1'b1;
        end
      end

      // End once every admitted pair has its record.
      pairs_wanted = modes_admit_cycle.size();
    end
  end

  // ------------------------------------------------------------------
  // size case

  // Each step changes FRAME_WIDTH, FRAME_HEIGHT and the size of both sensors
  // at one moment relative to a frame F:
  //   before  between frames, before the trigger of F, so F has the new size
  //   during  while both sensors send F, so F keeps the old size
  //   split   after the left sensor has started F and before the right one
  //           does, so F is old on the left and new on the right and must
  //           not pair, though it would be admitted at once if it did
  //   after   when F is complete in both cameras and waits for admission, so
  //           F is replayed at the old size
  // A sensor takes a new size at its next frame start, as the writers do.
  string modes_steps [$];
  int    modes_steps_done = 0;
  int    modes_main_width, modes_main_height;

  // images of the size that each sensor sends at this trigger
  task automatic modes_load(input int camera, input int trigger, input int frame_width, input int frame_height);
    string folder, name;
    if (frame_width == modes_main_width && frame_height == modes_main_height) folder = case_dir;
    else folder = $sformatf("%s/%0dx%0d", case_dir, frame_width, frame_height);
    name = $sformatf("%s/%s%04d.hex", folder, camera ? "R" : "L", trigger % frames);
    if (camera) right_sensor.load_image(name);
    else left_sensor.load_image(name);
  endtask

  always @(posedge cam_l_trigger) if (modes_case == "size") begin
    #1;
    modes_load(0, triggers_seen - 1, left_sensor.next_width != 0 ? left_sensor.next_width : left_sensor.width,
               left_sensor.next_width != 0 ? left_sensor.next_height : left_sensor.height);
    modes_load(1, triggers_seen - 1, right_sensor.next_width != 0 ? right_sensor.next_width : right_sensor.width,
               right_sensor.next_width != 0 ? right_sensor.next_height : right_sensor.height);
  end

  // Both registers are written, and the sensors take the new size in the
  // cycle the height register changes, so no frame starts between the two.
  // The state of the sensors and the scheduler at that moment is kept for
  // the step's check.
  longint modes_landed;
  longint modes_landed_trigger;
  bit [1:0] modes_landed_busy;
  bit [1:0] modes_landed_fv;
  bit     modes_landed_waiting;

  int modes_target_width = 0;
  int modes_target_height = 0;

  always @(posedge dut.clk_core) begin
    if (modes_target_width != 0 && dut.frame_width_units == 5'(modes_target_width / 64) &&
        dut.frame_height_units == 5'(modes_target_height / 32)) begin
      modes_landed = $time;
      modes_landed_trigger = triggers_seen - 1;
      modes_landed_busy = {right_sensor.busy, left_sensor.busy};
      modes_landed_fv = {cam_r_fv, cam_l_fv};
      modes_landed_waiting = dut.core.scheduler.newest_valid == 2'b11 &&
                             dut.core.scheduler.newest_consumed == 2'b00 && dut.core.scheduler.frames_agree;
      left_sensor.next_width = modes_target_width;
      left_sensor.next_height = modes_target_height;
      right_sensor.next_width = modes_target_width;
      right_sensor.next_height = modes_target_height;
      // a sensor that has its trigger but has not started the frame yet
      if (right_sensor.busy && !cam_r_fv) modes_load(1, triggers_seen - 1, modes_target_width, modes_target_height);
      if (left_sensor.busy && !cam_l_fv) modes_load(0, triggers_seen - 1, modes_target_width, modes_target_height);
      modes_target_width = 0;
    end
  end

  task automatic modes_change(input int frame_width, input int frame_height, output bit ok);
    bit step_ok;
    modes_landed = 0;
    modes_target_height = frame_height;
    modes_target_width = frame_width;
    reg_write(32'h014, frame_width / 64, ok);
    reg_write(32'h018, frame_height / 32, step_ok);
    ok &= step_ok;
    #1us;
    ok &= modes_landed != 0;
  endtask

  initial begin
    if ($test$plusargs("modes=size")) begin
      string text;
      bit    ok;
      int    settle, target;
      if ($value$plusargs("size_steps=%s", text)) modes_split(text, modes_steps);
      if (!$value$plusargs("settle=%d", settle)) settle = 2;
      wait (case_dir != "" && width != 0);
      modes_main_width = width;
      modes_main_height = height;
      modes_take_host();

      foreach (modes_steps[i]) begin
        string  moment;
        int     colon, times_sign, frame_width, frame_height;
        longint trigger_before;
        bit     good;
        colon = 0;
        times_sign = 0;
        for (int k = 0; k < modes_steps[i].len(); k++) begin
          if (modes_steps[i][k] == ":") colon = k;
          if (modes_steps[i][k] == "x") times_sign = k;
        end
        moment = modes_steps[i].substr(0, colon - 1);
        frame_width = modes_steps[i].substr(colon + 1, times_sign - 1).atoi();
        frame_height = modes_steps[i].substr(times_sign + 1, modes_steps[i].len() - 1).atoi();

        // pairs at the size before the step
        target = modes_admit_cycle.size() + settle;
        wait (modes_admit_cycle.size() >= target);

        case (moment)
          "before": begin
            wait (!left_sensor.busy && !right_sensor.busy);
            trigger_before = triggers_seen - 1;
            modes_change(frame_width, frame_height, ok);
            good = modes_landed_trigger == trigger_before && modes_landed_busy == 2'b00;
          end
          "during": begin
            @(posedge cam_l_fv);
            wait (cam_r_fv);
            modes_change(frame_width, frame_height, ok);
            good = modes_landed_fv == 2'b11;
          end
          "split": begin
            // F must be a pair that would be admitted at once if it paired:
            // its left frame completes before the start interval runs out
            // and its right frame after. The right sensor's delay for F is
            // set at the trigger to make it so, and leaves at least 60 us for
            // the register writes after the left frame starts.
            real remaining_us, left_done_us, right_frame_us, delay_us;
            forever begin
              @(posedge cam_l_trigger);
              remaining_us = real'(start_interval - int'(dut.core.scheduler.since_admission)) * 0.020001;
              left_done_us = real'(40 + left_sensor.height * (left_sensor.width + left_sensor.line_blank) +
                                   left_sensor.frame_front + left_sensor.frame_back) * left_sensor.period_ps * 1.0e-6;
              right_frame_us = real'(frame_height * (frame_width + right_sensor.line_blank) + right_sensor.frame_front +
                                     right_sensor.frame_back) * right_sensor.period_ps * 1.0e-6;
              delay_us = remaining_us + 10.0 - right_frame_us;
              if (delay_us < 60.0) delay_us = 60.0;
              if (remaining_us > left_done_us + 10.0 &&
                  delay_us + right_frame_us < real'(frame_period) * 0.020001 - 20.0)
                break;
            end
            right_sensor.trigger_delay = int'(delay_us * 1.0e6 / right_sensor.period_ps);
            wait (cam_l_fv);
            modes_change(frame_width, frame_height, ok);
            good = modes_landed_fv == 2'b01 && modes_landed_busy[1];
            @(posedge cam_r_fv);
            right_sensor.trigger_delay = 40;
          end
          "after": begin
            // F is complete in both cameras and unconsumed, no newer frame
            // completes before the start interval runs out, and the
            // admission is at least 100 us away.
            forever begin
              @(posedge dut.clk_core);
              if (dut.core.scheduler.newest_valid == 2'b11 && dut.core.scheduler.newest_consumed == 2'b00 &&
                  dut.core.scheduler.frames_agree && !left_sensor.busy && !right_sensor.busy &&
                  dut.core.scheduler.since_admission + frame_period > start_interval &&
                  dut.core.scheduler.since_admission + 5000 < start_interval)
                break;
            end
            modes_change(frame_width, frame_height, ok);
            good = modes_landed_waiting && modes_landed_busy == 2'b00;
          end
          default: $fatal(1, "unknown size step %s", modes_steps[i]);
        endcase
        case (moment)
          "before": text = $sformatf("between frames, before trigger %0d", modes_landed_trigger + 1);
          "during": text = $sformatf("while both sensors send the frame of trigger %0d", modes_landed_trigger);
          "split": text = $sformatf("between the left and right frame starts of trigger %0d", modes_landed_trigger);
          default: text = $sformatf("after the frames of trigger %0d are complete, before their admission",
                                    modes_landed_trigger);
        endcase
        check(ok && good, $sformatf("size step %0d: %0dx%0d lands %s (%0d ps)", i, frame_width, frame_height, text,
                                    modes_landed));
        $fdisplay(modes_log, "step %s %0d %0d %0d %0d", moment, modes_landed_trigger, modes_landed, frame_width,
                  frame_height);
        modes_steps_done++;
      end

      target = modes_admit_cycle.size() + settle;
      wait (modes_admit_cycle.size() >= target);
      host_paused = 1'b0;
      pairs_wanted = modes_admit_cycle.size();
    end
  end

  // ------------------------------------------------------------------
  // ring case

  // The host sets a small ring and reads nothing until the ring is full,
  // holds off a while longer so that the formatter, the matcher and the
  // samplers back up, and then reads again.
  int  modes_ring_size = 0;
  int  modes_ring_hold_us = 1500;
  bit  modes_ring_full = 1'b0;
  bit  modes_ring_resumed = 1'b0;
  int  modes_overflows = 0;
  int  modes_dropped_during_hold = 0;
  int  modes_readout_stall = 0;
  int  modes_set_wait = 0;
  int  modes_readout_wait = 0;

  // The readout states are named rather than numbered, because the state
  // encoding moves whenever the formatter gains a state.
  always @(posedge dut.clk_core) if (modes_ring_full && !modes_ring_resumed) begin
    if (dut.core.formatter.state inside {dut.core.formatter.DescRequest, dut.core.formatter.DescBeats,
                                         dut.core.formatter.DescWord} &&
        dut.core.result_valid && !dut.core.result_ready)
      modes_readout_stall++;
    for (int c = 0; c < 2; c++) begin
      logic [1:0] target;
      target = {1'(c), dut.core.scheduler.rec_set[dut.core.scheduler.sample_index[c]][c]};
      if (dut.core.scheduler.set_request[c] && !dut.core.scheduler.granted[c] &&
          dut.core.scheduler.sample_found[c] &&
          dut.core.scheduler.rec_replayed[dut.core.scheduler.sample_index[c]][c] &&
          dut.core.scheduler.set_busy[target]) begin
        modes_set_wait++;
        if (dut.core.scheduler.set_readout[target]) modes_readout_wait++;
      end
    end
  end

  initial begin
    if ($test$plusargs("modes=ring")) begin
      bit     ok;
      int     value, dropped_before, words;
      longint started;
      void'($value$plusargs("ring_size=%d", modes_ring_size));
      void'($value$plusargs("ring_hold_us=%d", modes_ring_hold_us));
      modes_take_host();

      reg_write(32'h804, modes_ring_size, ok);
      check(ok, $sformatf("RING_SIZE written with %0d bytes", modes_ring_size));
      reg_read(32'h810, value, ok);
      check(ok && value[0] == 1'b0, $sformatf("ring size applied at once (RING_STATUS %0h)", value));

      started = $time;
      while (!modes_ring_full && $time - started < 40ms) begin
        #50us;
        reg_read(32'h810, value, ok);
        modes_ring_full = ok && value[1];
      end
      check(modes_ring_full, $sformatf("ring full at %0d us with the host stalled", $time / 1000000));
      $fdisplay(modes_log, "ring_full %0d", $time);
      reg_read(32'h814, modes_overflows, ok);
      check(ok && modes_overflows > 0, $sformatf("RING_OVERFLOWS counted the stall (%0d)", modes_overflows));
      reg_read(32'h084, dropped_before, ok);

      #(modes_ring_hold_us * 1us);
      $display("modes: after the hold the formatter is in state %s of record %0d, sets busy own %b next %b readout %b, set requests %b, granted %b",
               dut.core.formatter.state.name(), dut.core.formatter.sequence_number, dut.core.scheduler.set_own,
               dut.core.scheduler.set_next, dut.core.scheduler.set_readout, dut.core.scheduler.set_request,
               dut.core.scheduler.granted);
      reg_read(32'h084, value, ok);
      modes_dropped_during_hold = value - dropped_before;
      modes_ring_resumed = 1'b1;
      $fdisplay(modes_log, "ring_resumed %0d", $time);

      // Admissions stop here, so no new records follow. The host reads as
      // fast as the link allows until every admitted pair has its record,
      // and then hands the reads back to the main loop, which ends the run.
      reg_write(32'h00C, 32'h2, ok);
      check(ok, "run cleared after the hold");
      pairs_wanted = modes_admit_cycle.size();
      while (records < pairs_wanted) begin
        ring_read(ok, words);
        if (!ok) break;
      end
      host_paused = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // end checks

  always @(end_of_run) if (modes_case != "") begin
    int checked, low, high;
    checked = 0;
    low = 0;
    high = 0;
    for (int i = 1; i < modes_admit_cycle.size(); i++) begin
      if (modes_admit_phase[i] >= 0 && modes_admit_phase[i] == modes_admit_phase[i - 1]) begin
        int interval;
        interval = int'(modes_admit_cycle[i] - modes_admit_cycle[i - 1]);
        if (checked == 0 || interval < low) low = interval;
        if (checked == 0 || interval > high) high = interval;
        checked++;
      end
    end

    if (modes_case == "offset") begin
      check(checked >= modes_offsets.size() && low >= start_interval - RateIntervalSpread &&
            high <= start_interval + modes_tolerance,
            $sformatf("%0d admission intervals of %0d to %0d cycles against a start interval of %0d (-%0d, +%0d)",
                      checked, low, high, start_interval, RateIntervalSpread, modes_tolerance));
      check(right_sensor.standby == 1'b0 && modes_phase == modes_offsets.size(),
            $sformatf("right sensor came up at %0d offsets", modes_phase));
    end
    if (modes_case == "size")
      check(modes_steps_done == modes_steps.size() && modes_steps.size() > 0,
            $sformatf("%0d of %0d size steps made", modes_steps_done, modes_steps.size()));
    if (modes_case == "ring") begin
      check(modes_ring_resumed, "host resumed reading after the hold");
      check(modes_readout_stall > 0,
            $sformatf("formatter stalled in a descriptor readout for %0d cycles while the ring was full",
                      modes_readout_stall));
      check(modes_set_wait > 0,
            $sformatf("a sampler waited %0d cycles for a busy set while the ring was full (%0d of them for a set in readout)",
                      modes_set_wait, modes_readout_wait));
      check(modes_dropped_during_hold > 0,
            $sformatf("admissions stopped and %0d complete pairs were dropped during the hold",
                      modes_dropped_during_hold));
    end
    $fclose(modes_log);
  end
