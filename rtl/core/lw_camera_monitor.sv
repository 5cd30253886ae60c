// Pixel-clock monitor of one camera
`default_nettype none

module lw_camera_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic present,
  output logic lost
);

  localparam logic [6:0] LossCycles = 7'd64;

  logic       toggle_seen, toggle_edge;
  logic [6:0] silent;
  logic [2:0] edges;

  assign toggle_edge = toggle != toggle_seen;

  // A camera is taken as present from reset. It is lost after 64 cycles
  // without a toggle edge and present again after four edges, each within
  // 64 cycles of the one before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      silent <= '0;
      edges <= '0;
      present <= 1'b1;
      lost <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      lost <= 1'b0;

      if (toggle_edge) silent <= '0;
      else if (silent != LossCycles) silent <= silent + 7'd1;

      if (present) begin
        edges <= '0;
        if (!toggle_edge && silent == LossCycles - 7'd1) begin
          present <= 1'b0;
          lost <= 1'b1;
        end
      end else if (toggle_edge) begin
        if (silent == LossCycles || edges == '0) edges <= 3'd1;
        else edges <= edges + 3'd1;
        if (silent != LossCycles && edges == 3'd3) present <= 1'b1;
      end
    end
  end

endmodule

`default_nettype wire
