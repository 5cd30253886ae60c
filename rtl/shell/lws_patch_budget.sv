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
  input  logic              clk,
  input  logic              rst_n,
  input  logic              busy,
  input  logic              command_taken,
  input  logic [6:0]        command_words,
  input  logic              visit_start,
  output logic signed [12:0] room
);

  // credit in sixteenths of a cycle
  localparam int Width = 18;
  localparam logic signed [Width-1:0] Ceiling = Width'(16 * DEPTH);

  logic signed [Width-1:0] credit, credit_kept, credit_spent;
  logic [9:0]              reserved, reserved_kept, reserved_spent;
  logic signed [Width-1:0] command_cost;
  logic [9:0]              command_cycles;
  logic signed [12:0]      room_kept, room_spent;
  logic                    below_ceiling;

  assign command_cycles = 10'(command_words) + (visit_start ? 10'(OVERHEAD) : 10'd0);
  assign command_cost = $signed(Width'({command_cycles, 4'b0000}));

  // The ceiling counts the reservation as credit, so a visit that finishes
  // early cannot leave more than DEPTH cycles to spend.
  assign below_ceiling = credit + $signed(Width'({reserved, 4'b0000})) < Ceiling;

  // Both outcomes are formed from registers and the grant only selects one,
  // so the budget adds a multiplexer to the grant path and nothing more.
  always_comb begin
    credit_kept = credit;
    if (below_ceiling) credit_kept = credit_kept + Width'(RATE);
    if (busy && reserved == '0) credit_kept = credit_kept - Width'(16);
    credit_spent = credit_kept - command_cost;

    reserved_kept = reserved - 10'(reserved != '0);
    reserved_spent = reserved_kept + command_cycles;

    room_kept = 13'(credit_kept >>> 4) - 13'(OVERHEAD);
    room_spent = 13'(credit_spent >>> 4) - 13'(OVERHEAD);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      reserved <= '0;
      room <= -13'sd1;
    end else begin
      credit <= command_taken ? credit_spent : credit_kept;
      reserved <= command_taken ? reserved_spent : reserved_kept;
      room <= command_taken ? room_spent : room_kept;
    end
  end

endmodule
