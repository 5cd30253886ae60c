// ECP5 primitives that the synthesis library has only as black boxes
`timescale 1ps / 1ps

// The library model of the I/O buffer compares T with Z, which Verilator
// takes for a tristate port and rejects. This file is read before the
// library, and Verilator keeps the first of two modules with one name.
module TRELLIS_IO #(
  parameter string DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// PLL with feedback from CLKOP. The output periods follow the measured CLKI
// period, and lock comes after 16 CLKI periods that agree within 100 ps.
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD"
) (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  realtime input_period = 40000.0;
  realtime last_edge = 0.0;
  int      stable_edges = 0;
  bit      running = 1'b0;
  realtime vco_period;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only CLKOP feedback is modelled");
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB} = '0;
  end

  always @(posedge CLKI) begin
    realtime period;
    period = $realtime - last_edge;
    last_edge = $realtime;
    if (period > input_period - 100.0 && period < input_period + 100.0) begin
      if (stable_edges < 16) stable_edges++;
    end else begin
      stable_edges = 0;
    end
    input_period = period;
    running = stable_edges == 16;
    LOCK = running;
  end

  assign vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  // Each CPHASE step past DIV - 1 delays an output by one VCO period, each
  // FPHASE step by an eighth of one.
  function automatic realtime delay(input int divide, input int cphase, input int fphase);
    return vco_period * ((cphase - (divide - 1)) + fphase / 8.0);
  endfunction

  initial if (CLKOP_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
    forever begin
      CLKOP = 1'b1;
      #(vco_period * CLKOP_DIV / 2.0);
      CLKOP = 1'b0;
      #(vco_period * CLKOP_DIV / 2.0);
    end
  end

  initial if (CLKOS_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
    forever begin
      CLKOS = 1'b1;
      #(vco_period * CLKOS_DIV / 2.0);
      CLKOS = 1'b0;
      #(vco_period * CLKOS_DIV / 2.0);
    end
  end

  initial if (CLKOS2_ENABLE == "ENABLED") begin
    wait (running);
    #(delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
    forever begin
      CLKOS2 = 1'b1;
      #(vco_period * CLKOS2_DIV / 2.0);
      CLKOS2 = 1'b0;
      #(vco_period * CLKOS2_DIV / 2.0);
    end
  end

endmodule

// Output DDR register: D0 shown while SCLK is high, D1 while it is low
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  SCLK, RST, D0, D1,
  output Q
);

  logic rise, fall;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end
  end

  assign Q = SCLK ? rise : fall;

endmodule

// 18 x 18 multiplier, combinational mode only
module MULT18X18D #(
  parameter string REG_INPUTA_CLK = "NONE",
  parameter string REG_INPUTA_CE = "CE0",
  parameter string REG_INPUTA_RST = "RST0",
  parameter string REG_INPUTB_CLK = "NONE",
  parameter string REG_INPUTB_CE = "CE0",
  parameter string REG_INPUTB_RST = "RST0",
  parameter string REG_INPUTC_CLK = "NONE",
  parameter string REG_INPUTC_CE = "CE0",
  parameter string REG_INPUTC_RST = "RST0",
  parameter string REG_PIPELINE_CLK = "NONE",
  parameter string REG_PIPELINE_CE = "CE0",
  parameter string REG_PIPELINE_RST = "RST0",
  parameter string REG_OUTPUT_CLK = "NONE",
  parameter string REG_OUTPUT_CE = "CE0",
  parameter string REG_OUTPUT_RST = "RST0",
  parameter string CLK0_DIV = "ENABLED",
  parameter string CLK1_DIV = "ENABLED",
  parameter string CLK2_DIV = "ENABLED",
  parameter string CLK3_DIV = "ENABLED",
  parameter string HIGHSPEED_CLK = "NONE",
  parameter string GSR = "ENABLED",
  parameter string CAS_MATCH_REG = "FALSE",
  parameter string SOURCEB_MODE = "B_SHIFT",
  parameter string MULT_BYPASS = "DISABLED",
  parameter string RESETMODE = "SYNC"
) (
  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0,
  input RST3, RST2, RST1, RST0,
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
  input SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
  input SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  initial begin
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
        || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
      $fatal(1, "MULT18X18D model: registered modes are not modelled");
  end

  logic [17:0] a, b;
  logic [35:0] product;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign product = $signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b});
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
  assign SIGNEDP = SIGNEDA | SIGNEDB;

endmodule
