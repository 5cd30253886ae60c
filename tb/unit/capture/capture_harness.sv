// One camera around lws_capture: sensor, I/O registers, resets, loss monitor,
// arbiter port, slot locks and the frame-event scoreboard
`timescale 1ps / 1ps

module capture_harness #(
  parameter logic CAMERA = 1'b0
) (
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        trigger,
  input  logic [15:0] trigger_index,
  input  logic [4:0]  width_units,
  input  logic [4:0]  height_units
);

  localparam int ExpectComplete = 1;
  localparam int ExpectDiscard = 2;
  localparam int ExpectDiscardOrNone = 3;
  localparam int ExpectNone = 4;

  int errors = 0;
  int checks = 0;
  bit corrupt = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL camera %0d at %0t ps: %s", CAMERA, $time, message);
  endtask

  // sensor and I/O registers
  logic       pclk;
  logic [9:0] sensor_data;
  logic       sensor_fv;
  logic       sensor_lv;

  sensor_model u_sensor (
    .trigger(trigger), .pclk(pclk), .data(sensor_data), .fv(sensor_fv), .lv(sensor_lv));

  logic [7:0] pixel_q;
  logic       fv_q;
  logic       lv_q;

  always_ff @(posedge pclk) begin
    pixel_q <= sensor_data[9:2];
    fv_q <= sensor_fv;
    lv_q <= sensor_lv;
  end

  // pixel resets: asserted at once, released 16 pixel clocks after the sources
  bit         pixel_reset_request = 1'b0;
  logic       camera_lost;
  logic       rst_pix_n;
  logic       hold_pix_n;
  logic       pixel_reset_source;
  logic       hold_source;
  int         pixel_release_count;
  int         hold_release_count;

  assign pixel_reset_source = pixel_reset_request;
  assign hold_source = pixel_reset_request || camera_lost;

  always @(posedge pclk or posedge pixel_reset_source) begin
    if (pixel_reset_source) begin
      rst_pix_n <= 1'b0;
      pixel_release_count <= 0;
    end else if (pixel_release_count < 16) begin
      pixel_release_count <= pixel_release_count + 1;
    end else begin
      rst_pix_n <= 1'b1;
    end
  end

  always @(posedge pclk or posedge hold_source) begin
    if (hold_source) begin
      hold_pix_n <= 1'b0;
      hold_release_count <= 0;
    end else if (hold_release_count < 16) begin
      hold_release_count <= hold_release_count + 1;
    end else begin
      hold_pix_n <= 1'b1;
    end
  end

  // device under test
  logic             frame_start;
  logic             monitor_toggle;
  logic             cmd_valid;
  logic             cmd_ready;
  logic             cmd_write;
  logic [22:0]      cmd_address;
  logic [6:0]       cmd_length;
  logic             write_valid;
  logic             write_ready;
  logic [31:0]      write_data;
  logic             write_done;
  logic             write_error;
  logic [2:0]       slot_locked;
  logic [2:0]       slot_complete;
  logic [2:0]       slot_writing;
  logic             newest_valid;
  logic [1:0]       newest_slot;
  logic [2:0][15:0] slot_trigger;
  logic [2:0][4:0]  slot_width;
  logic [2:0][4:0]  slot_height;
  logic             event_valid;
  logic             event_ready;
  logic             event_camera;
  logic [1:0]       event_slot;
  logic             event_discard;
  logic [15:0]      event_trigger;
  logic [4:0]       event_width;
  logic [4:0]       event_height;
  logic [31:0]      discard_count;
  logic             event_overflow;

  // core reset as the memory side sees it
  logic core_in_reset;

  lw_sync_cell #(.WIDTH(1)) u_core_reset_sync (
    .clk(clk_mem), .rst_n(rst_mem_n), .d(!rst_core_n), .q(core_in_reset));

  lws_capture #(.CAMERA(CAMERA)) u_capture (
    .clk_pix(pclk), .rst_pix_n(rst_pix_n), .hold_pix_n(hold_pix_n),
    .pixel_data(pixel_q), .frame_valid(fv_q), .line_valid(lv_q),
    .clk_core(clk_core), .rst_core_n(rst_core_n), .trigger_index(trigger_index),
    .frame_width_units(width_units), .frame_height_units(height_units),
    .frame_start(frame_start), .monitor_toggle(monitor_toggle),
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .core_in_reset(core_in_reset),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
    .cmd_address(cmd_address), .cmd_length(cmd_length),
    .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data),
    .write_done(write_done), .write_error(write_error),
    .slot_locked(slot_locked), .slot_complete(slot_complete), .slot_writing(slot_writing),
    .newest_valid(newest_valid), .newest_slot(newest_slot), .slot_trigger(slot_trigger),
    .slot_width(slot_width), .slot_height(slot_height),
    .frame_event_valid(event_valid), .frame_event_ready(event_ready),
    .frame_event_camera(event_camera), .frame_event_slot(event_slot),
    .frame_event_discard(event_discard), .frame_event_trigger(event_trigger),
    .frame_event_width(event_width), .frame_event_height(event_height),
    .discard_count(discard_count), .event_overflow(event_overflow)
  );

  // loss monitor, as the core runs it
  logic monitor_previous;
  int   quiet_cycles = 0;
  int   returning_edges = 0;
  int   frame_starts = 0;
  int   loss_events = 0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      camera_lost <= 1'b0;
      monitor_previous <= 1'b0;
      quiet_cycles <= 0;
      returning_edges <= 0;
    end else begin
      monitor_previous <= monitor_toggle;
      if (frame_start) frame_starts <= frame_starts + 1;
      if (monitor_toggle != monitor_previous) begin
        quiet_cycles <= 0;
        if (camera_lost) begin
          if (returning_edges == 3) begin
            camera_lost <= 1'b0;
            returning_edges <= 0;
          end else begin
            returning_edges <= returning_edges + 1;
          end
        end
      end else if (quiet_cycles < 64) begin
        quiet_cycles <= quiet_cycles + 1;
      end else begin
        if (!camera_lost) loss_events <= loss_events + 1;
        camera_lost <= 1'b1;
        returning_edges <= 0;
      end
    end
  end

  // arbiter port: random command and data acceptance, completion after the burst
  logic [31:0] sdram [int];
  int          owed_address [$];
  int          word_index = 0;
  int          done_delay [$];
  int          accepted_words = 0;
  int          accepted_commands = 0;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      cmd_ready <= 1'b0;
      write_ready <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
      owed_address.delete();
      done_delay.delete();
      word_index <= 0;
    end else begin
      write_done <= 1'b0;
      if (cmd_valid && cmd_ready) begin
        if (!cmd_write || cmd_length != 7'd16) fail("capture command is not a 16-word write");
        if (cmd_address[22:19] < 4'(3 * CAMERA) || cmd_address[22:19] > 4'(3 * CAMERA + 2))
          fail("command outside the camera's slots");
        else if (slot_locked[cmd_address[22:19] - 4'(3 * CAMERA)])
          fail($sformatf("write to locked slot %0d", cmd_address[22:19] - 4'(3 * CAMERA)));
        owed_address.push_back(int'(cmd_address));
        accepted_commands++;
      end
      if (write_ready) begin
        if (!write_valid) begin
          fail("burst waited for data");
        end else begin
          sdram[owed_address[0] + word_index] = write_data ^ (corrupt && accepted_words == 777 ? 32'h100 : 32'h0);
          accepted_words++;
          if (word_index == 15) begin
            word_index <= 0;
            void'(owed_address.pop_front());
            done_delay.push_back($urandom_range(0, 12));
          end else begin
            word_index <= word_index + 1;
          end
        end
      end
      for (int i = 0; i < done_delay.size(); i++) done_delay[i]--;
      if (done_delay.size() > 0 && done_delay[0] <= 0) begin
        void'(done_delay.pop_front());
        write_done <= 1'b1;
      end
      cmd_ready <= $urandom_range(0, 99) < 40;
      write_ready <= owed_address.size() > 0 && $urandom_range(0, 99) < 70;
    end
  end

  // slot locks, as the core admits and later releases frames
  int lock_time [3];
  int locks_taken = 0;
  bit locks_enabled = 1'b1;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      slot_locked <= '0;
      lock_time <= '{0, 0, 0};
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (slot_locked[s]) begin
          if (!slot_complete[s]) fail($sformatf("locked slot %0d is not complete", s));
          if (lock_time[s] == 0) slot_locked[s] <= 1'b0;
          else lock_time[s] <= lock_time[s] - 1;
        end
      end
      if (locks_enabled && newest_valid && slot_complete[newest_slot]
          && !slot_locked[newest_slot] && !slot_writing[newest_slot]
          && $countones(slot_locked) < 2 && $urandom_range(0, 999) < 20) begin
        slot_locked[newest_slot] <= 1'b1;
        lock_time[newest_slot] <= $urandom_range(200, 40000);
        locks_taken++;
      end
    end
  end

  // frame events against the expectations of the testbench
  int  expectation [int];
  int  expected_seed [int];
  int  completes = 0;
  int  discards = 0;
  bit  event_seen [int];
  bit  core_ready_blocked = 1'b0;

  function automatic logic [7:0] pattern(input int seed, input int x, input int y);
    int value;
    value = seed * 1103515245 + x * 2654435 + y * 40503 + (x * y) * 97;
    value = value ^ (value >>> 13);
    return 8'(value ^ (value >>> 7));
  endfunction

  function automatic logic [22:0] word_address(input int slot, input int x, input int y);
    int tile_x;
    int tile_y;
    int bank;
    int row;
    int column;
    tile_x = x / 64;
    tile_y = y / 32;
    bank = ((tile_x + CAMERA) % 2) + 2 * (tile_y % 2);
    row = 256 * (3 * CAMERA + slot) + 16 * (tile_y / 2) + tile_x / 2;
    column = 16 * (y % 32) + (x % 64) / 4;
    return 23'((row << 11) | (bank << 9) | column);
  endfunction

  task automatic check_frame(input int slot, input int seed, input int width, input int height);
    int wrong;
    logic [31:0] expected;
    wrong = 0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x += 4) begin
        expected = {pattern(seed, x + 3, y), pattern(seed, x + 2, y),
                    pattern(seed, x + 1, y), pattern(seed, x, y)};
        if (!sdram.exists(int'(word_address(slot, x, y))) ||
            sdram[int'(word_address(slot, x, y))] != expected) begin
          if (wrong == 0)
            fail($sformatf("slot %0d word at (%0d, %0d) differs from the image", slot, x, y));
          wrong++;
        end
      end
    end
    checks++;
  endtask

  always_ff @(posedge clk_mem) begin
    event_ready <= !core_ready_blocked && rst_core_n && $urandom_range(0, 99) < 70;
    if (rst_mem_n && event_valid && event_ready) begin
      int trigger_key;
      trigger_key = int'(event_trigger);
      if (event_camera != CAMERA) fail("event names the wrong camera");
      if (!expectation.exists(trigger_key)) begin
        fail($sformatf("event for unexpected trigger %0d (discard %0d)", trigger_key, event_discard));
      end else if (event_seen.exists(trigger_key)) begin
        fail($sformatf("second event for trigger %0d", trigger_key));
      end else begin
        event_seen[trigger_key] = 1'b1;
        case (expectation[trigger_key])
          ExpectComplete: begin
            if (event_discard) begin
              fail($sformatf("frame of trigger %0d discarded, expected complete", trigger_key));
            end else begin
              if (event_width != width_units || event_height != height_units)
                fail("event size differs from the frame size");
              if (!newest_valid || newest_slot != event_slot)
                fail("completed slot is not the newest");
              if (slot_trigger[event_slot] != event_trigger)
                fail("slot trigger index differs from the event");
              check_frame(int'(event_slot), expected_seed[trigger_key],
                          64 * int'(event_width), 32 * int'(event_height));
            end
          end
          ExpectDiscard, ExpectDiscardOrNone: begin
            if (!event_discard) fail($sformatf("frame of trigger %0d completed, expected a discard", trigger_key));
          end
          default: fail($sformatf("no event allowed for trigger %0d", trigger_key));
        endcase
        if (event_discard) discards++;
        else completes++;
      end
    end
  end

  // Every frame that must give an event has given it, and checks are reset.
  task automatic close_expectations();
    foreach (expectation[key]) begin
      if ((expectation[key] == ExpectComplete || expectation[key] == ExpectDiscard)
          && !event_seen.exists(key))
        fail($sformatf("no event for trigger %0d (expected kind %0d)", key, expectation[key]));
    end
    checks++;
    expectation.delete();
    event_seen.delete();
    expected_seed.delete();
  endtask

  // overflow of the event register must never happen in these tests
  bit overflow_reported = 1'b0;

  always_ff @(posedge clk_mem) begin
    if (rst_mem_n && event_overflow && !overflow_reported) begin
      overflow_reported <= 1'b1;
      fail("event overflow");
    end
  end

endmodule
