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

  logic [1:0][2:0] owner;
  logic [1:0][2:0] admitted;
  logic            take;

  // A slot is complete for the table when its writer holds a frame in it,
  // is not filling it, and it is locked or the camera's newest. Every term
  // is a flop of the writer or of this table.
  logic [1:0][2:0] slot_complete;

  always_comb begin
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        slot_complete[c][s] = slot_filled[c][s] && !slot_writing[c][s]
                              && (slot_locked[c][s] || (newest_valid[c] && newest_slot[c] == 2'(s)));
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

  // lock check
  logic [1:0] camera_fits, camera_repeat;
  logic       lock_fits, lock_repeat;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      camera_fits[c] = 1'b0;
      camera_repeat[c] = 1'b0;
      for (int s = 0; s < 3; s++) begin
        if (wanted[c][s]) begin
          camera_fits[c] = slot_complete[c][s] && !slot_locked[c][s] && tags_match[c];
          camera_repeat[c] = slot_complete[c][s] && admitted[c][s];
        end
      end
    end
  end

  assign lock_fits = req_use != 2'b00 && (camera_fits | ~req_use) == 2'b11;
  assign lock_repeat = (camera_repeat & req_use) != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      if (rsp_valid && rsp_ready) rsp_valid <= 1'b0;

      // A slot that the writer has freed or taken carries no admitted frame.
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < 3; s++)
          if (!slot_complete[c][s]) admitted[c][s] <= 1'b0;

      if (take) begin
        case (req_kind)
          KindLock: begin
            rsp_valid <= 1'b1;
            rsp_entry <= req_entry;
            rsp_error <= 1'b0;
            if (entry_held[req_entry] || lock_repeat) begin
              protocol_error[0] <= 1'b1;
              rsp_kind <= ResponseRefuse;
            end else if (lock_fits) begin
              rsp_kind <= ResponseGrant;
              entry_held[req_entry] <= 1'b1;
              for (int c = 0; c < 2; c++) begin
                for (int s = 0; s < 3; s++) begin
                  if (req_use[c] && wanted[c][s]) begin
                    slot_locked[c][s] <= 1'b1;
                    owner[c][s] <= req_entry;
                    admitted[c][s] <= 1'b1;
                  end
                end
              end
            end else begin
              rsp_kind <= ResponseRefuse;
            end
          end

          KindPatch: begin
            rsp_valid <= 1'b1;
            rsp_kind <= ResponsePatchEnd;
            rsp_entry <= req_entry;
            rsp_error <= !entry_held[req_entry];
            if (!entry_held[req_entry]) protocol_error[1] <= 1'b1;
          end

          KindRelease: begin
            if (!entry_held[req_entry]) protocol_error[2] <= 1'b1;
            entry_held[req_entry] <= 1'b0;
            for (int c = 0; c < 2; c++)
              for (int s = 0; s < 3; s++)
                if (slot_locked[c][s] && owner[c][s] == req_entry) slot_locked[c][s] <= 1'b0;
          end

          default: protocol_error[2] <= 1'b1;
        endcase
      end

      // The core has forgotten its pairs, so every lock goes, and a response
      // still waiting here would reach a core that expects none.
      if (core_in_reset) begin
        slot_locked <= '0;
        entry_held <= '0;
        rsp_valid <= 1'b0;
      end
    end
  end

endmodule
