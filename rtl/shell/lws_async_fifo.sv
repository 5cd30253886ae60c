// Dual-clock FIFO with Gray-coded pointers and a flush handshake per side.
// Words are stored in a RAM written on write_clk and read on read_clk, and each
// side sees the other's pointer through lw_sync_cell plus one register stage.
// A side leaving reset raises its flush request and holds its pointer at zero
// until the partner has acknowledged, and a side that sees the partner's request
// clears its own pointer and acknowledges, so both halves flush whatever the
// order or length of the two resets. The read side keeps three words ready in
// registers so that read_data comes straight from a flop.
module lws_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit LANDING = 1'b0
) (
  input  logic                       write_clk,
  input  logic                       write_rst_n,
  input  logic                       write_valid,
  output logic                       write_ready,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH):0]     write_level,
  output logic                       write_flush,

  input  logic                       read_clk,
  input  logic                       read_rst_n,
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [WIDTH-1:0]           read_data,
  output logic [$clog2(DEPTH):0]     read_level,
  output logic                       read_flush
);

  localparam int AddressWidth = $clog2(DEPTH);
  localparam int PointerWidth = AddressWidth + 1;

  function automatic logic [PointerWidth-1:0] to_gray(input logic [PointerWidth-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PointerWidth-1:0] from_gray(input logic [PointerWidth-1:0] value);
    logic [PointerWidth-1:0] result;
    result[PointerWidth-1] = value[PointerWidth-1];
    for (int i = PointerWidth - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // storage
  logic [WIDTH-1:0] memory [DEPTH];
  logic             ram_write;
  logic             ram_read;
  logic [WIDTH-1:0] ram_data;

  // write side state
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] write_pointer_gray;
  logic [PointerWidth-1:0] write_side_read_gray;
  logic [PointerWidth-1:0] write_side_read_pointer;
  logic                    write_flush_request;
  logic                    write_flush_acknowledge;
  logic                    write_sees_request;
  logic                    write_sees_acknowledge;

  // read side state
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] read_pointer_gray;
  logic [PointerWidth-1:0] pop_pointer;
  logic [PointerWidth-1:0] pop_pointer_next;
  logic [PointerWidth-1:0] read_side_write_gray;
  logic [PointerWidth-1:0] read_side_write_pointer;
  logic                    read_flush_request;
  logic                    read_flush_acknowledge;
  logic                    read_sees_request;
  logic                    read_sees_acknowledge;

  // flush handshake, write side
  lw_sync_cell #(.WIDTH(1)) u_write_request_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_flush_request), .q(write_sees_request));
  lw_sync_cell #(.WIDTH(1)) u_write_acknowledge_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_flush_acknowledge), .q(write_sees_acknowledge));

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_flush_request <= 1'b1;
      write_flush_acknowledge <= 1'b0;
    end else begin
      if (write_sees_acknowledge) write_flush_request <= 1'b0;
      write_flush_acknowledge <= write_sees_request;
    end
  end

  assign write_flush = write_flush_request | write_flush_acknowledge
                     | write_sees_request | write_sees_acknowledge;

  // write pointer. write_ready is a flop, loaded with the level after this
  // cycle's write, so the writer's decisions start at a register. It sees a
  // flush that the partner starts one cycle later than the pointers do, and
  // a word taken in that cycle is lost with the flush like those taken before
  // the request arrived.
  logic write_ready_flop;

  assign write_ready = write_ready_flop;
  assign ram_write = write_valid && write_ready;

  // next pointer, its Gray code and both levels come from registers, so a
  // write only selects between them
  logic [PointerWidth-1:0] write_pointer_plus, write_gray_plus, level_base, level_plus;
  assign write_pointer_plus = write_pointer + 1'b1;
  assign write_gray_plus = to_gray(write_pointer_plus);
  assign level_base = write_pointer - write_side_read_pointer;
  assign level_plus = level_base + 1'b1;

  lw_sync_cell #(.WIDTH(PointerWidth)) u_read_pointer_sync (
    .clk(write_clk), .rst_n(write_rst_n), .d(read_pointer_gray), .q(write_side_read_gray));

  // The level uses the pointer after this cycle's write, so ready is exact for
  // our own writes and only late for the partner's reads.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      write_side_read_pointer <= '0;
      write_level <= '0;
      write_ready_flop <= 1'b0;
    end else if (write_flush) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      write_side_read_pointer <= '0;
      write_level <= '0;
      write_ready_flop <= 1'b0;
    end else begin
      write_pointer <= ram_write ? write_pointer_plus : write_pointer;
      write_pointer_gray <= ram_write ? write_gray_plus : write_pointer_gray;
      write_side_read_pointer <= from_gray(write_side_read_gray);
      write_level <= ram_write ? level_plus : level_base;
      write_ready_flop <= ram_write ? level_plus < PointerWidth'(DEPTH) : level_base < PointerWidth'(DEPTH);
    end
  end

  always_ff @(posedge write_clk) begin
    if (ram_write) memory[write_pointer[AddressWidth-1:0]] <= write_data;
  end

  // flush handshake, read side
  lw_sync_cell #(.WIDTH(1)) u_read_request_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_flush_request), .q(read_sees_request));
  lw_sync_cell #(.WIDTH(1)) u_read_acknowledge_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_flush_acknowledge), .q(read_sees_acknowledge));

  // The read side keeps its flush level in one flop for the 133 MHz reader. It
  // follows the partner one cycle later than the write side does, which is
  // safe because a stray pointer needs two more cycles to reach read_valid.
  logic read_flush_next;

  assign read_flush_next = (read_flush_request && !read_sees_acknowledge)
                         || read_sees_request || read_sees_acknowledge;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_flush_request <= 1'b1;
      read_flush_acknowledge <= 1'b0;
      read_flush <= 1'b1;
    end else begin
      if (read_sees_acknowledge) read_flush_request <= 1'b0;
      read_flush_acknowledge <= read_sees_request;
      read_flush <= read_flush_next;
    end
  end

  lw_sync_cell #(.WIDTH(PointerWidth)) u_write_pointer_sync (
    .clk(read_clk), .rst_n(read_rst_n), .d(write_pointer_gray), .q(read_side_write_gray));

  // Prefetch registers. With LANDING the RAM word first lands in a flop of
  // its own, because the EBR clock-to-out leaves no room for the queue mux at
  // 133 MHz, and a fourth register keeps the rate at one word per cycle.
  localparam int Held = LANDING ? 4 : 3;

  logic [WIDTH-1:0] held [Held];
  logic [2:0]       held_count;
  logic [2:0]       held_count_next;
  logic             read_in_flight;
  logic             landed;
  logic             arriving;
  logic [WIDTH-1:0] arriving_data;
  logic             pop;

  // The RAM's non-empty flag is prepared for both outcomes of this cycle's
  // read, by comparing Gray codes against the synchronized write pointer.
  logic                    ram_holds_words;
  logic [PointerWidth-1:0] read_pointer_incremented;
  logic [PointerWidth-1:0] read_gray_incremented;

  assign read_pointer_incremented = read_pointer + 1'b1;

  // read_valid is a flop of its own, set when a word is held and no flush
  // follows, because the reader's decisions hang on it.
  logic             read_valid_flop;

  assign read_valid = read_valid_flop;
  assign read_data = held[0];
  assign pop = read_valid && read_ready;
  // counts for both outcomes of the pop, which then picks one
  logic [2:0] count_if_pop;
  logic [2:0] count_if_stay;

  assign count_if_pop = held_count - 3'd1 + 3'(arriving);
  assign count_if_stay = held_count + 3'(arriving);
  assign held_count_next = pop ? count_if_pop : count_if_stay;

  // A RAM read is started from registered counts only, which keeps the pop
  // decision of the reader off the RAM address path.
  assign ram_read = !read_flush && ram_holds_words
                  && (held_count + 3'(read_in_flight) + 3'(landed) <= 3'(Held - 1));
  // Both values of the pop pointer and the level are formed from registers,
  // so a pop only selects one of them.
  logic [PointerWidth-1:0] pop_pointer_incremented;
  logic [PointerWidth-1:0] level_before_pop;

  assign pop_pointer_incremented = pop_pointer + 1'b1;
  assign pop_pointer_next = pop ? pop_pointer_incremented : pop_pointer;
  assign level_before_pop = read_side_write_pointer - pop_pointer;

  always_ff @(posedge read_clk) begin
    if (ram_read) ram_data <= memory[read_pointer[AddressWidth-1:0]];
  end

  if (LANDING) begin : g_landing
    logic [WIDTH-1:0] landing;

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) landed <= 1'b0;
      else landed <= read_in_flight && !read_flush;
    end

    always_ff @(posedge read_clk) begin
      landing <= ram_data;
    end

    assign arriving = landed;
    assign arriving_data = landing;
  end else begin : g_direct
    assign landed = 1'b0;
    assign arriving = read_in_flight;
    assign arriving_data = ram_data;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_gray_incremented <= PointerWidth'(1);
      ram_holds_words <= 1'b0;
      pop_pointer <= '0;
      read_side_write_pointer <= '0;
      read_level <= '0;
      held_count <= '0;
      read_valid_flop <= 1'b0;
      read_in_flight <= 1'b0;
    end else if (read_flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_gray_incremented <= PointerWidth'(1);
      ram_holds_words <= 1'b0;
      pop_pointer <= '0;
      read_side_write_pointer <= '0;
      read_level <= '0;
      held_count <= '0;
      read_valid_flop <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (ram_read) begin
        read_pointer <= read_pointer_incremented;
        read_pointer_gray <= read_gray_incremented;
        read_gray_incremented <= to_gray(read_pointer_incremented + 1'b1);
        ram_holds_words <= read_gray_incremented != read_side_write_gray;
      end else begin
        ram_holds_words <= read_pointer_gray != read_side_write_gray;
      end
      pop_pointer <= pop_pointer_next;
      read_side_write_pointer <= from_gray(read_side_write_gray);
      read_level <= pop ? level_before_pop - 1'b1 : level_before_pop;
      held_count <= held_count_next;
      read_valid_flop <= !read_flush_next && (pop ? count_if_pop != 3'd0 : count_if_stay != 3'd0);
      read_in_flight <= ram_read;
    end
  end

  // The arriving word lands behind the words that stay after this cycle's
  // pop. Where it lands with and without a pop is registered a cycle ahead,
  // so the pop only makes the last choice between the two.
  logic             arriving_next;
  logic [Held-1:0]  land_keep;
  logic [Held-1:0]  land_shift;

  assign arriving_next = LANDING ? read_in_flight : ram_read;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      land_keep <= '0;
      land_shift <= '0;
    end else begin
      for (int i = 0; i < Held; i++) begin
        land_keep[i] <= arriving_next && !read_flush
                        && (pop ? count_if_pop == 3'(i) : count_if_stay == 3'(i));
        land_shift[i] <= arriving_next && !read_flush
                         && (pop ? count_if_pop == 3'(i + 1) : count_if_stay == 3'(i + 1));
      end
    end
  end

  always_ff @(posedge read_clk) begin
    for (int i = 0; i < Held; i++) begin
      if (pop) held[i] <= land_shift[i] ? arriving_data : (i < Held - 1 ? held[i+1] : held[i]);
      else if (land_keep[i]) held[i] <= arriving_data;
    end
  end

endmodule
