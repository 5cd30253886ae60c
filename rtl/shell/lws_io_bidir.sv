// Bidirectional pads with optional output, enable and input registers. An
// ECP5 I/O cell has one clock for all its registers, so only the input
// register is placed in the cell, where the read-capture phase is budgeted,
// and the output and enable registers are fabric flops next to the pad. The
// enable register holds the pad released while its reset is asserted.
module lws_io_bidir #(
  parameter int WIDTH = 1,
  parameter bit REGISTERED = 1'b1
) (
  input  logic             out_clk,
  input  logic             out_rst_n,
  input  logic [WIDTH-1:0] out_data,
  input  logic             out_enable,

  input  logic             in_clk,
  input  logic             in_rst_n,
  output logic [WIDTH-1:0] in_data,

  inout  wire  [WIDTH-1:0] pad
);

  logic [WIDTH-1:0] pad_out, pad_release, pad_in;

  if (REGISTERED) begin : registers
    // one enable flop per pad, so that each fans out to a single buffer
    always_ff @(posedge out_clk or negedge out_rst_n) begin
      if (!out_rst_n) begin
        pad_out <= '0;
        pad_release <= '1;
      end else begin
        pad_out <= out_data;
        pad_release <= {WIDTH{!out_enable}};
      end
    end

    lws_io_in_reg #(.WIDTH(WIDTH)) input_register (
      .clk(in_clk), .rst_n(in_rst_n), .pad(pad_in), .q(in_data));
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
