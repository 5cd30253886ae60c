// Memory side of patch reads. Each tile that a patch touches is one visit,
// whose patch lines go out as back-to-back commands to one row, so words come
// back tile by tile. They are written to their line and word place in a
// per-camera reorder buffer of two halves, and a complete half drains in line
// order while the next patch is fetched into the other. A core reset drops the
// patch in fetch and both buffers, and the words still owed are discarded.
module lws_patch_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_camera,
  input  logic [1:0]  req_slot,
  input  logic [10:0] req_x0,
  input  logic [9:0]  req_y0,

  // memory port
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [22:0] cmd_address,
  output logic [6:0]  cmd_length,
  output logic [8:0]  visit_words,
  output logic        visit_first,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,
  input  logic        read_error,

  // patch words toward the patch crossings, [0] left, [1] right
  output logic [1:0]  out_valid,
  input  logic [1:0]  out_ready,
  output logic [1:0][31:0] out_data,
  output logic [1:0]  out_last,
  output logic [1:0]  out_error
);

  // fetch state
  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Setup = 3'd1;
  localparam logic [2:0] Size = 3'd2;
  localparam logic [2:0] SizeSum = 3'd3;
  localparam logic [2:0] Fetch = 3'd4;

  logic [2:0]  state;
  logic        camera;
  logic [1:0]  slot;
  logic [10:0] x0;
  logic [9:0]  y0;
  logic [1:0]  fill_half;
  // per camera and half, indexed {camera, half}
  logic [3:0]  full;
  logic [3:0]  half_error;
  logic [3:0]  half_nine;
  logic        fetch_error;

  // patch geometry
  logic [8:0]  first_word;
  logic        nine;
  logic [3:0]  words_a, words_b;
  logic [5:0]  lines_top, lines_bottom;
  logic [4:0]  top_end_line;
  logic [3:0]  visit_exists;
  logic [10:0] x_b;

  always_ff @(posedge clk) begin
    if (state == Setup) begin
      first_word <= x0[10:2];
      nine <= x0[1:0] != 2'b00;
      // the patch spans two tile columns when x0[5:2] + 8 + nine > 16
      if (x0[5:2] > 4'd8 || (x0[5:2] == 4'd8 && x0[1:0] != 2'b00)) begin
        words_a <= 4'd0 - x0[5:2];
        words_b <= x0[5:2] + 4'd8 + 4'(x0[1:0] != 2'b00);
        visit_exists[1] <= 1'b1;
        visit_exists[3] <= y0[4:0] != 5'd0;
      end else begin
        words_a <= 4'd8 + 4'(x0[1:0] != 2'b00);
        words_b <= 4'd0;
        visit_exists[1] <= 1'b0;
        visit_exists[3] <= 1'b0;
      end
      visit_exists[0] <= 1'b1;
      visit_exists[2] <= y0[4:0] != 5'd0;
      lines_top <= 6'd32 - 6'(y0[4:0]);
      top_end_line <= 5'd31 - y0[4:0];
      lines_bottom <= 6'(y0[4:0]);
      x_b <= {x0[10:6] + 5'd1, 6'd0};
    end
  end

  // Visit order: top left, top right, bottom left, bottom right, where
  // top and bottom are tile rows and left and right tile columns.
  function automatic logic [2:0] following(input logic [1:0] visit, input logic [3:0] exists);
    following = 3'd4;
    for (int next = 3; next >= 0; next--) begin
      if (next > int'(visit) && exists[next]) following = 3'(next);
    end
  endfunction

  // words of each visit, lines times words in two add steps
  function automatic logic [8:0] partial(input logic [5:0] lines, input logic [1:0] words);
    partial = (words[0] ? 9'(lines) : 9'd0) + (words[1] ? 9'(lines) << 1 : 9'd0);
  endfunction

  logic [3:0][8:0] size_low, size_high;
  logic [3:0][8:0] size;

  always_ff @(posedge clk) begin
    for (int visit = 0; visit < 4; visit++) begin
      size_low[visit] <= partial(visit[1] ? lines_bottom : lines_top,
                                 visit[0] ? words_b[1:0] : words_a[1:0]);
      size_high[visit] <= partial(visit[1] ? lines_bottom : lines_top,
                                  visit[0] ? words_b[3:2] : words_a[3:2]) << 2;
      size[visit] <= size_low[visit] + size_high[visit];
    end
  end

  // Core reset flush. Commands are counted from grant to last word, and the
  // flush lasts until none is left, so no word of the old patch is written
  // into a new one.
  logic [3:0] commands_owed;
  logic       flushing;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commands_owed <= '0;
      flushing <= 1'b0;
      settled <= 1'b1;
    end else begin
      commands_owed <= commands_owed + 4'(cmd_valid && cmd_ready) - 4'(read_valid && read_last);
      flushing <= core_in_reset || (flushing && !settled);
      settled <= commands_owed == 4'd0;
    end
  end

  // issue side
  logic [1:0] issue_visit;
  logic [4:0] issue_line;
  logic       issuing;
  logic       visit_right;
  logic [4:0] visit_end_line;
  logic [2:0] issue_next;
  logic       issue_first;
  logic       load;
  logic [22:0] next_address;

  assign visit_right = issue_visit[0];
  assign visit_end_line = issue_visit[1] ? 5'd31 : top_end_line;
  assign load = issuing && !cmd_valid;

  // A load sets cmd_valid, so two loads are at least two cycles apart and
  // the end-of-visit flags can be registered from the issue position.
  logic issue_at_end;

  always_ff @(posedge clk) begin
    issue_at_end <= issue_line == visit_end_line;
    issue_next <= following(issue_visit, visit_exists);
  end

  lws_tile_map map (
    .camera,
    .slot,
    .x(visit_right ? x_b : {first_word, 2'b00}),
    .y(y0 + 10'(issue_line)),
    .word_address(next_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (cmd_ready) cmd_valid <= 1'b0;
      if (load) cmd_valid <= 1'b1;
      if (state == SizeSum) issuing <= 1'b1;
      if (load && issue_at_end && issue_next == 3'd4) issuing <= 1'b0;

      // the line on offer is withdrawn
      if (flushing) begin
        cmd_valid <= 1'b0;
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == Setup) begin
      issue_visit <= 2'd0;
      issue_line <= 5'd0;
      issue_first <= 1'b1;
    end else if (load) begin
      cmd_address <= next_address;
      cmd_length <= 7'(visit_right ? words_b : words_a);
      visit_words <= size[issue_visit];
      visit_first <= issue_first;
      issue_first <= issue_at_end;
      if (issue_at_end) begin
        issue_visit <= issue_next[1:0];
        issue_line <= issue_next[1] ? 5'(lines_top) : 5'd0;
      end else begin
        issue_line <= issue_line + 1'b1;
      end
    end
  end

  // return side: place each word at its line and word in the buffer
  logic [1:0] return_visit;
  logic [4:0] return_line;
  logic [3:0] return_word;
  logic [8:0] words_left;
  logic [4:0] return_end_line;
  logic [2:0] return_following;
  logic [1:0] return_next;

  assign return_end_line = return_visit[1] ? 5'd31 : top_end_line;
  assign return_following = following(return_visit, visit_exists);
  assign return_next = return_following[1:0];

  always_ff @(posedge clk) begin
    if (state == Setup) begin
      return_visit <= 2'd0;
      return_line <= 5'd0;
      return_word <= 4'd0;
      words_left <= x0[1:0] != 2'b00 ? 9'd288 : 9'd256;
    end else if (read_valid) begin
      words_left <= words_left - 1'b1;
      return_word <= return_word + 1'b1;
      if (read_last) begin
        if (return_line == return_end_line) begin
          return_visit <= return_next;
          return_line <= return_next[1] ? 5'(lines_top) : 5'd0;
          return_word <= return_next[0] ? words_a : 4'd0;
        end else begin
          return_line <= return_line + 1'b1;
          return_word <= return_visit[0] ? words_a : 4'd0;
        end
      end
    end
  end

  // fetch control
  logic patch_complete;

  assign patch_complete = state == Fetch && read_valid && words_left == 9'd1;

  // not ready in reset, nor in the first cycle after it or after a flush
  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= !core_in_reset && !flushing;
  end

  assign req_ready = alive && state == Idle && !full[{req_camera, fill_half[req_camera]}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      fill_half <= '0;
      fetch_error <= 1'b0;
    end else begin
      case (state)
        Idle: if (req_valid && req_ready) state <= Setup;
        Setup: state <= Size;
        Size: state <= SizeSum;
        SizeSum: state <= Fetch;
        default: if (patch_complete) state <= Idle;
      endcase
      if (state == Setup) fetch_error <= 1'b0;
      if (read_valid && read_error) fetch_error <= 1'b1;
      if (patch_complete) fill_half[camera] <= !fill_half[camera];
      if (flushing) begin
        state <= Idle;
        fill_half <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      camera <= req_camera;
      slot <= req_slot;
      x0 <= req_x0;
      y0 <= req_y0;
    end
  end

  // per-camera buffer and drain
  logic [1:0] drain_release;
  logic [1:0] drain_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (drain_release[side]) full[{1'(side), drain_half[side]}] <= 1'b0;
      end
      if (patch_complete) full[{camera, fill_half[camera]}] <= 1'b1;
      if (flushing) full <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (patch_complete) begin
      half_error[{camera, fill_half[camera]}] <= fetch_error || read_error;
      half_nine[{camera, fill_half[camera]}] <= nine;
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_drain
    logic [31:0] ram_data;
    logic        ram_read;
    logic [4:0]  drain_line;
    logic [3:0]  drain_word;
    logic        draining;
    logic        in_flight;
    logic        in_flight_last;
    logic        in_flight_error;
    logic        landed;
    logic        landed_last;
    logic        landed_error;
    logic [31:0] landing;
    logic [1:0]  queued;
    logic [33:0] queue [3];
    logic        pop;
    logic        room;
    logic        word_last;

    // The half being filled is never the half being drained, so the
    // buffer needs no collision logic.
    lw_ram_1r1w #(.WIDTH(32), .DEPTH(1024), .OLD_DATA_ON_COLLISION(1'b0)) buffer (
      .clk,
      .write_en(read_valid && state == Fetch && camera == 1'(side)),
      .write_addr({fill_half[side], return_line, return_word}),
      .write_data(read_data),
      .read_en(ram_read),
      .read_addr({drain_half[side], drain_line, drain_word}),
      .read_data(ram_data)
    );

    assign draining = full[{1'(side), drain_half[side]}];
    assign pop = out_valid[side] && out_ready[side];
    assign room = 3'(queued) - 3'(pop) + 3'(in_flight) + 3'(landed) < 3'd3;
    assign word_last = half_error[{1'(side), drain_half[side]}]
                       || (drain_line == 5'd31
                           && drain_word == (half_nine[{1'(side), drain_half[side]}] ? 4'd8 : 4'd7));
    assign ram_read = draining && room && !half_error[{1'(side), drain_half[side]}];
    assign drain_release[side] = draining && room && word_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_half[side] <= 1'b0;
        drain_line <= '0;
        drain_word <= '0;
        in_flight <= 1'b0;
        landed <= 1'b0;
        queued <= '0;
      end else begin
        // A flush empties the queue, and a word still in flight dies, since
        // the flush outlasts the two cycles of a read.
        in_flight <= draining && room;
        landed <= in_flight && !flushing;
        queued <= flushing ? 2'd0 : queued - 2'(pop) + 2'(landed);
        if (draining && room) begin
          if (word_last) begin
            drain_half[side] <= !drain_half[side];
            drain_line <= '0;
            drain_word <= '0;
          end else if (drain_word == (half_nine[{1'(side), drain_half[side]}] ? 4'd8 : 4'd7)) begin
            drain_line <= drain_line + 1'b1;
            drain_word <= '0;
          end else begin
            drain_word <= drain_word + 1'b1;
          end
        end

        if (flushing) begin
          drain_half[side] <= 1'b0;
          drain_line <= '0;
          drain_word <= '0;
        end
      end
    end

    // the block RAM output lands in a flop before any logic
    always_ff @(posedge clk) begin
      in_flight_last <= word_last;
      in_flight_error <= half_error[{1'(side), drain_half[side]}];
      landing <= ram_data;
      landed_last <= in_flight_last;
      landed_error <= in_flight_error;
      if (pop) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (landed) begin
        queue[queued - 2'(pop)] <= landed_error ? {2'b11, 32'h0} : {1'b0, landed_last, landing};
      end
    end

    assign out_valid[side] = queued != 2'd0;
    assign {out_error[side], out_last[side], out_data[side]} = queue[0];
  end

endmodule
