// Bidirectional pads, optionally with output, enable and input registers in
// the I/O cells. An ECP5 I/O cell has one clock and one set/reset line for its
// three registers, so all three take clk and none of them has a reset. Each
// pad has its own enable register, because the packer puts a register into an
// I/O cell only when it drives that one pad and nothing else.
module lws_io_bidir #(
  parameter int WIDTH = 1,
  parameter bit REGISTERED = 1'b1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] out_data,
  input  logic             out_enable,
  output logic [WIDTH-1:0] in_data,

  inout  wire  [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] pad_out, pad_release, pad_in;

  if (REGISTERED) begin : registers
`ifdef SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : bits
      (* keep *) OFS1P3DX out_register (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(out_data[i]), .Q(pad_out[i]));
      (* keep *) OFS1P3BX release_register (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(!out_enable), .Q(pad_release[i]));
      (* keep *) IFS1P3DX in_register (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad_in[i]), .Q(in_data[i]));
    end
`else
    always_ff @(posedge clk) begin
      pad_out <= out_data;
      pad_release <= {WIDTH{!out_enable}};
      in_data <= pad_in;
    end
`endif
  end else begin : direct
    assign pad_out = out_data;
    assign pad_release = {WIDTH{!out_enable}};
    assign in_data = pad_in;
  end

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : buffers
    BB buffer (.I(pad_out[i]), .T(pad_release[i]), .O(pad_in[i]), .B(pad[i]));
  end
`else
  for (genvar i = 0; i < WIDTH; i++) begin : buffers
    assign pad[i] = pad_release[i] ? 1'bz : pad_out[i];
  end
  assign pad_in = pad;
`endif

endmodule
