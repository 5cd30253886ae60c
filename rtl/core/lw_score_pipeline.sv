// Harris score and 3x3 non-maximum suppression for one camera
//
// Pixels stream in raster order through three line buffers (pixels, gradient
// products and score keys), and every stage advances only on a cycle that takes
// a pixel, so bubbles and output stalls never change a result. Each stage that
// needs a raster position keeps its own counter, which frame_start sets behind
// the input by the stage's delay, so data left over from the previous frame
// falls on negative rows and nothing is flushed. Candidates leave through a
// two-entry queue, and pixel_ready drops while it is full.
module lw_score_pipeline
  import lw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clk_en,

  input  logic                     frame_start,
  input  logic [XWidth-1:0]        width,
  input  logic [YWidth-1:0]        height,
  input  logic [MinScoreWidth-1:0] min_score,

  input  logic                     pixel_valid,
  input  logic [7:0]               pixel,
  output logic                     pixel_ready,

  output logic                     cand_valid,
  output logic [XWidth-1:0]        cand_x,
  output logic [YWidth-1:0]        cand_y,
  output logic [KeyWidth-1:0]      cand_key,
  input  logic                     cand_ready,

  output logic                     frame_done,
  output logic                     busy
);

  localparam int RowWidth = YWidth + 1;
  localparam int AddressWidth = $clog2(MaxWidth);
  localparam int ProductWidth = 31;
  localparam int KeyLineWidth = 2 * KeyWidth + 1;

  typedef logic [XWidth-1:0] column_t;
  typedef logic signed [RowWidth-1:0] row_t;

  // frame geometry, latched at frame_start
  column_t                  last_column;
  logic [YWidth-1:0]        last_row;
  column_t                  region_last_column;
  logic [YWidth-1:0]        region_last_row;
  logic [MinScoreWidth-1:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      last_row <= '0;
      region_last_column <= '0;
      region_last_row <= '0;
      threshold <= MinScoreWidth'(1);
    end else if (clk_en && frame_start) begin
      last_column <= width - 1'b1;
      last_row <= height - 1'b1;
      region_last_column <= width - XWidth'(CandidateMargin + 1);
      region_last_row <= height - YWidth'(CandidateMargin + 1);
      threshold <= (min_score == '0) ? MinScoreWidth'(1) : min_score;
    end
  end

  function automatic column_t next_column(column_t column, column_t last);
    return (column == last) ? '0 : column + 1'b1;
  endfunction

  function automatic row_t next_row(row_t row, column_t column, column_t last);
    return (column == last) ? row + 1'b1 : row;
  endfunction

  // A stage that is d registers and r lines behind the input restarts at
  // column W - (d + 1) of row -(r + 1).
  function automatic column_t start_column(logic [XWidth-1:0] frame_width, int delay);
    return frame_width - XWidth'(delay + 1);
  endfunction

  // input handshake
  logic frame_active;
  logic first_pixel;
  logic done_pending;
  logic [1:0] queue_count;
  logic step;

  // The first pixel of a frame waits for the previous frame_done, so that no
  // candidate of the new frame can overtake it in the queue.
  assign pixel_ready = frame_active && !queue_count[1] && !(done_pending && first_pixel);
  assign step = clk_en && pixel_valid && pixel_ready;

  // input position
  column_t           input_column;
  logic [YWidth-1:0] input_row;
  logic              input_last;

  assign input_last = (input_column == last_column) && (input_row == last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      first_pixel <= 1'b0;
      input_column <= '0;
      input_row <= '0;
    end else if (clk_en) begin
      if (frame_start) begin
        frame_active <= 1'b1;
        first_pixel <= 1'b1;
        input_column <= '0;
        input_row <= '0;
      end else if (step) begin
        first_pixel <= 1'b0;
        if (input_last) frame_active <= 1'b0;
        input_column <= next_column(input_column, last_column);
        if (input_column == last_column) input_row <= input_row + 1'b1;
      end
    end
  end

  // pixel line buffer
  logic [7:0]  pixel_held;
  column_t     pixel_column;
  logic [15:0] pixel_lines;

  always_ff @(posedge clk) begin
    if (step) pixel_held <= pixel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) pixel_column <= '0;
    else if (clk_en) begin
      if (frame_start) pixel_column <= start_column(width, 0);
      else if (step) pixel_column <= input_column;
    end
  end

  // each word holds rows y-1 (upper byte) and y-2 of one column
  lw_ram_1r1w #(
    .WIDTH (16),
    .DEPTH (MaxWidth)
  ) pixel_buffer (
    .clk        (clk),
    .write_en   (step),
    .write_addr (AddressWidth'(pixel_column)),
    .write_data ({pixel_held, pixel_lines[15:8]}),
    .read_en    (step),
    .read_addr  (AddressWidth'(input_column)),
    .read_data  (pixel_lines)
  );

  // 3x3 pixel window, each column {row y-2, row y-1, row y} from the top
  logic [23:0] window_right;
  logic [23:0] window_center;
  logic [23:0] window_left;

  always_ff @(posedge clk) begin
    if (step) begin
      window_right <= {pixel_lines[7:0], pixel_lines[15:8], pixel_held};
      window_center <= window_right;
      window_left <= window_center;
    end
  end

  // gradient position (center of the pixel window)
  column_t gradient_column;
  row_t    gradient_row;
  logic    gradient_border;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_column <= '0;
      gradient_row <= '0;
    end else if (clk_en) begin
      if (frame_start) begin
        gradient_column <= start_column(width, 2);
        gradient_row <= -row_t'(2);
      end else if (step) begin
        gradient_column <= next_column(gradient_column, last_column);
        gradient_row <= next_row(gradient_row, gradient_column, last_column);
      end
    end
  end

  assign gradient_border = (gradient_column == '0) || (gradient_column == last_column)
                        || (gradient_row == '0) || (gradient_row == row_t'(last_row));

  // Sobel gradients
  function automatic logic signed [10:0] smooth(logic [7:0] first, logic [7:0] middle, logic [7:0] last);
    return $signed(11'(first) + {2'b0, middle, 1'b0} + 11'(last));
  endfunction

  logic signed [10:0] gradient_x;
  logic signed [10:0] gradient_y;

  assign gradient_x = smooth(window_right[23:16], window_right[15:8], window_right[7:0])
                    - smooth(window_left[23:16], window_left[15:8], window_left[7:0]);
  assign gradient_y = smooth(window_left[7:0], window_center[7:0], window_right[7:0])
                    - smooth(window_left[23:16], window_center[23:16], window_right[23:16]);

  // scaled gradients, zero on the frame border
  logic signed [8:0] scaled_x;
  logic signed [8:0] scaled_y;
  column_t           scaled_column;

  always_ff @(posedge clk) begin
    if (step) begin
      scaled_x <= gradient_border ? '0 : gradient_x[10:2];
      scaled_y <= gradient_border ? '0 : gradient_y[10:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scaled_column <= '0;
    else if (clk_en) begin
      if (frame_start) scaled_column <= start_column(width, 3);
      else if (step) scaled_column <= gradient_column;
    end
  end

  // gradient products
  logic signed [17:0] square_x;
  logic signed [17:0] square_y;
  logic signed [17:0] cross_xy;

  assign square_x = 18'(scaled_x) * 18'(scaled_x);
  assign square_y = 18'(scaled_y) * 18'(scaled_y);
  assign cross_xy = 18'(scaled_x) * 18'(scaled_y);

  logic [9:0]                product_xx;
  logic [9:0]                product_yy;
  logic signed [10:0]        product_xy;
  column_t                   product_column;
  logic [2*ProductWidth-1:0] product_lines;

  always_ff @(posedge clk) begin
    if (step) begin
      product_xx <= square_x[15:6];
      product_yy <= square_y[15:6];
      product_xy <= cross_xy[16:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) product_column <= '0;
    else if (clk_en) begin
      if (frame_start) product_column <= start_column(width, 4);
      else if (step) product_column <= scaled_column;
    end
  end

  // each word holds the products of rows y-1 (upper half) and y-2 of one column
  lw_ram_1r1w #(
    .WIDTH (2 * ProductWidth),
    .DEPTH (MaxWidth)
  ) product_buffer (
    .clk        (clk),
    .write_en   (step),
    .write_addr (AddressWidth'(product_column)),
    .write_data ({product_xx, product_yy, product_xy, product_lines[2*ProductWidth-1 -: ProductWidth]}),
    .read_en    (step),
    .read_addr  (AddressWidth'(scaled_column)),
    .read_data  (product_lines)
  );

  // vertical sums over rows y-2 .. y
  logic [11:0]        vertical_xx [3];
  logic [11:0]        vertical_yy [3];
  logic signed [12:0] vertical_xy [3];

  always_ff @(posedge clk) begin
    if (step) begin
      vertical_xx[0] <= 12'(product_xx) + 12'(product_lines[61:52]) + 12'(product_lines[30:21]);
      vertical_yy[0] <= 12'(product_yy) + 12'(product_lines[51:42]) + 12'(product_lines[20:11]);
      vertical_xy[0] <= 13'(product_xy) + 13'($signed(product_lines[41:31])) + 13'($signed(product_lines[10:0]));
      for (int index = 1; index < 3; index++) begin
        vertical_xx[index] <= vertical_xx[index-1];
        vertical_yy[index] <= vertical_yy[index-1];
        vertical_xy[index] <= vertical_xy[index-1];
      end
    end
  end

  // window sums
  logic [13:0]        sum_xx;
  logic [13:0]        sum_yy;
  logic signed [14:0] sum_xy;

  always_ff @(posedge clk) begin
    if (step) begin
      sum_xx <= 14'(vertical_xx[0]) + 14'(vertical_xx[1]) + 14'(vertical_xx[2]);
      sum_yy <= 14'(vertical_yy[0]) + 14'(vertical_yy[1]) + 14'(vertical_yy[2]);
      sum_xy <= 15'(vertical_xy[0]) + 15'(vertical_xy[1]) + 15'(vertical_xy[2]);
    end
  end

  // Harris score, k = 1/16
  logic signed [17:0] sum_xx_operand;
  logic signed [17:0] sum_yy_operand;
  logic signed [17:0] sum_xy_operand;
  logic signed [35:0] diagonal_product;
  logic signed [35:0] cross_product;

  assign sum_xx_operand = 18'(sum_xx);
  assign sum_yy_operand = 18'(sum_yy);
  assign sum_xy_operand = 18'(sum_xy);
  assign diagonal_product = 36'(sum_xx_operand) * 36'(sum_yy_operand);
  assign cross_product = 36'(sum_xy_operand) * 36'(sum_xy_operand);

  logic signed [ScoreWidth-1:0] diagonal;
  logic signed [ScoreWidth-1:0] off_diagonal;
  logic [14:0]        trace;

  always_ff @(posedge clk) begin
    if (step) begin
      diagonal <= diagonal_product[ScoreWidth-1:0];
      off_diagonal <= cross_product[ScoreWidth-1:0];
      trace <= 15'(sum_xx) + 15'(sum_yy);
    end
  end

  logic signed [17:0] trace_operand;
  logic signed [35:0] trace_product;

  assign trace_operand = 18'(trace);
  assign trace_product = 36'(trace_operand) * 36'(trace_operand);

  logic signed [ScoreWidth-1:0] determinant;
  logic [28:0]        trace_square;

  always_ff @(posedge clk) begin
    if (step) begin
      determinant <= diagonal - off_diagonal;
      trace_square <= trace_product[28:0];
    end
  end

  logic signed [ScoreWidth-1:0] score;

  always_ff @(posedge clk) begin
    if (step) score <= determinant - $signed({3'b0, trace_square[28:4]});
  end

  // score key, first half: threshold and bit length
  logic [4:0] score_length;

  always_comb begin
    score_length = 5'd12;
    for (int bit_index = 12; bit_index < 27; bit_index++) begin
      if (score[bit_index]) score_length = 5'(bit_index + 1);
    end
  end

  logic [26:0] magnitude;
  logic [4:0]  magnitude_length;
  logic        magnitude_positive;
  logic        magnitude_passes;

  always_ff @(posedge clk) begin
    if (step) begin
      magnitude <= score[26:0];
      magnitude_length <= score_length;
      magnitude_positive <= !score[27] && (score != '0);
      magnitude_passes <= !score[27] && (score[26:0] >= threshold);
    end
  end

  // score key, second half: 12-bit mantissa above 4095
  logic [3:0]          key_shift;
  logic [26:0]         key_mantissa;
  logic [KeyWidth-1:0] key_value;

  assign key_shift = 4'(magnitude_length - 5'd12);
  assign key_mantissa = magnitude >> key_shift;

  assign key_value = !magnitude_positive ? '0
                   : (magnitude_length == 5'd12) ? KeyWidth'(magnitude[11:0])
                   : {magnitude_length - 5'd11, key_mantissa[10:0]};

  logic [KeyWidth-1:0] key;
  logic                key_passes;
  column_t             key_column;
  column_t             key_write_column;
  logic [KeyLineWidth-1:0] key_lines;

  always_ff @(posedge clk) begin
    if (step) begin
      key <= key_value;
      key_passes <= magnitude_passes;
    end
  end

  // key_column is the position of the magnitude stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_column <= '0;
      key_write_column <= '0;
    end else if (clk_en) begin
      if (frame_start) begin
        key_column <= start_column(width, 11);
        key_write_column <= start_column(width, 12);
      end else if (step) begin
        key_column <= next_column(key_column, last_column);
        key_write_column <= key_column;
      end
    end
  end

  // each word holds the key and threshold flag of row y-1 and the key of row y-2
  lw_ram_1r1w #(
    .WIDTH (KeyLineWidth),
    .DEPTH (MaxWidth)
  ) key_buffer (
    .clk        (clk),
    .write_en   (step),
    .write_addr (AddressWidth'(key_write_column)),
    .write_data ({key, key_passes, key_lines[KeyLineWidth-1 -: KeyWidth]}),
    .read_en    (step),
    .read_addr  (AddressWidth'(key_column)),
    .read_data  (key_lines)
  );

  // 3x3 key window, each column {row y-2, row y-1, row y} from the top
  logic [3*KeyWidth-1:0] keys_right;
  logic [3*KeyWidth-1:0] keys_center;
  logic [3*KeyWidth-1:0] keys_left;
  logic                  passes_right;
  logic                  passes_center;

  always_ff @(posedge clk) begin
    if (step) begin
      keys_right <= {key_lines[KeyWidth-1:0], key_lines[KeyLineWidth-1 -: KeyWidth], key};
      keys_center <= keys_right;
      keys_left <= keys_center;
      passes_right <= key_lines[KeyWidth];
      passes_center <= passes_right;
    end
  end

  // suppression compares
  logic [KeyWidth-1:0] center_key;

  assign center_key = keys_center[KeyWidth +: KeyWidth];

  logic [KeyWidth-1:0] suppression_key;
  logic [7:0]          suppression_lower;
  logic                suppression_passes;

  // Neighbours before the center in raster order must be strictly lower, and
  // later ones may be equal, so the first of equal keys wins.
  always_ff @(posedge clk) begin
    if (step) begin
      suppression_key <= center_key;
      suppression_passes <= passes_center;
      suppression_lower <= {
        keys_left[2*KeyWidth +: KeyWidth] < center_key,
        keys_center[2*KeyWidth +: KeyWidth] < center_key,
        keys_right[2*KeyWidth +: KeyWidth] < center_key,
        keys_left[KeyWidth +: KeyWidth] < center_key,
        keys_right[KeyWidth +: KeyWidth] <= center_key,
        keys_left[0 +: KeyWidth] <= center_key,
        keys_center[0 +: KeyWidth] <= center_key,
        keys_right[0 +: KeyWidth] <= center_key
      };
    end
  end

  // suppression position
  column_t suppression_column;
  row_t    suppression_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suppression_column <= '0;
      suppression_row <= '0;
    end else if (clk_en) begin
      if (frame_start) begin
        suppression_column <= start_column(width, 15);
        suppression_row <= -row_t'(4);
      end else if (step) begin
        suppression_column <= next_column(suppression_column, last_column);
        suppression_row <= next_row(suppression_row, suppression_column, last_column);
      end
    end
  end

  logic in_region;
  logic region_last;
  logic candidate;

  assign in_region = (suppression_column >= column_t'(CandidateMargin))
                  && (suppression_column <= region_last_column)
                  && (suppression_row >= row_t'(CandidateMargin))
                  && (suppression_row <= row_t'(region_last_row));
  assign region_last = (suppression_column == region_last_column)
                    && (suppression_row == row_t'(region_last_row));
  assign candidate = step && in_region && suppression_passes && (&suppression_lower);

  // candidate queue, head drives the outputs
  logic [XWidth+YWidth+KeyWidth-1:0] queue_head;
  logic [XWidth+YWidth+KeyWidth-1:0] queue_tail;
  logic [XWidth+YWidth+KeyWidth-1:0] queue_entry;
  logic                              pop;

  assign queue_entry = {suppression_column, suppression_row[YWidth-1:0], suppression_key};
  assign pop = clk_en && cand_valid && cand_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) queue_count <= '0;
    else if (clk_en) begin
      if (candidate && !pop) queue_count <= queue_count + 1'b1;
      else if (pop && !candidate) queue_count <= queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate && (queue_count == 2'd0 || (pop && queue_count == 2'd1))) queue_head <= queue_entry;
    else if (pop) queue_head <= queue_tail;
    if (candidate && !(queue_count == 2'd0 || (pop && queue_count == 2'd1))) queue_tail <= queue_entry;
  end

  assign cand_valid = (queue_count != 2'd0);
  assign {cand_x, cand_y, cand_key} = queue_head;

  // frame_done after the last candidate has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      frame_done <= 1'b0;
    end else if (clk_en) begin
      frame_done <= done_pending && (queue_count == 2'd0);
      if (step && region_last) done_pending <= 1'b1;
      else if (queue_count == 2'd0) done_pending <= 1'b0;
    end
  end

  // Keep busy through the frame_done cycle, so that a clock gate closing on
  // busy cannot freeze the pulse high.
  assign busy = frame_active || done_pending || cand_valid || frame_done;

endmodule
