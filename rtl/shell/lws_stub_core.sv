// Placeholder for lw_core while its frame scheduler is missing. It has the
// ports of lw_core, takes every frame event and data word, answers register
// requests with zero and admits nothing.
`default_nettype none

module lws_stub_core #(
  parameter int K = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [4:0]   domain_in_reset,
  output logic [5:0]   soft_reset_request,
  output logic         register_phase,
  output logic [1:0]   camera_lost,
  output logic         pair_admitted,

  // register bus
  input  logic         reg_req_valid,
  output logic         reg_req_ready,
  input  logic         reg_req_write,
  input  logic [9:0]   reg_req_address,
  input  logic [31:0]  reg_req_write_data,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_read_data,

  // frame timer, sensors and timestamps
  output logic [1:0]   trigger,
  output logic [15:0]  trigger_index,
  output logic [4:0]   frame_width_units,
  output logic [4:0]   frame_height_units,
  input  logic [1:0]   frame_start,
  input  logic [1:0]   monitor_toggle,
  input  logic         imu_sync,

  // frame events
  input  logic         frame_event_valid,
  output logic         frame_event_ready,
  input  logic         frame_event_camera,
  input  logic [1:0]   frame_event_slot,
  input  logic         frame_event_discard,
  input  logic [15:0]  frame_event_trigger,
  input  logic [4:0]   frame_event_width,
  input  logic [4:0]   frame_event_height,

  // slot messages
  output logic         slot_req_valid,
  input  logic         slot_req_ready,
  output logic [1:0]   slot_req_kind,
  output logic         slot_req_entry,
  output logic [1:0]   slot_req_use,
  output logic [1:0]   slot_req_slot_l,
  output logic [1:0]   slot_req_slot_r,
  output logic [15:0]  slot_req_trigger,
  output logic [4:0]   slot_req_width,
  output logic [4:0]   slot_req_height,
  input  logic         slot_rsp_valid,
  output logic         slot_rsp_ready,
  input  logic [1:0]   slot_rsp_kind,
  input  logic         slot_rsp_entry,
  input  logic         slot_rsp_error,

  // replay
  output logic         replay_req_valid,
  input  logic         replay_req_ready,
  output logic         replay_req_camera,
  output logic [1:0]   replay_req_slot,
  input  logic         replay_l_valid,
  output logic         replay_l_ready,
  input  logic [31:0]  replay_l_data,
  input  logic         replay_l_last,
  input  logic         replay_l_error,
  input  logic         replay_r_valid,
  output logic         replay_r_ready,
  input  logic [31:0]  replay_r_data,
  input  logic         replay_r_last,
  input  logic         replay_r_error,

  // patches
  output logic         patch_req_valid,
  input  logic         patch_req_ready,
  output logic         patch_req_camera,
  output logic [1:0]   patch_req_slot,
  output logic [10:0]  patch_req_x0,
  output logic [9:0]   patch_req_y0,
  input  logic         patch_l_valid,
  output logic         patch_l_ready,
  input  logic [31:0]  patch_l_data,
  input  logic         patch_l_last,
  input  logic         patch_l_error,
  input  logic         patch_r_valid,
  output logic         patch_r_ready,
  input  logic [31:0]  patch_r_data,
  input  logic         patch_r_last,
  input  logic         patch_r_error,

  // results and trace
  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_data,
  output logic         result_last,
  output logic [431:0] trace_tap
);

  assign soft_reset_request = '0;
  assign register_phase = '0;
  assign camera_lost = '0;
  assign pair_admitted = '0;
  assign reg_req_ready = !reg_rsp_valid;
  assign trigger = '0;
  assign trigger_index = '0;
  assign frame_width_units = 5'd20;
  assign frame_height_units = 5'd25;
  assign frame_event_ready = 1'b1;
  assign slot_req_valid = '0;
  assign slot_req_kind = '0;
  assign slot_req_entry = '0;
  assign slot_req_use = '0;
  assign slot_req_slot_l = '0;
  assign slot_req_slot_r = '0;
  assign slot_req_trigger = '0;
  assign slot_req_width = '0;
  assign slot_req_height = '0;
  assign slot_rsp_ready = 1'b1;
  assign replay_req_valid = '0;
  assign replay_req_camera = '0;
  assign replay_req_slot = '0;
  assign replay_l_ready = 1'b1;
  assign replay_r_ready = 1'b1;
  assign patch_req_valid = '0;
  assign patch_req_camera = '0;
  assign patch_req_slot = '0;
  assign patch_req_x0 = '0;
  assign patch_req_y0 = '0;
  assign patch_l_ready = 1'b1;
  assign patch_r_ready = 1'b1;
  assign result_valid = '0;
  assign result_data = '0;
  assign result_last = '0;
  assign trace_tap = '0;

  // register responses, one cycle after each request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reg_rsp_valid <= 1'b0;
    else reg_rsp_valid <= reg_req_valid && reg_req_ready;
  end

  assign reg_rsp_read_data = '0;

endmodule

`default_nettype wire
