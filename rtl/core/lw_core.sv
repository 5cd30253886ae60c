// Keypoint detection and matching core
//
// Two score pipelines, top-k units and descriptor samplers feed one matcher,
// and the frame scheduler runs them pair by pair. The core adds the glue
// between them: replay words are unpacked into pixels, the two samplers'
// patch requests share one port, each top-k list is read by its sampler and by
// the result formatter, and clock gates close the units that are idle between
// pairs. A handshake between a gated and an ungated unit only counts in a
// cycle in which the gated unit steps, which is its gate enable in both cell
// mappings.
`default_nettype none

module lw_core
  import lw_pkg::*;
#(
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
  input  logic [2:0]   slot_protocol_error,
  input  logic [1:0]   slot_entry_held,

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

  // ------------------------------------------------------------------
  // register clock and window

  logic register_clock, register_clock_en, phase;

  lw_clock_divider #(.RATIO(2)) register_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .clk_div (register_clock),
    .clk_en  (register_clock_en),
    .phase   (phase)
  );

  assign register_phase = phase;

  logic        window_req_valid, window_req_write, window_rsp_valid;
  logic [9:0]  window_req_address;
  logic [31:0] window_req_write_data, window_rsp_read_data;

  lw_reg_boundary #(.ADDR_WIDTH(10), .DATA_WIDTH(32)) register_boundary (
    .clk                (clk),
    .rst_n              (rst_n),
    .phase              (phase),
    .req_valid          (reg_req_valid),
    .req_ready          (reg_req_ready),
    .req_write          (reg_req_write),
    .req_addr           (reg_req_address),
    .req_write_data     (reg_req_write_data),
    .rsp_valid          (reg_rsp_valid),
    .rsp_read_data      (reg_rsp_read_data),
    .clk_div            (register_clock),
    .clk_div_en         (register_clock_en),
    .div_req_valid      (window_req_valid),
    .div_req_write      (window_req_write),
    .div_req_addr       (window_req_address),
    .div_req_write_data (window_req_write_data),
    .div_rsp_valid      (window_rsp_valid),
    .div_rsp_read_data  (window_rsp_read_data)
  );

  logic                     control_run, control_descriptors, write_taken;
  logic [MinScoreWidth-1:0] min_score;
  logic [7:0]               ratio_q8;
  logic [31:0]              start_interval, frame_period, pair_window;
  logic [1:0]               pixel_clock_present, camera_joined;
  logic                     pair_in_flight, timestamp_stale, protocol_error;
  logic [31:0]              sequence_number, timestamp, sync_count, sync_period, sync_age;
  logic                     event_dropped, event_aborted, event_window, record_dropped;
  logic [1:0]               event_discarded, event_loss;
  logic [31:0]              admitted_pairs, dropped_pairs, aborted_pairs, discarded_left,
                            discarded_right, loss_events, dropped_records;

  // Slot-table status comes straight from the memory domain. Every bit is a
  // level that changes at most once per slot message, so each is synchronized
  // on its own and the five need not be seen together.
  logic [4:0] slot_status;

  lw_sync_cell #(.WIDTH(5)) slot_status_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({slot_entry_held, slot_protocol_error}),
    .q     (slot_status)
  );

  lw_registers #(.K(K)) registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .phase                (phase),
    .clk_div              (register_clock),
    .clk_div_en           (register_clock_en),
    .req_valid            (window_req_valid),
    .req_write            (window_req_write),
    .req_address          (window_req_address),
    .req_write_data       (window_req_write_data),
    .rsp_valid            (window_rsp_valid),
    .rsp_read_data        (window_rsp_read_data),
    .write_taken          (write_taken),
    .control_run          (control_run),
    .control_descriptors  (control_descriptors),
    .frame_width_units    (frame_width_units),
    .frame_height_units   (frame_height_units),
    .min_score            (min_score),
    .ratio_q8             (ratio_q8),
    .start_interval       (start_interval),
    .frame_period         (frame_period),
    .pair_window          (pair_window),
    .soft_reset_request   (soft_reset_request),
    .pixel_clock_present  (pixel_clock_present),
    .camera_joined        (camera_joined),
    .pair_in_flight       (pair_in_flight),
    .domain_in_reset      (domain_in_reset),
    .timestamp_stale      (timestamp_stale),
    .protocol_error       (protocol_error),
    .slot_protocol_error  (slot_status[2:0]),
    .slot_entry_held      (slot_status[4:3]),
    .trigger_index        (trigger_index),
    .sequence_number      (sequence_number),
    .timestamp            (timestamp),
    .sync_count           (sync_count),
    .sync_period          (sync_period),
    .sync_age             (sync_age),
    .event_admitted       (pair_admitted),
    .event_dropped        (event_dropped),
    .event_aborted        (event_aborted),
    .event_discarded      (event_discarded),
    .event_loss           (event_loss),
    .event_window         (event_window),
    .event_record_dropped (record_dropped),
    .admitted_pairs       (admitted_pairs),
    .dropped_pairs        (dropped_pairs),
    .aborted_pairs        (aborted_pairs),
    .discarded_left       (discarded_left),
    .discarded_right      (discarded_right),
    .loss_events          (loss_events),
    .dropped_records      (dropped_records)
  );

  logic imu_sync_synchronized;

  lw_sync_cell #(.WIDTH(1)) imu_sync_cell (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (imu_sync),
    .q     (imu_sync_synchronized)
  );

  // ------------------------------------------------------------------
  // unit-side signals, index 0 left and 1 right

  logic [1:0]            score_frame_start, score_busy, score_frame_done, score_frame_empty;
  logic [XWidth-1:0]     score_width;
  logic [YWidth-1:0]     score_height;
  logic [MinScoreWidth-1:0] score_min_score;
  logic [1:0]            pixel_valid, pixel_ready;
  logic [7:0]            pixel [2];
  logic [1:0]            cand_valid, cand_ready;
  logic [XWidth-1:0]     cand_x [2];
  logic [YWidth-1:0]     cand_y [2];
  logic [KeyWidth-1:0]   cand_key [2];
  logic [1:0]            topk_start_ready, topk_list_valid, topk_list_read_en, topk_list_release;
  logic [IndexWidth-1:0] topk_list_count [2];
  logic [IndexWidth-1:0] topk_list_read_index [2];
  logic [XWidth-1:0]     list_x [2];
  logic [YWidth-1:0]     list_y [2];
  logic [KeyWidth-1:0]   list_key [2];

  logic [1:0]            sampler_list_valid, sampler_list_read_en, sampler_list_release;
  logic [IndexWidth-1:0] sampler_list_read_index [2];
  logic [1:0]            set_request, set_grant, set_slot, sampler_busy;
  logic [1:0]            sampler_patch_req_valid, sampler_patch_req_ready;
  logic [XWidth-1:0]     sampler_patch_x0 [2];
  logic [YWidth-1:0]     sampler_patch_y0 [2];
  logic [1:0]            sampler_patch_valid, sampler_patch_ready;
  logic [31:0]           sampler_patch_data [2];
  logic [1:0]            desc_write_valid, desc_write_ready, desc_write_zero, desc_done;
  logic [IndexWidth-1:0] desc_write_index [2];
  logic [5:0]            desc_write_element [2];
  logic [7:0]            desc_write_byte [2];
  logic [IndexWidth-1:0] desc_count [2];
  logic [1:0]            patch_slot [2];
  logic [1:0]            patch_drain, patch_error, patch_error_seen, patch_cut, replay_error, list_drop;

  logic                  pair_start, pair_busy, pair_done;
  logic [1:0]            set_a, set_b, pairing;
  logic [IndexWidth-1:0] count_a, count_b;
  logic [7:0]            pair_ratio_q8;
  logic                  match_valid, match_ready, match_last;
  logic [IndexWidth-1:0] match_a, match_b;
  logic [DistanceWidth-1:0] match_d1, match_d2;
  logic                  read_req_valid, read_req_ready, read_data_valid, read_data_ready;
  logic                  read_data_zero, read_data_last;
  logic [1:0]            read_set;
  logic [IndexWidth-1:0] read_index;
  logic [63:0]           read_data;

  logic readout_active;

  // ------------------------------------------------------------------
  // clock gates

  logic [1:0] score_enable, score_live, score_clock, score_clock_en;
  logic [1:0] sampler_enable, sampler_live, sampler_clock, sampler_clock_en;
  logic       array_enable, array_live, array_clock, array_clock_en;
  logic [1:0] sampler_linger [2];
  logic [4:0] array_linger;
  logic       array_open;
  logic       array_activity;
  logic [1:0] desc_write_pending;
  logic       readout_next;

  // Keep a gated unit open while any pulse or held output of its own is high,
  // so that the edge which clears it is never swallowed.
  assign score_enable = score_frame_start | score_busy;
  assign score_live = score_enable | {2{test_enable}};

  for (genvar c = 0; c < 2; c++) begin : gate_sampler
    assign sampler_enable[c] = sampler_list_valid[c] || set_request[c] || sampler_busy[c] ||
                               sampler_linger[c] != 2'd0;
  end
  assign sampler_live = sampler_enable | {2{test_enable}};

  assign array_activity = pair_start || pair_busy || pair_done || match_valid ||
                          readout_active || (|(desc_write_valid & sampler_live));
  assign array_enable = pair_start || array_open;
  assign array_live = array_enable || test_enable;

  // The sampler and matcher finish internal writes a few cycles after their
  // last visible activity, so their gates stay open a little longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampler_linger[0] <= '0;
      sampler_linger[1] <= '0;
      array_linger <= '0;
      array_open <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (set_request[c] || sampler_busy[c]) sampler_linger[c] <= 2'd3;
        else if (sampler_linger[c] != 2'd0) sampler_linger[c] <= sampler_linger[c] - 1'b1;
      end
      if (array_activity) array_linger <= 5'd31;
      else if (array_linger != 5'd0) array_linger <= array_linger - 1'b1;

      // array_open holds the next cycle's gate enable, so that the clock
      // enable of every matcher flop starts at a flop and one LUT. Activity
      // now keeps the gate open in the next cycle. A term that rises from
      // idle is taken from the formatter's or a sampler's next state, and the
      // matcher's own outputs rise only inside a pair that pair_start opened.
      array_open <= array_activity || array_linger > 5'd1 || readout_next ||
                    (|(desc_write_pending & sampler_live));
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (array_enable != (array_activity || array_linger != 5'd0))
      $error("lw_core: registered matcher gate enable differs from its activity terms");
  end
`endif

  for (genvar c = 0; c < 2; c++) begin : gates
    lw_clock_gate score_gate (
      .clk         (clk),
      .enable      (score_enable[c]),
      .test_enable (test_enable),
      .clk_gated   (score_clock[c]),
      .clk_en      (score_clock_en[c])
    );

    lw_clock_gate sampler_gate (
      .clk         (clk),
      .enable      (sampler_enable[c]),
      .test_enable (test_enable),
      .clk_gated   (sampler_clock[c]),
      .clk_en      (sampler_clock_en[c])
    );
  end

  lw_clock_gate array_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_enable),
    .clk_gated   (array_clock),
    .clk_en      (array_clock_en)
  );

  // ------------------------------------------------------------------
  // frame scheduler

  logic        header_valid, header_ready, header_descriptors;
  logic [31:0] header_sequence;
  logic [15:0] header_trigger_index;
  logic [4:0]  header_width_units, header_height_units;
  logic [1:0]  header_present, header_has_previous, header_stale, header_outside_window;
  logic [1:0]  header_set_slot;
  logic [2:0]  header_pairing_run;
  logic [31:0] header_previous_left, header_previous_right;
  logic [31:0] header_sync_index_left, header_sync_index_right;
  logic [31:0] header_sync_cycles_left, header_sync_cycles_right;
  logic [31:0] header_sync_period_left, header_sync_period_right;
  logic [31:0] header_trigger_delay_left, header_trigger_delay_right;
  logic [3:0]  readout_done;

  lw_scheduler #(.K(K)) scheduler (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .control_run                (control_run),
    .control_descriptors        (control_descriptors),
    .min_score                  (min_score),
    .ratio_q8                   (ratio_q8),
    .start_interval             (start_interval),
    .frame_period               (frame_period),
    .pair_window                (pair_window),
    .domain_in_reset            (domain_in_reset),
    .pixel_clock_present        (pixel_clock_present),
    .camera_joined              (camera_joined),
    .pair_in_flight             (pair_in_flight),
    .timestamp_stale            (timestamp_stale),
    .protocol_error             (protocol_error),
    .sequence_number            (sequence_number),
    .timestamp                  (timestamp),
    .sync_count                 (sync_count),
    .sync_period                (sync_period),
    .sync_age                   (sync_age),
    .pair_admitted              (pair_admitted),
    .event_dropped              (event_dropped),
    .event_aborted              (event_aborted),
    .event_discarded            (event_discarded),
    .event_loss                 (event_loss),
    .event_window               (event_window),
    .trigger                    (trigger),
    .trigger_index              (trigger_index),
    .camera_lost                (camera_lost),
    .frame_start                (frame_start),
    .monitor_toggle             (monitor_toggle),
    .imu_sync                   (imu_sync_synchronized),
    .frame_event_valid          (frame_event_valid),
    .frame_event_ready          (frame_event_ready),
    .frame_event_camera         (frame_event_camera),
    .frame_event_slot           (frame_event_slot),
    .frame_event_discard        (frame_event_discard),
    .frame_event_trigger        (frame_event_trigger),
    .frame_event_width          (frame_event_width),
    .frame_event_height         (frame_event_height),
    .slot_req_valid             (slot_req_valid),
    .slot_req_ready             (slot_req_ready),
    .slot_req_kind              (slot_req_kind),
    .slot_req_entry             (slot_req_entry),
    .slot_req_use               (slot_req_use),
    .slot_req_slot_l            (slot_req_slot_l),
    .slot_req_slot_r            (slot_req_slot_r),
    .slot_req_trigger           (slot_req_trigger),
    .slot_req_width             (slot_req_width),
    .slot_req_height            (slot_req_height),
    .slot_rsp_valid             (slot_rsp_valid),
    .slot_rsp_ready             (slot_rsp_ready),
    .slot_rsp_kind              (slot_rsp_kind),
    .slot_rsp_entry             (slot_rsp_entry),
    .slot_rsp_error             (slot_rsp_error),
    .replay_req_valid           (replay_req_valid),
    .replay_req_ready           (replay_req_ready),
    .replay_req_camera          (replay_req_camera),
    .replay_req_slot            (replay_req_slot),
    .replay_error               (replay_error),
    .score_frame_start          (score_frame_start),
    .score_width                (score_width),
    .score_height               (score_height),
    .score_min_score            (score_min_score),
    .score_busy                 (score_busy),
    .score_frame_done           (score_frame_done),
    .score_frame_empty          (score_frame_empty),
    .topk_start_ready           (topk_start_ready),
    .set_request                (set_request & sampler_live),
    .set_grant                  (set_grant),
    .set_slot                   (set_slot),
    .desc_done                  (desc_done & sampler_live),
    .desc_count_left            (desc_count[0]),
    .desc_count_right           (desc_count[1]),
    .patch_slot_left            (patch_slot[0]),
    .patch_slot_right           (patch_slot[1]),
    .patch_drain                (patch_drain),
    .patch_error                (patch_error_seen | patch_cut),
    .list_drop                  (list_drop),
    .pair_start                 (pair_start),
    .set_a                      (set_a),
    .count_a                    (count_a),
    .set_b                      (set_b),
    .count_b                    (count_b),
    .pair_ratio_q8              (pair_ratio_q8),
    .pair_busy                  (pair_busy),
    .pair_done                  (pair_done),
    .pairing                    (pairing),
    .header_valid               (header_valid),
    .header_ready               (header_ready),
    .header_sequence            (header_sequence),
    .header_trigger_index       (header_trigger_index),
    .header_width_units         (header_width_units),
    .header_height_units        (header_height_units),
    .header_descriptors         (header_descriptors),
    .header_present             (header_present),
    .header_has_previous        (header_has_previous),
    .header_stale               (header_stale),
    .header_outside_window      (header_outside_window),
    .header_set_slot            (header_set_slot),
    .header_pairing_run         (header_pairing_run),
    .header_previous_left       (header_previous_left),
    .header_previous_right      (header_previous_right),
    .header_sync_index_left     (header_sync_index_left),
    .header_sync_index_right    (header_sync_index_right),
    .header_sync_cycles_left    (header_sync_cycles_left),
    .header_sync_cycles_right   (header_sync_cycles_right),
    .header_sync_period_left    (header_sync_period_left),
    .header_sync_period_right   (header_sync_period_right),
    .header_trigger_delay_left  (header_trigger_delay_left),
    .header_trigger_delay_right (header_trigger_delay_right),
    .readout_done               (readout_done)
  );

  // ------------------------------------------------------------------
  // input ports show not ready in reset and in the cycle after it

  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= 1'b1;
  end

  // ------------------------------------------------------------------
  // replay unpackers

  logic [1:0]  replay_valid, replay_ready, replay_last, replay_error_flag;
  logic [31:0] replay_data [2];

  assign replay_valid = {replay_r_valid, replay_l_valid};
  assign replay_last = {replay_r_last, replay_l_last};
  assign replay_error_flag = {replay_r_error, replay_l_error};
  assign replay_data[0] = replay_l_data;
  assign replay_data[1] = replay_r_data;
  assign replay_l_ready = replay_ready[0];
  assign replay_r_ready = replay_ready[1];

  logic [31:0] unpack_word [2];
  logic [1:0]  unpack_lane [2];
  logic [1:0]  unpack_full, unpack_filling, pixel_taken, unpack_load, unpack_pop, unpack_error;
  logic [17:0] replay_words_left [2];
  logic [17:0] frame_words;
  logic [32:0] queue_word [2][2];
  logic [1:0]  queue_count [2];

  // words per frame: W/4 · H = width units · height units · 512
  assign frame_words = {18'(score_width[10:6]) * 18'(score_height[9:5])} << 9;

  // Replay words first enter a two-word queue whose ready is a flop, so that
  // the memory side never waits on the score pipeline's pixel_ready. The
  // unpacker needs one word every four cycles, so the queue keeps full rate.
  for (genvar c = 0; c < 2; c++) begin : unpack
    logic queue_push, queue_head_error;

    assign replay_ready[c] = alive && !queue_count[c][1];
    assign queue_push = replay_valid[c] && replay_ready[c];
    assign queue_head_error = queue_word[c][0][32];

    assign pixel_valid[c] = unpack_full[c];
    assign pixel[c] = unpack_word[c][8 * unpack_lane[c] +: 8];
    assign pixel_taken[c] = pixel_valid[c] && pixel_ready[c] && score_live[c];
    assign unpack_load[c] = !unpack_full[c] || (pixel_taken[c] && unpack_lane[c] == 2'd3);
    assign unpack_pop[c] = unpack_load[c] && !unpack_filling[c] && !score_frame_start[c] &&
                           queue_count[c] != 2'd0;
    assign unpack_error[c] = unpack_pop[c] && queue_head_error && replay_words_left[c] != '0;

    // queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) queue_count[c] <= '0;
      else queue_count[c] <= queue_count[c] + 2'(queue_push) - 2'(unpack_pop[c]);
    end

    always_ff @(posedge clk) begin
      if (unpack_pop[c]) queue_word[c][0] <= queue_word[c][1];
      if (queue_push) begin
        if (queue_count[c] == 2'd0 || (queue_count[c] == 2'd1 && unpack_pop[c]))
          queue_word[c][0] <= {replay_error_flag[c] && replay_last[c], replay_data[c]};
        else
          queue_word[c][1] <= {replay_error_flag[c] && replay_last[c], replay_data[c]};
      end
    end

    // An error word carries no pixels. We fill the rest of the frame with
    // zero pixels so that the score pipeline and top-k end the frame and the
    // aborted pair drains without a unit clear.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unpack_full[c] <= 1'b0;
        unpack_lane[c] <= '0;
        unpack_filling[c] <= 1'b0;
        replay_words_left[c] <= '0;
        replay_error[c] <= 1'b0;
      end else begin
        replay_error[c] <= unpack_error[c];

        if (pixel_taken[c]) unpack_lane[c] <= unpack_lane[c] + 1'b1;

        if (score_frame_start[c]) begin
          replay_words_left[c] <= frame_words;
          unpack_filling[c] <= 1'b0;
          unpack_full[c] <= 1'b0;
          unpack_lane[c] <= '0;
        end else if (unpack_error[c]) begin
          unpack_filling[c] <= 1'b1;
        end else if (unpack_load[c] && unpack_filling[c] && replay_words_left[c] != '0) begin
          unpack_full[c] <= 1'b1;
          replay_words_left[c] <= replay_words_left[c] - 1'b1;
        end else if (unpack_pop[c] && !queue_head_error && replay_words_left[c] != '0) begin
          unpack_full[c] <= 1'b1;
          replay_words_left[c] <= replay_words_left[c] - 1'b1;
        end else if (unpack_load[c]) begin
          unpack_full[c] <= 1'b0;
        end

        if (unpack_filling[c] && replay_words_left[c] == '0) unpack_filling[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (unpack_load[c]) unpack_word[c] <= unpack_filling[c] ? '0 : queue_word[c][0][31:0];
    end
  end

  // ------------------------------------------------------------------
  // score pipelines and top-k

  for (genvar c = 0; c < 2; c++) begin : camera
    lw_score_pipeline pipeline (
      .clk         (score_clock[c]),
      .rst_n       (rst_n),
      .clk_en      (score_clock_en[c]),
      .frame_start (score_frame_start[c]),
      .width       (score_width),
      .height      (score_height),
      .min_score   (score_min_score),
      .pixel_valid (pixel_valid[c]),
      .pixel       (pixel[c]),
      .pixel_ready (pixel_ready[c]),
      .cand_valid  (cand_valid[c]),
      .cand_x      (cand_x[c]),
      .cand_y      (cand_y[c]),
      .cand_key    (cand_key[c]),
      .cand_ready  (cand_ready[c]),
      .frame_done  (score_frame_done[c]),
      .busy        (score_busy[c])
    );

    lw_topk #(.K(K)) topk (
      .clk             (clk),
      .rst_n           (rst_n),
      .clk_en          (1'b1),
      .frame_start     (score_frame_start[c]),
      .width           (score_width),
      .height          (score_height),
      .start_ready     (topk_start_ready[c]),
      .cand_valid      (cand_valid[c] && score_live[c]),
      .cand_x          (cand_x[c]),
      .cand_y          (cand_y[c]),
      .cand_key        (cand_key[c]),
      .cand_ready      (cand_ready[c]),
      .frame_done      (score_frame_done[c] && score_live[c]),
      .list_valid      (topk_list_valid[c]),
      .list_count      (topk_list_count[c]),
      .list_read_en    (topk_list_read_en[c]),
      .list_read_index (topk_list_read_index[c]),
      .list_x          (list_x[c]),
      .list_y          (list_y[c]),
      .list_key        (list_key[c]),
      .list_release    (topk_list_release[c])
    );

    // A frame with no candidate gives an empty list, so its pair owes no
    // patch read.
    logic candidate_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) candidate_seen <= 1'b0;
      else if (score_frame_start[c]) candidate_seen <= 1'b0;
      else if (cand_valid[c] && cand_ready[c] && score_live[c]) candidate_seen <= 1'b1;
    end

    assign score_frame_empty[c] = !candidate_seen;
  end

  // ------------------------------------------------------------------
  // keypoint list sharing

  logic                  formatter_read_request, formatter_read_camera, formatter_read_grant;
  logic [IndexWidth-1:0] formatter_read_index;
  logic [1:0]            formatter_list_valid, formatter_list_done;
  logic [1:0]            sampler_finished, formatter_finished, formatter_read;

  // The sampler reads without a ready, so it owns the port in its cycles. A
  // list is released to top-k once its sampler has released it and the
  // formatter has read it (or the scheduler has dropped it for an aborted
  // pair). Each reader sees the list only until it has finished with it.
  for (genvar c = 0; c < 2; c++) begin : share
    assign sampler_list_valid[c] = topk_list_valid[c] && !sampler_finished[c];
    assign formatter_list_valid[c] = topk_list_valid[c] && !formatter_finished[c];
    assign formatter_read[c] = formatter_read_request && formatter_read_camera == 1'(c) &&
                               !(sampler_list_read_en[c] && sampler_live[c]);
    assign topk_list_read_en[c] = (sampler_list_read_en[c] && sampler_live[c]) ||
                                  formatter_read[c];
    assign topk_list_read_index[c] = (sampler_list_read_en[c] && sampler_live[c])
                                     ? sampler_list_read_index[c] : formatter_read_index;
    assign topk_list_release[c] = sampler_finished[c] && formatter_finished[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sampler_finished[c] <= 1'b0;
        formatter_finished[c] <= 1'b0;
      end else if (topk_list_release[c]) begin
        sampler_finished[c] <= 1'b0;
        formatter_finished[c] <= 1'b0;
      end else begin
        if (sampler_list_release[c] && sampler_live[c] && topk_list_valid[c])
          sampler_finished[c] <= 1'b1;
        if ((formatter_list_done[c] || list_drop[c]) && topk_list_valid[c])
          formatter_finished[c] <= 1'b1;
      end
    end
  end

  assign formatter_read_grant = formatter_read[formatter_read_camera];

  // ------------------------------------------------------------------
  // descriptor samplers

  for (genvar c = 0; c < 2; c++) begin : sampler
    lw_descriptor_sampler unit (
      .clk                (sampler_clock[c]),
      .rst_n              (rst_n),
      .clk_en             (sampler_clock_en[c]),
      .list_valid         (sampler_list_valid[c]),
      .list_count         (topk_list_count[c]),
      .list_read_en       (sampler_list_read_en[c]),
      .list_read_index    (sampler_list_read_index[c]),
      .list_x             (list_x[c]),
      .list_y             (list_y[c]),
      .list_key           (list_key[c]),
      .list_release       (sampler_list_release[c]),
      .set_request        (set_request[c]),
      .set_grant          (set_grant[c]),
      .busy               (sampler_busy[c]),
      .patch_req_valid    (sampler_patch_req_valid[c]),
      .patch_req_x0       (sampler_patch_x0[c]),
      .patch_req_y0       (sampler_patch_y0[c]),
      .patch_req_ready    (sampler_patch_req_ready[c]),
      .patch_data_valid   (sampler_patch_valid[c]),
      .patch_data         (sampler_patch_data[c]),
      .patch_data_ready   (sampler_patch_ready[c]),
      .desc_write_valid   (desc_write_valid[c]),
      .desc_write_index   (desc_write_index[c]),
      .desc_write_element (desc_write_element[c]),
      .desc_write_byte    (desc_write_byte[c]),
      .desc_write_zero    (desc_write_zero[c]),
      .desc_write_ready   (desc_write_ready[c]),
      .desc_write_pending (desc_write_pending[c]),
      .desc_done          (desc_done[c]),
      .desc_count         (desc_count[c])
    );
  end

  // ------------------------------------------------------------------
  // patch request merge and patch data

  logic [1:0] patch_offer, patch_forward, patch_accept;
  logic       patch_choice, patch_last_served, patch_slot_free;

  // A memory reset takes back the request on offer and takes no new one,
  // because the slot it names is no longer locked. The patches still owed then
  // abort the pair.
  assign patch_offer = sampler_patch_req_valid & sampler_live;
  assign patch_forward = patch_offer & ~patch_drain;
  assign patch_slot_free = !domain_in_reset[0] && (!patch_req_valid || patch_req_ready);

  // alternate when both wait
  always_comb begin
    if (patch_forward == 2'b11) patch_choice = !patch_last_served;
    else patch_choice = patch_forward[1];
  end

  // A draining camera's request is answered inside the core and never reaches
  // the memory side, because its slot may already be unlocked.
  for (genvar c = 0; c < 2; c++) begin : patch_take
    assign patch_accept[c] = patch_offer[c] &&
                             (patch_drain[c] || (patch_slot_free && patch_choice == 1'(c)));
    assign sampler_patch_req_ready[c] = patch_drain[c] ||
                                        (patch_slot_free && patch_choice == 1'(c));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      patch_req_valid <= 1'b0;
      patch_last_served <= 1'b1;
    end else if (domain_in_reset[0]) begin
      patch_req_valid <= 1'b0;
    end else if (patch_slot_free) begin
      patch_req_valid <= |(patch_accept & ~patch_drain);
      if (|(patch_accept & ~patch_drain)) patch_last_served <= patch_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (patch_slot_free && |(patch_accept & ~patch_drain)) begin
      patch_req_camera <= patch_choice;
      patch_req_slot <= patch_slot[patch_choice];
      patch_req_x0 <= sampler_patch_x0[patch_choice];
      patch_req_y0 <= sampler_patch_y0[patch_choice];
    end
  end

  logic [1:0]  patch_valid, patch_ready, patch_last, patch_error_word, patch_filling;
  logic [1:0]  patch_word_taken;
  logic [31:0] patch_data [2];
  logic [8:0]  patch_words_left [2];
  logic [IndexWidth-1:0] patches_taken [2];

  assign patch_valid = {patch_r_valid, patch_l_valid};
  assign patch_last = {patch_r_last, patch_l_last};
  assign patch_error_word = {patch_r_error, patch_l_error} & patch_last;
  assign patch_data[0] = patch_l_data;
  assign patch_data[1] = patch_r_data;
  assign patch_l_ready = patch_ready[0];
  assign patch_r_ready = patch_ready[1];

  // A patch is 32 lines of 8 words, or 9 when x0 is not a multiple of 4. The
  // rest of a patch cut by an error word is filled with zero words, and so is
  // every patch of a draining camera and a request that a memory reset takes
  // back, since no word and no error word will come for it.
  logic [1:0] patch_withdrawn;

  assign patch_withdrawn = {2{domain_in_reset[0] && patch_req_valid && !patch_req_ready}} &
                           {patch_req_camera, !patch_req_camera};

  for (genvar c = 0; c < 2; c++) begin : patch_data_path
    assign sampler_patch_valid[c] = patch_filling[c] ||
                                    (patch_valid[c] && !patch_error_word[c]);
    assign sampler_patch_data[c] = patch_filling[c] ? '0 : patch_data[c];
    assign patch_ready[c] = alive && !patch_filling[c] &&
                            (patch_error_word[c] || (sampler_patch_ready[c] && sampler_live[c]));
    assign patch_word_taken[c] = sampler_patch_valid[c] && sampler_patch_ready[c] &&
                                 sampler_live[c];
    assign patch_error[c] = patch_valid[c] && patch_ready[c] && patch_error_word[c];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        patch_words_left[c] <= '0;
        patch_filling[c] <= 1'b0;
        patch_error_seen[c] <= 1'b0;
      end else begin
        patch_error_seen[c] <= patch_error[c];

        if (patch_accept[c]) begin
          patch_words_left[c] <= (sampler_patch_x0[c][1:0] == 2'd0) ? 9'd256 : 9'd288;
          patch_filling[c] <= patch_drain[c];
        end else begin
          if (patch_word_taken[c]) patch_words_left[c] <= patch_words_left[c] - 1'b1;
          if ((patch_error[c] || patch_withdrawn[c]) && patch_words_left[c] != '0) patch_filling[c] <= 1'b1;
          else if (patch_word_taken[c] && patch_words_left[c] == 9'd1) patch_filling[c] <= 1'b0;
        end
      end
    end

    // A memory reset aborts the pair only while patches of its list are still
    // owed, and the scheduler takes that as a patch error of the granted list.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) patches_taken[c] <= '0;
      else if (set_grant[c]) patches_taken[c] <= '0;
      else if (patch_word_taken[c] && patch_words_left[c] == 9'd1) patches_taken[c] <= patches_taken[c] + 1'b1;
    end

    assign patch_cut[c] = domain_in_reset[0] && patches_taken[c] != desc_count[c];
  end

  // ------------------------------------------------------------------
  // matcher

  logic [1:0] store_write_ready;

  lw_matcher #(.K(K)) matcher (
    .clk                      (array_clock),
    .rst_n                    (rst_n),
    .clk_en                   (array_clock_en),
    .left_desc_write_valid    (desc_write_valid[0] && sampler_live[0]),
    .left_desc_write_index    (desc_write_index[0]),
    .left_desc_write_element  (desc_write_element[0]),
    .left_desc_write_byte     (desc_write_byte[0]),
    .left_desc_write_zero     (desc_write_zero[0]),
    .left_desc_write_slot     (set_slot[0]),
    .left_desc_write_ready    (store_write_ready[0]),
    .right_desc_write_valid   (desc_write_valid[1] && sampler_live[1]),
    .right_desc_write_index   (desc_write_index[1]),
    .right_desc_write_element (desc_write_element[1]),
    .right_desc_write_byte    (desc_write_byte[1]),
    .right_desc_write_zero    (desc_write_zero[1]),
    .right_desc_write_slot    (set_slot[1]),
    .right_desc_write_ready   (store_write_ready[1]),
    .pair_start               (pair_start),
    .set_a                    (set_a),
    .count_a                  (count_a),
    .set_b                    (set_b),
    .count_b                  (count_b),
    .ratio_q8                 (pair_ratio_q8),
    .pair_busy                (pair_busy),
    .pair_done                (pair_done),
    .match_valid              (match_valid),
    .match_a                  (match_a),
    .match_b                  (match_b),
    .match_d1                 (match_d1),
    .match_d2                 (match_d2),
    .match_last               (match_last),
    .match_ready              (match_ready),
    .read_req_valid           (read_req_valid),
    .read_set                 (read_set),
    .read_index               (read_index),
    .read_req_ready           (read_req_ready),
    .read_data_valid          (read_data_valid),
    .read_data                (read_data),
    .read_data_zero           (read_data_zero),
    .read_data_last           (read_data_last),
    .read_data_ready          (read_data_ready)
  );

  assign desc_write_ready = store_write_ready & {2{array_live}};

  // ------------------------------------------------------------------
  // result formatter

  lw_result_formatter formatter (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .header_valid               (header_valid),
    .header_ready               (header_ready),
    .header_sequence            (header_sequence),
    .header_trigger_index       (header_trigger_index),
    .header_width_units         (header_width_units),
    .header_height_units        (header_height_units),
    .header_descriptors         (header_descriptors),
    .header_present             (header_present),
    .header_has_previous        (header_has_previous),
    .header_stale               (header_stale),
    .header_outside_window      (header_outside_window),
    .header_set_slot            (header_set_slot),
    .header_pairing_run         (header_pairing_run),
    .header_previous_left       (header_previous_left),
    .header_previous_right      (header_previous_right),
    .header_sync_index_left     (header_sync_index_left),
    .header_sync_index_right    (header_sync_index_right),
    .header_sync_cycles_left    (header_sync_cycles_left),
    .header_sync_cycles_right   (header_sync_cycles_right),
    .header_sync_period_left    (header_sync_period_left),
    .header_sync_period_right   (header_sync_period_right),
    .header_trigger_delay_left  (header_trigger_delay_left),
    .header_trigger_delay_right (header_trigger_delay_right),
    .list_valid                 (formatter_list_valid),
    .list_count_left            (topk_list_count[0]),
    .list_count_right           (topk_list_count[1]),
    .list_read_request          (formatter_read_request),
    .list_read_camera           (formatter_read_camera),
    .list_read_index            (formatter_read_index),
    .list_read_grant            (formatter_read_grant),
    .list_x_left                (list_x[0]),
    .list_y_left                (list_y[0]),
    .list_key_left              (list_key[0]),
    .list_x_right               (list_x[1]),
    .list_y_right               (list_y[1]),
    .list_key_right             (list_key[1]),
    .list_done                  (formatter_list_done),
    .read_req_valid             (read_req_valid),
    .read_set                   (read_set),
    .read_index                 (read_index),
    .read_req_ready             (read_req_ready && array_live),
    .read_data_valid            (read_data_valid && array_live),
    .read_data                  (read_data),
    .read_data_zero             (read_data_zero),
    .read_data_last             (read_data_last),
    .read_data_ready            (read_data_ready),
    .readout_done               (readout_done),
    .readout_active             (readout_active),
    .readout_next               (readout_next),
    .match_valid                (match_valid && array_live),
    .match_a                    (match_a),
    .match_b                    (match_b),
    .match_d1                   (match_d1),
    .match_d2                   (match_d2),
    .match_ready                (match_ready),
    .pair_done                  (pair_done && array_live),
    .admitted_pairs             (admitted_pairs),
    .dropped_pairs              (dropped_pairs),
    .aborted_pairs              (aborted_pairs),
    .discarded_left             (discarded_left),
    .discarded_right            (discarded_right),
    .loss_events                (loss_events),
    .dropped_records            (dropped_records),
    .memory_reset               (domain_in_reset[0]),
    .record_dropped             (record_dropped),
    .result_valid               (result_valid),
    .result_ready               (result_ready),
    .result_data                (result_data),
    .result_last                (result_last)
  );

  // ------------------------------------------------------------------
  // trace taps, registered once

  logic [107:0] trace_group [4];

  assign trace_group[0] = {31'd0, frame_start, frame_event_ready, frame_event_valid,
                           pair_admitted, replay_req_ready, replay_req_valid,
                           replay_r_last, replay_r_ready, replay_r_valid, replay_r_data,
                           replay_l_last, replay_l_ready, replay_l_valid, replay_l_data};

  assign trace_group[1] = {28'd0, score_frame_done & score_live,
                           cand_ready[1], cand_valid[1] && score_live[1], cand_key[1],
                           cand_y[1], cand_x[1],
                           cand_ready[0], cand_valid[0] && score_live[0], cand_key[0],
                           cand_y[0], cand_x[0]};

  assign trace_group[2] = {20'd0, desc_done & sampler_live,
                           desc_write_ready[1], desc_write_valid[1] && sampler_live[1],
                           desc_write_zero[1], desc_write_byte[1], desc_write_element[1],
                           desc_write_index[1],
                           desc_write_ready[0], desc_write_valid[0] && sampler_live[0],
                           desc_write_zero[0], desc_write_byte[0], desc_write_element[0],
                           desc_write_index[0],
                           patch_r_last, patch_r_ready, patch_r_valid,
                           patch_l_last, patch_l_ready, patch_l_valid,
                           patch_req_y0, patch_req_x0, patch_req_slot, patch_req_camera,
                           patch_req_ready, patch_req_valid};

  assign trace_group[3] = {phase, write_taken, event_dropped, result_last, result_ready,
                           result_valid, result_data, pair_done && array_live, pair_start,
                           pairing, match_ready, match_valid && array_live, match_d2,
                           match_d1, match_b, match_a};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trace_tap <= '0;
    else trace_tap <= {trace_group[3], trace_group[2], trace_group[1], trace_group[0]};
  end

endmodule

`default_nettype wire
