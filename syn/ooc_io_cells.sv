// Fabric stand-ins for the ECP5 I/O-cell primitives in out-of-context runs

// An out-of-context design has no pads, and nextpnr refuses a DELAYG that
// does not sit on one. The delay becomes a wire and the I/O registers become
// fabric flops, which is what the unit's own timing needs.
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (input A, output Z);
  assign Z = A;
endmodule

module IFS1P3BX (input PD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX (input PD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule
