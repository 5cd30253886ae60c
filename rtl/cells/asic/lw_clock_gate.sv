// Integrated clock gate, simulation model
module lw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated,
  output logic clk_en
);

  logic enable_latched;

  // latch transparent while clk is low
  always_latch begin
    if (!clk) enable_latched = enable | test_enable;
  end

  assign clk_gated = clk & enable_latched;
  assign clk_en = 1'b1;

endmodule
