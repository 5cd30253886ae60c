// Behavioral 8M x 32 SDR SDRAM with timing checks. Every timing figure is
`timescale 1ns / 1ps
// an assumed value for the part (CL3 at 133.33 MHz, counted in clock
// cycles) and must be checked against its data sheet. Each violation is
// reported with $error and counted in violations, which the testbench fails on.
module sdram_model #(
  parameter longint CAS_LATENCY = 3,
  parameter longint T_RCD = 3,
  parameter longint T_RP = 3,
  parameter longint T_RAS = 6,
  parameter longint T_RC = 9,
  parameter longint T_WR = 2,
  parameter longint T_RRD = 2,
  parameter longint T_MRD = 2,
  parameter longint T_RFC = 10,
  parameter longint REFRESH_INTERVAL = 2083,
  parameter longint POWER_UP_CYCLES = 13334,
  parameter int WORDS = 1 << 23
) (
  input  logic        clk,
  input  logic        power_up,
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
  output logic        dq_out_driven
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
  longint longest_refresh_gap = 0;
  int unwritten_reads = 0;

  // power-up sequence: 0 waiting, 1 precharged, 2 and 3 refreshed, 4 ready
  int init_step = 0;
  longint power_up_cycle = 0;
  bit refresh_late_reported = 0;

  bit     bank_open [4];
  int     bank_row [4];
  longint activated_at [4];
  longint precharge_at [4];
  longint written_at [4];
  longint last_activate = -1000;
  longint last_refresh = -1000;
  longint last_mode = -1000;
  longint last_read = -1000;

  longint read_due [$];
  logic [31:0] read_word [$];

  function automatic void violation(input string what);
    violations++;
    if (violations <= 20) $display("ERROR sdram_model cycle %0d: %s", cycle, what);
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

  bit powered = 0;

  always @(posedge clk) begin
    cycle++;
    dq_out_driven <= 1'b0;

    if (power_up) begin
      init_step = 0;
      power_up_cycle = cycle;
      if (powered) generation++;
      powered = 0;
      refresh_late_reported = 0;
      read_due.delete();
      read_word.delete();
      for (int bank = 0; bank < 4; bank++) begin
        bank_open[bank] = 0;
        precharge_at[bank] = -1000;
        activated_at[bank] = -1000;
        written_at[bank] = -1000;
      end
    end else begin
      powered = 1;

      // read data, CL cycles after the command
      if (read_due.size() != 0 && read_due[0] == cycle) begin
        dq_out <= read_word.pop_front();
        dq_out_driven <= 1'b1;
        void'(read_due.pop_front());
        if (dq_in_driven) violation("data bus driven from both sides");
      end

      if (!cke && init_step != 0) violation("CKE low; power-down and self refresh are not used");

      // refresh deadline, also with no command on the bus
      if (init_step == 4 && cycle - last_refresh > REFRESH_INTERVAL && !refresh_late_reported) begin
        violation($sformatf("no refresh for %0d cycles", cycle - last_refresh));
        refresh_late_reported = 1;
      end

      if (!cs_n) command();
    end
  end

  task automatic command();
    int bank = int'(ba);
    int address;
    case ({ras_n, cas_n, we_n})
      3'b111: ;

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
            if (cycle - last_read < CAS_LATENCY + 2) violation("read-to-write turnaround under CL + 2 cycles");
            if (!dq_in_driven) violation("write without data driven");
            if (dqm != 4'h0) violation("write with byte mask; the controller writes whole words");
            memory[address] = dq_in;
            written[address] = generation;
            written_at[bank] = cycle;
            writes++;
          end else begin
            if (written[address] != generation) unwritten_reads++;
            read_due.push_back(cycle + CAS_LATENCY);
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
    if (init_step != 4 && {ras_n, cas_n, we_n} != 3'b111 && cycle - power_up_cycle < POWER_UP_CYCLES) begin
      violation("command during the power-up wait");
    end
  endtask

endmodule
