// Clock divider mapped to a clock enable on the parent clock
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else if (count == CountWidth'(RATIO - 1)) count <= '0;
    else count <= count + 1'b1;
  end

  assign phase = (count == CountWidth'(RATIO - 1));
  assign clk_div = clk;
  assign clk_en = phase;

endmodule
