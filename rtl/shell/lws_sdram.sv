// Memory side on clk_mem: arbiter, controller, replay and patch engines
module lws_sdram #(
  parameter int INIT_CYCLES = 13334
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             capture_rst_n,
  input  logic             core_in_reset,

  // capture writers, [0] left, [1] right
  input  logic [1:0]       capture_cmd_valid,
  output logic [1:0]       capture_cmd_ready,
  input  logic [1:0]       capture_cmd_write,
  input  logic [1:0][22:0] capture_cmd_address,
  input  logic [1:0][6:0]  capture_cmd_length,
  input  logic [1:0]       capture_write_valid,
  output logic [1:0]       capture_write_ready,
  input  logic [1:0][31:0] capture_write_data,
  output logic [1:0]       capture_write_done,
  output logic [1:0]       capture_write_error,
  output logic [1:0]       capture_read_valid,
  output logic [31:0]      capture_read_data,
  output logic [1:0]       capture_read_last,
  output logic [1:0]       capture_read_error,

  // host and result DMA
  input  logic             host_cmd_valid,
  output logic             host_cmd_ready,
  input  logic             host_cmd_write,
  input  logic [22:0]      host_cmd_address,
  input  logic [6:0]       host_cmd_length,
  input  logic             host_write_valid,
  output logic             host_write_ready,
  input  logic [31:0]      host_write_data,
  output logic             host_write_done,
  output logic             host_write_error,
  output logic             host_read_valid,
  output logic [31:0]      host_read_data,
  output logic             host_read_last,
  output logic             host_read_error,

  // replay
  input  logic             replay_req_valid,
  output logic             replay_req_ready,
  input  logic             replay_req_camera,
  input  logic [1:0]       replay_req_slot,
  input  logic [4:0]       replay_req_width,
  input  logic [4:0]       replay_req_height,
  output logic [1:0]       replay_valid,
  input  logic [1:0]       replay_ready,
  output logic [1:0][31:0] replay_data,
  output logic [1:0]       replay_last,
  output logic [1:0]       replay_error,

  // patch
  input  logic             patch_req_valid,
  output logic             patch_req_ready,
  input  logic             patch_req_camera,
  input  logic [1:0]       patch_req_slot,
  input  logic [10:0]      patch_req_x0,
  input  logic [9:0]       patch_req_y0,
  output logic [1:0]       patch_valid,
  input  logic [1:0]       patch_ready,
  output logic [1:0][31:0] patch_data,
  output logic [1:0]       patch_last,
  output logic [1:0]       patch_error,

  // status and measurement
  output logic             sdram_ready,
  output logic             refresh_strobe,
  output logic [4:0]       grant_strobe,
  output logic             window_strobe,
  output logic [10:0]      window_total,

  // pads, through the I/O registers of the top level
  output logic             sdram_cke,
  output logic             sdram_cs_n,
  output logic             sdram_ras_n,
  output logic             sdram_cas_n,
  output logic             sdram_we_n,
  output logic [1:0]       sdram_ba,
  output logic [12:0]      sdram_a,
  output logic [3:0]       sdram_dqm,
  output logic [31:0]      sdram_dq_out,
  output logic             sdram_dq_oe,
  input  logic [31:0]      read_capture_data
);

  // port bundle: 0 capture left, 1 capture right, 2 replay, 3 host, 4 patch
  logic [4:0]       cmd_valid, cmd_ready, cmd_write;
  logic [4:0][22:0] cmd_address;
  logic [4:0][6:0]  cmd_length;
  logic [4:0]       write_valid, write_ready, write_done, write_error;
  logic [4:0][31:0] write_data;
  logic [4:0]       read_valid, read_last, read_error;
  logic [31:0]      read_data;
  logic [8:0]       patch_visit_words;
  logic             patch_visit_first;
  logic signed [12:0] patch_room;
  logic             patch_visit_start;

  logic replay_cmd_valid, patch_cmd_valid;
  logic [22:0] replay_cmd_address, patch_cmd_address;
  logic [6:0] replay_cmd_length, patch_cmd_length;

  assign cmd_valid = {patch_cmd_valid, host_cmd_valid, replay_cmd_valid, capture_cmd_valid};
  assign cmd_write = {1'b0, host_cmd_write, 1'b0, capture_cmd_write};
  assign cmd_address = {patch_cmd_address, host_cmd_address, replay_cmd_address, capture_cmd_address};
  assign cmd_length = {patch_cmd_length, host_cmd_length, replay_cmd_length, capture_cmd_length};
  assign write_valid = {1'b0, host_write_valid, 1'b0, capture_write_valid};
  assign write_data = {32'h0, host_write_data, 32'h0, capture_write_data};

  assign capture_cmd_ready = cmd_ready[1:0];
  assign capture_write_ready = write_ready[1:0];
  assign capture_write_done = write_done[1:0];
  assign capture_write_error = write_error[1:0];
  assign capture_read_valid = read_valid[1:0];
  assign capture_read_last = read_last[1:0];
  assign capture_read_error = read_error[1:0];
  assign capture_read_data = read_data;
  assign host_cmd_ready = cmd_ready[3];
  assign host_write_ready = write_ready[3];
  assign host_write_done = write_done[3];
  assign host_write_error = write_error[3];
  assign host_read_valid = read_valid[3];
  assign host_read_last = read_last[3];
  assign host_read_error = read_error[3];
  assign host_read_data = read_data;

  // arbiter to controller
  logic        visit_valid, visit_ready, visit_write, visit_phantom, visit_same_row;
  logic [2:0]  visit_port;
  logic [22:0] visit_address;
  logic [6:0]  visit_length;
  logic        ctrl_write_pull, ctrl_write_done, ctrl_write_done_error;
  logic [2:0]  ctrl_write_port, ctrl_write_done_port, ctrl_read_port;
  logic [4:0]  ctrl_write_pull_ports;
  logic [31:0] ctrl_write_data, ctrl_read_data;
  logic        ctrl_read_valid, ctrl_read_last, ctrl_read_error;
  logic        ctrl_busy, refresh_due, refresh_urgent, capture_in_reset;

  lws_sdram_arbiter arbiter (
    .clk, .rst_n,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_length,
    .patch_visit_words, .patch_visit_first, .patch_room, .patch_visit_start,
    .write_valid, .write_ready, .write_data, .write_done, .write_error,
    .read_valid, .read_data, .read_last, .read_error,
    .visit_valid, .visit_ready, .visit_port, .visit_write, .visit_address,
    .visit_length, .visit_phantom, .visit_same_row,
    .ctrl_write_pull, .ctrl_write_port, .ctrl_write_pull_ports, .ctrl_write_data,
    .ctrl_write_done, .ctrl_write_done_port, .ctrl_write_done_error,
    .ctrl_read_valid, .ctrl_read_port, .ctrl_read_last, .ctrl_read_error,
    .ctrl_read_data,
    .ctrl_ready(sdram_ready), .ctrl_busy, .refresh_due, .refresh_urgent,
    .capture_in_reset,
    .grant_strobe, .window_strobe, .window_total
  );

  lws_patch_budget patch_budget (
    .clk, .rst_n, .busy(ctrl_busy), .command_taken(cmd_ready[4]), .command_words(patch_cmd_length),
    .visit_start(patch_visit_start),
    .room(patch_room)
  );

  lws_sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) controller (
    .clk, .rst_n, .capture_rst_n,
    .visit_valid, .visit_ready, .visit_port, .visit_write, .visit_address,
    .visit_length, .visit_phantom, .visit_same_row,
    .write_pull(ctrl_write_pull), .write_port(ctrl_write_port),
    .write_pull_ports(ctrl_write_pull_ports),
    .write_data(ctrl_write_data),
    .write_done(ctrl_write_done), .write_done_port(ctrl_write_done_port),
    .write_done_error(ctrl_write_done_error),
    .read_valid(ctrl_read_valid), .read_port(ctrl_read_port),
    .read_last(ctrl_read_last), .read_error(ctrl_read_error),
    .read_data(ctrl_read_data),
    .ready(sdram_ready), .busy(ctrl_busy), .refresh_due, .refresh_urgent,
    .capture_in_reset, .refresh_strobe,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe,
    .read_capture_data
  );

  lws_replay_engine replay (
    .clk, .rst_n, .core_in_reset,
    .req_valid(replay_req_valid), .req_ready(replay_req_ready),
    .req_camera(replay_req_camera), .req_slot(replay_req_slot),
    .req_width(replay_req_width), .req_height(replay_req_height),
    .cmd_valid(replay_cmd_valid), .cmd_ready(cmd_ready[2]),
    .cmd_address(replay_cmd_address), .cmd_length(replay_cmd_length),
    .read_valid(read_valid[2]), .read_data, .read_last(read_last[2]),
    .read_error(read_error[2]),
    .out_valid(replay_valid), .out_ready(replay_ready), .out_data(replay_data),
    .out_last(replay_last), .out_error(replay_error)
  );

  lws_patch_engine patch (
    .clk, .rst_n, .core_in_reset,
    .req_valid(patch_req_valid), .req_ready(patch_req_ready),
    .req_camera(patch_req_camera), .req_slot(patch_req_slot),
    .req_x0(patch_req_x0), .req_y0(patch_req_y0),
    .cmd_valid(patch_cmd_valid), .cmd_ready(cmd_ready[4]),
    .cmd_address(patch_cmd_address), .cmd_length(patch_cmd_length),
    .visit_words(patch_visit_words), .visit_first(patch_visit_first),
    .read_valid(read_valid[4]), .read_data, .read_last(read_last[4]),
    .read_error(read_error[4]),
    .out_valid(patch_valid), .out_ready(patch_ready), .out_data(patch_data),
    .out_last(patch_last), .out_error(patch_error)
  );

endmodule
