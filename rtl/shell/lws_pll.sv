// System PLL: 25 MHz in, clk_core 50 MHz, clk_mem 133.33 MHz and clk_sdram,
// the SDRAM clock, 157.5 degrees after clk_mem. The simulation model derives
// them from the measured oscillator period, so a testbench that drifts the
// oscillator drifts every PLL clock with it.
module lws_pll (
  input  logic osc_clk,
  output logic clk_core,
  output logic clk_mem,
  output logic clk_sdram,
  output logic locked
);

`ifdef SYNTHESIS
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "50", FREQUENCY_PIN_CLKOS = "133.333333",
     FREQUENCY_PIN_CLKOS3 = "133.333333", ICP_CURRENT = "12",
     LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(2),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(16),
    .CLKOP_CPHASE(15),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(6),
    .CLKOS3_CPHASE(7),
    .CLKOS3_FPHASE(5),
    .PLLRST_ENA("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) pll (
    .CLKI(osc_clk),
    .CLKFB(clk_core),
    .CLKOP(clk_core),
    .CLKOS(clk_mem),
    .CLKOS2(),
    .CLKOS3(clk_sdram),
    .LOCK(locked),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB(),
    .RST(1'b0),
    .STDBY(1'b0),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0)
  );
`else
  // Oscillator period in ps, measured edge to edge. Lock follows 16 periods
  // within 100 ps of each other, and is lost when the oscillator stops. The
  // outputs are timed from the last period that was within 100 ps of the one
  // before, so the first edge after a stop does not stretch them. Every
  // output then stops at the end of its period and restarts at lock, with
  // the phases it has after power-up.
  realtime osc_period = 40000.0;
  realtime stable_period = 40000.0;
  realtime last_edge = 0.0;
  int      stable_edges = 0;
  bit      running = 1'b0;

  initial begin
    locked = 1'b0;
    clk_core = 1'b0;
    clk_mem = 1'b0;
    clk_sdram = 1'b0;
  end

  always @(posedge osc_clk) begin
    realtime period;
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (period > osc_period - 100.0 && period < osc_period + 100.0) begin
      if (stable_edges < 16) stable_edges++;
      stable_period = period;
    end else begin
      stable_edges = 0;
    end
    osc_period = period;
    running = stable_edges == 16;
    locked = running;
  end

  // VCO = 32 × oscillator. clk_core divides it by 16, the memory clocks by 6,
  // and clk_sdram rises 2.625 VCO periods after clk_mem.
  initial forever begin
    wait (running);
    clk_core = 1'b1;
    #(stable_period / 4.0);
    clk_core = 1'b0;
    #(stable_period / 4.0);
  end

  initial forever begin
    wait (running);
    clk_mem = 1'b1;
    #(stable_period * 3.0 / 32.0);
    clk_mem = 1'b0;
    #(stable_period * 3.0 / 32.0);
  end

  // Each clk_sdram pulse starts from a clk_mem rise, so it keeps its phase
  // when clk_mem starts again after a relock.
  initial forever begin
    @(posedge clk_mem);
    #(stable_period * 2.625 / 32.0);
    clk_sdram = 1'b1;
    #(stable_period * 3.0 / 32.0);
    clk_sdram = 1'b0;
  end
`endif

endmodule
