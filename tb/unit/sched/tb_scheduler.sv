// Frame scheduler testbench
//
// The scheduler runs against behavioural models of the memory side (capture
// writers with the slot rule, slot table, replay), the score pipelines and
// top-k lists, the samplers, the matcher and the result formatter. Frames are
// named by camera and trigger index. The models follow each frame into its
// slot, list and descriptor set, and every pairing, keypoint read and
// descriptor readout is checked against the frames that the record header
// names. Each test starts from a core reset.
`timescale 1ns / 1fs

module tb_scheduler;

  import "DPI-C" function void exit(input int status);

  // ------------------------------------------------------------------
  // clock, reset, bookkeeping

  real   half_period = 10.0;
  logic  clk = 1'b0;
  logic  rst_n = 1'b0;
  longint cycle = 0;
  int    passed = 0, failed = 0, errors = 0;
  string test_name = "none";

  always #(half_period) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("  error [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // ------------------------------------------------------------------
  // device under test

  logic        control_run = 1'b1, control_descriptors = 1'b0;
  logic [26:0] min_score = 27'd256;
  logic [7:0]  ratio_q8 = 8'd164;
  logic [31:0] start_interval = 32'd0, frame_period = 32'd20_000, pair_window = 32'd400_000;
  logic [4:0]  domain_in_reset = '0;
  logic [1:0]  pixel_clock_present, camera_joined;
  logic        pair_in_flight, timestamp_stale;
  logic [31:0] sequence_number, timestamp, sync_count, sync_period, sync_age;
  logic        pair_admitted, event_dropped, event_aborted, event_window;
  logic [1:0]  event_discarded, event_loss;
  logic [1:0]  trigger, camera_lost;
  logic [15:0] trigger_index;
  logic [1:0]  frame_start = '0, monitor_toggle = '0;
  logic        imu_sync = 1'b0;

  logic        frame_event_valid = 1'b0, frame_event_ready, frame_event_camera = 1'b0;
  logic [1:0]  frame_event_slot = '0;
  logic        frame_event_discard = 1'b0;
  logic [15:0] frame_event_trigger = '0;
  logic [4:0]  frame_event_width = '0, frame_event_height = '0;

  logic        slot_req_valid, slot_req_ready = 1'b0, slot_req_entry;
  logic [1:0]  slot_req_kind, slot_req_use, slot_req_slot_l, slot_req_slot_r;
  logic [15:0] slot_req_trigger;
  logic [4:0]  slot_req_width, slot_req_height;
  logic        slot_rsp_valid = 1'b0, slot_rsp_ready, slot_rsp_entry = 1'b0, slot_rsp_error = 1'b0;
  logic [1:0]  slot_rsp_kind = '0;

  logic        replay_req_valid, replay_req_ready = 1'b0, replay_req_camera;
  logic [1:0]  replay_req_slot, replay_error = '0;

  logic [1:0]  score_frame_start, score_busy = '0, score_frame_done = '0, topk_start_ready = '0;
  logic [1:0]  score_frame_empty = '0;
  logic [10:0] score_width;
  logic [9:0]  score_height;
  logic [26:0] score_min_score;

  logic [1:0]  set_request = '0, set_grant, set_slot, desc_done = '0;
  logic [9:0]  desc_count_left = '0, desc_count_right = '0;
  logic [1:0]  patch_slot_left, patch_slot_right, patch_drain, patch_error = '0, list_drop;

  logic        pair_start, pair_busy = 1'b0, pair_done = 1'b0;
  logic [1:0]  set_a, set_b, pairing;
  logic [9:0]  count_a, count_b;
  logic [7:0]  pair_ratio_q8;

  logic        protocol_error;
  logic        header_valid, header_ready = 1'b0, header_descriptors;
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
  logic [3:0]  readout_done = '0;

  lw_scheduler dut (.*);

  // ------------------------------------------------------------------
  // environment settings

  int  frame_length = 3_000;       // cycles from frame start to frame event
  int  exposure [2] = '{200, 230}; // trigger to frame start
  int  replay_length = 2_500;      // replay request to frame_done
  int  replay_tail = 0;            // frame_done to the last replay word
  int  merge_length = 60;
  int  describe_min = 200, describe_span = 600;
  int  patch_tail = 0;             // last patch word to desc_done
  int  score_drain = 0;            // last replay word to frame_done
  int  match_length = 300;
  int  host_stall = 0;             // cycles the formatter holds each readout
  int  discard_percent = 0;
  logic lists_by_sampler = 1'b0;   // top-k lists freed by the sampler alone
  logic [4:0] size_w [2] = '{5'd4, 5'd4};
  logic [4:0] size_h [2] = '{5'd4, 5'd4};
  logic [1:0] camera_on = 2'b11;
  // Each camera delivers the frames of triggers stream_first to stream_last
  // except stream_skip, counted from the core reset without the index wrap.
  longint     stream_first [2], stream_last [2], stream_skip [2];
  logic [1:0] pixel_reset = 2'b00;
  logic       sync_enable = 1'b0;
  real        sync_interval_ns = 100e6;
  real        sync_phase_ns = 5e6;

  // ------------------------------------------------------------------
  // event counters seen at the outputs

  int admitted_count, dropped_count, aborted_count, window_count;
  int discarded_count [2], loss_count [2];
  int records, list_drops, drained_grants;

  always @(posedge clk) begin
    if (rst_n) begin
      admitted_count += int'(pair_admitted);
      dropped_count += int'(event_dropped);
      aborted_count += int'(event_aborted);
      window_count += int'(event_window);
      list_drops += int'(list_drop[0]) + int'(list_drop[1]);
      drained_grants += int'(set_grant[0] && patch_drain[0]) + int'(set_grant[1] && patch_drain[1]);
      for (int c = 0; c < 2; c++) begin
        discarded_count[c] += int'(event_discarded[c]);
        loss_count[c] += int'(event_loss[c]);
      end
    end
  end

  // ------------------------------------------------------------------
  // camera side: monitor toggles, triggers, frame starts

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      if (camera_on[c] && !pixel_reset[c] && cycle % 8 == longint'(c * 3)) monitor_toggle[c] <= !monitor_toggle[c];
  end

  // memory-side slot table
  int  slot_state [2][3];     // 0 free, 1 writing, 2 complete
  int  slot_frame [2][3];     // frame id: camera + 2 * trigger
  int  slot_owner [2][3];     // entry holding the lock, -1 none
  logic [4:0] slot_w [2][3], slot_h [2][3];
  int  newest_slot [2];       // -1 none
  int  previous_slot [2];     // complete frame before the newest, -1 none
  int  writer_slot [2];       // -1 idle, 3 writing without a slot
  longint writer_end [2];
  longint start_at [2];
  int  writer_frame [2];
  logic [4:0] writer_w [2], writer_h [2];
  logic [1:0] trigger_seen = '0;
  longint trigger_serial = -1;     // triggers since the core reset, unwrapped
  longint writer_serial [2];
  longint slot_serial [2][3];

  typedef struct packed {
    logic        camera;
    logic [1:0]  slot;
    logic        discard;
    logic [15:0] trigger;
    logic [4:0]  width, height;
  } frame_event_t;

  frame_event_t event_queue [$];
  logic [9:0]   frame_size [int];
  int           frames_admitted [int];
  logic         events_held = 1'b0;

  // a free slot, then the frame before the newest, then the newest
  function automatic int choose_slot(int c);
    for (int rank = 0; rank < 3; rank++)
      for (int s = 0; s < 3; s++) begin
        if (slot_owner[c][s] >= 0 || slot_state[c][s] == 1) continue;
        if (rank == 0 && slot_state[c][s] == 0) return s;
        if (rank == 1 && slot_state[c][s] == 2 && newest_slot[c] != s) return s;
        if (rank == 2 && slot_state[c][s] == 2) return s;
      end
    return 3;
  endfunction

  function automatic logic slot_kept(int c, int s);
    return newest_slot[c] == s || previous_slot[c] == s;
  endfunction

  task automatic free_slot(int c, int s);
    slot_state[c][s] = 0;
    slot_frame[c][s] = -1;
  endtask

  task automatic abort_writer(int c);
    if (writer_slot[c] >= 0) begin
      if (writer_slot[c] < 3) free_slot(c, writer_slot[c]);
      event_queue.push_back('{camera: 1'(c), slot: 2'(writer_slot[c] < 3 ? writer_slot[c] : 3),
                              discard: 1'b1, trigger: 16'(writer_frame[c] >> 1), width: writer_w[c],
                              height: writer_h[c]});
      writer_slot[c] = -1;
    end
    start_at[c] = -1;
  endtask

  task automatic reset_memory_side();
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < 3; s++) begin
        free_slot(c, s);
        slot_owner[c][s] = -1;
      end
      newest_slot[c] = -1;
      previous_slot[c] = -1;
      writer_slot[c] = -1;
      start_at[c] = -1;
    end
  endtask

  logic [1:0] camera_lost_seen = '0;

  function automatic logic stream_wanted(int c);
    return trigger_serial >= stream_first[c] && trigger_serial <= stream_last[c] &&
           trigger_serial != stream_skip[c];
  endfunction

  always @(posedge clk) begin
    frame_start <= '0;
    if (rst_n) begin
      if (trigger[0] && !trigger_seen[0]) trigger_serial++;
      for (int c = 0; c < 2; c++) begin
        // a front end held in reset drops its frame in progress
        if (camera_lost[c] && !camera_lost_seen[c]) abort_writer(c);
        camera_lost_seen[c] <= camera_lost[c];

        if (trigger[c] && !trigger_seen[c] && camera_on[c] && !camera_lost[c] && writer_slot[c] < 0 &&
            start_at[c] < 0 && !domain_in_reset[0] && stream_wanted(c))
          start_at[c] = cycle + longint'(exposure[c]);

        if (start_at[c] >= 0 && cycle == start_at[c]) begin
          start_at[c] = -1;
          frame_start[c] <= 1'b1;
          writer_slot[c] = choose_slot(c);
          writer_frame[c] = c + 2 * int'(trigger_index);
          writer_serial[c] = trigger_serial;
          if (16'(trigger_serial) != trigger_index) error("trigger count out of step with the trigger index");
          writer_w[c] = size_w[c];
          writer_h[c] = size_h[c];
          writer_end[c] = cycle + longint'(frame_length);
          if (writer_slot[c] < 3) begin
            if (newest_slot[c] == writer_slot[c]) newest_slot[c] = -1;
            if (previous_slot[c] == writer_slot[c]) previous_slot[c] = -1;
            slot_state[c][writer_slot[c]] = 1;
          end
        end

        if (writer_slot[c] >= 0 && cycle == writer_end[c]) begin
          if (writer_slot[c] == 3 || $urandom_range(99) < discard_percent) begin
            abort_writer(c);
          end else begin
            automatic int s = writer_slot[c];
            slot_state[c][s] = 2;
            slot_frame[c][s] = writer_frame[c];
            slot_serial[c][s] = writer_serial[c];
            slot_w[c][s] = writer_w[c];
            slot_h[c][s] = writer_h[c];
            frame_size[writer_frame[c]] = {writer_w[c], writer_h[c]};
            if (previous_slot[c] >= 0 && slot_owner[c][previous_slot[c]] < 0) free_slot(c, previous_slot[c]);
            previous_slot[c] = newest_slot[c];
            newest_slot[c] = s;
            event_queue.push_back('{camera: 1'(c), slot: 2'(s), discard: 1'b0,
                                    trigger: 16'(writer_frame[c] >> 1), width: writer_w[c],
                                    height: writer_h[c]});
            writer_slot[c] = -1;
          end
        end
      end
      trigger_seen <= trigger;
    end
  end

  // frame events toward the core
  always @(posedge clk) begin
    if (frame_event_valid && frame_event_ready) begin
      void'(event_queue.pop_front());
      frame_event_valid <= 1'b0;
    end else if (!frame_event_valid && event_queue.size() != 0 && rst_n && !events_held) begin
      frame_event_valid <= 1'b1;
      {frame_event_camera, frame_event_slot, frame_event_discard, frame_event_trigger,
       frame_event_width, frame_event_height} <= event_queue[0];
    end
  end

  // ------------------------------------------------------------------
  // slot table messages

  typedef struct packed {
    logic [1:0] kind;
    logic       entry;
    logic       error;
    longint     due;
  } response_t;

  response_t response_queue [$];
  logic [1:0] read_done = '0;
  int  reads_taken;
  int  lock_trigger [2];           // trigger index of each entry's granted lock

  // lock answers: a fixed delay instead of 4 to 40 cycles, and locks refused
  // even though the slots hold the frames
  int lock_delay = 0;
  int locks_to_refuse = 0;

  always @(posedge clk) begin
    slot_req_ready <= rst_n && !domain_in_reset[0] && $urandom_range(3) != 0;
    if (slot_req_valid && slot_req_ready) begin
      automatic int e = int'(slot_req_entry);
      if (slot_req_kind == 2'd0) begin
        automatic logic ok = 1'b1;
        for (int c = 0; c < 2; c++) begin
          automatic int s = c == 0 ? int'(slot_req_slot_l) : int'(slot_req_slot_r);
          if (!slot_req_use[c]) continue;
          if (s > 2 || slot_state[c][s] != 2 || slot_owner[c][s] >= 0 ||
              slot_frame[c][s] != c + 2 * int'(slot_req_trigger) ||
              slot_w[c][s] != slot_req_width || slot_h[c][s] != slot_req_height) ok = 1'b0;
        end
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < 3; s++)
            if (slot_owner[c][s] == e) error($sformatf("lock for entry %0d, which holds slots", e));
        if (ok && locks_to_refuse > 0) begin
          ok = 1'b0;
          locks_to_refuse--;
        end
        // The slots carry the 16-bit index only, so a lock of frames one wrap
        // apart is granted here as on the memory side.
        if (ok && slot_req_use == 2'b11 && slot_serial[0][slot_req_slot_l] != slot_serial[1][slot_req_slot_r])
          error($sformatf("lock pairs the left frame of trigger 0x%0h with the right frame of trigger 0x%0h",
                          slot_serial[0][slot_req_slot_l], slot_serial[1][slot_req_slot_r]));
        if (ok) begin
          lock_trigger[e] = int'(slot_req_trigger);
          for (int c = 0; c < 2; c++) begin
            automatic int s = c == 0 ? int'(slot_req_slot_l) : int'(slot_req_slot_r);
            if (slot_req_use[c]) begin
              if (frames_admitted.exists(slot_frame[c][s])) error("frame admitted twice");
              frames_admitted[slot_frame[c][s]] = 1;
            end
          end
          slot_owner[0][slot_req_slot_l] = slot_req_use[0] ? e : slot_owner[0][slot_req_slot_l];
          slot_owner[1][slot_req_slot_r] = slot_req_use[1] ? e : slot_owner[1][slot_req_slot_r];
        end
        response_queue.push_back('{kind: ok ? 2'd0 : 2'd1, entry: 1'(e), error: 1'b0,
                                   due: cycle + longint'(lock_delay > 0 ? lock_delay : $urandom_range(40, 4))});
      end else if (slot_req_kind == 2'd1) begin
        automatic int held = 0;
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < 3; s++)
            if (slot_owner[c][s] == e) held++;
        if (held == 0) error($sformatf("read for entry %0d without locked slots", e));
        if (read_done[e]) error($sformatf("second read for entry %0d", e));
        read_done[e] = 1'b1;
        reads_taken++;
        response_queue.push_back('{kind: 2'd3, entry: 1'(e), error: 1'b0,
                                   due: cycle + longint'($urandom_range(40, 4))});
      end else if (slot_req_kind == 2'd2) begin
        automatic int held = 0;
        if (!read_done[e]) error($sformatf("release for entry %0d before its read", e));
        read_done[e] = 1'b0;
        for (int c = 0; c < 2; c++)
          for (int s = 0; s < 3; s++)
            if (slot_owner[c][s] == e) begin
              held++;
              slot_owner[c][s] = -1;
              if (!slot_kept(c, s)) free_slot(c, s);
            end
        if (held == 0) error($sformatf("release for entry %0d without locked slots", e));
      end else begin
        error($sformatf("slot request kind %0d", slot_req_kind));
      end
    end

    if (slot_rsp_valid && slot_rsp_ready) begin
      slot_rsp_valid <= 1'b0;
      void'(response_queue.pop_front());
    end else if (!slot_rsp_valid && response_queue.size() != 0 && response_queue[0].due <= cycle) begin
      slot_rsp_valid <= 1'b1;
      slot_rsp_kind <= response_queue[0].kind;
      slot_rsp_entry <= response_queue[0].entry;
      slot_rsp_error <= response_queue[0].error;
    end
  end

  // trigger index of every admitted pair, in admission order
  int admitted_triggers [$];

  always @(posedge clk)
    if (rst_n && slot_rsp_valid && slot_rsp_ready && slot_rsp_kind == 2'd0 && !slot_rsp_error)
      admitted_triggers.push_back(lock_trigger[int'(slot_rsp_entry)]);

  // ------------------------------------------------------------------
  // replay, score pipelines and top-k lists

  int     replay_frame [2];        // frame being replayed, -1 none
  longint replay_request [2], replay_end [2];
  longint replay_last [2] = '{-1, -1}; // last word still to come after frame_done, -1 none
  logic [1:0] replay_started = '0, replay_requested = '0, score_stall = '0;
  longint merge_end [2];
  longint drain_end [2];
  bit     empty_frame [int];       // frames that give no candidate
  int     list_queue [2][$];
  logic [1:0] sampler_finished = '0, formatter_finished = '0;

  always @(posedge clk) begin
    replay_req_ready <= rst_n && !domain_in_reset[0] && $urandom_range(2) != 0;
    score_frame_done <= '0;
    score_frame_empty <= '0;
    replay_error <= '0;
    for (int c = 0; c < 2; c++) begin
      if (score_frame_start[c]) begin
        if (score_busy[c]) error("frame start while the score pipeline is busy");
        if (!topk_start_ready[c]) error("frame start while top-k is not ready");
        score_busy[c] <= 1'b1;
        topk_start_ready[c] <= 1'b0;
        replay_started[c] <= 1'b1;
        replay_requested[c] <= 1'b0;
        replay_frame[c] = -1;
      end
      if (replay_started[c] && replay_requested[c] && cycle == replay_end[c]) begin
        score_stall[c] <= 1'b1;
        drain_end[c] = cycle + longint'(score_drain);
      end
      if (score_stall[c] && list_queue[c].size() < 2 && cycle >= drain_end[c]) begin
        score_stall[c] <= 1'b0;
        replay_started[c] <= 1'b0;
        score_frame_done[c] <= 1'b1;
        score_frame_empty[c] <= empty_frame.exists(replay_frame[c]);
        list_queue[c].push_back(replay_frame[c]);
        merge_end[c] = cycle + longint'(merge_length);
        if (replay_tail > 0) replay_last[c] = cycle + longint'(replay_tail);
      end
      // the pipeline stays busy until it has taken the frame's last word
      if (score_frame_done[c] && replay_tail == 0) score_busy[c] <= 1'b0;
      if (replay_last[c] >= 0 && cycle >= replay_last[c]) begin
        score_busy[c] <= 1'b0;
        replay_last[c] = -1;
      end
      if (!replay_started[c] && !score_busy[c] && !topk_start_ready[c] && cycle >= merge_end[c] && rst_n)
        topk_start_ready[c] <= 1'b1;
    end

    if (replay_req_valid && replay_req_ready) begin
      automatic int c = int'(replay_req_camera), s = int'(replay_req_slot);
      if (!replay_started[c] || replay_requested[c]) error("replay request without a frame start");
      replay_requested[c] <= 1'b1;
      replay_request[c] = cycle;
      replay_end[c] = cycle + longint'(replay_length);
      if (slot_owner[c][s] < 0) begin
        // a pair whose locks a memory reset took gets an error word instead
        replay_frame[c] = -2;
        replay_error[c] <= 1'b1;
      end else begin
        replay_frame[c] = slot_frame[c][s];
      end
    end
  end

  // ------------------------------------------------------------------
  // samplers and descriptor sets

  int     set_content [4];         // frame id held by each set, -1 none
  int     set_protect [4];         // active readers that the testbench sees
  int     count_of [int];
  logic [1:0] sampling = '0;
  longint sample_end [2];
  int     sample_frame [2];

  function automatic int count_for(int id);
    return (id * 37 + 11) % 513;
  endfunction

  always @(posedge clk) begin
    desc_done <= '0;
    patch_error <= '0;
    for (int c = 0; c < 2; c++) begin
      // a list is offered to the sampler once top-k has merged it
      if (!sampling[c] && !set_request[c] && list_queue[c].size() != 0 && !sampler_finished[c] && rst_n &&
          !desc_done[c] && cycle >= merge_end[c])
        set_request[c] <= 1'b1;
      if (set_grant[c]) begin
        automatic int s = 2 * c + int'(set_slot[c]);
        if (!set_request[c]) error("grant without a request");
        set_request[c] <= 1'b0;
        if (set_protect[s] != 0) error($sformatf("set %0d granted while it is read", s));
        sampling[c] <= 1'b1;
        sample_frame[c] = list_queue[c][0];
        set_content[s] = -1;
        sample_end[c] = cycle + longint'(describe_min) + longint'($urandom_range(describe_span));
        // An empty list is done at once and reads no patch, so its slot is not checked.
        if (empty_frame.exists(sample_frame[c])) sample_end[c] = cycle + 1;
        if (sample_frame[c] >= 0 && !empty_frame.exists(sample_frame[c])) begin
          automatic int slot = c == 0 ? int'(patch_slot_left) : int'(patch_slot_right);
          if (slot_frame[c][slot] != sample_frame[c] || slot_owner[c][slot] < 0)
            if (!patch_drain[c]) error($sformatf("patch slot %0d does not hold frame %0d locked", slot,
                                                  sample_frame[c]));
        end
      end
      if (sampling[c] && cycle == sample_end[c] - longint'(patch_tail) &&
          !empty_frame.exists(sample_frame[c])) begin
        automatic int slot = c == 0 ? int'(patch_slot_left) : int'(patch_slot_right);
        if (!patch_drain[c] && (slot_frame[c][slot] != sample_frame[c] || slot_owner[c][slot] < 0))
          error($sformatf("slot %0d of camera %0d lost frame %0d before its patches ended", slot, c,
                          sample_frame[c]));
      end
      if (sampling[c] && cycle == sample_end[c]) begin
        automatic int s = 2 * c + int'(set_slot[c]);
        sampling[c] <= 1'b0;
        desc_done[c] <= 1'b1;
        sampler_finished[c] <= 1'b1;
        set_content[s] = sample_frame[c];
        count_of[sample_frame[c]] = empty_frame.exists(sample_frame[c]) ? 0 : count_for(sample_frame[c]);
        if (c == 0) desc_count_left <= 10'(count_of[sample_frame[c]]);
        else desc_count_right <= 10'(count_of[sample_frame[c]]);
      end
    end

    // a list goes back to top-k once the sampler and the formatter are done
    for (int c = 0; c < 2; c++) begin
      if (list_drop[c] && list_queue[c].size() != 0) formatter_finished[c] <= 1'b1;
      if (sampler_finished[c] && (formatter_finished[c] || lists_by_sampler)) begin
        void'(list_queue[c].pop_front());
        sampler_finished[c] <= 1'b0;
        formatter_finished[c] <= 1'b0;
      end
    end
  end

  // Cycles in which a sampler that the scheduler would otherwise serve waits
  // for a set whose only busy reason is the formatter's readout.
  longint readout_alone_wait = 0;

  always @(posedge clk)
    if (rst_n)
      for (int c = 0; c < 2; c++) begin
        automatic logic [1:0] s = {1'(c), dut.rec_set[dut.sample_index[c]][c]};
        if (set_request[c] && !dut.granted[c] && !dut.grant_now[c] && dut.sample_found[c] &&
            dut.rec_replayed[dut.sample_index[c]][c] && dut.set_readout[s] && !dut.set_own[s] && !dut.set_next[s])
          readout_alone_wait++;
      end

  // errors of reads in flight; a replay whose words are all in, waiting for
  // frame_done, gets none
  task automatic fail_reads();
    for (int c = 0; c < 2; c++) begin
      if ((replay_started[c] && replay_requested[c] && !score_stall[c]) || replay_last[c] >= 0)
        replay_error[c] <= 1'b1;
      if (sampling[c] && !patch_drain[c] && cycle <= sample_end[c] - longint'(patch_tail) &&
          !empty_frame.exists(sample_frame[c]))
        patch_error[c] <= 1'b1;
    end
  endtask

  // ------------------------------------------------------------------
  // matcher

  typedef struct {
    int kind;
    int a, b;
    int count_a, count_b;
    int ratio;
    logic clobbered;
    logic done;
  } pairing_log_t;

  pairing_log_t pairing_log [$];
  longint match_end;
  int     active_a, active_b;

  always @(posedge clk) begin
    pair_done <= 1'b0;
    if (pair_start) begin
      if (pair_busy) error("pair start while the matcher is busy");
      pair_busy <= 1'b1;
      match_end = cycle + longint'(match_length);
      active_a = int'(set_a);
      active_b = int'(set_b);
      set_protect[active_a]++;
      set_protect[active_b]++;
      pairing_log.push_back('{kind: int'(pairing), a: set_content[set_a], b: set_content[set_b],
                              count_a: int'(count_a), count_b: int'(count_b), ratio: int'(pair_ratio_q8),
                              clobbered: 1'b0, done: 1'b0});
    end
    if (pair_busy && cycle == match_end) begin
      pair_busy <= 1'b0;
      pair_done <= 1'b1;
      set_protect[active_a]--;
      set_protect[active_b]--;
      if (set_content[active_a] != pairing_log[$].a || set_content[active_b] != pairing_log[$].b)
        pairing_log[$].clobbered = 1'b1;
      pairing_log[$].done = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // result formatter

  typedef struct {
    int number;
    logic [1:0] present;
    int frame [2];
    int previous [2];
    logic [1:0] slot;
    logic descriptors;
    logic [2:0] runs;
    int ratio;
  } record_t;

  int      last_sequence, last_record_sequence [2], last_frame [2];
  int      record_triggers [$];
  logic [1:0] last_known;
  logic    formatting = 1'b0;
  int      formatter_phase, pairings_seen;
  record_t current;
  longint  format_wait;
  int      records_single;
  logic [2:0] first_runs;
  int      admitted_ratio [int];
  logic    admitted_descriptors [int];
  int      admitted_min_score [int];
  logic [31:0] admitted_window [int];
  real     frame_start_time [int];
  real     sync_time [int];
  real     worst_timestamp_error = 0.0, worst_raw_error = 0.0;
  int      timestamps_checked = 0;

  always @(posedge clk)
    if (dut.grant_take) begin
      admitted_ratio[int'(sequence_number)] = int'(ratio_q8);
      admitted_descriptors[int'(sequence_number)] = control_descriptors;
      admitted_min_score[int'(sequence_number)] = int'(min_score);
      admitted_window[int'(sequence_number)] = pair_window;
    end

  always @(posedge clk)
    if (pair_admitted && admitted_min_score.exists(int'(sequence_number) - 1) &&
        int'(score_min_score) != admitted_min_score[int'(sequence_number) - 1])
      error("score pipelines do not get the minimum score of the admission");

  function automatic int expected_kind(logic [2:0] runs, int n);
    automatic int k = 0;
    for (int kind = 0; kind < 3; kind++)
      if (runs[kind]) begin
        if (k == n) return kind;
        k++;
      end
    return -1;
  endfunction

  task automatic take_header();
    current.number = int'(header_sequence);
    current.present = header_present;
    current.descriptors = header_descriptors;
    current.runs = header_pairing_run;
    current.slot = header_set_slot;
    current.ratio = admitted_ratio.exists(current.number) ? admitted_ratio[current.number] : -1;
    record_triggers.push_back(int'(header_trigger_index));
    if (records == 0) first_runs = header_pairing_run;
    records++;
    if (header_present != 2'b11) records_single++;
    if (current.number != last_sequence + 1)
      error($sformatf("record %0d follows record %0d", current.number, last_sequence));
    last_sequence = current.number;
    if (header_present == 2'b00) error("record without a camera");
    if (admitted_descriptors.exists(current.number) &&
        header_descriptors != admitted_descriptors[current.number])
      error("descriptor output is not the one sampled at admission");

    for (int c = 0; c < 2; c++) begin
      automatic logic [31:0] previous = c == 0 ? header_previous_left : header_previous_right;
      automatic logic [31:0] delay = c == 0 ? header_trigger_delay_left : header_trigger_delay_right;
      current.frame[c] = header_present[c] ? c + 2 * int'(header_trigger_index) : -1;
      current.previous[c] = last_known[c] ? last_frame[c] : -1;
      if (!header_present[c]) continue;
      if (header_has_previous[c] != last_known[c])
        error($sformatf("camera %0d has-previous %0d", c, header_has_previous[c]));
      if (last_known[c] && int'(previous) != last_record_sequence[c])
        error($sformatf("camera %0d previous %0d, expected %0d", c, previous, last_record_sequence[c]));
      if (set_content[2 * c + int'(header_set_slot[c])] != current.frame[c])
        error($sformatf("camera %0d set does not hold the frame of record %0d", c, current.number));
      if (header_outside_window[c] != (delay > admitted_window[current.number]))
        error("outside-window flag");
      if (!frame_size.exists(current.frame[c]) ||
          frame_size[current.frame[c]] != {header_width_units, header_height_units})
        error("record size is not the size of its frames");
    end

    if (header_pairing_run != {header_present == 2'b11, header_present[1] && last_known[1],
                               header_present[0] && last_known[0]})
      error("pairing run flags");
    if (header_descriptors)
      for (int c = 0; c < 2; c++)
        if (header_present[c]) set_protect[2 * c + int'(header_set_slot[c])]++;

    // timestamps, rescaled with the sync period as the host does
    for (int c = 0; c < 2; c++) begin
      automatic int id = current.frame[c];
      automatic logic [31:0] index = c == 0 ? header_sync_index_left : header_sync_index_right;
      automatic logic [31:0] since = c == 0 ? header_sync_cycles_left : header_sync_cycles_right;
      automatic logic [31:0] period = c == 0 ? header_sync_period_left : header_sync_period_right;
      if (!header_present[c] || !sync_enable || header_stale[c]) continue;
      if (sync_time.exists(int'(index)) && frame_start_time.exists(id) && period != 0) begin
        real estimate, raw, difference;
        estimate = sync_time[int'(index)] + real'(since) * sync_interval_ns / real'(period);
        raw = sync_time[int'(index)] + real'(since) * 20.0;
        difference = estimate - frame_start_time[id];
        if (difference < 0) difference = -difference;
        if (difference > worst_timestamp_error) worst_timestamp_error = difference;
        difference = raw - frame_start_time[id];
        if (difference < 0) difference = -difference;
        if (difference > worst_raw_error) worst_raw_error = difference;
        timestamps_checked++;
      end else begin
        error("timestamp names an unknown sync edge or frame");
      end
    end

    for (int c = 0; c < 2; c++)
      if (header_present[c]) begin
        last_known[c] = 1'b1;
        last_record_sequence[c] = current.number;
        last_frame[c] = current.frame[c];
      end
  endtask

  always @(posedge clk) begin
    readout_done <= '0;
    if (!rst_n) begin
      formatting <= 1'b0;
      header_ready <= 1'b0;
    end else if (!formatting) begin
      header_ready <= 1'b1;
      if (header_valid && header_ready) begin
        header_ready <= 1'b0;
        formatting <= 1'b1;
        formatter_phase = 0;
        format_wait = cycle + longint'(host_stall);
        take_header();
      end
    end else if (formatter_phase == 0) begin
      // keypoints of each present camera, from the presented list
      automatic logic ready = 1'b1;
      for (int c = 0; c < 2; c++)
        if (current.present[c] && (list_queue[c].size() == 0 || formatter_finished[c])) ready = 1'b0;
      if (lists_by_sampler) begin
        formatter_phase = 1;
      end else if (ready) begin
        for (int c = 0; c < 2; c++)
          if (current.present[c]) begin
            if (list_queue[c][0] != current.frame[c])
              error($sformatf("formatter reads the list of frame %0d for %0d", list_queue[c][0],
                              current.frame[c]));
            formatter_finished[c] <= 1'b1;
          end
        formatter_phase = 1;
      end
    end else if (formatter_phase == 1) begin
      // descriptor readout, held while the host stalls
      if (cycle >= format_wait) begin
        if (current.descriptors)
          for (int c = 0; c < 2; c++)
            if (current.present[c]) begin
              automatic int s = 2 * c + int'(current.slot[c]);
              if (set_content[s] != current.frame[c]) error("descriptor readout of another frame");
              set_protect[s]--;
              readout_done[s] <= 1'b1;
            end
        formatter_phase = 2;
        pairings_seen = 0;
      end
    end else begin
      // pairing sections in order
      if (pairings_seen == int'(current.runs[0]) + int'(current.runs[1]) + int'(current.runs[2])) begin
        formatting <= 1'b0;
      end else if (pairing_log.size() != 0 && pairing_log[0].done) begin
        automatic int kind = expected_kind(current.runs, pairings_seen);
        automatic int a = kind == 1 ? current.frame[1] : current.frame[0];
        automatic int b = kind == 0 ? current.previous[0] : kind == 1 ? current.previous[1] : current.frame[1];
        check_pairing(pairing_log[0], kind, a, b, current.ratio);
        void'(pairing_log.pop_front());
        pairings_seen++;
      end
    end
  end

  task automatic check_pairing(pairing_log_t entry, int kind, int a, int b, int ratio);
    if (entry.kind != kind) error($sformatf("pairing %0d where %0d was due", entry.kind, kind));
    if (entry.a != a || entry.b != b)
      error($sformatf("pairing %0d reads frames %0d, %0d instead of %0d, %0d", kind, entry.a, entry.b, a, b));
    if (entry.clobbered) error($sformatf("a set of pairing %0d was written while it ran", kind));
    if (a >= 0 && entry.count_a != count_of[a]) error("count_a is not the frame's descriptor count");
    if (b >= 0 && entry.count_b != count_of[b]) error("count_b is not the frame's descriptor count");
    if (entry.ratio != ratio) error("pairing ratio is not the one sampled at admission");
  endtask

  // ------------------------------------------------------------------
  // inertial sync source in real time, through a two-flop synchronizer

  logic sync_pin = 1'b0, sync_meta = 1'b0;
  int   sync_edges = 0;
  real  sync_start_ns = 0.0;

  // The pin is high for 10 us at the start of every interval. It is sampled
  // at the clock edge, as the synchronizer would.
  always @(posedge clk) begin
    real elapsed;
    int  edge_index;
    elapsed = $realtime - sync_start_ns - sync_phase_ns;
    if (sync_enable && elapsed >= 0.0) begin
      edge_index = int'($floor(elapsed / sync_interval_ns));
      sync_pin = elapsed - real'(edge_index) * sync_interval_ns < 10_000.0;
      if (edge_index + 1 > sync_edges) begin
        sync_edges = edge_index + 1;
        sync_time[sync_edges] = sync_start_ns + sync_phase_ns + real'(edge_index) * sync_interval_ns;
      end
    end else begin
      sync_pin = 1'b0;
    end
  end

  always @(posedge clk) begin
    sync_meta <= sync_pin;
    imu_sync <= sync_meta;
  end

  // the frame start is timed at the edge that the core samples
  always @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (frame_start[c]) frame_start_time[c + 2 * int'(trigger_index)] = $realtime;

  // ------------------------------------------------------------------
  // test sequencing

  task automatic clear_environment();
    event_queue.delete();
    response_queue.delete();
    read_done = '0;
    pairing_log.delete();
    count_of.delete();
    frame_start_time.delete();
    admitted_ratio.delete();
    admitted_descriptors.delete();
    admitted_min_score.delete();
    admitted_window.delete();
    pair_trigger_done.delete();
    frame_size.delete();
    frames_admitted.delete();
    empty_frame.delete();
    record_triggers.delete();
    admitted_triggers.delete();
    trigger_serial = -1;
    reads_taken = 0;
    pairs_complete = 0;
    records_single = 0;
    for (int c = 0; c < 2; c++) begin
      list_queue[c].delete();
      replay_frame[c] = -1;
      replay_last[c] = -1;
      merge_end[c] = 0;
      last_record_sequence[c] = -1;
      last_frame[c] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      set_content[s] = -1;
      set_protect[s] = 0;
    end
    reset_memory_side();
    sampler_finished = '0;
    formatter_finished = '0;
    replay_started = '0;
    replay_requested = '0;
    score_stall = '0;
    score_busy = '0;
    topk_start_ready = '0;
    sampling = '0;
    set_request = '0;
    pair_busy = 1'b0;
    frame_event_valid = 1'b0;
    slot_rsp_valid = 1'b0;
    last_known = '0;
    last_sequence = -1;
    records = 0;
    admitted_count = 0;
    dropped_count = 0;
    aborted_count = 0;
    window_count = 0;
    list_drops = 0;
    drained_grants = 0;
    discarded_count = '{0, 0};
    loss_count = '{0, 0};
  endtask

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    // the memory side frees every slot that the core held
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        if (slot_owner[c][s] >= 0) begin
          slot_owner[c][s] = -1;
          if (!slot_kept(c, s)) free_slot(c, s);
        end
    repeat (cycles) @(posedge clk);
    clear_environment();
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++) slot_owner[c][s] = -1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_test(string name);
    test_name = name;
    errors = 0;
    readout_alone_wait = 0;
    half_period = 10.0;
    control_run = 1'b1;
    control_descriptors = 1'b0;
    start_interval = 0;
    frame_period = 20_000;
    pair_window = 400_000;
    ratio_q8 = 164;
    min_score = 256;
    frame_length = 3_000;
    replay_length = 2_500;
    replay_tail = 0;
    describe_min = 200;
    describe_span = 600;
    patch_tail = 0;
    score_drain = 0;
    match_length = 300;
    host_stall = 0;
    discard_percent = 0;
    lock_delay = 0;
    locks_to_refuse = 0;
    lists_by_sampler = 1'b0;
    events_held = 1'b0;
    exposure = '{200, 230};
    size_w = '{5'd4, 5'd4};
    size_h = '{5'd4, 5'd4};
    camera_on = 2'b11;
    stream_first = '{0, 0};
    stream_last = '{longint'(1) << 62, longint'(1) << 62};
    stream_skip = '{-1, -1};
    sync_enable = 1'b0;
    domain_in_reset = '0;
    @(negedge clk);
    core_reset(4);
  endtask

  // Stop the triggers and let every pair in flight finish.
  task automatic drain(int limit);
    int quiet = 0;
    frame_period = 0;
    repeat (limit) begin
      @(posedge clk);
      if (!pair_in_flight && !formatting && event_queue.size() == 0 && !frame_event_valid &&
          !slot_req_valid && response_queue.size() == 0 && !dut.select_valid && !dut.do_select)
        quiet++;
      else
        quiet = 0;
      if (quiet == 200) break;
    end
    if (pair_in_flight || formatting) error("pairs still in flight after the drain");
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 3; s++)
        if (slot_owner[c][s] >= 0) error($sformatf("slot %0d of camera %0d still locked", s, c));
    for (int c = 0; c < 2; c++)
      if (list_queue[c].size() != 0) error($sformatf("camera %0d still holds a list", c));
    if (pairing_log.size() != 0) error("pairings without a record");
  endtask

  task automatic finish_test(int minimum_records);
    if (protocol_error) error("the scheduler flagged an unexpected slot response");
    if (records < minimum_records)
      error($sformatf("%0d records, at least %0d expected", records, minimum_records));
    if (errors == 0) begin
      passed++;
      $display("ok   %s: %0d records, %0d admitted, %0d dropped, %0d aborted, %0d lists dropped",
               test_name, records, admitted_count, dropped_count, aborted_count, list_drops);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors", test_name, errors);
    end
    $fflush();
  endtask

  // Test steps change inputs at the falling edge, away from the sampling edge.
  // One long delay instead of a wait per cycle keeps long runs fast.
  task automatic run_cycles(int n);
    if (n > 2) #(real'(n - 2) * 2.0 * half_period);
    @(posedge clk);
    @(negedge clk);
  endtask

  // count complete pairs that the memory side delivers, for drop checks
  int pairs_complete;
  int pair_trigger_done [int];

  always @(posedge clk)
    if (frame_event_valid && frame_event_ready && !frame_event_discard) begin
      automatic int t = int'(frame_event_trigger);
      pair_trigger_done[t] = pair_trigger_done.exists(t) ? pair_trigger_done[t] + 1 : 1;
      if (pair_trigger_done[t] == 2) pairs_complete++;
    end

  `include "tb_scheduler_tests.svh"

  initial begin
    reset_memory_side();
    for (int s = 0; s < 4; s++) set_content[s] = -1;
    run_tests();
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
    $finish;
  end

endmodule
