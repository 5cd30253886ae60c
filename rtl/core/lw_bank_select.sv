// Registered 64-to-1 bank select in two 8-to-1 stages
module lw_bank_select #(
  parameter int WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  clk_en,
  input  logic [5:0]            select,
  input  logic [64*WIDTH-1:0]   data,
  output logic [WIDTH-1:0]      selected
);

  logic [WIDTH-1:0] group_data [8];
  logic [2:0]       group_select;

  // within each group of eight banks
  for (genvar g = 0; g < 8; g++) begin : gen_group
    always_ff @(posedge clk) begin
      if (clk_en) group_data[g] <= data[(8 * g + int'(select[2:0])) * WIDTH +: WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) group_select <= select[5:3];
  end

  // across groups
  always_ff @(posedge clk) begin
    if (clk_en) selected <= group_data[group_select];
  end

endmodule
