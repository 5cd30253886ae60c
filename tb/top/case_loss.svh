// loss cases

  // +loss=C:POINT,... stops the pixel clock of camera C (L or R) at each point
  // in turn, for +loss_stop_us each. Points are the phases of the pair cycle
  // below, pair1 and pair2 (exactly one or two triggers missed) and s1
  // (frame-slot handoff scenario S1). A step written C:POINT:resume, or every
  // step with +loss_resume, keeps the frame that the stop cut short running
  // after the return instead of abandoning it.
  string   loss_steps [$];
  bit      loss_active = 1'b0;
  bit      loss_resume = 1'b0;
  longint  loss_stop_us = 0;
  string   loss_point_names [11] = '{"midline", "lastline", "framestart", "replay", "descriptors", "matching",
                                     "between", "admission", "pair1", "pair2", "s1"};

  function automatic bit loss_step_resumes(input string step);
    return step.len() > 9 && step.substr(step.len() - 7, step.len() - 1) == ":resume";
  endfunction

  function automatic string loss_point(input string step);
    return step.substr(2, step.len() - (loss_step_resumes(step) ? 8 : 1));
  endfunction

  initial begin
    string list;
    if ($value$plusargs("loss=%s", list)) begin
      int begin_at;
      loss_active = 1'b1;
      begin_at = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > begin_at) loss_steps.push_back(list.substr(begin_at, i - 1));
          begin_at = i + 1;
        end
      end
      if (!$value$plusargs("loss_stop_us=%d", loss_stop_us)) $fatal(1, "+loss needs +loss_stop_us");
      loss_resume = $test$plusargs("loss_resume");
      foreach (loss_steps[i]) begin
        bit known;
        string point;
        known = 1'b0;
        if (loss_steps[i].len() >= 3 && (loss_steps[i][0] == "L" || loss_steps[i][0] == "R") &&
            loss_steps[i][1] == ":") begin
          point = loss_point(loss_steps[i]);
          foreach (loss_point_names[n]) if (point == loss_point_names[n]) known = 1'b1;
        end
        if (!known) $fatal(1, "unknown loss step %s", loss_steps[i]);
      end
    end
  end

  // ------------------------------------------------------------------
  // logs

  // triggers by index, admissions and the headers that the formatter takes
  realtime loss_trigger_time [int];
  int      loss_admissions = 0;
  realtime loss_admission_time [$];
  bit [1:0] loss_admission_use [$];
  int      loss_header_sequence [$];
  int      loss_header_trigger [$];
  bit [1:0] loss_header_present [$];
  int      loss_header_previous_left [$];
  int      loss_header_previous_right [$];
  realtime loss_header_time [$];
  int      loss_aborts = 0;
  int      loss_declared [2] = '{0, 0};
  int      loss_resets = 0;

  // A camera must rejoin without a reset of any domain.
  always @(negedge dut.rst_core_n or negedge dut.rst_mem_n or negedge dut.rst_mem_rd_n or negedge dut.rst_pix_l_n or
           negedge dut.rst_pix_r_n or negedge dut.rst_usb_n)
    if (loss_active && loss_admissions > 0) loss_resets++;

  always @(posedge cam_l_trigger) begin
    #1;
    if (loss_active) loss_trigger_time[int'(dut.core.trigger_index)] = $realtime;
  end

  always @(posedge dut.clk_core) begin
    if (loss_active && dut.rst_core_n) begin
      if (dut.core.pair_admitted) begin
        loss_admissions++;
        loss_admission_time.push_back($realtime);
        loss_admission_use.push_back(dut.core.scheduler.score_frame_start);
        if (verbose)
          $display("loss: pair admitted at %0t ps, cameras %b, trigger %0d", $time,
                   dut.core.scheduler.score_frame_start,
                   dut.core.scheduler.rec_trigger[dut.core.scheduler.replay_index]);
      end
      if (dut.core.header_valid && dut.core.header_ready) begin
        loss_header_sequence.push_back(int'(dut.core.header_sequence));
        loss_header_trigger.push_back(int'(dut.core.header_trigger_index));
        loss_header_present.push_back(dut.core.header_present);
        loss_header_previous_left.push_back(int'(dut.core.header_previous_left));
        loss_header_previous_right.push_back(int'(dut.core.header_previous_right));
        loss_header_time.push_back($realtime);
      end
      if (dut.core.event_aborted) loss_aborts++;
      for (int c = 0; c < 2; c++) if (dut.core.scheduler.event_loss[c]) loss_declared[c]++;
    end
  end

  // ------------------------------------------------------------------
  // stops

  typedef struct {
    string   name;
    int      camera;
    bit      in_phase;
    string   state;
    realtime began;
    realtime ended;
    realtime ready;
    realtime back;
    real     cycle_offset;
    int      declared_before;
    int      declared_after;
    int      admissions_before;
  } loss_stop_t;

  loss_stop_t loss_stops [$];
  realtime    loss_cycle_time;

  function automatic bit loss_fv(input int camera);
    return camera == 0 ? left_sensor.fv : right_sensor.fv;
  endfunction

  function automatic bit loss_lv(input int camera);
    return camera == 0 ? left_sensor.lv : right_sensor.lv;
  endfunction

  function automatic bit loss_sensor_busy(input int camera);
    return camera == 0 ? left_sensor.busy : right_sensor.busy;
  endfunction

  task automatic loss_wait_core(input longint cycles);
    repeat (cycles) @(posedge dut.clk_core);
  endtask

  task automatic loss_wait_lines(input int camera, input int lines);
    for (int i = 0; i < lines; i++) begin
      if (camera == 0) @(posedge left_sensor.lv);
      else @(posedge right_sensor.lv);
    end
  endtask

  task automatic loss_wait_pixels(input int camera, input int count);
    if (camera == 0) repeat (count) @(negedge left_sensor.pclk);
    else repeat (count) @(negedge right_sensor.pclk);
  endtask

  task automatic loss_wait_frame_start(input int camera);
    if (camera == 0) @(posedge left_sensor.fv);
    else @(posedge right_sensor.fv);
  endtask

  task automatic loss_wait_frame_end(input int camera);
    if (camera == 0) @(negedge left_sensor.busy);
    else @(negedge right_sensor.busy);
  endtask

  task automatic loss_wait_admission(input bit [1:0] use_mask);
    do @(posedge dut.clk_core);
    while (!(dut.core.pair_admitted && (dut.core.scheduler.score_frame_start & use_mask) == use_mask));
  endtask

  function automatic string loss_state(input int camera);
    return $sformatf("FV %0d LV %0d, replaying %0d, sampler %0d busy %0d, pairing busy %0d",
                     loss_fv(camera), loss_lv(camera), dut.core.scheduler.replaying, camera,
                     dut.core.sampler_busy[camera], dut.core.pair_busy);
  endfunction

  // Waits for the point of the cycle and says whether the core and sensor are
  // then in the state that the point names.
  task automatic loss_wait_point(input string point, input int camera, output bit in_phase);
    case (point)
      "midline": begin
        loss_wait_frame_start(camera);
        loss_wait_lines(camera, height / 2);
        loss_wait_pixels(camera, width / 2);
        in_phase = loss_fv(camera) && loss_lv(camera);
      end
      "lastline": begin
        loss_wait_frame_start(camera);
        loss_wait_lines(camera, height);
        loss_wait_pixels(camera, width / 2);
        in_phase = loss_fv(camera) && loss_lv(camera);
      end
      "framestart": begin
        loss_wait_frame_start(camera);
        in_phase = loss_fv(camera) && !loss_lv(camera);
      end
      "replay": begin
        loss_wait_admission(2'b11);
        loss_wait_core(width * height / 2);
        in_phase = dut.core.scheduler.replaying;
      end
      "descriptors": begin
        do @(posedge dut.clk_core); while (!dut.core.set_grant[camera]);
        loss_wait_core(100);
        in_phase = dut.core.sampler_busy[camera];
      end
      "matching": begin
        do @(posedge dut.clk_core); while (!dut.core.pair_start);
        loss_wait_core(100);
        in_phase = dut.core.pair_busy;
      end
      "between": begin
        longint elapsed;
        @(negedge dut.core.scheduler.replaying);
        elapsed = longint'(dut.core.scheduler.since_admission);
        loss_wait_core((longint'(start_interval) - elapsed) / 2);
        in_phase = !dut.core.scheduler.replaying && !dut.core.pair_admitted &&
                   dut.core.scheduler.since_admission < start_interval;
      end
      "admission": begin
        do @(posedge dut.clk_core); while (!dut.core.scheduler.do_select);
        in_phase = 1'b1;
      end
      default: in_phase = 1'b0;
    endcase
  endtask

  function automatic real loss_offset();
    if (loss_admission_time.size() == 0) return -1.0;
    return ($realtime - loss_admission_time[$]) / loss_cycle_time;
  endfunction

  task automatic loss_stop(input string name, input int camera, input realtime duration, input bit in_phase,
                           input bit resume);
    loss_stop_t stop;
    stop.name = name;
    stop.camera = camera;
    stop.in_phase = in_phase;
    stop.state = loss_state(camera);
    stop.cycle_offset = loss_offset();
    stop.declared_before = loss_declared[camera];
    stop.admissions_before = loss_admissions;
    $display("loss: %s stop of the %s clock at %0t ps, %.3f of the cycle after the last admission (%s)",
             name, camera == 0 ? "left" : "right", $time, stop.cycle_offset, stop.state);
    if (camera == 0) begin
      left_sensor.stop_clock(duration, resume);
      stop.began = left_sensor.stop_began;
      stop.ended = left_sensor.stop_ended;
    end else begin
      right_sensor.stop_clock(duration, resume);
      stop.began = right_sensor.stop_began;
      stop.ended = right_sensor.stop_ended;
    end
    stop.declared_after = loss_declared[camera];
    loss_stops.push_back(stop);
  endtask

  // The ready time is known once a resumed frame has run out, and the camera
  // is back with its first admitted pair.
  task automatic loss_note_back();
    loss_stops[$].ready = loss_stops[$].camera == 0 ? left_sensor.ready_again : right_sensor.ready_again;
    loss_stops[$].back = $realtime;
  endtask

  // ------------------------------------------------------------------
  // scenario S1

  bit      s1_run = 1'b0;
  bit      s1_admitted = 1'b0;
  bit      s1_reset_done = 1'b0;
  bit      s1_window_ok = 1'b0;
  bit      s1_entry;
  int      s1_sequence;
  int      s1_trigger;
  bit [1:0] s1_slot;
  realtime s1_reset_time;
  int      s1_patch_reads = 0;
  int      s1_messages_after = 0;
  int      s1_grants_before = 0;
  int      s1_headers_before = 0;
  int      s1_records_after = 0;
  int      s1_headers_after = 0;
  int      s1_aborts_before = 0;
  bit      s1_entry_relocked = 1'b0;

  // Patch reads of the pair's right slot, and reads or releases of its pair
  // entry that reach the slot table after the reset.
  always @(posedge dut.clk_mem) begin
    if (s1_admitted && dut.rst_mem_n) begin
      if (!s1_reset_done && dut.mem_patch_req_valid && dut.mem_patch_req_ready && dut.mem_patch_req_camera &&
          dut.mem_patch_req_slot == s1_slot)
        s1_patch_reads++;
      if (s1_reset_done && !s1_entry_relocked && dut.mem_slot_req_valid && dut.mem_slot_req_ready &&
          dut.mem_slot_req_entry == s1_entry) begin
        if (dut.mem_slot_req_kind == 2'd0) s1_entry_relocked = 1'b1;
        else s1_messages_after++;
      end
    end
  end

  always @(posedge dut.clk_core) begin
    if (s1_admitted && !s1_reset_done && dut.core.set_grant[1] &&
        dut.core.scheduler.sample_index[1] == dut.core.scheduler.replay_index)
      s1_grants_before++;
  end

  // The host loop is held from the loss on, so that the CONTROL write with
  // the memory reset bit goes out as soon as the replay of the right-only
  // pair has ended.
  task automatic loss_s1(input realtime duration);
    bit [1:0] record;
    byte payload [$], response [$], status;
    bit ok;
    int value;
    s1_run = 1'b1;
    fork
      loss_stop("s1", 0, duration, 1'b1, loss_resume);
    join_none
    wait (dut.core.camera_lost[0]);
    host_paused = 1'b1;
    do loss_wait_admission(2'b10);
    while (dut.core.scheduler.score_frame_start != 2'b10);
    record = dut.core.scheduler.replay_index;
    s1_sequence = int'(dut.core.scheduler.rec_sequence[record]);
    s1_trigger = int'(dut.core.scheduler.rec_trigger[record]);
    s1_entry = dut.core.scheduler.rec_entry[record];
    s1_slot = dut.core.scheduler.rec_slot[record][1];
    s1_admitted = 1'b1;
    $display("loss: S1 pair %0d (trigger %0d, entry %0d, right slot %0d) admitted at %0t ps", s1_sequence,
             s1_trigger, s1_entry, s1_slot, $time);
    @(negedge dut.core.scheduler.replaying);
    s1_headers_before = loss_header_sequence.size();
    s1_aborts_before = loss_aborts;
    value = 32'h3 | (1 << 9);
    payload = '{8'h0C, 8'h00, byte'(value), byte'(value >> 8), 8'h00, 8'h00};
    fork
      begin
        wait (!dut.rst_mem_n);
        s1_reset_time = $realtime;
        s1_window_ok = s1_patch_reads == 0 && s1_grants_before == 0;
        wait (dut.rst_mem_n);
        s1_reset_done = 1'b1;
        s1_records_after = records;
        s1_headers_after = loss_header_sequence.size();
      end
    join_none
    command(8'h02, payload, ok, status, response);
    check(ok && status == 0, "loss: S1 CONTROL write with the memory reset answered");
    while (!s1_reset_done) @(posedge dut.clk_core);
    $display("loss: S1 memory reset from %0t ps to %0t ps, %0d patch reads and %0d grants of the pair before it",
             longint'(s1_reset_time), $time, s1_patch_reads, s1_grants_before);
    host_paused = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // stimulus

  bit loss_done = 1'b0;

  initial begin
    realtime duration;
    int last_sequence;
    wait (loss_active);
    loss_wait_admission(2'b00);
    pairs_wanted = 1 << 30;
    loss_cycle_time = real'(start_interval) * 20000.0;
    duration = real'(loss_stop_us) * 1.0e6;

    foreach (loss_steps[i]) begin
      int    camera;
      string point;
      bit    in_phase;
      camera = loss_steps[i][0] == "L" ? 0 : 1;
      point = loss_point(loss_steps[i]);
      case (point)
        // Stop after a frame end that comes well inside the cycle of the last
        // admission, for as long as it takes one or two triggers to go by.
        "pair1", "pair2": begin
          realtime admitted, frame_end;
          int missed;
          missed = point == "pair1" ? 1 : 2;
          forever begin
            loss_wait_admission(2'b11);
            admitted = $realtime;
            loss_wait_frame_end(camera);
            frame_end = $realtime;
            if (frame_end - admitted < 0.5 * loss_cycle_time) break;
          end
          begin
            int latest;
            realtime period, return_at;
            latest = int'(dut.core.trigger_index);
            period = loss_trigger_time[latest] - loss_trigger_time[latest - 1];
            return_at = loss_trigger_time[latest] + (real'(missed) + 0.25) * period;
            loss_stop(point, camera, return_at - $realtime, 1'b1, loss_resume);
          end
        end
        // The left camera stays lost through admission, replay and the reset.
        "s1": loss_s1(2 * duration);
        default: begin
          loss_wait_point(point, camera, in_phase);
          loss_stop(loss_step_resumes(loss_steps[i]) ? {point, " (resumed)"} : point, camera, duration, in_phase,
                    loss_resume || loss_step_resumes(loss_steps[i]));
        end
      endcase
      // The next stop waits for the camera to be back in a pair.
      loss_wait_admission(camera == 0 ? 2'b01 : 2'b10);
      loss_note_back();
    end

    // Every pair admitted so far must be read back.
    loss_wait_admission(2'b00);
    loss_done = 1'b1;
    last_sequence = int'(dut.core.scheduler.sequence_number) - 1;
    while (loss_header_sequence.size() == 0 || loss_header_sequence[$] < last_sequence) @(posedge dut.clk_core);
    #(loss_cycle_time);
    if (s1_run) pairs_wanted = s1_records_after + loss_header_sequence.size() - s1_headers_after;
    else pairs_wanted = loss_header_sequence.size();
    $display("loss: steps done at %0t ps, %0d records to read", $time, pairs_wanted);
  end

  // ------------------------------------------------------------------
  // end checks

  // Index of the first trigger after a time, from the trigger log
  function automatic int loss_trigger_after(input realtime moment);
    int found;
    found = -1;
    foreach (loss_trigger_time[index])
      if (loss_trigger_time[index] > moment && (found < 0 || index < found)) found = index;
    return found;
  endfunction

  always @(end_of_run) begin
    if (loss_active) begin
      int stops_expected;
      stops_expected = loss_steps.size();
      check(loss_done, $sformatf("loss: every step ran (%0d of %0d stops)", loss_stops.size(), stops_expected));
      check(loss_resets == (s1_run ? 1 : 0),
            $sformatf("loss: no domain reset after the first admission other than that of S1 (%0d)", loss_resets));
      foreach (loss_stops[i]) begin
        loss_stop_t stop;
        string label;
        stop = loss_stops[i];
        label = $sformatf("loss: %s stop of the %s clock", stop.name, stop.camera == 0 ? "left" : "right");
        if (stop.name != "pair1" && stop.name != "pair2" && stop.name != "s1")
          check(stop.in_phase, $sformatf("%s lands in its phase (%s)", label, stop.state));
        check(stop.declared_after == stop.declared_before + 1,
              $sformatf("%s declared lost once during the stop (%0d times)", label,
                        stop.declared_after - stop.declared_before));
      end

      // The other camera keeps its interval.
      begin
        int  other_missing, gaps;
        real longest;
        other_missing = 0;
        gaps = 0;
        longest = 0.0;
        for (int a = 1; a < loss_admission_time.size(); a++) begin
          real interval;
          interval = (loss_admission_time[a] - loss_admission_time[a - 1]) / 20000.0;
          if (s1_run && loss_admission_time[a] > s1_reset_time) continue;
          if (interval > longest) longest = interval;
          if (interval > real'(start_interval) + 200.0) begin
            gaps++;
            if (gaps <= 5) $display("loss: admission interval of %.0f cycles before %0t ps", interval,
                                    longint'(loss_admission_time[a]));
          end
        end
        // A pair may lack a camera only between that camera's stop and its
        // first pair after the return.
        foreach (loss_admission_use[a]) begin
          for (int c = 0; c < 2; c++) begin
            bit excused;
            excused = 1'b0;
            foreach (loss_stops[i])
              if (loss_stops[i].camera == c && loss_admission_time[a] > loss_stops[i].began &&
                  loss_admission_time[a] <= loss_stops[i].back) excused = 1'b1;
            if (!loss_admission_use[a][c] && !excused) other_missing++;
          end
        end
        check(gaps == 0 && loss_admission_time.size() > 2,
              $sformatf("loss: every admission interval at most the start interval + 200 cycles (%0d admissions, longest %.0f cycles, start interval %0d)",
                        loss_admission_time.size(), longest, start_interval));
        check(other_missing == 0,
              $sformatf("loss: a camera is missing from a pair only while stopped or not yet back (%0d pairs)",
                        other_missing));
      end

      // Rejoin within two frames: the first record after the return with both
      // cameras comes from the first or second trigger after the sensor can
      // take one again.
      foreach (loss_stops[i]) begin
        int first_after, rejoin_trigger, rejoin_at;
        realtime ready;
        ready = loss_stops[i].ready;
        first_after = loss_trigger_after(ready);
        rejoin_trigger = -1;
        rejoin_at = -1;
        foreach (loss_header_time[h]) begin
          if (rejoin_at < 0 && loss_header_present[h] == 2'b11 && loss_trigger_time.exists(loss_header_trigger[h]) &&
              loss_trigger_time[loss_header_trigger[h]] > loss_stops[i].began) begin
            rejoin_at = h;
            rejoin_trigger = loss_header_trigger[h];
          end
        end
        check(rejoin_at >= 0 && first_after >= 0 && rejoin_trigger <= first_after + 1,
              $sformatf("loss: %s stop, first record with both cameras from trigger %0d, first trigger after the return %0d",
                        loss_stops[i].name, rejoin_trigger, first_after));

        // previous frame of the rejoining camera and the pairs it missed
        if (rejoin_at > 0) begin
          int camera, missed, last_present, previous;
          camera = loss_stops[i].camera;
          missed = 0;
          last_present = -1;
          for (int h = rejoin_at - 1; h >= 0; h--) begin
            if (loss_header_present[h][camera]) begin
              last_present = loss_header_sequence[h];
              break;
            end
            missed++;
          end
          previous = camera == 0 ? loss_header_previous_left[rejoin_at] : loss_header_previous_right[rejoin_at];
          check(previous == last_present,
                $sformatf("loss: %s stop, record %0d names record %0d as the previous %s frame (header says %0d)",
                          loss_stops[i].name, loss_header_sequence[rejoin_at], last_present,
                          camera == 0 ? "left" : "right", previous));
          if (loss_stops[i].name == "pair1" || loss_stops[i].name == "pair2")
            check(missed == (loss_stops[i].name == "pair1" ? 1 : 2),
                  $sformatf("loss: %s stop, %0d pairs without the %s camera", loss_stops[i].name, missed,
                            camera == 0 ? "left" : "right"));
        end
      end

      // S1: no read or release of the pair after the reset, no record of it,
      // and its sequence number taken by the next pair
      if (s1_run) begin
        int reused;
        bit recorded;
        reused = -1;
        recorded = 1'b0;
        for (int h = s1_headers_before; h < loss_header_sequence.size(); h++) begin
          if (loss_header_trigger[h] == s1_trigger) recorded = 1'b1;
          if (reused < 0) reused = loss_header_sequence[h];
        end
        check(s1_admitted && s1_reset_done && s1_window_ok,
              $sformatf("loss: S1 memory reset after the replay and before the patch reads of pair %0d", s1_sequence));
        check(s1_messages_after == 0,
              $sformatf("loss: S1 no read or release of entry %0d reaches the memory side after the reset (%0d)",
                        s1_entry, s1_messages_after));
        check(loss_aborts > s1_aborts_before && !recorded,
              $sformatf("loss: S1 pair aborted without a record (%0d aborts)", loss_aborts - s1_aborts_before));
        check(reused == s1_sequence,
              $sformatf("loss: S1 next record takes sequence number %0d (got %0d)", s1_sequence, reused));
      end
    end
  end
