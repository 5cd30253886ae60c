// Crossings between the core and the memory domain. Frame events of both
// capture writers and the slot table's responses share one ordered channel to
// the core, slot messages, replay and patch requests go to the memory side,
// and replay and patch data come back through one FIFO per camera. While the
// memory domain is in reset, every replay, patch or slot request that the core
// has outstanding is completed on the core side with an error word or an error
// response, because nothing will ever answer it from the memory side.
module lws_memory_crossing (
  // core domain
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             mem_in_reset,

  output logic             frame_event_valid,
  input  logic             frame_event_ready,
  output logic             frame_event_camera,
  output logic [1:0]       frame_event_slot,
  output logic             frame_event_discard,
  output logic [15:0]      frame_event_trigger,
  output logic [4:0]       frame_event_width,
  output logic [4:0]       frame_event_height,

  input  logic             slot_req_valid,
  output logic             slot_req_ready,
  input  logic [1:0]       slot_req_kind,
  input  logic             slot_req_entry,
  input  logic [1:0]       slot_req_use,
  input  logic [1:0]       slot_req_slot_l,
  input  logic [1:0]       slot_req_slot_r,
  input  logic [15:0]      slot_req_trigger,
  input  logic [4:0]       slot_req_width,
  input  logic [4:0]       slot_req_height,
  output logic             slot_rsp_valid,
  input  logic             slot_rsp_ready,
  output logic [1:0]       slot_rsp_kind,
  output logic             slot_rsp_entry,
  output logic             slot_rsp_error,

  input  logic             replay_req_valid,
  output logic             replay_req_ready,
  input  logic             replay_req_camera,
  input  logic [1:0]       replay_req_slot,
  output logic [1:0]       replay_valid,
  input  logic [1:0]       replay_ready,
  output logic [1:0][31:0] replay_data,
  output logic [1:0]       replay_last,
  output logic [1:0]       replay_error,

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

  // memory domain
  input  logic             clk_mem,
  input  logic             rst_mem_n,
  output logic             mem_core_in_reset,

  input  logic [1:0]       mem_frame_event_valid,
  output logic [1:0]       mem_frame_event_ready,
  input  logic [1:0][1:0]  mem_frame_event_slot,
  input  logic [1:0]       mem_frame_event_discard,
  input  logic [1:0][15:0] mem_frame_event_trigger,
  input  logic [1:0][4:0]  mem_frame_event_width,
  input  logic [1:0][4:0]  mem_frame_event_height,

  output logic             mem_slot_req_valid,
  input  logic             mem_slot_req_ready,
  output logic [1:0]       mem_slot_req_kind,
  output logic             mem_slot_req_entry,
  output logic [1:0]       mem_slot_req_use,
  output logic [1:0]       mem_slot_req_slot_l,
  output logic [1:0]       mem_slot_req_slot_r,
  output logic [15:0]      mem_slot_req_trigger,
  output logic [4:0]       mem_slot_req_width,
  output logic [4:0]       mem_slot_req_height,
  input  logic             mem_slot_rsp_valid,
  output logic             mem_slot_rsp_ready,
  input  logic [1:0]       mem_slot_rsp_kind,
  input  logic             mem_slot_rsp_entry,
  input  logic             mem_slot_rsp_error,

  output logic             mem_replay_req_valid,
  input  logic             mem_replay_req_ready,
  output logic             mem_replay_req_camera,
  output logic [1:0]       mem_replay_req_slot,
  input  logic [1:0]       mem_replay_valid,
  output logic [1:0]       mem_replay_ready,
  input  logic [1:0][31:0] mem_replay_data,
  input  logic [1:0]       mem_replay_last,
  input  logic [1:0]       mem_replay_error,

  output logic             mem_patch_req_valid,
  input  logic             mem_patch_req_ready,
  output logic             mem_patch_req_camera,
  output logic [1:0]       mem_patch_req_slot,
  output logic [10:0]      mem_patch_req_x0,
  output logic [9:0]       mem_patch_req_y0,
  input  logic [1:0]       mem_patch_valid,
  output logic [1:0]       mem_patch_ready,
  input  logic [1:0][31:0] mem_patch_data,
  input  logic [1:0]       mem_patch_last,
  input  logic [1:0]       mem_patch_error
);

  localparam int SlotKindLock = 0;
  localparam int SlotKindPatch = 1;
  localparam int SlotResponseRefuse = 1;
  localparam int SlotResponsePatchEnd = 3;

  // Frame events and slot responses share one ordered channel (the tag bit
  // is 1 for a response), responses first, the two writers in turn.
  localparam int ChannelWidth = 31;
  localparam int EventWidth = 29;

  logic                    event_turn;
  logic [1:0]              event_pick;
  logic                    event_camera, channel_write_valid, channel_write_ready;
  logic [ChannelWidth-1:0] channel_write_data, channel_read_data;
  logic                    channel_valid, channel_ready;

  // Each writer's event first lands in a register of its own, whose ready
  // is a flop. The writers sit apart, and the channel's full flag and the
  // turn between them must not reach back into either writer.
  logic [1:0]                 event_held;
  logic [1:0][EventWidth-1:0] event_word;

  assign mem_frame_event_ready = ~event_held;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) event_held <= '0;
    else for (int c = 0; c < 2; c++)
      event_held[c] <= event_held[c] ? !(event_pick[c] && channel_write_ready) : mem_frame_event_valid[c];
  end

  // An event held at a core reset reaches the core only after it, so it
  // becomes a discard, as in the writers.
  always_ff @(posedge clk_mem) begin
    for (int c = 0; c < 2; c++)
      if (!event_held[c])
        event_word[c] <= {mem_frame_event_slot[c], mem_frame_event_discard[c], mem_frame_event_trigger[c],
                          mem_frame_event_width[c], mem_frame_event_height[c]};
      else if (mem_core_in_reset)
        event_word[c][EventWidth-3] <= 1'b1;
  end

  always_comb begin
    event_pick = '0;
    if (!mem_slot_rsp_valid) begin
      if (event_held[0] && (!event_held[1] || !event_turn)) event_pick[0] = 1'b1;
      else if (event_held[1]) event_pick[1] = 1'b1;
    end
  end

  assign event_camera = event_pick[1];
  assign channel_write_valid = mem_slot_rsp_valid || |event_held;
  assign channel_write_data = mem_slot_rsp_valid ?
      {1'b1, 26'd0, mem_slot_rsp_kind, mem_slot_rsp_entry, mem_slot_rsp_error} :
      {1'b0, event_camera, event_word[event_camera]};
  assign mem_slot_rsp_ready = channel_write_ready;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) event_turn <= 1'b0;
    else if (event_pick != 2'b00 && channel_write_ready) event_turn <= !event_camera;
  end

  logic                    fifo_channel_valid, fifo_channel_ready;
  logic [ChannelWidth-1:0] fifo_channel_data;

  lws_async_fifo #(.WIDTH(ChannelWidth), .DEPTH(16)) u_event_fifo (
    .write_clk(clk_mem), .write_rst_n(rst_mem_n),
    .write_valid(channel_write_valid), .write_ready(channel_write_ready), .write_data(channel_write_data),
    .write_level(), .write_flush(),
    .read_clk(clk_core), .read_rst_n(rst_core_n),
    .read_valid(fifo_channel_valid), .read_ready(fifo_channel_ready), .read_data(fifo_channel_data),
    .read_level(), .read_flush());

  // The channel ends in a two-word queue whose ready is a flop, because the
  // core's ready comes from the scheduler's admission and abort logic and
  // must not reach the FIFO's pointers. The queue drops responses during a
  // memory reset, as the FIFO flush did, since the error responses below
  // replace them.
  logic [ChannelWidth-1:0] held_word [2];
  logic [1:0]              held_count;
  logic                    held_push, held_keep_0, held_keep_1;
  logic [ChannelWidth-1:0] next_word [2];
  logic [1:0]              next_count;

  assign fifo_channel_ready = !held_count[1];
  assign held_push = fifo_channel_valid && fifo_channel_ready &&
                     !(mem_in_reset && fifo_channel_data[30]);
  assign channel_valid = held_count != 2'd0;
  assign channel_read_data = held_word[0];

  always_comb begin
    next_word[0] = held_word[0];
    next_word[1] = held_word[1];
    next_count = held_count;
    if (channel_valid && channel_ready) begin
      next_word[0] = held_word[1];
      next_count = next_count - 2'd1;
    end
    if (held_push) begin
      if (next_count == 2'd0) next_word[0] = fifo_channel_data;
      else next_word[1] = fifo_channel_data;
      next_count = next_count + 2'd1;
    end

    held_keep_0 = next_count != 2'd0 && !(mem_in_reset && next_word[0][30]);
    held_keep_1 = next_count == 2'd2 && !(mem_in_reset && next_word[1][30]);
    if (!held_keep_0) next_word[0] = next_word[1];
    next_count = 2'(held_keep_0) + 2'(held_keep_1);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) held_count <= '0;
    else held_count <= next_count;
  end

  always_ff @(posedge clk_core) begin
    held_word[0] <= next_word[0];
    held_word[1] <= next_word[1];
  end

  assign frame_event_valid = channel_valid && !channel_read_data[30];
  assign {frame_event_camera, frame_event_slot, frame_event_discard, frame_event_trigger,
          frame_event_width, frame_event_height} = channel_read_data[29:0];

  // core reset level for the slot table
  lw_sync_cell #(.WIDTH(1)) u_core_reset_sync (
    .clk(clk_mem), .rst_n(rst_mem_n), .d(!rst_core_n), .q(mem_core_in_reset));

  // slot requests
  logic [34:0] slot_req_data, mem_slot_req_data;
  logic        slot_req_fifo_ready;

  assign slot_req_data = {slot_req_kind, slot_req_entry, slot_req_use, slot_req_slot_l, slot_req_slot_r,
                          slot_req_trigger, slot_req_width, slot_req_height};

  lws_async_fifo #(.WIDTH(35), .DEPTH(16)) u_slot_req_fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(slot_req_valid && !mem_in_reset), .write_ready(slot_req_fifo_ready),
    .write_data(slot_req_data), .write_level(), .write_flush(),
    .read_clk(clk_mem), .read_rst_n(rst_mem_n),
    .read_valid(mem_slot_req_valid), .read_ready(mem_slot_req_ready), .read_data(mem_slot_req_data),
    .read_level(), .read_flush());

  assign slot_req_ready = slot_req_fifo_ready && !mem_in_reset;

  assign {mem_slot_req_kind, mem_slot_req_entry, mem_slot_req_use, mem_slot_req_slot_l, mem_slot_req_slot_r,
          mem_slot_req_trigger, mem_slot_req_width, mem_slot_req_height} = mem_slot_req_data;

  // slot responses, with error responses for requests the memory reset lost
  logic       fifo_rsp_valid, fifo_rsp_ready;
  logic [3:0] fifo_rsp_data;
  logic [1:0] slot_waiting, slot_waiting_patch, slot_failing;
  logic       failing_entry;

  assign fifo_rsp_valid = channel_valid && channel_read_data[30];
  assign fifo_rsp_data = channel_read_data[3:0];
  assign channel_ready = channel_read_data[30] ? fifo_rsp_ready : frame_event_ready;

  assign failing_entry = !slot_failing[0];

  always_comb begin
    if (slot_failing != '0) begin
      slot_rsp_valid = 1'b1;
      slot_rsp_entry = failing_entry;
      slot_rsp_kind = slot_waiting_patch[failing_entry] ? 2'(SlotResponsePatchEnd) : 2'(SlotResponseRefuse);
      slot_rsp_error = 1'b1;
      fifo_rsp_ready = 1'b0;
    end else begin
      slot_rsp_valid = fifo_rsp_valid;
      {slot_rsp_kind, slot_rsp_entry, slot_rsp_error} = fifo_rsp_data;
      fifo_rsp_ready = slot_rsp_ready;
    end
  end

  // Lock and patch-phase requests are owed one response each, release none.
  // An entry answered in this cycle is owed nothing, even in reset.
  logic [1:0] waiting_next;

  always_comb begin
    waiting_next = slot_waiting;
    if (slot_rsp_valid && slot_rsp_ready) waiting_next[slot_rsp_entry] = 1'b0;
    if (slot_req_valid && slot_req_ready &&
        (slot_req_kind == 2'(SlotKindLock) || slot_req_kind == 2'(SlotKindPatch)))
      waiting_next[slot_req_entry] = 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_waiting <= '0;
      slot_waiting_patch <= '0;
      slot_failing <= '0;
    end else begin
      slot_waiting <= waiting_next;
      if (slot_req_valid && slot_req_ready)
        slot_waiting_patch[slot_req_entry] <= slot_req_kind == 2'(SlotKindPatch);
      if (mem_in_reset) slot_failing <= waiting_next;
      else slot_failing <= slot_failing & waiting_next;
    end
  end

  // replay requests
  logic replay_req_fifo_ready;

  lws_async_fifo #(.WIDTH(3), .DEPTH(16)) u_replay_req_fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(replay_req_valid && !mem_in_reset), .write_ready(replay_req_fifo_ready),
    .write_data({replay_req_camera, replay_req_slot}), .write_level(), .write_flush(),
    .read_clk(clk_mem), .read_rst_n(rst_mem_n),
    .read_valid(mem_replay_req_valid), .read_ready(mem_replay_req_ready),
    .read_data({mem_replay_req_camera, mem_replay_req_slot}), .read_level(), .read_flush());

  assign replay_req_ready = replay_req_fifo_ready && !mem_in_reset;

  // patch requests
  logic patch_req_fifo_ready;

  lws_async_fifo #(.WIDTH(24), .DEPTH(16)) u_patch_req_fifo (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(patch_req_valid && !mem_in_reset), .write_ready(patch_req_fifo_ready),
    .write_data({patch_req_camera, patch_req_slot, patch_req_x0, patch_req_y0}), .write_level(),
    .write_flush(),
    .read_clk(clk_mem), .read_rst_n(rst_mem_n),
    .read_valid(mem_patch_req_valid), .read_ready(mem_patch_req_ready),
    .read_data({mem_patch_req_camera, mem_patch_req_slot, mem_patch_req_x0, mem_patch_req_y0}),
    .read_level(), .read_flush());

  assign patch_req_ready = patch_req_fifo_ready && !mem_in_reset;

  // replay and patch data per camera
  for (genvar c = 0; c < 2; c++) begin : camera
    lws_error_stream #(.DEPTH(512), .COUNT_WIDTH(1)) u_replay (
      .clk_core(clk_core), .rst_core_n(rst_core_n), .mem_in_reset(mem_in_reset),
      .request(replay_req_valid && replay_req_ready && replay_req_camera == 1'(c)),
      .valid(replay_valid[c]), .ready(replay_ready[c]), .data(replay_data[c]),
      .last(replay_last[c]), .error(replay_error[c]),
      .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
      .mem_valid(mem_replay_valid[c]), .mem_ready(mem_replay_ready[c]), .mem_data(mem_replay_data[c]),
      .mem_last(mem_replay_last[c]), .mem_error(mem_replay_error[c]));

    lws_error_stream #(.DEPTH(512), .COUNT_WIDTH(10)) u_patch (
      .clk_core(clk_core), .rst_core_n(rst_core_n), .mem_in_reset(mem_in_reset),
      .request(patch_req_valid && patch_req_ready && patch_req_camera == 1'(c)),
      .valid(patch_valid[c]), .ready(patch_ready[c]), .data(patch_data[c]),
      .last(patch_last[c]), .error(patch_error[c]),
      .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
      .mem_valid(mem_patch_valid[c]), .mem_ready(mem_patch_ready[c]), .mem_data(mem_patch_data[c]),
      .mem_last(mem_patch_last[c]), .mem_error(mem_patch_error[c]));
  end

endmodule
