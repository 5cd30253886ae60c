// Event crossing: a toggle in the source clock, lw_sync_cell and an edge
// detector in the destination clock. Events must be at least three destination
// cycles apart. The source reset clears the toggle, so the destination ignores
// the level while it sees the source in reset and for four cycles after its
// own reset, which keeps either reset from making an event.
module lws_toggle_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,

  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_event
);

  logic toggle;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) toggle <= 1'b0;
    else if (source_event) toggle <= !toggle;
  end

  logic toggle_synced;
  logic source_running;

  lw_sync_cell #(.WIDTH(1)) u_toggle_sync (
    .clk(destination_clk), .rst_n(destination_rst_n), .d(toggle), .q(toggle_synced));
  lw_sync_cell #(.WIDTH(1)) u_source_reset_sync (
    .clk(destination_clk), .rst_n(destination_rst_n), .d(source_rst_n), .q(source_running));

  // One stage more on the toggle than on the reset level, so the reset is
  // always seen no later than the edge that it causes.
  logic       level;
  logic       level_previous;
  logic [3:0] settled;
  logic       enabled;

  assign enabled = source_running && settled[3];

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      level <= 1'b0;
      level_previous <= 1'b0;
      settled <= '0;
    end else begin
      level <= toggle_synced;
      level_previous <= level;
      settled <= {settled[2:0], 1'b1};
    end
  end

  assign destination_event = enabled && (level != level_previous);

endmodule
