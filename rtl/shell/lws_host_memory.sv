// Memory side of the host bridge on clk_mem. It runs MEM_READ, MEM_WRITE,
// RING_READ and ring register accesses from the USB side in visits of at most
// 64 words inside one 2 KB block, and shares the host/result DMA port of the
// arbiter with the result DMA. Write data of either owner is staged in two
// registers ahead of the arbiter's pull, so the pull only moves a pointer. A
// flush of the crossings (USB reset) stops a command at the next visit
// boundary and drops its answer.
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

  (* fsm_encoding = "one-hot" *) logic [3:0] state;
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
  logic        last_visit;
  logic [22:0] ring_start;
  logic        return_one;
  logic        returns_done;
  logic [15:0] outstanding;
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
      last_visit <= 1'b0;
      ring_start <= '0;
      ring_offset_next <= '0;
      ring_wraps <= 1'b0;
      ring_count <= '0;
    end else begin
      boundary_limit <= (boundary_room >= 10'd64) ? 7'd64 : boundary_room[6:0];
      address_next <= address + 23'(visit_length);
      issue_waiting <= issue_left != '0;
      last_visit <= issue_left == {9'd0, visit_length};
      ring_start <= ring_base + ring_read_offset;
      ring_offset_next <= ring_offset + 23'(visit_length);
      ring_wraps <= ring_offset_next == ring_size;
      ring_count <= (ring_words < {7'd0, count}) ? ring_words[15:0] : count;
      room_good <= !response_room[16] && response_room[15:0] >= {9'd0, visit_length};
      visit_length <= (issue_left < {9'd0, boundary_limit}) ? issue_left[6:0] : boundary_limit;
      response_room <= 17'(ResponseDepth - 2) - {7'd0, response_level} - {1'b0, outstanding};
    end
  end

  // Commands in, through one register. The crossing is popped only while
  // the register is empty, so the pop and the state machine both start from
  // flops. An entry every other cycle is far above the USB rate.
  logic        entry_valid;
  logic [33:0] entry_data;
  logic        entry_used;

  assign command_ready = !entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) entry_valid <= 1'b0;
    else if (command_flush || response_flush) entry_valid <= 1'b0;
    else if (!entry_valid) entry_valid <= command_valid;
    else if (entry_used) entry_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!entry_valid) entry_data <= command_data;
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
    .write_valid(buffer_push), .write_ready(buffer_ready), .write_data(entry_data[31:0]),
    .read_valid(buffer_valid), .read_ready(buffer_pull), .read_data(buffer_data),
    .count(unused_buffer_count));

  // collecting mirrors state == StateCollect as a flop of its own, and the
  // clear follows the idle state a cycle late, which is harmless because
  // the buffer is never pushed within two cycles of leaving StateIdle
  logic        collecting;

  assign buffer_push = collecting && entry_valid && entry_data[33:32] == EntryWord;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) buffer_clear <= 1'b1;
    else buffer_clear <= state == StateIdle;
  end

  always_comb begin
    case (state)
      StateIdle, StateOperand: entry_used = 1'b1;
      StateCollect: entry_used = entry_data[33:32] != EntryWord || buffer_ready;
      default: entry_used = 1'b0;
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
  logic        engine_write_done;

  // The request is registered, one cycle behind the conditions. Every one of
  // them holds until the visit is taken, except abandon, so a flush clears it.
  logic        engine_request;

  assign engine_cmd_valid = (state == StateRead || state == StateWrite) && issue_waiting
                          && !abandoned && settle == 2'd0 && (state == StateWrite || room_good);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_request <= 1'b0;
      engine_write <= 1'b0;
    end else begin
      engine_request <= engine_cmd_valid && !engine_cmd_ready && !command_flush && !response_flush;
      engine_write <= state == StateWrite;
    end
  end

  // Read words in flight. A read visit is counted the cycle after it is
  // taken, and returns_done stays low over both cycles. The counts step by
  // one per read word, so both flags are formed for the counts after this
  // cycle.
  logic        issued_read;
  logic [6:0]  issued_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_read <= 1'b0;
      issued_length <= '0;
      outstanding <= '0;
      return_one <= 1'b0;
      returns_done <= 1'b1;
    end else begin
      issued_read <= engine_cmd_ready && !engine_write;
      issued_length <= visit_length;
      outstanding <= outstanding + (issued_read ? {9'd0, issued_length} : 16'd0) - 16'(host_read_valid);
      return_one <= host_read_valid ? return_left == 16'd2 : return_left == 16'd1;
      if (engine_cmd_ready || issued_read) returns_done <= 1'b0;
      else returns_done <= host_read_valid ? outstanding == 16'd1 : outstanding == 16'd0;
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
      collecting <= 1'b0;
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
          if (entry_valid && entry_data[33:32] == EntryCommand) begin
            operation <= entry_data[31:28];
            count <= entry_data[27:12];
            register_index <= entry_data[2:0];
            state <= StateOperand;
          end
        end

        StateOperand: begin
          if (abandoned) state <= StateIdle;
          else if (entry_valid) begin
            operand <= entry_data[31:0];
            if (entry_data[33:32] != EntryWord) state <= StateIdle;
            else begin
              case (operation)
                MemoryRead: begin
                  address <= entry_data[22:0];
                  issue_left <= count;
                  return_left <= count;
                  byte_count <= {count[13:0], 2'b00};
                  state <= StateHeader;
                end
                MemoryWrite: begin
                  address <= entry_data[22:0];
                  issue_left <= count;
                  collecting <= 1'b1;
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
          address <= ring_start;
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
          if (abandoned) begin
            collecting <= 1'b0;
            state <= StateIdle;
          end else if (entry_valid && entry_data[33:32] != EntryWord) begin
            collecting <= 1'b0;
            if (entry_data[33:32] == EntryCommit) begin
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
            if (last_visit) begin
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
  // register, so the arbiter's combinational ready sees flops only. The
  // choice between the two is registered a cycle before the take, and both
  // requests hold until taken (a flushed engine request is not taken). Only
  // one write is outstanding, and its owner is registered at the take.
  logic        present_valid;
  logic        present_write;
  logic [22:0] present_address;
  logic [6:0]  present_length;
  logic        present_waits;
  logic        grant_dma;
  logic        grant_engine;
  logic        take_dma;
  logic        take_engine;
  logic        take_write;

  assign engine_eligible = engine_request && !(engine_write && write_busy);
  assign dma_eligible = dma_cmd_valid && !write_busy;
  assign take_dma = grant_dma;
  assign take_engine = grant_engine && engine_request;
  assign take_write = take_dma || (take_engine && engine_write);
  assign engine_cmd_ready = take_engine;
  assign dma_cmd_ready = take_dma;

  assign host_cmd_valid = present_valid;
  assign host_cmd_write = present_write;
  assign host_cmd_address = present_address;
  assign host_cmd_length = present_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_dma <= 1'b0;
      grant_engine <= 1'b0;
    end else begin
      grant_dma <= !present_valid && !present_waits && !grant_dma && !grant_engine
                   && dma_eligible && (!engine_eligible || !last_dma);
      grant_engine <= !present_valid && !present_waits && !grant_dma && !grant_engine
                      && engine_eligible && (!dma_eligible || last_dma);
    end
  end

  // Write staging. The words of the write being taken are moved into two
  // registers ahead of the pull, and the fill is decided from flops, one flag
  // per owner, so the pull only turns a pointer and a count.
  logic [31:0] staged [2];
  logic        staged_any;
  logic        staged_full;
  logic        staged_any_next;
  logic        staged_full_next;
  logic        stage_out;
  logic        stage_in;
  logic [6:0]  fill_left;
  logic        fill_wanted;
  logic        fill_wanted_next;
  logic        fill_last;
  logic        fill_dma_open;
  logic        fill_engine_open;
  logic        owner_dma_next;
  logic        fill_dma;
  logic        fill_engine;
  logic        fill;
  logic        pull;

  assign fill_dma = fill_dma_open && dma_write_valid;
  assign fill_engine = fill_engine_open && buffer_valid;
  assign fill = fill_dma || fill_engine;
  assign buffer_pull = fill_engine_open;
  assign dma_write_ready = fill_dma_open;
  assign pull = host_write_ready;

  assign host_write_valid = staged_any;
  assign host_write_data = staged[stage_out];
  assign dma_write_done = host_write_done && write_owner_dma;
  assign engine_write_done = host_write_done && !write_owner_dma;

  always_comb begin
    staged_any_next = staged_any;
    staged_full_next = staged_full;
    if (fill && !pull) begin
      staged_any_next = 1'b1;
      staged_full_next = staged_any;
    end else if (!fill && pull) begin
      staged_any_next = staged_full;
      staged_full_next = 1'b0;
    end
    fill_wanted_next = take_write || (fill ? !fill_last : fill_wanted);
    owner_dma_next = take_write ? take_dma : write_owner_dma;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_any <= 1'b0;
      staged_full <= 1'b0;
      stage_out <= 1'b0;
      stage_in <= 1'b0;
      fill_left <= '0;
      fill_wanted <= 1'b0;
      fill_last <= 1'b0;
      fill_dma_open <= 1'b0;
      fill_engine_open <= 1'b0;
    end else begin
      if (pull) stage_out <= !stage_out;
      if (fill) stage_in <= !stage_in;
      staged_any <= staged_any_next;
      staged_full <= staged_full_next;
      fill_wanted <= fill_wanted_next;
      fill_dma_open <= fill_wanted_next && !staged_full_next && owner_dma_next;
      fill_engine_open <= fill_wanted_next && !staged_full_next && !owner_dma_next;
      if (take_write) begin
        fill_left <= take_dma ? dma_cmd_length : visit_length;
        fill_last <= (take_dma ? dma_cmd_length : visit_length) == 7'd1;
      end else if (fill) begin
        fill_left <= fill_left - 7'd1;
        fill_last <= fill_left == 7'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) staged[stage_in] <= fill_dma ? dma_write_data : buffer_data;
  end

  // A write is offered to the port once its first word is staged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
      present_waits <= 1'b0;
      present_write <= 1'b0;
      present_address <= '0;
      present_length <= '0;
      write_busy <= 1'b0;
      write_owner_dma <= 1'b0;
      last_dma <= 1'b0;
    end else begin
      if (host_cmd_valid && host_cmd_ready) present_valid <= 1'b0;
      if (present_waits && fill) begin
        present_valid <= 1'b1;
        present_waits <= 1'b0;
      end
      if (take_dma || take_engine) begin
        present_write <= take_write;
        present_address <= take_dma ? dma_cmd_address : address;
        present_length <= take_dma ? dma_cmd_length : visit_length;
        last_dma <= take_dma;
        if (take_write) begin
          present_waits <= 1'b1;
          write_busy <= 1'b1;
          write_owner_dma <= take_dma;
        end else present_valid <= 1'b1;
      end
      if (host_write_done) write_busy <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{host_read_last, unused_buffer_count, register_index};

endmodule
