// Memory side against the SDRAM model: random traffic on all five ports
`timescale 1ns / 1ps
module tb_sdram;

  localparam int Cycles = 700000;
  localparam int MemoryResetAt = 420000;
  localparam int CaptureResetAt [3] = '{150000, 260000, 600000};
  localparam int FrameWords = 320 * 64;
  localparam int CaptureFifoDepth = 512;
  localparam int ErrorGrace = 48;
  localparam int ScratchBase = 23'h50_0000;

  // bus-cycle budget: cycles per visit, and the longest capture wait
  localparam int CaptureVisitCycles = 21;
  localparam int ReplayVisitCycles = 20;
  localparam int HostVisitOverhead = 5;
  localparam int PatchVisitOverhead = 4;
  localparam int PatchConflictCycles = 8;
  localparam int PatchShortLineCycles = 3;
  localparam int CaptureWaitLimit = 398;

  // a chain of single-visit patches in one tile of the left camera
  localparam int ChainStart = 300000;
  localparam int ChainEnd = 400000;
  localparam int ChainLength = 16;

  // Core resets, each started at the first cycle from its planned one at
  // which both replay contexts are reading with full output registers. The
  // shortest is the 16 clk_core cycles that the shell holds a reset, seen in
  // clk_mem. The crossing's replay ready for each camera around the reset is
  // random, high throughout (Take), or low in the first cycle and high after
  // (Stall). Patch ready is low in the first two cycles and high after.
  localparam int CoreResets = 4;
  localparam int CoreResetPlan [CoreResets] = '{60000, 110000, 200000, 480000};
  localparam int CoreResetLength [CoreResets] = '{43, 43, 300, 43};
  localparam bit CoreResetOnPush [CoreResets] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam bit CoreResetPatchWords [CoreResets] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int Random = 0, Take = 1, Stall = 2;
  localparam int CoreResetReady [CoreResets][2] = '{'{Take, Stall}, '{Stall, Take}, '{Random, Random}, '{Take, Take}};
  localparam int CoreResetWait = 40000;
  localparam int FlushLimit = 2000;
  localparam int FirstServeLimit = 100000;

  logic clk = 1'b0;
  always #3.75 clk = ~clk;

  logic rst_n = 1'b0;
  logic capture_rst_n = 1'b0;
  logic core_in_reset = 1'b0;
  longint cycle = 0;

  // dut
  logic [1:0]       capture_cmd_valid, capture_cmd_ready, capture_cmd_write;
  logic [1:0][22:0] capture_cmd_address;
  logic [1:0][6:0]  capture_cmd_length;
  logic [1:0]       capture_write_valid, capture_write_ready;
  logic [1:0][31:0] capture_write_data;
  logic [1:0]       capture_write_done, capture_write_error;
  logic [1:0]       capture_read_valid, capture_read_last, capture_read_error;
  logic [31:0]      capture_read_data;
  logic             host_cmd_valid, host_cmd_ready, host_cmd_write;
  logic [22:0]      host_cmd_address;
  logic [6:0]       host_cmd_length;
  logic             host_write_valid, host_write_ready;
  logic [31:0]      host_write_data;
  logic             host_write_done, host_write_error;
  logic             host_read_valid, host_read_last, host_read_error;
  logic [31:0]      host_read_data;
  logic             replay_req_valid, replay_req_ready, replay_req_camera;
  logic [1:0]       replay_req_slot;
  logic [4:0]       replay_req_width, replay_req_height;
  logic [1:0]       replay_valid, replay_ready, replay_last, replay_error;
  logic [1:0][31:0] replay_data;
  logic             patch_req_valid, patch_req_ready, patch_req_camera;
  logic [1:0]       patch_req_slot;
  logic [10:0]      patch_req_x0;
  logic [9:0]       patch_req_y0;
  logic [1:0]       patch_valid, patch_ready, patch_last, patch_error;
  logic [1:0][31:0] patch_data;
  logic             sdram_ready, refresh_strobe, window_strobe;
  logic [4:0]       grant_strobe;
  logic [10:0]      window_total;
  logic             sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]       sdram_ba;
  logic [12:0]      sdram_a;
  logic [3:0]       sdram_dqm;
  logic [31:0]      sdram_dq_out;
  logic             sdram_dq_oe;
  logic [31:0]      read_capture_data;

  lws_sdram dut (.*);

  // I/O registers of the top level
  logic        pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n, pad_dq_oe;
  logic [1:0]  pad_ba;
  logic [12:0] pad_a;
  logic [3:0]  pad_dqm;
  logic [31:0] pad_dq_out, model_dq;
  logic        model_dq_driven;

  // The top level drives CKE from its own register, which only power-up
  // clears, so the memory reset below is a new initialization of a part that
  // keeps its power and CKE.
  always_ff @(posedge clk) begin
    {pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <=
      {1'b1, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    pad_ba <= sdram_ba;
    pad_a <= sdram_a;
    pad_dqm <= sdram_dqm;
    pad_dq_out <= sdram_dq_out;
    pad_dq_oe <= sdram_dq_oe;
  end

  // The pads change at the clk edge in this bench, so the model's clock runs
  // 6 ns behind it, which meets its setup and hold. The word of a READ is then
  // valid at the clk edge where the board's clk_mem_rd edge would take it, and
  // the capture register on clk gives the controller the same latency.
  logic model_clk = 1'b0;

  always @(posedge clk) begin
    #6.0;
    model_clk = 1'b1;
  end

  always @(negedge clk) begin
    #6.0;
    model_clk = 1'b0;
  end

  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) read_capture_data <= '0;
    else read_capture_data <= model_dq_driven ? model_dq : 32'h5a5a_5a5a;
  end

  sdram_model model (
    .clk(model_clk), .power_up(cycle < 10),
    .cke(pad_cke), .cs_n(pad_cs_n), .ras_n(pad_ras_n), .cas_n(pad_cas_n), .we_n(pad_we_n),
    .ba(pad_ba), .a(pad_a), .dqm(pad_dqm),
    .dq_in(pad_dq_out), .dq_in_driven(pad_dq_oe),
    .dq_out(model_dq), .dq_out_driven(model_dq_driven), .dq_out_valid()
  );

  // reference address map and contents
  function automatic int tile_address(int camera, int slot, int x, int y);
    int tx = x / 64, ty = y / 32;
    int bank = ((tx + camera) % 2) + 2 * (ty % 2);
    int row = 256 * (3 * camera + slot) + 16 * (ty / 2) + tx / 2;
    int column = 16 * (y % 32) + (x % 64) / 4;
    return (row << 11) | (bank << 9) | column;
  endfunction

  function automatic logic [31:0] stored_word(int camera, int x, int y);
    return {4'ha, 1'(camera), 10'(y), 9'(x / 4), 8'h5c};
  endfunction

  function automatic logic [31:0] captured_word(int camera, int frame, int x, int y);
    return {4'h3, 1'(camera), 10'(y), 9'(x / 4), 8'(frame)};
  endfunction

  task automatic preload_slot2();
    for (int camera = 0; camera < 2; camera++)
      for (int y = 0; y < 800; y++)
        for (int x = 0; x < 1280; x += 4)
          model.preload(tile_address(camera, 2, x, y), stored_word(camera, x, y));
  endtask

  // results
  int failures = 0;
  int checks_failed [string];
  string check_names [$];

  task automatic fail(input string check, input string message);
    failures++;
    if (!checks_failed.exists(check)) checks_failed[check] = 0;
    if (checks_failed[check] < 5) $display("FAIL %s at cycle %0d: %s", check, cycle, message);
    checks_failed[check]++;
  endtask

  // reset windows
  longint capture_reset_start [$];
  longint capture_reset_end [$];
  longint memory_reset_end = 0;
  bit in_memory_reset = 1'b1;

  // an error is expected when a read-capture reset overlaps the request
  function automatic bit error_expected(longint since = -1);
    longint start = since < 0 ? cycle : since;
    for (int index = 0; index < capture_reset_start.size(); index++) begin
      if (cycle >= capture_reset_start[index]
          && (capture_reset_end[index] == 0 || start <= capture_reset_end[index] + ErrorGrace)) return 1;
    end
    return 0;
  endfunction

  // statistics
  longint port_words [5];
  int longest_window = 0;
  int windows = 0;
  longint busy_total = 0;
  int refresh_commands = 0;
  int capture_fifo_peak [2];
  int frames_checked = 0;
  int replay_frames = 0;
  int replay_error_ends = 0;
  longint replay_words = 0;
  int patches_checked = 0;
  int patch_error_ends = 0;
  int host_reads_checked = 0;
  int host_refused = 0;
  int first_access_done = 0;
  int probe_done = 0;
  int host_errors = 0;
  int error_words = 0;
  int command_slots = 0;
  int busiest_command_window = 0;

  // busy cycles of the last 130 windows (133,120 cycles, 0.998 ms)
  localparam int WindowsPerMs = 130;
  localparam real BusLimit = 0.70;
  int ms_ring [WindowsPerMs];
  int ms_sum = 0;
  int ms_windows = 0;
  int busiest_ms = 0;

  // busy cycles by the port at the head of the controller's queue
  logic   head_valid = 1'b0;
  logic   head_phantom = 1'b0;
  int     head_port = 0;
  longint port_busy [5];
  longint refresh_busy = 0;
  longint phantom_busy = 0;
  longint port_visits [5];
  longint port_visit_words [5];
  longint patch_visit_starts = 0;
  longint patch_short_lines = 0;
  longint patch_continuations = 0;
  longint patches_fetched = 0;

  // the patch grant before, for the visit-start check
  bit     last_grant_patch = 0;
  int     last_patch_address = 0;

  // capture writers
  real    pixel_phase [2];
  int     line_pixel [2];
  int     frame_line [2];
  longint produced [2];
  longint committed [2];
  longint pulled [2];
  longint frame_base [2];
  longint done_end [2][$];
  longint offered_at [2];
  longint offered_queue [2][$];
  int     capture_wait_longest [2];
  int     capture_wait_over = 0;
  int     chain_wait_longest = 0;

  function automatic void word_place(longint index, output int frame, output int x, output int y);
    frame = int'(index / FrameWords);
    x = int'((index % FrameWords) % 320) * 4;
    y = int'((index % FrameWords) / 320);
  endfunction

  task automatic check_frame(int camera, int frame);
    int bad = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 1280; x += 4) begin
        if (model.peek(tile_address(camera, frame % 2, x, y)) != captured_word(camera, frame, x, y)) bad++;
      end
    end
    if (bad != 0) fail("capture data", $sformatf("camera %0d frame %0d has %0d wrong words", camera, frame, bad));
    frames_checked++;
  endtask

  // replay
  bit     replay_active [2];
  int     replay_source [2];
  int     replay_width [2];
  int     replay_height [2];
  longint replay_index [2];
  longint replay_start [2];
  int     newest_frame [2];
  int     replayed_frame [2];

  // patch
  int     patch_x0 [2][$];
  int     patch_y0 [2][$];
  int     patch_index [2];
  longint patch_start [2][$];
  int     chain_index = 0;

  // host
  int          host_expect_kind [$];
  int          host_expect_address [$];
  logic [31:0] host_expect_word [$];
  logic [31:0] scratch [int];
  int          host_write_words [$];
  logic [31:0] host_write_queue [$];
  bit          host_refused_pending [$];
  int          host_refused_address [$];
  logic [31:0] host_refused_word [$];
  bit          probe_pending = 0;

  // Core resets. Cycle R is the first in which the engines see
  // core_in_reset. The core forgets every request at R, so each camera is
  // flushed until its first request after R has been taken.
  int     core_resets_started = 0;
  int     core_reset_index = -1;
  bit     core_reset_rising = 0;
  bit     core_reset_pattern = 0;
  longint core_reset_seen = 0;
  longint core_reset_fall = 0;
  bit     replay_flush_open = 0;
  bit     patch_flush_open = 0;
  bit     replay_flushed [2];
  bit     patch_flushed [2];
  bit     replay_first [2];
  longint replay_first_taken [2];
  bit     patch_first = 0;
  int     patch_first_camera = 0;
  longint patch_first_taken = 0;
  int     request_first = 0;
  longint replay_owed = 0;
  longint patch_owed = 0;

  // replay FIFOs and output registers, and patch output queues
  logic [1:0] replay_out_full, replay_spare_full, replay_head_valid;
  int         replay_fifo_words [2];
  int         patch_queued [2];

  for (genvar camera = 0; camera < 2; camera++) begin : g_probe
    assign replay_out_full[camera] = dut.replay.g_fifo[camera].out_full;
    assign replay_spare_full[camera] = dut.replay.g_fifo[camera].spare_full;
    assign replay_head_valid[camera] = dut.replay.g_fifo[camera].head_valid;
    assign replay_fifo_words[camera] = int'(dut.replay.g_fifo[camera].fifo.stored)
      + int'(dut.replay.g_fifo[camera].fifo.in_flight) + int'(dut.replay.g_fifo[camera].fifo.landed)
      + int'(dut.replay.g_fifo[camera].fifo.queued);
    assign patch_queued[camera] = int'(dut.patch.g_drain[camera].queued);
  end

  // per core reset, for the summary
  longint reset_seen_at [CoreResets];
  int     reset_words_held [CoreResets][2];
  int     reset_replay_owed [CoreResets];
  int     reset_patch_owed [CoreResets];
  int     reset_patch_words [CoreResets];
  int     reset_owed_at_end [CoreResets];
  int     reset_first_cycle_words [CoreResets];
  int     reset_dropped_words [CoreResets];
  int     reset_patch_late [CoreResets];
  longint reset_replay_ready [CoreResets];
  longint reset_patch_ready [CoreResets];
  int     reset_first_replays [CoreResets];
  int     reset_first_patches [CoreResets];

  initial begin
    for (int camera = 0; camera < 2; camera++) begin
      newest_frame[camera] = -1;
      replayed_frame[camera] = -1;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // resets
    if (cycle == 20) begin
      rst_n <= 1'b1;
      capture_rst_n <= 1'b1;
    end
    if (cycle == 21) begin
      in_memory_reset = 0;
      memory_reset_end = cycle;
    end
    if (cycle == 20) preload_slot2();
    if (cycle == MemoryResetAt) begin
      rst_n <= 1'b0;
      in_memory_reset = 1;
    end
    if (cycle == MemoryResetAt + 20) begin
      rst_n <= 1'b1;
      preload_slot2();
    end
    if (cycle == MemoryResetAt + 21) begin
      in_memory_reset = 0;
      memory_reset_end = cycle;
    end
    for (int index = 0; index < 3; index++) begin
      if (cycle == CaptureResetAt[index]) begin
        capture_rst_n <= 1'b0;
        capture_reset_start.push_back(cycle);
        capture_reset_end.push_back(0);
      end
      if (cycle == CaptureResetAt[index] + 200) begin
        capture_rst_n <= 1'b1;
        capture_reset_end[capture_reset_end.size() - 1] = cycle;
        probe_pending = 1;
      end
    end

    // every port shows not ready while the memory domain is in reset
    if (!rst_n && (capture_cmd_ready != 0 || host_cmd_ready || replay_req_ready || patch_req_ready
                   || replay_valid != 0 || patch_valid != 0 || capture_write_ready != 0
                   || host_write_ready)) fail("not ready in reset", "a port is ready");

    if (in_memory_reset) begin
      tb_reset();
      if (cycle == 20 || cycle == MemoryResetAt + 20) offer_first_access(3);
    end else begin
      statistics();
      capture_side();
      replay_side();
      patch_side();
      host_side();
      core_reset_side();
    end

    if (cycle == Cycles) finish();
  end

  task automatic tb_reset();
    for (int camera = 0; camera < 2; camera++) begin
      longint next_frame = (produced[camera] + FrameWords - 1) / FrameWords * FrameWords;
      produced[camera] = next_frame;
      committed[camera] = next_frame;
      pulled[camera] = next_frame;
      frame_base[camera] = next_frame;
      offered_queue[camera].delete();
      // The right sensor runs half a tile line behind, so the writers' visits
      // do not pair up.
      line_pixel[camera] = 32 * camera;
      frame_line[camera] = 0;
      pixel_phase[camera] = 0.0;
      done_end[camera].delete();
      replay_active[camera] = 0;
      newest_frame[camera] = -1;
      patch_x0[camera].delete();
      patch_start[camera].delete();
      patch_y0[camera].delete();
      patch_index[camera] = 0;
    end
    replay_owed = 0;
    patch_owed = 0;
    host_expect_kind.delete();
    host_expect_address.delete();
    host_expect_word.delete();
    host_write_words.delete();
    host_write_queue.delete();
    host_refused_pending.delete();
    host_refused_address.delete();
    host_refused_word.delete();
    scratch.delete();
    capture_cmd_valid <= '0;
    capture_write_valid <= '0;
    host_write_valid <= 1'b0;
    replay_req_valid <= 1'b0;
    patch_req_valid <= 1'b0;
    replay_ready <= '0;
    patch_ready <= '0;
    host_cmd_valid <= 1'b0;
  endtask

  // a read offered in the first cycle after a reset ends
  task automatic offer_first_access(int kind);
    host_cmd_valid <= 1'b1;
    host_cmd_write <= 1'b0;
    host_cmd_address <= 23'(tile_address(0, 2, 640, 400));
    host_cmd_length <= 7'd1;
    host_expect_kind.push_back(kind);
    host_expect_address.push_back(tile_address(0, 2, 640, 400));
    host_expect_word.push_back(stored_word(0, 640, 400));
  endtask

  task automatic statistics();
    if (!pad_cs_n && {pad_ras_n, pad_cas_n, pad_we_n} != 3'b111) command_slots++;
    if (dut.controller.read_valid && dut.controller.read_error) error_words++;
    if (window_strobe) begin
      if (command_slots > busiest_command_window) busiest_command_window = command_slots;
      command_slots = 0;
      windows++;
      busy_total += window_total;
      if (window_total > longest_window) longest_window = window_total;
      ms_sum += int'(window_total) - ms_ring[ms_windows % WindowsPerMs];
      ms_ring[ms_windows % WindowsPerMs] = int'(window_total);
      ms_windows++;
      if (ms_windows >= WindowsPerMs && ms_sum > busiest_ms) busiest_ms = ms_sum;
    end
    if (refresh_strobe) refresh_commands++;

    // The controller's busy flag lags its queue by a cycle, so the cycle is
    // charged to the head of the cycle before.
    if (dut.ctrl_busy) begin
      if (!head_valid) refresh_busy++;
      else if (head_phantom) phantom_busy++;
      else port_busy[head_port]++;
    end
    head_valid = dut.controller.e0_valid || dut.controller.e1_valid;
    head_phantom = dut.controller.e0_valid ? dut.controller.e0_phantom : dut.controller.e1_phantom;
    head_port = int'(dut.controller.e0_valid ? dut.controller.e0_port : dut.controller.e1_port);
    if (dut.visit_valid && dut.visit_ready && !dut.visit_phantom) begin
      port_visits[dut.visit_port]++;
      port_visit_words[dut.visit_port] += int'(dut.visit_length);
      if (dut.visit_port == 3'd4 && dut.visit_length <= 7'd2) patch_short_lines++;
    end

    // Every patch grant that is not a later line of the visit granted just
    // before must start a visit, so that the credit check sees it.
    if (dut.cmd_ready != '0) begin
      if (dut.cmd_ready[4]) begin
        int address = int'(dut.patch_cmd_address);
        bit later_line = last_grant_patch && address[22:9] == last_patch_address[22:9]
                         && address[8:4] == last_patch_address[8:4] + 1
                         && address[3:0] == last_patch_address[3:0];
        if (dut.patch_visit_start) patch_visit_starts++;
        else if (later_line) patch_continuations++;
        else fail("patch visit start", $sformatf("patch command at %h continues %h without a credit check",
                                                address, last_patch_address));
        last_patch_address = address;
      end
      last_grant_patch = dut.cmd_ready[4];
    end
    if (patch_req_valid && patch_req_ready) patches_fetched++;
  endtask

  task automatic capture_side();
    for (int camera = 0; camera < 2; camera++) begin
      int frame, x, y, depth;

      // sensor: 1,480 pixel clocks a line, 1,280 active, every line active as
      // in the busiest 1 ms of a frame
      if (sdram_ready) begin
        pixel_phase[camera] += 74.25 / 133.333;
        if (pixel_phase[camera] >= 1.0) begin
          pixel_phase[camera] -= 1.0;
          if (line_pixel[camera] < 1280 && line_pixel[camera] % 4 == 3) produced[camera]++;
          line_pixel[camera]++;
          if (line_pixel[camera] == 1480) begin
            line_pixel[camera] = 0;
            frame_line[camera] = (frame_line[camera] + 1) % 64;
          end
        end
      end
      depth = int'(produced[camera] - pulled[camera]);
      if (depth > capture_fifo_peak[camera]) capture_fifo_peak[camera] = depth;
      if (depth > CaptureFifoDepth) fail("capture FIFO", $sformatf("camera %0d FIFO at %0d words", camera, depth));

      // handshakes of the cycle that just ended
      if (capture_cmd_valid[camera] && capture_cmd_ready[camera]) begin
        committed[camera] += 16;
        done_end[camera].push_back(committed[camera]);
        offered_queue[camera].push_back(offered_at[camera]);
      end
      if (capture_write_ready[camera]) begin
        if (!capture_write_valid[camera]) fail("capture protocol", "pull without data");
        if (pulled[camera] % 16 == 0 && offered_queue[camera].size() != 0) capture_waited(camera);
        pulled[camera]++;
      end
      if (capture_write_done[camera]) begin
        longint through = done_end[camera].pop_front();
        if (capture_write_error[camera]) fail("capture data", "write completed with error");
        if (through % FrameWords == 0) begin
          check_frame(camera, int'(through / FrameWords) - 1);
          newest_frame[camera] = int'(through / FrameWords) - 1;
        end
      end
      if (capture_read_valid[camera]) fail("capture protocol", "read data on a write-only port");

      // one tile line once 16 words wait, as the capture writer does
      if (!(capture_cmd_valid[camera] && !capture_cmd_ready[camera])) offered_at[camera] = cycle;
      word_place(committed[camera], frame, x, y);
      capture_cmd_valid[camera] <= produced[camera] - committed[camera] >= 16;
      capture_cmd_write[camera] <= 1'b1;
      capture_cmd_address[camera] <= 23'(tile_address(camera, frame % 2, x, y));
      capture_cmd_length[camera] <= 7'd16;
      word_place(pulled[camera], frame, x, y);
      capture_write_valid[camera] <= pulled[camera] < committed[camera];
      capture_write_data[camera] <= captured_word(camera, frame, x, y);
      port_words[camera] += capture_write_ready[camera] ? 1 : 0;
    end
  endtask

  // from the command offered to its first word pulled
  task automatic capture_waited(int camera);
    int waited = int'(cycle - offered_queue[camera].pop_front());
    if (waited > capture_wait_longest[camera]) capture_wait_longest[camera] = waited;
    if (cycle >= ChainStart && cycle < ChainEnd + 10000 && waited > chain_wait_longest) chain_wait_longest = waited;
    if (waited > CaptureWaitLimit) begin
      capture_wait_over++;
      fail("capture wait", $sformatf("camera %0d waited %0d cycles", camera, waited));
    end
  endtask

  task automatic replay_side();
    bit requested = 0;
    for (int camera = 0; camera < 2; camera++) begin
      if (replay_flushed[camera]) begin
        if (replay_valid[camera]) begin
          fail("core reset flush", $sformatf("camera %0d replay word offered %0d cycles into core reset %0d: %h",
               camera, cycle - core_reset_seen, core_reset_index, replay_data[camera]));
        end
      end else if (replay_valid[camera] && replay_ready[camera]) begin
        int width_words = replay_width[camera] * 16;
        int x = int'(replay_index[camera] % width_words) * 4;
        int y = int'(replay_index[camera] / width_words);
        longint total = longint'(width_words) * replay_height[camera] * 32;
        logic [31:0] expected = replay_source[camera] < 0 ? stored_word(camera, x, y)
                                : captured_word(camera, replay_source[camera], x, y);
        port_words[2]++;
        replay_words++;
        if (!replay_active[camera]) begin
          fail("replay data", "word with no replay open");
        end else if (replay_error[camera]) begin
          if (!replay_last[camera]) fail("replay data", "error without last");
          if (!error_expected(replay_start[camera])) fail("errors only in reset", "replay error word");
          if (replay_first[camera]) fail("first request after core reset", $sformatf("camera %0d replay ended by error", camera));
          replay_active[camera] = 0;
          replay_first[camera] = 0;
          replay_error_ends++;
        end else begin
          string check = replay_first[camera] ? "first request after core reset" : "replay data";
          if (replay_data[camera] != expected) begin
            fail(check, $sformatf("camera %0d word %0d: %h, expected %h", camera,
                 replay_index[camera], replay_data[camera], expected));
            replay_first[camera] = 0;
          end
          if (replay_last[camera] != (replay_index[camera] == total - 1)) begin
            fail(check, $sformatf("camera %0d last flag on word %0d of %0d", camera, replay_index[camera], total));
            replay_first[camera] = 0;
          end
          replay_index[camera]++;
          if (replay_last[camera]) begin
            if (replay_first[camera]) reset_first_replays[core_reset_index]++;
            replay_active[camera] = 0;
            replay_first[camera] = 0;
            replay_frames++;
          end
        end
      end
    end

    // requests: the newest captured frame when there is one, else the preloaded slot
    if (replay_req_valid && replay_req_ready) begin
      replay_active[replay_req_camera] = 1;
      replay_index[replay_req_camera] = 0;
      replay_start[replay_req_camera] = cycle;
    end
    if (!(replay_req_valid && !replay_req_ready)) replay_req_valid <= 1'b0;
    for (int step = 0; step < 2; step++) begin
      int camera = (step + request_first) % 2;
      if (!(replay_req_valid && !replay_req_ready) && !replay_active[camera] && !requested
          && !(replay_req_valid && replay_req_camera == 1'(camera))) begin
        requested = 1;
        replay_req_valid <= 1'b1;
        replay_req_camera <= 1'(camera);
        if (replay_flushed[camera]) begin
          // a short frame, so that the first replay after a core reset ends soon
          replay_source[camera] = -1;
          replay_req_slot <= 2'd2;
          replay_width[camera] = 2 + $urandom % 3;
          replay_height[camera] = 1;
        end else if (newest_frame[camera] >= 0 && newest_frame[camera] != replayed_frame[camera]) begin
          replay_source[camera] = newest_frame[camera];
          replayed_frame[camera] = newest_frame[camera];
          replay_req_slot <= 2'(newest_frame[camera] % 2);
          replay_width[camera] = 20;
          replay_height[camera] = 2;
        end else begin
          replay_source[camera] = -1;
          replay_req_slot <= 2'd2;
          replay_width[camera] = 2 + $urandom % 7;
          replay_height[camera] = 2;
        end
        replay_req_width <= 5'(replay_width[camera]);
        replay_req_height <= 5'(replay_height[camera]);
      end
    end

    // the core takes one word in 10.7 cycles on average, 12.5 M words/s
    for (int camera = 0; camera < 2; camera++) begin
      if (!core_reset_pattern) replay_ready[camera] <= ($urandom % 1000) < 94;
      else if (CoreResetReady[core_reset_index][camera] == Random) replay_ready[camera] <= 1'($urandom % 2);
      else replay_ready[camera] <= 1'b1;
    end
  endtask

  task automatic patch_side();
    for (int camera = 0; camera < 2; camera++) begin
      if (patch_flushed[camera]) begin
        if (patch_valid[camera] && cycle > core_reset_seen + 1) begin
          fail("core reset flush", $sformatf("camera %0d patch word offered %0d cycles into core reset %0d",
               camera, cycle - core_reset_seen, core_reset_index));
        end else if (patch_valid[camera]) begin
          reset_patch_late[core_reset_index]++;
        end
      end else if (patch_valid[camera] && patch_ready[camera]) begin
        int x0 = patch_x0[camera][0];
        int y0 = patch_y0[camera][0];
        int words = (x0 % 4 != 0) ? 9 : 8;
        int line = patch_index[camera] / words;
        int x = (x0 / 4 + patch_index[camera] % words) * 4;
        port_words[4]++;
        if (patch_x0[camera].size() == 0) begin
          fail("patch data", "word with no patch open");
        end else if (patch_error[camera]) begin
          if (!patch_last[camera]) fail("patch data", "error without last");
          if (!error_expected(patch_start[camera][0])) fail("errors only in reset", "patch error word");
          if (patch_first && patch_first_camera == camera) begin
            fail("first request after core reset", $sformatf("camera %0d patch ended by error", camera));
            patch_first = 0;
          end
          void'(patch_start[camera].pop_front());
          void'(patch_x0[camera].pop_front());
          void'(patch_y0[camera].pop_front());
          patch_index[camera] = 0;
          patch_error_ends++;
        end else begin
          bit first = patch_first && patch_first_camera == camera;
          string check = first ? "first request after core reset" : "patch data";
          if (patch_data[camera] != stored_word(camera, x, y0 + line)) begin
            fail(check, $sformatf("camera %0d patch (%0d, %0d) word %0d: %h", camera, x0, y0,
                 patch_index[camera], patch_data[camera]));
            patch_first = 0;
          end
          if (patch_last[camera] != (patch_index[camera] == 32 * words - 1)) begin
            fail(check, $sformatf("camera %0d patch (%0d, %0d) last flag on word %0d", camera, x0, y0,
                 patch_index[camera]));
            patch_first = 0;
          end
          patch_index[camera]++;
          if (patch_last[camera] && first && patch_first) begin
            reset_first_patches[core_reset_index]++;
            patch_first = 0;
          end
          if (patch_last[camera]) begin
            void'(patch_start[camera].pop_front());
            void'(patch_x0[camera].pop_front());
            void'(patch_y0[camera].pop_front());
            patch_index[camera] = 0;
            patches_checked++;
          end
        end
      end
    end

    if (patch_req_valid && patch_req_ready) begin
      patch_start[patch_req_camera].push_back(cycle);
      patch_x0[patch_req_camera].push_back(int'(patch_req_x0));
      patch_y0[patch_req_camera].push_back(int'(patch_req_y0));
    end
    if (cycle >= ChainStart && cycle < ChainEnd) begin
      // keypoints (81, 48), (83, 48), ... (111, 48) of a left-only pair
      if (patch_req_valid && patch_req_ready) chain_index++;
      if (!(patch_req_valid && !patch_req_ready)) begin
        patch_req_valid <= patch_x0[0].size() < 2 && !(patch_req_valid && patch_req_camera == 1'b0);
        patch_req_camera <= 1'b0;
        patch_req_slot <= 2'd2;
        patch_req_x0 <= 11'(65 + 2 * (chain_index % ChainLength));
        patch_req_y0 <= 10'd32;
      end
      patch_ready <= 2'b11;
    end else begin
      if (!(patch_req_valid && !patch_req_ready)) begin
        int camera = $urandom % 2;
        patch_req_valid <= patch_x0[camera].size() < 2 && !(patch_req_valid && patch_req_camera == 1'(camera));
        patch_req_camera <= 1'(camera);
        patch_req_slot <= 2'd2;
        patch_req_x0 <= 11'($urandom % (1280 - 31));
        patch_req_y0 <= 10'($urandom % (800 - 31));
      end
      for (int camera = 0; camera < 2; camera++) patch_ready[camera] <= ($urandom % 100) < 40;
    end
  endtask

  task automatic host_side();
    // read data, in command order
    if (host_read_valid) begin
      int kind = host_expect_kind.pop_front();
      int address = host_expect_address.pop_front();
      logic [31:0] expected = host_expect_word.pop_front();
      port_words[3]++;
      if (host_read_error) begin
        host_errors++;
        if (!error_expected()) fail("errors only in reset", $sformatf("host read of %h", address));
      end else if (kind != 0 && host_read_data != expected) begin
        fail("host data", $sformatf("read of %h gave %h, expected %h", address, host_read_data, expected));
      end else if (kind != 0) begin
        host_reads_checked++;
        if (kind == 3) first_access_done++;
      end
      if (kind == 4) probe_done++;
    end
    if (host_write_ready) begin
      if (!host_write_valid) fail("host protocol", "pull without data");
      void'(host_write_queue.pop_front());
      port_words[3]++;
    end
    if (host_write_done) begin
      bit refused = host_refused_pending.pop_front();
      int address = host_refused_address.pop_front();
      logic [31:0] kept = host_refused_word.pop_front();
      if (refused != host_write_error) fail("host refusal", $sformatf("write to %h error %0d", address, host_write_error));
      if (refused) begin
        host_refused++;
        if (model.peek(address) != kept) fail("host refusal", $sformatf("refused write reached the SDRAM at %h: %h, expected %h", address, model.peek(address), kept));
      end
    end

    // next command once the last one is taken, a probe read first after a
    // read-capture reset ends
    if ((host_cmd_valid && host_cmd_ready || !host_cmd_valid) && probe_pending) begin
      probe_pending = 0;
      offer_first_access(4);
    end else if (host_cmd_valid && host_cmd_ready || !host_cmd_valid) begin
      int choice = $urandom % 100;
      int block = ScratchBase + ($urandom % 64) * 512;
      int offset = $urandom % 512;
      int length = 1 + $urandom % 64;
      if (offset + length > 512) length = 512 - offset;
      host_cmd_valid <= 1'b0;
      if (host_expect_kind.size() < 256 && $urandom % 8 == 0) begin
        host_cmd_valid <= 1'b1;
        host_cmd_length <= 7'(length);
        if (choice < 35) begin
          // scratch write, then it is known
          host_cmd_write <= 1'b1;
          host_cmd_address <= 23'(block + offset);
          host_refused_pending.push_back(0);
          host_refused_address.push_back(block + offset);
          host_refused_word.push_back(0);
          for (int word = 0; word < length; word++) begin
            logic [31:0] value = $urandom;
            scratch[block + offset + word] = value;
            host_write_queue.push_back(value);
          end
        end else if (choice < 45) begin
          // write into a frame slot, refused
          int x = 64 * ($urandom % 20);
          int y = $urandom % 800;
          int address = tile_address(1, 2, x, y);
          host_refused_word.push_back(stored_word(1, x, y));
          host_cmd_write <= 1'b1;
          host_cmd_address <= 23'(address);
          host_cmd_length <= 7'd1;
          host_refused_pending.push_back(1);
          host_refused_address.push_back(address);
          host_write_queue.push_back(32'h0bad_0bad);
        end else if (choice < 75) begin
          // scratch read
          host_cmd_write <= 1'b0;
          host_cmd_address <= 23'(block + offset);
          for (int word = 0; word < length; word++) begin
            host_expect_kind.push_back(scratch.exists(block + offset + word) ? 1 : 0);
            host_expect_address.push_back(block + offset + word);
            host_expect_word.push_back(scratch.exists(block + offset + word) ? scratch[block + offset + word] : 0);
          end
        end else begin
          // stored frame read, one tile line part
          int camera = $urandom % 2;
          int x = 64 * ($urandom % 20);
          int y = $urandom % 800;
          int start = $urandom % 16;
          host_cmd_write <= 1'b0;
          host_cmd_address <= 23'(tile_address(camera, 2, x + 4 * start, y));
          host_cmd_length <= 7'(16 - start);
          for (int word = start; word < 16; word++) begin
            host_expect_kind.push_back(2);
            host_expect_address.push_back(tile_address(camera, 2, x + 4 * word, y));
            host_expect_word.push_back(stored_word(camera, x + 4 * word, y));
          end
        end
      end
    end
    host_write_valid <= host_write_queue.size() != 0;
    host_write_data <= host_write_queue.size() != 0 ? host_write_queue[0] : 32'h0;
  endtask

  // Both contexts reading with words owed, and both output registers and
  // spares full. The crossing stalls in this cycle, so the spares are still
  // full in the first cycle of the reset.
  function automatic bit core_reset_due(int index);
    bit due = !replay_flush_open && !patch_flush_open && !replay_first[0] && !replay_first[1]
              && !patch_first && !error_expected()
              && replay_active[0] && replay_active[1] && dut.replay.issuing == 2'b11
              && replay_owed != 0 && patch_owed != 0
              && replay_out_full == 2'b11 && replay_spare_full == 2'b11 && replay_ready == 2'b00
              && replay_fifo_words[0] >= 8 && replay_fifo_words[1] >= 8;
    // the controller's word of this cycle reaches the engine in the next
    if (CoreResetOnPush[index]) due &= dut.ctrl_read_valid && dut.ctrl_read_port == 3'd2;
    if (CoreResetPatchWords[index]) due &= patch_queued[0] + patch_queued[1] >= 2 && patch_ready == 2'b00;
    return due;
  endfunction

  task automatic core_reset_side();
    int index = core_reset_index;

    // flush rules from the second cycle of the reset on
    if (index >= 0 && !core_reset_rising && cycle > core_reset_seen) begin
      if (replay_flush_open && replay_req_ready) begin
        if (core_in_reset || replay_owed != 0 || dut.replay_cmd_valid) begin
          fail("core reset flush", $sformatf("replay request port ready %0d cycles into core reset %0d, %0d commands owed",
               cycle - core_reset_seen, index, replay_owed));
        end
        if (!replay_req_valid) fail("first request after core reset", "no replay request offered when the port became ready");
      end
      if (patch_flush_open && patch_req_ready) begin
        if (core_in_reset || patch_owed != 0) begin
          fail("core reset flush", $sformatf("patch request port ready %0d cycles into core reset %0d, %0d commands owed",
               cycle - core_reset_seen, index, patch_owed));
        end
        if (!patch_req_valid) fail("first request after core reset", "no patch request offered when the port became ready");
      end
      if (replay_flush_open) reset_dropped_words[index] += dut.read_valid[2] ? 1 : 0;
      if (cycle == core_reset_fall) reset_owed_at_end[index] = int'(replay_owed);

      // first requests after the flush
      if (replay_req_valid && replay_req_ready && replay_flushed[replay_req_camera]) begin
        replay_flushed[replay_req_camera] = 0;
        replay_first[replay_req_camera] = 1;
        replay_first_taken[replay_req_camera] = cycle;
        if (replay_flush_open) reset_replay_ready[index] = cycle - core_reset_fall;
        replay_flush_open = 0;
      end
      if (patch_req_valid && patch_req_ready && patch_flushed[patch_req_camera]) begin
        patch_flushed[patch_req_camera] = 0;
        if (patch_flush_open) begin
          reset_patch_ready[index] = cycle - core_reset_fall;
          patch_first = 1;
          patch_first_camera = int'(patch_req_camera);
          patch_first_taken = cycle;
        end
        patch_flush_open = 0;
      end

      // nothing hangs
      if (!core_in_reset && cycle == core_reset_fall + FlushLimit) begin
        if (replay_flush_open) fail("core reset flush", $sformatf("replay port not ready %0d cycles after core reset %0d", FlushLimit, index));
        if (patch_flush_open) fail("core reset flush", $sformatf("patch port not ready %0d cycles after core reset %0d", FlushLimit, index));
      end
      for (int camera = 0; camera < 2; camera++) begin
        if (replay_first[camera] && cycle == replay_first_taken[camera] + FirstServeLimit) begin
          fail("first request after core reset", $sformatf("camera %0d replay open %0d cycles", camera, FirstServeLimit));
          replay_first[camera] = 0;
        end
      end
      if (patch_first && cycle == patch_first_taken + FirstServeLimit) begin
        fail("first request after core reset", $sformatf("patch open %0d cycles", FirstServeLimit));
        patch_first = 0;
      end
    end

    // commands owed to the engines, from grant to last word
    if (dut.replay_cmd_valid && dut.cmd_ready[2]) replay_owed++;
    if (dut.read_valid[2] && dut.read_last[2]) replay_owed--;
    if (dut.patch_cmd_valid && dut.cmd_ready[4]) patch_owed++;
    if (dut.read_valid[4] && dut.read_last[4]) patch_owed--;

    // first cycle: the state that the reset meets, then the core forgets
    if (core_reset_rising) begin
      core_reset_rising = 0;
      core_reset_seen = cycle;
      reset_seen_at[index] = cycle;
      core_reset_fall = cycle + CoreResetLength[index];
      if (dut.replay.issuing != 2'b11) fail("core reset flush", $sformatf("core reset %0d: a context was not reading", index));
      if (CoreResetOnPush[index] && dut.replay.push == 2'b00) begin
        fail("core reset flush", $sformatf("core reset %0d: no word pushed in its first cycle", index));
      end
      if (CoreResetPatchWords[index] && patch_queued[0] + patch_queued[1] < 2) begin
        fail("core reset flush", $sformatf("core reset %0d: fewer than two patch words queued in its first cycle", index));
      end
      for (int camera = 0; camera < 2; camera++) begin
        reset_words_held[index][camera] = replay_fifo_words[camera] + int'(replay_out_full[camera])
                                          + int'(replay_spare_full[camera]);
        if (!(replay_out_full[camera] && replay_spare_full[camera] && replay_head_valid[camera])) begin
          fail("core reset flush", $sformatf("core reset %0d: camera %0d output registers or FIFO not holding words", index, camera));
        end
        if (replay_ready[camera] != (CoreResetReady[index][camera] == Take)
            && CoreResetReady[index][camera] != Random) begin
          fail("core reset flush", $sformatf("core reset %0d: camera %0d ready not as planned", index, camera));
        end
        if (replay_valid[camera] && replay_ready[camera]) reset_first_cycle_words[index]++;
        reset_patch_words[index] += patch_queued[camera];
        replay_active[camera] = 0;
        replay_flushed[camera] = 1;
        replay_first[camera] = 0;
        patch_flushed[camera] = 1;
        patch_x0[camera].delete();
        patch_y0[camera].delete();
        patch_start[camera].delete();
        patch_index[camera] = 0;
      end
      reset_replay_owed[index] = int'(replay_owed);
      reset_patch_owed[index] = int'(patch_owed);
      reset_replay_ready[index] = -1;
      reset_patch_ready[index] = -1;
      patch_first = 0;
      replay_flush_open = 1;
      patch_flush_open = 1;
      request_first = index % 2;
      replay_req_valid <= 1'b0;
      patch_req_valid <= 1'b0;
    end else if (core_in_reset && cycle == core_reset_fall - 1) begin
      core_in_reset <= 1'b0;
      core_reset_pattern = 0;
    end

    // start the next reset at the first cycle that meets its plan
    if (!core_in_reset && !core_reset_rising && core_resets_started < CoreResets
        && cycle >= CoreResetPlan[core_resets_started]) begin
      int next = core_resets_started;
      if (core_reset_due(next)) begin
        core_in_reset <= 1'b1;
        core_reset_rising = 1;
        core_reset_pattern = 1;
        core_reset_index = next;
        core_resets_started++;
        for (int camera = 0; camera < 2; camera++) begin
          case (CoreResetReady[next][camera])
            Take: replay_ready[camera] <= 1'b1;
            Stall: replay_ready[camera] <= 1'b0;
            default: replay_ready[camera] <= 1'($urandom % 2);
          endcase
        end
      end else if (cycle == CoreResetPlan[next] + CoreResetWait) begin
        fail("core reset flush", $sformatf("core reset %0d found no cycle with both contexts reading", next));
        core_resets_started++;
      end
    end
    if (core_reset_pattern) patch_ready <= (core_reset_rising || cycle == core_reset_seen) ? 2'b00 : 2'b11;
  endtask

  task automatic finish();
    int passed = 0, failed = 0;
    real seconds = real'(Cycles) / 133.333e6;
    longint budget [5];
    string port_names [5] = '{"capture left", "capture right", "replay", "host", "patch"};

    $display("cycles %0d, windows %0d, busiest window %0d of 1024 cycles, mean %.1f%%",
             Cycles, windows, longest_window, 100.0 * busy_total / (windows * 1024.0));
    $display("busiest 1 ms window (130 windows) %0d of %0d cycles, %.1f%%, limit %.0f%%", busiest_ms,
             WindowsPerMs * 1024, 100.0 * busiest_ms / (WindowsPerMs * 1024.0), 100.0 * BusLimit);
    $display("busiest window by commands on the bus %0d of 1024 cycles, host read errors %0d",
             busiest_command_window, host_errors);
    $display("read words with the error flag %0d", error_words);
    $display("port words: capture %0d %0d, replay %0d, host %0d, patch %0d",
             port_words[0], port_words[1], port_words[2], port_words[3], port_words[4]);
    $display("port MB/s: capture %.1f %.1f, replay %.1f, host %.1f, patch %.1f",
             4.0 * port_words[0] / seconds / 1e6, 4.0 * port_words[1] / seconds / 1e6,
             4.0 * port_words[2] / seconds / 1e6, 4.0 * port_words[3] / seconds / 1e6,
             4.0 * port_words[4] / seconds / 1e6);
    $display("capture FIFO peak %0d %0d of %0d words, frames checked %0d",
             capture_fifo_peak[0], capture_fifo_peak[1], CaptureFifoDepth, frames_checked);
    $display("replays %0d (%0d ended by error), patches %0d (%0d ended by error), host reads %0d, refused writes %0d",
             replay_frames, replay_error_ends, patches_checked, patch_error_ends, host_reads_checked, host_refused);
    $display("refreshes %0d, longest refresh gap %0d cycles, model: %0d activates, %0d reads, %0d writes",
             model.refreshes, model.longest_refresh_gap, model.activates, model.reads, model.writes);

    // busy cycles per visit against the budget
    budget[0] = CaptureVisitCycles * port_visits[0];
    budget[1] = CaptureVisitCycles * port_visits[1];
    budget[2] = ReplayVisitCycles * port_visits[2];
    budget[3] = port_visit_words[3] + HostVisitOverhead * port_visits[3];
    budget[4] = port_visit_words[4] + PatchVisitOverhead * patch_visit_starts + PatchConflictCycles * patches_fetched
                + PatchShortLineCycles * patch_short_lines;
    for (int port = 0; port < 5; port++) begin
      $display("busy cycles, %s: %0d in %0d commands, %.2f per command, budget %.2f",
               port_names[port], port_busy[port], port_visits[port],
               real'(port_busy[port]) / port_visits[port], real'(budget[port]) / port_visits[port]);
      if (port_visits[port] == 0) fail("busy per visit", $sformatf("no %s visit", port_names[port]));
      else if (port_busy[port] > budget[port])
        fail("busy per visit", $sformatf("%s %0d cycles, budget %0d", port_names[port], port_busy[port], budget[port]));
    end
    $display("busy cycles, refresh %0d, phantom commands %0d", refresh_busy, phantom_busy);
    $display("patch visits %0d, later lines granted as continuations %0d, lines of one or two words %0d",
             patch_visit_starts, patch_continuations, patch_short_lines);
    $display("patches %0d, %.1f busy cycles per patch, budget %.1f", patches_fetched,
             real'(port_busy[4]) / patches_fetched, real'(budget[4]) / patches_fetched);
    $display("longest capture wait %0d %0d cycles, %0d in the patch chain, limit %0d, %0d over",
             capture_wait_longest[0], capture_wait_longest[1], chain_wait_longest, CaptureWaitLimit,
             capture_wait_over);

    // core resets
    for (int index = 0; index < core_resets_started; index++) begin
      if (reset_seen_at[index] == 0) continue;
      $display("core reset %0d at cycle R = %0d for %0d cycles: replay words held %0d %0d, commands owed replay %0d patch %0d, patch words queued %0d",
               index, reset_seen_at[index], CoreResetLength[index], reset_words_held[index][0], reset_words_held[index][1],
               reset_replay_owed[index], reset_patch_owed[index], reset_patch_words[index]);
      $display("  replay words taken in R %0d, returned in the flush %0d, replay commands owed as the reset ended %0d, patch words on offer in R + 1 %0d",
               reset_first_cycle_words[index], reset_dropped_words[index], reset_owed_at_end[index], reset_patch_late[index]);
      $display("  first requests taken in cycle F + %0d (replay) and F + %0d (patch), F the first after the reset, first replays whole %0d of 2, first patch whole %0d of 1",
               reset_replay_ready[index], reset_patch_ready[index], reset_first_replays[index], reset_first_patches[index]);
      if (reset_first_replays[index] != 2 || reset_first_patches[index] != 1) begin
        fail("first request after core reset", $sformatf("core reset %0d: %0d of 2 first replays and %0d of 1 first patch served whole",
             index, reset_first_replays[index], reset_first_patches[index]));
      end
    end
    if (core_resets_started != CoreResets) fail("core reset flush", $sformatf("only %0d of %0d core resets", core_resets_started, CoreResets));

    // progress on every port and through every reset
    if (frames_checked < 6) fail("capture data", $sformatf("only %0d frames", frames_checked));
    if (replay_frames < 4) fail("replay data", $sformatf("only %0d replays", replay_frames));
    if (patches_checked < 100) fail("patch data", $sformatf("only %0d patches", patches_checked));
    if (chain_index < 2 * ChainLength) fail("capture wait", $sformatf("only %0d chained patches", chain_index));
    if (host_reads_checked < 100) fail("host data", $sformatf("only %0d host reads", host_reads_checked));
    if (host_refused < 5) fail("host refusal", $sformatf("only %0d refused writes", host_refused));
    if (first_access_done != 2) fail("first access after reset", $sformatf("%0d of 2 completed", first_access_done));
    if (probe_done != 3) fail("first access after reset", $sformatf("%0d of 3 reads after a read-capture reset completed", probe_done));
    if (replay_error_ends + patch_error_ends + host_errors == 0) fail("errors only in reset", "no error word seen");
    if (ms_windows < WindowsPerMs) fail("bus use", "run shorter than 1 ms");
    if (busiest_ms > BusLimit * WindowsPerMs * 1024)
      fail("bus use", $sformatf("busiest 1 ms window %0d cycles", busiest_ms));
    if (100.0 * busy_total / (windows * 1024.0) > 100.0 * BusLimit)
      fail("bus use", $sformatf("mean %.1f%%", 100.0 * busy_total / (windows * 1024.0)));
    if (model.violations != 0) fail("sdram model", $sformatf("%0d violations", model.violations));
    if (model.refreshes < 200) fail("refresh in time", $sformatf("only %0d refreshes", model.refreshes));
    if (model.longest_refresh_gap > 2083) fail("refresh in time", "gap above 2,083 cycles");

    check_names = '{"capture data", "capture FIFO", "capture protocol", "replay data", "patch data",
                    "host data", "host protocol", "host refusal", "errors only in reset",
                    "not ready in reset", "first access after reset", "sdram model", "refresh in time", "bus use",
                    "busy per visit", "capture wait", "patch visit start", "core reset flush",
                    "first request after core reset"};
    foreach (check_names[index]) begin
      if (checks_failed.exists(check_names[index])) begin
        failed++;
        $display("check %s: FAILED (%0d)", check_names[index], checks_failed[check_names[index]]);
      end else begin
        passed++;
        $display("check %s: passed", check_names[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  endtask

endmodule
