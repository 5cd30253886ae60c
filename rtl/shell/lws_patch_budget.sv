// Bus-cycle credit of the patch port. The credit gains RATE/16 of a cycle in
// every cycle. A patch visit may start only when the credit covers its words
// plus OVERHEAD, and each of its commands then spends its words (the first
// also OVERHEAD) and reserves as many cycles. Every busy cycle outside a
// reservation is taken from the credit too, so the busy cycles of any
// interval stay within RATE/16 of it plus a fixed excess.
module lws_patch_budget #(
  parameter int RATE = 11,
  parameter int DEPTH = 320,
  parameter int OVERHEAD = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               busy,
  input  logic               command_taken,
  input  logic [6:0]         command_words,
  input  logic               visit_start,
  output logic signed [12:0] room
);

  // Balance in sixteenths of a cycle, kept OVERHEAD cycles below the credit
  // so that its upper bits are the room for a visit's words.
  localparam int Width = 18;
  localparam logic signed [Width-1:0] CeilingBalance = Width'(16 * (DEPTH - OVERHEAD));

  logic signed [Width-1:0] balance;
  logic signed [Width-1:0] change;
  logic [9:0]              reserved;
  logic                    reserved_any;
  logic                    taken_q, taken_qq;
  logic [9:0]              cycles_q;
  logic signed [Width-1:0] ceiling_sum;
  logic                    below_ceiling;

  assign reserved_any = reserved != '0;

  // grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      taken_qq <= 1'b0;
      cycles_q <= '0;
    end else begin
      taken_q <= command_taken;
      taken_qq <= taken_q;
      cycles_q <= command_taken ? 10'(command_words) + (visit_start ? 10'(OVERHEAD) : 10'd0) : 10'd0;
    end
  end

  // credit and reservation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change <= '0;
      balance <= -Width'(16 * OVERHEAD);
      reserved <= '0;
      ceiling_sum <= '0;
      below_ceiling <= 1'b0;
    end else begin
      change <= (below_ceiling ? Width'(RATE) : '0) - (busy && !reserved_any ? Width'(16) : '0)
                - $signed(Width'({cycles_q, 4'b0000}));
      balance <= balance + change;
      reserved <= reserved + cycles_q - 10'(reserved_any);
      ceiling_sum <= balance + $signed(Width'({reserved, 4'b0000}));
      below_ceiling <= ceiling_sum < CeilingBalance;
    end
  end

  // A charge reaches the balance three cycles after its grant. Until then no
  // visit may start, whatever the port does, so that it sees the charge.
  assign room = (taken_q || taken_qq) ? -13'sd1 : 13'(balance >>> 4);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (visit_start && (taken_q || taken_qq))
      $error("patch visit granted while the charge of the command before it is on its way");
  end
`endif

endmodule
