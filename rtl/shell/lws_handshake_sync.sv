// Multi-bit value crossing by four-phase request and acknowledge. The source
// keeps sending its current value, so the destination follows every change
// within two round trips and catches up by itself after either reset. The held
// word has no reset. It is loaded in every cycle with no request out, which
// includes every cycle of a source reset, so a word that the destination takes
// just as the source enters reset can mix the old value and the reset value.
// The next round trip brings the current value.
module lws_handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_valid,
  output logic             destination_update
);

  logic             request;
  logic             acknowledge;
  logic             request_seen;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  // source
  lw_sync_cell #(.WIDTH(1)) u_acknowledge_sync (
    .clk(source_clk), .rst_n(source_rst_n), .d(acknowledge), .q(acknowledge_seen));

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) request <= 1'b0;
    else if (!request && !acknowledge_seen) request <= 1'b1;
    else if (request && acknowledge_seen) request <= 1'b0;
  end

  always_ff @(posedge source_clk) begin
    if (!request && !acknowledge_seen) held_data <= source_data;
  end

  // destination
  lw_sync_cell #(.WIDTH(1)) u_request_sync (
    .clk(destination_clk), .rst_n(destination_rst_n), .d(request), .q(request_seen));

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_data <= '0;
      destination_valid <= 1'b0;
      destination_update <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      destination_update <= 1'b0;
      if (request_seen && !acknowledge) begin
        destination_data <= held_data;
        destination_valid <= 1'b1;
        destination_update <= 1'b1;
      end
    end
  end

endmodule
