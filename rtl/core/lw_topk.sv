// Tiled streaming top-k
//
// Candidates are placed in an 8 x 4 grid of tiles and queued. One insertion
// array holds the list of the tile that the queue head falls in, and when the
// head moves to another tile, the array parks its list in RAM and loads the
// other one in eight shifts. At frame_done the 32 parked lists are merged by
// repeated scans of the list heads, best first, into one of two list buffers
// that the descriptor sampler reads by index.
`default_nettype none

module lw_topk
  import lw_pkg::XWidth, lw_pkg::YWidth, lw_pkg::KeyWidth, lw_pkg::IndexWidth,
         lw_pkg::TileColumns, lw_pkg::TileRows;
#(
  parameter int K = 512
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_en,

  input  logic                  frame_start,
  input  logic [XWidth-1:0]     width,
  input  logic [YWidth-1:0]     height,
  output logic                  start_ready,

  input  logic                  cand_valid,
  input  logic [XWidth-1:0]     cand_x,
  input  logic [YWidth-1:0]     cand_y,
  input  logic [KeyWidth-1:0]   cand_key,
  output logic                  cand_ready,
  input  logic                  frame_done,

  output logic                  list_valid,
  output logic [IndexWidth-1:0] list_count,
  input  logic                  list_read_en,
  input  logic [IndexWidth-1:0] list_read_index,
  output logic [XWidth-1:0]     list_x,
  output logic [YWidth-1:0]     list_y,
  output logic [KeyWidth-1:0]   list_key,
  input  logic                  list_release
);

  localparam int Tiles = TileColumns * TileRows;
  localparam int WordsPerTile = 8;
  localparam int MainEntries = K > 512 ? 512 : K;
  localparam int OverflowEntries = K - MainEntries;
  localparam int ListWords = (MainEntries + 3) / 4;
  localparam int ListBase = Tiles * WordsPerTile;
  localparam int RamDepth = ListBase + 2 * ListWords;
  localparam int AddrWidth = $clog2(RamDepth);
  localparam int QueueDepth = 16;
  localparam int QueueWidth = 5 + 32;

  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Frame = 3'd1;
  localparam logic [2:0] Park = 3'd2;
  localparam logic [2:0] WaitBuffer = 3'd3;
  localparam logic [2:0] Merge = 3'd4;
  localparam logic [2:0] Finish = 3'd5;

  logic [2:0] state;

  // ------------------------------------------------------------------
  // frame size and tile grid

  // Written as shift-add, so that no multiplier is inferred.
  function automatic logic [10:0] tile_multiple(input logic [2:0] factor, input logic [7:0] size);
    tile_multiple = '0;
    for (int i = 0; i < 3; i++) if (factor[i]) tile_multiple += {3'b0, size} << i;
  endfunction

  logic [7:0]  tile_width, tile_height;
  logic [10:0] column_start [TileColumns];
  logic [9:0]  row_start [TileRows];

  // Keep start_ready low in reset and in the first cycle after it, so that no
  // frame is taken while the unit comes out of reset.
  logic running;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else if (clk_en) running <= 1'b1;
  end

  assign start_ready = running && state == Idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_width <= '0;
      tile_height <= '0;
      for (int i = 0; i < TileColumns; i++) column_start[i] <= '0;
      for (int i = 0; i < TileRows; i++) row_start[i] <= '0;
    end else if (clk_en && start_ready && frame_start) begin
      tile_width <= width[10:3];
      tile_height <= height[9:2];
      for (int i = 0; i < TileColumns; i++) column_start[i] <= tile_multiple(3'(i), width[10:3]);
      for (int i = 0; i < TileRows; i++) row_start[i] <= 10'(tile_multiple(3'(i), height[9:2]));
    end
  end

  // ------------------------------------------------------------------
  // candidate input and tile split

  logic       done_pending;
  logic       input_valid, split_valid;
  logic [10:0] input_x;
  logic [9:0]  input_y;
  logic [15:0] input_key;
  logic [2:0]  split_column;
  logic [1:0]  split_row;
  logic [31:0] split_entry;
  logic [4:0]  queue_count;
  logic        head_valid;

  logic accept;
  assign cand_ready = state == Frame && !done_pending
                      && (5'(queue_count) + 5'(input_valid) + 5'(split_valid)) < 5'(QueueDepth);
  assign accept = clk_en && cand_valid && cand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) input_valid <= 1'b0;
    else if (clk_en) input_valid <= cand_valid && cand_ready;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_x <= cand_x;
      input_y <= cand_y;
      input_key <= cand_key;
    end
  end

  // offset from each tile start
  logic [11:0] column_offset [TileColumns];
  logic [10:0] row_offset [TileRows];
  logic [2:0]  column;
  logic [1:0]  row;

  logic [TileColumns-1:0] column_reached;
  logic [TileRows-1:0]    row_reached;

  for (genvar i = 0; i < TileColumns; i++) begin : g_column
    assign column_offset[i] = {1'b0, input_x} - {1'b0, column_start[i]};
    assign column_reached[i] = !column_offset[i][11];
  end

  for (genvar i = 0; i < TileRows; i++) begin : g_row
    assign row_offset[i] = {1'b0, input_y} - {1'b0, row_start[i]};
    assign row_reached[i] = !row_offset[i][10];
  end

  always_comb begin
    column = '0;
    for (int i = 0; i < TileColumns; i++) if (column_reached[i]) column = 3'(i);
    row = '0;
    for (int i = 0; i < TileRows; i++) if (row_reached[i]) row = 2'(i);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) split_valid <= 1'b0;
    else if (clk_en) split_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_en && input_valid) begin
      split_column <= column;
      split_row <= row;
      split_entry <= {input_key, row_offset[row][7:0], column_offset[column][7:0]};
    end
  end

  // ------------------------------------------------------------------
  // candidate queue, head held in the RAM read register

  logic [3:0]            queue_write_pointer, queue_read_pointer;
  logic                  queue_read;
  logic                  head_pop;
  logic [QueueWidth-1:0] head;

  assign queue_read = clk_en && queue_count != 0 && (!head_valid || head_pop);

  lw_ram_1r1w #(
    .WIDTH(QueueWidth),
    .DEPTH(QueueDepth)
  ) queue (
    .clk,
    .write_en  (clk_en && split_valid),
    .write_addr(queue_write_pointer),
    .write_data({split_row, split_column, split_entry}),
    .read_en   (queue_read),
    .read_addr (queue_read_pointer),
    .read_data (head)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else if (clk_en) begin
      if (split_valid) queue_write_pointer <= queue_write_pointer + 4'd1;
      if (queue_read) queue_read_pointer <= queue_read_pointer + 4'd1;
      queue_count <= queue_count + 5'(split_valid) - 5'(queue_read);
      if (queue_read) head_valid <= 1'b1;
      else if (head_pop) head_valid <= 1'b0;
    end
  end

  logic [4:0]  head_tile;
  logic [31:0] head_entry;
  assign head_tile = head[36:32];
  assign head_entry = head[31:0];

  // ------------------------------------------------------------------
  // list RAM: 32 parked tile lists, then two list buffers
  //
  // Tile t word w lane b holds entry 8b + 7 - w of the tile list. A list
  // buffer holds entry j in word j/4, lane j%4. Lanes are 36 bits.

  logic                  ram_write;
  logic [AddrWidth-1:0]  ram_write_address;
  logic [143:0]          ram_write_data;
  logic                  ram_read;
  logic [AddrWidth-1:0]  ram_read_address;
  logic [143:0]          ram_read_data;

  // no word is read in the cycle it is written, so the FPGA mapping needs no
  // collision logic
  lw_ram_1r1w #(
    .WIDTH(144),
    .DEPTH(RamDepth),
    .OLD_DATA_ON_COLLISION(1'b0)
  ) lists (
    .clk,
    .write_en  (ram_write),
    .write_addr(ram_write_address),
    .write_data(ram_write_data),
    .read_en   (ram_read),
    .read_addr (ram_read_address),
    .read_data (ram_read_data)
  );

  // List reads have fixed latency, so they own the read port in their cycle
  // and parking or merging waits.
  logic list_read;
  logic port_free;
  assign list_read = clk_en && list_read_en && list_valid;
  assign port_free = !list_read;

  // ------------------------------------------------------------------
  // insertion array and parking

  logic            resident_valid;
  logic [4:0]      resident_tile;
  logic [Tiles-1:0] written;

  logic            swapping;
  logic            swap_old_valid, swap_fresh;
  logic [4:0]      swap_old_tile, swap_new_tile;
  logic [3:0]      swap_issued, swap_shifted;
  logic            swap_data;

  logic            array_insert, array_shift;
  logic [3:0][31:0] array_in, array_out;

  logic input_empty;
  assign input_empty = !input_valid && !split_valid && queue_count == 0 && !head_valid;

  logic insert_now, swap_start, park_start;
  assign insert_now = state == Frame && !swapping && head_valid
                      && resident_valid && head_tile == resident_tile;
  assign swap_start = state == Frame && !swapping && head_valid
                      && !(resident_valid && head_tile == resident_tile);
  assign park_start = state == Frame && !swapping && done_pending && input_empty;
  assign head_pop = insert_now;

  // A tile that was never parked in this frame is loaded with empty entries.
  logic start_fresh;
  assign start_fresh = !written[head_tile];

  logic swap_issue;
  logic [2:0] swap_issue_word;
  assign swap_issue = swap_start ? !start_fresh && port_free
                                 : swapping && !swap_fresh && !swap_issued[3] && port_free;
  assign swap_issue_word = swap_start ? 3'd0 : swap_issued[2:0];

  assign array_shift = clk_en && swapping && (swap_fresh || swap_data);
  assign array_insert = clk_en && insert_now;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lane
    assign array_in[bank] = swap_fresh ? {16'd0, ram_read_data[bank*36 +: 16]}
                                       : {ram_read_data[bank*36+20 +: 16], ram_read_data[bank*36 +: 16]};
  end

  lw_topk_array array (
    .clk,
    .clk_en,
    .insert      (array_insert),
    .insert_entry(head_entry),
    .shift       (array_shift),
    .shift_in    (array_in),
    .shift_out   (array_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resident_valid <= 1'b0;
      resident_tile <= '0;
      written <= '0;
      swapping <= 1'b0;
      swap_old_valid <= 1'b0;
      swap_fresh <= 1'b0;
      swap_old_tile <= '0;
      swap_new_tile <= '0;
      swap_issued <= '0;
      swap_shifted <= '0;
      swap_data <= 1'b0;
    end else if (clk_en) begin
      swap_data <= swap_issue;

      if (start_ready && frame_start) begin
        written <= '0;
        resident_valid <= 1'b0;
      end

      if (swap_start || park_start) begin
        swapping <= 1'b1;
        swap_old_valid <= resident_valid;
        swap_old_tile <= resident_tile;
        swap_new_tile <= head_tile;
        swap_fresh <= park_start || start_fresh;
        swap_issued <= {3'b0, swap_issue};
        swap_shifted <= '0;
        resident_valid <= swap_start;
        resident_tile <= head_tile;
      end else if (swapping) begin
        if (swap_issue) swap_issued <= swap_issued + 4'd1;
        if (array_shift) swap_shifted <= swap_shifted + 4'd1;
        if (array_shift && swap_shifted == 4'd7) begin
          swapping <= 1'b0;
          if (swap_old_valid) written[swap_old_tile] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // global merge
  //
  // Each round scans the heads of all 32 lists, one RAM read a cycle, and
  // keeps the best (key descending, then raster order, which is the order of
  // tile row, dy, tile column, dx). The round winner is written out and its
  // head pointer advances when the next round passes that tile.

  logic [5:0]  head_pointer [Tiles];
  logic [4:0]  scan_tile;
  logic        scan_issued;
  logic        scan_last;
  logic        scan_data;
  logic [4:0]  scan_data_tile;
  logic        round_end;
  logic        winner_valid;
  logic [4:0]  winner_tile;
  logic [IndexWidth-1:0] merged;
  logic        merge_finished;

  logic [15:0] best_key;
  logic [20:0] best_position;
  logic [4:0]  best_tile;
  logic [15:0] best_dydx;

  logic [5:0] scan_pointer;
  logic       scan_issue;
  assign scan_pointer = head_pointer[0] + 6'(winner_valid && winner_tile == scan_tile);
  assign scan_issue = state == Merge && !merge_finished && !scan_issued && !round_end && port_free;

  logic [1:0] read_lane;
  logic [35:0] lane_data;
  assign lane_data = ram_read_data[read_lane*36 +: 36];

  logic [15:0] scan_key;
  logic [20:0] scan_position;
  logic        scan_better;
  assign scan_key = lane_data[35:20];
  assign scan_position = {scan_data_tile[4:3], lane_data[15:8], scan_data_tile[2:0], lane_data[7:0]};
  assign scan_better = scan_data && scan_key != 16'd0
                       && (scan_key > best_key || (scan_key == best_key && scan_position < best_position));

  // a tile never parked reads as exhausted
  always_ff @(posedge clk) begin
    if (clk_en) begin
      if (state == WaitBuffer) begin
        for (int i = 0; i < Tiles; i++) head_pointer[i] <= written[i] ? 6'd0 : 6'd32;
      end else if (scan_issue) begin
        for (int i = 0; i < Tiles - 1; i++) head_pointer[i] <= head_pointer[i+1];
        head_pointer[Tiles-1] <= scan_pointer;
      end
    end
  end

  logic out_valid, pack_valid, store_valid;
  logic [IndexWidth-1:0] out_index, pack_index;
  logic [IndexWidth-1:2] store_index;
  logic        store_overflow;
  logic [15:0] out_key, pack_key;
  logic [4:0]  out_tile;
  logic [15:0] out_dydx;
  logic [10:0] pack_x;
  logic [9:0]  pack_y;
  logic [143:0] staging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_tile <= '0;
      scan_issued <= 1'b0;
      scan_last <= 1'b0;
      scan_data <= 1'b0;
      scan_data_tile <= '0;
      round_end <= 1'b0;
      winner_valid <= 1'b0;
      winner_tile <= '0;
      merged <= '0;
      merge_finished <= 1'b0;
      out_valid <= 1'b0;
      best_key <= '0;
      best_position <= '1;
      best_tile <= '0;
      best_dydx <= '0;
    end else if (clk_en) begin
      out_valid <= 1'b0;
      scan_data <= scan_issue && !scan_pointer[5];
      scan_data_tile <= scan_tile;
      scan_last <= scan_issue && scan_tile == 5'd31;

      if (state == WaitBuffer) begin
        scan_tile <= '0;
        scan_issued <= 1'b0;
        round_end <= 1'b0;
        winner_valid <= 1'b0;
        merged <= '0;
        merge_finished <= 1'b0;
        best_key <= '0;
        best_position <= '1;
      end

      if (scan_issue) begin
        scan_tile <= scan_tile + 5'd1;
        if (scan_tile == 5'd31) scan_issued <= 1'b1;
      end

      if (scan_better) begin
        best_key <= scan_key;
        best_position <= scan_position;
        best_tile <= scan_data_tile;
        best_dydx <= lane_data[15:0];
      end

      round_end <= scan_last;

      if (round_end) begin
        scan_issued <= 1'b0;
        best_key <= '0;
        best_position <= '1;
        winner_valid <= best_key != 16'd0;
        winner_tile <= best_tile;
        if (best_key != 16'd0) begin
          out_valid <= 1'b1;
          merged <= merged + 1'b1;
        end
        if (best_key == 16'd0 || 32'(merged) + 1 == K) merge_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en && round_end) begin
      out_index <= merged;
      out_key <= best_key;
      out_tile <= best_tile;
      out_dydx <= best_dydx;
    end
  end

  // absolute position, packed into 20 bits as {y/32 * 5 + x/256, y%32, x%256}
  logic [10:0] out_column_start;
  logic [9:0]  out_row_start;
  assign out_column_start = tile_multiple(out_tile[2:0], tile_width);
  assign out_row_start = 10'(tile_multiple({1'b0, out_tile[4:3]}, tile_height));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      store_valid <= 1'b0;
    end else if (clk_en) begin
      pack_valid <= out_valid;
      store_valid <= pack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en && out_valid) begin
      pack_index <= out_index;
      pack_key <= out_key;
      pack_x <= out_column_start + {3'b0, out_dydx[7:0]};
      pack_y <= out_row_start + {2'b0, out_dydx[15:8]};
    end
  end

  logic [6:0] pack_code;
  assign pack_code = 7'({pack_y[9:5], 2'b0} + {2'b0, pack_y[9:5]} + {4'b0, pack_x[10:8]});

  always_ff @(posedge clk) begin
    if (clk_en && pack_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pack_index[1:0] == 2'(lane)) staging[lane*36 +: 36] <= {pack_key, pack_code, pack_y[4:0], pack_x[7:0]};
      end
      store_index <= pack_index[IndexWidth-1:2];
      store_overflow <= 32'(pack_index) >= MainEntries;
    end
  end

  // ------------------------------------------------------------------
  // list buffers

  logic [1:0]            buffer_full;
  logic                  read_buffer, write_buffer;
  logic [IndexWidth-1:0] buffer_count [2];

  assign list_valid = buffer_full[read_buffer];
  assign list_count = buffer_count[read_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      done_pending <= 1'b0;
      buffer_full <= '0;
      read_buffer <= 1'b0;
      write_buffer <= 1'b0;
      buffer_count[0] <= '0;
      buffer_count[1] <= '0;
    end else if (clk_en) begin
      if (list_release && list_valid) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end

      case (state)
        Idle: begin
          done_pending <= 1'b0;
          if (start_ready && frame_start) state <= Frame;
        end
        Frame: begin
          if (frame_done) done_pending <= 1'b1;
          if (park_start) state <= Park;
        end
        Park: if (!swapping) state <= WaitBuffer;
        WaitBuffer: if (!buffer_full[write_buffer]) state <= Merge;
        Merge: if (merge_finished && !out_valid && !pack_valid && !store_valid) state <= Finish;
        Finish: begin
          buffer_full[write_buffer] <= 1'b1;
          buffer_count[write_buffer] <= merged;
          write_buffer <= !write_buffer;
          state <= Idle;
        end
        default: state <= Idle;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // overflow list entries
  //
  // Entries from 512 up are kept one per word in a RAM of their own, so the
  // list RAM stays 512 words deep when K is raised.

  logic        list_overflow;
  logic [35:0] list_entry;
  assign list_overflow = 32'(list_read_index) >= MainEntries;

  if (OverflowEntries > 0) begin : g_overflow
    localparam int OverflowWidth = $clog2(2 * OverflowEntries);

    logic                     overflow_selected;
    logic [35:0]              overflow_data;
    logic [OverflowWidth-1:0] overflow_write_address, overflow_read_address;

    assign overflow_write_address = OverflowWidth'(pack_index - IndexWidth'(MainEntries))
                                    + (write_buffer ? OverflowWidth'(OverflowEntries) : '0);
    assign overflow_read_address = OverflowWidth'(list_read_index - IndexWidth'(MainEntries))
                                   + (read_buffer ? OverflowWidth'(OverflowEntries) : '0);

    lw_ram_1r1w #(
      .WIDTH(36),
      .DEPTH(2 * OverflowEntries)
    ) overflow (
      .clk,
      .write_en  (clk_en && pack_valid && 32'(pack_index) >= MainEntries),
      .write_addr(overflow_write_address),
      .write_data({pack_key, pack_code, pack_y[4:0], pack_x[7:0]}),
      .read_en   (list_read && list_overflow),
      .read_addr (overflow_read_address),
      .read_data (overflow_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) overflow_selected <= 1'b0;
      else if (clk_en && list_read) overflow_selected <= list_overflow;
    end

    assign list_entry = overflow_selected ? overflow_data : lane_data;
  end else begin : g_no_overflow
    assign list_entry = lane_data;
  end

  // ------------------------------------------------------------------
  // RAM ports

  logic [AddrWidth-1:0] list_word;
  assign list_word = AddrWidth'(ListBase) + (read_buffer ? AddrWidth'(ListWords) : '0)
                     + AddrWidth'(list_read_index[IndexWidth-1:2]);

  logic scan_read;
  logic [2:0] scan_word;
  assign scan_read = scan_issue && !scan_pointer[5];
  assign scan_word = 3'd7 - scan_pointer[2:0];

  always_comb begin
    ram_read = 1'b0;
    ram_read_address = '0;
    if (list_read) begin
      ram_read = !list_overflow;
      ram_read_address = list_word;
    end else if (clk_en && swap_issue) begin
      ram_read = 1'b1;
      ram_read_address = AddrWidth'({swap_start ? head_tile : swap_new_tile, swap_issue_word});
    end else if (clk_en && scan_read) begin
      ram_read = 1'b1;
      ram_read_address = AddrWidth'({scan_tile, scan_word});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_lane <= '0;
    else if (clk_en) read_lane <= list_read ? list_read_index[1:0] : scan_pointer[4:3];
  end

  logic [143:0] park_data;
  for (genvar bank = 0; bank < 4; bank++) begin : g_park
    assign park_data[bank*36 +: 36] = {array_out[bank][31:16], 4'd0, array_out[bank][15:0]};
  end

  always_comb begin
    ram_write = 1'b0;
    ram_write_address = '0;
    ram_write_data = staging;
    if (array_shift && swap_old_valid) begin
      ram_write = 1'b1;
      ram_write_address = AddrWidth'({swap_old_tile, swap_shifted[2:0]});
      ram_write_data = park_data;
    end else if (clk_en && store_valid && !store_overflow) begin
      ram_write = 1'b1;
      ram_write_address = AddrWidth'(ListBase) + (write_buffer ? AddrWidth'(ListWords) : '0)
                          + AddrWidth'(store_index);
    end
  end

`ifndef SYNTHESIS
  // the RAM cells leave a read of the word being written to the mapping
  always @(posedge clk) begin
    if (ram_write && ram_read && ram_write_address == ram_read_address)
      $error("lw_topk: list RAM word %0d read while written", ram_write_address);
  end
`endif

  // ------------------------------------------------------------------
  // list read data
  //
  // The decoded entry is registered, so a list read returns two cycles after
  // list_read_en and the RAM output, lane multiplexer and decode stay inside
  // top-k. The register loads only for a list read and holds otherwise.

  logic        list_data;
  logic [6:0]  list_code;
  logic [4:0]  list_band;
  logic [2:0]  list_column_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) list_data <= 1'b0;
    else if (clk_en) list_data <= list_read;
  end

  assign list_code = list_entry[19:13];

  // The code is split through a constant table, which synthesis maps to a
  // shallow ROM. A loop of compares gave a nine-LUT chain in lw_core.
  logic [7:0] code_split [128];
  for (genvar code = 0; code < 128; code++) begin : g_code
    assign code_split[code] = code < 125 ? {5'(code / 5), 3'(code % 5)} : 8'd0;
  end
  assign {list_band, list_column_block} = code_split[list_code];

  always_ff @(posedge clk) begin
    if (clk_en && list_data) begin
      list_x <= {list_column_block, list_entry[7:0]};
      list_y <= {list_band, list_entry[12:8]};
      list_key <= list_entry[35:20];
    end
  end

endmodule

`default_nettype wire
