// Input register in the I/O cell
module lws_io_in_reg #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (RESET_VALUE[i]) begin : preset
      IFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(pad[i]), .Q(q[i]));
    end else begin : clear
      IFS1P3DX register (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(pad[i]), .Q(q[i]));
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= RESET_VALUE;
    else q <= pad;
  end
`endif

endmodule
