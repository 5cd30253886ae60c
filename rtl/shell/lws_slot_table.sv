// Memory-side slot table of the frame-slot handoff. It owns the lock bit and
// owning pair entry of every slot and decides each lock against the writers'
// own view of their slots: every slot named must be complete, unlocked and
// tagged with the requested trigger index and size, or the whole lock is
// refused. Releases unlock an entry's slots, and a core reset drops them all.
module lws_slot_table (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_in_reset,

  // requests from the core
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [1:0]           req_kind,
  input  logic                 req_entry,
  input  logic [1:0]           req_use,
  input  logic [1:0]           req_slot_l,
  input  logic [1:0]           req_slot_r,
  input  logic [15:0]          req_trigger,
  input  logic [4:0]           req_width,
  input  logic [4:0]           req_height,

  // responses to the core
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [1:0]           rsp_kind,
  output logic                 rsp_entry,
  output logic                 rsp_error,

  // capture writers
  output logic [1:0][2:0]      slot_locked,
  input  logic [1:0][2:0]      slot_filled,
  input  logic [1:0][2:0]      slot_writing,
  input  logic [1:0]           newest_valid,
  input  logic [1:0][1:0]      newest_slot,
  input  logic [1:0]           previous_valid,
  input  logic [1:0][1:0]      previous_slot,
  input  logic [1:0][2:0][15:0] slot_trigger,
  input  logic [1:0][2:0][4:0] slot_width,
  input  logic [1:0][2:0][4:0] slot_height,

  // status
  output logic [1:0]           entry_held,
  output logic [2:0]           protocol_error
);

  localparam logic [1:0] KindLock = 2'd0;
  localparam logic [1:0] KindPatch = 2'd1;
  localparam logic [1:0] KindRelease = 2'd2;

  localparam logic [1:0] ResponseGrant = 2'd0;
  localparam logic [1:0] ResponseRefuse = 2'd1;
  localparam logic [1:0] ResponsePatchEnd = 2'd3;

  logic [1:0][2:0] locked;
  logic [1:0][2:0] owner;
  logic [1:0][2:0] admitted;
  logic            take;

  // A slot is complete for the table when its writer holds a frame in it,
  // is not filling it, and it is locked, the camera's newest or the frame
  // before it. Every term is a flop of the writer or of this table.
  logic [1:0][2:0] slot_complete;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        slot_complete[c][s] = slot_filled[c][s] && !slot_writing[c][s]
                              && (slot_locked[c][s] || (newest_valid[c] && newest_slot[c] == 2'(s))
                                  || (previous_valid[c] && previous_slot[c] == 2'(s)));
  end

  // The trigger index and size of the request are compared with the slots a
  // cycle before the request can be taken, so only registered results reach
  // the lock decision. A slot's tags change only in the cycle in which its
  // writer starts on it, and from then until the frame is complete the slot
  // counts as writing, so a compare that is one cycle old is never used on a
  // slot that could be granted.
  logic [1:0][1:0] wanted_slot;
  logic [1:0][2:0] wanted;
  logic [1:0]      tags_match;
  logic            req_seen;

  assign wanted_slot[0] = req_slot_l;
  assign wanted_slot[1] = req_slot_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      wanted <= '0;
      tags_match <= '0;
    end else begin
      req_seen <= req_valid && !take;
      for (int c = 0; c < 2; c++) begin
        tags_match[c] <= 1'b0;
        for (int s = 0; s < 3; s++) begin
          wanted[c][s] <= wanted_slot[c] == 2'(s);
          if (wanted_slot[c] == 2'(s))
            tags_match[c] <= slot_trigger[c][s] == req_trigger && slot_width[c][s] == req_width
                             && slot_height[c][s] == req_height;
        end
      end
    end
  end

  assign req_ready = req_seen && !rsp_valid && !core_in_reset;
  assign take = req_valid && req_ready;

  // per-camera match terms
  logic [1:0] camera_fits, camera_repeat;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      camera_fits[c] = 1'b0;
      camera_repeat[c] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        if (wanted[c][s]) begin
          camera_fits[c] = slot_complete[c][s] && !locked[c][s] && tags_match[c];
          camera_repeat[c] = slot_complete[c][s] && admitted[c][s];
        end
      end
    end
  end

  // The taken request and its match terms are registered, and the decision
  // is made from them in the next cycle. The writers see the wanted slots as
  // locked from that cycle on, so a frame that matched cannot be overwritten
  // or freed before its lock lands. A slot being written is left out, since
  // its writer must not see it locked mid-frame and the lock is refused.
  logic            deciding;
  logic [1:0]      decide_kind;
  logic            decide_entry;
  logic [1:0]      decide_use;
  logic [1:0][2:0] decide_wanted;
  logic            decide_held;
  logic [1:0]      decide_fits, decide_repeat;
  logic [1:0][2:0] pending;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        pending[c][s] = take && req_kind == KindLock && req_use[c] && wanted[c][s]
                        && !slot_writing[c][s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      decide_kind <= '0;
      decide_entry <= 1'b0;
      decide_use <= '0;
      decide_wanted <= '0;
      decide_held <= 1'b0;
      decide_fits <= '0;
      decide_repeat <= '0;
    end else begin
      deciding <= take;
      if (take) begin
        decide_kind <= req_kind;
        decide_entry <= req_entry;
        decide_use <= req_use;
        decide_wanted <= wanted;
        decide_held <= entry_held[req_entry];
        decide_fits <= camera_fits | ~req_use;
        decide_repeat <= camera_repeat & req_use;
      end
    end
  end

  // grant or refuse
  logic            decide_lock, decide_patch, decide_release;
  logic            lock_refused, lock_granted;
  logic [1:0][2:0] lock_set, lock_clear, locked_next;

  assign decide_lock = deciding && decide_kind == KindLock;
  assign decide_patch = deciding && decide_kind == KindPatch;
  assign decide_release = deciding && decide_kind == KindRelease;
  assign lock_refused = decide_held || decide_repeat != 2'b00;
  assign lock_granted = decide_lock && !lock_refused && decide_use != 2'b00 && decide_fits == 2'b11;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        lock_set[c][s] = lock_granted && decide_use[c] && decide_wanted[c][s];
        lock_clear[c][s] = decide_release && owner[c][s] == decide_entry;
        locked_next[c][s] = !core_in_reset && (lock_set[c][s] || (locked[c][s] && !lock_clear[c][s]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= '0;
      slot_locked <= '0;
      owner <= '0;
      admitted <= '0;
      entry_held <= '0;
      rsp_valid <= 1'b0;
      rsp_kind <= '0;
      rsp_entry <= 1'b0;
      rsp_error <= 1'b0;
      protocol_error <= '0;
    end else begin
      locked <= locked_next;
      slot_locked <= locked_next | (core_in_reset ? '0 : pending);

      if (rsp_valid && rsp_ready) rsp_valid <= 1'b0;

      // A slot that the writer has freed or taken carries no admitted frame.
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 3; s++)
          if (!slot_complete[c][s]) admitted[c][s] <= 1'b0;

      if (decide_lock) begin
        rsp_valid <= 1'b1;
        rsp_entry <= decide_entry;
        rsp_error <= 1'b0;
        rsp_kind <= lock_granted ? ResponseGrant : ResponseRefuse;
        if (lock_refused) protocol_error[0] <= 1'b1;
        if (lock_granted) entry_held[decide_entry] <= 1'b1;
        for (int c = 0; c < 2; c++) begin
          for (int s = 0; s < 3; s++) begin
            if (lock_set[c][s]) begin
              owner[c][s] <= decide_entry;
              admitted[c][s] <= 1'b1;
            end
          end
        end
      end

      if (decide_patch) begin
        rsp_valid <= 1'b1;
        rsp_kind <= ResponsePatchEnd;
        rsp_entry <= decide_entry;
        rsp_error <= !decide_held;
        if (!decide_held) protocol_error[1] <= 1'b1;
      end

      if (decide_release) begin
        if (!decide_held) protocol_error[2] <= 1'b1;
        entry_held[decide_entry] <= 1'b0;
      end

      if (deciding && decide_kind == 2'd3) protocol_error[2] <= 1'b1;

      // The core has forgotten its pairs, so every lock goes, and a response
      // still waiting here would reach a core that expects none.
      if (core_in_reset) begin
        entry_held <= '0;
        rsp_valid <= 1'b0;
      end
    end
  end

endmodule
