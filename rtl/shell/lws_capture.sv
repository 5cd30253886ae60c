// Capture front end and speed bridge of one camera. The pixel half packs the
// registered sensor outputs into a 512-word FIFO toward clk_mem, where the
// writer stores each frame into one of three SDRAM slots. Frame starts and a
// monitor level that flips every 16 pixel clocks go to the core, and the
// trigger index and frame size come back from it by handshake. The loss hold
// (hold_pix_n) resets everything in the pixel domain except the monitor.
module lws_capture #(
  parameter logic CAMERA = 1'b0
) (
  // pixel domain
  input  logic             clk_pix,
  input  logic             rst_pix_n,
  input  logic             hold_pix_n,
  input  logic [7:0]       pixel_data,
  input  logic             frame_valid,
  input  logic             line_valid,

  // core domain
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [15:0]      trigger_index,
  input  logic [4:0]       frame_width_units,
  input  logic [4:0]       frame_height_units,
  output logic             frame_start,
  output logic             monitor_toggle,

  // memory domain
  input  logic             clk_mem,
  input  logic             rst_mem_n,
  input  logic             core_in_reset,
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic             cmd_write,
  output logic [22:0]      cmd_address,
  output logic [6:0]       cmd_length,
  output logic             write_valid,
  input  logic             write_ready,
  output logic [31:0]      write_data,
  input  logic             write_done,
  input  logic             write_error,

  input  logic [2:0]       slot_locked,
  output logic [2:0]       slot_complete,
  output logic [2:0]       slot_filled,
  output logic [2:0]       slot_writing,
  output logic             newest_valid,
  output logic [1:0]       newest_slot,
  output logic             previous_valid,
  output logic [1:0]       previous_slot,
  output logic [2:0][15:0] slot_trigger,
  output logic [2:0][4:0]  slot_width,
  output logic [2:0][4:0]  slot_height,

  output logic             frame_event_valid,
  input  logic             frame_event_ready,
  output logic             frame_event_camera,
  output logic [1:0]       frame_event_slot,
  output logic             frame_event_discard,
  output logic [15:0]      frame_event_trigger,
  output logic [4:0]       frame_event_width,
  output logic [4:0]       frame_event_height,

  output logic [31:0]      discard_count,
  output logic             event_overflow
);

  // pixel-clock monitor
  logic [3:0] monitor_count;
  logic       monitor_level;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      monitor_count <= '0;
      monitor_level <= 1'b0;
    end else begin
      monitor_count <= monitor_count + 4'd1;
      if (monitor_count == 4'd15) monitor_level <= !monitor_level;
    end
  end

  lw_sync_cell #(.WIDTH(1)) u_monitor_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(monitor_level), .q(monitor_toggle));

  // pixel half
  logic        fifo_write_valid;
  logic        fifo_write_ready;
  logic [35:0] fifo_write_data;
  logic        pixel_frame_start;

  lws_capture_pixel u_pixel (
    .clk(clk_pix),
    .rst_n(hold_pix_n),
    .pixel(pixel_data),
    .frame_valid(frame_valid),
    .line_valid(line_valid),
    .fifo_valid(fifo_write_valid),
    .fifo_ready(fifo_write_ready),
    .fifo_data(fifo_write_data),
    .frame_start(pixel_frame_start)
  );

  lws_toggle_sync u_frame_start_sync (
    .source_clk(clk_pix),
    .source_rst_n(hold_pix_n),
    .source_event(pixel_frame_start),
    .destination_clk(clk_core),
    .destination_rst_n(rst_core_n),
    .destination_event(frame_start)
  );

  // speed bridge
  logic        fifo_read_valid;
  logic        fifo_read_ready;
  logic [35:0] fifo_read_data;
  logic [9:0]  fifo_read_level;
  logic        fifo_read_flush;
  logic [9:0]  fifo_write_level;
  logic        fifo_write_flush;

  lws_async_fifo #(.WIDTH(36), .DEPTH(512), .LANDING(1'b1)) u_fifo (
    .write_clk(clk_pix),
    .write_rst_n(hold_pix_n),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .write_data(fifo_write_data),
    .write_level(fifo_write_level),
    .write_flush(fifo_write_flush),
    .read_clk(clk_mem),
    .read_rst_n(rst_mem_n),
    .read_valid(fifo_read_valid),
    .read_ready(fifo_read_ready),
    .read_data(fifo_read_data),
    .read_level(fifo_read_level),
    .read_flush(fifo_read_flush)
  );

  // trigger index and frame size
  logic        size_valid;
  logic [15:0] mem_trigger_index;
  logic [4:0]  mem_width_units;
  logic [4:0]  mem_height_units;
  logic        size_update;

  lws_handshake_sync #(.WIDTH(26)) u_size_sync (
    .source_clk(clk_core),
    .source_rst_n(rst_core_n),
    .source_data({trigger_index, frame_width_units, frame_height_units}),
    .destination_clk(clk_mem),
    .destination_rst_n(rst_mem_n),
    .destination_data({mem_trigger_index, mem_width_units, mem_height_units}),
    .destination_valid(size_valid),
    .destination_update(size_update)
  );

  // A core reset restarts the trigger index, and the word taken as it starts
  // can mix the old and the reset value. No frame starts on the held index
  // until one sent after the reset has arrived.
  logic size_current;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) size_current <= 1'b0;
    else if (core_in_reset) size_current <= 1'b0;
    else if (size_update) size_current <= 1'b1;
  end

  // memory half
  lws_capture_writer #(.CAMERA(CAMERA)) u_writer (
    .clk(clk_mem),
    .rst_n(rst_mem_n),
    .fifo_valid(fifo_read_valid),
    .fifo_ready(fifo_read_ready),
    .fifo_data(fifo_read_data),
    .fifo_level(fifo_read_level),
    .fifo_flush(fifo_read_flush),
    .core_in_reset(core_in_reset),
    .size_valid(size_current),
    .trigger_index(mem_trigger_index),
    .width_units(mem_width_units),
    .height_units(mem_height_units),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_address(cmd_address),
    .cmd_length(cmd_length),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_data),
    .write_done(write_done),
    .write_error(write_error),
    .slot_locked(slot_locked),
    .slot_complete(slot_complete),
    .slot_filled(slot_filled),
    .slot_writing(slot_writing),
    .newest_valid(newest_valid),
    .newest_slot(newest_slot),
    .previous_valid(previous_valid),
    .previous_slot(previous_slot),
    .slot_trigger(slot_trigger),
    .slot_width(slot_width),
    .slot_height(slot_height),
    .frame_event_valid(frame_event_valid),
    .frame_event_ready(frame_event_ready),
    .frame_event_camera(frame_event_camera),
    .frame_event_slot(frame_event_slot),
    .frame_event_discard(frame_event_discard),
    .frame_event_trigger(frame_event_trigger),
    .frame_event_width(frame_event_width),
    .frame_event_height(frame_event_height),
    .discard_count(discard_count),
    .event_overflow(event_overflow)
  );

endmodule
