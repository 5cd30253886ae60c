// Port and parameter declarations of the ECP5 primitives that the shell
// instantiates, so that the SystemVerilog front end can elaborate them. The
// synthesis library supplies their function.
(* blackbox *)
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
  parameter int    CLKOS3_DIV = 8,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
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
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module IFS1P3BX (input PD, D, SP, SCLK, output Q);
endmodule

(* blackbox *)
module IFS1P3DX (input CD, D, SP, SCLK, output Q);
endmodule

(* blackbox *)
module OFS1P3BX (input PD, D, SP, SCLK, output Q);
endmodule

(* blackbox *)
module OFS1P3DX (input CD, D, SP, SCLK, output Q);
endmodule

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (input A, output Z);
endmodule

(* blackbox *)
module ODDRX1F (input SCLK, RST, D0, D1, output Q);
endmodule

(* blackbox *)
module BB (input I, T, output O, inout B);
endmodule
