// Input register in the I/O cell, optionally behind the cell's input delay
module lws_io_in_reg #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               DELAY_TAPS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  // the delay line has a 7-bit setting
  if (DELAY_TAPS < 0 || DELAY_TAPS > 127) begin : delay_range
    $error("DELAY_TAPS must lie between 0 and 127");
  end

`ifdef SYNTHESIS
  logic [WIDTH-1:0] delayed;

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    if (DELAY_TAPS > 0) begin : delay
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) line (.A(pad[i]), .Z(delayed[i]));
    end else begin : direct
      assign delayed[i] = pad[i];
    end

    if (RESET_VALUE[i]) begin : preset
      (* keep *) IFS1P3BX register (.SCLK(clk), .SP(1'b1), .PD(!rst_n), .D(delayed[i]), .Q(q[i]));
    end else begin : clear
      (* keep *) IFS1P3DX register (.SCLK(clk), .SP(1'b1), .CD(!rst_n), .D(delayed[i]), .Q(q[i]));
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q <= RESET_VALUE;
    else q <= pad;
  end
`endif

endmodule
