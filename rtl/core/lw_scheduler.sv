// Frame scheduler
//
// The scheduler keeps the last two complete frames of each camera, pairs the
// newest ones that agree in trigger index and size, locks their slots on the
// memory side and runs each admitted pair through replay, the
// descriptor phase, the three pairings and the record header. Up to four
// pairs are in flight in a ring of records, and every stage takes its pairs
// in ring order. Descriptor sets are chosen at admission from a per-camera
// pointer and granted to a sampler only when no reader holds them, and an
// error completion aborts the pair and every younger one, rolling the set
// pointers, previous frames and sequence numbers back to the aborted pair.
`default_nettype none

module lw_scheduler
  import lw_pkg::*;
#(
  parameter int K = 512
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // settings
  input  logic                     control_run,
  input  logic                     control_descriptors,
  input  logic [MinScoreWidth-1:0] min_score,
  input  logic [7:0]               ratio_q8,
  input  logic [31:0]              start_interval,
  input  logic [31:0]              frame_period,
  input  logic [31:0]              pair_window,
  input  logic [4:0]               domain_in_reset,

  // status and counter events
  output logic [1:0]               pixel_clock_present,
  output logic [1:0]               camera_joined,
  output logic                     pair_in_flight,
  output logic                     timestamp_stale,
  output logic [31:0]              sequence_number,
  output logic [31:0]              timestamp,
  output logic [31:0]              sync_count,
  output logic [31:0]              sync_period,
  output logic [31:0]              sync_age,
  output logic                     pair_admitted,
  output logic                     event_dropped,
  output logic                     event_aborted,
  output logic [1:0]               event_discarded,
  output logic [1:0]               event_loss,
  output logic                     event_window,

  // frame timer, sensors and timestamps
  output logic [1:0]               trigger,
  output logic [15:0]              trigger_index,
  output logic [1:0]               camera_lost,
  input  logic [1:0]               frame_start,
  input  logic [1:0]               monitor_toggle,
  input  logic                     imu_sync,

  // frame events
  input  logic                     frame_event_valid,
  output logic                     frame_event_ready,
  input  logic                     frame_event_camera,
  input  logic [1:0]               frame_event_slot,
  input  logic                     frame_event_discard,
  input  logic [15:0]              frame_event_trigger,
  input  logic [4:0]               frame_event_width,
  input  logic [4:0]               frame_event_height,

  // slot messages
  output logic                     slot_req_valid,
  input  logic                     slot_req_ready,
  output logic [1:0]               slot_req_kind,
  output logic                     slot_req_entry,
  output logic [1:0]               slot_req_use,
  output logic [1:0]               slot_req_slot_l,
  output logic [1:0]               slot_req_slot_r,
  output logic [15:0]              slot_req_trigger,
  output logic [4:0]               slot_req_width,
  output logic [4:0]               slot_req_height,
  input  logic                     slot_rsp_valid,
  output logic                     slot_rsp_ready,
  input  logic [1:0]               slot_rsp_kind,
  input  logic                     slot_rsp_entry,
  input  logic                     slot_rsp_error,

  // replay
  output logic                     replay_req_valid,
  input  logic                     replay_req_ready,
  output logic                     replay_req_camera,
  output logic [1:0]               replay_req_slot,
  input  logic [1:0]               replay_error,

  // score pipelines and top-k
  output logic [1:0]               score_frame_start,
  output logic [XWidth-1:0]        score_width,
  output logic [YWidth-1:0]        score_height,
  output logic [MinScoreWidth-1:0] score_min_score,
  input  logic [1:0]               score_busy,
  input  logic [1:0]               score_frame_done,
  input  logic [1:0]               score_frame_empty,
  input  logic [1:0]               topk_start_ready,

  // descriptor samplers
  input  logic [1:0]               set_request,
  output logic [1:0]               set_grant,
  output logic [1:0]               set_slot,
  input  logic [1:0]               desc_done,
  input  logic [IndexWidth-1:0]    desc_count_left,
  input  logic [IndexWidth-1:0]    desc_count_right,
  output logic [1:0]               patch_slot_left,
  output logic [1:0]               patch_slot_right,
  output logic [1:0]               patch_drain,
  input  logic [1:0]               patch_error,
  output logic [1:0]               list_drop,

  // matcher
  output logic                     pair_start,
  output logic [1:0]               set_a,
  output logic [IndexWidth-1:0]    count_a,
  output logic [1:0]               set_b,
  output logic [IndexWidth-1:0]    count_b,
  output logic [7:0]               pair_ratio_q8,
  input  logic                     pair_busy,
  input  logic                     pair_done,
  output logic [1:0]               pairing,

  // record header
  output logic                     header_valid,
  input  logic                     header_ready,
  output logic [31:0]              header_sequence,
  output logic [15:0]              header_trigger_index,
  output logic [4:0]               header_width_units,
  output logic [4:0]               header_height_units,
  output logic                     header_descriptors,
  output logic [1:0]               header_present,
  output logic [1:0]               header_has_previous,
  output logic [1:0]               header_stale,
  output logic [1:0]               header_outside_window,
  output logic [1:0]               header_set_slot,
  output logic [2:0]               header_pairing_run,
  output logic [31:0]              header_previous_left,
  output logic [31:0]              header_previous_right,
  output logic [31:0]              header_sync_index_left,
  output logic [31:0]              header_sync_index_right,
  output logic [31:0]              header_sync_cycles_left,
  output logic [31:0]              header_sync_cycles_right,
  output logic [31:0]              header_sync_period_left,
  output logic [31:0]              header_sync_period_right,
  output logic [31:0]              header_trigger_delay_left,
  output logic [31:0]              header_trigger_delay_right,
  input  logic [3:0]               readout_done,
  output logic                     protocol_error
);

  localparam int Records = 4;

  localparam logic [1:0] KindLock = 2'd0;
  localparam logic [1:0] KindRead = 2'd1;
  localparam logic [1:0] KindRelease = 2'd2;
  localparam logic [1:0] ResponseGrant = 2'd0;
  localparam logic [1:0] ResponseRefuse = 2'd1;
  localparam logic [1:0] ResponseReadEnd = 2'd3;

  localparam logic [1:0] PairingLL = 2'd0;
  localparam logic [1:0] PairingRR = 2'd1;
  localparam logic [1:0] PairingLR = 2'd2;

`ifndef SYNTHESIS
  initial if (K > 1023) $fatal(1, "K must fit the 10-bit keypoint index");
`endif

  logic alive, memory_reset;

  assign memory_reset = domain_in_reset[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= 1'b1;
  end

  // ------------------------------------------------------------------
  // frame timer, timestamps, camera monitors

  logic trigger_pulse;

  lw_frame_timer frame_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_period  (frame_period),
    .trigger       (trigger),
    .trigger_pulse (trigger_pulse),
    .trigger_index (trigger_index)
  );

  logic [31:0] found_sync_index, found_sync_cycles, found_sync_period, found_delay;
  logic        found_stale;

  lw_timestamps timestamps (
    .clk               (clk),
    .rst_n             (rst_n),
    .imu_sync          (imu_sync),
    .trigger_pulse     (trigger_pulse),
    .trigger_index     (trigger_index),
    .frame_start       (frame_start),
    .timestamp         (timestamp),
    .sync_count        (sync_count),
    .sync_period       (sync_period),
    .sync_age          (sync_age),
    .stale             (timestamp_stale),
    .lookup_camera     (frame_event_camera),
    .lookup_trigger    (frame_event_trigger),
    .found_sync_index  (found_sync_index),
    .found_sync_cycles (found_sync_cycles),
    .found_sync_period (found_sync_period),
    .found_delay       (found_delay),
    .found_stale       (found_stale)
  );

  logic [1:0] clock_present, loss_pulse;

  for (genvar c = 0; c < 2; c++) begin : monitor
    lw_camera_monitor unit (
      .clk     (clk),
      .rst_n   (rst_n),
      .toggle  (monitor_toggle[c]),
      .present (clock_present[c]),
      .lost    (loss_pulse[c])
    );
  end

  assign pixel_clock_present = clock_present;
  assign camera_lost = ~clock_present;
  assign event_loss = loss_pulse;

  // ------------------------------------------------------------------
  // state

  // cameras and their newest complete frames
  logic [1:0]  lost, joined;
  logic [1:0]  newest_valid, newest_consumed, newest_stale;
  logic [1:0]  newest_slot [2];
  logic [15:0] newest_trigger [2];
  logic [4:0]  newest_width [2];
  logic [4:0]  newest_height [2];
  logic [31:0] newest_sync_index [2];
  logic [31:0] newest_sync_cycles [2];
  logic [31:0] newest_sync_period [2];
  logic [31:0] newest_delay [2];

  // and the complete frame before the newest
  logic [1:0]  older_valid, older_consumed, older_stale;
  logic [1:0]  older_slot [2];
  logic [15:0] older_trigger [2];
  logic [4:0]  older_width [2];
  logic [4:0]  older_height [2];
  logic [31:0] older_sync_index [2];
  logic [31:0] older_sync_cycles [2];
  logic [31:0] older_sync_period [2];
  logic [31:0] older_delay [2];

  // the pair that was ready in the cycle before
  logic        held_ready;
  logic [15:0] held_trigger;
  logic [4:0]  held_width, held_height;

  // pair records
  logic [Records-1:0] rec_valid, rec_locking, rec_admitted, rec_locked, rec_aborted;
  logic [Records-1:0] rec_matched, rec_handed, rec_formatted, rec_entry, rec_descriptors, rec_reading;
  logic [Records-1:0] rec_cut;
  logic [1:0]  rec_use [Records];
  logic [1:0]  rec_replayed [Records];
  logic [1:0]  rec_empty [Records];
  logic [1:0]  rec_sampled [Records];
  logic [1:0]  rec_dropped [Records];
  logic [1:0]  rec_set [Records];
  logic [1:0]  rec_previous_set [Records];
  logic [1:0]  rec_has_previous [Records];
  logic [1:0]  rec_outside [Records];
  logic [1:0]  rec_stale [Records];
  logic [1:0]  rec_slot [Records][2];
  logic [15:0] rec_trigger [Records];
  logic [4:0]  rec_width [Records];
  logic [4:0]  rec_height [Records];
  logic [7:0]  rec_ratio [Records];
  logic [31:0] rec_sequence [Records];
  logic [31:0] rec_previous [Records][2];
  logic [31:0] rec_sync_index [Records][2];
  logic [31:0] rec_sync_cycles [Records][2];
  logic [31:0] rec_sync_period [Records][2];
  logic [31:0] rec_delay [Records][2];
  logic [1:0]  head_index, next_index;

  // per-camera rotation and previous frame
  logic [1:0]  pointer, last_set, last_valid;
  logic [31:0] last_sequence [2];

  // descriptor sets, numbered {camera, slot}
  logic [3:0]            set_own, set_next, set_readout;
  logic [IndexWidth-1:0] set_count [4];

  // stages
  logic [1:0]  entry_busy, entry_reading, read_pending, release_pending;
  logic [1:0]  entry_record [2];
  logic        lock_waiting, select_valid;
  logic [1:0]  select_use, select_older, loss_pending;
  logic        replaying;
  logic [1:0]  replay_index, replay_todo, replay_waiting, replay_open;
  logic [1:0]  replay_record [2];
  logic [1:0]  granted;
  logic [1:0]  grant_index [2];
  logic        match_active;
  logic [1:0]  match_record;
  logic        formatter_busy;
  logic [1:0]  formatter_record, header_record;
  logic [31:0] since_admission, since_select, select_age;
  logic [2:0]  drops_pending;
  logic [3:0]  aborts_pending;

  // ------------------------------------------------------------------
  // ring order, oldest first

  logic [1:0] order [Records];
  logic [1:0] position [Records];

  always_comb begin
    for (int k = 0; k < Records; k++) order[k] = head_index + 2'(k);
    for (int i = 0; i < Records; i++) position[i] = 2'(i) - head_index;
  end

  logic [Records-1:0] rec_live, rec_replay_open, rec_sampled_all;

  // A replay error can still come after frame_done, so a pair counts as
  // sampled only once its replay has ended as well.
  for (genvar i = 0; i < Records; i++) begin : live
    assign rec_live[i] = rec_valid[i] && rec_admitted[i];
    assign rec_replay_open[i] = (replay_open[0] && replay_record[0] == 2'(i)) ||
                                (replay_open[1] && replay_record[1] == 2'(i));
    assign rec_sampled_all[i] = (rec_sampled[i] & rec_use[i]) == rec_use[i] && !rec_replay_open[i];
  end

  // ------------------------------------------------------------------
  // frame age

  // A frame leaves pairing once the trigger index has moved 2^15 past its
  // own. The check runs in every cycle, so the frame is consumed long before
  // the 16-bit index can come round to a later trigger with the same value.
  localparam logic [15:0] AgeLimit = 16'h8000;

  logic [1:0] newest_aged, older_aged;
  logic       event_aged;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      newest_aged[c] = 16'(trigger_index - newest_trigger[c]) >= AgeLimit;
      older_aged[c] = 16'(trigger_index - older_trigger[c]) >= AgeLimit;
    end
  end

  assign event_aged = 16'(trigger_index - frame_event_trigger) >= AgeLimit;

  // ------------------------------------------------------------------
  // pair readiness

  logic [1:0] present, fresh, older_fresh;
  logic       frames_agree, match_newest, match_left_newest, match_right_newest, match_older;
  logic       pair_ready;
  logic [1:0] pick_older;
  logic       pick_camera;
  logic [15:0] pick_trigger;
  logic [4:0]  pick_width, pick_height;

  assign present = ~lost;
  assign fresh = newest_valid & ~newest_consumed;
  assign older_fresh = older_valid & ~older_consumed;

  // Every camera holds two complete frames, so four pairings are compared.
  // Trigger indices only rise within a camera, so at most one of the two
  // mixed pairings can agree, and the newest agreeing pair wins.
  assign frames_agree = newest_trigger[0] == newest_trigger[1] &&
                        newest_width[0] == newest_width[1] && newest_height[0] == newest_height[1];
  assign match_newest = fresh == 2'b11 && frames_agree;
  assign match_left_newest = fresh[0] && older_fresh[1] && newest_trigger[0] == older_trigger[1] &&
                             newest_width[0] == older_width[1] && newest_height[0] == older_height[1];
  assign match_right_newest = older_fresh[0] && fresh[1] && older_trigger[0] == newest_trigger[1] &&
                              older_width[0] == newest_width[1] && older_height[0] == newest_height[1];
  assign match_older = older_fresh == 2'b11 && older_trigger[0] == older_trigger[1] &&
                       older_width[0] == older_width[1] && older_height[0] == older_height[1];

  // A lost camera leaves a single-camera pair of the other one's newest frame.
  always_comb begin
    pick_older = 2'b00;
    if (present == 2'b11) begin
      pair_ready = match_newest || match_left_newest || match_right_newest || match_older;
      if (!match_newest) begin
        if (match_left_newest) pick_older = 2'b10;
        else if (match_right_newest) pick_older = 2'b01;
        else pick_older = 2'b11;
      end
    end else begin
      pair_ready = present != 2'b00 && (fresh & present) == present;
    end
  end

  assign pick_camera = !present[0];
  assign pick_trigger = pick_older[pick_camera] ? older_trigger[pick_camera] : newest_trigger[pick_camera];
  assign pick_width = pick_older[pick_camera] ? older_width[pick_camera] : newest_width[pick_camera];
  assign pick_height = pick_older[pick_camera] ? older_height[pick_camera] : newest_height[pick_camera];

  // A ready pair that is no longer the chosen one, without having been
  // admitted, is dropped. Its frames are marked consumed in the same cycle so
  // that it is counted once and never admitted later.
  logic       pair_dropping;
  logic [1:0] drop_newest, drop_older;

  assign pair_dropping = held_ready && !(pair_ready && pick_trigger == held_trigger &&
                                         pick_width == held_width && pick_height == held_height);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      drop_newest[c] = pair_dropping && newest_valid[c] && newest_trigger[c] == held_trigger;
      drop_older[c] = pair_dropping && older_valid[c] && older_trigger[c] == held_trigger;
    end
  end

  // ------------------------------------------------------------------
  // admission conditions

  logic       locking_active, units_ready, interval_elapsed, entry_free, do_select;
  logic [2:0] locked_pairs;
  logic [2:0] lists_held [2];
  logic       select_entry, select_camera;

  always_comb begin
    locked_pairs = '0;
    lists_held[0] = '0;
    lists_held[1] = '0;
    for (int i = 0; i < Records; i++) begin
      if (rec_valid[i] && (rec_locked[i] || rec_locking[i])) locked_pairs = locked_pairs + 3'd1;
      for (int c = 0; c < 2; c++)
        if (rec_live[i] && rec_replayed[i][c] && !rec_sampled[i][c])
          lists_held[c] = lists_held[c] + 3'd1;
    end
  end

  assign locking_active = |(rec_valid & rec_locking);
  assign units_ready = ((~score_busy & topk_start_ready) | ~present) == 2'b11;
  assign interval_elapsed = since_admission >= start_interval;
  assign select_age = since_select == '1 ? since_select : since_select + 32'd1;
  assign entry_free = entry_busy != 2'b11;
  assign select_entry = entry_busy[0];
  assign select_camera = !select_use[0];

  // Admission takes a select cycle and an issue cycle. Frame events and loss
  // updates wait in both, because the issue stage writes the newest entries
  // that the select stage read.
  assign do_select = alive && control_run && !memory_reset && pair_ready && !select_valid &&
                     !locking_active && !replaying && locked_pairs < 3'd2 && lists_held[0] < 3'd2 &&
                     lists_held[1] < 3'd2 && !rec_valid[next_index] && units_ready &&
                     interval_elapsed && entry_free;

  // ------------------------------------------------------------------
  // frame events

  logic       event_take, event_complete;
  logic [1:0] started;

  assign frame_event_ready = alive && !do_select && !select_valid;
  assign event_take = frame_event_valid && frame_event_ready;

  // A frame that was in progress at a core reset still carries a trigger
  // index of the old numbering, so a camera's frames are taken only once its
  // first frame start since the reset has been seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started <= '0;
    else started <= started | frame_start;
  end

  // A frame that completed before the front end was held is not taken, so a
  // camera rejoins only with a frame captured after its loss.
  assign event_complete = event_take && !frame_event_discard && clock_present[frame_event_camera] &&
                          started[frame_event_camera] && !memory_reset;

  // ------------------------------------------------------------------
  // slot responses

  logic response_take, response_locking, grant_take, refuse_take, read_end_take, response_unexpected;

  assign response_take = slot_rsp_valid && slot_rsp_ready;
  assign response_locking = rec_valid[next_index] && rec_locking[next_index] &&
                            rec_entry[next_index] == slot_rsp_entry;
  assign grant_take = response_take && response_locking && slot_rsp_kind == ResponseGrant &&
                      !slot_rsp_error;
  assign refuse_take = response_take && response_locking && !grant_take &&
                       (slot_rsp_kind == ResponseRefuse || slot_rsp_kind == ResponseGrant);
  assign read_end_take = response_take && entry_reading[slot_rsp_entry] &&
                         slot_rsp_kind == ResponseReadEnd;

  // A grant with the error flag is taken as a refusal. Any other response
  // that the entry does not expect is flagged and otherwise ignored.
  assign response_unexpected = response_take && !(response_locking &&
                               (slot_rsp_kind == ResponseGrant || slot_rsp_kind == ResponseRefuse)) &&
                               !read_end_take;

  // ------------------------------------------------------------------
  // aborts

  logic [Records-1:0] abort_hit, abort_seen, abort_live, rolled_back, newly_aborted, patch_reads_open;
  logic [1:0]         lists_owed [Records];
  logic               abort_now;
  logic [1:0]         abort_root;
  logic [1:0]         rollback_found;
  logic [1:0]         rollback_index [2];
  logic [2:0]         abort_count;

  // The causes of an abort are registered, and the abort with its rollback
  // acts one cycle later. That keeps the error inputs off the rollback
  // multiplexers and slot_rsp_ready. A pair admitted in between is younger
  // than the one hit, so it is aborted with it.
  //
  // A memory reset aborts a pair only while it still has patch words to
  // come. For a list that its sampler works on, the core reports that through
  // patch_error, so here a camera owes patch reads while its list is neither
  // sampled nor granted before this cycle and has keypoints. The length of a
  // list is known only at the end of its replay, so a pair whose locks a
  // memory reset took (rec_cut) is aborted once a list of it turns out to owe
  // reads. No pair is admitted while one is in replay, so such a late abort
  // meets no pair admitted after the reset.
  always_comb begin
    for (int i = 0; i < Records; i++) begin
      for (int c = 0; c < 2; c++)
        lists_owed[i][c] = rec_use[i][c] && rec_replayed[i][c] && !rec_empty[i][c] &&
                           !rec_sampled[i][c] && !(granted[c] && !set_grant[c] && grant_index[c] == 2'(i));
      patch_reads_open[i] = lists_owed[i] != 2'b00;

      abort_hit[i] = rec_live[i] && !rec_aborted[i] &&
                     ((replay_open[0] && replay_record[0] == 2'(i) && replay_error[0]) ||
                      (replay_open[1] && replay_record[1] == 2'(i) && replay_error[1]) ||
                      (granted[0] && grant_index[0] == 2'(i) && patch_error[0]) ||
                      (granted[1] && grant_index[1] == 2'(i) && patch_error[1]) ||
                      (((memory_reset && rec_locked[i]) || rec_cut[i]) && patch_reads_open[i]));
      abort_live[i] = abort_seen[i] && rec_live[i] && !rec_aborted[i];
    end
    abort_now = |abort_live;

    abort_root = order[0];
    for (int k = Records - 1; k >= 0; k--) if (abort_live[order[k]]) abort_root = order[k];

    abort_count = '0;
    for (int i = 0; i < Records; i++) begin
      rolled_back[i] = abort_now && rec_live[i] && position[i] >= position[abort_root];
      newly_aborted[i] = rolled_back[i] && !rec_aborted[i];
      if (newly_aborted[i]) abort_count = abort_count + 3'd1;
    end

    for (int c = 0; c < 2; c++) begin
      rollback_found[c] = 1'b0;
      rollback_index[c] = order[0];
      for (int k = Records - 1; k >= 0; k--) begin
        if (newly_aborted[order[k]] && rec_use[order[k]][c]) begin
          rollback_found[c] = 1'b1;
          rollback_index[c] = order[k];
        end
      end
    end
  end

  assign slot_rsp_ready = alive && !abort_now;

  // ------------------------------------------------------------------
  // stage heads, each the oldest record that still needs the stage

  // The ring-order search is registered, and a stage acts on the record found
  // in the cycle before once that record still needs the stage. No older
  // record can start to need a stage, because records are admitted at the
  // young end, so the held record is still the oldest. Moving on to the next
  // record costs one cycle.
  logic [1:0] sample_search [2];
  logic [1:0] drop_search [2];
  logic [1:0] match_search, header_search;
  logic [1:0] sample_found, grant_now;
  logic [1:0] sample_index [2];
  logic [1:0] drop_found;
  logic [1:0] drop_index [2];
  logic       match_found, header_found;
  logic [1:0] match_index, header_index;
  logic [3:0] set_busy;

  assign set_busy = set_own | set_next | set_readout;

  always_comb begin
    match_search = order[0];
    header_search = order[0];
    for (int c = 0; c < 2; c++) begin
      sample_search[c] = order[0];
      drop_search[c] = order[0];
    end

    for (int k = Records - 1; k >= 0; k--) begin
      if (rec_live[order[k]] && !rec_matched[order[k]]) match_search = order[k];
      if (rec_live[order[k]] && !rec_handed[order[k]]) header_search = order[k];
      for (int c = 0; c < 2; c++) begin
        if (rec_live[order[k]] && rec_use[order[k]][c] && !rec_sampled[order[k]][c])
          sample_search[c] = order[k];
        if (rec_live[order[k]] && rec_aborted[order[k]] && rec_sampled[order[k]][c] &&
            rec_use[order[k]][c] && !rec_dropped[order[k]][c])
          drop_search[c] = order[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_index <= '0;
      header_index <= '0;
      sample_index[0] <= '0;
      sample_index[1] <= '0;
      drop_index[0] <= '0;
      drop_index[1] <= '0;
    end else begin
      match_index <= match_search;
      header_index <= header_search;
      for (int c = 0; c < 2; c++) begin
        sample_index[c] <= sample_search[c];
        drop_index[c] <= drop_search[c];
      end
    end
  end

  always_comb begin
    match_found = rec_live[match_index] && !rec_matched[match_index];
    header_found = rec_live[header_index] && !rec_handed[header_index];
    for (int c = 0; c < 2; c++) begin
      sample_found[c] = rec_live[sample_index[c]] && rec_use[sample_index[c]][c] &&
                        !rec_sampled[sample_index[c]][c];
      drop_found[c] = rec_live[drop_index[c]] && rec_aborted[drop_index[c]] &&
                      rec_sampled[drop_index[c]][c] && rec_use[drop_index[c]][c] &&
                      !rec_dropped[drop_index[c]][c];
    end

    for (int c = 0; c < 2; c++) begin
      grant_now[c] = alive && set_request[c] && !granted[c] && sample_found[c] &&
                     rec_replayed[sample_index[c]][c] && !abort_now &&
                     !set_busy[{1'(c), rec_set[sample_index[c]][c]}] &&
                     !(rec_cut[sample_index[c]] && !rec_aborted[sample_index[c]] &&
                       !rec_empty[sample_index[c]][c]);
    end
  end

  // pairings of a record: [0] LL, [1] RR, [2] LR
  logic [2:0] match_runs;
  logic [1:0] first_pairing;
  logic       another_pairing;
  logic [1:0] following_pairing;

  assign match_runs = {rec_use[match_index] == 2'b11,
                       rec_use[match_index][1] && rec_has_previous[match_index][1],
                       rec_use[match_index][0] && rec_has_previous[match_index][0]};
  assign first_pairing = match_runs[0] ? PairingLL : match_runs[1] ? PairingRR : PairingLR;

  always_comb begin
    another_pairing = 1'b0;
    following_pairing = PairingLR;
    if (pairing == PairingLL && match_runs[1]) begin
      another_pairing = 1'b1;
      following_pairing = PairingRR;
    end else if (pairing != PairingLR && match_runs[2]) begin
      another_pairing = 1'b1;
      following_pairing = PairingLR;
    end
  end

  logic match_start, match_next, match_finish;

  assign match_start = !match_active && match_found && !rec_aborted[match_index] &&
                       rec_sampled_all[match_index] && match_runs != 3'b000 && !pair_busy;
  assign match_next = match_active && pair_done && another_pairing;
  assign match_finish = match_active && pair_done && !another_pairing;

  // operands of a pairing
  function automatic logic [3:0] operands(input logic [1:0] kind, input logic [1:0] sets,
                                          input logic [1:0] previous_sets);
    case (kind)
      PairingLL: return {1'b0, sets[0], 1'b0, previous_sets[0]};
      PairingRR: return {1'b1, sets[1], 1'b1, previous_sets[1]};
      default:   return {1'b0, sets[0], 1'b1, sets[1]};
    endcase
  endfunction

  logic [3:0] start_operands, next_operands;

  assign start_operands = operands(first_pairing, rec_set[match_index], rec_previous_set[match_index]);
  assign next_operands = operands(following_pairing, rec_set[match_record],
                                  rec_previous_set[match_record]);

  // ------------------------------------------------------------------
  // sequential

  logic [IndexWidth-1:0] desc_count [2];
  logic                  release_load, read_load, lock_load, port_free, header_load, head_free;
  logic                  release_entry, read_entry;

  assign desc_count[0] = desc_count_left;
  assign desc_count[1] = desc_count_right;
  assign port_free = !slot_req_valid || slot_req_ready;
  assign release_load = port_free && release_pending != 2'b00 && !memory_reset;
  assign release_entry = !release_pending[0];
  assign read_load = port_free && !release_load && read_pending != 2'b00 && !memory_reset;
  assign read_entry = !read_pending[0];
  assign lock_load = port_free && !release_load && !read_load && lock_waiting;
  assign header_load = !header_valid && header_found && !rec_aborted[header_index] &&
                       rec_sampled_all[header_index];
  assign head_free = rec_valid[head_index] && rec_admitted[head_index] && rec_handed[head_index] &&
                     !rec_locked[head_index] &&
                     (rec_aborted[head_index] || (rec_formatted[head_index] && rec_matched[head_index]));

  assign pair_in_flight = |rec_valid;
  assign camera_joined = joined & ~lost;
  assign patch_drain = {granted[1] && rec_aborted[grant_index[1]],
                        granted[0] && rec_aborted[grant_index[0]]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
      joined <= '0;
      newest_valid <= '0;
      newest_consumed <= '0;
      newest_stale <= '0;
      older_valid <= '0;
      older_consumed <= '0;
      older_stale <= '0;
      held_ready <= 1'b0;
      held_trigger <= '0;
      held_width <= '0;
      held_height <= '0;
      for (int c = 0; c < 2; c++) begin
        newest_slot[c] <= '0;
        newest_trigger[c] <= '0;
        newest_width[c] <= '0;
        newest_height[c] <= '0;
        newest_sync_index[c] <= '0;
        newest_sync_cycles[c] <= '0;
        newest_sync_period[c] <= '0;
        newest_delay[c] <= '0;
        older_slot[c] <= '0;
        older_trigger[c] <= '0;
        older_width[c] <= '0;
        older_height[c] <= '0;
        older_sync_index[c] <= '0;
        older_sync_cycles[c] <= '0;
        older_sync_period[c] <= '0;
        older_delay[c] <= '0;
        last_sequence[c] <= '0;
        grant_index[c] <= '0;
      end

      rec_valid <= '0;
      rec_locking <= '0;
      rec_admitted <= '0;
      rec_locked <= '0;
      rec_aborted <= '0;
      rec_matched <= '0;
      rec_handed <= '0;
      rec_formatted <= '0;
      rec_entry <= '0;
      rec_descriptors <= '0;
      rec_reading <= '0;
      rec_cut <= '0;
      for (int i = 0; i < Records; i++) begin
        rec_use[i] <= '0;
        rec_replayed[i] <= '0;
        rec_empty[i] <= '0;
        rec_sampled[i] <= '0;
        rec_dropped[i] <= '0;
        rec_set[i] <= '0;
        rec_previous_set[i] <= '0;
        rec_has_previous[i] <= '0;
        rec_outside[i] <= '0;
        rec_stale[i] <= '0;
        rec_trigger[i] <= '0;
        rec_width[i] <= '0;
        rec_height[i] <= '0;
        rec_ratio[i] <= '0;
        rec_sequence[i] <= '0;
        for (int c = 0; c < 2; c++) begin
          rec_slot[i][c] <= '0;
          rec_previous[i][c] <= '0;
          rec_sync_index[i][c] <= '0;
          rec_sync_cycles[i][c] <= '0;
          rec_sync_period[i][c] <= '0;
          rec_delay[i][c] <= '0;
        end
      end
      head_index <= '0;
      next_index <= '0;

      pointer <= '0;
      last_set <= 2'b11;
      last_valid <= '0;
      set_own <= '0;
      set_next <= '0;
      set_readout <= '0;
      for (int s = 0; s < 4; s++) set_count[s] <= '0;

      entry_busy <= '0;
      entry_reading <= '0;
      read_pending <= '0;
      release_pending <= '0;
      entry_record[0] <= '0;
      entry_record[1] <= '0;
      lock_waiting <= 1'b0;
      select_valid <= 1'b0;
      select_use <= '0;
      loss_pending <= '0;
      protocol_error <= 1'b0;
      replaying <= 1'b0;
      replay_index <= '0;
      replay_todo <= '0;
      replay_waiting <= '0;
      replay_open <= '0;
      replay_record[0] <= '0;
      replay_record[1] <= '0;
      granted <= '0;
      match_active <= 1'b0;
      match_record <= '0;
      formatter_busy <= 1'b0;
      formatter_record <= '0;
      header_record <= '0;
      since_admission <= '1;
      since_select <= '1;
      drops_pending <= '0;
      aborts_pending <= '0;
      abort_seen <= '0;
      sequence_number <= '0;

      slot_req_valid <= 1'b0;
      slot_req_kind <= '0;
      slot_req_entry <= 1'b0;
      slot_req_use <= '0;
      slot_req_slot_l <= '0;
      slot_req_slot_r <= '0;
      slot_req_trigger <= '0;
      slot_req_width <= '0;
      slot_req_height <= '0;
      replay_req_valid <= 1'b0;
      replay_req_camera <= 1'b0;
      replay_req_slot <= '0;

      pair_admitted <= 1'b0;
      event_dropped <= 1'b0;
      event_aborted <= 1'b0;
      event_window <= 1'b0;
      event_discarded <= '0;
      score_frame_start <= '0;
      score_width <= '0;
      score_height <= '0;
      score_min_score <= '0;
      set_grant <= '0;
      set_slot <= '0;
      patch_slot_left <= '0;
      patch_slot_right <= '0;
      list_drop <= '0;
      pair_start <= 1'b0;
      set_a <= '0;
      set_b <= '0;
      count_a <= '0;
      count_b <= '0;
      pair_ratio_q8 <= '0;
      pairing <= PairingLL;

      header_valid <= 1'b0;
      header_sequence <= '0;
      header_trigger_index <= '0;
      header_width_units <= '0;
      header_height_units <= '0;
      header_descriptors <= 1'b0;
      header_present <= '0;
      header_has_previous <= '0;
      header_stale <= '0;
      header_outside_window <= '0;
      header_set_slot <= '0;
      header_pairing_run <= '0;
      header_previous_left <= '0;
      header_previous_right <= '0;
      header_sync_index_left <= '0;
      header_sync_index_right <= '0;
      header_sync_cycles_left <= '0;
      header_sync_cycles_right <= '0;
      header_sync_period_left <= '0;
      header_sync_period_right <= '0;
      header_trigger_delay_left <= '0;
      header_trigger_delay_right <= '0;
    end else begin
      pair_admitted <= 1'b0;
      event_window <= 1'b0;
      event_discarded <= '0;
      score_frame_start <= '0;
      set_grant <= '0;
      list_drop <= '0;
      pair_start <= 1'b0;

      // The start interval runs from the select of the last admitted pair,
      // so the lock round trip does not add to the admission interval. The
      // grant loads the cycles since that select, and a refusal leaves the
      // count of the pair admitted before. The select count restarts in the
      // issue cycle at 2, which keeps do_select off its 32 flops.
      if (since_admission != '1) since_admission <= since_admission + 32'd1;
      since_select <= select_valid ? 32'd2 : select_age;

      // counter pulses, one per cycle each
      drops_pending <= drops_pending + 3'(pair_dropping) + 3'(refuse_take) -
                       3'(drops_pending != '0);
      event_dropped <= drops_pending != '0;
      aborts_pending <= aborts_pending + 4'(abort_count) - 4'(aborts_pending != '0);
      abort_seen <= abort_hit;
      event_aborted <= aborts_pending != '0;

      // camera loss, held back during admission
      loss_pending <= loss_pending | loss_pulse;
      if (!do_select && !select_valid) begin
        for (int c = 0; c < 2; c++) begin
          if (loss_pending[c]) begin
            lost[c] <= 1'b1;
            joined[c] <= 1'b0;
            newest_valid[c] <= 1'b0;
            older_valid[c] <= 1'b0;
          end
        end
        loss_pending <= loss_pulse;
      end

      if (response_unexpected) protocol_error <= 1'b1;
      if (slot_req_valid && slot_req_ready && slot_req_kind == KindRead) entry_reading[slot_req_entry] <= 1'b1;

      // frame events
      if (event_take && frame_event_discard) event_discarded[frame_event_camera] <= 1'b1;
      // The pair chosen in this cycle is compared in the next one. Admission
      // clears the comparison, because the issue stage consumes the pair.
      held_ready <= pair_ready && !do_select && !select_valid && !memory_reset;
      held_trigger <= pick_trigger;
      held_width <= pick_width;
      held_height <= pick_height;
      newest_consumed <= newest_consumed | drop_newest | newest_aged;
      older_consumed <= older_consumed | drop_older | older_aged;

      // the newest frame moves down, and the one before it is forgotten
      if (event_complete) begin
        older_valid[frame_event_camera] <= newest_valid[frame_event_camera];
        older_consumed[frame_event_camera] <= newest_consumed[frame_event_camera] |
                                              drop_newest[frame_event_camera] |
                                              newest_aged[frame_event_camera];
        older_stale[frame_event_camera] <= newest_stale[frame_event_camera];
        older_slot[frame_event_camera] <= newest_slot[frame_event_camera];
        older_trigger[frame_event_camera] <= newest_trigger[frame_event_camera];
        older_width[frame_event_camera] <= newest_width[frame_event_camera];
        older_height[frame_event_camera] <= newest_height[frame_event_camera];
        older_sync_index[frame_event_camera] <= newest_sync_index[frame_event_camera];
        older_sync_cycles[frame_event_camera] <= newest_sync_cycles[frame_event_camera];
        older_sync_period[frame_event_camera] <= newest_sync_period[frame_event_camera];
        older_delay[frame_event_camera] <= newest_delay[frame_event_camera];
        newest_valid[frame_event_camera] <= 1'b1;
        newest_consumed[frame_event_camera] <= event_aged;
        newest_slot[frame_event_camera] <= frame_event_slot;
        newest_trigger[frame_event_camera] <= frame_event_trigger;
        newest_width[frame_event_camera] <= frame_event_width;
        newest_height[frame_event_camera] <= frame_event_height;
        newest_sync_index[frame_event_camera] <= found_sync_index;
        newest_sync_cycles[frame_event_camera] <= found_sync_cycles;
        newest_sync_period[frame_event_camera] <= found_sync_period;
        newest_delay[frame_event_camera] <= found_delay;
        newest_stale[frame_event_camera] <= found_stale;
        lost[frame_event_camera] <= 1'b0;
        joined[frame_event_camera] <= 1'b1;
      end

      // select, then issue: the record is filled and the lock goes out
      select_valid <= do_select;
      if (do_select) begin
        select_use <= present;
        select_older <= pick_older;
      end

      if (select_valid) begin
        rec_valid[next_index] <= 1'b1;
        rec_locking[next_index] <= 1'b1;
        rec_admitted[next_index] <= 1'b0;
        rec_locked[next_index] <= 1'b0;
        rec_aborted[next_index] <= 1'b0;
        rec_matched[next_index] <= 1'b0;
        rec_handed[next_index] <= 1'b0;
        rec_formatted[next_index] <= 1'b0;
        rec_reading[next_index] <= 1'b0;
        rec_cut[next_index] <= 1'b0;
        rec_entry[next_index] <= select_entry;
        rec_use[next_index] <= select_use;
        rec_replayed[next_index] <= '0;
        rec_sampled[next_index] <= '0;
        rec_dropped[next_index] <= '0;
        if (select_older[select_camera]) begin
          rec_trigger[next_index] <= older_trigger[select_camera];
          rec_width[next_index] <= older_width[select_camera];
          rec_height[next_index] <= older_height[select_camera];
        end else begin
          rec_trigger[next_index] <= newest_trigger[select_camera];
          rec_width[next_index] <= newest_width[select_camera];
          rec_height[next_index] <= newest_height[select_camera];
        end
        rec_stale[next_index] <= ((newest_stale & ~select_older) | (older_stale & select_older)) & select_use;
        for (int c = 0; c < 2; c++) begin
          if (select_older[c]) begin
            rec_slot[next_index][c] <= older_slot[c];
            rec_sync_index[next_index][c] <= older_sync_index[c];
            rec_sync_cycles[next_index][c] <= older_sync_cycles[c];
            rec_sync_period[next_index][c] <= older_sync_period[c];
            rec_delay[next_index][c] <= older_delay[c];
          end else begin
            rec_slot[next_index][c] <= newest_slot[c];
            rec_sync_index[next_index][c] <= newest_sync_index[c];
            rec_sync_cycles[next_index][c] <= newest_sync_cycles[c];
            rec_sync_period[next_index][c] <= newest_sync_period[c];
            rec_delay[next_index][c] <= newest_delay[c];
          end
        end

        // Frames older than the admitted ones can no longer be admitted.
        newest_consumed <= newest_consumed | newest_aged | (select_use & ~select_older);
        older_consumed <= older_consumed | older_aged | select_use;
        entry_busy[select_entry] <= 1'b1;
        entry_record[select_entry] <= next_index;
        lock_waiting <= 1'b1;
      end

      // slot request port, releases first
      if (release_load) begin
        slot_req_valid <= 1'b1;
        slot_req_kind <= KindRelease;
        slot_req_entry <= release_entry;
        release_pending[release_entry] <= 1'b0;
        entry_busy[release_entry] <= 1'b0;
      end else if (read_load) begin
        slot_req_valid <= 1'b1;
        slot_req_kind <= KindRead;
        slot_req_entry <= read_entry;
        read_pending[read_entry] <= 1'b0;
      end else if (lock_load) begin
        slot_req_valid <= 1'b1;
        slot_req_kind <= KindLock;
        slot_req_entry <= rec_entry[next_index];
        slot_req_use <= rec_use[next_index];
        slot_req_slot_l <= rec_slot[next_index][0];
        slot_req_slot_r <= rec_slot[next_index][1];
        slot_req_trigger <= rec_trigger[next_index];
        slot_req_width <= rec_width[next_index];
        slot_req_height <= rec_height[next_index];
        lock_waiting <= 1'b0;
      end else if (port_free) begin
        slot_req_valid <= 1'b0;
      end

      // lock refused: the pair is dropped and the record given back
      if (refuse_take) begin
        rec_valid[next_index] <= 1'b0;
        rec_locking[next_index] <= 1'b0;
        entry_busy[rec_entry[next_index]] <= 1'b0;
      end

      // lock granted: the pair is admitted
      if (grant_take) begin
        pair_admitted <= 1'b1;
        since_admission <= select_age;
        rec_locking[next_index] <= 1'b0;
        rec_admitted[next_index] <= 1'b1;
        rec_locked[next_index] <= 1'b1;
        rec_sequence[next_index] <= sequence_number;
        rec_ratio[next_index] <= ratio_q8;
        rec_descriptors[next_index] <= control_descriptors;
        sequence_number <= sequence_number + 32'd1;
        for (int c = 0; c < 2; c++) begin
          rec_outside[next_index][c] <= rec_use[next_index][c] && rec_delay[next_index][c] > pair_window;
          if (rec_use[next_index][c]) begin
            rec_set[next_index][c] <= pointer[c];
            rec_previous_set[next_index][c] <= last_set[c];
            rec_has_previous[next_index][c] <= last_valid[c];
            rec_previous[next_index][c] <= last_sequence[c];
            pointer[c] <= !pointer[c];
            last_set[c] <= pointer[c];
            last_valid[c] <= 1'b1;
            last_sequence[c] <= sequence_number;
          end
        end
        event_window <= (rec_use[next_index][0] && rec_delay[next_index][0] > pair_window) ||
                        (rec_use[next_index][1] && rec_delay[next_index][1] > pair_window);
        score_frame_start <= rec_use[next_index];
        score_width <= {rec_width[next_index], 6'd0};
        score_height <= {rec_height[next_index], 5'd0};
        score_min_score <= min_score;
        replaying <= 1'b1;
        replay_index <= next_index;
        replay_todo <= rec_use[next_index];
        replay_waiting <= rec_use[next_index];
        next_index <= next_index + 2'd1;
      end

      // replay requests, left before right
      if (!replay_req_valid || replay_req_ready) begin
        if (replay_todo != 2'b00) begin
          replay_req_valid <= 1'b1;
          replay_req_camera <= !replay_todo[0];
          replay_req_slot <= rec_slot[replay_index][!replay_todo[0]];
          replay_todo[!replay_todo[0]] <= 1'b0;
        end else begin
          replay_req_valid <= 1'b0;
        end
      end

      // replay ends with the frame_done of each camera
      if (replaying) begin
        for (int c = 0; c < 2; c++) begin
          if (score_frame_done[c] && replay_waiting[c]) begin
            replay_waiting[c] <= 1'b0;
            rec_replayed[replay_index][c] <= 1'b1;
            rec_empty[replay_index][c] <= score_frame_empty[c];
          end
        end
        if ((replay_waiting & ~score_frame_done) == 2'b00 && replay_todo == 2'b00)
          replaying <= 1'b0;
      end

      // A camera's replay is open from the grant until its score pipeline is
      // idle after frame_done, which is after the last replay word.
      for (int c = 0; c < 2; c++) begin
        if (!replay_waiting[c] && !score_busy[c]) replay_open[c] <= 1'b0;
        if (grant_take && rec_use[next_index][c]) begin
          replay_open[c] <= 1'b1;
          replay_record[c] <= next_index;
        end
      end

      // set grants and descriptor phase
      for (int c = 0; c < 2; c++) begin
        if (grant_now[c]) begin
          set_grant[c] <= 1'b1;
          set_slot[c] <= rec_set[sample_index[c]][c];
          granted[c] <= 1'b1;
          grant_index[c] <= sample_index[c];
          set_own[{1'(c), rec_set[sample_index[c]][c]}] <= 1'b1;
          if (!rec_aborted[sample_index[c]]) set_next[{1'(c), rec_set[sample_index[c]][c]}] <= 1'b1;
        end

        if (desc_done[c] && granted[c]) begin
          granted[c] <= 1'b0;
          rec_sampled[grant_index[c]][c] <= 1'b1;
          if (rec_aborted[grant_index[c]])
            set_own[{1'(c), rec_set[grant_index[c]][c]}] <= 1'b0;
          else
            set_count[{1'(c), rec_set[grant_index[c]][c]}] <= desc_count[c];
        end

        if (drop_found[c]) begin
          list_drop[c] <= 1'b1;
          rec_dropped[drop_index[c]][c] <= 1'b1;
        end
      end
      if (grant_now[0]) patch_slot_left <= rec_slot[sample_index[0]][0];
      if (grant_now[1]) patch_slot_right <= rec_slot[sample_index[1]][1];

      // formatter readout
      set_readout <= set_readout & ~readout_done;
      for (int c = 0; c < 2; c++) begin
        if (grant_now[c] && !rec_aborted[sample_index[c]])
          set_readout[{1'(c), rec_set[sample_index[c]][c]}] <= rec_descriptors[sample_index[c]];
      end

      // Once every patch of the pair has been read, the read message closes
      // the pair's reads and its read end lets the release go out. The error
      // flag of a read end changes nothing, because read errors have already
      // arrived as error words, and only a memory reset takes the locks.
      for (int i = 0; i < Records; i++) begin
        if (rec_live[i] && rec_locked[i] && rec_sampled_all[i] && !rec_reading[i]) begin
          rec_reading[i] <= 1'b1;
          read_pending[rec_entry[i]] <= 1'b1;
        end
      end

      if (read_end_take) begin
        entry_reading[slot_rsp_entry] <= 1'b0;
        if (rec_locked[entry_record[slot_rsp_entry]]) begin
          release_pending[slot_rsp_entry] <= 1'b1;
        end else begin
          entry_busy[slot_rsp_entry] <= 1'b0;
        end
        rec_locked[entry_record[slot_rsp_entry]] <= 1'b0;
      end

      // matching
      if (!match_active && match_found && rec_aborted[match_index]) begin
        rec_matched[match_index] <= 1'b1;
      end else if (!match_active && match_found && rec_sampled_all[match_index] &&
                   match_runs == 3'b000) begin
        rec_matched[match_index] <= 1'b1;
        for (int c = 0; c < 2; c++)
          if (rec_use[match_index][c]) set_own[{1'(c), rec_set[match_index][c]}] <= 1'b0;
      end

      if (match_start) begin
        match_active <= 1'b1;
        match_record <= match_index;
        pair_start <= 1'b1;
        pairing <= first_pairing;
        set_a <= start_operands[3:2];
        set_b <= start_operands[1:0];
        count_a <= set_count[start_operands[3:2]];
        count_b <= set_count[start_operands[1:0]];
        pair_ratio_q8 <= rec_ratio[match_index];
      end

      if (match_active && pair_done) begin
        if (pairing == PairingLL)
          set_next[{1'b0, rec_previous_set[match_record][0]}] <= 1'b0;
        if (pairing == PairingRR)
          set_next[{1'b1, rec_previous_set[match_record][1]}] <= 1'b0;
      end

      if (match_next) begin
        pair_start <= 1'b1;
        pairing <= following_pairing;
        set_a <= next_operands[3:2];
        set_b <= next_operands[1:0];
        count_a <= set_count[next_operands[3:2]];
        count_b <= set_count[next_operands[1:0]];
      end

      if (match_finish) begin
        match_active <= 1'b0;
        rec_matched[match_record] <= 1'b1;
        for (int c = 0; c < 2; c++)
          if (rec_use[match_record][c]) set_own[{1'(c), rec_set[match_record][c]}] <= 1'b0;
      end

      // record header, in ring order
      if (header_load) begin
        header_valid <= 1'b1;
        header_record <= header_index;
        header_sequence <= rec_sequence[header_index];
        header_trigger_index <= rec_trigger[header_index];
        header_width_units <= rec_width[header_index];
        header_height_units <= rec_height[header_index];
        header_descriptors <= rec_descriptors[header_index];
        header_present <= rec_use[header_index];
        header_has_previous <= rec_has_previous[header_index] & rec_use[header_index];
        header_stale <= rec_stale[header_index];
        header_outside_window <= rec_outside[header_index];
        header_set_slot <= rec_set[header_index];
        header_pairing_run <= {rec_use[header_index] == 2'b11,
                               rec_use[header_index][1] && rec_has_previous[header_index][1],
                               rec_use[header_index][0] && rec_has_previous[header_index][0]};
        header_previous_left <= rec_previous[header_index][0];
        header_previous_right <= rec_previous[header_index][1];
        header_sync_index_left <= rec_sync_index[header_index][0];
        header_sync_index_right <= rec_sync_index[header_index][1];
        header_sync_cycles_left <= rec_sync_cycles[header_index][0];
        header_sync_cycles_right <= rec_sync_cycles[header_index][1];
        header_sync_period_left <= rec_sync_period[header_index][0];
        header_sync_period_right <= rec_sync_period[header_index][1];
        header_trigger_delay_left <= rec_delay[header_index][0];
        header_trigger_delay_right <= rec_delay[header_index][1];
      end

      // an aborted pair gets no header once its lists are dropped
      if (!header_valid && header_found && rec_aborted[header_index] &&
          rec_sampled_all[header_index] && rec_dropped[header_index] == rec_use[header_index])
        rec_handed[header_index] <= 1'b1;

      if (header_valid && header_ready) begin
        header_valid <= 1'b0;
        rec_handed[header_record] <= 1'b1;
        formatter_record <= header_record;
      end

      // The formatter leaves its idle state in the cycle after it takes a
      // header, so ready seen again afterwards is the end of that record.
      if (formatter_busy && header_ready) rec_formatted[formatter_record] <= 1'b1;
      if (header_valid && header_ready) formatter_busy <= 1'b1;
      else if (header_ready) formatter_busy <= 1'b0;

      if (head_free) begin
        rec_valid[head_index] <= 1'b0;
        rec_admitted[head_index] <= 1'b0;
        head_index <= head_index + 2'd1;
      end

      // A memory reset takes every lock. Reads and releases not yet in the
      // bridge are withdrawn, an entry whose read is in the bridge waits for
      // its error completion, and a locking entry for its refusal.
      if (memory_reset) begin
        newest_valid <= '0;
        older_valid <= '0;
        release_pending <= '0;
        read_pending <= '0;
        if (slot_req_valid && slot_req_kind != KindLock) slot_req_valid <= 1'b0;
        for (int e = 0; e < 2; e++)
          if (!entry_reading[e] && !(rec_valid[entry_record[e]] && rec_locking[entry_record[e]]))
            entry_busy[e] <= 1'b0;
        for (int i = 0; i < Records; i++) begin
          rec_locked[i] <= 1'b0;
          if (rec_locked[i]) rec_cut[i] <= 1'b1;
        end
      end

      // aborts roll the rotation back to the oldest aborted pair
      if (abort_now) begin
        sequence_number <= rec_sequence[abort_root];
        for (int c = 0; c < 2; c++) begin
          if (rollback_found[c]) begin
            pointer[c] <= rec_set[rollback_index[c]][c];
            last_set[c] <= rec_previous_set[rollback_index[c]][c];
            last_valid[c] <= rec_has_previous[rollback_index[c]][c];
            last_sequence[c] <= rec_previous[rollback_index[c]][c];
          end
        end
        // Pairs aborted before and not yet granted move to the rolled-back
        // set as well. The set that they hold may be the previous one, and
        // its next reason is cleared only by a pair admitted after them.
        for (int i = 0; i < Records; i++) begin
          if (newly_aborted[i]) rec_aborted[i] <= 1'b1;
          for (int c = 0; c < 2; c++) begin
            if (rolled_back[i] && rec_use[i][c]) begin
              if (newly_aborted[i] &&
                  (rec_sampled[i][c] || (desc_done[c] && granted[c] && grant_index[c] == 2'(i)))) begin
                set_own[{1'(c), rec_set[i][c]}] <= 1'b0;
                set_next[{1'(c), rec_set[i][c]}] <= 1'b0;
                set_readout[{1'(c), rec_set[i][c]}] <= 1'b0;
              end else if (newly_aborted[i] && granted[c] && grant_index[c] == 2'(i)) begin
                set_next[{1'(c), rec_set[i][c]}] <= 1'b0;
                set_readout[{1'(c), rec_set[i][c]}] <= 1'b0;
              end else if (rollback_found[c] && !rec_sampled[i][c] &&
                           !(granted[c] && grant_index[c] == 2'(i))) begin
                rec_set[i][c] <= rec_set[rollback_index[c]][c];
              end
            end
          end
        end
      end
    end
  end

endmodule

`default_nettype wire
