// ports cases: timestamps against the sync source, trace capture, host commands

  // ------------------------------------------------------------------
  // options

  bit     ports_timestamps, ports_host;
  int     ports_osc_ppm;
  bit     ports_osc_set;
  longint ports_sync_stop_us, ports_until_us;
  int     ports_long_after;
  longint ports_long_us, ports_normal_us;
  int     ports_timestamp_file;

  initial begin
    ports_timestamps = $test$plusargs("timestamps");
    ports_host = $test$plusargs("host_checks");
    ports_osc_set = $value$plusargs("osc_ppm=%d", ports_osc_ppm);
    if (!$value$plusargs("sync_stop_us=%d", ports_sync_stop_us)) ports_sync_stop_us = 0;
    if (!$value$plusargs("run_until_us=%d", ports_until_us)) ports_until_us = 0;
    if (!$value$plusargs("sync_long_after=%d", ports_long_after)) ports_long_after = 0;
    if (!$value$plusargs("sync_long_us=%d", ports_long_us)) ports_long_us = 0;
    #1;
    if (ports_timestamps) begin
      ports_timestamp_file = $fopen({case_dir, "/timestamps.txt"}, "w");
      if (ports_timestamp_file == 0) $fatal(1, "cannot write timestamps.txt");
    end
  end

  // The main loop ends at pairs_wanted records, and after it one more ring
  // read goes out whatever host_paused says. These cases run to a time or to
  // the end of their host script instead, and then ask for the records read
  // so far plus the next one.
  initial begin
    #1;
    if (ports_until_us != 0 || ports_host) begin
      pairs_wanted = 32'h7FFF_FFFF;
      if (ports_until_us != 0) #(ports_until_us * 1us - 1);
      if (ports_host) wait (ports_host_done);
      pairs_wanted = records + 1;
    end
  end

  // ------------------------------------------------------------------
  // core oscillator offset

  // The PLL model quantizes each derived half period to 1 ps, so an offset of
  // 50 ppm on the core (9,999.5 ps) cannot come from one oscillator period.
  // The oscillator period is dithered here between two values whose core
  // half periods straddle the target, and the core's mean period is measured
  // below and checked.
  real    ports_dither;
  longint ports_core_edges;
  realtime ports_clock_from, ports_clock_to;

  always @(negedge osc_clk) begin
    if (ports_osc_set) begin
      real target;
      target = 10000.0 / (1.0 + ports_osc_ppm * 1.0e-6);
      ports_dither += target - $floor(target);
      if (ports_dither >= 1.0) begin
        ports_dither -= 1.0;
        osc_half_ps = 2.0 * ($floor(target) + 1.0);
      end else begin
        osc_half_ps = 2.0 * $floor(target);
      end
    end
  end

  initial begin
    ports_dither = 0.0;
    ports_core_edges = 0;
    ports_clock_from = 0.0;
    ports_clock_to = 0.0;
  end

  always @(posedge dut.clk_core) begin
    if ($realtime >= 1.0e9) begin
      if (ports_core_edges == 0) ports_clock_from = $realtime;
      else ports_clock_to = $realtime;
      ports_core_edges++;
    end
  end

  // ------------------------------------------------------------------
  // sync source and frame starts as seen at the pins

  int ports_sync_edges = 0;

  always @(posedge imu_sync) begin
    if (dut.rst_core_n === 1'b1) begin
      ports_sync_edges++;
      if (ports_timestamps) $fdisplay(ports_timestamp_file, "sync %0d %0.0f", ports_sync_edges, $realtime);
      if (ports_long_after != 0 && ports_sync_edges == ports_long_after) begin
        ports_normal_us = sync_period_us;
        sync_period_us = ports_long_us;
      end
      if (ports_long_after != 0 && ports_sync_edges == ports_long_after + 1) sync_period_us = ports_normal_us;
    end
  end

  initial begin
    #1;
    if (ports_sync_stop_us != 0) begin
      #(ports_sync_stop_us * 1us);
      sync_running = 1'b0;
      $display("sync source stopped at %0t ps", $time);
    end
  end

  // The sensor raises FV some 40 pixel clocks after the trigger it answers,
  // well before the next trigger, so the latest trigger index tags the frame.
  always @(posedge cam_l_fv)
    if (ports_timestamps) $fdisplay(ports_timestamp_file, "start 0 %0d %0.0f", (triggers_seen - 1) & 16'hFFFF,
                                    $realtime);
  always @(posedge cam_r_fv)
    if (ports_timestamps) $fdisplay(ports_timestamp_file, "start 1 %0d %0.0f", (triggers_seen - 1) & 16'hFFFF,
                                    $realtime);

  // ------------------------------------------------------------------
  // core buses, as trace groups 0 and 3 lay them out

  logic [107:0] ports_group [4];

  always_comb begin
    ports_group[0] = '0;
    ports_group[0][31:0] = dut.replay_data[0];
    ports_group[0][32] = dut.replay_valid[0];
    ports_group[0][33] = dut.replay_ready[0];
    ports_group[0][34] = dut.replay_last[0];
    ports_group[0][66:35] = dut.replay_data[1];
    ports_group[0][67] = dut.replay_valid[1];
    ports_group[0][68] = dut.replay_ready[1];
    ports_group[0][69] = dut.replay_last[1];
    ports_group[0][70] = dut.replay_req_valid;
    ports_group[0][71] = dut.replay_req_ready;
    ports_group[0][72] = dut.pair_admitted;
    ports_group[0][73] = dut.frame_event_valid;
    ports_group[0][74] = dut.frame_event_ready;
    ports_group[0][76:75] = dut.frame_start;

    ports_group[1] = '0;
    ports_group[2] = '0;

    ports_group[3] = '0;
    ports_group[3][9:0] = dut.core.formatter.match_a;
    ports_group[3][19:10] = dut.core.formatter.match_b;
    ports_group[3][41:20] = dut.core.formatter.match_d1;
    ports_group[3][63:42] = dut.core.formatter.match_d2;
    ports_group[3][64] = dut.core.formatter.match_valid;
    ports_group[3][65] = dut.core.formatter.match_ready;
    ports_group[3][67:66] = dut.core.pairing;
    ports_group[3][68] = dut.core.pair_start;
    ports_group[3][69] = dut.core.formatter.pair_done;
    ports_group[3][101:70] = dut.result_data;
    ports_group[3][102] = dut.result_valid;
    ports_group[3][103] = dut.result_ready;
    ports_group[3][104] = dut.result_last;
    ports_group[3][105] = dut.core.event_dropped;
    ports_group[3][106] = dut.core.write_taken;
    ports_group[3][107] = dut.register_phase;
  end

  // Bus values of every core cycle from an arm onwards, and the cycle in which
  // the trace took the arm write.
  bit           ports_logging = 1'b0;
  logic [107:0] ports_log [$];
  int           ports_arm_entry = -1;

  always @(posedge dut.clk_core) begin
    if (ports_logging) begin
      if (dut.trace.reg_valid && dut.trace.reg_write && dut.trace.reg_index == 4'd10 &&
          dut.trace.reg_write_data[0])
        ports_arm_entry = ports_log.size();
      ports_log.push_back(ports_group[dut.trace.select]);
    end
  end

  // ------------------------------------------------------------------
  // host commands

  function automatic int ports_byte(input byte value);
    return int'(value) & 255;
  endfunction

  function automatic logic [107:0] ports_sample(input byte response [$], input int index);
    int low, middle, high, top;
    low = ports_word(response, 4 + 4 * index);
    middle = ports_word(response, 4 + 4 * index + 1);
    high = ports_word(response, 4 + 4 * index + 2);
    top = ports_word(response, 4 + 4 * index + 3);
    return {top[11:0], high, middle, low};
  endfunction

  function automatic bit ports_same(input int a [$], input int b [$], input int count);
    if (a.size() < count || b.size() < count) return 1'b0;
    for (int i = 0; i < count; i++) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int ports_word(input byte response [$], input int index);
    return {response[6 + 4 * index + 3], response[6 + 4 * index + 2], response[6 + 4 * index + 1],
            response[6 + 4 * index]};
  endfunction

  int ports_error_responses = 0;

  // One command whose response must carry the given status and, when OK,
  // exactly payload_bytes of payload.
  task automatic ports_expect(input byte opcode, input byte payload [$], input byte status_wanted,
                              input int payload_bytes, input string name, output byte response [$]);
    bit  ok;
    byte status;
    command(opcode, payload, ok, status, response);
    if (status_wanted != 0) payload_bytes = 0;
    check(ok && status == status_wanted && response.size() == 7 + payload_bytes,
          $sformatf("%s: status %0d, %0d payload bytes (got %0s status %0d, %0d bytes)", name, status_wanted,
                    payload_bytes, ok ? "good response," : "bad or no response,", ports_byte(status),
                    response.size() - 7));
    if (ok && status != 0) ports_error_responses++;
  endtask

  // A packet sent as given, answered after its header without a payload.
  task automatic ports_malformed(input byte bytes [$], input byte status_wanted, input string name);
    byte response [$];
    bit  complete;
    byte sum;
    usb.send(bytes);
    usb.receive_packet(400000, complete, response);
    sum = 0;
    foreach (response[i]) sum += response[i];
    check(complete && response.size() == 7 && response[0] == 8'h5A && response[1] == bytes[1] &&
          response[2] == bytes[2] && response[3] == status_wanted && sum == 0,
          $sformatf("%s: answered with status %0d and no payload", name, status_wanted));
    if (complete) ports_error_responses++;
  endtask

  task automatic ports_reg_read(input int offset, output int value, input string name);
    byte payload [$], response [$];
    payload = '{byte'(offset), byte'(offset >> 8)};
    ports_expect(8'h01, payload, 8'h00, 4, name, response);
    value = response.size() == 11 ? ports_word(response, 0) : 0;
  endtask

  task automatic ports_reg_write(input int offset, input int value, input string name);
    byte payload [$], response [$];
    payload = '{byte'(offset), byte'(offset >> 8), byte'(value), byte'(value >> 8), byte'(value >> 16),
                byte'(value >> 24)};
    ports_expect(8'h02, payload, 8'h00, 0, name, response);
  endtask

  task automatic ports_mem_read(input int address, input int count, output int words [$], input string name);
    byte payload [$], response [$];
    payload = '{byte'(address), byte'(address >> 8), byte'(address >> 16), byte'(address >> 24),
                byte'(count), byte'(count >> 8)};
    ports_expect(8'h03, payload, 8'h00, 4 * count, name, response);
    words.delete();
    if (response.size() == 7 + 4 * count)
      for (int i = 0; i < count; i++) words.push_back(ports_word(response, i));
  endtask

  function automatic void ports_mem_write_payload(input int address, input int words [$], output byte payload [$]);
    payload = '{byte'(address), byte'(address >> 8), byte'(address >> 16), byte'(address >> 24),
                byte'(words.size()), byte'(words.size() >> 8)};
    foreach (words[i]) begin
      payload.push_back(byte'(words[i]));
      payload.push_back(byte'(words[i] >> 8));
      payload.push_back(byte'(words[i] >> 16));
      payload.push_back(byte'(words[i] >> 24));
    end
  endfunction

  task automatic ports_mem_write(input int address, input int words [$], input byte status_wanted,
                                 input string name);
    byte payload [$], response [$];
    ports_mem_write_payload(address, words, payload);
    ports_expect(8'h04, payload, status_wanted, 0, name, response);
  endtask

  // RING_READ as the main loop does it, keeping the words.
  task automatic ports_ring_read(output int words [$]);
    byte payload [$], response [$];
    bit  ok;
    byte status;
    int  count;
    payload = '{8'hFF, 8'h03};
    command(8'h05, payload, ok, status, response);
    words.delete();
    count = ok && status == 0 ? (response.size() - 7) / 4 : 0;
    check(ok && status == 0 && response.size() == 7 + 4 * count,
          $sformatf("RING_READ answered OK with whole words (%0d)", count));
    for (int i = 0; i < count; i++) begin
      int word;
      word = ports_word(response, i);
      words.push_back(word);
      $fdisplay(ring_file, "%08x", word);
      if (word[31:16] == 16'h5045 && word[13:12] == 2'd2) records++;
    end
    ring_words += count;
  endtask

  // The main loop reads the ring between pauses of 200 us. Once it is held,
  // a command of its own may still be under way, so the bus must be quiet for
  // longer than that pause before our commands go out.
  task automatic ports_take_host();
    byte last;
    host_paused = 1'b1;
    do begin
      last = tag;
      #250us;
    end while (tag != last || usb.to_fpga.size() != 0 || usb.from_fpga.size() != 0);
  endtask

  // ------------------------------------------------------------------
  // trace capture

  task automatic ports_trace_arm(input int group, input logic [107:0] value, input logic [107:0] mask,
                                 input int pre);
    ports_reg_write(32'h400, group, "TRACE_SELECT written");
    for (int i = 0; i < 4; i++) begin
      ports_reg_write(32'h404 + 4 * i, value[32 * i +: 32], $sformatf("TRACE_VALUE%0d written", i));
      ports_reg_write(32'h414 + 4 * i, mask[32 * i +: 32], $sformatf("TRACE_MASK%0d written", i));
    end
    ports_reg_write(32'h424, pre, "TRACE_PRE written");
    ports_log.delete();
    ports_arm_entry = -1;
    ports_logging = 1'b1;
    ports_reg_write(32'h428, 1, "trace armed");
  endtask

  task automatic ports_trace_wait(input string name);
    int status;
    int polls;
    polls = 0;
    do begin
      #20us;
      ports_reg_read(32'h42C, status, "TRACE_STATUS read");
      polls++;
    end while (!status[2] && polls < 200);
    ports_logging = 1'b0;
    check(status[2] && !status[0] && status[1] && status[27:16] == 12'd2048,
          $sformatf("%s: trace done, triggered, 2048 samples held (status %08x)", name, status));
  endtask

  // The trace record must hold exactly the samples that the trigger rule and
  // the pre-trigger depth give, counted from the arm, with the bus values that
  // the testbench saw in those cycles.
  task automatic ports_trace_check(input string name, input int group, input logic [107:0] value,
                                   input logic [107:0] mask, input int pre);
    byte response [$];
    byte none [$];
    int  first, trigger, start, count, position, words, bad, shift_found;
    int  header [4];

    ports_reading = 1'b1;
    ports_expect(8'h06, none, 8'h00, 4 * (4 + 4 * 2048), {name, ": TRACE_READ"}, response);
    ports_reading = 1'b0;
    words = (response.size() - 7) / 4;
    if (words < 4 || ports_arm_entry < 0) begin
      check(1'b0, $sformatf("%s: trace record and arm cycle available", name));
      return;
    end
    for (int i = 0; i < 4; i++) header[i] = ports_word(response, i);

    // the first sample is the tap two cycles after the arm cycle, which holds
    // the buses of the cycle after the arm
    first = ports_arm_entry + 1;
    trigger = -1;
    for (int i = first; i < ports_log.size(); i++)
      if (((ports_log[i] ^ value) & mask) == '0) begin
        trigger = i;
        break;
      end
    if (trigger < 0) begin
      check(1'b0, $sformatf("%s: the testbench saw the trigger condition after the arm", name));
      return;
    end
    start = trigger - pre < first ? first : trigger - pre;
    count = trigger - start + 2048 - pre;
    position = trigger - start;
    $display("%s: arm at log entry %0d, trigger at entry %0d, %0d cycles after the first sample", name,
             ports_arm_entry, trigger, trigger - first);

    check(header[0] == 32'h4C57_5452 && header[1] == (32'h100 | group) && header[2][10:0] == 11'(pre) &&
          header[2][26:16] == 11'(position) && header[3] == count,
          $sformatf("%s: record header (%08x %08x %08x %08x), want group %0d, triggered, P %0d, T %0d, N %0d",
                    name, header[0], header[1], header[2], header[3], group, pre, position, count));
    check(header[2][26:16] == 11'(pre), $sformatf("%s: pre-trigger depth held exactly (T %0d, P %0d)", name,
                                                  header[2][26:16], pre));

    bad = 0;
    for (int s = 0; s < count && 4 + 4 * s + 3 < words; s++) begin
      logic [107:0] got;
      got = ports_sample(response, s);
      if (start + s >= ports_log.size() || got != ports_log[start + s]) begin
        bad++;
        if (bad <= 3) $display("%s: sample %0d is %027x, bus %027x", name, s, got,
                               start + s < ports_log.size() ? ports_log[start + s] : 108'd0);
      end
    end
    check(bad == 0 && words == 4 + 4 * count,
          $sformatf("%s: %0d samples equal the buses seen by the testbench (%0d differ)", name, count, bad));

    // On a mismatch, find the alignment the record does have.
    shift_found = 99;
    if (bad != 0) begin
      for (int shift = -4; shift <= 4 && shift_found == 99; shift++) begin
        int wrong;
        wrong = 0;
        for (int s = 0; s < count && 4 + 4 * s + 3 < words && wrong == 0; s++) begin
          logic [107:0] got;
          got = ports_sample(response, s);
          if (start + s + shift < 0 || start + s + shift >= ports_log.size() ||
              got != ports_log[start + s + shift]) wrong++;
        end
        if (wrong == 0) shift_found = shift;
      end
      if (shift_found != 99) $display("%s: the record equals the buses shifted by %0d cycles", name, shift_found);
    end
  endtask

  // Admissions must keep their pace while a trace is read out. A gap between
  // two admissions during which a readout ran may be at most 1 us longer than
  // the longest gap without one.
  bit      ports_reading = 1'b0;
  bit      ports_read_in_gap = 1'b0;
  realtime ports_last_admission = 0.0;
  realtime ports_gap_reading = 0.0, ports_gap_other = 0.0;
  int      ports_gaps_reading = 0;

  always @(posedge dut.clk_core) begin
    if (ports_reading) ports_read_in_gap = 1'b1;
    if (dut.pair_admitted && records > 0) begin
      if (ports_last_admission > 0.0) begin
        if (ports_read_in_gap) begin
          ports_gaps_reading++;
          if ($realtime - ports_last_admission > ports_gap_reading) ports_gap_reading = $realtime - ports_last_admission;
        end else if ($realtime - ports_last_admission > ports_gap_other) begin
          ports_gap_other = $realtime - ports_last_admission;
        end
      end
      ports_last_admission = $realtime;
      ports_read_in_gap = ports_reading;
    end
  end

  // ------------------------------------------------------------------
  // SDRAM words of the scene

  // up to eight frames per camera of up to 64 Ki pixels
  logic [7:0] ports_image [65536];
  logic [7:0] ports_pixels [2][8][65536];

  task automatic ports_load_scene();
    if (width * height > 65536) $fatal(1, "ports checks take frames of up to 65536 pixels");
    for (int c = 0; c < 2; c++)
      for (int f = 0; f < frames && f < 8; f++) begin
        $readmemh($sformatf("%s/%s%04d.hex", case_dir, c == 0 ? "L" : "R", f), ports_image);
        for (int i = 0; i < width * height; i++) ports_pixels[c][f][i] = ports_image[i];
      end
  endtask

  // byte address of pixel (x, y) of camera c in slot s
  function automatic int ports_pixel_address(input int c, input int s, input int x, input int y);
    int tx, ty, bank, row, column;
    tx = x >> 6;
    ty = y >> 5;
    bank = ((tx + c) & 1) + 2 * (ty & 1);
    row = 256 * (3 * c + s) + 16 * (ty >> 1) + (tx >> 1);
    column = 16 * (y & 31) + ((x & 63) >> 2);
    return (row << 13) | (bank << 11) | (column << 2);
  endfunction

  // Last complete frame of each slot, from the frame events that the core takes
  int ports_slot_trigger [2][4];

  initial foreach (ports_slot_trigger[c, s]) ports_slot_trigger[c][s] = -1;

  always @(posedge dut.clk_core)
    if (dut.frame_event_valid && dut.frame_event_ready)
      ports_slot_trigger[dut.frame_event_camera][dut.frame_event_slot] =
        dut.frame_event_discard ? -1 : int'(dut.frame_event_trigger);

  // A slot that holds a complete frame must give that frame's pixels, or
  // those of a frame being captured into it now (trigger index of the latest
  // or the one before).
  task automatic ports_check_slot(input int c, input int s, output bit checked);
    int words [$];
    int foreign, allowed [3];
    checked = 1'b0;
    if (ports_slot_trigger[c][s] < 0) begin
      $display("slot %0d of camera %0d holds no complete frame, not read", s, c);
      return;
    end
    allowed[0] = ports_slot_trigger[c][s] % frames;
    allowed[1] = (triggers_seen - 1) % frames;
    allowed[2] = (triggers_seen + frames - 2) % frames;
    ports_mem_read(ports_pixel_address(c, s, 0, 0), 64, words,
                   $sformatf("MEM_READ of slot %0d of camera %0d", s, c));
    foreign = 0;
    foreach (words[i]) begin
      int x, y;
      bit known;
      x = 4 * (i % 16);
      y = i / 16;
      known = 1'b0;
      foreach (allowed[f])
        if (words[i] == {ports_pixels[c][allowed[f]][y * width + x + 3], ports_pixels[c][allowed[f]][y * width + x + 2],
                         ports_pixels[c][allowed[f]][y * width + x + 1], ports_pixels[c][allowed[f]][y * width + x]})
          known = 1'b1;
      if (!known) begin
        foreign++;
        if (foreign <= 2) $display("slot %0d of camera %0d word %0d is %08x", s, c, i, words[i]);
      end
    end
    check(words.size() == 64 && foreign == 0,
          $sformatf("slot %0d of camera %0d holds frame %0d of trigger %0d or the frame being captured (%0d foreign words)",
                    s, c, allowed[0], ports_slot_trigger[c][s], foreign));
    checked = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // host bridge script

  bit ports_host_done = 1'b0;

  initial begin
    byte none [$], payload [$], response [$];
    int  value, errors_before, errors_after, timeouts_before;
    int  scratch [$], readback [$], ring_words_read [$], ring_offset;
    logic [107:0] trace_value, trace_mask;

    #1;
    if (ports_host) begin
      ports_load_scene();
      wait (records > 0 || $time > 500us);
      #50us;
      ports_take_host();

      // malformed packets and refused commands, with capture running
      ports_reg_read(32'h848, errors_before, "LINK_ERRORS read");
      timeouts_before = errors_before[31:16];
      ports_error_responses = 0;

      ports_malformed('{8'hA5, 8'h07, tag, 8'h00, 8'h00, 8'h11, 8'h22}, 8'h01, "unknown opcode 0x07");
      tag++;
      ports_malformed('{8'hA5, 8'h01, tag, 8'h03, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04}, 8'h02,
                      "REG_READ with a 3-byte length");
      tag++;
      payload = '{8'hA5, 8'h02, tag, 8'h06, 8'h00, 8'h04, 8'h04, 8'h78, 8'h56, 8'h34, 8'h12};
      begin
        byte sum;
        sum = 0;
        foreach (payload[i]) sum += payload[i];
        payload.push_back(-sum + 8'd1);
      end
      ports_malformed(payload, 8'h03, "REG_WRITE with a wrong check byte");
      tag++;
      ports_reg_read(32'h404, value, "TRACE_VALUE0 read");
      check(value == 0, $sformatf("the write with the wrong check byte was not done (TRACE_VALUE0 %08x)", value));
      ports_expect(8'h00, none, 8'h00, 0, "NOP after the malformed packets", response);

      payload = '{8'h00, 8'h00, 8'h40, 8'h01, 8'h00, 8'h00};
      ports_expect(8'h03, payload, 8'h02, 0, "MEM_READ of 0 words", response);
      payload = '{8'h00, 8'h00, 8'h40, 8'h01, 8'h01, 8'h01};
      ports_expect(8'h03, payload, 8'h02, 0, "MEM_READ of 257 words", response);
      payload = '{8'h00, 8'h00, 8'h40, 8'h01, 8'h02, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04};
      ports_expect(8'h04, payload, 8'h02, 0, "MEM_WRITE of 2 words carrying 1", response);
      payload = '{8'h02, 8'h00, 8'h40, 8'h01, 8'h01, 8'h00};
      ports_expect(8'h03, payload, 8'h04, 0, "MEM_READ of a misaligned address", response);
      payload = '{8'h00, 8'h00, 8'h00, 8'h02, 8'h01, 8'h00};
      ports_expect(8'h03, payload, 8'h04, 0, "MEM_READ beyond 32 MB", response);
      payload = '{8'h00, 8'h05};
      ports_expect(8'h01, payload, 8'h04, 0, "REG_READ outside the four windows", response);
      payload = '{8'h02, 8'h00};
      ports_expect(8'h01, payload, 8'h04, 0, "REG_READ of an offset that is not a multiple of 4", response);
      payload = '{8'h00, 8'h08, 8'h00, 8'h00, 8'h10, 8'h00};
      ports_expect(8'h02, payload, 8'h04, 0, "RING_BASE below the ring area", response);
      ports_reg_read(32'h800, value, "RING_BASE read");
      check(value == 32'h00C0_0000, $sformatf("refused RING_BASE changed nothing (%08x)", value));
      ports_reg_read(32'h000, value, "ID read");
      ports_reg_write(32'h000, 32'h1234_5678, "write to the read-only ID");
      ports_reg_read(32'h000, value, "ID read after the write");
      check(value == 32'h4C57_4B50, $sformatf("ID unchanged by a write (%08x)", value));

      // A partial packet is dropped by the time-out without a response.
      usb.send('{8'hA5, 8'h01, tag, 8'h02, 8'h00, 8'h10});
      tag++;
      #2ms;
      ports_expect(8'h00, none, 8'h00, 0, "NOP after a partial packet", response);
      ports_reg_read(32'h848, errors_after, "LINK_ERRORS read");
      check(errors_after[15:0] == 16'(errors_before[15:0] + ports_error_responses) &&
            errors_after[31:16] == 16'(timeouts_before + 1),
            $sformatf("LINK_ERRORS counts %0d error responses and 1 time-out (%08x before, %08x after)",
                      ports_error_responses, errors_before, errors_after));

      ports_expect(8'h06, none, 8'h00, 16, "TRACE_READ of a trace never armed", response);
      check(response.size() == 23 && ports_word(response, 0) == 32'h4C57_5452 && ports_word(response, 3) == 0,
            "unarmed trace record holds no samples");

      // scratch area, across a 2 KB boundary
      scratch.delete();
      for (int i = 0; i < 256; i++) scratch.push_back($urandom);
      ports_mem_write(32'h0140_0700, scratch, 8'h00, "MEM_WRITE of 256 words to the host scratch area");
      ports_mem_read(32'h0140_0700, 256, readback, "MEM_READ of the scratch words");
      check(ports_same(readback, scratch, 256), "scratch words read back as written");

      host_paused = 1'b0;

      // live traffic: records are being written and read
      wait (records >= 2 || $time > time_limit_us * 1us);
      ports_take_host();

      // trace 1: group 3, trigger on a core register write
      trace_value = '0;
      trace_mask = '0;
      trace_value[106] = 1'b1;
      trace_mask[106] = 1'b1;
      ports_trace_arm(3, trace_value, trace_mask, 100);
      ports_expect(8'h06, none, 8'h06, 0, "TRACE_READ while armed and not done", response);
      ports_reg_read(32'h42C, value, "TRACE_STATUS read");
      check(value[0] && !value[1] && !value[2], $sformatf("trace armed and waiting (status %08x)", value));
      #30us;
      ports_reg_read(32'h020, value, "RATIO_Q8 read");
      ports_reg_write(32'h020, value, "RATIO_Q8 written with its own value");
      ports_trace_wait("trace on a register write");
      ports_trace_check("trace on a register write", 3, trace_value, trace_mask, 100);

      // ring words read twice, through RING_READ and MEM_READ
      ports_reg_read(32'h80C, ring_offset, "ring read offset read");
      ports_ring_read(ring_words_read);
      if (ring_words_read.size() > 0) begin
        int count;
        count = ring_words_read.size() > 256 ? 256 : ring_words_read.size();
        ports_mem_read(32'h00C0_0000 + ring_offset, count, readback, "MEM_READ of ring words");
        check(ports_same(readback, ring_words_read, count),
              $sformatf("MEM_READ of the ring returns the %0d words that RING_READ gave", count));
      end else begin
        check(1'b0, "RING_READ gave ring words to read back");
      end

      // trace 2: group 3, trigger on the first word of a record
      trace_value = '0;
      trace_mask = '0;
      trace_value[101:70] = 32'h4C57_0110;
      trace_mask[101:70] = '1;
      trace_value[103:102] = 2'b11;
      trace_mask[103:102] = 2'b11;
      ports_trace_arm(3, trace_value, trace_mask, 613);

      // memory and register traffic while the trace waits
      begin
        bit checked;
        int slots [2];
        slots = '{0, 0};
        for (int s = 0; s < 3; s++)
          for (int c = 0; c < 2; c++) begin
            ports_check_slot(c, s, checked);
            slots[c] += checked;
          end
        check(slots[0] > 0 && slots[1] > 0, $sformatf("slots read while capture runs (%0d left, %0d right)",
                                                     slots[0], slots[1]));
      end
      scratch.delete();
      for (int i = 0; i < 16; i++) scratch.push_back($urandom);
      begin
        int words [$], changed;
        ports_mem_read(ports_pixel_address(0, 0, 0, 0), 16, readback, "MEM_READ of slot 0 before a host write");
        ports_mem_write(ports_pixel_address(0, 0, 0, 0), scratch, 8'h04, "MEM_WRITE into a frame slot");
        ports_mem_read(ports_pixel_address(0, 0, 0, 0), 16, words, "MEM_READ of slot 0 after the host write");
        changed = 0;
        foreach (words[i]) if (words[i] == scratch[i]) changed++;
        check(words.size() == 16 && changed == 0,
              $sformatf("the refused MEM_WRITE left the slot alone (%0d words written)", changed));
      end
      ports_mem_write(32'h013F_FC00, scratch, 8'h00, "MEM_WRITE into the result ring");
      ports_mem_read(32'h013F_FC00, 16, readback, "MEM_READ of the ring words written");
      check(ports_same(readback, scratch, 16), "ring words written by the host read back");
      ports_reg_write(32'h840, 32'h13, "SENSOR_CONTROL pulls cam_l_scl low");
      #1us;
      ports_reg_read(32'h844, value, "SENSOR_INPUT read");
      check(cam_l_scl === 1'b0 && value[3:0] == 4'b1110,
            $sformatf("cam_l_scl held low and seen low (pin %b, SENSOR_INPUT %04b)", cam_l_scl, value[3:0]));
      ports_reg_write(32'h840, 32'h03, "SENSOR_CONTROL released");
      #1us;
      ports_reg_read(32'h844, value, "SENSOR_INPUT read");
      check(cam_l_scl === 1'b1 && value[3:0] == 4'b1111,
            $sformatf("cam_l_scl released (pin %b, SENSOR_INPUT %04b)", cam_l_scl, value[3:0]));
      begin
        int earlier [$], later [$], equal_to_sent;
        ports_mem_read(32'h0140_0000, 16, earlier, "MEM_READ of scratch words before a malformed MEM_WRITE");
        payload.delete();
        ports_mem_write_payload(32'h0140_0000, scratch, payload);
        begin
          int length;
          byte sum;
          length = payload.size();
          payload.push_front(byte'(length >> 8));
          payload.push_front(byte'(length));
          payload.push_front(tag);
          payload.push_front(8'h04);
          payload.push_front(8'hA5);
          sum = 0;
          foreach (payload[i]) sum += payload[i];
          payload.push_back(-sum + 8'd7);
        end
        ports_malformed(payload, 8'h03, "MEM_WRITE with a wrong check byte");
        tag++;
        ports_mem_read(32'h0140_0000, 16, later, "MEM_READ of scratch words after the malformed MEM_WRITE");
        equal_to_sent = 0;
        foreach (later[i]) if (later[i] == scratch[i]) equal_to_sent++;
        check(ports_same(later, earlier, 16) && equal_to_sent == 0,
              $sformatf("the MEM_WRITE with the wrong check byte wrote nothing (%0d of 16 words now hold its data, first word %08x, was %08x)",
                        equal_to_sent, later.size() > 0 ? later[0] : 0, earlier.size() > 0 ? earlier[0] : 0));
      end
      ports_trace_wait("trace on a record start");
      ports_trace_check("trace on a record start", 3, trace_value, trace_mask, 613);

      // trace 3: replay group, largest pre-trigger depth, trigger on an admission
      trace_value = '0;
      trace_mask = '0;
      trace_value[72] = 1'b1;
      trace_mask[72] = 1'b1;
      ports_trace_arm(0, trace_value, trace_mask, 2047);
      ports_trace_wait("trace on an admission");
      ports_trace_check("trace on an admission", 0, trace_value, trace_mask, 2047);

      ports_host_done = 1'b1;
      host_paused = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // end of run

  always @(end_of_run) begin
    real measured, ppm;
    measured = (ports_clock_to - ports_clock_from) / (ports_core_edges - 1);
    ppm = (20000.0 / measured - 1.0) * 1.0e6;
    $display("core clock offset %0.2f ppm over %0d cycles", ppm, ports_core_edges);
    if (ports_osc_set) begin
      if (ports_timestamps) $fdisplay(ports_timestamp_file, "core_ppm %0.2f", ppm);
      check(ports_core_edges > 1000 && ppm > ports_osc_ppm - 1.0 && ppm < ports_osc_ppm + 1.0,
            $sformatf("core clock runs at %0.2f ppm (set %0d) over %0d cycles", ppm, ports_osc_ppm,
                      ports_core_edges));
    end
    if (ports_timestamps) begin
      check(ports_sync_edges >= 2, $sformatf("%0d sync edges seen by the running core", ports_sync_edges));
      $fclose(ports_timestamp_file);
    end
    if (ports_host) begin
      check(ports_host_done, "host command script finished");
      check(ports_gaps_reading > 0 && ports_gap_reading <= ports_gap_other + 1.0e6,
            $sformatf("admissions keep their pace during trace readout (%0d gaps, longest %0.1f us, %0.1f us otherwise)",
                      ports_gaps_reading, ports_gap_reading / 1.0e6, ports_gap_other / 1.0e6));
    end
  end
