// Writer slot choice for one camera: a free slot first, then a complete frame
// that is no longer the newest, and the newest complete frame only when
// nothing else is unlocked. A locked slot is never chosen, and ties go to the
// lowest slot number.
module lws_slot_choice (
  input  logic [2:0] slot_locked,
  input  logic [2:0] slot_complete,
  input  logic       newest_valid,
  input  logic [1:0] newest_slot,
  output logic       choice_valid,
  output logic [1:0] choice_slot
);

  logic [1:0] rank [3];

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      if (slot_locked[s]) rank[s] = 2'd3;
      else if (!slot_complete[s]) rank[s] = 2'd0;
      else if (newest_valid && newest_slot == 2'(s)) rank[s] = 2'd2;
      else rank[s] = 2'd1;
    end

    choice_slot = 2'd0;
    if (rank[1] < rank[choice_slot]) choice_slot = 2'd1;
    if (rank[2] < rank[choice_slot]) choice_slot = 2'd2;
    choice_valid = rank[choice_slot] != 2'd3;
  end

endmodule
