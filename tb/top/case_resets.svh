// resets cases

  // ------------------------------------------------------------------
  // options

  // +resets=D,E,... resets domain D after record reset_after, E a record
  // later and so on. memasync is the memory domain with its reset source
  // driven by the testbench in the middle of a clk_mem cycle. memcut-COMMAND-PHASE
  // is a board reset asserted at a set phase around the clk_mem edge at which
  // the I/O registers would take that command. memrd-host is
  // the read-capture domain with its reset timed to end just as a held host
  // read of the bridge goes out. core-replay-D is a core reset asserted about
  // D us after the admission, in that pair's replay, and core-patch-N one set
  // off as the memory side takes the Nth patch request after the admission.
  // osc-D holds the oscillator for D us, which takes the PLL out of lock and so
  // resets every domain. mem-patched-N drives the memory reset source N core
  // cycles after the last patch word of the admitted pair. core-frame-B gives
  // the free-running left sensor B pixel clocks of vertical blanking and
  // places two core resets, the second in the middle of a left frame.
  string reset_list [$];
  string reset_domain;
  int    reset_after;
  int    resets_done = 0;

  function automatic bit domain_prefix(input string domain, input string prefix);
    return domain.len() > prefix.len() && domain.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic int domain_index(input string domain);
    if (domain_prefix(domain, "memcut-") || domain_prefix(domain, "mem-patched-")) return 1;
    if (domain_prefix(domain, "core-patch-") || domain_prefix(domain, "core-replay-") ||
        domain_prefix(domain, "core-frame-"))
      return 0;
    if (domain_prefix(domain, "osc-")) return 6;
    case (domain)
      "core": return 0;
      "mem", "memasync": return 1;
      "memrd", "memrd-host": return 2;
      "pixl": return 3;
      "pixr": return 4;
      "usb": return 5;
      default: return -1;
    endcase
  endfunction

  initial begin
    string list, item;
    if ($value$plusargs("resets=%s", list)) begin
      item = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list.substr(i, i) == ",") begin
          reset_list.push_back(item);
          item = "";
        end else begin
          item = {item, list.substr(i, i)};
        end
      end
      if (item != "") reset_list.push_back(item);
    end
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 1;
    foreach (reset_list[i])
      if (domain_index(reset_list[i]) < 0) $fatal(1, "unknown reset domain %s", reset_list[i]);
  end

  function automatic bit reset_due();
    return resets_done < reset_list.size() && records >= reset_after + resets_done;
  endfunction

  // ------------------------------------------------------------------
  // domain resets and clocks

  // in CONTROL bit order, core first, then PLL lock
  logic [6:0] domain_resets_n;

  assign domain_resets_n = {dut.pll_locked, dut.rst_usb_n, dut.rst_pix_r_n, dut.rst_pix_l_n, dut.rst_mem_rd_n,
                            dut.rst_mem_n, dut.rst_core_n};

  // ------------------------------------------------------------------
  // ports between domains

  // No port may accept a transfer while its own domain is in reset. The
  // partner side of a crossing learns of a reset within three of its own
  // cycles (FIFO flush), so a transfer more than three cycles into the
  // partner's reset is a violation too, unless it is the error completion
  // that the reset rules ask for. Ports without a ready must show no valid
  // while their source is in reset. The checks start with the board reset
  // released, because two-state flops hold 0 until their first clock edge.
  int port_violations = 0;
  int port_transfers = 0;

  function automatic void port_violation(input string port, input string domain);
    port_violations++;
    if (port_violations <= 10) $display("FAIL %s transfer at %0t ps while the %s domain is in reset", port, $time,
                                        domain);
  endfunction

`define RESET_PORT_ERROR(NAME, CLOCK, FIRE, OWNER_N, PARTNER_N, ERROR_COMPLETION) \
  int NAME``_partner_cycles = 0; \
  always @(posedge CLOCK) begin \
    if (PARTNER_N) NAME``_partner_cycles = 0; \
    else NAME``_partner_cycles++; \
    if ((FIRE) && board_reset_n) begin \
      port_transfers++; \
      if (!(OWNER_N)) port_violation(`"NAME`", "own"); \
      else if (NAME``_partner_cycles > 3 && !(ERROR_COMPLETION)) port_violation(`"NAME`", "partner"); \
    end \
  end
`define RESET_PORT(NAME, CLOCK, FIRE, OWNER_N, PARTNER_N) `RESET_PORT_ERROR(NAME, CLOCK, FIRE, OWNER_N, PARTNER_N, 1'b0)

  // core side of the memory crossing
  `RESET_PORT(frame_event, dut.clk_core, dut.frame_event_valid && dut.frame_event_ready, dut.rst_core_n,
              dut.rst_mem_n)
  `RESET_PORT(slot_req, dut.clk_core, dut.slot_req_valid && dut.slot_req_ready, dut.rst_core_n, dut.rst_mem_n)
  `RESET_PORT_ERROR(slot_rsp, dut.clk_core, dut.slot_rsp_valid && dut.slot_rsp_ready, dut.rst_core_n, dut.rst_mem_n,
                    dut.slot_rsp_error)
  `RESET_PORT(replay_req, dut.clk_core, dut.replay_req_valid && dut.replay_req_ready, dut.rst_core_n, dut.rst_mem_n)
  `RESET_PORT_ERROR(replay, dut.clk_core, |(dut.replay_valid & dut.replay_ready), dut.rst_core_n, dut.rst_mem_n,
                    !(|(dut.replay_valid & dut.replay_ready & ~(dut.replay_error & dut.replay_last))))
  `RESET_PORT(patch_req, dut.clk_core, dut.patch_req_valid && dut.patch_req_ready, dut.rst_core_n, dut.rst_mem_n)
  `RESET_PORT_ERROR(patch, dut.clk_core, |(dut.patch_valid & dut.patch_ready), dut.rst_core_n, dut.rst_mem_n,
                    !(|(dut.patch_valid & dut.patch_ready & ~(dut.patch_error & dut.patch_last))))

  // memory side of the memory crossing
  `RESET_PORT(mem_frame_event, dut.clk_mem, |(dut.mem_event_valid & dut.mem_event_ready), dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_slot_req, dut.clk_mem, dut.mem_slot_req_valid && dut.mem_slot_req_ready, dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_slot_rsp, dut.clk_mem, dut.mem_slot_rsp_valid && dut.mem_slot_rsp_ready, dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_replay_req, dut.clk_mem, dut.mem_replay_req_valid && dut.mem_replay_req_ready, dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_replay, dut.clk_mem, |(dut.mem_replay_valid & dut.mem_replay_ready), dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_patch_req, dut.clk_mem, dut.mem_patch_req_valid && dut.mem_patch_req_ready, dut.rst_mem_n,
              dut.rst_core_n)
  `RESET_PORT(mem_patch, dut.clk_mem, |(dut.mem_patch_valid & dut.mem_patch_ready), dut.rst_mem_n,
              dut.rst_core_n)

  // capture writers, whose partners are the pixel domains
  `RESET_PORT(capture_cmd_l, dut.clk_mem, dut.capture_cmd_valid[0] && dut.capture_cmd_ready[0], dut.rst_mem_n,
              dut.rst_pix_l_n)
  `RESET_PORT(capture_cmd_r, dut.clk_mem, dut.capture_cmd_valid[1] && dut.capture_cmd_ready[1], dut.rst_mem_n,
              dut.rst_pix_r_n)
  `RESET_PORT(capture_write_l, dut.clk_mem, dut.capture_write_valid[0] && dut.capture_write_ready[0], dut.rst_mem_n,
              dut.rst_pix_l_n)
  `RESET_PORT(capture_write_r, dut.clk_mem, dut.capture_write_valid[1] && dut.capture_write_ready[1], dut.rst_mem_n,
              dut.rst_pix_r_n)

  // host bridge, core side. A register access that the bridge had already
  // taken completes after a USB reset, so the register bus has no partner.
  `RESET_PORT(reg_req, dut.clk_core, dut.reg_req_valid && dut.reg_req_ready, dut.rst_core_n, 1'b1)
  `RESET_PORT(reg_rsp, dut.clk_core, dut.reg_rsp_valid, dut.rst_core_n, 1'b1)
  `RESET_PORT(trace_read, dut.clk_core, dut.trace_read_valid && dut.trace_read_ready, dut.rst_core_n, dut.rst_usb_n)
  `RESET_PORT(result, dut.clk_core, dut.result_valid && dut.result_ready, dut.rst_core_n, dut.rst_mem_n)

  // host bridge, memory side. Its commands come from the USB side and from
  // the result DMA, which goes on through a USB reset.
  `RESET_PORT(host_cmd, dut.clk_mem, dut.host_cmd_valid && dut.host_cmd_ready, dut.rst_mem_n, 1'b1)
  `RESET_PORT(host_write, dut.clk_mem, dut.host_write_valid && dut.host_write_ready, dut.rst_mem_n, 1'b1)
  `RESET_PORT(host_read, dut.clk_mem, dut.host_read_valid, dut.rst_mem_n, 1'b1)

  // USB FIFO pins: no read or write strobe from a link layer in reset
  `RESET_PORT(usb_pins, dut.clk_usb, !usb_rd_n || !usb_wr_n, dut.rst_usb_n, 1'b1)

`undef RESET_PORT
`undef RESET_PORT_ERROR

  // A read taken while the memory side sees the read-capture reset must
  // never reach the SDRAM, so the arbiter must grant it as a phantom visit.
  // Reads of a visit granted before the reset may still go out, and their
  // words come back with the error flag. Those are counted for the record.
  int reads_taken_in_capture_reset = 0;
  int real_reads_in_capture_reset = 0;
  int pin_reads_in_capture_reset = 0;

  always @(posedge dut.clk_mem) begin
    if (dut.sdram.arbiter.granted && !dut.sdram.arbiter.chosen_write && dut.sdram.capture_in_reset) begin
      reads_taken_in_capture_reset++;
      if (!dut.sdram.arbiter.chosen_phantom) begin
        real_reads_in_capture_reset++;
        if (real_reads_in_capture_reset <= 10)
          $display("FAIL read granted at %0t ps in the read-capture reset goes to the SDRAM", $time);
      end
    end
    if (!dut.rst_mem_rd_n && !dut.sdram_cs_n && {dut.sdram_ras_n, dut.sdram_cas_n, dut.sdram_we_n} == 3'b101)
      pin_reads_in_capture_reset++;
  end

  // ------------------------------------------------------------------
  // outcomes of a reset

  int replay_errors = 0;
  int aborted_pairs = 0;
  int memory_resets = 0;
  int memasync_resets = 0;
  bit reset_seen, reset_ended;

  always @(posedge dut.clk_core) begin
    for (int c = 0; c < 2; c++)
      if (dut.replay_valid[c] && dut.replay_ready[c] && dut.replay_error[c]) replay_errors++;
    if (dut.core.event_aborted) aborted_pairs++;
  end

  int discard_counts [2];

  assign discard_counts[0] = dut.capture[0].front_end.discard_count;
  assign discard_counts[1] = dut.capture[1].front_end.discard_count;

  // No pixel clock stops in these cases, so a loss report would mean that a
  // pixel reset paused the monitor toggle for longer than the specification
  // allows.
  logic [1:0] lost_seen = 2'b00;

  always @(posedge dut.clk_core)
    if (board_reset_n && dut.rst_core_n) lost_seen = lost_seen | dut.camera_lost;

  // ------------------------------------------------------------------
  // replay and patch streams at the core

  // Every replay or patch word that the core takes must answer a request
  // that it made since its own reset ended, in request order per camera. A
  // stream ends with last on its final word (W·H/4 words for a replay, 256 or
  // 288 for a patch) or earlier with the error word. A core reset flushes the
  // requests, so nothing of an older stream may follow it.
  // stream index: 0 and 1 replay, 2 and 3 patch, camera in bit 0
  int stream_expected [4][$];
  int stream_taken [4] = '{0, 0, 0, 0};
  int stream_violations = 0;
  int stream_words = 0;
  int streams_ended = 0;

  function automatic void stream_violation(input string message);
    stream_violations++;
    // The check counts only in the reset cases, whose frames keep one size.
    if (stream_violations <= 10 && reset_list.size() != 0) $display("FAIL stream at %0t ps: %s", $time, message);
  endfunction

  function automatic void stream_word(input int stream, input bit last, input bit error);
    string name;
    name = $sformatf("%s of camera %0d", stream < 2 ? string'("replay") : string'("patch"), stream % 2);
    stream_words++;
    if (stream_expected[stream].size() == 0) begin
      stream_violation($sformatf("%s: word taken with no request outstanding%0s", name, last ? " (last)" : ""));
      return;
    end
    stream_taken[stream]++;
    if (last) begin
      streams_ended++;
      if (error ? stream_taken[stream] > stream_expected[stream][0] : stream_taken[stream] != stream_expected[stream][0])
        stream_violation($sformatf("%s ended after %0d of %0d words%0s", name, stream_taken[stream],
                                   stream_expected[stream][0], error ? " with the error word" : ""));
      void'(stream_expected[stream].pop_front());
      stream_taken[stream] = 0;
    end else if (stream_taken[stream] >= stream_expected[stream][0]) begin
      stream_violation($sformatf("%s runs past its %0d words", name, stream_expected[stream][0]));
    end
  endfunction

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n) begin
      for (int stream = 0; stream < 4; stream++) begin
        stream_expected[stream].delete();
        stream_taken[stream] = 0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (dut.replay_valid[c] && dut.replay_ready[c]) stream_word(c, dut.replay_last[c], dut.replay_error[c]);
        if (dut.patch_valid[c] && dut.patch_ready[c]) stream_word(2 + c, dut.patch_last[c], dut.patch_error[c]);
      end
      if (dut.replay_req_valid && dut.replay_req_ready)
        stream_expected[dut.replay_req_camera].push_back(width * height / 4);
      if (dut.patch_req_valid && dut.patch_req_ready)
        stream_expected[2 + dut.patch_req_camera].push_back(dut.patch_req_x0[1:0] == 2'd0 ? 256 : 288);
    end
  end

  // Patch reads open on the memory side, from the request that it takes to
  // the last word that it hands to the crossing. A core reset ends them.
  int mem_patch_open [2] = '{0, 0};
  int mem_patch_words [2] = '{0, 0};

  always @(posedge dut.clk_mem) begin
    if (!dut.rst_mem_n) begin
      mem_patch_open = '{0, 0};
      mem_patch_words = '{0, 0};
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (dut.mem_patch_valid[c] && dut.mem_patch_ready[c] && mem_patch_open[c] > 0) begin
          mem_patch_words[c]++;
          if (dut.mem_patch_last[c]) begin
            mem_patch_open[c]--;
            mem_patch_words[c] = 0;
          end
        end
      end
      if (dut.mem_patch_req_valid && dut.mem_patch_req_ready) mem_patch_open[dut.mem_patch_req_camera]++;
    end
  end

  // where a core reset lands
  realtime core_reset_time = 0.0;
  int      core_reset_replay_words [2];
  int      core_reset_patch_words [2];
  bit      core_reset_patch_open [2];

  always @(negedge dut.rst_core_n) begin
    core_reset_time = $realtime;
    for (int c = 0; c < 2; c++) begin
      core_reset_replay_words[c] = stream_expected[c].size() != 0 ? stream_taken[c] : -1;
      core_reset_patch_open[c] = mem_patch_open[c] > 0;
      core_reset_patch_words[c] = mem_patch_words[c];
    end
    mem_patch_open = '{0, 0};
    mem_patch_words = '{0, 0};
  end

  // ------------------------------------------------------------------
  // SDRAM clock phase

  // While the PLL is locked, clk_sdram must rise 157.5 degrees (3.28 ns)
  // after every clk_mem rise, before the next one. The tolerance is a third
  // of the PLL's fine phase step, and covers the 1 ps rounding of the PLL
  // model and the oscillator offsets of the cases.
  localparam realtime SdramPhase = 3281.25;
  localparam realtime SdramPhaseTolerance = 50.0;

  realtime phase_mem_rise = 0.0;
  bit      phase_pending = 1'b0;
  int      phase_edges = 0;
  int      phase_wrong = 0;
  int      phase_edges_relocked = 0;
  int      lock_losses = 0;

  function automatic void phase_fail(input string message);
    phase_wrong++;
    if (phase_wrong <= 10) $display("FAIL clk_sdram phase at %0t ps: %s", $time, message);
  endfunction

  always @(negedge dut.pll_locked) begin
    if (board_reset_n) lock_losses++;
    phase_edges_relocked = 0;
  end

  always @(posedge dut.clk_mem) begin
    if (phase_pending && dut.pll_locked) phase_fail("no clk_sdram rise between two clk_mem rises");
    phase_pending = dut.pll_locked;
    phase_mem_rise = $realtime;
  end

  always @(posedge dut.clk_sdram) begin
    if (phase_pending && dut.pll_locked) begin
      phase_edges++;
      phase_edges_relocked++;
      if ($realtime - phase_mem_rise < SdramPhase - SdramPhaseTolerance ||
          $realtime - phase_mem_rise > SdramPhase + SdramPhaseTolerance)
        phase_fail($sformatf("rise %.3f ns after clk_mem", ($realtime - phase_mem_rise) / 1000.0));
    end
    phase_pending = 1'b0;
  end

  // ------------------------------------------------------------------
  // setting a reset off

  // A CONTROL write with the domain's soft-reset bit, run and descriptor
  // output kept on. The response to a write that resets the USB domain is
  // lost with the link layer, so only the request goes out.
  task automatic control_reset(input int index);
    byte payload [$], response [$], status;
    bit  ok;
    int  value;
    value = 32'h3 | (1 << (8 + index));
    payload = '{8'h0C, 8'h00, byte'(value), byte'(value >> 8), 8'h00, 8'h00};
    if (index == 5) begin
      usb.send('{8'hA5, 8'h02, tag, 8'd6, 8'd0, payload[0], payload[1], payload[2], payload[3], payload[4],
                 payload[5], -(8'hA5 + 8'h02 + tag + 8'd6 + payload[0] + payload[1] + payload[2] + payload[3])});
      tag++;
    end else begin
      command(8'h02, payload, ok, status, response);
    end
  endtask

  task automatic watch_reset(input int index);
    wait (!domain_resets_n[index]);
    reset_seen = 1'b1;
    wait (domain_resets_n[index]);
    reset_ended = 1'b1;
  endtask

  task automatic wait_reset_end(input string domain);
    fork
      begin
        fork
          wait (reset_ended);
          #2ms;
        join_any
        disable fork;
      end
    join
    $display("reset of %s ended at %0t ps", domain, $time);
    check(reset_seen && reset_ended, $sformatf("%s reset asserted and released in mid-traffic", domain));
  endtask

  // The source of the memory reset is driven low 2.9 ns into a clk_mem cycle
  // in which the controller's output register holds an activate, read or
  // write, for 16 clk_core cycles as a soft reset would be, but at a moment
  // that no clock of the design sets. The reset is asserted at a later edge,
  // so that command must reach the pins whole at the next edge.
  logic [3:0] cut_command;
  int         whole_commands = 0;

  task automatic cut_memory_reset();
    do begin
      @(posedge dut.clk_mem);
      #100;
    end while (!(dut.sdram.controller.command inside {4'b0011, 4'b0101, 4'b0100}));
    cut_command = dut.sdram.controller.command;
    #2800;
    force dut.mem_reset.source_all_n = 1'b0;
    $display("memory reset source driven at %0t ps with command %b in the controller's output register", $time,
             cut_command);
    @(posedge dut.clk_mem);
    #100;
    if ({dut.sdram_cs_n, dut.sdram_ras_n, dut.sdram_cas_n, dut.sdram_we_n} == cut_command) whole_commands++;
    #320ns;
    release dut.mem_reset.source_all_n;
  endtask

  // ------------------------------------------------------------------
  // SDRAM command pads across a memory reset

  // The controller's output register (command, bank, address, masks and the
  // DQ output enable) feeds the I/O registers, which have no reset. Only a
  // loss of PLL lock may change it between clk_mem edges. Any other change
  // off the edge means that on the board each pad could take the old or the
  // new bit at the next edge, so every such mix is put to the SDRAM model's
  // state table and the edge fails. At an edge that sees rst_mem_n low the
  // register must take the whole reset value.
  localparam logic [22:0] PadsReset = {4'b0111, 2'b00, 13'd0, 4'hf};

  function automatic string pins_text(input logic [22:0] pins);
    return $sformatf("command %b bank %0d address %04x masks %h", pins[22:19], pins[18:17], pins[16:4],
                     pins[3:0]);
  endfunction

  function automatic bit pads_nop(input logic [22:0] pins);
    return pins[22] || pins[21:19] == 3'b111;
  endfunction

  // Every mix of the command, bank and A10 pins of two values, put to the
  // model as its state stands before the edge, with the first illegal one
  function automatic void cut_mixes(input logic [22:0] held, input logic [22:0] other, input bit show,
                                    output int mixes, output int illegal, output string first_problem);
    logic [22:0] relevant, taken, mix;
    string       problem;
    relevant = (held ^ other) & {1'b1, 3'b111, 2'b11, 2'b00, 1'b1, 10'd0, 4'h0};
    mixes = 0;
    illegal = 0;
    first_problem = "";
    taken = relevant;
    forever begin
      mix = (held & ~taken) | (other & taken);
      mixes++;
      problem = sdram.command_problem(mix[22:19], mix[18:17], mix[14]);
      if (problem != "") begin
        illegal++;
        if (show && illegal <= 4) $display("  mix %s: %s", pins_text(mix), problem);
        if (first_problem == "") first_problem = problem;
      end
      if (taken == '0) break;
      taken = (taken - 23'd1) & relevant;
    end
  endfunction

  // Re-initialization at the pads after each memory or board reset: from
  // the edge at which the output register takes the reset value, NOP for
  // 100 us from the last command before it, then PRECHARGE ALL, two REFRESH
  // and LOAD MODE REGISTER, with no other command in between. A reset
  // during the sequence starts it again.
  localparam realtime ReinitWait = 100.0e6;

  int      reinit_state = 0;
  int      reinits_started = 0;
  int      reinits_done = 0;
  int      reinit_errors = 0;
  realtime last_command_time = 0.0;
  realtime reinit_wait_seen = 0.0;
  int      reinit_violations_before = 0;

  function automatic void reinit_fail(input string what);
    reinit_errors++;
    if (reinit_errors <= 10) $display("FAIL re-initialization at %0t ps: %s", $time, what);
    reinit_state = 0;
  endfunction

  function automatic void reinit_step(input logic [22:0] pins);
    logic [3:0] command;
    int         state_before;
    command = pins[22:19];
    state_before = reinit_state;
    if (pads_nop(pins)) return;
    case (reinit_state)
      0: ;
      1: begin
        reinit_wait_seen = $realtime - last_command_time;
        if (command != 4'b0010 || !pins[14])
          reinit_fail($sformatf("%s before PRECHARGE ALL", pins_text(pins)));
        else if (reinit_wait_seen < ReinitWait)
          reinit_fail($sformatf("PRECHARGE ALL %.3f us after the last command, under 100 us",
                                reinit_wait_seen / 1.0e6));
        else
          reinit_state = 2;
      end
      2, 3: begin
        if (command != 4'b0001) reinit_fail($sformatf("%s where REFRESH %0d is due", pins_text(pins),
                                                     reinit_state - 1));
        else reinit_state++;
      end
      default: begin
        if (command != 4'b0000) begin
          reinit_fail($sformatf("%s where LOAD MODE REGISTER is due", pins_text(pins)));
        end else begin
          reinits_done++;
          $display("re-initialization ended at %0t ps: NOP for %.3f us, PRECHARGE ALL, two REFRESH, LOAD MODE REGISTER, %0d SDRAM model violations since the reset",
                   $time, reinit_wait_seen / 1.0e6, sdram.violations - reinit_violations_before);
          if (sdram.violations != reinit_violations_before) reinit_fail("SDRAM model violations across the reset");
          reinit_state = 0;
        end
      end
    endcase
    if (state_before == 0) last_command_time = $realtime;
  endfunction

  bit          pad_watch = 1'b0;
  bit          pad_armed = 1'b0;
  bit          pad_started = 1'b0;
  logic [23:0] pads_registered;
  logic        reset_registered_n;
  realtime     mem_edge_time = 0.0;
  realtime     mem_period = 7500.0;
  realtime     pads_change_time = 0.0;
  int          pad_edges = 0;
  int          pad_off_edge = 0;
  int          pad_mixes_illegal = 0;
  int          pad_not_reset = 0;
  int          reset_edges = 0;
  int          reset_off_edge = 0;
  int          cke_low_commands = 0;

  initial begin
    #1;
    foreach (reset_list[i]) if (domain_index(reset_list[i]) == 1) pad_watch = 1'b1;
  end

  always @(dut.sdram_outputs.d or dut.sdram.controller.sdram_dq_oe)
    if ($realtime != mem_edge_time) pads_change_time = $realtime;

  always @(posedge dut.clk_mem) begin
    logic [23:0] taken, registered;
    int          mixes, illegal;
    string       problem;
    if (mem_edge_time != 0.0) mem_period = $realtime - mem_edge_time;
    mem_edge_time = $realtime;
    if (board_reset_n && dut.rst_mem_n) pad_armed = 1'b1;
    if (pad_watch && pad_armed && dut.pll_locked) begin
      #1;
      taken = {!dut.sdram_data.pad_release[0], dut.sdram_cs_n, dut.sdram_ras_n, dut.sdram_cas_n, dut.sdram_we_n,
               dut.sdram_ba, dut.sdram_a, dut.sdram_dqm};
      registered = {dut.sdram.controller.sdram_dq_oe, dut.sdram_outputs.d};
      if (pad_started) begin
        pad_edges++;
        if (taken != pads_registered) begin
          pad_off_edge++;
          cut_mixes(pads_registered[22:0], taken[22:0], 1'b0, mixes, illegal, problem);
          if (illegal != 0) pad_mixes_illegal++;
          if (pad_off_edge <= 10) begin
            $display("FAIL controller output changed %.1f ns after a clk_mem edge, so the edge at %0t ps can take a mix of %s and %s (oe %b and %b), %0d of %0d mixes illegal%s",
                     (pads_change_time - (mem_edge_time - mem_period)) / 1000.0, $time - 1, pins_text(pads_registered[22:0]),
                     pins_text(taken[22:0]), pads_registered[23], taken[23], illegal, mixes,
                     problem == "" ? string'("") : {", first: ", problem});
            void'(cut_mixes_shown(pads_registered[22:0], taken[22:0]));
          end
        end
        if (!reset_registered_n && registered != {1'b0, PadsReset}) begin
          pad_not_reset++;
          if (pad_not_reset <= 10)
            $display("FAIL controller output took %s, oe %b at the edge at %0t ps with rst_mem_n low", pins_text(registered[22:0]),
                     registered[23], $time - 1);
        end
      end
      // CKE is cleared at once by a board reset, which the specification
      // leaves open, so a command taken with it low is only counted.
      if (!dut.sdram_cke && !pads_nop(taken[22:0])) begin
        cke_low_commands++;
        if (cke_low_commands <= 10)
          $display("%s taken with CKE low at the edge at %0t ps", pins_text(taken[22:0]), $time - 1);
      end

      if (pad_started) begin
        reinit_step(taken[22:0]);
        if (!reset_registered_n && reinit_state != 1) begin
          reinit_state = 1;
          reinits_started++;
          reinit_violations_before = sdram.violations;
        end
      end
      pads_registered = registered;
      reset_registered_n = dut.rst_mem_n;
      pad_started = 1'b1;
    end else begin
      pad_started = 1'b0;
    end
  end

  function automatic bit cut_mixes_shown(input logic [22:0] held, input logic [22:0] other);
    int    mixes, illegal;
    string problem;
    cut_mixes(held, other, 1'b1, mixes, illegal, problem);
    return illegal != 0;
  endfunction

  // The reset asserts rst_mem_n at a clk_mem edge, unless the PLL lost lock.
  always @(negedge dut.rst_mem_n) begin
    if (pad_watch && dut.pll_locked && pad_started) begin
      reset_edges++;
      $display("rst_mem_n asserted at %0t ps, %.3f ns after the clk_mem edge, pads hold %s", $time,
               ($realtime - mem_edge_time) / 1000.0, pins_text(pads_registered[22:0]));
      if ($realtime != mem_edge_time) begin
        reset_off_edge++;
        $display("FAIL rst_mem_n asserted %.3f ns after a clk_mem edge", ($realtime - mem_edge_time) / 1000.0);
      end
    end
  end

  // In a run with a memory reset, every edge that takes one of the four
  // commands is put to the model's state table as a cut by a loss of lock
  // would leave it, to show how often that cut would be illegal. 6.8 ns
  // after the edge before, the model has taken that edge's command and the
  // next edge is 0.7 ns away.
  int survey_edges [4] = '{0, 0, 0, 0};
  int survey_illegal [4] = '{0, 0, 0, 0};

  always @(posedge dut.clk_mem) begin
    logic [22:0] held;
    string       first_problem;
    int          kind, mixes, illegal;
    if (pad_watch && board_reset_n && dut.rst_mem_n) begin
      #100;
      held = dut.sdram_outputs.d;
      case (held[22:19])
        4'b0100: kind = 0;
        4'b0101: kind = 1;
        4'b0011: kind = 2;
        4'b0001: kind = 3;
        default: kind = -1;
      endcase
      if (kind >= 0) begin
        #6700;
        if (dut.rst_mem_n && sdram.init_step == 4 && !sdram.reinit_required && !sdram.in_controller_reset) begin
          cut_mixes(held, PadsReset, 1'b0, mixes, illegal, first_problem);
          survey_edges[kind]++;
          if (illegal != 0) survey_illegal[kind]++;
        end
      end
    end
  end

  // A memcut reset is a board reset, asserted at a set phase around the
  // clk_mem edge at which the I/O registers would take a WRITE, READ,
  // ACTIVATE or REFRESH: 100 ps before it, 100 ps after it, or in the middle
  // of the cycle before it. Its name is memcut-COMMAND-PHASE.
  int board_resets = 0;

  function automatic logic [3:0] cut_target(input string domain);
    case (domain.substr(7, 9))
      "wri": return 4'b0100;
      "rea": return 4'b0101;
      "act": return 4'b0011;
      default: return 4'b0001;
    endcase
  endfunction

  function automatic string cut_phase(input string domain);
    for (int i = domain.len() - 1; i > 7; i--)
      if (domain.substr(i, i) == "-") return domain.substr(i + 1, domain.len() - 1);
    return "";
  endfunction

  task automatic cut_board_reset(input string domain);
    logic [22:0] held;
    logic [3:0]  target;
    string       phase;
    realtime     edge_before, delay;
    int          cycles;

    target = cut_target(domain);
    phase = cut_phase(domain);
    cycles = 0;
    do begin
      @(posedge dut.clk_mem);
      edge_before = $realtime;
      #100;
      held = dut.sdram_outputs.d;
      cycles++;
    end while (!(held[22:19] == target && dut.rst_mem_n) && cycles < 200000);
    if (held[22:19] != target) begin
      check(1'b0, $sformatf("%s: command %b seen in the controller's output register", domain, target));
      return;
    end

    case (phase)
      "before": delay = mem_period - 100.0;
      "after": delay = mem_period + 100.0;
      default: delay = mem_period / 2.0;
    endcase
    #(delay - 100.0);
    board_reset_n = 1'b0;
    $display("board reset at %0t ps, %.3f ns from the clk_mem edge at %0t ps that takes %s", $time,
             ($realtime - edge_before - mem_period) / 1000.0, edge_before + mem_period, pins_text(held));
    #1us;
    board_reset_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // transfers in the first cycle after a reset

  // The bridge cannot reach the core or memory port in the first cycle after
  // those resets, because its own side of the port is reset as well and its
  // command crossing flushes first, so the testbench places those transfers
  // itself. The bridge must then be idle over the whole forced transfer: no
  // request of its own that the force hides, and no response or read word
  // that it still waits for.
  bit probe_core = 1'b0;
  bit probe_memory = 1'b0;
  int probe_core_cycles = 0;
  int probe_core_busy = 0;
  int probe_memory_cycles = 0;
  int probe_memory_busy = 0;

  always @(posedge dut.clk_core) begin
    if (probe_core) begin
      probe_core_cycles++;
      if (dut.host.u_core_side.state != 3'd0) probe_core_busy++;
    end
  end

  always @(posedge dut.clk_mem) begin
    if (probe_memory) begin
      probe_memory_cycles++;
      if (dut.host.u_memory_side.present_valid || dut.host.u_memory_side.present_waits ||
          dut.host.u_memory_side.outstanding != 16'd0)
        probe_memory_busy++;
    end
  end

  // A register read of ID is placed on the core's register port in the first
  // clk_core cycle after the core reset.
  task automatic first_register_read(output bit ok, output string detail);
    int wait_cycles;
    probe_core_cycles = 0;
    probe_core_busy = 0;
    probe_core = 1'b1;
    force dut.reg_req_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge dut.clk_core);
      wait_cycles++;
    end while (!dut.reg_req_ready && wait_cycles < 100);
    #1;
    release dut.reg_req_valid;
    ok = 1'b0;
    detail = $sformatf("not accepted in %0d cycles", wait_cycles);
    if (wait_cycles < 100) begin
      for (int i = 0; i < 100; i++) begin
        @(posedge dut.clk_core);
        if (dut.reg_rsp_valid) begin
          ok = dut.reg_rsp_read_data == 32'h4C57_4B50;
          detail = $sformatf("accepted after %0d cycles, read %08x", wait_cycles, dut.reg_rsp_read_data);
          break;
        end
      end
    end
    @(posedge dut.clk_core);
    probe_core = 1'b0;
    check(probe_core_busy == 0 && probe_core_cycles > 1,
          $sformatf("bridge idle on the core port over the forced register read (busy in %0d of %0d cycles)",
                    probe_core_busy, probe_core_cycles));
  endtask

  // A pair whose patch words are all in outlives a memory reset and writes
  // its record, and the result DMA would then take a visit of its own while
  // the forced read waits out the SDRAM initialization. So a memory reset
  // with a forced read waits until no older pair is left and the result
  // path, bridge included, has been empty for eight clk_mem cycles, which
  // covers the crossing from clk_core.
  function automatic bit older_pair_live();
    for (int i = 0; i < 4; i++)
      if (dut.core.scheduler.rec_live[i] && !dut.core.scheduler.rec_aborted[i] &&
          dut.core.scheduler.rec_sequence[i] != dut.core.scheduler.sequence_number - 32'd1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit result_path_busy();
    return dut.result_valid || dut.host.u_result_dma.fifo_valid || dut.host.u_result_dma.entry_valid ||
           dut.host.u_result_dma.buffer_count != 7'd0 || dut.host.u_result_dma.state != 2'd0 ||
           dut.host.u_memory_side.present_valid || dut.host.u_memory_side.present_waits ||
           dut.host.u_memory_side.outstanding != 16'd0;
  endfunction

  task automatic wait_result_path_idle(input string domain);
    int quiet, cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 8 && cycles < 200000) begin
      @(posedge dut.clk_mem);
      #100;
      cycles++;
      quiet = older_pair_live() || result_path_busy() ? 0 : quiet + 1;
    end
    check(quiet == 8, $sformatf("%s: older records out of the result path before the reset (%0d clk_mem cycles)",
                                domain, cycles));
  endtask

  // A one-word host read is placed on the SDRAM side's host port in the first
  // clk_mem cycle after a memory reset. The testbench takes the port over for
  // it: the bridge sees the port busy and none of the returned word, and the
  // arbiter sees no request of the bridge until the port is handed back, so
  // neither side takes a grant that the other did not see.
  localparam logic [22:0] ProbeAddress = 23'h7F_FF00;

  task automatic first_host_read(output bit ok, output string detail);
    int wait_cycles;
    bit accepted, returned, last, error;
    probe_memory_cycles = 0;
    probe_memory_busy = 0;
    probe_memory = 1'b1;
    force dut.host_cmd_valid = 1'b1;
    force dut.host_cmd_write = 1'b0;
    force dut.host_cmd_address = ProbeAddress;
    force dut.host_cmd_length = 7'd1;
    force dut.host_cmd_ready = 1'b0;
    force dut.host_read_valid = 1'b0;
    accepted = 1'b0;
    wait_cycles = 0;
    while (!accepted && wait_cycles < 20000) begin
      @(posedge dut.clk_mem);
      wait_cycles++;
      accepted = dut.sdram.cmd_ready[3];
    end
    #1;
    force dut.host_cmd_valid = 1'b0;
    returned = 1'b0;
    if (accepted) begin
      for (int i = 0; i < 100 && !returned; i++) begin
        @(posedge dut.clk_mem);
        if (dut.sdram.read_valid[3]) begin
          returned = 1'b1;
          last = dut.sdram.read_last[3];
          error = dut.sdram.read_error[3];
        end
      end
    end
    @(posedge dut.clk_mem);
    probe_memory = 1'b0;
    #1;
    release dut.host_cmd_valid;
    release dut.host_cmd_write;
    release dut.host_cmd_address;
    release dut.host_cmd_length;
    release dut.host_cmd_ready;
    release dut.host_read_valid;
    ok = accepted && returned && last && !error;
    detail = !accepted ? "never accepted" : !returned ? $sformatf("accepted after %0d cycles, no word", wait_cycles)
             : $sformatf("accepted after %0d cycles, one word, last %0d, error %0d", wait_cycles, last, error);
    check(probe_memory_busy == 0 && probe_memory_cycles > 1,
          $sformatf("bridge idle on the host port over the forced host read (busy in %0d of %0d cycles)",
                    probe_memory_busy, probe_memory_cycles));
  endtask

  // The bridge's own host read goes out in the first clk_mem cycle after a
  // read-capture reset. A 128-word MEM_READ is split into two visits, and the
  // first one leaves the host credit at least 38 cycles short, so the second
  // waits at the port for two window refills. The testbench computes the
  // first cycle in which the credit allows it and releases the reset source
  // so that the reset ends exactly then: the synchronizer and the 16-cycle
  // hold take 19 clk_mem edges from the release. The visit is taken as a
  // phantom, because the memory side sees the end of the reset two cycles
  // late, so the host gets all 128 words with the check byte inverted.
  localparam int ReleaseEdges = 19;
  localparam int TimedResetCycles = 40;

  task automatic bridge_timed_capture_reset(output bit ok, output string detail);
    byte         packet [$], response [$];
    byte         sum;
    bit          complete, waiting, in_reset_before, taken, tail_zero, check_good;
    int          cycles, window, balance, refills, ahead;
    logic [22:0] second;

    second = ProbeAddress + 23'd64;
    packet = '{8'hA5, 8'h03, tag, 8'd6, 8'd0, byte'({ProbeAddress, 2'b00}), byte'({ProbeAddress, 2'b00} >> 8),
               byte'({ProbeAddress, 2'b00} >> 16), byte'({ProbeAddress, 2'b00} >> 24), 8'd128, 8'd0};
    sum = 0;
    foreach (packet[i]) sum += packet[i];
    packet.push_back(-sum);
    usb.send(packet);

    // the second visit held at the port by the host credit
    cycles = 0;
    do begin
      @(posedge dut.clk_mem);
      #100;
      cycles++;
      waiting = dut.host.u_memory_side.present_valid && !dut.host.u_memory_side.present_write &&
                dut.host.u_memory_side.present_address == second && dut.sdram.arbiter.host_balance[8];
    end while (!waiting && cycles < 100000);
    ok = 1'b0;
    if (!waiting) begin
      detail = "second visit never held by the credit";
      return;
    end

    // first cycle with a credit, counted in edges from this cycle
    window = int'(dut.sdram.arbiter.window_cycle);
    balance = int'(dut.sdram.arbiter.host_balance);
    refills = (-balance + 31) / 32;
    ahead = 1024 - window + (refills - 1) * 1024;
    if (ahead < ReleaseEdges + TimedResetCycles + 2) begin
      detail = $sformatf("credit back %0d cycles ahead, too soon for the reset", ahead);
      return;
    end
    $display("host visit at %06x held with balance %0d in window cycle %0d, credit in %0d cycles", second,
             balance, window, ahead);

    repeat (ahead - ReleaseEdges - TimedResetCycles) @(posedge dut.clk_mem);
    #100;
    force dut.mem_rd_reset.source_all_n = 1'b0;
    repeat (TimedResetCycles) @(posedge dut.clk_mem);
    #100;
    release dut.mem_rd_reset.source_all_n;
    repeat (ReleaseEdges - 1) @(posedge dut.clk_mem);
    #100;
    in_reset_before = !dut.rst_mem_rd_n;
    @(posedge dut.clk_mem);
    #100;
    taken = in_reset_before && dut.rst_mem_rd_n && dut.host_cmd_valid && dut.host_cmd_ready &&
            !dut.host_cmd_write && dut.host_cmd_address == second && dut.host.u_memory_side.present_valid;
    detail = $sformatf("reset %0s in the cycle before, port valid %0d ready %0d address %06x, refresh due %0d, %s %b",
                       in_reset_before ? "on" : "off", dut.host_cmd_valid, dut.host_cmd_ready, dut.host_cmd_address,
                       dut.sdram.arbiter.refresh_due, "capture and replay", dut.sdram.arbiter.eligible[2:0]);

    // the answer: 128 words, the second visit's zero, and the check inverted
    usb.receive_packet(400000, complete, response);
    tail_zero = 1'b1;
    sum = 0;
    foreach (response[i]) sum += response[i];
    check_good = sum == 0;
    if (response.size() == 7 + 512)
      for (int i = 6 + 256; i < 6 + 512; i++) tail_zero &= response[i] == 8'h00;
    tag++;
    ok = taken && complete && response.size() == 7 + 512 && response[0] == 8'h5A && response[1] == 8'h03 &&
         response[3] == 8'h00 && tail_zero && !check_good;
    detail = {detail, $sformatf("; answer of %0d bytes, status %0d, second visit zero %0d, check byte %0s",
                                response.size(), response.size() > 3 ? response[3] : 8'hFF, tail_zero,
                                check_good ? "good" : "inverted")};
  endtask

  // A pixel reset is released so that FV first reaches the front end in the
  // first clk_pix cycle after the reset ends. The sensor raises FV 40 pixel
  // clocks after it takes the trigger, and the synchronizer ends the reset 19
  // clocks after its source, so the source is held from one to 21.5 clocks
  // after the trigger. That reset is about as long as a soft reset, well under
  // the loss limit.
  logic [1:0] pixel_reset_before = 2'b11;
  logic [1:0] frame_valid_before = 2'b00;
  logic [1:0] first_cycle_frame_valid [2] = '{2'b11, 2'b11};

  // FV as the front end sees it in the cycle before the reset ends and in the
  // first cycle after it, 01 when the frame starts exactly there
  function automatic void pixel_first_cycle(input int c);
    if (domain_resets_n[3 + c] && !pixel_reset_before[c])
      first_cycle_frame_valid[c] = {frame_valid_before[c], dut.frame_valid[c]};
    pixel_reset_before[c] = domain_resets_n[3 + c];
    frame_valid_before[c] = dut.frame_valid[c];
  endfunction

  always @(posedge dut.clk_pix_l) pixel_first_cycle(0);
  always @(posedge dut.clk_pix_r) pixel_first_cycle(1);

  int timed_frame_trigger;

  task automatic timed_pixel_reset(input int c);
    if (c == 0) @(posedge left_sensor.busy);
    else @(posedge right_sensor.busy);
    timed_frame_trigger = triggers_seen - 1;
    if (c == 0) @(posedge dut.clk_pix_l);
    else @(posedge dut.clk_pix_r);
    #1000;
    if (c == 0) force dut.pix_l_reset.source_all_n = 1'b0;
    else force dut.pix_r_reset.source_all_n = 1'b0;
    repeat (20) begin
      if (c == 0) @(posedge dut.clk_pix_l);
      else @(posedge dut.clk_pix_r);
    end
    #3000;
    if (c == 0) release dut.pix_l_reset.source_all_n;
    else release dut.pix_r_reset.source_all_n;
  endtask

  // ------------------------------------------------------------------
  // core resets in flight and oscillator stops

  // A CONTROL write asserts the core reset about 1.9 us after it goes out.
  localparam realtime ControlResetLead = 1.9e6;

  task automatic core_reset_landing(input string domain, input realtime admission_time);
    realtime after_us;
    after_us = (core_reset_time - admission_time) / 1.0e6;
    if (domain_prefix(domain, "core-patch-"))
      check((core_reset_patch_open[0] || core_reset_patch_open[1]) &&
            core_reset_replay_words[0] < 0 && core_reset_replay_words[1] < 0,
            $sformatf("core reset %.1f us after the admission, with a patch read open on the memory side (left %0s, right %0s) and no replay",
                      after_us, core_reset_patch_open[0] ? $sformatf("at word %0d", core_reset_patch_words[0]) : "none",
                      core_reset_patch_open[1] ? $sformatf("at word %0d", core_reset_patch_words[1]) : "none"));
    else
      check(core_reset_replay_words[0] >= 0 && core_reset_replay_words[1] >= 0,
            $sformatf("core reset %.1f us after the admission, in the replay of both cameras (word %0d and %0d of %0d)",
                      after_us, core_reset_replay_words[0], core_reset_replay_words[1], width * height / 4));
  endtask

  int clock_stops = 0;

  task automatic hold_oscillator(input string domain);
    int hold_us;
    hold_us = domain.substr(4, domain.len() - 1).atoi();
    $display("oscillator held at %0t ps for %0d us", $time, hold_us);
    osc_held = 1'b1;
    #(hold_us * 1us);
    osc_held = 1'b0;
  endtask

  // 64 words through the SDRAM after the PLL is locked again
  localparam int ClockScratchAddress = 32'h0180_0000;

  task automatic scratch_readback(input string domain);
    int written [$], readback [$], wrong;
    for (int i = 0; i < 64; i++) written.push_back($urandom);
    ports_mem_write(ClockScratchAddress, written, 8'h00, $sformatf("MEM_WRITE of 64 words after the %s stop", domain));
    ports_mem_read(ClockScratchAddress, 64, readback, $sformatf("MEM_READ of them after the %s stop", domain));
    wrong = 0;
    for (int i = 0; i < 64; i++) if (i >= readback.size() || readback[i] != written[i]) wrong++;
    check(wrong == 0, $sformatf("64 words read back as written after the %s stop (%0d wrong)", domain, wrong));
  endtask

  // ------------------------------------------------------------------
  // frames of each pair

  // With +pair_frames every frame is followed from the sensor pins to the
  // record that uses it. A frame belongs to the latest trigger before its FV
  // rise, or to the next trigger if that comes within 1 us, because the
  // memory side can receive the next index before it sees the frame start.
  // The index of the frame-complete event chooses between the two. Each
  // camera's frame events come in the order of its frames, and each names
  // the slot that then holds the frame, so the slots of an admitted pair
  // give its two frames.
  localparam realtime TriggerDoubt = 1.0e6;

  bit      pair_frames_on;
  int      trigger_serials = 0;
  int      numbering = 0;
  int      numbering_triggers = 0;
  int      serial_index [$];
  int      serial_numbering [$];
  realtime serial_time [$];

  int      sensor_frames [2] = '{0, 0};
  int      frame_earlier [2][$];
  int      frame_later [2][$];
  int      frame_trigger [2][$];
  int      frame_image [2][$];
  realtime frame_start_time [2][$];

  int      frame_events [2] = '{0, 0};
  int      slot_frame [2][4];
  int      frame_errors = 0;

  // frame of camera c in pair s, at s * 2 + c
  int      admitted_frame [int];
  int      pairs_judged = 0;
  int      pairs_wrong = 0;

  initial begin
    pair_frames_on = $test$plusargs("pair_frames");
    foreach (slot_frame[c, s]) slot_frame[c][s] = -1;
  end

  function automatic void frame_error(input string message);
    frame_errors++;
    if (frame_errors <= 10) $display("FAIL frame tracking at %0t ps: %s", $time, message);
  endfunction

  always @(negedge dut.rst_core_n) begin
    numbering++;
    numbering_triggers = 0;
    admitted_frame.delete();
  end

  always @(posedge cam_l_trigger) begin
    serial_index.push_back(numbering_triggers);
    serial_numbering.push_back(numbering);
    serial_time.push_back($realtime);
    numbering_triggers++;
    for (int c = 0; c < 2; c++)
      if (sensor_frames[c] > 0 && $realtime - frame_start_time[c][sensor_frames[c] - 1] < TriggerDoubt)
        frame_later[c][sensor_frames[c] - 1] = trigger_serials;
    trigger_serials++;
  end

  // The sensor names the scene frame by its hex file, ending in NNNN.hex.
  function automatic void frame_begins(input int c, input string path);
    frame_earlier[c].push_back(trigger_serials - 1);
    frame_later[c].push_back(-1);
    frame_trigger[c].push_back(-1);
    frame_image[c].push_back(path.len() >= 8 ? path.substr(path.len() - 8, path.len() - 5).atoi() : -1);
    frame_start_time[c].push_back($realtime);
    sensor_frames[c]++;
  endfunction

  always @(posedge cam_l_fv) frame_begins(0, left_sensor.image_path);

  always @(posedge cam_r_fv) frame_begins(1, right_sensor.image_path);

  function automatic string trigger_text(input int serial);
    if (serial < 0) return "no trigger";
    return $sformatf("trigger %0d of numbering %0d at %.3f us", serial_index[serial], serial_numbering[serial],
                     serial_time[serial] / 1.0e6);
  endfunction

  function automatic void frame_event(input int c, input logic [1:0] slot, input bit discard,
                                      input logic [15:0] index);
    int k, earlier, later;
    k = frame_events[c];
    frame_events[c]++;
    if (k >= sensor_frames[c]) begin
      frame_error($sformatf("camera %0d: frame event %0d with only %0d frames sent", c, k, sensor_frames[c]));
      return;
    end
    if (discard) return;
    earlier = frame_earlier[c][k];
    later = frame_later[c][k];
    if (earlier >= 0 && 16'(serial_index[earlier]) == index) frame_trigger[c][k] = earlier;
    else if (later >= 0 && 16'(serial_index[later]) == index) frame_trigger[c][k] = later;
    else frame_error($sformatf("camera %0d frame %0d: event index %0d, frame started after %s%0s", c, k, index,
                               trigger_text(earlier), later >= 0 ? {" and before ", trigger_text(later)} : ""));
    slot_frame[c][slot] = k;
  endfunction

  always @(posedge dut.clk_mem)
    if (pair_frames_on && dut.rst_mem_n)
      for (int c = 0; c < 2; c++)
        if (dut.mem_event_valid[c] && dut.mem_event_ready[c])
          frame_event(c, dut.mem_event_slot[c], dut.mem_event_discard[c], dut.mem_event_trigger[c]);

  // An aborted pair gives its sequence number back, so the next admission
  // takes the entry over.
  always @(posedge dut.core.pair_admitted) if (pair_frames_on) begin
    int record, seq;
    #1;
    record = -1;
    for (int i = 0; i < 4; i++)
      if (dut.core.scheduler.rec_admitted[i] &&
          dut.core.scheduler.rec_sequence[i] == dut.core.scheduler.sequence_number - 32'd1)
        record = i;
    if (record < 0) begin
      frame_error("admitted pair not found in the record table");
    end else begin
      seq = int'(dut.core.scheduler.rec_sequence[record]);
      for (int c = 0; c < 2; c++)
        admitted_frame[seq * 2 + c] = dut.core.scheduler.rec_use[record][c] ?
                                           slot_frame[c][dut.core.scheduler.rec_slot[record][c]] : -1;
    end
  end

  function automatic int pair_frame(input int seq, input int c);
    return admitted_frame.exists(seq * 2 + c) ? admitted_frame[seq * 2 + c] : -1;
  endfunction

  function automatic int pair_serial(input int seq, input int c);
    int k;
    k = pair_frame(seq, c);
    return k >= 0 ? frame_trigger[c][k] : -1;
  endfunction

  // scene frame, trigger and its index for each camera, -1 where none
  function automatic string pair_frame_fields(input int seq, input logic [1:0] present);
    string fields;
    fields = "";
    for (int c = 0; c < 2; c++) begin
      int k, serial;
      k = present[c] ? pair_frame(seq, c) : -1;
      serial = k >= 0 ? frame_trigger[c][k] : -1;
      fields = {fields, $sformatf(" %0d %0d %0d", k >= 0 ? frame_image[c][k] : -1, serial,
                                  serial >= 0 ? serial_index[serial] : -1)};
    end
    return fields;
  endfunction

  // Every record must come from the two frames of one trigger, whose index
  // it carries.
  always @(posedge dut.clk_core)
    if (pair_frames_on && dut.rst_core_n && dut.core.header_valid && dut.core.header_ready) begin
      int    seq, serial [2];
      bit    good;
      string text;
      seq = int'(dut.core.header_sequence);
      good = 1'b1;
      text = $sformatf("record %0d (trigger %0d) of numbering %0d:", seq, dut.core.header_trigger_index,
                       numbering);
      for (int c = 0; c < 2; c++) begin
        int k;
        serial[c] = -1;
        if (dut.core.header_present[c]) begin
          k = pair_frame(seq, c);
          serial[c] = pair_serial(seq, c);
          good &= serial[c] >= 0 && 16'(serial_index[serial[c]]) == dut.core.header_trigger_index;
          text = {text, $sformatf(" %s frame %0d", c == 0 ? "left" : "right", k)};
          if (k >= 0)
            text = {text, $sformatf(" (FV at %.3f us, %s)", frame_start_time[c][k] / 1.0e6, trigger_text(serial[c]))};
        end
      end
      if (dut.core.header_present == 2'b11) good &= serial[0] == serial[1];
      pairs_judged++;
      if (!good) pairs_wrong++;
      $display("%0s %s", good ? "pair frames" : "FAIL pair frames", text);
    end

  always @(end_of_run)
    if (pair_frames_on) begin
      check(frame_errors == 0 && frame_events[0] > 0 && frame_events[1] > 0,
            $sformatf("every frame event carries the index of its frame's trigger (%0d and %0d events, %0d errors)",
                      frame_events[0], frame_events[1], frame_errors));
      check(pairs_wrong == 0 && pairs_judged > 0,
            $sformatf("every record comes from the left and right frame of the trigger whose index it carries (%0d of %0d records not)",
                      pairs_wrong, pairs_judged));
    end

  // ------------------------------------------------------------------
  // core reset in the middle of a streaming frame

  // core-frame-B: the left sensor streams with B pixel clocks of vertical
  // blanking from its next frame on, and a first core reset restarts the
  // numbering. Once the right sensor is idle, the window is written about
  // 35 us after a left frame start, so that trigger 1 comes some 80 us before
  // the next left frame starts and the right sensor takes it. The measured
  // core reset lands in that left frame (index 1) while the right sensor
  // still sends its frame of trigger 1. The host writes the window again as
  // soon as the right sensor is idle, so trigger 1 of the new numbering comes
  // before the cut left frame ends (an index ahead of the timer's would age
  // that frame out), the right sensor takes it, and its frame completes
  // before the left frame after the cut one. Both resets hold the core reset
  // source for 16 cycles, as a soft reset would.
  localparam realtime FrameResetLead = 35.0e6;
  localparam realtime FrameResetMargin = 20.0e6;

  task automatic forced_core_reset(input string domain);
    reset_seen = 1'b0;
    reset_ended = 1'b0;
    fork
      watch_reset(0);
    join_none
    @(posedge dut.clk_core);
    #100;
    force dut.core_reset.source_all_n = 1'b0;
    repeat (16) @(posedge dut.clk_core);
    #100;
    release dut.core_reset.source_all_n;
    wait_reset_end(domain);
  endtask

  function automatic realtime frame_length(input int c);
    if (c == 0)
      return (left_sensor.frame_front + left_sensor.height * (left_sensor.width + left_sensor.line_blank) +
              left_sensor.frame_back) * left_sensor.period_ps * (1.0 + left_sensor.drift_ppm * 1.0e-6);
    return (right_sensor.frame_front + right_sensor.height * (right_sensor.width + right_sensor.line_blank) +
            right_sensor.frame_back) * right_sensor.period_ps * (1.0 + right_sensor.drift_ppm * 1.0e-6);
  endfunction

  // first frame of camera c that starts at or after a time
  task automatic frame_from(input int c, input realtime after, output int k);
    k = -1;
    while (k < 0) begin
      for (int i = sensor_frames[c] - 1; i >= 0 && frame_start_time[c][i] >= after; i--) k = i;
      if (k < 0) begin
        if (c == 0) @(posedge cam_l_fv);
        else @(posedge cam_r_fv);
        #1;
      end
    end
  endtask

  // trigger 1 of the present numbering
  function automatic int trigger_one();
    for (int i = trigger_serials - 1; i >= 0 && serial_numbering[i] == numbering; i--)
      if (serial_index[i] == 1) return i;
    return -1;
  endfunction

  task automatic frame_core_resets(input string domain);
    int      one, left_frame, right_frame;
    realtime left_start, left_end, right_end, target;
    bit      ok, landed;

    left_sensor.vertical_blank = domain.substr(11, domain.len() - 1).atoi();
    forced_core_reset(domain);
    #1us;
    wait (!right_sensor.busy);
    @(posedge cam_l_fv);
    #(FrameResetLead);
    configure(ok);
    check(ok, $sformatf("%s: core window programmed again after the first core reset", domain));
    one = trigger_one();
    if (one < 0) begin
      check(1'b0, $sformatf("%s: trigger 1 seen after the window was programmed", domain));
      return;
    end

    // the measured reset, half way from the left frame start to the right frame end
    frame_from(0, serial_time[one] + 2.0 * TriggerDoubt, left_frame);
    frame_from(1, serial_time[one], right_frame);
    left_start = frame_start_time[0][left_frame];
    left_end = left_start + frame_length(0);
    right_end = frame_start_time[1][right_frame] + frame_length(1);
    target = (left_start + right_end) / 2.0;
    if (target > $realtime) #(target - $realtime);
    landed = left_sensor.fv && sensor_frames[0] == left_frame + 1 && frame_earlier[0][left_frame] == one &&
             right_sensor.fv && sensor_frames[1] == right_frame + 1 && frame_earlier[1][right_frame] == one &&
             right_end - $realtime > 1.0e6 && left_end - right_end > FrameResetMargin;
    check(landed, $sformatf("%s: core reset %.1f us into left frame %0d of trigger 1, which ends %.1f us later, and %.1f us before the right sensor ends frame %0d of trigger 1",
                            domain, ($realtime - left_start) / 1.0e6, left_frame, (left_end - $realtime) / 1.0e6,
                            (right_end - $realtime) / 1.0e6, right_frame));
    forced_core_reset(domain);

    wait (!right_sensor.busy);
    #2us;
    configure(ok);
    check(ok, $sformatf("%s: core window programmed again after the measured core reset", domain));
    one = trigger_one();
    check(one >= 0 && left_end - serial_time[one] > FrameResetMargin,
          $sformatf("%s: trigger 1 of the new numbering %.1f us before left frame %0d ends", domain,
                    one >= 0 ? (left_end - serial_time[one]) / 1.0e6 : 0.0, left_frame));
  endtask

  // ------------------------------------------------------------------
  // memory reset after the last patch word of a pair

  // Patches that have fully arrived at the core since the camera's last set
  // grant. Once they match the sampler's count, the pair owes no patch word,
  // and a memory reset before its read request must not abort it.
  int patches_done [2] = '{0, 0};

  always @(posedge dut.clk_core) begin
    for (int c = 0; c < 2; c++) begin
      if (dut.core.set_grant[c]) patches_done[c] = 0;
      else if (dut.patch_valid[c] && dut.patch_ready[c] && dut.patch_last[c]) patches_done[c]++;
    end
  end

  // sequence numbers of the headers that the formatter took and of the
  // pairs aborted
  bit headers_taken [int];
  bit sequences_aborted [int];

  always @(posedge dut.clk_core) begin
    if (dut.core.header_valid && dut.core.header_ready) headers_taken[int'(dut.core.header_sequence)] = 1'b1;
    for (int i = 0; i < 4; i++)
      if (dut.core.scheduler.rec_live[i] && dut.core.scheduler.rec_aborted[i])
        sequences_aborted[int'(dut.core.scheduler.rec_sequence[i])] = 1'b1;
  end

  function automatic bit patches_in(input int record);
    for (int c = 0; c < 2; c++)
      if (dut.core.scheduler.rec_use[record][c] && !dut.core.scheduler.rec_sampled[record][c] &&
          !(dut.core.scheduler.granted[c] && dut.core.scheduler.grant_index[c] == 2'(record) &&
            dut.core.desc_count[c] != 0 && patches_done[c] == int'(dut.core.desc_count[c])))
        return 1'b0;
    return 1'b1;
  endfunction

  // The source of the memory reset synchronizer is driven low N clk_core
  // cycles after the pair's last patch word and held for 16 clk_core cycles,
  // as the soft-reset bit would be, and the core sees the reset a few cycles
  // later. The read request of the pair follows its last patch word by about
  // 190 cycles at 128x64.
  task automatic patched_memory_reset(input string domain);
    int          delay, record, entry, cycles, gap, aborted_before, dropped_before;
    int          younger = 0;
    logic [31:0] pair_sequence;
    bit          in, read_out, formatted, aborted;

    delay = domain.substr(12, domain.len() - 1).atoi();
    #1;
    record = -1;
    for (int i = 0; i < 4; i++)
      if (dut.core.scheduler.rec_admitted[i] &&
          dut.core.scheduler.rec_sequence[i] == dut.core.scheduler.sequence_number - 32'd1)
        record = i;
    if (record < 0) begin
      check(1'b0, $sformatf("%s: admitted pair found in the record table", domain));
      return;
    end
    pair_sequence = dut.core.scheduler.rec_sequence[record];
    entry = int'(dut.core.scheduler.rec_entry[record]);

    cycles = 0;
    do begin
      @(posedge dut.clk_core);
      #1;
      cycles++;
      in = patches_in(record);
    end while (!in && cycles < 100000);
    check(in, $sformatf("%s: every patch word of pair %0d (record %0d, entry %0d) in at %0t ps, %.1f us after the admission",
                        domain, pair_sequence, record, entry, $time, cycles * 0.02));
    if (!in) return;

    read_out = 1'b0;
    gap = 0;
    cycles = 0;
    while (!dut.core.scheduler.memory_reset || cycles < delay + 16) begin
      @(posedge dut.clk_core);
      #100;
      cycles++;
      if (cycles == delay) force dut.mem_reset.source_all_n = 1'b0;
      if (cycles == delay + 16) release dut.mem_reset.source_all_n;
      if (!dut.rst_mem_n) reset_seen = 1'b1;
      if (gap == 0) begin
        if (dut.core.scheduler.slot_req_valid && dut.core.scheduler.slot_req_ready &&
            dut.core.scheduler.slot_req_kind == 2'd1 && dut.core.scheduler.slot_req_entry == 1'(entry))
          read_out = 1'b1;
        if (dut.core.scheduler.memory_reset) begin
          gap = cycles;
          for (int i = 0; i < 4; i++)
            if (dut.core.scheduler.rec_live[i] && dut.core.scheduler.rec_locked[i] &&
                !dut.core.scheduler.rec_aborted[i] && dut.core.scheduler.rec_sequence[i] > pair_sequence)
              younger++;
          aborted_before = aborted_pairs;
          dropped_before = int'(dut.core.dropped_records);
        end
      end
    end
    while (!dut.rst_mem_n) @(posedge dut.clk_mem);
    reset_ended = reset_seen;
    check(!read_out, $sformatf("%s: memory reset seen by the core %0d cycles after the last patch word of pair %0d, before its read request",
                               domain, gap, pair_sequence));

    // the pair's record or its abort
    cycles = 0;
    while (!headers_taken.exists(pair_sequence) && !sequences_aborted.exists(pair_sequence) && cycles < 20000) begin
      @(posedge dut.clk_core);
      cycles++;
    end
    #20us;
    formatted = headers_taken.exists(pair_sequence);
    aborted = sequences_aborted.exists(pair_sequence);
    check(formatted && !aborted,
          $sformatf("%s: pair %0d keeps its record (%0s, %0d records dropped in emission)", domain, pair_sequence,
                    formatted ? "header taken by the formatter" : aborted ? "aborted" : "no header",
                    int'(dut.core.dropped_records) - dropped_before));
    check(aborted_pairs - aborted_before == younger,
          $sformatf("%s: only the %0d younger pairs in flight aborted (%0d aborts)", domain, younger,
                    aborted_pairs - aborted_before));
  endtask

  // The sequence runs in a process of its own, because Verilator 5 fails to
  // compile it inlined into the main test process with the other resets.
  string patched_domain;
  bit    patched_busy = 1'b0;

  initial forever begin
    wait (patched_busy);
    patched_memory_reset(patched_domain);
    patched_busy = 1'b0;
  end

  // ------------------------------------------------------------------
  // one reset

  // A reset is set off right after an admission, so it lands in the replay of
  // that pair (scenario S2 for the memory domain).
  // The coverage build of Verilator 5.046 cannot compile `wait fork` here, so
  // the reset watcher raises a flag instead.
  bit watch_done;

  task automatic apply_reset(input string domain);
    int      index, discards_before [2];
    bit      ok;
    string   detail, branch;
    realtime admission_time;
    index = domain_index(domain);
    branch = index == 0 ? "core" : domain;
    reset_seen = 1'b0;
    reset_ended = 1'b0;
    @(posedge dut.core.pair_admitted);
    admission_time = $realtime;
    $display("reset of %s requested at %0t ps", domain, $time);

    // placed in the replay or the descriptor phase
    if (domain_prefix(domain, "core-replay-")) begin
      #((domain.substr(12, domain.len() - 1).atoi() * 1.0e6) - ControlResetLead);
    end else if (domain_prefix(domain, "core-patch-")) begin
      repeat (domain.substr(11, domain.len() - 1).atoi()) begin
        do @(posedge dut.clk_mem);
        while (!(dut.mem_patch_req_valid && dut.mem_patch_req_ready));
      end
    end

    if (domain_prefix(domain, "core-frame-")) begin
      frame_core_resets(domain);
    end else

    if (domain_prefix(domain, "mem-patched-")) begin
      memory_resets++;
      patched_domain = domain;
      patched_busy = 1'b1;
      wait (!patched_busy);
      wait_reset_end(domain);
    end else

    // A board reset or a loss of lock resets every domain, so the host starts
    // the link and the core window again, as after power-up.
    if (domain_prefix(domain, "memcut-") || index == 6) begin
      watch_done = 1'b0;
      fork
        begin
          watch_reset(index);
          watch_done = 1'b1;
        end
      join_none
      if (index == 6) begin
        clock_stops++;
        hold_oscillator(domain);
      end else begin
        board_resets++;
        cut_board_reset(domain);
      end
      wait_reset_end(domain);
      wait (dut.rst_usb_n && dut.rst_core_n && dut.rst_mem_rd_n && dut.rst_mem_n);
      usb.drop_queued();
      usb.discard_received();
      begin
        byte none [$], response [$], status;
        command(8'h00, none, ok, status, response);
        check(ok && status == 0, $sformatf("NOP answered after the %s reset", domain));
      end
      #120us;
      configure(ok);
      check(ok, $sformatf("core window programmed again after the %s reset", domain));
      if (index == 6) scratch_readback(domain);
      wait (watch_done);
    end else
    case (branch)
      "core": begin
        watch_done = 1'b0;
        fork
          begin
            begin
              watch_reset(index);
              first_register_read(ok, detail);
              check(ok, $sformatf("register read placed in the first cycle after the core reset (%s)", detail));
            end
            watch_done = 1'b1;
          end
        join_none
        control_reset(index);
        wait_reset_end(domain);
        if (domain != "core") core_reset_landing(domain, admission_time);
        wait (watch_done);
        #50us;
        configure(ok);
        check(ok, "core window programmed again after the core reset");
      end

      "memrd-host": begin
        fork
          watch_reset(index);
        join_none
        bridge_timed_capture_reset(ok, detail);
        wait_reset_end(domain);
        check(ok, $sformatf("bridge's own host read taken in the first clk_mem cycle after the read-capture reset (%s)",
                            detail));
      end

      // The bridge's memory side is not reset with the read capture and may
      // hold a request of its own at the port, such as a result write waiting
      // for the host credit, which a forced read would hide. So no read is
      // forced after memrd, and memrd-host has the bridge's own read in the
      // first cycle instead.
      "mem", "memasync", "memrd": begin
        memory_resets += index == 1;
        memasync_resets += domain == "memasync";
        // memasync keeps its landing at the admission, where the idle check
        // alone guards the forced read.
        if (index == 1 && domain == "mem") wait_result_path_idle(domain);
        watch_done = 1'b0;
        fork
          begin
            begin
              watch_reset(index);
              if (index == 1) begin
                first_host_read(ok, detail);
                check(ok, $sformatf("host read placed in the first clk_mem cycle after the %s reset (%s)", domain,
                                    detail));
              end
            end
            watch_done = 1'b1;
          end
        join_none
        if (domain == "memasync") cut_memory_reset();
        else control_reset(index);
        wait_reset_end(domain);
        if (index == 1) begin
          bit newest_after_reset;
          newest_after_reset = dut.core.scheduler.newest_valid != 2'b00;
          @(posedge dut.clk_core);
          check(!newest_after_reset && dut.core.scheduler.newest_valid == 2'b00,
                "newest table empty after the memory reset");
        end
        if (domain == "memasync")
          check(whole_commands == memasync_resets,
                $sformatf("command %b on the pins whole at the edge after the reset source", cut_command));
        wait (watch_done);
      end

      "pixl", "pixr": begin
        int c;
        c = index - 3;

        // Soft reset in the middle of a frame: that frame is discarded and
        // counted, and the other camera goes on.
        discards_before = discard_counts;
        if (c == 0) wait (left_sensor.fv);
        else wait (right_sensor.fv);
        #20us;
        fork
          watch_reset(index);
        join_none
        control_reset(index);
        wait_reset_end(domain);
        check(c == 0 ? left_sensor.fv : right_sensor.fv, $sformatf("%s reset ended inside a frame", domain));
        if (c == 0) wait (!left_sensor.fv);
        else wait (!right_sensor.fv);
        #20us;
        check(discard_counts[c] == discards_before[c] + 1 &&
              discard_counts[1 - c] == discards_before[1 - c],
              $sformatf("frame cut by the %s reset discarded and counted (%0d and %0d discards)", domain,
                        discard_counts[c] - discards_before[c],
                        discard_counts[1 - c] - discards_before[1 - c]));

        // Reset ended just before a frame start: that frame is captured.
        reset_seen = 1'b0;
        reset_ended = 1'b0;
        fork
          watch_reset(index);
        join_none
        first_cycle_frame_valid[c] = 2'b11;
        timed_pixel_reset(c);
        wait_reset_end(domain);
        if (c == 0) @(posedge dut.clk_pix_l);
        else @(posedge dut.clk_pix_r);
        #1;
        check(first_cycle_frame_valid[c] == 2'b01,
              $sformatf("FV placed in the first cycle after the %s reset (%b in the last cycle of the reset and the first after it)",
                        domain, first_cycle_frame_valid[c]));
        // The next frame event of this camera must be that frame, complete.
        begin
          bit   event_seen, discarded;
          int   event_trigger;
          event_seen = 1'b0;
          fork
            begin
              fork
                begin
                  do @(posedge dut.clk_mem);
                  while (!(dut.mem_event_valid[c] && dut.mem_event_ready[c]));
                  event_seen = 1'b1;
                  discarded = dut.mem_event_discard[c];
                  event_trigger = dut.mem_event_trigger[c];
                end
                #400us;
              join_any
              disable fork;
            end
          join
          check(event_seen && !discarded && event_trigger == 16'(timed_frame_trigger),
                $sformatf("frame of trigger %0d, which starts in the first cycle after the %s reset, is captured (%0s)",
                          timed_frame_trigger, domain,
                          !event_seen ? string'("no frame event") : $sformatf("next frame event: trigger %0d%0s", event_trigger,
                                                                     discarded ? string'(", discarded") : string'(""))));
        end
      end

      default: begin
        watch_done = 1'b0;
        fork
          begin
            begin
              watch_reset(index);
              usb.drop_queued();
              usb.discard_received();
              usb.send('{8'hA5, 8'h00, tag, 8'd0, 8'd0, -(8'hA5 + tag)});
            end
            watch_done = 1'b1;
          end
        join_none
        control_reset(index);
        wait_reset_end(domain);
        wait (watch_done);
      end
    endcase

    // A NOP goes out in the first clk_usb cycle after a USB reset.
    if (domain == "usb") begin
      bit complete;
      byte response [$];
      usb.receive_packet(400000, complete, response);
      check(complete && response.size() == 7 && response[0] == 8'h5A && response[1] == 8'h00 &&
            response[2] == tag && response[3] == 8'h00,
            "NOP sent in the first cycle after the USB reset is answered");
      tag++;
    end
  endtask

  task automatic apply_next_reset();
    reset_domain = reset_list[resets_done];
    apply_reset(reset_domain);
    resets_done++;
  endtask

  // ------------------------------------------------------------------
  // end of run

  always @(end_of_run) begin
    bit memory_side;
    memory_side = 1'b0;
    foreach (reset_list[i]) if (domain_index(reset_list[i]) inside {1, 2}) memory_side = 1'b1;
    check(resets_done == reset_list.size(), $sformatf("%0d of %0d resets applied", resets_done, reset_list.size()));
    if (memory_side)
      check(replay_errors > 0 && aborted_pairs > 0,
            $sformatf("replay cut by the reset ended with the error flag (%0d error words, %0d aborted pairs)",
                      replay_errors, aborted_pairs));
    if (pad_watch) begin
      check(pad_off_edge == 0 && pad_edges > 0,
            $sformatf("SDRAM command pads take a whole value at every clk_mem edge (%0d of %0d edges can take a mix, %0d with an illegal one)",
                      pad_off_edge, pad_edges, pad_mixes_illegal));
      check(pad_not_reset == 0,
            $sformatf("controller output takes NOP, bank and address 0, masks set and output enable off at every edge with rst_mem_n low (%0d edges not)",
                      pad_not_reset));
      check(reset_off_edge == 0 && reset_edges > 0,
            $sformatf("rst_mem_n asserted at a clk_mem edge (%0d of %0d assertions off the edge)", reset_off_edge,
                      reset_edges));
      check(reinit_errors == 0 && reinits_started > 0 && reinits_done == reinits_started,
            $sformatf("re-initialization in order after every memory reset (%0d of %0d, %0d errors)", reinits_done,
                      reinits_started, reinit_errors));
      $display("commands taken with CKE low: %0d", cke_low_commands);
      $display("edges whose cut by a loss of lock would be illegal: WRITE %0d of %0d, READ %0d of %0d, ACTIVATE %0d of %0d, REFRESH %0d of %0d",
               survey_illegal[0], survey_edges[0], survey_illegal[1], survey_edges[1], survey_illegal[2],
               survey_edges[2], survey_illegal[3], survey_edges[3]);
    end
    if (reset_list.size() != 0) begin
      check(port_violations == 0 && port_transfers > 0,
            $sformatf("no port between domains takes a transfer in reset (%0d violations, %0d transfers)",
                      port_violations, port_transfers));
      check(real_reads_in_capture_reset == 0,
            $sformatf("reads taken in the read-capture reset never reach the SDRAM (%0d of %0d do)",
                      real_reads_in_capture_reset, reads_taken_in_capture_reset));
      if (pin_reads_in_capture_reset != 0)
        $display("%0d reads of visits granted before the read-capture reset reached the SDRAM during it",
                 pin_reads_in_capture_reset);
      check(lost_seen == 2'b00, $sformatf("no camera reported lost (%b)", lost_seen));
      check(sdram.reinitializations == memory_resets &&
            sdram.initializations == 1 + board_resets + clock_stops + memory_resets,
            $sformatf("SDRAM initialized again after each memory reset (%0d of %0d) and board reset or loss of lock (%0d of %0d)",
                      sdram.reinitializations, memory_resets, sdram.initializations - 1 - sdram.reinitializations,
                      board_resets + clock_stops));
      check(stream_violations == 0 && streams_ended > 0,
            $sformatf("every replay and patch word that the core takes answers its own request (%0d violations, %0d words, %0d streams)",
                      stream_violations, stream_words, streams_ended));
    end
    check(phase_wrong == 0 && phase_edges > 0 && (lock_losses == 0 || phase_edges_relocked > 0),
          $sformatf("clk_sdram rises 3.28 ns after every clk_mem rise while locked (%0d of %0d edges wrong, %0d relocks, %0d edges after the last)",
                    phase_wrong, phase_edges, lock_losses, lock_losses == 0 ? 0 : phase_edges_relocked));
    if (clock_stops != 0)
      check(lock_losses == clock_stops, $sformatf("PLL out of lock once at each oscillator stop (%0d of %0d)", lock_losses,
                                                  clock_stops));
  end
