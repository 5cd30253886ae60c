// Mutual and ratio test over the reduced rows, in ascending A
//
// After the last row we read every A's best, second best and best B from the
// row RAM, look up the best A of that B in the column RAM and keep the pair
// when it is mutual and passes D1·256 < R·D2. The whole pipeline stalls on
// match_ready. One match is held back so that match_last can be set on the
// final one.
module lw_match_filter
  import lw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clk_en,

  input  logic                      start,
  input  logic [IndexWidth-1:0]     count_a,
  input  logic [7:0]                ratio_q8,
  output logic                      done,

  output logic                      row_read_en,
  output logic [IndexWidth-1:0]     row_read_a,
  input  logic                      row_read_zero,
  input  logic [DistanceWidth-1:0]  row_read_d1,
  input  logic [DistanceWidth-1:0]  row_read_d2,
  input  logic [IndexWidth-1:0]     row_read_b1,

  output logic                      col_read_en,
  output logic [IndexWidth-1:0]     col_read_b,
  input  logic [IndexWidth-1:0]     col_read_a1,

  output logic                      match_valid,
  output logic [IndexWidth-1:0]     match_a,
  output logic [IndexWidth-1:0]     match_b,
  output logic [DistanceWidth-1:0]  match_d1,
  output logic [DistanceWidth-1:0]  match_d2,
  output logic                      match_last,
  input  logic                      match_ready
);

  localparam int ProductWidth = DistanceWidth + 8;
  localparam logic [DistanceWidth-1:0] Max = DistanceWidth'(DistanceMax);

  logic advance;
  logic held_valid;

  assign advance = !(held_valid && match_valid && !match_ready);

  // issue
  logic                  issuing;
  logic [IndexWidth-1:0] issue_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_a <= '0;
    end else if (clk_en) begin
      if (start) begin
        issuing <= 1'b1;
        issue_a <= '0;
      end else if (issuing && advance) begin
        issue_a <= issue_a + 1'b1;
        if (issue_a == count_a - 1'b1) issuing <= 1'b0;
      end
    end
  end

  assign row_read_en = issuing && advance;
  assign row_read_a = issue_a;

  // row read returns, column lookup and ratio partial products
  logic                     row_valid;
  logic [IndexWidth-1:0]    row_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) row_valid <= 1'b0;
    else if (clk_en && advance) row_valid <= issuing;
  end

  always_ff @(posedge clk) begin
    if (clk_en && advance) row_a <= issue_a;
  end

  assign col_read_en = row_valid && advance;
  assign col_read_b = row_read_b1;

  logic                     lookup_valid, lookup_candidate;
  logic [IndexWidth-1:0]    lookup_a, lookup_b;
  logic [DistanceWidth-1:0] lookup_d1, lookup_d2;
  logic [ProductWidth-1:0]  partial [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lookup_valid <= 1'b0;
    else if (clk_en && advance) lookup_valid <= row_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_en && advance) begin
      lookup_candidate <= !row_read_zero && (row_read_d1 != Max);
      lookup_a <= row_a;
      lookup_b <= row_read_b1;
      lookup_d1 <= row_read_d1;
      lookup_d2 <= row_read_d2;
      for (int j = 0; j < 4; j++) begin
        partial[j] <= (ratio_q8[2*j] ? ProductWidth'(row_read_d2) << (2 * j) : '0)
                    + (ratio_q8[2*j+1] ? ProductWidth'(row_read_d2) << (2 * j + 1) : '0);
      end
    end
  end

  // mutual check and ratio sums
  logic                     sum_valid, sum_mutual;
  logic [IndexWidth-1:0]    sum_a, sum_b;
  logic [DistanceWidth-1:0] sum_d1, sum_d2;
  logic [ProductWidth-1:0]  sum_low, sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sum_valid <= 1'b0;
    else if (clk_en && advance) sum_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_en && advance) begin
      sum_mutual <= lookup_candidate && (col_read_a1 == lookup_a);
      sum_a <= lookup_a;
      sum_b <= lookup_b;
      sum_d1 <= lookup_d1;
      sum_d2 <= lookup_d2;
      sum_low <= partial[0] + partial[1];
      sum_high <= partial[2] + partial[3];
    end
  end

  logic                     test_valid, test_mutual;
  logic [IndexWidth-1:0]    test_a, test_b;
  logic [DistanceWidth-1:0] test_d1, test_d2;
  logic [ProductWidth-1:0]  test_scaled_d2;
  logic                     test_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) test_valid <= 1'b0;
    else if (clk_en && advance) test_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (clk_en && advance) begin
      test_mutual <= sum_mutual;
      test_a <= sum_a;
      test_b <= sum_b;
      test_d1 <= sum_d1;
      test_d2 <= sum_d2;
      test_scaled_d2 <= sum_low + sum_high;
    end
  end

  assign test_match = test_valid && test_mutual && ({test_d1, 8'd0} < test_scaled_d2);

  // held match and output register
  logic                     pass_active;
  logic [IndexWidth-1:0]    held_a, held_b;
  logic [DistanceWidth-1:0] held_d1, held_d2;
  logic                     pass_end;
  logic                     out_free;

  assign out_free = !match_valid || match_ready;
  assign pass_end = pass_active && !issuing && !row_valid && !lookup_valid && !sum_valid && !test_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      pass_active <= 1'b0;
      match_valid <= 1'b0;
      match_last <= 1'b0;
      done <= 1'b0;
    end else if (clk_en) begin
      done <= 1'b0;
      if (start) pass_active <= 1'b1;

      if (match_valid && match_ready) begin
        match_valid <= 1'b0;
        if (match_last) done <= 1'b1;
      end

      if (advance && test_match) begin
        held_valid <= 1'b1;
        if (held_valid) begin
          match_valid <= 1'b1;
          match_last <= 1'b0;
        end
      end else if (pass_end && out_free) begin
        pass_active <= 1'b0;
        if (held_valid) begin
          held_valid <= 1'b0;
          match_valid <= 1'b1;
          match_last <= 1'b1;
        end else begin
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_en) begin
      if (advance && test_match) begin
        held_a <= test_a;
        held_b <= test_b;
        held_d1 <= test_d1;
        held_d2 <= test_d2;
      end

      if ((advance && test_match && held_valid) || (pass_end && out_free && held_valid)) begin
        match_a <= held_a;
        match_b <= held_b;
        match_d1 <= held_d1;
        match_d2 <= held_d2;
      end
    end
  end

endmodule
