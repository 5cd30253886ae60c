// Memory-side half of a capture front end. It takes the packed words of one
// camera from the capture FIFO, checks every line and the line count against
// the frame size that it latched at the first word, and writes each 16-word
// tile line as one command on its arbiter port. A frame that ends with the
// expected size becomes the camera's newest complete slot once its last write
// is done. Any other frame is discarded and counted, and once a command has
// gone out its burst is completed with zero words, because a burst never waits.
// A frame in progress at a core reset is discarded too, because its trigger
// index is of the numbering from before the reset.
module lws_capture_writer #(
  parameter logic CAMERA = 1'b0,
  parameter int   STALL_LIMIT = 1024
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_in_reset,

  // capture FIFO
  input  logic             fifo_valid,
  output logic             fifo_ready,
  input  logic [35:0]      fifo_data,
  input  logic [9:0]       fifo_level,
  input  logic             fifo_flush,

  // trigger index and frame size from the core
  input  logic             size_valid,
  input  logic [15:0]      trigger_index,
  input  logic [4:0]       width_units,
  input  logic [4:0]       height_units,

  // arbiter port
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

  // slot table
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

  // frame events
  output logic             frame_event_valid,
  input  logic             frame_event_ready,
  output logic             frame_event_camera,
  output logic [1:0]       frame_event_slot,
  output logic             frame_event_discard,
  output logic [15:0]      frame_event_trigger,
  output logic [4:0]       frame_event_width,
  output logic [4:0]       frame_event_height,

  // status
  output logic [31:0]      discard_count,
  output logic             event_overflow
);

  // word flags
  localparam int First = 32;
  localparam int LineEnd = 33;
  localparam int FrameEnd = 34;
  localparam int Fault = 35;

  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Check = 3'd1;
  localparam logic [2:0] Command = 3'd2;
  localparam logic [2:0] Data = 3'd3;
  localparam logic [2:0] Finish = 3'd4;
  localparam logic [2:0] Discard = 3'd5;
  localparam logic [2:0] Drain = 3'd6;
  localparam logic [2:0] Start = 3'd7;

  localparam int StallWidth = $clog2(STALL_LIMIT + 1);

  logic [2:0]  state;
  logic [2:0]  after_discard;

  // frame in progress
  logic [1:0]  slot;
  logic        slot_chosen;
  logic [15:0] frame_trigger;
  logic [4:0]  frame_width;
  logic [4:0]  frame_height;
  logic [9:0]  line;
  logic        lines_done;
  logic        line_is_last;
  logic        at_frame_start;
  logic [4:0]  tile;
  logic [3:0]  word;
  logic        last_tile;
  logic        pad;
  logic        data_open;
  logic        frame_error;
  logic [3:0]  outstanding;
  logic [StallWidth-1:0] stall;
  logic        stalled;
  logic [9:0]  level_previous;

  // slot table
  logic [2:0]  complete;
  logic [2:0]  kept;
  logic        choice_valid;
  logic [1:0]  choice_slot;

  // The frame before the newest stays complete, so that a pair whose other
  // half completes late can still be locked.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      kept[s] = slot_locked[s] || (newest_valid && newest_slot == 2'(s))
                || (previous_valid && previous_slot == 2'(s));
      slot_complete[s] = complete[s] && !slot_writing[s] && kept[s];
    end
  end

  // The slot choice registers its order from the slot state of each cycle
  // and applies the lock bits of the next. The writer changes its slot state
  // only outside Idle, so the order is current in every Idle cycle that
  // follows another, and a frame may start only in such a cycle. No slot is
  // being written in Idle, so the writing term is left out.
  logic       choice_current;
  logic [2:0] choice_complete;
  logic [2:0] choice_onehot;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      choice_complete[s] = complete[s] && ((newest_valid && newest_slot == 2'(s))
                                           || (previous_valid && previous_slot == 2'(s)));
    end
  end

  lws_slot_choice u_slot_choice (
    .clk(clk),
    .rst_n(rst_n),
    .slot_complete(choice_complete),
    .newest_valid(newest_valid),
    .newest_slot(newest_slot),
    .slot_locked(slot_locked),
    .choice_used(state == Idle && choice_current),
    .choice_valid(choice_valid),
    .choice_slot(choice_slot),
    .choice_onehot(choice_onehot)
  );

  assign slot_filled = complete;

  // head word
  logic head_first;
  logic head_line_end;
  logic head_frame_end;
  logic head_fault;
  logic enough_words;

  assign head_first = fifo_data[First];
  assign head_line_end = fifo_data[LineEnd];
  assign head_frame_end = fifo_data[FrameEnd];
  assign head_fault = fifo_data[Fault];
  assign enough_words = fifo_level[9:4] != '0;

  // burst words, with the flags that the next word must carry held in flops
  logic expect_first;
  logic expect_line_end;
  logic word_bad;
  logic pad_now;

  assign word_bad = head_frame_end || head_fault || head_first != expect_first
                  || head_line_end != expect_line_end;
  assign pad_now = pad || !fifo_valid || word_bad;

  assign write_valid = state == Data;
  assign write_data = pad_now ? 32'd0 : fifo_data[31:0];

  // commands
  logic [3:0] slot_index;
  logic       commanding;

  assign slot_index = CAMERA ? 4'(slot) + 4'd3 : 4'(slot);
  assign cmd_valid = commanding;
  assign cmd_write = 1'b1;
  assign cmd_length = 7'd16;
  assign cmd_address = {slot_index, line[9:6], tile[4:1], line[5], tile[0] ^ CAMERA,
                        line[4:0], 4'd0};

  // FIFO pops. A burst takes every word except the first word of another
  // frame, and a wrong word that it takes is replaced by zero.
  logic burst_ready;
  logic other_ready;
  logic holding;
  logic checking;
  logic starting_without_slot;
  logic frame_starts;
  logic frame_end_alone;

  assign frame_starts = fifo_valid && head_first && choice_current;
  assign frame_end_alone = fifo_valid && !head_first && head_frame_end;

  assign burst_ready = write_ready && data_open && !(head_first && !expect_first);

  assign other_ready = (!holding && !head_first) || starting_without_slot
                     || (checking && head_frame_end);

  assign fifo_ready = burst_ready || other_ready;

  // events
  logic        event_load;
  logic        event_discard;

  always_comb begin
    event_load = 1'b0;
    event_discard = 1'b0;
    if (state == Discard) begin
      event_load = 1'b1;
      event_discard = 1'b1;
    end else if (state == Finish && outstanding == '0) begin
      event_load = 1'b1;
      event_discard = frame_error || core_in_reset;
    end
  end

  // An event is not offered while the core is in reset, and one held then
  // becomes a discard, because the core takes it only after the reset and
  // its trigger index is of the old numbering.
  logic event_pending;
  logic event_taken;

  assign frame_event_valid = event_pending && !core_in_reset;
  assign event_taken = frame_event_valid && frame_event_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= 1'b0;
      frame_event_slot <= '0;
      frame_event_discard <= 1'b0;
      frame_event_trigger <= '0;
      frame_event_width <= '0;
      frame_event_height <= '0;
      event_overflow <= 1'b0;
      discard_count <= '0;
    end else begin
      if (event_taken) event_pending <= 1'b0;
      if (core_in_reset) frame_event_discard <= 1'b1;
      if (event_load) begin
        if (event_pending && !event_taken) begin
          event_overflow <= 1'b1;
        end else begin
          event_pending <= 1'b1;
          frame_event_slot <= slot_chosen ? slot : 2'd3;
          frame_event_discard <= event_discard;
          frame_event_trigger <= frame_trigger;
          frame_event_width <= frame_width;
          frame_event_height <= frame_height;
        end
        if (event_discard) discard_count <= discard_count + 32'd1;
      end
    end
  end

  assign frame_event_camera = CAMERA;

  // frame state machine
  logic check_leaves;
  logic head_ends_check;
  logic check_discards;

  assign head_ends_check = fifo_valid && (head_frame_end || lines_done || (head_first && !at_frame_start));
  assign check_leaves = fifo_flush || stalled || enough_words || head_ends_check;
  assign check_discards = fifo_flush
                          || (head_ends_check && !(head_frame_end && lines_done && !head_fault && !frame_error))
                          || (!head_ends_check && !enough_words && stalled);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && (holding != !(state == Idle || state == Drain) || checking != (state == Check)
                  || starting_without_slot != (state == Start && !slot_chosen)
                  || commanding != (state == Command))) begin
      $error("registered state decodes disagree with the state");
    end
    if (rst_n && slot_writing != ((slot_chosen && state != Idle && state != Discard && state != Drain)
                                  ? 3'(1 << slot) : 3'b000)) begin
      $error("registered writing slot disagrees with the state");
    end
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin : frame_machine
    logic [2:0] next_state;
    logic       next_chosen;
    logic [1:0] next_slot;

    if (!rst_n) begin
      state <= Idle;
      holding <= 1'b0;
      checking <= 1'b0;
      starting_without_slot <= 1'b0;
      commanding <= 1'b0;
      after_discard <= Idle;
      slot <= '0;
      slot_chosen <= 1'b0;
      slot_writing <= '0;
      frame_trigger <= '0;
      frame_width <= '0;
      frame_height <= '0;
      line <= '0;
      lines_done <= 1'b0;
      tile <= '0;
      word <= '0;
      expect_first <= 1'b0;
      expect_line_end <= 1'b0;
      last_tile <= 1'b0;
      pad <= 1'b0;
      data_open <= 1'b0;
      frame_error <= 1'b0;
      stall <= '0;
      stalled <= 1'b0;
      level_previous <= '0;
      line_is_last <= 1'b0;
      at_frame_start <= 1'b0;
      choice_current <= 1'b1;
    end else begin
      level_previous <= fifo_level;
      choice_current <= state == Idle;
      if (state != Check || fifo_level != level_previous || !fifo_valid) begin
        stall <= '0;
        stalled <= 1'b0;
      end else begin
        if (stall != StallWidth'(STALL_LIMIT)) stall <= stall + 1'b1;
        stalled <= stall >= StallWidth'(STALL_LIMIT - 1);
      end

      // The line compare is kept a cycle ahead. The line count only moves at
      // the end of a visit, at least 17 cycles before the flag is used.
      line_is_last <= line + 10'd1 == {frame_height, 5'd0};

      next_state = state;
      next_chosen = slot_chosen;
      next_slot = slot;
      case (state)
        Idle: begin
          if (frame_starts) begin
            frame_trigger <= trigger_index;
            frame_width <= width_units;
            frame_height <= height_units;
            line <= '0;
            lines_done <= 1'b0;
            tile <= '0;
            at_frame_start <= 1'b1;
            frame_error <= 1'b0;
            next_slot = choice_slot;
            next_chosen = choice_valid && size_valid;
            next_state = Start;
          end else if (frame_end_alone) begin
            // The start of this frame was lost to a reset of this side, so
            // only its end marker tells that a frame went by.
            frame_trigger <= trigger_index;
            frame_width <= width_units;
            frame_height <= height_units;
            next_chosen = 1'b0;
            after_discard <= Idle;
            next_state = Discard;
          end
        end

        // Without a slot or a size the first word goes now and the rest drains.
        // A lock that was granted in the cycle of the choice wins, and the
        // choice is made again.
        Start: begin
          if (slot_chosen && slot_locked[slot]) begin
            next_chosen = 1'b0;
            next_state = Idle;
          end else if (slot_chosen) begin
            next_state = Check;
          end else begin
            after_discard <= head_frame_end ? Idle : Drain;
            next_state = Discard;
          end
        end

        Check: begin
          expect_first <= at_frame_start;
          expect_line_end <= 1'b0;
          last_tile <= tile == frame_width - 5'd1;
          pad <= 1'b0;
          if (fifo_flush) begin
            after_discard <= Idle;
            next_state = Discard;
          end else if (fifo_valid && head_frame_end) begin
            if (lines_done && !head_fault && !frame_error) begin
              next_state = Finish;
            end else begin
              after_discard <= Idle;
              next_state = Discard;
            end
          end else if (fifo_valid && head_first && !at_frame_start) begin
            after_discard <= Drain;
            next_state = Discard;
          end else if (fifo_valid && lines_done) begin
            after_discard <= Drain;
            next_state = Discard;
          end else if (enough_words) begin
            word <= '0;
            next_state = Command;
          end else if (stalled) begin
            after_discard <= Drain;
            next_state = Discard;
          end
        end

        // The grant is applied after the case, below.
        Command: ;

        Data: begin
          if (write_ready) begin
            word <= word + 4'd1;
            expect_first <= 1'b0;
            expect_line_end <= last_tile && word == 4'd14;
            if (pad_now) begin
              pad <= 1'b1;
              data_open <= 1'b0;
            end
            if (word == 4'd15) begin
              data_open <= 1'b0;
              at_frame_start <= last_tile ? &line : &tile && line == '0;
              if (last_tile) begin
                tile <= '0;
                line <= line + 10'd1;
                lines_done <= line_is_last;
              end else begin
                tile <= tile + 5'd1;
              end
              if (pad || pad_now) begin
                after_discard <= Drain;
                next_state = Discard;
              end else begin
                next_state = Check;
              end
            end
          end
        end

        Finish: begin
          if (outstanding == '0) begin
            next_chosen = 1'b0;
            next_state = Idle;
          end
        end

        Discard: begin
          next_chosen = 1'b0;
          next_state = after_discard;
        end

        Drain: begin
          if (fifo_flush || (fifo_valid && (head_first || head_frame_end))) next_state = Idle;
        end

        default: next_state = Idle;
      endcase

      if (write_done && write_error) frame_error <= 1'b1;
      if (core_in_reset && state != Idle) frame_error <= 1'b1;

      // State decodes for the FIFO pop and the command, registered. Each is
      // written from the transitions into and out of its states, not from
      // next_state, so it does not wait for the whole next-state decision.
      // All four are low in Idle, so they agree with the state from power-up.
      // The arbiter's grant only picks between the next state of the case
      // and Data, one LUT ahead of the flops.
      state <= (commanding && cmd_ready) ? Data : next_state;
      if (commanding && cmd_ready) data_open <= 1'b1;
      slot_chosen <= next_chosen;
      slot <= next_slot;

      // The slot being filled goes to the slot table from a flop. Like the
      // decodes below, it follows the transitions into and out of the
      // writing states, so neither the grant nor the whole next-state
      // decision reaches it.
      case (state)
        Idle: slot_writing <= (frame_starts && size_valid) ? choice_onehot : 3'b000;
        Start: slot_writing <= slot_writing & ~slot_locked;
        Check: if (check_discards) slot_writing <= '0;
        Data: if (write_ready && word == 4'd15 && (pad || pad_now)) slot_writing <= '0;
        Finish: if (outstanding == '0) slot_writing <= '0;
        Discard, Drain: slot_writing <= '0;
        default: ;
      endcase

      holding <= !((state == Idle && !(frame_starts || frame_end_alone))
                   || (state == Start && slot_chosen && slot_locked[slot])
                   || (state == Finish && outstanding == '0)
                   || state == Discard || state == Drain);
      checking <= (state == Start && slot_chosen && !slot_locked[slot])
                  || (state == Data && write_ready && word == 4'd15 && !pad && !pad_now)
                  || (state == Check && !check_leaves);
      starting_without_slot <= state == Idle && frame_starts
                               && !(choice_valid && size_valid);
      commanding <= (state == Check && enough_words && !fifo_flush
                     && !(fifo_valid && (head_frame_end || lines_done
                                         || (head_first && !at_frame_start))))
                    || (state == Command && !cmd_ready);
    end
  end

  // write completions, both outcomes of the grant formed ahead
  logic [3:0] outstanding_granted;
  logic [3:0] outstanding_kept;

  assign outstanding_granted = write_done ? outstanding : outstanding + 4'd1;
  assign outstanding_kept = write_done ? outstanding - 4'd1 : outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) outstanding <= '0;
    else outstanding <= (cmd_valid && cmd_ready) ? outstanding_granted : outstanding_kept;
  end

  // slot table
  logic commit;

  assign commit = state == Finish && outstanding == '0 && !frame_error && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      newest_valid <= 1'b0;
      newest_slot <= '0;
      previous_valid <= 1'b0;
      previous_slot <= '0;
      slot_trigger <= '0;
      slot_width <= '0;
      slot_height <= '0;
    end else begin
      // A complete slot that is neither kept nor locked is free again. The
      // writing term is left out, because a slot chosen in the cycle of a
      // lock and then backed off from must stay complete for the slot table.
      for (int s = 0; s < 3; s++) begin
        if (!kept[s]) complete[s] <= 1'b0;
      end

      if (state == Start && slot_chosen && !slot_locked[slot]) begin
        complete[slot] <= 1'b0;
        slot_trigger[slot] <= frame_trigger;
        slot_width[slot] <= frame_width;
        slot_height[slot] <= frame_height;
        if (newest_valid && newest_slot == slot) newest_valid <= 1'b0;
        if (previous_valid && previous_slot == slot) previous_valid <= 1'b0;
      end

      if (commit) begin
        complete[slot] <= 1'b1;
        newest_valid <= 1'b1;
        newest_slot <= slot;
        previous_valid <= newest_valid;
        previous_slot <= newest_slot;
      end
    end
  end

endmodule
