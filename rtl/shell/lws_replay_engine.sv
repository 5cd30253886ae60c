// Memory side of replay. Each camera has its own context, so the left and
// right frames of a pair are read at the same time, one 16-word tile line per
// command in raster order, alternating between the cameras. A command goes
// out only when its camera's read FIFO has room for all 16 words. A read
// error ends that camera's frame with one error word, and the rest of its
// outstanding words are dropped. A core reset flushes both contexts the same
// way and clears the read FIFOs and output registers, so nothing of them
// reaches the core.
module lws_replay_engine #(
  parameter int FIFO_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // requests, with the size stored with the slot
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_camera,
  input  logic [1:0]  req_slot,
  input  logic [4:0]  req_width,
  input  logic [4:0]  req_height,

  // memory port
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [22:0] cmd_address,
  output logic [6:0]  cmd_length,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,
  input  logic        read_error,

  // frame words toward the replay crossings, [0] left, [1] right
  output logic [1:0]  out_valid,
  input  logic [1:0]  out_ready,
  output logic [1:0][31:0] out_data,
  output logic [1:0]  out_last,
  output logic [1:0]  out_error
);

  localparam int ReserveWidth = $clog2(FIFO_DEPTH + 1);
  localparam int TagDepth = 2 * FIFO_DEPTH / 16;

  // camera contexts
  logic [1:0]      active;
  logic [1:0]      issuing;
  logic [1:0]      aborted;
  logic [1:0][1:0] slot;
  logic [1:0][4:0] width;
  logic [1:0][9:0] last_line;
  logic [1:0][4:0] tile;
  logic [1:0][9:0] line;
  logic [1:0][ReserveWidth-1:0] reserved;
  logic [1:0][3:0] outstanding;

  // command choice
  logic [1:0] can_issue;
  logic       pick;
  logic       last_pick;
  logic       load;
  logic [1:0] take;
  logic       final_command;
  logic [22:0] next_address;
  logic [1:0] popped;
  logic [1:0] dropped;
  logic [1:0] returned;

  // The choice is registered and a command is loaded only into an empty
  // output register, so the grant never reaches the context registers. The
  // bubble this leaves between commands is hidden by the arbiter's queue.
  // Line and frame ends are flagged the same way.
  logic [1:0] line_end;
  logic [1:0] frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_issue <= '0;
    end else begin
      for (int camera = 0; camera < 2; camera++) begin
        can_issue[camera] <= issuing[camera] && !aborted[camera] && !take[camera]
                             && reserved[camera] <= ReserveWidth'(FIFO_DEPTH - 16);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int camera = 0; camera < 2; camera++) begin
      line_end[camera] <= tile[camera] == width[camera] - 5'd1;
      frame_end[camera] <= tile[camera] == width[camera] - 5'd1 && line[camera] == last_line[camera];
    end
  end

  // Each camera's load is decoded on its own, so the reservation counters
  // see it without going through the pick.
  always_comb begin
    pick = (can_issue == 2'b11) ? !last_pick : can_issue[1];
    take[0] = can_issue[0] && (!can_issue[1] || last_pick)
              && !cmd_valid && issuing[0] && !aborted[0];
    take[1] = can_issue[1] && (!can_issue[0] || !last_pick)
              && !cmd_valid && issuing[1] && !aborted[1];
    load = |take;
    final_command = frame_end[pick];
  end

  lws_tile_map map (
    .camera(pick),
    .slot(slot[pick]),
    .x({tile[pick], 6'd0}),
    .y(line[pick]),
    .word_address(next_address)
  );

  // issued commands, in order: camera and frame end
  logic [TagDepth-1:0] tag_camera;
  logic [TagDepth-1:0] tag_final;
  logic [$clog2(TagDepth):0] tag_count;
  logic [$clog2(TagDepth)-1:0] tag_slot;
  logic head_camera;
  logic head_final;
  logic command_end;

  assign head_camera = tag_camera[0];
  assign head_final = tag_final[0];
  assign command_end = read_valid && read_last;
  assign tag_slot = $clog2(TagDepth)'(tag_count - ($clog2(TagDepth)+1)'(command_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
    end else begin
      tag_count <= tag_count + ($clog2(TagDepth)+1)'(load)
                   - ($clog2(TagDepth)+1)'(command_end);
    end
  end

  always_ff @(posedge clk) begin
    if (command_end) begin
      tag_camera <= tag_camera >> 1;
      tag_final <= tag_final >> 1;
    end
    if (load) begin
      tag_camera[tag_slot] <= pick;
      tag_final[tag_slot] <= final_command;
    end
  end

  // returning words
  logic [1:0] push;
  logic [1:0][33:0] push_word;

  always_comb begin
    push = '0;
    dropped = '0;
    returned = '0;
    push_word = '0;
    if (read_valid) begin
      if (aborted[head_camera]) begin
        dropped[head_camera] = 1'b1;
      end else begin
        push[head_camera] = 1'b1;
        push_word[head_camera] = read_error ? {1'b1, 1'b1, 32'h0}
                                 : {1'b0, head_final && read_last, read_data};
      end
    end
    if (command_end) returned[head_camera] = 1'b1;
  end

  // Core reset flush. From the core reset until every command of the old
  // contexts has come back, the engine takes no request, and its read FIFOs
  // and output registers are held clear.
  logic flushing;
  logic drained;
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      drained <= 1'b1;
    end else begin
      flushing <= core_in_reset || (flushing && !drained);
      drained <= active == 2'b00;
    end
  end

  assign clearing = core_in_reset || flushing;

  // FIFO room is counted by two wrapping counters whose difference is the
  // reservation, so a late pop or load only picks a precomputed increment.
  logic [1:0][ReserveWidth-1:0] issued_words;
  logic [1:0][ReserveWidth-1:0] released_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_words <= '0;
      released_words <= '0;
    end else if (clearing) begin
      issued_words <= '0;
      released_words <= '0;
    end else begin
      for (int camera = 0; camera < 2; camera++) begin
        if (take[camera]) issued_words[camera] <= issued_words[camera] + ReserveWidth'(16);
        if (popped[camera] || dropped[camera]) begin
          released_words[camera] <= released_words[camera]
                                    + ReserveWidth'((popped[camera] && dropped[camera]) ? 2 : 1);
        end
      end
    end
  end

  always_comb begin
    for (int camera = 0; camera < 2; camera++) begin
      reserved[camera] = issued_words[camera] - released_words[camera];
    end
  end

  // not ready in reset, nor in the first cycle after it or after a flush
  logic alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= !core_in_reset && !flushing;
  end

  assign req_ready = alive && !active[req_camera];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      issuing <= '0;
      aborted <= '0;
      outstanding <= '0;
      last_pick <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_ready) cmd_valid <= 1'b0;
      if (load) begin
        cmd_valid <= 1'b1;
        last_pick <= pick;
      end

      for (int camera = 0; camera < 2; camera++) begin
        outstanding[camera] <= outstanding[camera]
                               + 4'(take[camera]) - 4'(returned[camera]);

        if (take[camera] && final_command) issuing[camera] <= 1'b0;
        if (read_valid && read_error && head_camera == 1'(camera)) begin
          aborted[camera] <= 1'b1;
          issuing[camera] <= 1'b0;
        end

        // A flush ends a context like a read error, without the error word.
        // A command already offered still goes out, and its words are
        // dropped with the rest.
        if (flushing) begin
          issuing[camera] <= 1'b0;
          if (active[camera]) aborted[camera] <= 1'b1;
          if (outstanding[camera] == 4'd0 && !take[camera]) begin
            active[camera] <= 1'b0;
            aborted[camera] <= 1'b0;
          end
        end

        // a context is free once its last command has come back
        if (returned[camera] && outstanding[camera] == 4'd1 && !issuing[camera]
            && !take[camera]) begin
          active[camera] <= 1'b0;
          aborted[camera] <= 1'b0;
        end

        if (req_valid && req_ready && req_camera == 1'(camera)) begin
          active[camera] <= 1'b1;
          issuing[camera] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cmd_address <= next_address;
      if (line_end[pick]) begin
        tile[pick] <= '0;
        line[pick] <= line[pick] + 1'b1;
      end else begin
        tile[pick] <= tile[pick] + 1'b1;
      end
    end
    if (req_valid && req_ready) begin
      slot[req_camera] <= req_slot;
      width[req_camera] <= req_width;
      last_line[req_camera] <= {req_height - 5'd1, 5'h1f};
      tile[req_camera] <= '0;
      line[req_camera] <= '0;
    end
  end

  assign cmd_length = 7'd16;

  // read FIFOs and output registers
  for (genvar camera = 0; camera < 2; camera++) begin : g_fifo
    logic [33:0] head;
    logic        head_valid;
    logic        head_ready;
    logic [33:0] out_word, spare_word;
    logic        out_full, spare_full, out_moves;

    lws_read_fifo #(.WIDTH(34), .DEPTH(FIFO_DEPTH)) fifo (
      .clk, .rst_n,
      .clear(clearing),
      .push(push[camera]),
      .push_data(push_word[camera]),
      .out_valid(head_valid),
      .out_ready(head_ready),
      .out_data(head)
    );

    // The crossing's ready only reaches the output register and its spare,
    // and the FIFO pops on their state alone. The crossing lies far from the
    // engine, so no path makes the round trip from the crossing to the read
    // pointer.
    assign head_ready = !spare_full;
    assign popped[camera] = head_valid && head_ready;
    assign out_moves = !out_full || out_ready[camera];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_full <= 1'b0;
        spare_full <= 1'b0;
      end else if (clearing) begin
        out_full <= 1'b0;
        spare_full <= 1'b0;
      end else if (out_moves) begin
        out_full <= spare_full || popped[camera];
        spare_full <= 1'b0;
      end else if (popped[camera]) begin
        spare_full <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (out_moves) out_word <= spare_full ? spare_word : head;
      if (!spare_full) spare_word <= head;
    end

    assign out_valid[camera] = out_full;
    assign {out_error[camera], out_last[camera], out_data[camera]} = out_word;
  end

endmodule
