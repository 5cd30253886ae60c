// Behavioral 8M x 32 SDR SDRAM at CL3 and burst length 1, with timing checks
`timescale 1ns / 1ps

// Every timing figure is an assumed value for the part and must be checked
// against its data sheet. Cycle figures count clock edges at 133.33 MHz, pin
// figures are in ns at the pins of the part. Each violation is printed and
// counted in violations, which the testbench fails on.
module sdram_model #(
  parameter longint CAS_LATENCY = 3,
  parameter longint T_RCD = 3,
  parameter longint T_RP = 3,
  parameter longint T_RAS = 6,
  parameter longint T_RAS_MAX = 16000,
  parameter longint T_RC = 9,
  parameter longint T_WR = 2,
  parameter longint T_RRD = 2,
  parameter longint T_MRD = 2,
  parameter longint T_RFC = 10,
  parameter longint REFRESH_INTERVAL = 2083,
  parameter longint POWER_UP_CYCLES = 13334,
  parameter real    T_AC = 5.4,
  parameter real    T_OH = 2.7,
  parameter real    T_LZ = 1.0,
  parameter real    T_HZ = 5.4,
  parameter real    T_IS = 1.5,
  parameter real    T_IH = 0.8,
  parameter int WORDS = 1 << 23
) (
  input  logic        clk,
  input  logic        power_up,
  input  logic        controller_reset,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_driven,
  output logic        dq_out_valid
);

  // contents, with the generation in which each word was last written
  logic [31:0] memory [WORDS];
  logic [15:0] written [WORDS];
  logic [15:0] generation = 16'd1;

  longint cycle = 0;
  int violations = 0;
  int reads = 0;
  int writes = 0;
  int activates = 0;
  int refreshes = 0;
  int initializations = 0;
  int reinitializations = 0;
  longint longest_refresh_gap = 0;
  int unwritten_reads = 0;

  // initialization: 0 waiting, 1 precharged, 2 and 3 refreshed, 4 ready
  int init_step = 0;
  longint power_up_cycle = 0;
  bit refresh_late_reported = 0;

  // A reset of the controller alone, seen at the pins in step with the
  // commands, must be followed by PRECHARGE ALL, two refreshes and the mode
  // register before any other command.
  bit in_controller_reset = 0;
  bit reinit_required = 0;

  bit     bank_open [4];
  bit     ras_max_reported [4];
  int     bank_row [4];
  longint activated_at [4];
  longint precharge_at [4];
  longint written_at [4];
  longint last_activate = -1000;
  longint last_refresh = -1000;
  longint last_mode = -1000;
  longint last_read = -1000;
  longint last_command = -1000;

  longint read_due [$];
  logic [31:0] read_word [$];

  function automatic void violation(input string what);
    violations++;
    if (violations <= 20) $display("ERROR sdram_model cycle %0d at %0t: %s", cycle, $realtime, what);
  endfunction

  function automatic void preload(input int address, input logic [31:0] value);
    memory[address] = value;
    written[address] = generation;
  endfunction

  function automatic logic [31:0] peek(input int address);
    return memory[address];
  endfunction

  function automatic bit all_idle();
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank] || cycle < precharge_at[bank] + T_RP) return 0;
    end
    return 1;
  endfunction

  function automatic void close_bank(input int bank, input longint start);
    if (start - activated_at[bank] < T_RAS) violation($sformatf("tRAS on bank %0d", bank));
    bank_open[bank] = 0;
    precharge_at[bank] = start;
  endfunction

  // Data outside its valid window. Verilator has no X, so there it is the
  // complement of the word, which no correct sample can return.
  function automatic logic [31:0] unknown(input logic [31:0] word);
`ifdef VERILATOR
    return ~word;
`else
    return 32'bx;
`endif
  endfunction

  initial begin
    dq_out = '0;
    dq_out_driven = 1'b0;
    dq_out_valid = 1'b0;
    if (!(T_LZ <= T_OH && T_OH <= T_AC && T_OH <= T_HZ))
      $fatal(1, "sdram_model: pin timing must order tLZ <= tOH <= tAC, tHZ");
  end

  // ------------------------------------------------------------------
  // setup and hold at the pins

  // Control pins are checked at every edge, address and byte masks at edges
  // with a command, and DQ at edges with a WRITE.
  realtime edge_time = -1000.0;
  realtime control_time = -1000.0;
  realtime address_time = -1000.0;
  realtime data_time = -1000.0;
  bit      edge_command = 0;
  bit      edge_write = 0;

  always @(cke, cs_n, ras_n, cas_n, we_n) begin
    if (!power_up && $realtime - edge_time < T_IH)
      violation($sformatf("hold of CKE or a command pin, %.2f ns after the edge", $realtime - edge_time));
    control_time = $realtime;
  end

  always @(ba, a, dqm) begin
    if (!power_up && edge_command && $realtime - edge_time < T_IH)
      violation($sformatf("hold of the address or byte masks, %.2f ns after the edge", $realtime - edge_time));
    address_time = $realtime;
  end

  always @(dq_in, dq_in_driven) begin
    if (!power_up && edge_write && $realtime - edge_time < T_IH)
      violation($sformatf("hold of write data, %.2f ns after the edge", $realtime - edge_time));
    data_time = $realtime;
  end

  // Both drivers on DQ at once, anywhere in the cycle.
  wire contention = dq_out_driven && dq_in_driven;

  always @(posedge contention) begin
    if (!power_up) violation("data bus driven from both sides");
  end

  // ------------------------------------------------------------------
  // read data on the pins

  // A READ taken at edge n drives DQ from tLZ after edge n + CL - 1, the word
  // is valid from tAC after that edge to tOH after edge n + CL, and DQ is
  // released tHZ after edge n + CL unless the next word follows.
  event        output_edge;
  bit          next_starts, next_ends;
  logic [31:0] next_word;
  int          output_epoch = 0;
  bit          output_busy = 0;
  longint      word_edge = -1000;

  always @(output_edge) begin : read_output
    bit starts, ends;
    logic [31:0] word;
    int epoch;
    starts = next_starts;
    ends = next_ends;
    word = next_word;
    epoch = output_epoch;
    output_busy = 1'b1;

    #(T_LZ);
    if (starts && epoch == output_epoch) begin
      dq_out_driven = 1'b1;
      if (!ends) dq_out = unknown(word);
    end

    #(T_OH - T_LZ);
    if (ends && epoch == output_epoch) begin
      dq_out_valid = 1'b0;
      dq_out = unknown(word);
    end

    if (starts) begin
      #(T_AC - T_OH);
      if (epoch == output_epoch) begin
        dq_out = word;
        dq_out_valid = 1'b1;
      end
    end else begin
      #(T_HZ - T_OH);
      if (epoch == output_epoch) dq_out_driven = 1'b0;
    end
    output_busy = 1'b0;
  end

  // ------------------------------------------------------------------
  // clock edge

  bit powered = 0;

  // CKE truth table. CKE registered high at the edge before enables this
  // edge. A command taken as CKE falls enters clock suspend, power-down or
  // self refresh, and the edges after it are ignored until CKE is registered
  // high again. The FPGA takes CKE low only in its power-up state (board
  // reset or PLL out of lock), so the part is then treated as after power-up
  // and must see the whole initialization again. Commands at those edges are
  // counted, and one taken at the falling edge must still be legal. The
  // model drives no data for a READ taken then.
  bit cke_previous = 1'b0;
  bit cke_low_allowed = 1'b1;
  int suspend_entry_commands = 0;
  int suspended_commands = 0;

  always @(posedge power_up) cke_low_allowed = 1'b1;

  function automatic void enter_power_up();
    init_step = 0;
    power_up_cycle = cycle;
    if (powered) generation++;
    refresh_late_reported = 0;
    reinit_required = 0;
    read_due.delete();
    read_word.delete();
    output_epoch++;
    dq_out_driven = 1'b0;
    dq_out_valid = 1'b0;
    word_edge = -1000;
    last_command = cycle;
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 0;
      precharge_at[bank] = -1000;
      activated_at[bank] = -1000;
      written_at[bank] = -1000;
    end
  endfunction

  // What the part makes of a command at the edge where CKE falls, asked
  // before the edge. PRECHARGE, REFRESH and LOAD MODE REGISTER are legal in
  // the initialization sequence, which command_problem does not know.
  function automatic string entry_problem();
    if (init_step inside {[1:3]} && {ras_n, cas_n, we_n} inside {3'b010, 3'b001, 3'b000}) return "";
    return command_problem({cs_n, ras_n, cas_n, we_n}, ba, a[10]);
  endfunction

  function automatic void low_cke_command(input bit entry, input string problem);
    if (entry) suspend_entry_commands++;
    else suspended_commands++;
    if (suspend_entry_commands + suspended_commands <= 20)
      $display("sdram_model cycle %0d at %0t: command %b bank %0d address %04x %s", cycle, $realtime,
               {cs_n, ras_n, cas_n, we_n}, ba, a,
               !entry ? string'("ignored, clock suspended")
               : {ras_n, cas_n, we_n} == 3'b001 ? string'("taken as CKE falls, self refresh entry")
               : string'("taken as CKE falls, clock suspend or power-down entry"));
    if (problem != "") violation({"command taken as CKE falls: ", problem});
  endfunction

  always @(posedge clk) begin
    bit    clock_enabled, command_pins, suspend;
    string problem;

    // CKE at this edge and the one before
    clock_enabled = cke_previous;
    cke_previous = cke;
    if (power_up) cke_low_allowed = 1'b1;
    suspend = cke_low_allowed && (!clock_enabled || !cke);
    if (cke && !power_up) cke_low_allowed = 1'b0;
    command_pins = !cs_n && {ras_n, cas_n, we_n} != 3'b111;
    problem = suspend && clock_enabled && command_pins ? entry_problem() : "";

    cycle++;
    edge_time = $realtime;
    edge_command = 0;
    edge_write = 0;

    if (!power_up && $realtime - control_time < T_IS)
      violation($sformatf("setup of CKE or a command pin, %.2f ns before the edge", $realtime - control_time));

    if (suspend) begin
      if (clock_enabled && command_pins) begin
        edge_command = 1;
        if (!power_up && $realtime - address_time < T_IS)
          violation($sformatf("setup of the address or byte masks, %.2f ns before the edge", $realtime - address_time));
      end
      if (command_pins && powered) low_cke_command(clock_enabled, problem);
      if (clock_enabled) enter_power_up();
      if (power_up) begin
        power_up_cycle = cycle;
        last_command = cycle;
      end
      in_controller_reset = controller_reset;
    end else begin
      powered = 1;

      if (!cke && init_step != 0) violation("CKE low; power-down and self refresh are not used");

      // A gap without refresh is reported at the next command, because a new
      // initialization sequence may end it, or once it is too long for one.
      if (init_step == 4 && cycle - last_refresh > REFRESH_INTERVAL && !refresh_late_reported
          && cycle - last_command > POWER_UP_CYCLES + REFRESH_INTERVAL) begin
        violation($sformatf("no refresh and no initialization for %0d cycles", cycle - last_refresh));
        refresh_late_reported = 1;
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (bank_open[bank] && cycle - activated_at[bank] > T_RAS_MAX && !ras_max_reported[bank]) begin
          violation($sformatf("bank %0d open longer than tRAS maximum", bank));
          ras_max_reported[bank] = 1;
        end
      end

      // Refresh is owed only up to the reset, and nothing that was written
      // before it may be read back.
      if (controller_reset && !in_controller_reset && init_step != 0) begin
        if (init_step == 4 && !refresh_late_reported && cycle - last_refresh > REFRESH_INTERVAL) begin
          violation($sformatf("no refresh for %0d cycles before the controller reset", cycle - last_refresh));
          refresh_late_reported = 1;
        end
        reinit_required = 1;
        generation++;
      end
      in_controller_reset = controller_reset;

      if (!cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
        edge_command = 1;
        if ($realtime - address_time < T_IS)
          violation($sformatf("setup of the address or byte masks, %.2f ns before the edge", $realtime - address_time));
        if (!cke) violation("command with CKE low");
        command();
        last_command = cycle;
      end

      // read data of this edge
      next_starts = read_due.size() != 0 && read_due[0] == cycle;
      next_ends = word_edge == cycle - 1;
      if (next_starts) begin
        next_word = read_word.pop_front();
        void'(read_due.pop_front());
        word_edge = cycle;
      end
      if (next_starts || next_ends) begin
        if (output_busy) $fatal(1, "sdram_model: clock period shorter than the pin timing");
        -> output_edge;
      end
    end
  end

  task automatic command();
    int bank = int'(ba);
    int address;
    bit restart;

    // Refresh may only be late when a new initialization sequence ends the
    // gap: PRECHARGE ALL after the power-up wait without a command, with the
    // refreshes in time up to the start of that wait.
    restart = init_step == 4 && {ras_n, cas_n, we_n} == 3'b010 && a[10]
              && cycle - last_command >= POWER_UP_CYCLES;
    if (in_controller_reset) violation("command while the controller is in reset");
    else if (reinit_required && init_step != 0 && !({ras_n, cas_n, we_n} == 3'b010 && a[10]))
      violation($sformatf("command %b before the re-initialization that the controller reset needs",
                          {ras_n, cas_n, we_n}));
    if (init_step == 4 && !refresh_late_reported && !reinit_required
        && (restart ? last_command - last_refresh > REFRESH_INTERVAL : cycle - last_refresh > REFRESH_INTERVAL)) begin
      violation($sformatf("no refresh for %0d cycles", (restart ? last_command : cycle) - last_refresh));
      refresh_late_reported = 1;
    end

    case ({ras_n, cas_n, we_n})
      // activate
      3'b011: begin
        if (init_step != 4) violation("activate before initialization");
        if (bank_open[bank]) violation($sformatf("activate to open bank %0d", bank));
        if (cycle < precharge_at[bank] + T_RP) violation($sformatf("tRP (or tWR and tRP after auto-precharge) on bank %0d", bank));
        if (cycle - activated_at[bank] < T_RC) violation($sformatf("tRC on bank %0d", bank));
        if (cycle - last_activate < T_RRD) violation("tRRD");
        if (cycle - last_refresh < T_RFC) violation("tRFC before activate");
        if (cycle - last_mode < T_MRD) violation("tMRD before activate");
        if (a[12]) violation("row address above 4,095");
        bank_open[bank] = 1;
        ras_max_reported[bank] = 0;
        bank_row[bank] = int'(a[11:0]);
        activated_at[bank] = cycle;
        last_activate = cycle;
        activates++;
      end

      // read and write, burst length 1, A10 for auto-precharge
      3'b101, 3'b100: begin
        if (init_step != 4) violation("column command before initialization");
        if (!bank_open[bank]) begin
          violation($sformatf("column command to closed bank %0d", bank));
        end else begin
          if (cycle - activated_at[bank] < T_RCD) violation($sformatf("tRCD on bank %0d", bank));
          if (a[12:11] != 2'b00 || a[9] != 1'b0) violation("column address above 511");
          address = (bank_row[bank] << 11) | (bank << 9) | int'(a[8:0]);
          if (!we_n) begin
            edge_write = 1;
            if (cycle - last_read < CAS_LATENCY + 2) violation("read-to-write turnaround under CL + 2 cycles");
            if (!dq_in_driven) violation("write without data driven");
            if ($realtime - data_time < T_IS)
              violation($sformatf("setup of write data, %.2f ns before the edge", $realtime - data_time));
            if (dqm != 4'h0) violation("write with byte mask; the controller writes whole words");
            memory[address] = dq_in;
            written[address] = generation;
            written_at[bank] = cycle;
            writes++;
          end else begin
            if (written[address] != generation) unwritten_reads++;
            read_due.push_back(cycle + CAS_LATENCY - 1);
            read_word.push_back(written[address] == generation ? memory[address]
                                : {16'hdead, 16'(address)});
            last_read = cycle;
            reads++;
          end
          if (a[10]) close_bank(bank, !we_n ? cycle + T_WR : cycle + 1);
        end
      end

      // precharge, one bank or all
      3'b010: begin
        if (init_step == 0) begin
          if (cycle - power_up_cycle < POWER_UP_CYCLES) violation("precharge before the power-up wait");
          if (!a[10]) violation("first command is not precharge all");
          init_step = 1;
          initializations++;
          reinit_required = 0;
        end else if (restart || (reinit_required && a[10])) begin
          init_step = 1;
          initializations++;
          if (reinit_required) reinitializations++;
          reinit_required = 0;
        end
        for (int each = 0; each < 4; each++) begin
          if ((a[10] || each == bank) && bank_open[each]) begin
            if (cycle - written_at[each] < T_WR) violation($sformatf("tWR on bank %0d", each));
            close_bank(each, cycle);
          end
        end
      end

      // auto refresh
      3'b001: begin
        if (init_step == 0) violation("refresh before precharge all");
        if (!all_idle()) violation("refresh with a bank open or precharging");
        if (cycle - last_refresh < T_RFC) violation("tRFC between refreshes");
        if (init_step == 4) begin
          if (cycle - last_refresh > longest_refresh_gap) longest_refresh_gap = cycle - last_refresh;
          refreshes++;
        end else if (init_step == 1 || init_step == 2) begin
          init_step++;
        end
        last_refresh = cycle;
        refresh_late_reported = 0;
      end

      // mode register
      3'b000: begin
        if (init_step != 3 && init_step != 4) violation("mode register set before two refreshes");
        if (!all_idle()) violation("mode register set with a bank open");
        if (cycle - last_refresh < T_RFC) violation("tRFC before mode register set");
        if (ba != 2'b00 || a != 13'(CAS_LATENCY << 4)) violation($sformatf("mode %h is not CL%0d, burst length 1", a, CAS_LATENCY));
        init_step = 4;
        last_mode = cycle;
      end

      default: violation("burst terminate is not used");
    endcase
    if (init_step == 0 && cycle - power_up_cycle < POWER_UP_CYCLES) violation("command during the power-up wait");
  endtask

  // ------------------------------------------------------------------
  // legality of a command at the next edge

  // What the bank state table and the bank timing say of a command if the
  // part took it at the next edge, or an empty string. Nothing is changed, so
  // a testbench can ask about commands that never reach the pins. Burst
  // terminate, byte masks and write data are left out, because the part
  // accepts them in any bank state.
  function automatic string command_problem(input logic [3:0] pins, input logic [1:0] ba_pins,
                                            input logic a10_pin);
    longint next;
    int     bank;
    next = cycle + 1;
    bank = int'(ba_pins);
    if (pins[3] || pins[2:0] == 3'b111 || pins[2:0] == 3'b110) return "";
    if (init_step != 4) return "command before initialization";
    case (pins[2:0])
      3'b011: begin
        if (bank_open[bank]) return $sformatf("activate to open bank %0d", bank);
        if (next < precharge_at[bank] + T_RP) return $sformatf("tRP on bank %0d", bank);
        if (next - activated_at[bank] < T_RC) return $sformatf("tRC on bank %0d", bank);
        if (next - last_activate < T_RRD) return "tRRD";
        if (next - last_refresh < T_RFC) return "tRFC before activate";
      end
      3'b101, 3'b100: begin
        if (!bank_open[bank])
          return $sformatf("%s to closed bank %0d", pins[0] ? string'("read") : string'("write"), bank);
        if (next - activated_at[bank] < T_RCD) return $sformatf("tRCD on bank %0d", bank);
        if (!pins[0] && next - last_read < CAS_LATENCY + 2) return "read-to-write turnaround";
      end
      3'b010: begin
        for (int each = 0; each < 4; each++)
          if ((a10_pin || each == bank) && bank_open[each]) begin
            if (next - activated_at[each] < T_RAS) return $sformatf("tRAS on bank %0d", each);
            if (next - written_at[each] < T_WR) return $sformatf("tWR on bank %0d", each);
          end
      end
      3'b001: begin
        for (int each = 0; each < 4; each++)
          if (bank_open[each] || next < precharge_at[each] + T_RP)
            return $sformatf("refresh with bank %0d open or precharging", each);
        if (next - last_refresh < T_RFC) return "tRFC between refreshes";
      end
      default: begin
        for (int each = 0; each < 4; each++)
          if (bank_open[each] || next < precharge_at[each] + T_RP)
            return $sformatf("mode register set with bank %0d open or precharging", each);
      end
    endcase
    return "";
  endfunction

endmodule

// Transport delay of one board trace for the SDRAM lines. An intra-assignment
// delay (q <= #d x) takes the value at the end of the delay in Verilator, so
// every change is queued with its own due time instead.
module board_delay #(
  parameter int WIDTH = 1
) (
  input  int               delay_ps,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  realtime          due [$];
  logic [WIDTH-1:0] value [$];
  event             pushed;

  initial q = '0;

  always @(d) begin
    due.push_back($realtime + delay_ps / 1000.0);
    value.push_back(d);
    -> pushed;
  end

  initial forever begin
    if (due.size() == 0) @(pushed);
    #(due[0] - $realtime);
    q = value.pop_front();
    void'(due.pop_front());
  end

endmodule
