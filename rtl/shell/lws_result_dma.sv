// Result DMA on clk_mem. Result words cross from the core in an asynchronous
// FIFO, gather in a 64-word visit buffer and are written to the ring in SDRAM
// in visits that never cross a 2 KB boundary or reach the word before
// RING_READ. RING_WRITE moves only when the visit with a record's last word is
// done, so the host never sees part of a record. A flush of the crossing (core
// reset) drops the partial record by rolling the working offset back.
module lws_result_dma (
  // core side
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [31:0]  result_data,
  input  logic         result_last,

  // memory side
  input  logic         clk,
  input  logic         rst_n,

  output logic         dma_cmd_valid,
  input  logic         dma_cmd_ready,
  output logic [22:0]  dma_cmd_address,
  output logic [6:0]   dma_cmd_length,
  output logic         dma_write_valid,
  input  logic         dma_write_ready,
  output logic [31:0]  dma_write_data,
  input  logic         dma_write_done,

  // ring window, answered in the cycle after reg_valid
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [2:0]   reg_index,
  input  logic [31:0]  reg_write_data,
  output logic         reg_done,
  output logic         reg_refused,
  output logic [31:0]  reg_read_data,

  // host reads of the ring
  output logic [22:0]  ring_base,
  output logic [22:0]  ring_size,
  output logic [22:0]  ring_read_offset,
  output logic [22:0]  ring_words,
  input  logic         ring_read_busy,
  input  logic         ring_advance,
  input  logic [13:0]  ring_advance_words,

  output logic         ring_full
);

  // Base and size are kept in 4 KB units. The ring must end at or below
  // 0x200_0000 bytes, which is 0x2000 units.
  localparam logic [12:0] BaseReset = 13'h0C00;
  localparam logic [12:0] SizeReset = 13'h0800;
  localparam logic [12:0] RingFloor = 13'h0C00;
  localparam logic [12:0] SizeFloor = 13'h0020;

  // crossing from the core
  logic        fifo_valid;
  logic        fifo_ready;
  logic [32:0] fifo_data;
  logic        fifo_flush;
  logic        unused_core_flush;
  logic [9:0]  unused_write_level;
  logic [9:0]  unused_read_level;

  // The RAM word lands in a flop first, because the EBR clock-to-out leaves
  // no room for logic behind it at the memory clock.
  lws_async_fifo #(.WIDTH(33), .DEPTH(512), .LANDING(1'b1)) u_crossing (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(result_valid), .write_ready(result_ready),
    .write_data({result_last, result_data}),
    .write_level(unused_write_level), .write_flush(unused_core_flush),
    .read_clk(clk), .read_rst_n(rst_n),
    .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_data),
    .read_level(unused_read_level), .read_flush(fifo_flush));

  // ring registers
  logic [12:0] base_units;
  logic [12:0] size_units;
  logic [12:0] pending_base;
  logic [12:0] pending_size;
  logic        pending;
  logic [22:0] write_offset;
  logic [22:0] read_offset;
  logic [22:0] working;
  logic [31:0] overflows;

  logic [12:0] newest_base;
  logic [12:0] newest_size;

  assign newest_base = pending ? pending_base : base_units;
  assign newest_size = pending ? pending_size : size_units;
  assign ring_base = {base_units, 10'd0};
  assign ring_size = {size_units, 10'd0};
  assign ring_read_offset = read_offset;

  // register access, checked over two cycles after the request and applied
  // in the third
  logic        access;
  logic        measured;
  logic        checked;
  logic        access_write;
  logic [2:0]  access_index;
  logic [31:0] access_data;
  logic        base_legal;
  logic        size_legal;

  logic        base_good;
  logic        size_good;

  // sums and floors in one step, the verdict in the next
  logic [13:0] base_sum;
  logic [13:0] size_sum;
  logic        aligned;
  logic        above_floor;
  logic        size_floor;

  assign base_legal = aligned && above_floor && (!base_sum[13] || base_sum[12:0] == '0);
  assign size_legal = aligned && size_floor && (!size_sum[13] || size_sum[12:0] == '0);

  assign reg_done = checked;
  assign reg_refused = checked && access_write
                    && ((access_index == 3'd0 && !base_good) || (access_index == 3'd1 && !size_good));

  always_comb begin
    case (access_index)
      3'd0: reg_read_data = {7'd0, newest_base, 12'd0};
      3'd1: reg_read_data = {7'd0, newest_size, 12'd0};
      3'd2: reg_read_data = {7'd0, write_offset, 2'b00};
      3'd3: reg_read_data = {7'd0, read_offset, 2'b00};
      3'd4: reg_read_data = {30'd0, ring_full, pending};
      3'd5: reg_read_data = overflows;
      default: reg_read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      measured <= 1'b0;
      checked <= 1'b0;
      base_sum <= '0;
      size_sum <= '0;
      aligned <= 1'b0;
      above_floor <= 1'b0;
      size_floor <= 1'b0;
      base_good <= 1'b0;
      size_good <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
      access_data <= '0;
    end else begin
      access <= reg_valid;
      measured <= access;
      checked <= measured;
      base_sum <= {1'b0, access_data[24:12]} + {1'b0, newest_size};
      size_sum <= {1'b0, newest_base} + {1'b0, access_data[24:12]};
      aligned <= access_data[11:0] == '0 && access_data[31:25] == '0;
      above_floor <= access_data[24:12] >= RingFloor;
      size_floor <= access_data[24:12] >= SizeFloor;
      base_good <= base_legal;
      size_good <= size_legal;
      if (reg_valid) begin
        access_write <= reg_write;
        access_index <= reg_index;
        access_data <= reg_write_data;
      end
    end
  end

  // free words and the visit limit, three registered steps behind the offsets
  logic [23:0] free_difference;
  logic [22:0] free_words;
  logic [6:0]  visit_limit;
  logic [23:0] held_difference;
  logic [9:0]  to_boundary;

  logic [6:0]  boundary_limit;

  assign to_boundary = 10'd512 - {1'b0, working[8:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_difference <= '0;
      free_words <= '0;
      visit_limit <= '0;
      held_difference <= '0;
      ring_words <= '0;
      dma_cmd_address <= '0;
      boundary_limit <= '0;
    end else begin
      boundary_limit <= (to_boundary >= 10'd64) ? 7'd64 : to_boundary[6:0];
      free_difference <= {1'b0, read_offset} - {1'b0, working} - 24'd1;
      free_words <= free_difference[23] ? free_difference[22:0] + ring_size : free_difference[22:0];
      visit_limit <= (free_words < {16'd0, boundary_limit}) ? free_words[6:0] : boundary_limit;
      held_difference <= {1'b0, write_offset} - {1'b0, read_offset};
      ring_words <= held_difference[23] ? held_difference[22:0] + ring_size : held_difference[22:0];
      dma_cmd_address <= ring_base + working;
    end
  end

  // visit buffer
  logic        entry_valid;
  logic [32:0] entry_data;
  logic        buffer_push;
  logic        buffer_clear;
  logic        buffer_valid;
  logic [31:0] buffer_data;
  logic [6:0]  buffer_count;
  logic        unused_buffer_ready;

  lws_sync_fifo #(.WIDTH(32), .DEPTH(64)) u_buffer (
    .clk, .rst_n, .clear(buffer_clear),
    .write_valid(buffer_push), .write_ready(unused_buffer_ready), .write_data(entry_data[31:0]),
    .read_valid(buffer_valid), .read_ready(dma_write_ready), .read_data(buffer_data),
    .count(buffer_count));

  // visit state
  localparam logic [1:0] StateCollect = 2'd0;
  localparam logic [1:0] StateIssue = 2'd1;
  localparam logic [1:0] StateWrite = 2'd2;
  localparam logic [1:0] StateSettle = 2'd3;

  logic [1:0]  state;
  logic [2:0]  settle;
  logic [6:0]  buffer_count_at_issue;
  logic        last_in_buffer;
  logic        in_record;
  logic        discard;
  logic        commit;
  logic [22:0] working_sum;
  logic        full_now;
  logic        ring_empty;
  logic        apply;
  logic [23:0] advance_sum;
  logic        advance_step;

  // Words leave the crossing through one register, which is loaded only
  // while empty. A push therefore comes at most every other cycle, still
  // faster than the core can send, and gather, registered a cycle ahead,
  // never has to allow for a push in the cycle before.
  logic        gather;
  logic        holding;

  // Room for one more word is registered from the count and limit of the
  // cycle before. It is stale only in the cycle after a push, when no push
  // can follow, and the limit never falls while words are collected.
  logic        room;
  logic        sum_wraps;

  // A pending base and size pair is applied from a registered verdict. Each
  // condition can only turn false through a cycle that the verdict already
  // excludes, except a word arriving in the crossing, which is checked live.
  logic        apply_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      gather <= 1'b0;
      holding <= 1'b0;
      room <= 1'b0;
      sum_wraps <= 1'b0;
      apply_ready <= 1'b0;
    end else begin
      if (fifo_flush) entry_valid <= 1'b0;
      else if (!entry_valid) entry_valid <= fifo_valid;
      else if (buffer_push) entry_valid <= 1'b0;
      gather <= (state == StateCollect) && !apply && !discard && !fifo_flush && !last_in_buffer;
      holding <= (state == StateCollect) && (holding || buffer_push);
      room <= buffer_count < visit_limit;
      sum_wraps <= working_sum == ring_size;
      apply_ready <= (state == StateCollect) && !apply && !buffer_push && pending && !in_record && !discard
                   && (buffer_count == '0) && ring_empty && !ring_read_busy && !advance_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid) entry_data <= fifo_data;
  end

  // The buffer is cleared in the first settle cycle after a discard, from a
  // flop, so the clear stays off the buffer's read and write enables. Nothing
  // pushes or pulls the buffer in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) buffer_clear <= 1'b0;
    else buffer_clear <= (state == StateCollect) && discard;
  end

  assign fifo_ready = !entry_valid;
  assign buffer_push = gather && room && entry_valid;
  // The full flag and its count come from flops, a cycle later than the
  // state they show.
  logic        free_zero;
  logic        ring_full_before;

  assign full_now = (state == StateCollect) && entry_valid && free_zero && !holding;
  assign ring_empty = (write_offset == read_offset) && (working == write_offset);
  assign apply = apply_ready && !entry_valid && !fifo_valid;

  assign dma_cmd_valid = state == StateIssue;
  assign dma_cmd_length = buffer_count;
  // the buffer holds only the words of the visit being issued
  assign dma_write_valid = buffer_valid;
  assign dma_write_data = buffer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateSettle;
      settle <= 3'd4;
      last_in_buffer <= 1'b0;
      in_record <= 1'b0;
      discard <= 1'b0;
      commit <= 1'b0;
      working_sum <= '0;
      base_units <= BaseReset;
      size_units <= SizeReset;
      pending_base <= BaseReset;
      pending_size <= SizeReset;
      pending <= 1'b0;
      write_offset <= '0;
      read_offset <= '0;
      working <= '0;
      overflows <= '0;
      ring_full <= 1'b0;
      ring_full_before <= 1'b0;
      free_zero <= 1'b0;
      advance_sum <= '0;
      advance_step <= 1'b0;
    end else begin
      ring_full <= full_now;
      ring_full_before <= ring_full;
      free_zero <= free_words == '0;
      if (ring_full && !ring_full_before) overflows <= overflows + 32'd1;
      if (fifo_flush && (in_record || state != StateCollect || buffer_count != '0)) discard <= 1'b1;

      // host register writes
      if (checked && access_write && access_index == 3'd0 && base_good) begin
        pending_base <= access_data[24:12];
        pending_size <= newest_size;
        pending <= 1'b1;
      end
      if (checked && access_write && access_index == 3'd1 && size_good) begin
        pending_base <= newest_base;
        pending_size <= access_data[24:12];
        pending <= 1'b1;
      end

      // host reads of the ring
      advance_step <= ring_advance;
      if (ring_advance) advance_sum <= {1'b0, read_offset} + {10'd0, ring_advance_words};
      if (advance_step)
        read_offset <= (advance_sum >= {1'b0, ring_size}) ? 23'(advance_sum - {1'b0, ring_size})
                                                          : advance_sum[22:0];

      case (state)
        StateCollect: begin
          if (apply) begin
            base_units <= pending_base;
            size_units <= pending_size;
            pending <= 1'b0;
            write_offset <= '0;
            read_offset <= '0;
            working <= '0;
            state <= StateSettle;
            settle <= 3'd4;
          end else if (discard) begin
            discard <= 1'b0;
            in_record <= 1'b0;
            last_in_buffer <= 1'b0;
            working <= write_offset;
            state <= StateSettle;
            settle <= 3'd4;
          end else begin
            if (buffer_push) begin
              in_record <= 1'b1;
              if (entry_data[32]) last_in_buffer <= 1'b1;
            end
            if (last_in_buffer || (holding && !room))
              state <= StateIssue;
          end
        end

        StateIssue: if (dma_cmd_ready) state <= StateWrite;

        StateWrite: begin
          if (dma_write_done) begin
            working_sum <= working + 23'(buffer_count_at_issue);
            commit <= last_in_buffer;
            last_in_buffer <= 1'b0;
            state <= StateSettle;
            settle <= 3'd6;
          end
        end

        default: begin
          settle <= settle - 3'd1;
          if (settle == 3'd5) begin
            working <= sum_wraps ? '0 : working_sum;
            if (commit) begin
              write_offset <= sum_wraps ? '0 : working_sum;
              in_record <= 1'b0;
              commit <= 1'b0;
            end else if (discard) begin
              working <= write_offset;
              in_record <= 1'b0;
              discard <= 1'b0;
            end
          end
          if (settle == 3'd1) state <= StateCollect;
        end
      endcase
    end
  end

  // visit length is taken when the command goes out, the buffer drains after
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) buffer_count_at_issue <= '0;
    else if (state == StateIssue) buffer_count_at_issue <= buffer_count;
  end

  logic unused;
  assign unused = ^{unused_core_flush, unused_buffer_ready, unused_write_level, unused_read_level};

endmodule
