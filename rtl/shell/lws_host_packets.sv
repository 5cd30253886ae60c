// Command packets on clk_usb: hunt for 0xA5, check the header, take the
// payload and the check byte, then answer from the link window here or hand
// the command to the core or memory side and relay its answer. Commands run
// one at a time. MEM_WRITE data is passed on while it arrives and is written
// only after a commit entry, which follows a good check byte.
module lws_host_packets (
  input  logic        clk,
  input  logic        rst_n,

  // link layer
  output logic        receive_load,
  output logic [16:0] receive_count,
  input  logic        receive_valid,
  output logic        receive_ready,
  input  logic [7:0]  receive_data,
  output logic        transmit_valid,
  input  logic        transmit_ready,
  output logic [7:0]  transmit_data,
  output logic        transmit_last,

  // core side
  output logic        core_command_valid,
  input  logic        core_command_ready,
  output logic [44:0] core_command_data,
  input  logic        core_response_valid,
  output logic        core_response_ready,
  input  logic [33:0] core_response_data,
  input  logic        core_flush,
  input  logic        core_in_reset,

  // memory side
  output logic        memory_command_valid,
  input  logic        memory_command_ready,
  output logic [33:0] memory_command_data,
  input  logic        memory_response_valid,
  output logic        memory_response_ready,
  input  logic [33:0] memory_response_data,
  input  logic        memory_flush,
  input  logic        memory_in_reset,

  // link window
  output logic [1:0]  sensor_reset_n,
  output logic [1:0]  sensor_scl_pull,
  output logic [1:0]  sensor_sda_pull,
  input  logic [3:0]  sensor_input
);

  // opcodes and status
  localparam logic [7:0] OpNop = 8'h00;
  localparam logic [7:0] OpRegRead = 8'h01;
  localparam logic [7:0] OpRegWrite = 8'h02;
  localparam logic [7:0] OpMemRead = 8'h03;
  localparam logic [7:0] OpMemWrite = 8'h04;
  localparam logic [7:0] OpRingRead = 8'h05;
  localparam logic [7:0] OpTraceRead = 8'h06;

  localparam logic [7:0] StatusOk = 8'h00;
  localparam logic [7:0] StatusBadOpcode = 8'h01;
  localparam logic [7:0] StatusBadLength = 8'h02;
  localparam logic [7:0] StatusBadChecksum = 8'h03;
  localparam logic [7:0] StatusBadAddress = 8'h04;
  localparam logic [7:0] StatusReset = 8'h05;

  // entries toward the memory side
  localparam logic [1:0] EntryCommand = 2'd0;
  localparam logic [1:0] EntryWord = 2'd1;
  localparam logic [1:0] EntryCommit = 2'd2;
  localparam logic [1:0] EntryAbort = 2'd3;

  localparam logic [3:0] MemoryRead = 4'd0;
  localparam logic [3:0] MemoryWrite = 4'd1;
  localparam logic [3:0] MemoryRingRead = 4'd2;
  localparam logic [3:0] MemoryRegisterRead = 4'd3;
  localparam logic [3:0] MemoryRegisterWrite = 4'd4;

  localparam logic [1:0] CoreRegister = 2'd0;
  localparam logic [1:0] CoreTraceRegister = 2'd1;
  localparam logic [1:0] CoreTraceRead = 2'd2;

  // More than 65,536 cycles between two bytes of a packet drops it.
  localparam logic [16:0] TimeoutCycles = 17'd65536;

  // states
  localparam logic [3:0] StateHunt = 4'd0;
  localparam logic [3:0] StateHeader = 4'd1;
  localparam logic [3:0] StateHeaderCheck = 4'd2;
  localparam logic [3:0] StatePayload = 4'd3;
  localparam logic [3:0] StateWriteOpen = 4'd4;
  localparam logic [3:0] StateExecute = 4'd5;
  localparam logic [3:0] StateAbort = 4'd6;
  localparam logic [3:0] StateDispatch = 4'd7;
  localparam logic [3:0] StateWait = 4'd8;
  localparam logic [3:0] StateRespond = 4'd9;
  localparam logic [3:0] StateWaitWord = 4'd10;

  logic [3:0]  state;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] length;
  logic [7:0]  sum;
  logic [16:0] byte_index;
  logic [47:0] parameters;
  logic        check_good;
  logic [16:0] idle_cycles;

  // write forwarding
  logic        forwarding;
  logic [7:0]  write_status;
  logic [23:0] word_bytes;
  logic        open_step;
  logic        abort_then_respond;

  // dispatch
  logic        to_memory;
  logic        dispatch_step;
  logic        remote_lost;
  logic [33:0] memory_entry_first;
  logic [33:0] memory_entry_second;

  // response
  logic [7:0]  status;
  logic [15:0] response_length;
  logic [31:0] local_value;
  logic        response_remote;
  logic [16:0] response_index;
  logic [7:0]  response_sum;
  logic        damaged;

  // counters and link registers
  logic [15:0] error_responses;
  logic [15:0] dropped_packets;
  logic [7:0]  sensor_control;

  assign sensor_reset_n = sensor_control[1:0];
  assign sensor_scl_pull = {sensor_control[6], sensor_control[4]};
  assign sensor_sda_pull = {sensor_control[7], sensor_control[5]};

  // byte flow
  logic       take_byte;
  logic [7:0] sum_next;
  logic       word_complete;
  logic       payload_last;

  assign sum_next = sum + receive_data;
  assign word_complete = (opcode == OpMemWrite) && (byte_index >= 17'd6) && (byte_index[1:0] == 2'd1);
  assign payload_last = byte_index == {1'b0, length};

  always_comb begin
    receive_ready = 1'b0;
    case (state)
      StateHunt, StateHeader: receive_ready = 1'b1;
      StatePayload: receive_ready = !(forwarding && word_complete && !payload_last && !memory_command_ready);
      default: receive_ready = 1'b0;
    endcase
  end

  assign take_byte = receive_valid && receive_ready;

  // header checks
  logic       opcode_known;
  logic       length_fits;
  logic [15:0] write_words_from_length;

  assign write_words_from_length = (length - 16'd6) >> 2;
  assign opcode_known = opcode <= OpTraceRead;

  always_comb begin
    case (opcode)
      OpNop, OpTraceRead: length_fits = length == 16'd0;
      OpRegRead, OpRingRead: length_fits = length == 16'd2;
      OpRegWrite, OpMemRead: length_fits = length == 16'd6;
      OpMemWrite: length_fits = (length >= 16'd10) && (length <= 16'd1030) && (length[1:0] == 2'd2);
      default: length_fits = 1'b0;
    endcase
  end

  // payload fields
  logic [15:0] register_offset;
  logic [31:0] register_value;
  logic [31:0] memory_address;
  logic [15:0] memory_words;
  logic [15:0] ring_words;
  logic [25:0] memory_end;
  logic        memory_count_good;
  logic        memory_address_good;
  logic        write_address_good;

  assign register_offset = parameters[15:0];
  assign register_value = parameters[47:16];
  assign memory_address = parameters[31:0];
  assign memory_words = parameters[47:32];
  assign ring_words = parameters[15:0];
  assign memory_end = {1'b0, memory_address[24:0]} + {8'd0, memory_words, 2'b00};
  assign memory_count_good = (memory_words >= 16'd1) && (memory_words <= 16'd256);
  assign memory_address_good = (memory_address[1:0] == 2'b00) && (memory_address[31:25] == 7'd0)
                             && (memory_end <= 26'h200_0000);
  assign write_address_good = memory_address_good && (memory_address[24:0] >= 25'h0C0_0000);

  // register windows
  logic window_core;
  logic window_trace;
  logic window_ring;
  logic window_link;

  assign window_core = register_offset[15:10] == 6'd0;
  assign window_trace = register_offset[15:6] == 10'h010;
  assign window_ring = register_offset[15:5] == 11'h040;
  assign window_link = register_offset[15:5] == 11'h042;

  logic [31:0] link_read_value;

  always_comb begin
    case (register_offset[4:2])
      3'd0: link_read_value = {24'd0, sensor_control};
      3'd1: link_read_value = {28'd0, sensor_input};
      3'd2: link_read_value = {dropped_packets, error_responses};
      default: link_read_value = '0;
    endcase
  end

  // remote side of the command
  logic remote_flush;
  logic remote_in_reset;

  assign remote_flush = to_memory ? memory_flush : core_flush;
  assign remote_in_reset = to_memory ? memory_in_reset : core_in_reset;

  // response bytes
  logic        response_valid_word;
  logic [33:0] response_entry;
  logic [7:0]  response_byte;
  logic        response_byte_ready;
  logic        response_check;
  logic [1:0]  payload_lane;
  logic [31:0] payload_word;
  logic        payload_from_remote;

  assign response_entry = to_memory ? memory_response_data : core_response_data;
  assign response_valid_word = to_memory ? memory_response_valid : core_response_valid;
  assign payload_lane = response_index[1:0] - 2'd2;
  assign response_check = response_index == 17'd6 + {1'b0, response_length};
  assign payload_from_remote = response_remote && (response_index >= 17'd6) && !response_check;
  assign payload_word = response_remote ? (response_valid_word ? response_entry[31:0] : 32'd0)
                                        : local_value;

  always_comb begin
    case (response_index)
      17'd0: response_byte = 8'h5A;
      17'd1: response_byte = opcode;
      17'd2: response_byte = tag;
      17'd3: response_byte = status;
      17'd4: response_byte = response_length[7:0];
      17'd5: response_byte = response_length[15:8];
      default: response_byte = payload_word[8 * payload_lane +: 8];
    endcase
    if (response_check) response_byte = damaged ? ~(8'd0 - response_sum) : 8'd0 - response_sum;
  end

  // A remote word is waited for unless the remote side has gone, and then
  // zeros are sent and the check byte is inverted.
  assign response_byte_ready = !payload_from_remote || response_valid_word || remote_lost;
  assign transmit_valid = (state == StateRespond) && response_byte_ready;
  assign transmit_data = response_byte;
  assign transmit_last = response_check;

  logic word_pop;
  assign word_pop = (state == StateRespond) && transmit_ready && payload_from_remote
                  && response_valid_word && (payload_lane == 2'd3);

  always_comb begin
    core_response_ready = 1'b0;
    memory_response_ready = 1'b0;
    if (state == StateWait || state == StateWaitWord) begin
      core_response_ready = !to_memory;
      memory_response_ready = to_memory;
    end else if (word_pop) begin
      core_response_ready = !to_memory;
      memory_response_ready = to_memory;
    end
  end

  // commands toward the remote sides
  logic [1:0]  core_kind;
  logic        is_write;

  assign is_write = opcode == OpRegWrite;
  assign core_kind = (opcode == OpTraceRead) ? CoreTraceRead
                   : (window_trace ? CoreTraceRegister : CoreRegister);
  assign core_command_data = {core_kind, is_write, register_offset[9:0], register_value};
  assign core_command_valid = (state == StateDispatch) && !to_memory && !core_in_reset;

  always_comb begin
    memory_command_valid = 1'b0;
    memory_command_data = memory_entry_first;
    case (state)
      StateWriteOpen: begin
        memory_command_valid = forwarding && !memory_in_reset;
        memory_command_data = open_step ? {EntryWord, 9'd0, memory_address[24:2]} : memory_entry_first;
      end
      StatePayload: begin
        memory_command_valid = forwarding && take_byte && word_complete && !payload_last;
        memory_command_data = {EntryWord, receive_data, word_bytes};
      end
      StateExecute: begin
        memory_command_valid = forwarding && check_good && !remote_lost && (write_status == StatusOk);
        memory_command_data = {EntryCommit, 32'd0};
      end
      StateAbort: begin
        memory_command_valid = forwarding && !remote_lost;
        memory_command_data = {EntryAbort, 32'd0};
      end
      StateDispatch: begin
        memory_command_valid = to_memory && !memory_in_reset;
        memory_command_data = dispatch_step ? memory_entry_second : memory_entry_first;
      end
      default: ;
    endcase
  end

  // next state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateHunt;
      opcode <= '0;
      tag <= '0;
      length <= '0;
      sum <= '0;
      byte_index <= '0;
      parameters <= '0;
      check_good <= 1'b0;
      idle_cycles <= '0;
      forwarding <= 1'b0;
      write_status <= StatusOk;
      word_bytes <= '0;
      open_step <= 1'b0;
      abort_then_respond <= 1'b0;
      to_memory <= 1'b0;
      dispatch_step <= 1'b0;
      remote_lost <= 1'b0;
      memory_entry_first <= '0;
      memory_entry_second <= '0;
      status <= StatusOk;
      response_length <= '0;
      local_value <= '0;
      response_remote <= 1'b0;
      response_index <= '0;
      response_sum <= '0;
      damaged <= 1'b0;
      error_responses <= '0;
      dropped_packets <= '0;
      sensor_control <= 8'h03;
      receive_load <= 1'b1;
      receive_count <= 17'd1;
    end else begin
      receive_load <= 1'b0;

      // time-out inside a packet
      if (take_byte || !(state == StateHeader || state == StatePayload)) idle_cycles <= '0;
      else if (!receive_valid) idle_cycles <= idle_cycles + 17'd1;

      // A flush or reset of the remote side after the first entry went out
      // means the command, or its answer, is gone.
      if ((state == StateWriteOpen || state == StatePayload || state == StateExecute
           || state == StateAbort) && forwarding && (memory_flush || memory_in_reset))
        remote_lost <= 1'b1;
      if ((state == StateWait || state == StateWaitWord || state == StateRespond
           || (state == StateDispatch && dispatch_step))
          && (remote_flush || remote_in_reset))
        remote_lost <= 1'b1;

      case (state)
        StateHunt: begin
          if (take_byte) begin
            receive_load <= 1'b1;
            if (receive_data == 8'hA5) begin
              state <= StateHeader;
              receive_count <= 17'd4;
              sum <= 8'hA5;
              byte_index <= '0;
            end else begin
              receive_count <= 17'd1;
            end
          end
        end

        StateHeader: begin
          if (idle_cycles == TimeoutCycles) begin
            dropped_packets <= dropped_packets + 16'd1;
            state <= StateHunt;
            receive_load <= 1'b1;
            receive_count <= 17'd1;
          end else if (take_byte) begin
            sum <= sum_next;
            byte_index <= byte_index + 17'd1;
            case (byte_index[1:0])
              2'd0: opcode <= receive_data;
              2'd1: tag <= receive_data;
              2'd2: length[7:0] <= receive_data;
              default: begin
                length[15:8] <= receive_data;
                state <= StateHeaderCheck;
              end
            endcase
          end
        end

        // a rejected header is answered at once and its length never used
        StateHeaderCheck: begin
          byte_index <= '0;
          parameters <= '0;
          forwarding <= 1'b0;
          remote_lost <= 1'b0;
          write_status <= StatusOk;
          damaged <= 1'b0;
          response_index <= '0;
          response_remote <= 1'b0;
          response_length <= '0;
          local_value <= '0;
          if (!opcode_known || !length_fits) begin
            status <= opcode_known ? StatusBadLength : StatusBadOpcode;
            state <= StateRespond;
          end else begin
            state <= StatePayload;
            receive_load <= 1'b1;
            receive_count <= {1'b0, length} + 17'd1;
          end
        end

        StatePayload: begin
          if (idle_cycles == TimeoutCycles) begin
            dropped_packets <= dropped_packets + 16'd1;
            abort_then_respond <= 1'b0;
            state <= StateAbort;
          end else if (take_byte) begin
            sum <= sum_next;
            byte_index <= byte_index + 17'd1;
            if (byte_index < 17'd6) parameters[8 * byte_index[2:0] +: 8] <= receive_data;
            word_bytes <= {receive_data, word_bytes[23:8]};
            if (payload_last) begin
              check_good <= sum_next == 8'd0;
              state <= StateExecute;
            end else if (opcode == OpMemWrite && byte_index == 17'd5) begin
              state <= StateWriteOpen;
              open_step <= 1'b0;
            end
          end
        end

        // MEM_WRITE: count and address are checked before any data is passed on
        StateWriteOpen: begin
          if (!open_step && !forwarding) begin
            if (memory_words != write_words_from_length || !memory_count_good) begin
              write_status <= StatusBadLength;
              state <= StatePayload;
            end else if (!write_address_good) begin
              write_status <= StatusBadAddress;
              state <= StatePayload;
            end else if (memory_in_reset) begin
              write_status <= StatusReset;
              state <= StatePayload;
            end else begin
              forwarding <= 1'b1;
              memory_entry_first <= {EntryCommand, MemoryWrite, memory_words, 9'd0, 3'd0};
            end
          end else if (remote_lost || memory_in_reset) begin
            forwarding <= 1'b0;
            write_status <= StatusReset;
            state <= StatePayload;
          end else if (memory_command_ready) begin
            open_step <= !open_step;
            if (open_step) state <= StatePayload;
          end
        end

        StateExecute: begin
          response_remote <= 1'b0;
          response_length <= '0;
          to_memory <= 1'b0;
          dispatch_step <= 1'b0;
          if (!check_good) begin
            status <= StatusBadChecksum;
            abort_then_respond <= 1'b1;
            state <= StateAbort;
          end else begin
            case (opcode)
              OpRegRead, OpRegWrite: begin
                if (register_offset[1:0] != 2'b00
                    || !(window_core || window_trace || window_ring || window_link)) begin
                  status <= StatusBadAddress;
                  state <= StateRespond;
                end else if (window_link) begin
                  status <= StatusOk;
                  if (is_write) begin
                    if (register_offset[4:2] == 3'd0)
                      sensor_control <= {register_value[7:4], 2'b00, register_value[1:0]};
                  end else begin
                    local_value <= link_read_value;
                    response_length <= 16'd4;
                  end
                  state <= StateRespond;
                end else begin
                  to_memory <= window_ring;
                  memory_entry_first <= {EntryCommand, is_write ? MemoryRegisterWrite : MemoryRegisterRead,
                                         16'd0, 9'd0, register_offset[4:2]};
                  memory_entry_second <= {EntryWord, register_value};
                  state <= StateDispatch;
                end
              end
              OpMemRead: begin
                if (!memory_count_good) begin
                  status <= StatusBadLength;
                  state <= StateRespond;
                end else if (!memory_address_good) begin
                  status <= StatusBadAddress;
                  state <= StateRespond;
                end else begin
                  to_memory <= 1'b1;
                  memory_entry_first <= {EntryCommand, MemoryRead, memory_words, 9'd0, 3'd0};
                  memory_entry_second <= {EntryWord, 9'd0, memory_address[24:2]};
                  state <= StateDispatch;
                end
              end
              OpMemWrite: begin
                to_memory <= 1'b1;
                if (write_status != StatusOk || remote_lost) begin
                  status <= remote_lost ? StatusReset : write_status;
                  abort_then_respond <= 1'b1;
                  state <= StateAbort;
                end else if (memory_command_ready) begin
                  state <= StateWait;
                end
              end
              OpRingRead: begin
                if (ring_words == 16'd0 || ring_words > 16'd16383) begin
                  status <= StatusBadLength;
                  state <= StateRespond;
                end else begin
                  to_memory <= 1'b1;
                  memory_entry_first <= {EntryCommand, MemoryRingRead, ring_words, 9'd0, 3'd0};
                  memory_entry_second <= {EntryWord, 32'd0};
                  state <= StateDispatch;
                end
              end
              OpTraceRead: state <= StateDispatch;
              default: begin
                status <= StatusOk;
                state <= StateRespond;
              end
            endcase
          end
        end

        StateAbort: begin
          if (!forwarding || remote_lost || memory_command_ready) begin
            forwarding <= 1'b0;
            if (abort_then_respond) state <= StateRespond;
            else begin
              state <= StateHunt;
              receive_load <= 1'b1;
              receive_count <= 17'd1;
            end
          end
        end

        StateDispatch: begin
          if (remote_in_reset || remote_lost) begin
            status <= StatusReset;
            state <= StateRespond;
          end else if (to_memory ? memory_command_ready : core_command_ready) begin
            dispatch_step <= 1'b1;
            if (!to_memory || dispatch_step) state <= StateWait;
          end
        end

        StateWait: begin
          if (response_valid_word) begin
            if (response_entry[33]) begin
              status <= response_entry[7:0];
              response_length <= response_entry[31:16];
              response_remote <= 1'b1;
              state <= (response_entry[31:16] == 16'd4) ? StateWaitWord : StateRespond;
            end
          end else if (remote_lost) begin
            status <= StatusReset;
            response_length <= '0;
            state <= StateRespond;
          end
        end

        // A one-word answer is taken whole before it is sent, so a register
        // read cut by a reset is answered RESET instead of with a bad check.
        StateWaitWord: begin
          if (response_valid_word) begin
            local_value <= response_entry[31:0];
            damaged <= response_entry[32];
            response_remote <= 1'b0;
            state <= StateRespond;
          end else if (remote_lost) begin
            status <= StatusReset;
            response_length <= '0;
            response_remote <= 1'b0;
            state <= StateRespond;
          end
        end

        StateRespond: begin
          if (response_index == '0 && status != StatusOk && transmit_ready)
            error_responses <= error_responses + 16'd1;
          if (transmit_valid && transmit_ready) begin
            response_index <= response_index + 17'd1;
            if (response_index == '0) response_sum <= response_byte;
            else response_sum <= response_sum + response_byte;
            if (payload_from_remote && (!response_valid_word || response_entry[32])) damaged <= 1'b1;
            if (response_check) begin
              state <= StateHunt;
              receive_load <= 1'b1;
              receive_count <= 17'd1;
            end
          end
        end

        default: state <= StateHunt;
      endcase
    end
  end

endmodule
