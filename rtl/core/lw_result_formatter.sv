// Result record formatter
//
// One record is built per pair header that the scheduler hands over, word by
// word into a single output register, with a running sum for the end word. The
// keypoints are read from the held top-k lists, the descriptors from the store
// one at a time into a 16-word buffer, and the three pairing sections take the
// match streams in order. A pairing section ends on the matcher's pair_done,
// which is counted when it arrives early, because it can only follow the last
// match of that pairing.
`default_nettype none

module lw_result_formatter
  import lw_pkg::XWidth, lw_pkg::YWidth, lw_pkg::KeyWidth, lw_pkg::IndexWidth,
         lw_pkg::DistanceWidth;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pair header from the scheduler
  input  logic                     header_valid,
  output logic                     header_ready,
  input  logic [31:0]              header_sequence,
  input  logic [15:0]              header_trigger_index,
  input  logic [4:0]               header_width_units,
  input  logic [4:0]               header_height_units,
  input  logic                     header_descriptors,
  input  logic [1:0]               header_present,
  input  logic [1:0]               header_has_previous,
  input  logic [1:0]               header_stale,
  input  logic [1:0]               header_outside_window,
  input  logic [1:0]               header_set_slot,
  input  logic [2:0]               header_pairing_run,
  input  logic [31:0]              header_previous_left,
  input  logic [31:0]              header_previous_right,
  input  logic [31:0]              header_sync_index_left,
  input  logic [31:0]              header_sync_index_right,
  input  logic [31:0]              header_sync_cycles_left,
  input  logic [31:0]              header_sync_cycles_right,
  input  logic [31:0]              header_sync_period_left,
  input  logic [31:0]              header_sync_period_right,
  input  logic [31:0]              header_trigger_delay_left,
  input  logic [31:0]              header_trigger_delay_right,

  // keypoint lists, read ports shared with the samplers
  input  logic [1:0]               list_valid,
  input  logic [IndexWidth-1:0]    list_count_left,
  input  logic [IndexWidth-1:0]    list_count_right,
  output logic                     list_read_request,
  output logic                     list_read_camera,
  output logic [IndexWidth-1:0]    list_read_index,
  input  logic                     list_read_grant,
  input  logic [XWidth-1:0]        list_x_left,
  input  logic [YWidth-1:0]        list_y_left,
  input  logic [KeyWidth-1:0]      list_key_left,
  input  logic [XWidth-1:0]        list_x_right,
  input  logic [YWidth-1:0]        list_y_right,
  input  logic [KeyWidth-1:0]      list_key_right,
  output logic [1:0]               list_done,

  // descriptor readout
  output logic                     read_req_valid,
  output logic [1:0]               read_set,
  output logic [IndexWidth-1:0]    read_index,
  input  logic                     read_req_ready,
  input  logic                     read_data_valid,
  input  logic [63:0]              read_data,
  input  logic                     read_data_zero,
  input  logic                     read_data_last,
  output logic                     read_data_ready,
  output logic [3:0]               readout_done,
  output logic                     readout_active,
  output logic                     readout_next,

  // match streams
  input  logic                     match_valid,
  input  logic [IndexWidth-1:0]    match_a,
  input  logic [IndexWidth-1:0]    match_b,
  input  logic [DistanceWidth-1:0] match_d1,
  input  logic [DistanceWidth-1:0] match_d2,
  output logic                     match_ready,
  input  logic                     pair_done,

  // counter words
  input  logic [31:0]              admitted_pairs,
  input  logic [31:0]              dropped_pairs,
  input  logic [31:0]              aborted_pairs,
  input  logic [31:0]              discarded_left,
  input  logic [31:0]              discarded_right,
  input  logic [31:0]              loss_events,
  input  logic [31:0]              dropped_records,

  // memory domain reset and dropped records
  input  logic                     memory_reset,
  output logic                     record_dropped,

  // result stream
  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [31:0]              result_data,
  output logic                     result_last
);

  typedef enum logic [4:0] {
    Idle, WaitLists, Header, KeyRead, KeyWait, KeyData, KeyWord0, KeyWord1,
    DescRequest, DescBeats, DescWord, PairHeader, PairMatch, MatchWord0, MatchWord1,
    PairEnd, Counters
  } state_t;

  state_t state;

  // header fields of the record
  logic [31:0] sequence_number;
  logic [15:0] trigger_index;
  logic [4:0]  width_units, height_units;
  logic        descriptors;
  logic [1:0]  present, has_previous, stale, outside_window, set_slot;
  logic [2:0]  pairing_run;
  logic [31:0] previous [2];
  logic [31:0] sync_index [2];
  logic [31:0] sync_cycles [2];
  logic [31:0] sync_period [2];
  logic [31:0] trigger_delay [2];
  logic [IndexWidth-1:0] key_count [2];

  // walk
  logic [3:0]            word;
  logic                  camera;
  logic [IndexWidth-1:0] index;
  logic [1:0]            pairing;
  logic [IndexWidth-1:0] match_count;
  logic [3:0]            done_count;

  // held items
  logic [XWidth-1:0]        key_x;
  logic [YWidth-1:0]        key_y;
  logic [KeyWidth-1:0]      key_value;
  logic [31:0]              descriptor_word [16];
  logic                     descriptor_zero;
  logic [2:0]               beat;
  logic [IndexWidth-1:0]    held_a, held_b;
  logic [DistanceWidth-1:0] held_d1, held_d2;

  // output register and checksum
  logic        emit;
  logic        emit_last;
  logic [31:0] emit_word;
  logic [31:0] checksum;
  logic        record_active;
  logic        dropping;
  logic        output_free;
  logic        end_taken;
  logic        drop_start;

  assign output_free = !result_valid || result_ready || dropping;
  assign end_taken = result_valid && result_last && result_ready;
  assign drop_start = memory_reset && record_active && !dropping && !end_taken;

  // lists are ready when every present camera holds one
  logic lists_ready;
  assign lists_ready = (!present[0] || list_valid[0]) && (!present[1] || list_valid[1]);

  logic [1:0] self_set;
  assign self_set = {camera, set_slot[camera]};

  logic camera_done;
  assign camera_done = (index == key_count[camera]);

  // readout request, registered
  logic request_open;

  // header word mux
  logic [31:0] header_word;
  always_comb begin
    case (word)
      4'd0: header_word = 32'h4C57_0110;
      4'd1: header_word = sequence_number;
      4'd2: header_word = {6'd0, height_units, 5'd0, 5'd0, width_units, 6'd0};
      4'd3: header_word = {13'd0, outside_window, descriptors, trigger_index};
      4'd4: header_word = {29'd0, stale[0], has_previous[0], present[0]};
      4'd5: header_word = previous[0];
      4'd6: header_word = {29'd0, stale[1], has_previous[1], present[1]};
      4'd7: header_word = previous[1];
      4'd8: header_word = sync_index[0];
      4'd9: header_word = sync_cycles[0];
      4'd10: header_word = sync_index[1];
      4'd11: header_word = sync_cycles[1];
      4'd12: header_word = present[0] ? sync_period[0] : sync_period[1];
      4'd13: header_word = {6'd0, key_count[1], 6'd0, key_count[0]};
      4'd14: header_word = trigger_delay[0];
      default: header_word = trigger_delay[1];
    endcase
  end

  logic [31:0] counter_word;
  always_comb begin
    case (word[2:0])
      3'd0: counter_word = admitted_pairs;
      3'd1: counter_word = dropped_pairs;
      3'd2: counter_word = aborted_pairs;
      3'd3: counter_word = discarded_left;
      3'd4: counter_word = discarded_right;
      3'd5: counter_word = loss_events;
      default: counter_word = dropped_records;
    endcase
  end

  // word to emit in this state
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    emit_word = '0;
    case (state)
      Header: begin
        emit = !memory_reset || word != 4'd0;
        emit_word = header_word;
      end
      KeyWord0: begin
        emit = 1'b1;
        emit_word = {6'd0, key_y, 5'd0, key_x};
      end
      KeyWord1: begin
        emit = 1'b1;
        emit_word = {6'd0, index, key_value};
      end
      DescWord: begin
        emit = 1'b1;
        emit_word = (word == 4'd0 && beat == 3'd0) ? {6'd0, index, 15'd0, descriptor_zero}
                                                   : descriptor_word[word];
      end
      PairHeader: begin
        emit = 1'b1;
        emit_word = {16'h5041, 7'd0, pairing_run[pairing], 6'd0, pairing};
      end
      MatchWord0: begin
        emit = 1'b1;
        emit_word = {1'b1, held_a, held_d1[20:0]};
      end
      MatchWord1: begin
        emit = 1'b1;
        emit_word = {held_b, held_d2};
      end
      PairEnd: begin
        emit = 1'b1;
        emit_word = {16'h5045, 2'd0, pairing, 2'd0, match_count};
      end
      Counters: begin
        emit = 1'b1;
        emit_last = (word == 4'd7);
        emit_word = (word == 4'd7) ? checksum : counter_word;
      end
      default: ;
    endcase
  end

  logic emit_now;
  assign emit_now = emit && output_free;

  // handshakes
  assign header_ready = (state == Idle);
  assign list_read_request = (state == KeyRead) && !camera_done;
  assign list_read_camera = camera;
  assign list_read_index = index;
  assign read_req_valid = request_open;
  assign read_set = self_set;
  assign read_index = index;
  assign read_data_ready = (state == DescBeats);
  assign match_ready = (state == PairMatch) && (done_count == 4'd0);

  // pairing completions that arrive before their section is reached
  logic done_take;
  assign done_take = (state == PairMatch) && (done_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) done_count <= '0;
    else done_count <= done_count + 4'(pair_done) - 4'(done_take);
  end

  // record walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      word <= '0;
      camera <= 1'b0;
      index <= '0;
      pairing <= '0;
      match_count <= '0;
      beat <= '0;
      list_done <= '0;
      readout_done <= '0;
    end else begin
      list_done <= '0;
      readout_done <= '0;
      case (state)
        Idle: if (header_valid) state <= WaitLists;

        WaitLists: if (lists_ready) begin
          word <= '0;
          state <= Header;
        end

        Header: if (emit_now) begin
          word <= word + 1'b1;
          if (word == 4'd15) begin
            camera <= 1'b0;
            index <= '0;
            state <= KeyRead;
          end
        end

        KeyRead: begin
          if (camera_done) begin
            list_done[camera] <= present[camera];
            index <= '0;
            camera <= !camera;
            if (camera) begin
              word <= '0;
              beat <= '0;
              if (descriptors) state <= DescRequest;
              else begin
                pairing <= '0;
                state <= PairHeader;
              end
            end
          end else if (list_read_grant) state <= KeyWait;
        end

        KeyWait: state <= KeyData;
        KeyData: state <= KeyWord0;
        KeyWord0: if (emit_now) state <= KeyWord1;
        KeyWord1: if (emit_now) begin
          index <= index + 1'b1;
          state <= KeyRead;
        end

        DescRequest: begin
          if (camera_done) begin
            readout_done[self_set] <= present[camera];
            index <= '0;
            camera <= !camera;
            if (camera) begin
              pairing <= '0;
              state <= PairHeader;
            end
          end else if (read_req_ready) begin
            beat <= '0;
            state <= DescBeats;
          end
        end

        DescBeats: if (read_data_valid) begin
          beat <= beat + 1'b1;
          if (read_data_last) begin
            word <= '0;
            beat <= '0;
            state <= DescWord;
          end
        end

        // word 0 is the flag word, then the buffer from word 1
        DescWord: if (emit_now) begin
          if (beat == 3'd0) beat <= 3'd1;
          else begin
            word <= word + 1'b1;
            if (word == 4'd15) begin
              beat <= '0;
              index <= index + 1'b1;
              state <= DescRequest;
            end
          end
        end

        PairHeader: if (emit_now) begin
          match_count <= '0;
          if (pairing_run[pairing]) state <= PairMatch;
          else state <= PairEnd;
        end

        PairMatch: begin
          if (done_count != 4'd0) state <= PairEnd;
          else if (match_valid) state <= MatchWord0;
        end

        MatchWord0: if (emit_now) state <= MatchWord1;
        MatchWord1: if (emit_now) begin
          match_count <= match_count + 1'b1;
          state <= PairMatch;
        end

        PairEnd: if (emit_now) begin
          pairing <= pairing + 1'b1;
          if (pairing == 2'd2) begin
            word <= '0;
            state <= Counters;
          end else state <= PairHeader;
        end

        Counters: if (emit_now) begin
          word <= word + 1'b1;
          if (word == 4'd7) state <= Idle;
        end

        default: state <= Idle;
      endcase
    end
  end

  // The readout request and readout_active are flops set from the walk's next
  // state, because readout_active opens the matcher's clock gate and must not
  // start with the keypoint count compare. Both equal the decode of the state
  // in every cycle. The core also takes readout_next, to open the gate from a
  // register of its own.
  logic request_next;

  always_comb begin
    request_next = 1'b0;
    readout_next = 1'b0;
    case (state)
      KeyRead: if (camera_done && camera && descriptors) begin
        request_next = (key_count[0] != '0);
        readout_next = (key_count[0] != '0);
      end

      DescRequest: if (!camera_done) begin
        request_next = !read_req_ready;
        readout_next = 1'b1;
      end else if (!camera) begin
        request_next = (key_count[1] != '0);
        readout_next = (key_count[1] != '0);
      end

      DescBeats: readout_next = !(read_data_valid && read_data_last);

      DescWord: if (emit_now && beat != 3'd0 && word == 4'd15) begin
        request_next = (IndexWidth'(index + 1'b1) != key_count[camera]);
        readout_next = (IndexWidth'(index + 1'b1) != key_count[camera]);
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      readout_active <= 1'b0;
    end else begin
      request_open <= request_next;
      readout_active <= readout_next;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (request_open != (state == DescRequest && !camera_done) ||
        readout_active != (request_open || state == DescBeats))
      $error("lw_result_formatter: registered readout request differs from the walk state");
  end
`endif

  // header capture; fields of an absent camera read as zero
  always_ff @(posedge clk) begin
    if (state == Idle && header_valid) begin
      sequence_number <= header_sequence;
      trigger_index <= header_trigger_index;
      width_units <= header_width_units;
      height_units <= header_height_units;
      descriptors <= header_descriptors;
      present <= header_present;
      has_previous <= header_has_previous & header_present;
      stale <= header_stale & header_present;
      outside_window <= header_outside_window & header_present;
      set_slot <= header_set_slot;
      pairing_run <= header_pairing_run;
      previous[0] <= (header_present[0] && header_has_previous[0]) ? header_previous_left
                                                                     : 32'hFFFF_FFFF;
      previous[1] <= (header_present[1] && header_has_previous[1]) ? header_previous_right
                                                                     : 32'hFFFF_FFFF;
      sync_index[0] <= header_present[0] ? header_sync_index_left : '0;
      sync_index[1] <= header_present[1] ? header_sync_index_right : '0;
      sync_cycles[0] <= header_present[0] ? header_sync_cycles_left : '0;
      sync_cycles[1] <= header_present[1] ? header_sync_cycles_right : '0;
      sync_period[0] <= header_sync_period_left;
      sync_period[1] <= header_sync_period_right;
      trigger_delay[0] <= header_present[0] ? header_trigger_delay_left : '0;
      trigger_delay[1] <= header_present[1] ? header_trigger_delay_right : '0;
    end
    if (state == WaitLists && lists_ready) begin
      key_count[0] <= present[0] ? list_count_left : '0;
      key_count[1] <= present[1] ? list_count_right : '0;
    end
  end

  // list data is valid only in the second cycle after the read
  always_ff @(posedge clk) begin
    if (state == KeyData) begin
      key_x <= camera ? list_x_right : list_x_left;
      key_y <= camera ? list_y_right : list_y_left;
      key_value <= camera ? list_key_right : list_key_left;
    end
  end

  // descriptor buffer: readout beat m holds words 1 + 2m and 2 + 2m
  always_ff @(posedge clk) begin
    if (state == DescBeats && read_data_valid) begin
      descriptor_word[{beat, 1'b0}] <= read_data[31:0];
      descriptor_word[{beat, 1'b1}] <= read_data[63:32];
      if (read_data_last) descriptor_zero <= read_data_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PairMatch && match_ready && match_valid) begin
      held_a <= match_a;
      held_b <= match_b;
      held_d1 <= match_d1;
      held_d2 <= match_d2;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
      result_last <= 1'b0;
      checksum <= '0;
      record_active <= 1'b0;
      dropping <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_dropped <= drop_start;

      if (emit_now) begin
        result_valid <= !dropping && !drop_start;
        result_data <= emit_word;
        result_last <= emit_last;
        checksum <= (state == Header && word == 4'd0) ? emit_word : checksum + emit_word;
      end else if (result_ready || drop_start) begin
        result_valid <= 1'b0;
      end

      if (emit_now && state == Header && word == 4'd0) record_active <= 1'b1;
      else if (end_taken || (emit_now && emit_last && (dropping || drop_start)))
        record_active <= 1'b0;

      if (drop_start) dropping <= 1'b1;
      else if (emit_now && emit_last) dropping <= 1'b0;
    end
  end

endmodule

`default_nettype wire
