// Reset of one clock domain. A source marked in SYNC_ASSERT passes a two-flop
// synchronizer first and asserts the reset at a clock edge, every other
// source asserts it at once. Release goes through a synchronizer in the
// domain's own clock and is held 16 cycles after the last source goes away.
module lws_reset_sync #(
  parameter int SOURCES = 1,
  parameter logic [SOURCES-1:0] SYNC_ASSERT = '0
) (
  input  logic               clk,
  input  logic [SOURCES-1:0] source_n,
  output logic               rst_n
);

  logic       source_all_n, async_all_n, released, sync_clear_n;
  logic [4:0] hold;

  assign source_all_n = &source_n;

  // synchronous assertion, cleared by the asynchronous sources
  if (SYNC_ASSERT != '0) begin : gen_assert_sync
    assign async_all_n = &(source_n | SYNC_ASSERT);

    lw_sync_cell #(.WIDTH(1)) assert_sync (
      .clk   (clk),
      .rst_n (async_all_n),
      .d     (source_all_n),
      .q     (sync_clear_n)
    );
  end else begin : gen_async_only
    assign async_all_n = source_all_n;
    assign sync_clear_n = 1'b1;
  end

  lw_sync_cell #(.WIDTH(1)) release_sync (
    .clk   (clk),
    .rst_n (async_all_n),
    .d     (1'b1),
    .q     (released)
  );

  always_ff @(posedge clk or negedge async_all_n) begin
    if (!async_all_n) begin
      hold <= '0;
      rst_n <= 1'b0;
    end else if (!sync_clear_n) begin
      hold <= '0;
      rst_n <= 1'b0;
    end else if (released && !hold[4]) begin
      hold <= hold + 5'd1;
    end else if (hold[4]) begin
      rst_n <= 1'b1;
    end
  end

endmodule
