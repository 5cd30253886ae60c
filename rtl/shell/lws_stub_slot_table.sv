// Placeholder for the memory-side slot table of Frame-slot handoff. It refuses
// every lock and locks no slot, so no pair is ever admitted, and it answers a
// patch-phase request with a patch end carrying the error flag.
module lws_stub_slot_table (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       slot_req_valid,
  output logic       slot_req_ready,
  input  logic [1:0] slot_req_kind,
  input  logic       slot_req_entry,

  output logic       slot_rsp_valid,
  input  logic       slot_rsp_ready,
  output logic [1:0] slot_rsp_kind,
  output logic       slot_rsp_entry,
  output logic       slot_rsp_error,

  output logic [1:0][2:0] slot_locked
);

  logic pending;

  assign slot_req_ready = !pending;
  assign slot_rsp_valid = pending;
  assign slot_locked = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      slot_rsp_kind <= '0;
      slot_rsp_entry <= 1'b0;
      slot_rsp_error <= 1'b0;
    end else if (slot_req_valid && slot_req_ready && slot_req_kind != 2'd2) begin
      pending <= 1'b1;
      slot_rsp_kind <= slot_req_kind == 2'd0 ? 2'd1 : 2'd3;
      slot_rsp_entry <= slot_req_entry;
      slot_rsp_error <= slot_req_kind != 2'd0;
    end else if (slot_rsp_ready) begin
      pending <= 1'b0;
    end
  end

endmodule
