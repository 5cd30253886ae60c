// Reset of one clock domain: asserted at once by any source, released through
// a synchronizer in the domain's own clock and held 16 cycles after that
module lws_reset_sync #(
  parameter int SOURCES = 1
) (
  input  logic               clk,
  input  logic [SOURCES-1:0] source_n,
  output logic               rst_n
);

  logic       source_all_n, released;
  logic [4:0] hold;

  assign source_all_n = &source_n;

  lw_sync_cell #(.WIDTH(1)) release_sync (
    .clk   (clk),
    .rst_n (source_all_n),
    .d     (1'b1),
    .q     (released)
  );

  always_ff @(posedge clk or negedge source_all_n) begin
    if (!source_all_n) begin
      hold <= '0;
      rst_n <= 1'b0;
    end else if (released && !hold[4]) begin
      hold <= hold + 5'd1;
    end else if (hold[4]) begin
      rst_n <= 1'b1;
    end
  end

endmodule
