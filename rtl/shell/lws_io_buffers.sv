// Bidirectional pad buffers with one release line per pad, for logic that
// keeps its own pad registers
module lws_io_buffers #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] out_data,
  input  logic [WIDTH-1:0] out_release,
  output logic [WIDTH-1:0] in_data,

  inout  wire  [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] pad_release;

  assign pad_release = out_release;

`ifdef SYNTHESIS
  for (genvar i = 0; i < WIDTH; i++) begin : buffers
    BB buffer (.I(out_data[i]), .T(pad_release[i]), .O(in_data[i]), .B(pad[i]));
  end
`else
  for (genvar i = 0; i < WIDTH; i++) begin : buffers
    assign pad[i] = pad_release[i] ? 1'bz : out_data[i];
  end
  assign in_data = pad;
`endif

endmodule
