// Lapwing FPGA top level. The PLL makes the core and memory clocks, each
// domain gets its own reset, and the shell units sit around lw_core: two
// capture front ends, the SDRAM side with its replay and patch engines, the
// crossings between core and memory, the host bridge and trace capture. Every
// sensor, SDRAM and USB FIFO pin is registered in its I/O cell, the USB ones
// by the link layer itself.
`default_nettype none

module lapwing_top #(
  parameter int K = 512,
  parameter int SDRAM_INIT_CYCLES = 13334
) (
  input  wire        osc_clk,
  input  wire        board_reset_n,
  output wire  [3:0] led,

  // left sensor
  input  wire        cam_l_pclk,
  input  wire  [9:0] cam_l_data,
  input  wire        cam_l_fv,
  input  wire        cam_l_lv,
  output wire        cam_l_trigger,
  output wire        cam_l_reset_n,
  inout  wire        cam_l_scl,
  inout  wire        cam_l_sda,

  // right sensor
  input  wire        cam_r_pclk,
  input  wire  [9:0] cam_r_data,
  input  wire        cam_r_fv,
  input  wire        cam_r_lv,
  output wire        cam_r_trigger,
  output wire        cam_r_reset_n,
  inout  wire        cam_r_scl,
  inout  wire        cam_r_sda,
  input  wire        imu_sync,

  // SDRAM
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire  [1:0] sdram_ba,
  output wire [12:0] sdram_a,
  output wire  [3:0] sdram_dqm,
  inout  wire [31:0] sdram_dq,

  // USB FIFO bridge
  input  wire        usb_clkout,
  inout  wire  [7:0] usb_d,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n
);

  // ------------------------------------------------------------------
  // clocks

  // clk_core and clk_mem carry the FREQUENCY constraints of the LPF.
  // clk_sdram only clocks the SDRAM clock output cell.
  logic clk_core, clk_mem, clk_mem_rd, clk_sdram, pll_locked;
  logic clk_pix_l, clk_pix_r, clk_usb;

  lws_pll pll (
    .osc_clk    (osc_clk),
    .clk_core   (clk_core),
    .clk_mem    (clk_mem),
    .clk_sdram  (clk_sdram),
    .locked     (pll_locked)
  );

  // The read-capture domain runs on clk_mem itself. Its capture registers
  // share each DQ I/O cell, and with it the cell's one clock, with the output
  // registers that take write data from clk_mem.
  assign clk_mem_rd = clk_mem;

  assign clk_pix_l = cam_l_pclk;
  assign clk_pix_r = cam_r_pclk;
  assign clk_usb = usb_clkout;

  // ------------------------------------------------------------------
  // resets

  logic       rst_base_n, rst_core_n, rst_mem_n, rst_mem_rd_n;
  logic       rst_pix_l_n, rst_pix_r_n, hold_pix_l_n, hold_pix_r_n, rst_usb_n;
  logic [5:0] soft_reset_request, soft_reset_active;
  logic [3:0] soft_reset_count [6];
  logic [1:0] camera_lost;

  lws_reset_sync #(.SOURCES(2)) base_reset (
    .clk(clk_core), .source_n({pll_locked, board_reset_n}), .rst_n(rst_base_n));

  // Soft-reset pulses are stretched to 16 core cycles by logic that the core
  // reset does not clear, so the core reset bit resets the core cleanly.
  always_ff @(posedge clk_core or negedge rst_base_n) begin
    if (!rst_base_n) begin
      soft_reset_active <= '0;
      for (int d = 0; d < 6; d++) soft_reset_count[d] <= '0;
    end else begin
      for (int d = 0; d < 6; d++) begin
        if (soft_reset_request[d]) begin
          soft_reset_active[d] <= 1'b1;
          soft_reset_count[d] <= '0;
        end else if (soft_reset_active[d]) begin
          soft_reset_count[d] <= soft_reset_count[d] + 4'd1;
          if (soft_reset_count[d] == 4'd15) soft_reset_active[d] <= 1'b0;
        end
      end
    end
  end

  lws_reset_sync #(.SOURCES(3)) core_reset (
    .clk(clk_core), .source_n({pll_locked, board_reset_n, !soft_reset_active[0]}), .rst_n(rst_core_n));

  // The board and soft resets assert the memory reset at a clk_mem edge, so
  // the controller can end the command in flight whole before the SDRAM I/O
  // registers take it. Only the loss of lock still asserts it at once.
  lws_reset_sync #(.SOURCES(3), .SYNC_ASSERT(3'b011)) mem_reset (
    .clk(clk_mem), .source_n({pll_locked, board_reset_n, !soft_reset_active[1]}), .rst_n(rst_mem_n));

  lws_reset_sync #(.SOURCES(3)) mem_rd_reset (
    .clk(clk_mem_rd), .source_n({pll_locked, board_reset_n, !soft_reset_active[2]}), .rst_n(rst_mem_rd_n));
  lws_reset_sync #(.SOURCES(3)) pix_l_reset (
    .clk(clk_pix_l), .source_n({pll_locked, board_reset_n, !soft_reset_active[3]}), .rst_n(rst_pix_l_n));
  lws_reset_sync #(.SOURCES(3)) pix_r_reset (
    .clk(clk_pix_r), .source_n({pll_locked, board_reset_n, !soft_reset_active[4]}), .rst_n(rst_pix_r_n));
  lws_reset_sync #(.SOURCES(3)) usb_reset (
    .clk(clk_usb), .source_n({pll_locked, board_reset_n, !soft_reset_active[5]}), .rst_n(rst_usb_n));

  // loss holds, everything of a front end except its monitor toggle
  // The pixel reset joins the hold after the loss synchronizer, not as one of
  // its sources, so the front end leaves a pixel reset in the same cycle as
  // the domain. Another synchronizer and stretch would keep it in reset for
  // 19 more cycles and lose a frame that starts in the first cycle.
  logic [1:0] loss_hold_n;

  lws_reset_sync #(.SOURCES(1)) pix_l_hold (
    .clk(clk_pix_l), .source_n(!camera_lost[0]), .rst_n(loss_hold_n[0]));
  lws_reset_sync #(.SOURCES(1)) pix_r_hold (
    .clk(clk_pix_r), .source_n(!camera_lost[1]), .rst_n(loss_hold_n[1]));

  assign hold_pix_l_n = rst_pix_l_n && loss_hold_n[0];
  assign hold_pix_r_n = rst_pix_r_n && loss_hold_n[1];

  logic [4:0] domain_in_reset;

  lw_sync_cell #(.WIDTH(5)) domain_reset_sync (
    .clk(clk_core), .rst_n(rst_core_n),
    .d({!rst_usb_n, !rst_pix_r_n, !rst_pix_l_n, !rst_mem_rd_n, !rst_mem_n}),
    .q(domain_in_reset));

  // ------------------------------------------------------------------
  // sensor pins

  logic [1:0]      trigger;
  logic [1:0][7:0] pixel_data;
  logic [1:0]      frame_valid, line_valid;

  lws_io_in_reg #(.WIDTH(10)) cam_l_inputs (
    .clk(clk_pix_l), .rst_n(1'b1), .pad({cam_l_data[9:2], cam_l_fv, cam_l_lv}),
    .q({pixel_data[0], frame_valid[0], line_valid[0]}));
  lws_io_in_reg #(.WIDTH(10)) cam_r_inputs (
    .clk(clk_pix_r), .rst_n(1'b1), .pad({cam_r_data[9:2], cam_r_fv, cam_r_lv}),
    .q({pixel_data[1], frame_valid[1], line_valid[1]}));

  lws_io_out_reg #(.WIDTH(2)) trigger_outputs (
    .clk(clk_core), .rst_n(rst_core_n), .d(trigger), .pad({cam_r_trigger, cam_l_trigger}));

  logic [1:0] sensor_reset_n, sensor_scl_pull, sensor_sda_pull, sensor_scl, sensor_sda;

  assign cam_l_reset_n = sensor_reset_n[0];
  assign cam_r_reset_n = sensor_reset_n[1];

  // I2C pins are pulled low or released, never driven high
  lws_io_bidir #(.WIDTH(1), .REGISTERED(1'b0)) cam_l_scl_pad (
    .clk(1'b0), .out_data(1'b0), .out_enable(sensor_scl_pull[0]), .in_data(sensor_scl[0]), .pad(cam_l_scl));
  lws_io_bidir #(.WIDTH(1), .REGISTERED(1'b0)) cam_l_sda_pad (
    .clk(1'b0), .out_data(1'b0), .out_enable(sensor_sda_pull[0]), .in_data(sensor_sda[0]), .pad(cam_l_sda));
  lws_io_bidir #(.WIDTH(1), .REGISTERED(1'b0)) cam_r_scl_pad (
    .clk(1'b0), .out_data(1'b0), .out_enable(sensor_scl_pull[1]), .in_data(sensor_scl[1]), .pad(cam_r_scl));
  lws_io_bidir #(.WIDTH(1), .REGISTERED(1'b0)) cam_r_sda_pad (
    .clk(1'b0), .out_data(1'b0), .out_enable(sensor_sda_pull[1]), .in_data(sensor_sda[1]), .pad(cam_r_sda));

  // ------------------------------------------------------------------
  // core

  logic        register_phase, pair_admitted;
  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  logic [9:0]  reg_req_address;
  logic [31:0] reg_req_write_data, reg_rsp_read_data;
  logic [15:0] trigger_index;
  logic [4:0]  frame_width_units, frame_height_units;
  logic [1:0]  frame_start, monitor_toggle;

  logic        frame_event_valid, frame_event_ready, frame_event_camera, frame_event_discard;
  logic [1:0]  frame_event_slot;
  logic [15:0] frame_event_trigger;
  logic [4:0]  frame_event_width, frame_event_height;

  logic        slot_req_valid, slot_req_ready, slot_req_entry;
  logic [1:0]  slot_req_kind, slot_req_use, slot_req_slot_l, slot_req_slot_r;
  logic [15:0] slot_req_trigger;
  logic [4:0]  slot_req_width, slot_req_height;
  logic        slot_rsp_valid, slot_rsp_ready, slot_rsp_entry, slot_rsp_error;
  logic [1:0]  slot_rsp_kind;
  logic [2:0]  slot_protocol_error;
  logic [1:0]  slot_entry_held;

  logic             replay_req_valid, replay_req_ready, replay_req_camera;
  logic [1:0]       replay_req_slot;
  logic [1:0]       replay_valid, replay_ready, replay_last, replay_error;
  logic [1:0][31:0] replay_data;

  logic             patch_req_valid, patch_req_ready, patch_req_camera;
  logic [1:0]       patch_req_slot;
  logic [10:0]      patch_req_x0;
  logic [9:0]       patch_req_y0;
  logic [1:0]       patch_valid, patch_ready, patch_last, patch_error;
  logic [1:0][31:0] patch_data;

  logic         result_valid, result_ready, result_last;
  logic [31:0]  result_data;
  logic [431:0] trace_tap;

  lw_core #(.K(K)) core (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .test_enable         (1'b0),
    .domain_in_reset     (domain_in_reset),
    .soft_reset_request  (soft_reset_request),
    .register_phase      (register_phase),
    .camera_lost         (camera_lost),
    .pair_admitted       (pair_admitted),
    .reg_req_valid       (reg_req_valid),
    .reg_req_ready       (reg_req_ready),
    .reg_req_write       (reg_req_write),
    .reg_req_address     (reg_req_address),
    .reg_req_write_data  (reg_req_write_data),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_read_data   (reg_rsp_read_data),
    .trigger             (trigger),
    .trigger_index       (trigger_index),
    .frame_width_units   (frame_width_units),
    .frame_height_units  (frame_height_units),
    .frame_start         (frame_start),
    .monitor_toggle      (monitor_toggle),
    .imu_sync            (imu_sync),
    .frame_event_valid   (frame_event_valid),
    .frame_event_ready   (frame_event_ready),
    .frame_event_camera  (frame_event_camera),
    .frame_event_slot    (frame_event_slot),
    .frame_event_discard (frame_event_discard),
    .frame_event_trigger (frame_event_trigger),
    .frame_event_width   (frame_event_width),
    .frame_event_height  (frame_event_height),
    .slot_req_valid      (slot_req_valid),
    .slot_req_ready      (slot_req_ready),
    .slot_req_kind       (slot_req_kind),
    .slot_req_entry      (slot_req_entry),
    .slot_req_use        (slot_req_use),
    .slot_req_slot_l     (slot_req_slot_l),
    .slot_req_slot_r     (slot_req_slot_r),
    .slot_req_trigger    (slot_req_trigger),
    .slot_req_width      (slot_req_width),
    .slot_req_height     (slot_req_height),
    .slot_rsp_valid      (slot_rsp_valid),
    .slot_rsp_ready      (slot_rsp_ready),
    .slot_rsp_kind       (slot_rsp_kind),
    .slot_rsp_entry      (slot_rsp_entry),
    .slot_rsp_error      (slot_rsp_error),
    .slot_protocol_error (slot_protocol_error),
    .slot_entry_held     (slot_entry_held),
    .replay_req_valid    (replay_req_valid),
    .replay_req_ready    (replay_req_ready),
    .replay_req_camera   (replay_req_camera),
    .replay_req_slot     (replay_req_slot),
    .replay_l_valid      (replay_valid[0]),
    .replay_l_ready      (replay_ready[0]),
    .replay_l_data       (replay_data[0]),
    .replay_l_last       (replay_last[0]),
    .replay_l_error      (replay_error[0]),
    .replay_r_valid      (replay_valid[1]),
    .replay_r_ready      (replay_ready[1]),
    .replay_r_data       (replay_data[1]),
    .replay_r_last       (replay_last[1]),
    .replay_r_error      (replay_error[1]),
    .patch_req_valid     (patch_req_valid),
    .patch_req_ready     (patch_req_ready),
    .patch_req_camera    (patch_req_camera),
    .patch_req_slot      (patch_req_slot),
    .patch_req_x0        (patch_req_x0),
    .patch_req_y0        (patch_req_y0),
    .patch_l_valid       (patch_valid[0]),
    .patch_l_ready       (patch_ready[0]),
    .patch_l_data        (patch_data[0]),
    .patch_l_last        (patch_last[0]),
    .patch_l_error       (patch_error[0]),
    .patch_r_valid       (patch_valid[1]),
    .patch_r_ready       (patch_ready[1]),
    .patch_r_data        (patch_data[1]),
    .patch_r_last        (patch_last[1]),
    .patch_r_error       (patch_error[1]),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_data         (result_data),
    .result_last         (result_last),
    .trace_tap           (trace_tap)
  );

  // ------------------------------------------------------------------
  // capture front ends

  logic [1:0]            capture_cmd_valid, capture_cmd_ready, capture_cmd_write;
  logic [1:0][22:0]      capture_cmd_address;
  logic [1:0][6:0]       capture_cmd_length;
  logic [1:0]            capture_write_valid, capture_write_ready, capture_write_done, capture_write_error;
  logic [1:0][31:0]      capture_write_data;
  logic [1:0][2:0]       slot_locked, slot_filled, slot_writing;
  logic [1:0]            newest_valid, previous_valid;
  logic [1:0][1:0]       newest_slot, previous_slot;
  logic [1:0][2:0][15:0] slot_trigger;
  logic [1:0][2:0][4:0]  slot_width, slot_height;
  logic [1:0]            mem_event_valid, mem_event_ready, mem_event_discard;
  logic [1:0][1:0]       mem_event_slot;
  logic [1:0][15:0]      mem_event_trigger;
  logic [1:0][4:0]       mem_event_width, mem_event_height;
  logic                  mem_core_in_reset;

  for (genvar c = 0; c < 2; c++) begin : capture
    lws_capture #(.CAMERA(1'(c))) front_end (
      .clk_pix            (c == 0 ? clk_pix_l : clk_pix_r),
      .rst_pix_n          (c == 0 ? rst_pix_l_n : rst_pix_r_n),
      .hold_pix_n         (c == 0 ? hold_pix_l_n : hold_pix_r_n),
      .pixel_data         (pixel_data[c]),
      .frame_valid        (frame_valid[c]),
      .line_valid         (line_valid[c]),
      .clk_core           (clk_core),
      .rst_core_n         (rst_core_n),
      .trigger_index      (trigger_index),
      .frame_width_units  (frame_width_units),
      .frame_height_units (frame_height_units),
      .frame_start        (frame_start[c]),
      .monitor_toggle     (monitor_toggle[c]),
      .clk_mem            (clk_mem),
      .rst_mem_n          (rst_mem_n),
      .core_in_reset      (mem_core_in_reset),
      .cmd_valid          (capture_cmd_valid[c]),
      .cmd_ready          (capture_cmd_ready[c]),
      .cmd_write          (capture_cmd_write[c]),
      .cmd_address        (capture_cmd_address[c]),
      .cmd_length         (capture_cmd_length[c]),
      .write_valid        (capture_write_valid[c]),
      .write_ready        (capture_write_ready[c]),
      .write_data         (capture_write_data[c]),
      .write_done         (capture_write_done[c]),
      .write_error        (capture_write_error[c]),
      .slot_locked        (slot_locked[c]),
      .slot_complete      (),
      .slot_filled        (slot_filled[c]),
      .slot_writing       (slot_writing[c]),
      .newest_valid       (newest_valid[c]),
      .newest_slot        (newest_slot[c]),
      .previous_valid     (previous_valid[c]),
      .previous_slot      (previous_slot[c]),
      .slot_trigger       (slot_trigger[c]),
      .slot_width         (slot_width[c]),
      .slot_height        (slot_height[c]),
      .frame_event_valid  (mem_event_valid[c]),
      .frame_event_ready  (mem_event_ready[c]),
      .frame_event_camera (),
      .frame_event_slot   (mem_event_slot[c]),
      .frame_event_discard(mem_event_discard[c]),
      .frame_event_trigger(mem_event_trigger[c]),
      .frame_event_width  (mem_event_width[c]),
      .frame_event_height (mem_event_height[c]),
      .discard_count      (),
      .event_overflow     ()
    );
  end

  // ------------------------------------------------------------------
  // core and memory crossings, slot table

  logic        mem_slot_req_valid, mem_slot_req_ready, mem_slot_req_entry;
  logic [1:0]  mem_slot_req_kind, mem_slot_req_use, mem_slot_req_slot_l, mem_slot_req_slot_r;
  logic [15:0] mem_slot_req_trigger;
  logic [4:0]  mem_slot_req_width, mem_slot_req_height;
  logic        mem_slot_rsp_valid, mem_slot_rsp_ready, mem_slot_rsp_entry, mem_slot_rsp_error;
  logic [1:0]  mem_slot_rsp_kind;

  logic             mem_replay_req_valid, mem_replay_req_ready, mem_replay_req_camera;
  logic [1:0]       mem_replay_req_slot;
  logic [1:0]       mem_replay_valid, mem_replay_ready, mem_replay_last, mem_replay_error;
  logic [1:0][31:0] mem_replay_data;

  logic             mem_patch_req_valid, mem_patch_req_ready, mem_patch_req_camera;
  logic [1:0]       mem_patch_req_slot;
  logic [10:0]      mem_patch_req_x0;
  logic [9:0]       mem_patch_req_y0;
  logic [1:0]       mem_patch_valid, mem_patch_ready, mem_patch_last, mem_patch_error;
  logic [1:0][31:0] mem_patch_data;

  lws_memory_crossing memory_crossing (
    .clk_core               (clk_core),
    .rst_core_n             (rst_core_n),
    .mem_in_reset           (domain_in_reset[0]),
    .frame_event_valid      (frame_event_valid),
    .frame_event_ready      (frame_event_ready),
    .frame_event_camera     (frame_event_camera),
    .frame_event_slot       (frame_event_slot),
    .frame_event_discard    (frame_event_discard),
    .frame_event_trigger    (frame_event_trigger),
    .frame_event_width      (frame_event_width),
    .frame_event_height     (frame_event_height),
    .slot_req_valid         (slot_req_valid),
    .slot_req_ready         (slot_req_ready),
    .slot_req_kind          (slot_req_kind),
    .slot_req_entry         (slot_req_entry),
    .slot_req_use           (slot_req_use),
    .slot_req_slot_l        (slot_req_slot_l),
    .slot_req_slot_r        (slot_req_slot_r),
    .slot_req_trigger       (slot_req_trigger),
    .slot_req_width         (slot_req_width),
    .slot_req_height        (slot_req_height),
    .slot_rsp_valid         (slot_rsp_valid),
    .slot_rsp_ready         (slot_rsp_ready),
    .slot_rsp_kind          (slot_rsp_kind),
    .slot_rsp_entry         (slot_rsp_entry),
    .slot_rsp_error         (slot_rsp_error),
    .replay_req_valid       (replay_req_valid),
    .replay_req_ready       (replay_req_ready),
    .replay_req_camera      (replay_req_camera),
    .replay_req_slot        (replay_req_slot),
    .replay_valid           (replay_valid),
    .replay_ready           (replay_ready),
    .replay_data            (replay_data),
    .replay_last            (replay_last),
    .replay_error           (replay_error),
    .patch_req_valid        (patch_req_valid),
    .patch_req_ready        (patch_req_ready),
    .patch_req_camera       (patch_req_camera),
    .patch_req_slot         (patch_req_slot),
    .patch_req_x0           (patch_req_x0),
    .patch_req_y0           (patch_req_y0),
    .patch_valid            (patch_valid),
    .patch_ready            (patch_ready),
    .patch_data             (patch_data),
    .patch_last             (patch_last),
    .patch_error            (patch_error),
    .clk_mem                (clk_mem),
    .rst_mem_n              (rst_mem_n),
    .mem_core_in_reset      (mem_core_in_reset),
    .mem_frame_event_valid  (mem_event_valid),
    .mem_frame_event_ready  (mem_event_ready),
    .mem_frame_event_slot   (mem_event_slot),
    .mem_frame_event_discard(mem_event_discard),
    .mem_frame_event_trigger(mem_event_trigger),
    .mem_frame_event_width  (mem_event_width),
    .mem_frame_event_height (mem_event_height),
    .mem_slot_req_valid     (mem_slot_req_valid),
    .mem_slot_req_ready     (mem_slot_req_ready),
    .mem_slot_req_kind      (mem_slot_req_kind),
    .mem_slot_req_entry     (mem_slot_req_entry),
    .mem_slot_req_use       (mem_slot_req_use),
    .mem_slot_req_slot_l    (mem_slot_req_slot_l),
    .mem_slot_req_slot_r    (mem_slot_req_slot_r),
    .mem_slot_req_trigger   (mem_slot_req_trigger),
    .mem_slot_req_width     (mem_slot_req_width),
    .mem_slot_req_height    (mem_slot_req_height),
    .mem_slot_rsp_valid     (mem_slot_rsp_valid),
    .mem_slot_rsp_ready     (mem_slot_rsp_ready),
    .mem_slot_rsp_kind      (mem_slot_rsp_kind),
    .mem_slot_rsp_entry     (mem_slot_rsp_entry),
    .mem_slot_rsp_error     (mem_slot_rsp_error),
    .mem_replay_req_valid   (mem_replay_req_valid),
    .mem_replay_req_ready   (mem_replay_req_ready),
    .mem_replay_req_camera  (mem_replay_req_camera),
    .mem_replay_req_slot    (mem_replay_req_slot),
    .mem_replay_valid       (mem_replay_valid),
    .mem_replay_ready       (mem_replay_ready),
    .mem_replay_data        (mem_replay_data),
    .mem_replay_last        (mem_replay_last),
    .mem_replay_error       (mem_replay_error),
    .mem_patch_req_valid    (mem_patch_req_valid),
    .mem_patch_req_ready    (mem_patch_req_ready),
    .mem_patch_req_camera   (mem_patch_req_camera),
    .mem_patch_req_slot     (mem_patch_req_slot),
    .mem_patch_req_x0       (mem_patch_req_x0),
    .mem_patch_req_y0       (mem_patch_req_y0),
    .mem_patch_valid        (mem_patch_valid),
    .mem_patch_ready        (mem_patch_ready),
    .mem_patch_data         (mem_patch_data),
    .mem_patch_last         (mem_patch_last),
    .mem_patch_error        (mem_patch_error)
  );

  lws_slot_table slot_table (
    .clk            (clk_mem),
    .rst_n          (rst_mem_n),
    .core_in_reset  (mem_core_in_reset),
    .req_valid      (mem_slot_req_valid),
    .req_ready      (mem_slot_req_ready),
    .req_kind       (mem_slot_req_kind),
    .req_entry      (mem_slot_req_entry),
    .req_use        (mem_slot_req_use),
    .req_slot_l     (mem_slot_req_slot_l),
    .req_slot_r     (mem_slot_req_slot_r),
    .req_trigger    (mem_slot_req_trigger),
    .req_width      (mem_slot_req_width),
    .req_height     (mem_slot_req_height),
    .rsp_valid      (mem_slot_rsp_valid),
    .rsp_ready      (mem_slot_rsp_ready),
    .rsp_kind       (mem_slot_rsp_kind),
    .rsp_entry      (mem_slot_rsp_entry),
    .rsp_error      (mem_slot_rsp_error),
    .slot_locked    (slot_locked),
    .slot_filled    (slot_filled),
    .slot_writing   (slot_writing),
    .newest_valid   (newest_valid),
    .newest_slot    (newest_slot),
    .previous_valid (previous_valid),
    .previous_slot  (previous_slot),
    .slot_trigger   (slot_trigger),
    .slot_width     (slot_width),
    .slot_height    (slot_height),
    .entry_held     (slot_entry_held),
    .protocol_error (slot_protocol_error)
  );

  // ------------------------------------------------------------------
  // SDRAM side

  logic        host_cmd_valid, host_cmd_ready, host_cmd_write;
  logic [22:0] host_cmd_address;
  logic [6:0]  host_cmd_length;
  logic        host_write_valid, host_write_ready, host_write_done, host_write_error;
  logic [31:0] host_write_data;
  logic        host_read_valid, host_read_last, host_read_error;
  logic [31:0] host_read_data;

  logic        mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dq_oe;
  logic [1:0]  mem_ba;
  logic [12:0] mem_a;
  logic [3:0]  mem_dqm;
  logic [31:0] mem_dq_out, read_capture_data;

  lws_sdram #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) sdram (
    .clk                 (clk_mem),
    .rst_n               (rst_mem_n),
    .capture_rst_n       (rst_mem_rd_n),
    .core_in_reset       (mem_core_in_reset),
    .capture_cmd_valid   (capture_cmd_valid),
    .capture_cmd_ready   (capture_cmd_ready),
    .capture_cmd_write   (capture_cmd_write),
    .capture_cmd_address (capture_cmd_address),
    .capture_cmd_length  (capture_cmd_length),
    .capture_write_valid (capture_write_valid),
    .capture_write_ready (capture_write_ready),
    .capture_write_data  (capture_write_data),
    .capture_write_done  (capture_write_done),
    .capture_write_error (capture_write_error),
    .capture_read_valid  (),
    .capture_read_data   (),
    .capture_read_last   (),
    .capture_read_error  (),
    .host_cmd_valid      (host_cmd_valid),
    .host_cmd_ready      (host_cmd_ready),
    .host_cmd_write      (host_cmd_write),
    .host_cmd_address    (host_cmd_address),
    .host_cmd_length     (host_cmd_length),
    .host_write_valid    (host_write_valid),
    .host_write_ready    (host_write_ready),
    .host_write_data     (host_write_data),
    .host_write_done     (host_write_done),
    .host_write_error    (host_write_error),
    .host_read_valid     (host_read_valid),
    .host_read_data      (host_read_data),
    .host_read_last      (host_read_last),
    .host_read_error     (host_read_error),
    .replay_req_valid    (mem_replay_req_valid),
    .replay_req_ready    (mem_replay_req_ready),
    .replay_req_camera   (mem_replay_req_camera),
    .replay_req_slot     (mem_replay_req_slot),
    .replay_req_width    (slot_width[mem_replay_req_camera][mem_replay_req_slot]),
    .replay_req_height   (slot_height[mem_replay_req_camera][mem_replay_req_slot]),
    .replay_valid        (mem_replay_valid),
    .replay_ready        (mem_replay_ready),
    .replay_data         (mem_replay_data),
    .replay_last         (mem_replay_last),
    .replay_error        (mem_replay_error),
    .patch_req_valid     (mem_patch_req_valid),
    .patch_req_ready     (mem_patch_req_ready),
    .patch_req_camera    (mem_patch_req_camera),
    .patch_req_slot      (mem_patch_req_slot),
    .patch_req_x0        (mem_patch_req_x0),
    .patch_req_y0        (mem_patch_req_y0),
    .patch_valid         (mem_patch_valid),
    .patch_ready         (mem_patch_ready),
    .patch_data          (mem_patch_data),
    .patch_last          (mem_patch_last),
    .patch_error         (mem_patch_error),
    .sdram_ready         (),
    .refresh_strobe      (),
    .grant_strobe        (),
    .window_strobe       (),
    .window_total        (),
    .sdram_cke           (),
    .sdram_cs_n          (mem_cs_n),
    .sdram_ras_n         (mem_ras_n),
    .sdram_cas_n         (mem_cas_n),
    .sdram_we_n          (mem_we_n),
    .sdram_ba            (mem_ba),
    .sdram_a             (mem_a),
    .sdram_dqm           (mem_dqm),
    .sdram_dq_out        (mem_dq_out),
    .sdram_dq_oe         (mem_dq_oe),
    .read_capture_data   (read_capture_data)
  );

  // The SDRAM clock rises 157.5 degrees after the clk_mem edge that launches
  // a command, so the part takes the command at that edge, and read data is
  // valid at the DQ I/O cells around the clk_mem edge two cycles after the
  // next SDRAM clock edge (clock and reset plan, SDRAM interface timing).
  lws_io_oddr sdram_clock_output (
    .clk(clk_sdram), .rst_n(1'b1), .d0(1'b1), .d1(1'b0), .pad(sdram_clk));

  // CKE goes high once the memory clocks run after power-up, and only the PLL
  // lock and the board reset take it low again. A memory-domain reset leaves
  // it high, so the part stays out of power-down while the controller
  // initializes it again.
  logic rst_sdram_power_n;

  lws_reset_sync #(.SOURCES(2)) sdram_power_reset (
    .clk(clk_mem), .source_n({pll_locked, board_reset_n}), .rst_n(rst_sdram_power_n));

  lws_io_out_reg #(.WIDTH(1)) sdram_cke_output (
    .clk(clk_mem), .rst_n(rst_sdram_power_n), .d(1'b1), .pad(sdram_cke));

  // The controller's outputs are registered already, so the I/O cells add
  // the one cycle that its latency counts on and need no reset of their own.
  lws_io_out_reg #(.WIDTH(23), .RESET_VALUE({4'b1111, 19'd0})) sdram_outputs (
    .clk(clk_mem), .rst_n(1'b1),
    .d({mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_ba, mem_a, mem_dqm}),
    .pad({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}));

  // The capture registers need no reset, because the controller marks every
  // word taken while the read-capture domain is in reset as an error and
  // clears it.
  lws_io_bidir #(.WIDTH(32), .REGISTERED(1'b1)) sdram_data (
    .clk(clk_mem_rd), .out_data(mem_dq_out), .out_enable(mem_dq_oe), .in_data(read_capture_data),
    .pad(sdram_dq));

  // ------------------------------------------------------------------
  // host bridge and trace

  logic [7:0]  usb_data_in, usb_data_out, usb_data_release;
  logic        usb_data_oe;
  logic        trace_reg_valid, trace_reg_write, trace_read_start, trace_read_stop, trace_read_busy;
  logic [3:0]  trace_reg_index;
  logic [31:0] trace_reg_write_data, trace_reg_read_data, trace_read_data;
  logic [13:0] trace_read_words;
  logic        trace_read_valid, trace_read_ready, trace_read_last;

  lws_io_buffers #(.WIDTH(8)) usb_data_pads (
    .out_data(usb_data_out), .out_release(usb_data_release), .in_data(usb_data_in), .pad(usb_d));

  lws_host_bridge host (
    .clk_usb              (clk_usb),
    .rst_usb_n            (rst_usb_n),
    .usb_data_in          (usb_data_in),
    .usb_rxf_n            (usb_rxf_n),
    .usb_txe_n            (usb_txe_n),
    .usb_data_out         (usb_data_out),
    .usb_data_oe          (usb_data_oe),
    .usb_data_release     (usb_data_release),
    .usb_rd_n             (usb_rd_n),
    .usb_wr_n             (usb_wr_n),
    .usb_oe_n             (usb_oe_n),
    .usb_siwu_n           (usb_siwu_n),
    .usb_transmit_fault   (),
    .sensor_reset_n       (sensor_reset_n),
    .sensor_scl_pull      (sensor_scl_pull),
    .sensor_sda_pull      (sensor_sda_pull),
    .sensor_scl           (sensor_scl),
    .sensor_sda           (sensor_sda),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .reg_req_valid        (reg_req_valid),
    .reg_req_ready        (reg_req_ready),
    .reg_req_write        (reg_req_write),
    .reg_req_address      (reg_req_address),
    .reg_req_write_data   (reg_req_write_data),
    .reg_rsp_valid        (reg_rsp_valid),
    .reg_rsp_read_data    (reg_rsp_read_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_data          (result_data),
    .result_last          (result_last),
    .trace_reg_valid      (trace_reg_valid),
    .trace_reg_write      (trace_reg_write),
    .trace_reg_index      (trace_reg_index),
    .trace_reg_write_data (trace_reg_write_data),
    .trace_reg_read_data  (trace_reg_read_data),
    .trace_read_start     (trace_read_start),
    .trace_read_stop      (trace_read_stop),
    .trace_read_busy      (trace_read_busy),
    .trace_read_words     (trace_read_words),
    .trace_read_valid     (trace_read_valid),
    .trace_read_ready     (trace_read_ready),
    .trace_read_data      (trace_read_data),
    .trace_read_last      (trace_read_last),
    .clk_mem              (clk_mem),
    .rst_mem_n            (rst_mem_n),
    .host_cmd_valid       (host_cmd_valid),
    .host_cmd_ready       (host_cmd_ready),
    .host_cmd_write       (host_cmd_write),
    .host_cmd_address     (host_cmd_address),
    .host_cmd_length      (host_cmd_length),
    .host_write_valid     (host_write_valid),
    .host_write_ready     (host_write_ready),
    .host_write_data      (host_write_data),
    .host_write_done      (host_write_done),
    .host_write_error     (host_write_error),
    .host_read_valid      (host_read_valid),
    .host_read_data       (host_read_data),
    .host_read_last       (host_read_last),
    .host_read_error      (host_read_error),
    .ring_full            ()
  );

  lws_trace trace (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .trace_tap      (trace_tap),
    .reg_valid      (trace_reg_valid),
    .reg_write      (trace_reg_write),
    .reg_index      (trace_reg_index),
    .reg_write_data (trace_reg_write_data),
    .reg_read_data  (trace_reg_read_data),
    .read_start     (trace_read_start),
    .read_stop      (trace_read_stop),
    .read_busy      (trace_read_busy),
    .read_words     (trace_read_words),
    .read_valid     (trace_read_valid),
    .read_ready     (trace_read_ready),
    .read_data      (trace_read_data),
    .read_last      (trace_read_last)
  );

  // ------------------------------------------------------------------
  // status lights

  logic [2:0] led_state;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) led_state <= '0;
    else led_state <= {led_state[2] ^ pair_admitted, !camera_lost[1], !camera_lost[0]};
  end

  assign led = {led_state, pll_locked};

endmodule

`default_nettype wire
