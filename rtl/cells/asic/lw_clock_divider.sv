// Clock divider, simulation model
//
// The divided clock is the parent clock with all but every RATIO-th pulse
// swallowed by a latch-based gate. A flop-generated clock would rise one delta
// after the parent edge in simulation and sample data that the same edge has
// already updated. The phase output is computed exactly as in the FPGA
// mapping, so boundary logic behaves the same in both.
module lw_clock_divider #(
  parameter int RATIO = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div,
  output logic clk_en,
  output logic phase
);

  localparam int CountWidth = (RATIO > 1) ? $clog2(RATIO) : 1;

  logic [CountWidth-1:0] count;
  logic                  phase_latched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else if (count == CountWidth'(RATIO - 1)) count <= '0;
    else count <= count + 1'b1;
  end

  assign phase = (count == CountWidth'(RATIO - 1));

  always_latch begin
    if (!clk) phase_latched = phase;
  end

  assign clk_div = clk & phase_latched;
  assign clk_en = 1'b1;

endmodule
