// Similarity array: 64 multiply-accumulate lanes, reduction and match filter
//
// For each block of 64 B descriptors and each A descriptor we step through
// the 64 elements, one per cycle. Lane p multiplies element k of B descriptor
// 64·block + p (store port B) by element k of the A descriptor, which the
// store broadcasts through a pipelined select and fan-out. After the 64th
// element the dot products are loaded into a shift chain that feeds the row
// reducer one lane per cycle while the next row accumulates.
module lw_similarity_array
  import lw_pkg::*;
#(
  parameter int K = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_en,

  input  logic                      pair_start,
  input  logic [1:0]                set_a,
  input  logic [IndexWidth-1:0]     count_a,
  input  logic [1:0]                set_b,
  input  logic [IndexWidth-1:0]     count_b,
  input  logic [7:0]                ratio_q8,
  output logic                      pair_busy,
  output logic                      pair_done,

  output logic                      match_valid,
  output logic [IndexWidth-1:0]     match_a,
  output logic [IndexWidth-1:0]     match_b,
  output logic [DistanceWidth-1:0]  match_d1,
  output logic [DistanceWidth-1:0]  match_d2,
  output logic                      match_last,
  input  logic                      match_ready,

  output logic                      broadcast_read_en,
  output logic [1:0]                broadcast_set,
  output logic [IndexWidth-1:0]     broadcast_index,
  output logic [5:0]                broadcast_element,
  input  logic [8:0]                broadcast_data,

  output logic                      lane_read_en,
  output logic [1:0]                lane_set,
  output logic [IndexWidth-7:0]     lane_block,
  output logic [5:0]                lane_element,
  input  logic [Lanes*9-1:0]        lane_data
);

  localparam int BlockWidth = IndexWidth - 6;
  localparam int Groups = Lanes / 8;
  localparam int Stages = 8;

  // pairing registers
  logic [1:0]            config_set_a, config_set_b;
  logic [IndexWidth-1:0] config_count_a, config_count_b;
  logic [7:0]            config_ratio;
  logic [IndexWidth-1:0] last_a;
  logic [BlockWidth-1:0] last_block;
  logic                  single_a;
  logic                  empty_done;
  logic                  rows_done, filter_done;

  assign pair_done = empty_done || filter_done;

  always_ff @(posedge clk) begin
    if (clk_en && pair_start && !pair_busy) begin
      config_set_a <= set_a;
      config_set_b <= set_b;
      config_count_a <= count_a;
      config_count_b <= count_b;
      config_ratio <= ratio_q8;
      last_a <= count_a - 1'b1;
      last_block <= BlockWidth'((count_b - 1'b1) >> 6);
      single_a <= (count_a == IndexWidth'(1));
    end
  end

  // element sequencer: block, then A, then element
  logic                  issuing;
  logic [5:0]            issue_element;
  logic [IndexWidth-1:0] issue_a;
  logic [BlockWidth-1:0] issue_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_busy <= 1'b0;
      empty_done <= 1'b0;
      issuing <= 1'b0;
      issue_element <= '0;
      issue_a <= '0;
      issue_block <= '0;
    end else if (clk_en) begin
      empty_done <= 1'b0;

      if (pair_start && !pair_busy) begin
        pair_busy <= 1'b1;
        issue_element <= '0;
        issue_a <= '0;
        issue_block <= '0;
        if (count_a == '0 || count_b == '0) empty_done <= 1'b1;
        else issuing <= 1'b1;
      end else if (pair_done) begin
        pair_busy <= 1'b0;
      end

      if (issuing) begin
        issue_element <= issue_element + 1'b1;
        if (issue_element == 6'd63) begin
          if (issue_a == last_a) begin
            issue_a <= '0;
            issue_block <= issue_block + 1'b1;
            if (issue_block == last_block) issuing <= 1'b0;
          end else begin
            issue_a <= issue_a + 1'b1;
          end
        end
      end
    end
  end

  assign broadcast_read_en = issuing;
  assign broadcast_set = config_set_a;
  assign broadcast_index = issue_a;
  assign broadcast_element = issue_element;

  // element tags, stage s is s cycles after issue
  logic                  tag_valid [1:Stages];
  logic                  tag_first [1:Stages];
  logic                  tag_last [1:Stages];
  logic [5:0]            tag_element [1:Stages];
  logic [IndexWidth-1:0] tag_a [1:Stages];
  logic [BlockWidth-1:0] tag_block [1:Stages];
  logic                  tag_final [1:Stages];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= Stages; s++) tag_valid[s] <= 1'b0;
    end else if (clk_en) begin
      tag_valid[1] <= issuing;
      for (int s = 2; s <= Stages; s++) tag_valid[s] <= tag_valid[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      tag_first[1] <= (issue_element == 6'd0);
      tag_last[1] <= (issue_element == 6'd63);
      tag_element[1] <= issue_element;
      tag_a[1] <= issue_a;
      tag_block[1] <= issue_block;
      tag_final[1] <= (issue_a == last_a) && (issue_block == last_block);
      for (int s = 2; s <= Stages; s++) begin
        tag_first[s] <= tag_first[s-1];
        tag_last[s] <= tag_last[s-1];
        tag_element[s] <= tag_element[s-1];
        tag_a[s] <= tag_a[s-1];
        tag_block[s] <= tag_block[s-1];
        tag_final[s] <= tag_final[s-1];
      end
    end
  end

  // The lane read is issued three cycles after the broadcast read, because
  // the broadcast path is three registers longer (bank select and fan-out).
  assign lane_read_en = tag_valid[3];
  assign lane_set = config_set_b;
  assign lane_block = tag_block[3];
  assign lane_element = tag_element[3];

  // A zero flag, complete at stage 6 with the last element
  logic zero_a [6:Stages];

  always_ff @(posedge clk) begin
    if (clk_en) begin
      zero_a[6] <= broadcast_data[8] || (!tag_first[5] && zero_a[6]);
      for (int s = 7; s <= Stages; s++) zero_a[s] <= zero_a[s-1];
    end
  end

  // lanes
  logic [DotWidth:0] chain [Lanes];

  for (genvar g = 0; g < Groups; g++) begin : gen_group
    // The broadcast operand and row controls are copied per group of eight
    // lanes to keep their fan-out low. The keep attribute stops synthesis from
    // merging the copies.
    logic signed [7:0] group_a;
    logic              group_first_6, group_first_7;
    logic              group_last_6, group_last_7, group_load;

    (* keep *) always_ff @(posedge clk) begin
      if (clk_en) begin
        group_a <= broadcast_data[7:0];
        group_first_6 <= tag_first[5];
        group_first_7 <= group_first_6;
        group_last_6 <= tag_last[5];
        group_last_7 <= group_last_6;
        group_load <= group_last_7 && tag_valid[7];
      end
    end

    for (genvar i = 0; i < 8; i++) begin : gen_lane
      localparam int P = 8 * g + i;

      logic signed [7:0]          lane_b;
      logic                       lane_zero_b, product_zero_b, dot_zero_b;
      logic signed [15:0]         product;
      logic signed [DotWidth-1:0] dot;
      logic [DotWidth:0]          chain_next;

      if (P == Lanes - 1) begin : gen_tail
        assign chain_next = '0;
      end else begin : gen_link
        assign chain_next = chain[P+1];
      end

      always_ff @(posedge clk) begin
        if (clk_en) begin
          lane_b <= lane_data[P*9 +: 8];
          lane_zero_b <= lane_data[P*9 + 8];

          product <= group_a * lane_b;
          product_zero_b <= lane_zero_b;

          dot <= group_first_7 ? DotWidth'(product) : dot + DotWidth'(product);
          dot_zero_b <= product_zero_b || (!group_first_7 && dot_zero_b);

          chain[P] <= group_load ? {dot_zero_b, dot} : chain_next;
        end
      end
    end
  end

  // head of the chain
  logic                  stream_valid;
  logic [5:0]            stream_lane;
  logic [IndexWidth-1:0] stream_a;
  logic [BlockWidth-1:0] stream_block;
  logic                  stream_zero_a, stream_final;
  logic                  chain_load;

  assign chain_load = tag_valid[Stages] && tag_last[Stages];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_lane <= '0;
    end else if (clk_en) begin
      if (chain_load) begin
        stream_valid <= 1'b1;
        stream_lane <= '0;
      end else if (stream_valid) begin
        stream_lane <= stream_lane + 1'b1;
        if (stream_lane == 6'd63) stream_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en && chain_load) begin
      stream_a <= tag_a[Stages];
      stream_block <= tag_block[Stages];
      stream_zero_a <= zero_a[Stages];
      stream_final <= tag_final[Stages];
    end
  end

  // reduction and final pass
  logic                     row_read_en, col_read_en;
  logic [IndexWidth-1:0]    row_read_a, col_read_b;
  logic                     row_read_zero;
  logic [DistanceWidth-1:0] row_read_d1, row_read_d2;
  logic [IndexWidth-1:0]    row_read_b1, col_read_a1;

  lw_row_reducer #(.K(K)) reducer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_en       (clk_en),
    .count_b      (config_count_b),
    .single_a     (single_a),
    .stream_valid (stream_valid),
    .stream_lane  (stream_lane),
    .stream_dot   (chain[0][DotWidth-1:0]),
    .stream_zero_b(chain[0][DotWidth]),
    .stream_a     (stream_a),
    .stream_block (stream_block),
    .stream_zero_a(stream_zero_a),
    .stream_final (stream_final),
    .rows_done    (rows_done),
    .row_read_en  (row_read_en),
    .row_read_a   (row_read_a),
    .row_read_zero(row_read_zero),
    .row_read_d1  (row_read_d1),
    .row_read_d2  (row_read_d2),
    .row_read_b1  (row_read_b1),
    .col_read_en  (col_read_en),
    .col_read_b   (col_read_b),
    .col_read_a1  (col_read_a1)
  );

  lw_match_filter filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_en       (clk_en),
    .start        (rows_done),
    .count_a      (config_count_a),
    .ratio_q8     (config_ratio),
    .done         (filter_done),
    .row_read_en  (row_read_en),
    .row_read_a   (row_read_a),
    .row_read_zero(row_read_zero),
    .row_read_d1  (row_read_d1),
    .row_read_d2  (row_read_d2),
    .row_read_b1  (row_read_b1),
    .col_read_en  (col_read_en),
    .col_read_b   (col_read_b),
    .col_read_a1  (col_read_a1),
    .match_valid  (match_valid),
    .match_a      (match_a),
    .match_b      (match_b),
    .match_d1     (match_d1),
    .match_d2     (match_d2),
    .match_last   (match_last),
    .match_ready  (match_ready)
  );

endmodule
