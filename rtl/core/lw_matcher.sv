// Descriptor store and similarity array
module lw_matcher
  import lw_pkg::*;
#(
  parameter int K = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_en,

  // left sampler
  input  logic                      left_desc_write_valid,
  input  logic [IndexWidth-1:0]     left_desc_write_index,
  input  logic [5:0]                left_desc_write_element,
  input  logic [7:0]                left_desc_write_byte,
  input  logic                      left_desc_write_zero,
  input  logic                      left_desc_write_slot,
  output logic                      left_desc_write_ready,

  // right sampler
  input  logic                      right_desc_write_valid,
  input  logic [IndexWidth-1:0]     right_desc_write_index,
  input  logic [5:0]                right_desc_write_element,
  input  logic [7:0]                right_desc_write_byte,
  input  logic                      right_desc_write_zero,
  input  logic                      right_desc_write_slot,
  output logic                      right_desc_write_ready,

  // pairing
  input  logic                      pair_start,
  input  logic [1:0]                set_a,
  input  logic [IndexWidth-1:0]     count_a,
  input  logic [1:0]                set_b,
  input  logic [IndexWidth-1:0]     count_b,
  input  logic [7:0]                ratio_q8,
  output logic                      pair_busy,
  output logic                      pair_done,

  // matches
  output logic                      match_valid,
  output logic [IndexWidth-1:0]     match_a,
  output logic [IndexWidth-1:0]     match_b,
  output logic [DistanceWidth-1:0]  match_d1,
  output logic [DistanceWidth-1:0]  match_d2,
  output logic                      match_last,
  input  logic                      match_ready,

  // descriptor readout
  input  logic                      read_req_valid,
  input  logic [1:0]                read_set,
  input  logic [IndexWidth-1:0]     read_index,
  output logic                      read_req_ready,
  output logic                      read_data_valid,
  output logic [63:0]               read_data,
  output logic                      read_data_zero,
  output logic                      read_data_last,
  input  logic                      read_data_ready
);

  logic                    broadcast_read_en;
  logic [1:0]              broadcast_set;
  logic [IndexWidth-1:0]   broadcast_index;
  logic [5:0]              broadcast_element;
  logic [8:0]              broadcast_data;
  logic                    lane_read_en;
  logic [1:0]              lane_set;
  logic [IndexWidth-7:0]   lane_block;
  logic [5:0]              lane_element;
  logic [Lanes*9-1:0]      lane_data;

  lw_descriptor_store #(.K(K)) store (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clk_en                  (clk_en),
    .left_desc_write_valid   (left_desc_write_valid),
    .left_desc_write_index   (left_desc_write_index),
    .left_desc_write_element (left_desc_write_element),
    .left_desc_write_byte    (left_desc_write_byte),
    .left_desc_write_zero    (left_desc_write_zero),
    .left_desc_write_slot    (left_desc_write_slot),
    .left_desc_write_ready   (left_desc_write_ready),
    .right_desc_write_valid  (right_desc_write_valid),
    .right_desc_write_index  (right_desc_write_index),
    .right_desc_write_element(right_desc_write_element),
    .right_desc_write_byte   (right_desc_write_byte),
    .right_desc_write_zero   (right_desc_write_zero),
    .right_desc_write_slot   (right_desc_write_slot),
    .right_desc_write_ready  (right_desc_write_ready),
    .read_req_valid          (read_req_valid),
    .read_set                (read_set),
    .read_index              (read_index),
    .read_req_ready          (read_req_ready),
    .read_data_valid         (read_data_valid),
    .read_data               (read_data),
    .read_data_zero          (read_data_zero),
    .read_data_last          (read_data_last),
    .read_data_ready         (read_data_ready),
    .broadcast_read_en       (broadcast_read_en),
    .broadcast_set           (broadcast_set),
    .broadcast_index         (broadcast_index),
    .broadcast_element       (broadcast_element),
    .broadcast_data          (broadcast_data),
    .lane_read_en            (lane_read_en),
    .lane_set                (lane_set),
    .lane_block              (lane_block),
    .lane_element            (lane_element),
    .lane_data               (lane_data)
  );

  lw_similarity_array #(.K(K)) array (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_en           (clk_en),
    .pair_start       (pair_start),
    .set_a            (set_a),
    .count_a          (count_a),
    .set_b            (set_b),
    .count_b          (count_b),
    .ratio_q8         (ratio_q8),
    .pair_busy        (pair_busy),
    .pair_done        (pair_done),
    .match_valid      (match_valid),
    .match_a          (match_a),
    .match_b          (match_b),
    .match_d1         (match_d1),
    .match_d2         (match_d2),
    .match_last       (match_last),
    .match_ready      (match_ready),
    .broadcast_read_en(broadcast_read_en),
    .broadcast_set    (broadcast_set),
    .broadcast_index  (broadcast_index),
    .broadcast_element(broadcast_element),
    .broadcast_data   (broadcast_data),
    .lane_read_en     (lane_read_en),
    .lane_set         (lane_set),
    .lane_block       (lane_block),
    .lane_element     (lane_element),
    .lane_data        (lane_data)
  );

endmodule
