// Pixel-domain half of a capture front end. It packs the pixels of each line
// four to a word, flags the first word of a frame and the last word of every
// line, and closes each frame with a marker word when frame valid falls. A
// completed word waits one cycle so that its line-end flag is known when it is
// written. A word that finds the FIFO full is dropped and the frame is marked
// faulty, so the memory side discards it.
module lws_capture_pixel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  pixel,
  input  logic        frame_valid,
  input  logic        line_valid,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,

  output logic        frame_start
);

  // word flags
  localparam int First = 32;
  localparam int LineEnd = 33;
  localparam int FrameEnd = 34;
  localparam int Fault = 35;

  // frame and line edges
  logic frame_valid_previous;
  logic in_frame;
  logic pixel_valid;
  logic pixel_valid_previous;
  logic line_end;
  logic frame_end;

  // The previous frame valid has no reset and follows the I/O register
  // through every reset and hold. A frame already running at release is then
  // skipped, and one whose frame valid rises in the first cycle is captured.
  assign frame_start = frame_valid && !frame_valid_previous;
  assign frame_end = !frame_valid && frame_valid_previous && in_frame;
  assign pixel_valid = frame_valid && line_valid && (in_frame || frame_start);
  assign line_end = pixel_valid_previous && !pixel_valid;

  // packing
  logic [1:0]  lane;
  logic [23:0] packed_pixels;
  logic [31:0] word;
  logic        word_pending;

  // writes
  logic        data_write;
  logic [35:0] data_word;
  logic [35:0] end_word;
  logic        end_pending;
  logic        end_fault;
  logic        first_pending;
  logic        frame_fault;
  logic        write_end;
  logic        data_dropped;

  always_comb begin
    data_write = 1'b0;
    data_word = {4'b0000, word};
    if (word_pending) begin
      data_write = 1'b1;
      data_word[LineEnd] = line_end;
    end else if (line_end && lane != 2'd0) begin
      // a line that ends inside a word can never be the expected width
      data_write = 1'b1;
      data_word[31:0] = 32'(packed_pixels);
      data_word[LineEnd] = 1'b1;
      data_word[Fault] = 1'b1;
    end
    data_word[First] = first_pending;
  end

  always_comb begin
    end_word = '0;
    end_word[First] = first_pending && !in_frame;
    end_word[FrameEnd] = 1'b1;
    end_word[Fault] = end_fault;
  end

  // The end marker of the previous frame goes first, and a word that meets
  // it is dropped with the fault flag.
  assign write_end = end_pending;
  assign fifo_valid = write_end || data_write;
  assign fifo_data = write_end ? end_word : data_word;
  assign data_dropped = data_write && (write_end || !fifo_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      pixel_valid_previous <= 1'b0;
      lane <= '0;
      word_pending <= 1'b0;
      end_pending <= 1'b0;
      end_fault <= 1'b0;
      first_pending <= 1'b0;
      frame_fault <= 1'b0;
    end else begin
      pixel_valid_previous <= pixel_valid;

      // end marker
      if (write_end && fifo_ready) begin
        end_pending <= 1'b0;
        if (!in_frame) first_pending <= 1'b0;
      end
      if (data_write && !data_dropped) first_pending <= 1'b0;
      if (data_dropped) frame_fault <= 1'b1;

      // frame state
      if (frame_start) begin
        in_frame <= 1'b1;
        first_pending <= 1'b1;
        frame_fault <= end_pending && !(write_end && fifo_ready);
      end else if (frame_end) begin
        in_frame <= 1'b0;
        end_pending <= 1'b1;
        end_fault <= frame_fault || data_dropped;
      end

      // packing
      word_pending <= 1'b0;
      if (pixel_valid) begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) word_pending <= 1'b1;
      end else if (line_end) begin
        lane <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    frame_valid_previous <= frame_valid;
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      if (lane == 2'd3) word <= {pixel, packed_pixels};
      else packed_pixels[8*lane +: 8] <= pixel;
    end
  end

endmodule
