// Descriptor sampler and normalizer, one per camera.
// For every keypoint of the held list we request its 32x32 patch and fold the
// incoming words straight into 4x4 cell sums, which land in one of two cell-sum
// buffers, so the next patch streams in while the previous one is normalized.
// Normalization makes two passes over the 64 sums: the first forms u_c and N2,
// then a bit-serial square root and divide give n and r, and the second pass
// scales u_c by r and writes one descriptor byte per transfer.
module lw_descriptor_sampler
  import lw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clk_en,

  // keypoint list
  input  logic                  list_valid,
  input  logic [IndexWidth-1:0] list_count,
  output logic                  list_read_en,
  output logic [IndexWidth-1:0] list_read_index,
  input  logic [XWidth-1:0]     list_x,
  input  logic [YWidth-1:0]     list_y,
  input  logic [KeyWidth-1:0]   list_key,
  output logic                  list_release,

  // descriptor set allocation
  output logic                  set_request,
  input  logic                  set_grant,
  output logic                  busy,

  // patch port
  output logic                  patch_req_valid,
  output logic [XWidth-1:0]     patch_req_x0,
  output logic [YWidth-1:0]     patch_req_y0,
  input  logic                  patch_req_ready,
  input  logic                  patch_data_valid,
  input  logic [31:0]           patch_data,
  output logic                  patch_data_ready,

  // descriptor store write port
  output logic                  desc_write_valid,
  output logic [IndexWidth-1:0] desc_write_index,
  output logic [5:0]            desc_write_element,
  output logic [7:0]            desc_write_byte,
  output logic                  desc_write_zero,
  input  logic                  desc_write_ready,
  output logic                  desc_write_pending,
  output logic                  desc_done,
  output logic [IndexWidth-1:0] desc_count
);

  localparam logic [1:0] RunIdle = 2'd0;
  localparam logic [1:0] RunBusy = 2'd1;
  localparam logic [1:0] RunDone = 2'd2;

  localparam logic [2:0] FetchIdle = 3'd0;
  localparam logic [2:0] FetchList = 3'd1;
  localparam logic [2:0] FetchOrigin = 3'd2;
  localparam logic [2:0] FetchRequest = 3'd3;
  localparam logic [2:0] FetchData = 3'd4;

  localparam logic [2:0] MathIdle = 3'd0;
  localparam logic [2:0] MathSum = 3'd1;
  localparam logic [2:0] MathSumDrain = 3'd2;
  localparam logic [2:0] MathRoot = 3'd3;
  localparam logic [2:0] MathDivide = 3'd4;
  localparam logic [2:0] MathScale = 3'd5;
  localparam logic [2:0] MathScaleDrain = 3'd6;

  // run control and set handshake
  logic [1:0]            run_state;
  logic                  math_last_done;

  assign busy = (run_state != RunIdle);
  assign desc_done = (run_state == RunDone);
  assign list_release = (run_state == RunDone);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_state <= RunIdle;
      set_request <= 1'b0;
      desc_count <= '0;
    end else if (clk_en) begin
      set_request <= (run_state == RunIdle) && list_valid && !(set_request && set_grant);

      case (run_state)
        RunIdle:
          if (set_request && set_grant) begin
            desc_count <= list_count;
            run_state <= (list_count == '0) ? RunDone : RunBusy;
          end
        RunBusy:
          if (math_last_done) run_state <= RunDone;
        default:
          run_state <= RunIdle;
      endcase
    end
  end

  wire run_start = clk_en && set_request && set_grant;

  // cell-sum buffers
  logic [1:0]            buffer_full;
  logic [17:0]           buffer_total [2];
  logic                  fill_buffer;
  logic                  math_buffer;
  logic                  cell_write_en;
  logic [6:0]            cell_write_addr;
  logic [11:0]           cell_write_data;
  logic                  cell_read_en;
  logic [6:0]            cell_read_addr;
  logic [11:0]           cell_read_data;

  lw_ram_1r1w #(.WIDTH(12), .DEPTH(128)) cell_ram (
    .clk        (clk),
    .write_en   (cell_write_en),
    .write_addr (cell_write_addr),
    .write_data (cell_write_data),
    .read_en    (cell_read_en),
    .read_addr  (cell_read_addr),
    .read_data  (cell_read_data)
  );

  // fetch sequencer
  logic [2:0]            fetch_state;
  logic [IndexWidth-1:0] fetch_index;
  logic [1:0]            fetch_offset;
  logic [3:0]            fetch_word;
  logic [4:0]            fetch_line;

  wire fetch_start = (run_state == RunBusy) && (fetch_state == FetchIdle) &&
                     (fetch_index != desc_count) && !buffer_full[fill_buffer];
  wire [3:0] last_word = (fetch_offset == 2'd0) ? 4'd7 : 4'd8;
  wire word_accept = clk_en && patch_data_valid && patch_data_ready;

  assign list_read_en = fetch_start;
  assign list_read_index = fetch_index;
  assign patch_req_valid = (fetch_state == FetchRequest);
  assign patch_data_ready = (fetch_state == FetchData);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FetchIdle;
      fetch_index <= '0;
      fetch_offset <= '0;
      fetch_word <= '0;
      fetch_line <= '0;
      fill_buffer <= 1'b0;
      patch_req_x0 <= '0;
      patch_req_y0 <= '0;
    end else if (clk_en) begin
      if (run_start) begin
        fetch_index <= '0;
        fill_buffer <= 1'b0;
      end

      case (fetch_state)
        FetchIdle:
          if (fetch_start) fetch_state <= FetchList;
        // the list entry arrives two cycles after the read
        FetchList:
          fetch_state <= FetchOrigin;
        FetchOrigin: begin
          patch_req_x0 <= list_x - XWidth'(CandidateMargin);
          patch_req_y0 <= list_y - YWidth'(CandidateMargin);
          fetch_offset <= list_x[1:0];
          fetch_state <= FetchRequest;
        end
        FetchRequest:
          if (patch_req_ready) begin
            fetch_word <= '0;
            fetch_line <= '0;
            fetch_state <= FetchData;
          end
        default:
          if (patch_data_valid) begin
            if (fetch_word != last_word) begin
              fetch_word <= fetch_word + 4'd1;
            end else begin
              fetch_word <= '0;
              fetch_line <= fetch_line + 5'd1;
              if (fetch_line == 5'd31) begin
                fetch_index <= fetch_index + 1'b1;
                fill_buffer <= !fill_buffer;
                fetch_state <= FetchIdle;
              end
            end
          end
      endcase
    end
  end

  // word split at the cell boundary
  // Bytes at or above the patch offset belong to cell fetch_word and the rest
  // to cell fetch_word - 1. The lower part of word 0 and the upper part of
  // word 8 lie outside the patch and are dropped.
  logic [9:0] upper_sum;
  logic [9:0] lower_sum;

  always_comb begin
    upper_sum = '0;
    lower_sum = '0;
    for (int b = 0; b < 4; b++) begin
      if (2'(b) >= fetch_offset) upper_sum = upper_sum + 10'(patch_data[8*b +: 8]);
      else lower_sum = lower_sum + 10'(patch_data[8*b +: 8]);
    end
    if (fetch_word == 4'd8) upper_sum = '0;
    if (fetch_word == 4'd0) lower_sum = '0;
  end

  // stage A: split sums
  logic       split_valid;
  logic [9:0] split_upper;
  logic [9:0] split_lower;
  logic [3:0] split_word;
  logic [2:0] split_row;
  logic       split_row_first;
  logic       split_row_last;
  logic       split_patch_first;
  logic       split_patch_last;
  logic       split_aligned;
  logic       split_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (clk_en) begin
      split_valid <= word_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept) begin
      split_upper <= upper_sum;
      split_lower <= lower_sum;
      split_word <= fetch_word;
      split_row <= fetch_line[4:2];
      split_row_first <= (fetch_line[1:0] == 2'd0);
      split_row_last <= (fetch_line[1:0] == 2'd3);
      split_patch_first <= (fetch_line == 5'd0) && (fetch_word == 4'd0);
      split_patch_last <= (fetch_line == 5'd31) && (fetch_word == last_word);
      split_aligned <= (fetch_offset == 2'd0);
      split_buffer <= fill_buffer;
    end
  end

  // stage B: cell row accumulators
  // The upper part of word q is always the first contribution to cell q on a
  // line, so it restarts the accumulator on the first line of a cell row.
  logic [11:0] row_sum [8];
  logic [17:0] patch_total;
  logic        flush_valid;
  logic [5:0]  flush_cell;
  logic        flush_patch_last;
  logic        flush_buffer;

  wire [17:0] total_next = (split_patch_first ? 18'd0 : patch_total) +
                           18'(split_upper) + 18'(split_lower);
  wire [2:0] final_cell = split_aligned ? split_word[2:0] : split_word[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (clk_en && split_valid) begin
      for (int q = 0; q < 8; q++) begin
        if (split_word == 4'(q))
          row_sum[q] <= (split_row_first ? 12'd0 : row_sum[q]) + 12'(split_upper);
        else if (split_word == 4'(q + 1))
          row_sum[q] <= row_sum[q] + 12'(split_lower);
      end
      patch_total <= total_next;
      if (split_patch_last) buffer_total[split_buffer] <= total_next;
      flush_cell <= {split_row, final_cell};
      flush_patch_last <= split_patch_last;
      flush_buffer <= split_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else if (clk_en) begin
      flush_valid <= split_valid && split_row_last && (split_aligned || split_word != 4'd0);
    end
  end

  // stage C: finished cell to RAM
  assign cell_write_en = clk_en && flush_valid;
  assign cell_write_addr = {flush_buffer, flush_cell};
  assign cell_write_data = row_sum[flush_cell[2:0]];

  // normalization sequencer
  logic [2:0]            math_state;
  logic [IndexWidth-1:0] math_index;
  logic [5:0]            math_cell;
  logic [4:0]            math_step;
  logic [17:0]           math_total;
  logic                  issue;
  logic                  advance;
  logic                  pipe_busy;

  logic [34:0]           norm_square;
  logic [35:0]           radicand;
  logic [18:0]           root_rem;
  logic [17:0]           root;
  logic [17:0]           divide_rem;
  logic [26:0]           reciprocal;
  logic                  zero_flag;

  assign advance = clk_en && (!desc_write_valid || desc_write_ready);
  assign issue = (math_state == MathSum || math_state == MathScale);
  assign cell_read_en = advance && issue;
  assign cell_read_addr = {math_buffer, math_cell};

  // square root step, two radicand bits per cycle
  wire [20:0] root_shifted = {root_rem, radicand[35:34]};
  wire [20:0] root_trial = {1'b0, root, 2'b01};
  wire        root_fits = (root_shifted >= root_trial);

  // restoring divide of 127 * 2^20 by n
  wire [18:0] divide_shifted = {divide_rem, (math_step >= 5'd20)};
  wire        divide_fits = (divide_shifted >= {1'b0, root});

  wire        scale_drained = !pipe_busy && !desc_write_valid;

  assign math_last_done = (math_state == MathScaleDrain) && scale_drained &&
                          (math_index == desc_count - 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      math_state <= MathIdle;
      math_index <= '0;
      math_cell <= '0;
      math_step <= '0;
      math_buffer <= 1'b0;
      buffer_full <= '0;
      zero_flag <= 1'b0;
    end else if (clk_en) begin
      if (run_start) begin
        math_index <= '0;
        math_buffer <= 1'b0;
      end

      if (flush_valid && flush_patch_last) buffer_full[flush_buffer] <= 1'b1;

      case (math_state)
        MathIdle:
          if (run_state == RunBusy && buffer_full[math_buffer]) begin
            math_cell <= '0;
            math_state <= MathSum;
          end
        MathSum:
          if (advance) begin
            math_cell <= math_cell + 6'd1;
            if (math_cell == 6'd63) math_state <= MathSumDrain;
          end
        MathSumDrain:
          if (!pipe_busy) begin
            math_step <= 5'd17;
            math_state <= MathRoot;
          end
        MathRoot: begin
          math_step <= math_step - 5'd1;
          if (math_step == 5'd0) begin
            zero_flag <= !root_fits && (root == '0);
            math_step <= 5'd26;
            math_state <= (!root_fits && root == '0) ? MathScale : MathDivide;
          end
        end
        MathDivide: begin
          math_step <= math_step - 5'd1;
          if (math_step == 5'd0) math_state <= MathScale;
        end
        MathScale:
          if (advance) begin
            math_cell <= math_cell + 6'd1;
            if (math_cell == 6'd63) begin
              buffer_full[math_buffer] <= 1'b0;
              math_buffer <= !math_buffer;
              math_state <= MathScaleDrain;
            end
          end
        default:
          if (scale_drained) begin
            math_index <= math_index + 1'b1;
            math_state <= MathIdle;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      case (math_state)
        MathIdle:
          math_total <= buffer_total[math_buffer];
        MathSumDrain: begin
          radicand <= {1'b0, norm_square};
          root_rem <= '0;
          root <= '0;
          divide_rem <= '0;
          reciprocal <= '0;
        end
        MathRoot: begin
          radicand <= {radicand[33:0], 2'b00};
          root_rem <= 19'(root_fits ? root_shifted - root_trial : root_shifted);
          root <= {root[16:0], root_fits};
        end
        MathDivide: begin
          divide_rem <= 18'(divide_fits ? divide_shifted - {1'b0, root} : divide_shifted);
          reciprocal <= {reciprocal[25:0], divide_fits};
        end
        default: ;
      endcase
    end
  end

  // arithmetic pipeline, stalled as a whole by the write port
  logic               read_valid;
  logic               read_scale;
  logic [5:0]         read_cell;
  logic               centre_valid;
  logic               centre_scale;
  logic [5:0]         centre_cell;
  logic signed [14:0] centre;
  logic               product_valid;
  logic               product_scale;
  logic [5:0]         product_cell;
  logic signed [29:0] product_low;
  logic signed [28:0] product_high;
  logic               scaled_valid;
  logic [5:0]         scaled_cell;
  logic signed [42:0] scaled;

  assign pipe_busy = read_valid || centre_valid || product_valid || scaled_valid;

  // u_c = (64 S_c - T) >>> 4
  wire signed [18:0] centred_full = $signed({1'b0, cell_read_data, 6'b0}) -
                                    $signed({1'b0, math_total});

  // r is split at bit 14 so each product fits one 18x18 multiplier
  wire signed [14:0] multiplier_low = centre_scale ? $signed({1'b0, reciprocal[13:0]}) : centre;
  wire signed [13:0] multiplier_high = $signed({1'b0, reciprocal[26:14]});

  wire signed [42:0] rounded = scaled + 43'sd524288;
  wire signed [22:0] shifted = rounded[42:20];
  logic signed [7:0] clamped;

  always_comb begin
    if (shifted > 23'sd127) clamped = 8'sd127;
    else if (shifted < -23'sd127) clamped = -8'sd127;
    else clamped = shifted[7:0];
  end

  // N2 accumulation
  always_ff @(posedge clk) begin
    if (clk_en && math_state == MathIdle) norm_square <= '0;
    else if (advance && product_valid && !product_scale)
      norm_square <= norm_square + 35'(product_low[28:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      centre_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      desc_write_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= issue;
      centre_valid <= read_valid;
      product_valid <= centre_valid;
      scaled_valid <= product_valid && product_scale;
      desc_write_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_scale <= (math_state == MathScale);
      read_cell <= math_cell;

      centre_scale <= read_scale;
      centre_cell <= read_cell;
      centre <= centred_full[18:4];

      product_scale <= centre_scale;
      product_cell <= centre_cell;
      product_low <= centre * multiplier_low;
      product_high <= centre * multiplier_high;

      scaled_cell <= product_cell;
      scaled <= (43'(product_high) <<< 14) + 43'(product_low);

      desc_write_element <= scaled_cell;
      desc_write_byte <= clamped;
    end
  end

  // the next step moves a byte into the write register
  assign desc_write_pending = scaled_valid;
  assign desc_write_index = math_index;
  assign desc_write_zero = zero_flag;

endmodule
