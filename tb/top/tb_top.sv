// Top-level testbench: lapwing_top on its pins, with two triggered sensors,
// the SDRAM model and the USB FIFO host. The host programs the core window,
// reads the result ring and writes every ring word to ring.txt, which
// compare_records.py decodes and checks against the bit-exact model.
`timescale 1ps / 1ps

module tb_top #(
  parameter int K = 512
);

  // ------------------------------------------------------------------
  // options

  string  case_dir;
  int     width, height, frames;
  int     pairs_wanted;
  longint time_limit_us;
  bit     stalls, drift, verbose;
  int     start_interval, frame_period, line_blank;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ------------------------------------------------------------------
  // board

  logic osc_clk = 1'b0;
  logic board_reset_n = 1'b0;
  logic imu_sync = 1'b0;
  real  osc_half_ps = 20000.0;
  bit   osc_held = 1'b0;

  always #(osc_half_ps) if (!osc_held) osc_clk = !osc_clk;

  wire [3:0]  led;
  wire [9:0]  cam_l_data, cam_r_data;
  wire        cam_l_pclk, cam_r_pclk, cam_l_fv, cam_r_fv, cam_l_lv, cam_r_lv;
  wire        cam_l_trigger, cam_r_trigger, cam_l_reset_n, cam_r_reset_n;
  wire        cam_l_scl, cam_l_sda, cam_r_scl, cam_r_sda;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_d;

  // I2C pull-ups
  pullup (cam_l_scl);
  pullup (cam_l_sda);
  pullup (cam_r_scl);
  pullup (cam_r_sda);

  lapwing_top #(.K(K), .SDRAM_INIT_CYCLES(13334)) dut (.*);

  // ------------------------------------------------------------------
  // sensors

  sensor_model left_sensor (
    .trigger(cam_l_trigger), .pclk(cam_l_pclk), .data(cam_l_data), .fv(cam_l_fv), .lv(cam_l_lv));
  sensor_model right_sensor (
    .trigger(cam_r_trigger), .pclk(cam_r_pclk), .data(cam_r_data), .fv(cam_r_fv), .lv(cam_r_lv));

  // Each trigger index i sends frame i mod frames of the scene, loaded
  // before the sensor's trigger delay has run out. A sensor that is still
  // sending a frame ignores the trigger and keeps its image, which happens
  // when a core reset restarts the frame timer in the middle of a frame. A
  // free-running left sensor (+left_free_run=B, B pixel clocks of vertical
  // blanking) sends the frame of the latest trigger before each frame start.
  int triggers_seen = 0;

  // A core reset restarts the trigger index at 0.
  always @(negedge dut.rst_core_n) triggers_seen = 0;

  always @(posedge cam_l_trigger) begin
    string index;
    index = $sformatf("%04d", triggers_seen % frames);
    if (left_sensor.free_running) left_sensor.stream_image = {case_dir, "/L", index, ".hex"};
    else if (!left_sensor.busy) left_sensor.load_image({case_dir, "/L", index, ".hex"});
    if (!right_sensor.busy) right_sensor.load_image({case_dir, "/R", index, ".hex"});
    triggers_seen++;
  end

  // ------------------------------------------------------------------
  // SDRAM on the board

  // Pad and trace delays of the SDRAM budget in the clock and reset plan, at
  // one corner, counted from the launching clk_sdram or clk_mem edge because
  // the simulated FPGA has no delay of its own. By default write data is as
  // late and the command as early as the budget allows against the SDRAM
  // clock, the two thinnest margins there. +sdram_fast takes the fastest pads
  // and traces, which puts the read data earliest.
  int sdram_clock_ps = 3300;
  int sdram_command_ps = 2600;
  int dq_pad_ps = 3950;
  int dq_trace_ps = 600;
  int dq_return_ps = 500;

  initial begin
    if ($test$plusargs("sdram_fast")) begin
      sdram_clock_ps = 2700;
      sdram_command_ps = 2900;
      dq_pad_ps = 2600;
      dq_trace_ps = 300;
      dq_return_ps = 300;
    end
  end

  logic        model_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;
  logic [31:0] board_dq_in, model_dq, pad_dq;
  logic        board_dq_driven, model_dq_driven, model_dq_valid;
  logic        pad_dq_driven, pad_dq_valid;
  logic [32:0] fpga_dq;
  logic        fpga_dq_driven;

  board_delay #(.WIDTH(1)) sdram_clock_trace (.delay_ps(sdram_clock_ps), .d(sdram_clk), .q(model_clk));
  board_delay #(.WIDTH(24)) sdram_command_trace (
    .delay_ps(sdram_command_ps),
    .d({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
    .q({board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm}));

  // Nets are two-state in this simulator, so the drive of DQ is taken from the
  // release flops behind the pads. Those only change at a clk_mem edge, and
  // they are sampled just after it, because a change of the drive alone (a
  // write of the word already on the bus) is not always seen as an event.
  always @(posedge dut.clk_mem) begin
    #1;
    fpga_dq = {!dut.sdram_data.pad_release[0], dut.sdram_data.pad_out};
  end

  board_delay #(.WIDTH(1)) dq_pad_delay (.delay_ps(dq_pad_ps - 1), .d(fpga_dq[32]), .q(fpga_dq_driven));
  board_delay #(.WIDTH(33)) dq_trace_out (
    .delay_ps(dq_pad_ps + dq_trace_ps - 1), .d(fpga_dq), .q({board_dq_driven, board_dq_in}));
  board_delay #(.WIDTH(34)) dq_trace_in (
    .delay_ps(dq_return_ps), .d({model_dq_valid, model_dq_driven, model_dq}),
    .q({pad_dq_valid, pad_dq_driven, pad_dq}));

  assign sdram_dq = pad_dq_driven ? pad_dq : 32'bz;

  // The model learns of a memory reset in step with the commands at its pins,
  // from the first clk_mem edge at which the I/O registers take no command
  // from the controller. The controller clears its output register at the
  // first edge in reset, so the I/O registers take the reset values one edge
  // later.
  logic memory_reset_at_controller = 1'b0;
  logic memory_reset_at_pads = 1'b0;
  logic memory_reset_at_part;

  always @(posedge dut.clk_mem) begin
    memory_reset_at_controller <= !dut.rst_mem_n;
    memory_reset_at_pads <= memory_reset_at_controller;
  end

  board_delay #(.WIDTH(1)) sdram_reset_trace (
    .delay_ps(sdram_command_ps), .d(memory_reset_at_pads), .q(memory_reset_at_part));

  // A board reset or a loss of PLL lock takes CKE low at once, which the
  // model allows only while this power-up state lasts.
  sdram_model sdram (
    .clk(model_clk), .power_up(!board_reset_n || !dut.pll_locked), .controller_reset(memory_reset_at_part),
    .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n), .we_n(board_we_n),
    .ba(board_ba), .a(board_a), .dqm(board_dqm),
    .dq_in(board_dq_in), .dq_in_driven(board_dq_driven),
    .dq_out(model_dq), .dq_out_driven(model_dq_driven), .dq_out_valid(model_dq_valid));

  // The SDRAM must have let go of DQ at the FPGA pads before the FPGA drives
  // them. The model checks the same at its own pins.
  int bus_contention = 0;

  always @(pad_dq_driven, fpga_dq_driven) begin
    if (pad_dq_driven && fpga_dq_driven) begin
      bus_contention++;
      if (bus_contention <= 10) $display("FAIL DQ driven by the SDRAM and the FPGA at %0t ps", $time);
    end
  end

  // Every word that the controller takes from the capture register must have
  // been valid at the pads from 0.5 ns before to 0.5 ns after its clk_mem_rd
  // edge, the input path allowance of the budget. The controller's read tag
  // says which captures it takes. clk_mem_rd is clk_mem, so the tag is read at
  // the falling edge, after the capture it belongs to and before the next.
  localparam int ReadLatency = 6;
  realtime valid_since = 0.0;
  realtime capture_time = 0.0;
  bit      capture_good = 1'b0;
  int      captures_checked = 0;
  int      captures_bad = 0;

  always @(posedge pad_dq_valid) valid_since = $realtime;
  always @(negedge pad_dq_valid) if ($realtime - capture_time < 500.0) capture_good = 1'b0;

  always @(posedge dut.clk_mem_rd) begin
    capture_time = $realtime;
    capture_good = pad_dq_valid && $realtime - valid_since >= 500.0;
  end

  always @(negedge dut.clk_mem) begin
    if (dut.sdram.controller.tag_valid[ReadLatency-1] && !dut.sdram.controller.tag_error[ReadLatency-1]) begin
      captures_checked++;
      if (!capture_good) begin
        captures_bad++;
        if (captures_bad <= 10) $display("FAIL read word captured outside its valid window at %0t ps", $time);
      end
    end
  end

  // ------------------------------------------------------------------
  // USB FIFO host

  logic [7:0] usb_host_data;
  wire  [7:0] usb_fpga_data;

  usb_host_model usb (
    .clkout(usb_clkout), .data(usb_host_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .fpga_data(usb_d), .fpga_data_oe(dut.usb_data_oe), .rd_n(usb_rd_n), .wr_n(usb_wr_n),
    .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  assign usb_d = !usb_oe_n ? usb_host_data : 8'bz;

  byte tag = 8'd1;

  // A case that sets usb_shared has more than one thread sending commands,
  // so each command waits for its ticket and the link serves them in order.
  bit usb_shared = 1'b0;
  int usb_tickets = 0;
  int usb_serving = 0;

  task automatic command(input byte opcode, input byte payload [$], output bit ok, output byte status,
                         output byte response [$]);
    byte packet [$];
    byte sum;
    bit  complete;
    int  ticket;
    ticket = usb_tickets++;
    if (usb_shared) wait (usb_serving == ticket);
    packet = '{8'hA5, opcode, tag, byte'(payload.size()), byte'(payload.size() >> 8)};
    foreach (payload[i]) packet.push_back(payload[i]);
    sum = 0;
    foreach (packet[i]) sum += packet[i];
    packet.push_back(-sum);
    usb.send(packet);
    usb.receive_packet(400000, complete, response);
    ok = complete && response.size() >= 7 && response[0] == 8'h5A && response[1] == opcode &&
         response[2] == tag;
    sum = 0;
    foreach (response[i]) sum += response[i];
    ok = ok && sum == 0;
    status = ok ? response[3] : 8'hFF;
    tag++;
    usb_serving++;
  endtask

  task automatic reg_write(input int offset, input int value, output bit ok);
    byte payload [$], response [$], status;
    payload = '{byte'(offset), byte'(offset >> 8), byte'(value), byte'(value >> 8), byte'(value >> 16),
                byte'(value >> 24)};
    command(8'h02, payload, ok, status, response);
    ok = ok && status == 0;
  endtask

  task automatic reg_read(input int offset, output int value, output bit ok);
    byte payload [$], response [$], status;
    payload = '{byte'(offset), byte'(offset >> 8)};
    command(8'h01, payload, ok, status, response);
    ok = ok && status == 0 && response.size() == 11;
    value = ok ? {response[9], response[8], response[7], response[6]} : 0;
  endtask

  int ring_file;
  int ring_words = 0;
  int records = 0;

  task automatic ring_read(output bit ok, output int words);
    byte payload [$], response [$], status;
    payload = '{8'hFF, 8'h03};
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

  // Every header the formatter takes, so that the compare can rebuild the
  // frame history across records that a memory reset wiped from the ring.
  // With +pair_frames each line also gives the scene frame, trigger and
  // trigger index of the frame that each camera sent for the pair.
  int header_file;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core_n && dut.core.header_valid && dut.core.header_ready)
      $fdisplay(header_file, "%0d %0d %0d %0d%0s", dut.core.header_sequence, dut.core.header_trigger_index,
                dut.core.header_present[0], dut.core.header_present[1],
                pair_frames_on ? pair_frame_fields(int'(dut.core.header_sequence), dut.core.header_present) : "");
  end

  // ------------------------------------------------------------------
  // inertial sync, 1 kHz unless a case sets the period, the first edge or
  // sync_running

  longint sync_period_us = 1000;
  bit     sync_running = 1'b1;

  initial begin
    longint first_us;
    void'($value$plusargs("sync_period_us=%d", sync_period_us));
    if (!$value$plusargs("sync_first_us=%d", first_us)) first_us = sync_period_us - 10;
    #(first_us * 1us);
    forever begin
      imu_sync = sync_running;
      #10us imu_sync = 1'b0;
      #((sync_period_us - 10) * 1us);
    end
  end

  // ------------------------------------------------------------------
  // checks on every pin cycle

  int trigger_mismatch = 0;

  always @(posedge cam_l_trigger or posedge cam_r_trigger) begin
    #1;
    if (cam_l_trigger !== cam_r_trigger) trigger_mismatch++;
  end

  // ------------------------------------------------------------------
  // cases

  // Each case file adds its own options, stimulus and end-of-run checks. Its
  // checks run at end_of_run, before the summary, and host_paused holds the
  // ring reads of the main loop.
  event end_of_run;
  bit   host_paused = 1'b0;

  `include "case_loss.svh"
  `include "case_modes.svh"
  `include "case_ports.svh"
  `include "case_resets.svh"
  `include "case_rate.svh"
  `include "case_readout.svh"
  `include "case_memreset.svh"

  // ------------------------------------------------------------------
  // run

  task automatic configure(output bit ok);
    bit step_ok;
    ok = 1'b1;
    reg_write(32'h014, width / 64, step_ok);
    ok &= step_ok;
    reg_write(32'h018, height / 32, step_ok);
    ok &= step_ok;
    reg_write(32'h024, start_interval, step_ok);
    ok &= step_ok;
    // A stopped timer starts on the write with a trigger, so the new period
    // applies at once instead of after the default one.
    if (frame_period != 0) begin
      reg_write(32'h028, 0, step_ok);
      ok &= step_ok;
      reg_write(32'h028, frame_period, step_ok);
      ok &= step_ok;
    end
    reg_write(32'h00C, 32'h3, step_ok);
    ok &= step_ok;
  endtask

  // ------------------------------------------------------------------
  // descriptor sets

  // A sampler may only write a set whose older contents have no reader left:
  // no pairing or readout of it in progress, and the temporal pairing that
  // reads it as previous already run. The reader state is rebuilt here from
  // the matcher and formatter handshakes, and the scheduler's own busy flags
  // are checked at each grant as well.
  logic [3:0] pairing_reading, readout_reading, temporal_pending;
  logic [3:0] scheduler_busy_before;
  logic [1:0] granted_set [2];
  logic [1:0] active_a, active_b, active_kind;
  bit         pairing_active = 1'b0;
  int         busy_violations = 0;
  int         set_writes_checked = 0;
  int         set_grants_checked = 0;
  int         temporal_resets = 0;

  initial begin
    pairing_reading = '0;
    readout_reading = '0;
    temporal_pending = '0;
    scheduler_busy_before = '0;
  end

  function automatic void busy_violation(input string message);
    busy_violations++;
    if (busy_violations <= 10) $display("FAIL busy set at %0t ps: %s", $time, message);
  endfunction

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      pairing_reading = '0;
      readout_reading = '0;
      temporal_pending = '0;
      pairing_active = 1'b0;
    end else begin
      // writes of the samplers into the store
      for (int c = 0; c < 2; c++) begin
        if (dut.core.desc_write_valid[c] && dut.core.sampler_live[c] && dut.core.desc_write_ready[c]) begin
          logic [1:0] target;
          target = {1'(c), dut.core.set_slot[c]};
          set_writes_checked++;
          if (pairing_reading[target] || readout_reading[target])
            busy_violation($sformatf("write to set %0d while it is read", target));
          if (dut.core.set_slot[c] != granted_set[c][0])
            busy_violation($sformatf("write to set %0d, which was not granted", target));
        end
      end

      // grants
      for (int c = 0; c < 2; c++) begin
        if (dut.core.set_grant[c]) begin
          logic [1:0] target;
          target = {1'(c), dut.core.set_slot[c]};
          set_grants_checked++;
          if (scheduler_busy_before[target] || pairing_reading[target] || readout_reading[target] ||
              temporal_pending[target])
            busy_violation($sformatf("set %0d granted while busy (scheduler %b, pairing %b, readout %b, temporal %b)",
                                     target, scheduler_busy_before[target], pairing_reading[target],
                                     readout_reading[target], temporal_pending[target]));
          if (verbose) $display("set %0d granted at %0t ps%s", target, $time,
                                dut.core.patch_drain[c] ? " (aborted pair)" : "");
          granted_set[c] = target;
          if (!dut.core.patch_drain[c]) temporal_pending[target] = 1'b1;
        end
      end

      // pairings
      if (dut.core.pair_done && pairing_active) begin
        pairing_reading[active_a] = 1'b0;
        pairing_reading[active_b] = 1'b0;
        if (active_kind != 2'd2) temporal_pending[active_b] = 1'b0;
        pairing_active = 1'b0;
      end
      if (dut.core.pair_start) begin
        if (verbose) $display("pairing %0d starts at %0t ps, set %0d against set %0d", dut.core.pairing, $time,
                              dut.core.set_a, dut.core.set_b);
        active_a = dut.core.set_a;
        active_b = dut.core.set_b;
        active_kind = dut.core.pairing;
        pairing_reading[active_a] = 1'b1;
        pairing_reading[active_b] = 1'b1;
        pairing_active = 1'b1;
      end

      // readout
      readout_reading = readout_reading & ~dut.core.readout_done;
      if (dut.core.read_req_valid && dut.core.read_req_ready && dut.core.array_live)
        readout_reading[dut.core.read_set] = 1'b1;

      // An aborted pair hands its set back for reuse, so the temporal state is
      // started afresh and only the checks that need no history go on.
      if (dut.core.event_aborted) begin
        if (verbose) $display("pair aborted at %0t ps", $time);
        temporal_pending = '0;
        temporal_resets++;
      end
    end
    scheduler_busy_before = dut.core.scheduler.set_busy;
  end

  // ------------------------------------------------------------------
  // matching cycles

  // The array issues one element of one left descriptor against a block of
  // 64 right descriptors per enabled cycle, so a pairing takes exactly
  // 64 * count_a * ceil(count_b / 64) issue cycles. A pair's figure runs from
  // the start of its first pairing to the end of LR, and with all three
  // pairings at K keypoints it is 3 * K * ceil(K / 64) * 64.
  localparam longint MatchingCyclesFull = 3 * longint'(K) * ((K + 63) / 64) * 64;

  bit     matching_on;
  longint matching_issue = 0;
  longint matching_expected = 0;
  longint matching_span = 0;
  int     matching_pairings = 0;
  logic [1:0] matching_kind = '0;
  bit     matching_all_k = 1'b1;
  bit     matching_open = 1'b0;
  int     matching_pairs = 0;
  int     matching_full_pairs = 0;
  int     matching_wrong = 0;

  initial matching_on = $test$plusargs("matching_cycles");

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      matching_open = 1'b0;
    end else begin
      if (dut.core.pair_start) begin
        if (!matching_open) begin
          matching_open = 1'b1;
          matching_issue = 0;
          matching_expected = 0;
          matching_span = 0;
          matching_pairings = 0;
          matching_all_k = 1'b1;
        end
        matching_pairings++;
        matching_kind = dut.core.pairing;
        matching_expected += 64 * longint'(dut.core.count_a) * ((longint'(dut.core.count_b) + 63) / 64);
        matching_all_k &= dut.core.count_a == K && dut.core.count_b == K;
      end
      if (matching_open) begin
        matching_span++;
        if (dut.core.array_clock_en && dut.core.matcher.array.issuing) matching_issue++;
      end
      if (matching_open && dut.core.pair_done && dut.core.array_clock_en && matching_kind == 2'd2) begin
        matching_open = 1'b0;
        if (matching_on) begin
          $display("matching: pair %0d, %0d pairings, %0d issue cycles (%0d expected), %0d cycles from first start to LR done",
                   matching_pairs, matching_pairings, matching_issue, matching_expected, matching_span);
          if (matching_issue != matching_expected ||
              (matching_pairings == 3 && matching_all_k && matching_issue != MatchingCyclesFull)) begin
            matching_wrong++;
            $display("FAIL matching: pair %0d took %0d issue cycles", matching_pairs, matching_issue);
          end
          if (matching_pairings == 3 && matching_all_k) matching_full_pairs++;
        end
        matching_pairs++;
      end
    end
  end

  always @(end_of_run)
    if (matching_on)
      check(matching_wrong == 0 && matching_pairs > 0 && (matching_full_pairs > 0 || width * height < 1280 * 800),
            $sformatf("matching: %0d pairs, %0d with three pairings of %0d keypoints at %0d issue cycles, %0d wrong",
                      matching_pairs, matching_full_pairs, K, MatchingCyclesFull, matching_wrong));

  // ------------------------------------------------------------------
  // slot ownership on the memory side

  // The invariants of the handoff's message model: the writer never writes a
  // locked slot, and replay and patch reads only touch locked slots.
  int slot_violations = 0;
  int locked_reads = 0;

  function automatic void slot_violation(input string message);
    slot_violations++;
    if (slot_violations <= 10) $display("FAIL slot ownership at %0t ps: %s", $time, message);
  endfunction

  always @(posedge dut.clk_mem) begin
    if (dut.rst_mem_n) begin
      for (int c = 0; c < 2; c++)
        if (dut.capture_cmd_valid[c] && dut.capture_cmd_ready[c] &&
            dut.slot_locked[c][dut.capture_cmd_address[c][22:19] - 4'(3 * c)])
          slot_violation($sformatf("camera %0d writes locked slot %0d", c,
                                   dut.capture_cmd_address[c][22:19] - 4'(3 * c)));
      if (dut.mem_replay_req_valid && dut.mem_replay_req_ready) begin
        locked_reads++;
        if (!dut.slot_locked[dut.mem_replay_req_camera][dut.mem_replay_req_slot])
          slot_violation($sformatf("replay of unlocked slot %0d of camera %0d", dut.mem_replay_req_slot,
                                   dut.mem_replay_req_camera));
      end
      if (dut.mem_patch_req_valid && dut.mem_patch_req_ready) begin
        locked_reads++;
        if (!dut.slot_locked[dut.mem_patch_req_camera][dut.mem_patch_req_slot])
          slot_violation($sformatf("patch read of unlocked slot %0d of camera %0d", dut.mem_patch_req_slot,
                                   dut.mem_patch_req_camera));
      end
    end
  end

  initial begin
    bit ok;
    int value, words;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    if (!$value$plusargs("pairs=%d", pairs_wanted)) pairs_wanted = 3;
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 60000;
    stalls = $test$plusargs("stalls");
    drift = $test$plusargs("drift");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("start_interval=%d", start_interval)) start_interval = 1250000;
    if (!$value$plusargs("frame_period=%d", frame_period)) frame_period = 0;
    if (!$value$plusargs("line_blank=%d", line_blank)) line_blank = 200;
    begin
      int truth, count;
      string key;
      truth = $fopen({case_dir, "/truth.txt"}, "r");
      if (truth == 0) $fatal(1, "no truth.txt in %s", case_dir);
      while ($fscanf(truth, "%s %d\n", key, count) == 2) begin
        if (key == "width") width = count;
        if (key == "height") height = count;
        if (key == "frames") frames = count;
      end
      $fclose(truth);
    end
    ring_file = $fopen({case_dir, "/ring.txt"}, "w");
    header_file = $fopen({case_dir, "/headers.txt"}, "w");

    left_sensor.width = width;
    left_sensor.height = height;
    left_sensor.line_blank = line_blank;
    right_sensor.width = width;
    right_sensor.height = height;
    right_sensor.line_blank = line_blank;
    begin
      int blank;
      if ($value$plusargs("left_free_run=%d", blank)) begin
        left_sensor.free_running = 1'b1;
        left_sensor.vertical_blank = blank;
      end
    end
    if (drift) begin
      left_sensor.drift_ppm = 100.0;
      right_sensor.drift_ppm = -100.0;
      right_sensor.period_ps = 14000.0;
      osc_half_ps = 20000.0 * (1.0 + 50.0e-6);
    end
    if (stalls) begin
      usb.receive_stall_percent = 30;
      usb.transmit_stall_percent = 30;
    end

    #2us board_reset_n = 1'b1;
    wait (dut.rst_usb_n && dut.rst_core_n && dut.rst_mem_n);
    check(led[0] === 1'b1, "PLL locked and shown on led[0]");

    begin
      byte none [$], response [$], status;
      command(8'h00, none, ok, status, response);
      check(ok && status == 0, "NOP answered");
    end
    reg_read(32'h000, value, ok);
    check(ok && value == 32'h4C57_4B50, $sformatf("ID register reads LWKP (read %08x)", value));

    // wait for the SDRAM initialization before programming
    #120us;
    configure(ok);
    check(ok, "core window programmed");

    while (records < pairs_wanted && $time < time_limit_us * 1us) begin
      #200us;
      if (reset_due()) begin
        apply_next_reset();
        continue;
      end
      if (host_paused) continue;
      ring_read(ok, words);
      if (!ok) begin
        byte none [$], response [$], status;
        usb.discard_received();
        #2ms;
        command(8'h00, none, ok, status, response);
      end
    end

    // one more read, so that the tail of the last record counted is in
    #200us;
    ring_read(ok, words);

    check(records >= pairs_wanted, $sformatf("%0d of %0d records read from the ring", records, pairs_wanted));
    check(trigger_mismatch == 0, "left and right triggers rise together");
    check(sdram.violations == 0, $sformatf("SDRAM model: %0d timing violations", sdram.violations));
    $display("SDRAM model: %0d commands taken as CKE fell, %0d ignored with the clock suspended",
             sdram.suspend_entry_commands, sdram.suspended_commands);
    check(bus_contention == 0, $sformatf("DQ never driven from both sides at the FPGA pads (%0d times)",
                                         bus_contention));
    check(captures_bad == 0 && captures_checked > 0,
          $sformatf("read words captured inside their valid window (%0d of %0d outside)", captures_bad,
                    captures_checked));
    check(ReadLatency == dut.sdram.controller.READ_LATENCY,
          $sformatf("capture check follows the controller's READ_LATENCY (%0d)", ReadLatency));
    check(usb.errors == 0, $sformatf("USB model: %0d protocol errors", usb.errors));
    check(left_sensor.frames_sent > 0 && right_sensor.frames_sent > 0,
          $sformatf("sensors sent %0d and %0d frames", left_sensor.frames_sent, right_sensor.frames_sent));
    check(busy_violations == 0 && set_writes_checked > 0 && set_grants_checked > 0,
          $sformatf("no descriptor write lands in a busy set (%0d violations, %0d writes, %0d grants)",
                    busy_violations, set_writes_checked, set_grants_checked));
    check(slot_violations == 0 && locked_reads > 0,
          $sformatf("writers keep off locked slots, reads only from locked slots (%0d violations, %0d reads)",
                    slot_violations, locked_reads));
    check(dut.slot_table.protocol_error == 3'b000,
          $sformatf("slot table saw no protocol error (%b)", dut.slot_table.protocol_error));
    check(!dut.capture[0].front_end.event_overflow && !dut.capture[1].front_end.event_overflow,
          "no frame event lost to a full channel");

    -> end_of_run;
    #1;

    $fclose(ring_file);
    $fclose(header_file);
    $display("ring words %0d, records %0d, triggers %0d", ring_words, records, triggers_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
