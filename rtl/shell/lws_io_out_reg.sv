// Output register in the I/O cell
module lws_io_out_reg #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
  // The keep attribute stops synthesis from merging a register with an equal
  // one, such as a fabric copy that the logic reads back.
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (RESET_VALUE[i]) begin : preset
      (* keep *) OFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(d[i]), .Q(pad[i]));
    end else begin : clear
      (* keep *) OFS1P3DX register (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(d[i]), .Q(pad[i]));
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pad <= RESET_VALUE;
    else pad <= d;
  end
`endif

endmodule
