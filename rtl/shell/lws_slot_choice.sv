// Writer slot choice for one camera: a free slot first, then a complete frame
// that is no longer the newest, and the newest complete frame only when
// nothing else is unlocked. A locked slot is never chosen, and ties go to the
// lowest slot number. The order of the three slots is registered, and only
// the lock bits of the current cycle pick from it, so a lock shown in the
// cycle of the choice is always seen while the order is a cycle old.
module lws_slot_choice (
  input  logic       clk,
  input  logic       rst_n,

  // slot state, ordered a cycle later
  input  logic [2:0] slot_complete,
  input  logic       newest_valid,
  input  logic [1:0] newest_slot,

  // choice
  input  logic [2:0] slot_locked,
  input  logic       choice_used,
  output logic       choice_valid,
  output logic [1:0] choice_slot,
  output logic [2:0] choice_onehot
);

  logic [1:0] rank [3];
  logic [2:0] ahead_next [3];
  logic [2:0] ahead [3];

  // rank and order, unlocked
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (!slot_complete[s]) rank[s] = 2'd0;
      else if (newest_valid && newest_slot == 2'(s)) rank[s] = 2'd2;
      else rank[s] = 2'd1;
    end

    for (int s = 0; s < 3; s++)
      for (int other = 0; other < 3; other++)
        ahead_next[s][other] = rank[other] < rank[s] || (rank[other] == rank[s] && other < s);
  end

  // After reset every slot is free and the order is the slot number.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead[0] <= 3'b000;
      ahead[1] <= 3'b001;
      ahead[2] <= 3'b011;
    end else begin
      for (int s = 0; s < 3; s++) ahead[s] <= ahead_next[s];
    end
  end

  // first unlocked slot in the order
  always_comb begin
    for (int s = 0; s < 3; s++) choice_onehot[s] = !slot_locked[s] && (ahead[s] & ~slot_locked) == '0;
    choice_valid = slot_locked != 3'b111;
    choice_slot = {choice_onehot[2], choice_onehot[1]};
  end

`ifndef SYNTHESIS
  // The order is a cycle old, so the slot state must not have moved since
  // whenever the choice is used.
  always_ff @(posedge clk) begin
    if (rst_n && choice_used) begin
      for (int s = 0; s < 3; s++) begin
        if (ahead[s] != ahead_next[s]) $error("slot choice order of slot %0d is out of date", s);
      end
    end
  end
`endif

endmodule
