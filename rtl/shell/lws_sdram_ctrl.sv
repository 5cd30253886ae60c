// SDRAM command sequencer for the 8M x 32 SDR part at CL3, burst length 1.
// The arbiter hands it commands through a two-entry queue: the head is being
// transferred while the next one is activated early in another bank, so its
// tRCD hides behind the head's words. Every visit ends with auto-precharge,
// unless the next queued command continues the same row. Refresh, the
// power-up sequence and the read return path (capture retiming and the
// read-capture reset window) are here too.
module lws_sdram_ctrl #(
  parameter int INIT_CYCLES = 13334,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 9,
  parameter int T_WR = 2,
  parameter int T_RRD = 2,
  parameter int T_MRD = 2,
  parameter int T_RFC = 10,
  parameter int CAS_LATENCY = 3,
  parameter int REFRESH_DUE = 1856,
  parameter int REFRESH_URGENT = 1920,
  parameter int READ_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_rst_n,

  // commands from the arbiter
  input  logic        visit_valid,
  output logic        visit_ready,
  input  logic [2:0]  visit_port,
  input  logic        visit_write,
  input  logic [22:0] visit_address,
  input  logic [6:0]  visit_length,
  input  logic        visit_phantom,
  input  logic        visit_same_row,

  // write data, read data and completions
  output logic        write_pull,
  output logic [2:0]  write_port,
  output logic [4:0]  write_pull_ports,
  input  logic [31:0] write_data,
  output logic        write_done,
  output logic [2:0]  write_done_port,
  output logic        write_done_error,
  output logic        read_valid,
  output logic [2:0]  read_port,
  output logic        read_last,
  output logic        read_error,
  output logic [31:0] read_data,

  // status toward the arbiter
  output logic        ready,
  output logic        busy,
  output logic        refresh_due,
  output logic        refresh_urgent,
  output logic        capture_in_reset,
  output logic        refresh_strobe,

  // pad side, registered again in the I/O cells by the top level
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] read_capture_data
);

  // command codes {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CmdNop = 4'b0111;
  localparam logic [3:0] CmdActivate = 4'b0011;
  localparam logic [3:0] CmdRead = 4'b0101;
  localparam logic [3:0] CmdWrite = 4'b0100;
  localparam logic [3:0] CmdPrecharge = 4'b0010;
  localparam logic [3:0] CmdRefresh = 4'b0001;
  localparam logic [3:0] CmdMode = 4'b0000;

  // burst length 1, sequential, CL3, programmed burst for writes
  localparam logic [12:0] ModeValue = 13'(CAS_LATENCY << 4);

  localparam int InitWidth = $clog2(INIT_CYCLES + 1);
  localparam int RefreshWidth = $clog2(REFRESH_URGENT + 1);
  // READ to WRITE on these outputs. The part releases DQ by tHZ after edge
  // n + CL, which the clock plan puts 1.7 ns after the clk_mem edge that
  // launches the WRITE data at the latest, and the data reaches the pads
  // 3.5 ns after that edge at the earliest. CL + 1 would overlap by 5.7 ns.
  localparam int TurnaroundGap = CAS_LATENCY + 2;
  localparam int PrechargeWait = T_WR + T_RP - 1;

  // power-up sequence, each state ending with its command
  localparam logic [2:0] InitWait = 3'd0;
  localparam logic [2:0] InitRefresh1 = 3'd1;
  localparam logic [2:0] InitRefresh2 = 3'd2;
  localparam logic [2:0] InitMode = 3'd3;
  localparam logic [2:0] InitSettle = 3'd4;
  localparam logic [2:0] InitDone = 3'd5;

  logic [2:0] init_state;
  logic [2:0] init_state_next;
  logic [InitWidth-1:0] init_count;
  logic [InitWidth-1:0] init_count_next;
  logic init_command;
  logic init_refresh;
  logic run;

  // A count of n lets the next command go out n + 1 cycles later.
  logic [InitWidth-1:0] init_reload;

  always_comb begin
    case (init_state)
      InitWait: init_reload = InitWidth'(T_RP - 1);
      InitRefresh1, InitRefresh2: init_reload = InitWidth'(T_RFC - 1);
      InitMode: init_reload = InitWidth'(T_MRD - 1);
      default: init_reload = '0;
    endcase

    init_state_next = init_state;
    init_count_next = init_count;
    if (init_state != InitDone) begin
      if (init_count != '0) begin
        init_count_next = init_count - 1'b1;
      end else begin
        init_state_next = init_state + 3'd1;
        init_count_next = init_reload;
      end
    end
  end

  // The command flags are registered a cycle ahead, so the 14-bit zero
  // compare stays off the refresh and pad paths. After a zero count the
  // next count is the state's reload value, a constant.
  logic init_reloaded_zero;

  assign init_reloaded_zero = init_state != InitDone && init_state + 3'd1 != InitDone
                              && init_reload == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= InitWait;
      init_count <= InitWidth'(INIT_CYCLES);
      init_command <= INIT_CYCLES == 0;
      init_refresh <= 1'b0;
      run <= 1'b0;
    end else begin
      init_state <= init_state_next;
      init_count <= init_count_next;
      if (init_state != InitDone && init_count != '0) begin
        init_command <= init_count == InitWidth'(1);
        init_refresh <= init_count == InitWidth'(1)
                        && (init_state == InitRefresh1 || init_state == InitRefresh2);
      end else begin
        init_command <= init_reloaded_zero;
        init_refresh <= init_reloaded_zero
                        && (init_state + 3'd1 == InitRefresh1 || init_state + 3'd1 == InitRefresh2);
      end
      if (init_command && init_state == InitSettle) run <= 1'b1;
    end
  end

  // read-capture reset, seen in this domain
  logic capture_rst_sync;

  lw_sync_cell capture_sync (
    .clk, .rst_n, .d(capture_rst_n), .q(capture_rst_sync)
  );

  assign capture_in_reset = !capture_rst_sync;

  // command queue: head (e0) and next (e1)
  logic        e0_valid, e1_valid;
  logic [2:0]  e0_port, e1_port;
  logic        e0_write, e1_write;
  logic [1:0]  e0_bank, e1_bank;
  logic [11:0] e0_row, e1_row;
  logic [8:0]  e0_column, e1_column;
  logic [6:0]  e0_remaining, e1_remaining;
  logic        e0_last, e1_last;
  logic        e0_active, e1_active;
  logic        e0_phantom, e1_phantom;
  logic        e1_same_row;

  // bank and bus timing
  logic [3:0] bank_open;
  logic [3:0] since_activate [4];
  logic [2:0] precharge_count [4];
  logic [1:0] activate_gap;
  logic [2:0] read_gap;
  logic [3:0] refresh_wait;
  logic [RefreshWidth-1:0] since_refresh;

  // Bank and bus timing flags are flops, set from the counters' next values,
  // so the column and activate decisions start from registers.
  logic [3:0] bank_idle;
  logic       e0_bank_idle;
  logic       e0_rcd_met;
  logic       e0_ras_met;
  logic       rrd_met;
  logic       rrd_met_early;
  logic       turnaround_met;
  logic       timing_open;

  // next command choice
  logic continuation;
  logic auto_precharge;
  logic issue_activate_e0, issue_activate_e1;
  logic issue_column, issue_phantom, issue_refresh;
  logic e0_finishing;
  logic e0_shift;

  // All banks idle, one cycle late. A cycle with an activate or a closing
  // column clears it, so the flag never runs ahead of the bank timers.
  logic banks_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) banks_idle <= 1'b0;
    else banks_idle <= (&bank_idle) && !issue_activate_e0 && !issue_activate_e1
                       && !(issue_column && e0_last);
  end

  assign continuation = e1_valid && e1_same_row && !e1_phantom;
  assign auto_precharge = !(e0_last && continuation);

  // The early activate of the next command is planned one cycle ahead, so
  // the column path below sees it as a flop. Every condition of the plan
  // still holds in the cycle it is carried out.
  logic activate_e1_planned;

  assign issue_activate_e1 = activate_e1_planned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activate_e1_planned <= 1'b0;
    end else begin
      activate_e1_planned <= run && (refresh_wait <= 4'd1) && e1_valid && !e1_active && !e1_phantom
                             && !issue_activate_e1 && !issue_activate_e0 && !e0_finishing
                             && e0_valid && (e0_active || e0_phantom)
                             && (e1_bank != e0_bank) && bank_idle[e1_bank]
                             && rrd_met_early;
    end
  end

  // The last column of a command waits for tRAS even when the row stays
  // open, which keeps the row compare off the column path.
  always_comb begin
    issue_activate_e0 = timing_open && e0_valid && !e0_active && !e0_phantom
                        && e0_bank_idle && rrd_met;
    issue_column = timing_open && e0_valid && e0_active && !e0_phantom
                   && !issue_activate_e1 && e0_rcd_met
                   && (!e0_write || turnaround_met)
                   && (!e0_last || e0_ras_met);
    issue_phantom = run && e0_valid && e0_phantom && !issue_activate_e1;
    issue_refresh = timing_open && refresh_due && !e0_valid && !e1_valid && banks_idle;
    e0_finishing = (issue_column || issue_phantom) && e0_last;
  end

  assign visit_ready = run && !e1_valid;
  assign e0_shift = !e0_valid || e0_finishing;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (e0_shift && (issue_activate_e0 || issue_activate_e1)) begin
      $error("activate in a cycle where the command queue moves");
    end
  end
`endif

  // queue update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e0_active <= 1'b0;
      e1_active <= 1'b0;
    end else begin
      if (issue_activate_e0) e0_active <= 1'b1;
      if (issue_activate_e1) e1_active <= 1'b1;

      if (!e0_valid || e0_finishing) begin
        e0_valid <= e1_valid;
        e0_active <= e1_active || (e0_finishing && continuation);
        if (e1_valid) e1_valid <= 1'b0;
      end

      if (visit_valid && visit_ready) begin
        e1_valid <= 1'b1;
        e1_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!e0_valid || e0_finishing) begin
      e0_port <= e1_port;
      e0_write <= e1_write;
      e0_bank <= e1_bank;
      e0_row <= e1_row;
      e0_column <= e1_column;
      e0_remaining <= e1_remaining;
      e0_last <= e1_last;
      e0_phantom <= e1_phantom;
    end else if (issue_column || issue_phantom) begin
      e0_column <= e0_column + 1'b1;
      e0_remaining <= e0_remaining - 1'b1;
      e0_last <= e0_remaining == 7'd2;
    end

    if (visit_valid && visit_ready) begin
      e1_port <= visit_port;
      e1_write <= visit_write;
      e1_row <= visit_address[22:11];
      e1_bank <= visit_address[10:9];
      e1_column <= visit_address[8:0];
      e1_remaining <= visit_length;
      e1_last <= visit_length == 7'd1;
      e1_phantom <= visit_phantom;
      e1_same_row <= visit_same_row;
    end
  end

  // bank timers
  logic [3:0] idle_step;
  logic [3:0] rcd_step;
  logic [3:0] ras_step;
  logic [3:0] activate_bank;
  logic [3:0] since_activate_step [4];
  logic [1:0] activate_gap_step;
  logic [2:0] read_gap_step;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      activate_bank[bank] = (issue_activate_e0 && e0_bank == 2'(bank))
                            || (issue_activate_e1 && e1_bank == 2'(bank));
      since_activate_step[bank] = since_activate[bank] + 4'(since_activate[bank] != 4'hf);
      idle_step[bank] = !bank_open[bank] && precharge_count[bank] <= 3'd1
                        && since_activate_step[bank] >= 4'(T_RC);
      rcd_step[bank] = since_activate_step[bank] >= 4'(T_RCD);
      ras_step[bank] = since_activate_step[bank] >= 4'(T_RAS - 1);
    end
    activate_gap_step = activate_gap + 2'(activate_gap != 2'(T_RRD));
    read_gap_step = read_gap + 3'(read_gap != 3'(TurnaroundGap));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        since_activate[bank] <= 4'(T_RC);
        precharge_count[bank] <= '0;
      end
      activate_gap <= 2'(T_RRD);
      read_gap <= 3'(TurnaroundGap);
      refresh_wait <= '0;
      bank_idle <= '1;
      e0_bank_idle <= 1'b1;
      e0_rcd_met <= 1'b1;
      e0_ras_met <= 1'b1;
      rrd_met <= 1'b1;
      rrd_met_early <= 1'b1;
      turnaround_met <= 1'b1;
      timing_open <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        since_activate[bank] <= since_activate_step[bank];
        if (precharge_count[bank] != '0) precharge_count[bank] <= precharge_count[bank] - 1'b1;

        // A closing column needs an open bank, and an open bank is never
        // idle, so the close is left out of the idle flag.
        bank_idle[bank] <= !activate_bank[bank] && idle_step[bank];
      end

      // The head's own copies follow the command that is the head next
      // cycle, and they are exact only where they are used. Nothing is
      // activated in a cycle where the queue moves, and an early activate
      // needs another bank, so only the head activates its own bank. The
      // idle flag is read only before that activate and the column flags
      // only after it, which keeps the activate decision off these inputs.
      if (e0_shift) begin
        e0_bank_idle <= idle_step[e1_bank];
        e0_rcd_met <= rcd_step[e1_bank];
        e0_ras_met <= ras_step[e1_bank];
      end else begin
        e0_bank_idle <= idle_step[e0_bank];
        e0_rcd_met <= e0_active ? rcd_step[e0_bank] : 4'd1 >= 4'(T_RCD);
        e0_ras_met <= e0_active ? ras_step[e0_bank] : 4'd1 >= 4'(T_RAS - 1);
      end
      activate_gap <= activate_gap_step;
      read_gap <= read_gap_step;
      rrd_met <= activate_gap_step >= 2'(T_RRD);
      rrd_met_early <= activate_gap_step >= 2'(T_RRD - 1);
      turnaround_met <= read_gap_step >= 3'(TurnaroundGap);
      if (refresh_wait != '0) refresh_wait <= refresh_wait - 1'b1;
      timing_open <= (run || (init_command && init_state == InitSettle))
                     && !issue_refresh && refresh_wait <= 4'd1;

      if (issue_activate_e0 || issue_activate_e1) begin
        bank_open[issue_activate_e1 ? e1_bank : e0_bank] <= 1'b1;
        since_activate[issue_activate_e1 ? e1_bank : e0_bank] <= 4'd1;
        activate_gap <= 2'd1;
        rrd_met <= 2'd1 >= 2'(T_RRD);
        rrd_met_early <= 2'd1 >= 2'(T_RRD - 1);
      end
      if (issue_column && e0_last && auto_precharge) begin
        bank_open[e0_bank] <= 1'b0;
        precharge_count[e0_bank] <= 3'(PrechargeWait);
      end
      if (issue_column && !e0_write) begin
        read_gap <= 3'd1;
        turnaround_met <= 3'd1 >= 3'(TurnaroundGap);
      end
      if (issue_refresh) refresh_wait <= 4'(T_RFC - 1);
    end
  end

  // refresh timer, counted from the last refresh command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_refresh <= '0;
      refresh_due <= 1'b0;
      refresh_urgent <= 1'b0;
      refresh_strobe <= 1'b0;
    end else begin
      refresh_strobe <= issue_refresh;
      if (issue_refresh || init_refresh) begin
        since_refresh <= '0;
        refresh_due <= 1'b0;
        refresh_urgent <= 1'b0;
      end else begin
        if (since_refresh != RefreshWidth'(REFRESH_URGENT)) since_refresh <= since_refresh + 1'b1;
        if (since_refresh == RefreshWidth'(REFRESH_DUE - 1)) refresh_due <= 1'b1;
        if (since_refresh == RefreshWidth'(REFRESH_URGENT - 1)) refresh_urgent <= 1'b1;
      end
    end
  end

  assign ready = run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) busy <= 1'b0;
    else busy <= e0_valid || e1_valid || refresh_wait != '0 || issue_refresh;
  end

  // Commands pass an issue register and then the output register, so that
  // write data can be pulled with a registered write_ready in between. The
  // pull then starts from a flop, which the ports' FIFOs need at 133 MHz.
  logic [3:0]  command_issued;
  logic [1:0]  bank_issued;
  logic [12:0] address_issued;
  logic        write_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdram_cke <= 1'b0;
      command_issued <= CmdNop;
      bank_issued <= '0;
      address_issued <= '0;
      write_issued <= 1'b0;
    end else begin
      sdram_cke <= 1'b1;
      write_issued <= issue_column && e0_write;
      command_issued <= CmdNop;
      if (init_command) begin
        case (init_state)
          InitWait: begin
            command_issued <= CmdPrecharge;
            address_issued <= 13'h0400;
          end
          InitRefresh1, InitRefresh2: command_issued <= CmdRefresh;
          InitMode: begin
            command_issued <= CmdMode;
            bank_issued <= 2'b00;
            address_issued <= ModeValue;
          end
          default: command_issued <= CmdNop;
        endcase
      end else if (issue_refresh) begin
        command_issued <= CmdRefresh;
      end else if (issue_activate_e1) begin
        command_issued <= CmdActivate;
        bank_issued <= e1_bank;
        address_issued <= {1'b0, e1_row};
      end else if (issue_activate_e0) begin
        command_issued <= CmdActivate;
        bank_issued <= e0_bank;
        address_issued <= {1'b0, e0_row};
      end else if (issue_column) begin
        command_issued <= e0_write ? CmdWrite : CmdRead;
        bank_issued <= e0_bank;
        address_issued <= {2'b00, e0_last && auto_precharge, 1'b0, e0_column};
      end
    end
  end

  // output registers and byte masks
  // Everything that the SDRAM I/O registers sample is cleared synchronously,
  // so it changes only at clock edges and the pins take either a whole
  // command or a whole NOP. The memory reset is asserted at a clk_mem edge,
  // so the command launched at that edge still goes out whole.
  logic [3:0] command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= CmdNop;
      sdram_ba <= '0;
      sdram_a <= '0;
      sdram_dq_oe <= 1'b0;
      sdram_dqm <= 4'hf;
    end else begin
      command <= command_issued;
      sdram_ba <= bank_issued;
      sdram_a <= address_issued;
      sdram_dq_oe <= write_issued;
      sdram_dqm <= run ? 4'h0 : 4'hf;
    end
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;

  always_ff @(posedge clk) begin
    if (write_issued) sdram_dq_out <= write_data;
  end

  // write data and completions, one cycle after the issue
  logic       pull_last;
  logic       pull_phantom;
  logic [2:0] pull_port;

  // The pull is also registered once a port, so the arbiter hands each port
  // its write_ready straight from a flop instead of decoding write_port. The
  // capture writers' FIFO pops hang on it across the device.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pull <= 1'b0;
      write_pull_ports <= '0;
      write_done <= 1'b0;
      write_done_port <= '0;
      write_done_error <= 1'b0;
    end else begin
      write_pull <= (issue_column || issue_phantom) && e0_write;
      for (int port = 0; port < 5; port++) begin
        write_pull_ports[port] <= (issue_column || issue_phantom) && e0_write && e0_port == 3'(port);
      end
      write_done <= write_pull && pull_last;
      write_done_port <= pull_port;
      write_done_error <= pull_phantom;
    end
  end

  always_ff @(posedge clk) begin
    pull_last <= e0_last;
    pull_phantom <= e0_phantom;
    pull_port <= e0_port;
  end

  assign write_port = pull_port;

  // Read words travel with a tag, so phantom reads keep their order with real
  // ones. The tag collects the read-capture reset from issue until two cycles
  // after the retimed word, since the synchronizer can lag the asynchronous
  // clear of the capture registers by that much.
  localparam int Stages = READ_LATENCY + 4;

  logic [Stages-1:0] tag_valid;
  logic [Stages-1:0] tag_last;
  logic [Stages-1:0] tag_error;
  logic [2:0] tag_port [Stages];
  logic [31:0] read_pipe [4];

  // the tag of a read in the issue register, before it reaches the pads
  logic       read_issued;
  logic       read_issued_last;
  logic       read_issued_phantom;
  logic [2:0] read_issued_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      tag_valid <= '0;
    end else begin
      read_issued <= (issue_column || issue_phantom) && !e0_write;
      tag_valid <= {tag_valid[Stages-2:0], read_issued};
    end
  end

  always_ff @(posedge clk) begin
    read_issued_last <= e0_last;
    read_issued_phantom <= e0_phantom;
    read_issued_port <= e0_port;
    tag_last[0] <= read_issued_last;
    tag_error[0] <= read_issued_phantom || capture_in_reset;
    tag_port[0] <= read_issued_port;
    for (int stage = 1; stage < Stages; stage++) begin
      tag_last[stage] <= tag_last[stage-1];
      tag_error[stage] <= tag_error[stage-1] || capture_in_reset;
      tag_port[stage] <= tag_port[stage-1];
    end

    // retiming register first, placed next to the DQ input cells
    read_pipe[0] <= read_capture_data;
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    read_pipe[3] <= tag_error[Stages-2] || capture_in_reset ? 32'h0 : read_pipe[2];
  end

  assign read_valid = tag_valid[Stages-1];
  assign read_last = tag_last[Stages-1];
  assign read_error = tag_error[Stages-1];
  assign read_port = tag_port[Stages-1];
  assign read_data = read_pipe[3];

endmodule
