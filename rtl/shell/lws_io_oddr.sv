// Output DDR cell, d0 after the rising edge and d1 after the falling edge
module lws_io_oddr (
  input  logic clk,
  input  logic rst_n,
  input  logic d0,
  input  logic d1,
  output logic pad
);

`ifdef SYNTHESIS
  ODDRX1F ddr (.SCLK(clk), .RST(!rst_n), .D0(d0), .D1(d1), .Q(pad));
`else
  logic rise, fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= d0;
      fall <= d1;
    end
  end

  assign pad = clk ? rise : fall;
`endif

endmodule
