// Memory side of the host bridge on clk_mem. It runs MEM_READ, MEM_WRITE,
// RING_READ and ring register accesses from the USB side in visits of at most
// 64 words inside one 2 KB block, and shares the host/result DMA port of the
// arbiter with the result DMA. MEM_WRITE data is held in a 256-word buffer
// until the commit entry arrives. A flush of the crossings (USB reset) stops a
// command at the next visit boundary and drops its answer.
module lws_host_memory (
  input  logic         clk,
  input  logic         rst_n,

  // commands and answers through the crossings
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [33:0]  command_data,
  input  logic         command_flush,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [33:0]  response_data,
  input  logic         response_flush,
  input  logic [9:0]   response_level,

  // result DMA visits
  input  logic         dma_cmd_valid,
  output logic         dma_cmd_ready,
  input  logic [22:0]  dma_cmd_address,
  input  logic [6:0]   dma_cmd_length,
  input  logic         dma_write_valid,
  output logic         dma_write_ready,
  input  logic [31:0]  dma_write_data,
  output logic         dma_write_done,

  // ring registers and pointers
  output logic         ring_reg_valid,
  output logic         ring_reg_write,
  output logic [2:0]   ring_reg_index,
  output logic [31:0]  ring_reg_write_data,
  input  logic         ring_reg_done,
  input  logic         ring_reg_refused,
  input  logic [31:0]  ring_reg_read_data,
  input  logic [22:0]  ring_base,
  input  logic [22:0]  ring_size,
  input  logic [22:0]  ring_read_offset,
  input  logic [22:0]  ring_words,
  output logic         ring_read_busy,
  output logic         ring_advance,
  output logic [13:0]  ring_advance_words,

  // host/result DMA port of the arbiter
  output logic         host_cmd_valid,
  input  logic         host_cmd_ready,
  output logic         host_cmd_write,
  output logic [22:0]  host_cmd_address,
  output logic [6:0]   host_cmd_length,
  output logic         host_write_valid,
  input  logic         host_write_ready,
  output logic [31:0]  host_write_data,
  input  logic         host_write_done,
  input  logic         host_write_error,
  input  logic         host_read_valid,
  input  logic [31:0]  host_read_data,
  input  logic         host_read_last,
  input  logic         host_read_error
);

  localparam logic [1:0] EntryCommand = 2'd0;
  localparam logic [1:0] EntryWord = 2'd1;
  localparam logic [1:0] EntryCommit = 2'd2;

  localparam logic [3:0] MemoryRead = 4'd0;
  localparam logic [3:0] MemoryWrite = 4'd1;
  localparam logic [3:0] MemoryRingRead = 4'd2;
  localparam logic [3:0] MemoryRegisterRead = 4'd3;

  localparam logic [7:0] StatusOk = 8'h00;
  localparam logic [7:0] StatusBadAddress = 8'h04;
  localparam logic [7:0] StatusReset = 8'h05;

  localparam int ResponseDepth = 512;

  localparam logic [3:0] StateIdle = 4'd0;
  localparam logic [3:0] StateOperand = 4'd1;
  localparam logic [3:0] StateRingSettle = 4'd2;
  localparam logic [3:0] StateRingCount = 4'd3;
  localparam logic [3:0] StateHeader = 4'd4;
  localparam logic [3:0] StateRead = 4'd5;
  localparam logic [3:0] StateCollect = 4'd6;
  localparam logic [3:0] StateWrite = 4'd7;
  localparam logic [3:0] StateWriteWait = 4'd8;
  localparam logic [3:0] StateRegister = 4'd9;
  localparam logic [3:0] StateRegisterWait = 4'd10;
  localparam logic [3:0] StateValue = 4'd11;
  localparam logic [3:0] StateFinish = 4'd12;

  logic [3:0]  state;
  logic [3:0]  operation;
  logic [15:0] count;
  logic [2:0]  register_index;
  logic [31:0] operand;
  logic        abandoned;
  logic        failed;
  logic [7:0]  status;
  logic [15:0] byte_count;
  logic [31:0] value;
  logic [1:0]  settle;
  logic [15:0] ring_count;

  // visit walk, the same for SDRAM reads, writes and the ring
  logic        ring_mode;
  logic [22:0] address;
  logic [22:0] ring_offset;
  logic [15:0] issue_left;
  logic [15:0] return_left;
  logic [6:0]  visit_length;
  logic [9:0]  boundary_room;
  logic [6:0]  boundary_limit;
  logic [22:0] address_next;
  logic        issue_waiting;
  logic        return_one;
  logic        returns_done;
  logic [22:0] ring_offset_next;
  logic        ring_wraps;
  logic [16:0] response_room;
  logic        room_good;

  assign boundary_room = 10'd512 - {1'b0, address[8:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit_length <= '0;
      response_room <= '0;
      room_good <= 1'b0;
      boundary_limit <= '0;
      address_next <= '0;
      issue_waiting <= 1'b0;
      ring_offset_next <= '0;
      ring_wraps <= 1'b0;
      ring_count <= '0;
    end else begin
      boundary_limit <= (boundary_room >= 10'd64) ? 7'd64 : boundary_room[6:0];
      address_next <= address + 23'(visit_length);
      issue_waiting <= issue_left != '0;
      ring_offset_next <= ring_offset + 23'(visit_length);
      ring_wraps <= ring_offset + 23'(visit_length) == ring_size;
      ring_count <= (ring_words < {7'd0, count}) ? ring_words[15:0] : count;
      room_good <= !response_room[16] && response_room[15:0] >= {9'd0, visit_length};
      visit_length <= (issue_left < {9'd0, boundary_limit}) ? issue_left[6:0] : boundary_limit;
      response_room <= 17'(ResponseDepth - 2) - {7'd0, response_level} - {1'b0, return_left - issue_left};
    end
  end

  // write buffer
  logic        buffer_push;
  logic        buffer_clear;
  logic        buffer_valid;
  logic        buffer_ready;
  logic [31:0] buffer_data;
  logic        buffer_pull;
  logic [8:0]  unused_buffer_count;

  lws_sync_fifo #(.WIDTH(32), .DEPTH(256)) u_write_buffer (
    .clk, .rst_n, .clear(buffer_clear),
    .write_valid(buffer_push), .write_ready(buffer_ready), .write_data(command_data[31:0]),
    .read_valid(buffer_valid), .read_ready(buffer_pull), .read_data(buffer_data),
    .count(unused_buffer_count));

  assign buffer_push = (state == StateCollect) && command_valid && command_data[33:32] == EntryWord;
  assign buffer_clear = state == StateIdle;

  // commands in
  always_comb begin
    command_ready = 1'b0;
    case (state)
      StateIdle, StateOperand: command_ready = 1'b1;
      StateCollect: command_ready = command_data[33:32] != EntryWord || buffer_ready;
      default: command_ready = 1'b0;
    endcase
  end

  // answers out, through one register so the crossing's pointer logic sees a flop
  logic        read_push;
  logic        push;
  logic [33:0] push_data;
  logic        push_ready;
  logic        out_valid;
  logic [33:0] out_data;

  assign read_push = (state == StateRead) && host_read_valid;
  assign push_ready = !out_valid || response_ready;
  assign response_valid = out_valid;
  assign response_data = out_data;

  always_comb begin
    push = 1'b0;
    push_data = {1'b1, 1'b0, byte_count, 8'd0, status};
    if (state == StateHeader || state == StateFinish) push = !abandoned;
    else if (state == StateValue) begin
      push = !abandoned;
      push_data = {2'b00, value};
    end else if (read_push) begin
      push = !abandoned;
      push_data = {1'b0, host_read_error, host_read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (command_flush || response_flush) begin
      out_valid <= 1'b0;
    end else if (push && push_ready) begin
      out_valid <= 1'b1;
      out_data <= push_data;
    end else if (response_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign ring_reg_valid = state == StateRegister;
  assign ring_reg_write = operation != MemoryRegisterRead;
  assign ring_reg_index = register_index;
  assign ring_reg_write_data = operand;
  assign ring_read_busy = (state != StateIdle && ring_mode) || settle != 2'd0;
  assign ring_advance_words = count[13:0];

  // engine requests toward the port
  logic        write_busy;
  logic        write_owner_dma;
  logic        last_dma;
  logic        engine_write;
  logic        engine_eligible;
  logic        dma_eligible;
  logic        engine_cmd_valid;
  logic        engine_cmd_ready;
  logic        engine_write_ready;
  logic        engine_write_done;

  assign engine_cmd_valid = (state == StateRead || state == StateWrite) && issue_waiting
                          && !abandoned && settle == 2'd0 && (state == StateWrite || room_good);

  assign buffer_pull = engine_write_ready;

  // The return count steps by one per read word, so both flags are formed
  // for the count after this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_one <= 1'b0;
      returns_done <= 1'b1;
    end else begin
      return_one <= host_read_valid ? return_left == 16'd2 : return_left == 16'd1;
      if (engine_cmd_ready) returns_done <= 1'b0;
      else returns_done <= host_read_valid ? return_left == issue_left + 16'd1 : return_left == issue_left;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      operation <= '0;
      count <= '0;
      register_index <= '0;
      operand <= '0;
      abandoned <= 1'b0;
      failed <= 1'b0;
      status <= StatusOk;
      byte_count <= '0;
      value <= '0;
      settle <= '0;
      ring_mode <= 1'b0;
      address <= '0;
      ring_offset <= '0;
      issue_left <= '0;
      return_left <= '0;
      ring_advance <= 1'b0;
    end else begin
      ring_advance <= 1'b0;
      if (settle != 2'd0 && state != StateRead) settle <= settle - 2'd1;
      if (state != StateIdle && (command_flush || response_flush)) abandoned <= 1'b1;

      case (state)
        StateIdle: begin
          abandoned <= 1'b0;
          failed <= 1'b0;
          ring_mode <= 1'b0;
          status <= StatusOk;
          if (command_valid && command_data[33:32] == EntryCommand) begin
            operation <= command_data[31:28];
            count <= command_data[27:12];
            register_index <= command_data[2:0];
            state <= StateOperand;
          end
        end

        StateOperand: begin
          if (abandoned) state <= StateIdle;
          else if (command_valid) begin
            operand <= command_data[31:0];
            if (command_data[33:32] != EntryWord) state <= StateIdle;
            else begin
              case (operation)
                MemoryRead: begin
                  address <= command_data[22:0];
                  issue_left <= count;
                  return_left <= count;
                  byte_count <= {count[13:0], 2'b00};
                  state <= StateHeader;
                end
                MemoryWrite: begin
                  address <= command_data[22:0];
                  issue_left <= count;
                  state <= StateCollect;
                end
                MemoryRingRead: begin
                  ring_mode <= 1'b1;
                  settle <= 2'd3;
                  state <= StateRingSettle;
                end
                default: state <= StateRegister;
              endcase
            end
          end
        end

        // the ring pointers are registered behind the last advance
        StateRingSettle: if (settle == 2'd0) state <= StateRingCount;

        StateRingCount: begin
          count <= ring_count;
          issue_left <= ring_count;
          return_left <= ring_count;
          byte_count <= {ring_count[13:0], 2'b00};
          ring_offset <= ring_read_offset;
          address <= ring_base + ring_read_offset;
          state <= StateHeader;
        end

        StateHeader: begin
          if (abandoned) state <= StateIdle;
          else if (push_ready) begin
            settle <= 2'd3;
            state <= (issue_left == '0) ? StateIdle : StateRead;
          end
        end

        StateRead: begin
          if (settle != 2'd0) settle <= settle - 2'd1;
          if (engine_cmd_ready) begin
            issue_left <= issue_left - {9'd0, visit_length};
            settle <= 2'd3;
            ring_offset <= ring_wraps ? '0 : ring_offset_next;
            address <= (ring_mode && ring_wraps) ? ring_base : address_next;
          end
          if (host_read_valid) begin
            return_left <= return_left - 16'd1;
            if (host_read_error) failed <= 1'b1;
          end
          if (abandoned && returns_done && !host_read_valid) state <= StateIdle;
          else if (return_one && host_read_valid) begin
            if (ring_mode && !abandoned && !failed && !host_read_error) ring_advance <= 1'b1;
            settle <= 2'd3;
            state <= StateIdle;
          end
        end

        StateCollect: begin
          if (abandoned) state <= StateIdle;
          else if (command_valid && command_data[33:32] != EntryWord) begin
            if (command_data[33:32] == EntryCommit) begin
              settle <= 2'd3;
              state <= StateWrite;
            end else state <= StateIdle;
          end
        end

        StateWrite: begin
          if (engine_cmd_ready) state <= StateWriteWait;
          else if (abandoned) state <= StateIdle;
        end

        StateWriteWait: begin
          if (engine_write_done) begin
            if (host_write_error) failed <= 1'b1;
            issue_left <= issue_left - {9'd0, visit_length};
            address <= address_next;
            settle <= 2'd3;
            if (issue_left == {9'd0, visit_length}) begin
              status <= (failed || host_write_error) ? StatusReset : StatusOk;
              byte_count <= '0;
              state <= StateFinish;
            end else state <= StateWrite;
          end
        end

        StateRegister: state <= StateRegisterWait;

        StateRegisterWait: begin
          if (ring_reg_done) begin
            value <= ring_reg_read_data;
            status <= ring_reg_refused ? StatusBadAddress : StatusOk;
            byte_count <= ring_reg_write ? 16'd0 : 16'd4;
            state <= StateFinish;
          end
        end

        StateFinish: begin
          if (abandoned || push_ready) begin
            state <= (!abandoned && byte_count != '0) ? StateValue : StateIdle;
          end
        end

        StateValue: if (abandoned || push_ready) state <= StateIdle;

        default: state <= StateIdle;
      endcase
    end
  end

  // port share: a command is taken from the engine or the DMA into one
  // register, so the arbiter's combinational ready sees flops only. Write data
  // is routed by the registered owner, because the arbiter pulls it only
  // several cycles after it has taken the command.
  logic        present_valid;
  logic        present_write;
  logic [22:0] present_address;
  logic [6:0]  present_length;
  logic        take_dma;
  logic        take_engine;

  assign engine_write = state == StateWrite;
  assign engine_eligible = engine_cmd_valid && !(engine_write && write_busy);
  assign dma_eligible = dma_cmd_valid && !write_busy;
  assign take_dma = !present_valid && dma_eligible && (!engine_eligible || !last_dma);
  assign take_engine = !present_valid && engine_eligible && !take_dma;
  assign engine_cmd_ready = take_engine;
  assign dma_cmd_ready = take_dma;

  assign host_cmd_valid = present_valid;
  assign host_cmd_write = present_write;
  assign host_cmd_address = present_address;
  assign host_cmd_length = present_length;

  assign host_write_valid = write_owner_dma ? dma_write_valid : buffer_valid;
  assign host_write_data = write_owner_dma ? dma_write_data : buffer_data;
  assign dma_write_ready = host_write_ready && write_owner_dma;
  assign engine_write_ready = host_write_ready && !write_owner_dma;
  assign dma_write_done = host_write_done && write_owner_dma;
  assign engine_write_done = host_write_done && !write_owner_dma;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      present_write <= 1'b0;
      present_address <= '0;
      present_length <= '0;
      write_busy <= 1'b0;
      write_owner_dma <= 1'b0;
      last_dma <= 1'b0;
    end else begin
      if (host_cmd_valid && host_cmd_ready) present_valid <= 1'b0;
      if (take_dma || take_engine) begin
        present_valid <= 1'b1;
        present_write <= take_dma || engine_write;
        present_address <= take_dma ? dma_cmd_address : address;
        present_length <= take_dma ? dma_cmd_length : visit_length;
        last_dma <= take_dma;
        if (take_dma || engine_write) begin
          write_busy <= 1'b1;
          write_owner_dma <= take_dma;
        end
      end
      if (host_write_done) write_busy <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{host_read_last, unused_buffer_count, register_index};

endmodule
