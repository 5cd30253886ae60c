// Row and column reduction of the dot-product stream
//
// The array shifts out one dot product per cycle, lane 0 first, with the A
// index and block of its row. We turn each into a distance and keep, per A,
// the best and second-best distance and the best B index in the row RAM
// across blocks. Per B, the column RAM keeps the lowest A with the smallest
// distance. Both RAMs are read back by the match filter after the last row.
module lw_row_reducer
  import lw_pkg::*;
#(
  parameter int K = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_en,

  input  logic [IndexWidth-1:0]     count_b,
  input  logic                      single_a,

  input  logic                      stream_valid,
  input  logic [5:0]                stream_lane,
  input  logic [DotWidth-1:0]       stream_dot,
  input  logic                      stream_zero_b,
  input  logic [IndexWidth-1:0]     stream_a,
  input  logic [IndexWidth-7:0]     stream_block,
  input  logic                      stream_zero_a,
  input  logic                      stream_final,
  output logic                      rows_done,

  input  logic                      row_read_en,
  input  logic [IndexWidth-1:0]     row_read_a,
  output logic                      row_read_zero,
  output logic [DistanceWidth-1:0]  row_read_d1,
  output logic [DistanceWidth-1:0]  row_read_d2,
  output logic [IndexWidth-1:0]     row_read_b1,

  input  logic                      col_read_en,
  input  logic [IndexWidth-1:0]     col_read_b,
  output logic [IndexWidth-1:0]     col_read_a1
);

  localparam int Depth = ((K + Lanes - 1) / Lanes) * Lanes;
  localparam int AddrWidth = $clog2(Depth);
  localparam int RowWidth = 1 + IndexWidth + 2 * DistanceWidth;
  localparam int ColWidth = IndexWidth + DistanceWidth;
  localparam logic [DistanceWidth-1:0] Max = DistanceWidth'(DistanceMax);
  localparam logic signed [DotWidth+1:0] Offset = (DotWidth + 2)'(32258);

  logic [IndexWidth-1:0] stream_b;
  assign stream_b = {stream_block, stream_lane};

  // RAM read ports, shared with the match filter after the last row
  logic                 row_ram_read_en, col_ram_read_en;
  logic [AddrWidth-1:0] row_ram_read_addr, col_ram_read_addr;
  logic [RowWidth-1:0]  row_ram_read_data;
  logic [ColWidth-1:0]  col_ram_read_data;
  logic                 row_write_en, col_write_en;
  logic [AddrWidth-1:0] row_write_addr, col_write_addr;
  logic [RowWidth-1:0]  row_write_data;
  logic [ColWidth-1:0]  col_write_data;

  assign row_ram_read_en = clk_en && (row_read_en || (stream_valid && stream_lane == 6'd0));
  assign row_ram_read_addr = row_read_en ? AddrWidth'(row_read_a) : AddrWidth'(stream_a);
  assign col_ram_read_en = clk_en && (col_read_en || stream_valid);
  assign col_ram_read_addr = col_read_en ? AddrWidth'(col_read_b) : AddrWidth'(stream_b);

  lw_ram_1r1w #(
    .WIDTH(RowWidth),
    .DEPTH(Depth)
  ) row_ram (
    .clk       (clk),
    .write_en  (clk_en && row_write_en),
    .write_addr(row_write_addr),
    .write_data(row_write_data),
    .read_en   (row_ram_read_en),
    .read_addr (row_ram_read_addr),
    .read_data (row_ram_read_data)
  );

  lw_ram_1r1w #(
    .WIDTH(ColWidth),
    .DEPTH(Depth)
  ) col_ram (
    .clk       (clk),
    .write_en  (clk_en && col_write_en),
    .write_addr(col_write_addr),
    .write_data(col_write_data),
    .read_en   (col_ram_read_en),
    .read_addr (col_ram_read_addr),
    .read_data (col_ram_read_data)
  );

  assign {row_read_zero, row_read_b1, row_read_d2, row_read_d1} = row_ram_read_data;
  assign col_read_a1 = col_ram_read_data[ColWidth-1 -: IndexWidth];

  // distance stage
  logic signed [DotWidth+1:0] difference;
  assign difference = Offset - (DotWidth + 2)'(signed'({stream_dot, 1'b0}));

  logic                     distance_valid, distance_first, distance_last, distance_b_valid;
  logic [DistanceWidth-1:0] distance;
  logic [IndexWidth-1:0]    distance_a, distance_b;
  logic                     distance_zero_a, distance_final, distance_first_block, distance_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) distance_valid <= 1'b0;
    else if (clk_en) distance_valid <= stream_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      distance <= difference[DotWidth+1] ? '0 : difference[DistanceWidth-1:0];
      distance_b_valid <= !stream_zero_b && (stream_b < count_b);
      distance_first <= (stream_lane == 6'd0);
      distance_last <= (stream_lane == 6'd63);
      distance_a <= stream_a;
      distance_b <= stream_b;
      distance_zero_a <= stream_zero_a;
      distance_final <= stream_final;
      distance_first_block <= (stream_block == '0);
      distance_first_row <= (stream_a == '0);
    end
  end

  // row best and second best
  logic [DistanceWidth-1:0] best, second;
  logic [IndexWidth-1:0]    best_index;
  logic [DistanceWidth-1:0] start_best, start_second, current_best, current_second;
  logic [IndexWidth-1:0]    start_index, current_index;
  logic [DistanceWidth-1:0] next_best, next_second;
  logic [IndexWidth-1:0]    next_index;
  logic                     below_best, below_second;

  // With a single A row the next block reads the row back in the cycle it is
  // written, so the registers are used instead of the RAM.
  always_comb begin
    if (distance_first_block) begin
      start_best = Max;
      start_second = Max;
      start_index = '0;
    end else if (single_a) begin
      start_best = best;
      start_second = second;
      start_index = best_index;
    end else begin
      start_best = row_read_d1;
      start_second = row_read_d2;
      start_index = row_read_b1;
    end

    current_best = distance_first ? start_best : best;
    current_second = distance_first ? start_second : second;
    current_index = distance_first ? start_index : best_index;

    below_best = distance_b_valid && (distance < current_best);
    below_second = distance_b_valid && (distance < current_second);
    next_best = below_best ? distance : current_best;
    next_index = below_best ? distance_b : current_index;
    next_second = below_best ? current_best : (below_second ? distance : current_second);
  end

  always_ff @(posedge clk) begin
    if (clk_en && distance_valid) begin
      best <= next_best;
      second <= next_second;
      best_index <= next_index;
    end
  end

  assign row_write_en = distance_valid && distance_last;
  assign row_write_addr = AddrWidth'(distance_a);
  assign row_write_data = {distance_zero_a, next_index, next_second, next_best};

  // column best, lowest A on a tie
  logic column_seen;
  logic seen_in_block;
  logic [DistanceWidth-1:0] column_best;

  assign seen_in_block = column_seen && !distance_first_row;
  assign column_best = col_ram_read_data[DistanceWidth-1:0];
  assign col_write_en = distance_valid && !distance_zero_a && (!seen_in_block || distance < column_best);
  assign col_write_addr = AddrWidth'(distance_b);
  assign col_write_data = {distance_a, distance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) column_seen <= 1'b0;
    else if (clk_en && distance_valid && distance_last) column_seen <= seen_in_block || !distance_zero_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rows_done <= 1'b0;
    else if (clk_en) rows_done <= distance_valid && distance_last && distance_final;
  end

endmodule
