// Clock gate mapped to a clock enable
module lw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated,
  output logic clk_en
);

  assign clk_gated = clk;
  assign clk_en = enable | test_enable;

endmodule
