// Trace capture on clk_core. After an arm, the selected 108-bit group of the
// core's trace tap is written to a 2,048-sample ring every cycle. The first
// sample that matches value under mask (or a force) is the trigger, and
// 2,048 - P more samples are stored, counting the trigger sample. The buffer is
// read out oldest first through a word stream, which leaves the core running.
module lws_trace (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [431:0] trace_tap,

  // register window, read data the cycle after reg_valid
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [3:0]   reg_index,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,

  // readout
  input  logic         read_start,
  input  logic         read_stop,
  output logic         read_busy,
  output logic [13:0]  read_words,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [31:0]  read_data,
  output logic         read_last
);

  localparam int Samples = 2048;
  localparam int Width = 108;

  // host registers
  logic [1:0]       select;
  logic [Width-1:0] value;
  logic [Width-1:0] mask;
  logic [10:0]      pre;

  // copies taken at the arm
  logic [1:0]       armed_select;
  logic [Width-1:0] armed_value;
  logic [Width-1:0] armed_mask;
  logic [10:0]      armed_pre;
  logic [11:0]      post_target;

  // capture state
  logic        running;
  logic [1:0]  warmup;
  logic        triggered;
  logic        forced;
  logic        force_pending;
  logic        done;
  logic [10:0] write_pointer;
  logic [11:0] stored;
  logic [10:0] trigger_address;
  logic [11:0] post_count;

  logic arm;
  logic force_trigger;
  logic stop;

  assign arm = reg_valid && reg_write && reg_index == 4'd10 && reg_write_data[0];
  assign force_trigger = reg_valid && reg_write && reg_index == 4'd10 && reg_write_data[1];
  assign stop = reg_valid && reg_write && reg_index == 4'd10 && reg_write_data[2];

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      value <= '0;
      mask <= '0;
      pre <= 11'd1024;
    end else if (reg_valid && reg_write) begin
      case (reg_index)
        4'd0: select <= reg_write_data[1:0];
        4'd1: value[31:0] <= reg_write_data;
        4'd2: value[63:32] <= reg_write_data;
        4'd3: value[95:64] <= reg_write_data;
        4'd4: value[107:96] <= reg_write_data[11:0];
        4'd5: mask[31:0] <= reg_write_data;
        4'd6: mask[63:32] <= reg_write_data;
        4'd7: mask[95:64] <= reg_write_data;
        4'd8: mask[107:96] <= reg_write_data[11:0];
        4'd9: pre <= reg_write_data[10:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reg_read_data <= '0;
    else begin
      case (reg_index)
        4'd0: reg_read_data <= {30'd0, select};
        4'd1: reg_read_data <= value[31:0];
        4'd2: reg_read_data <= value[63:32];
        4'd3: reg_read_data <= value[95:64];
        4'd4: reg_read_data <= {20'd0, value[107:96]};
        4'd5: reg_read_data <= mask[31:0];
        4'd6: reg_read_data <= mask[63:32];
        4'd7: reg_read_data <= mask[95:64];
        4'd8: reg_read_data <= {20'd0, mask[107:96]};
        4'd9: reg_read_data <= {21'd0, pre};
        4'd11: reg_read_data <= {4'd0, stored, 13'd0, done, triggered, running};
        default: reg_read_data <= '0;
      endcase
    end
  end

  // sample and compare pipeline
  logic [Width-1:0] sample;
  logic [Width-1:0] stored_sample;
  logic             sample_matches;

  always_ff @(posedge clk) begin
    sample <= trace_tap[Width * armed_select +: Width];
    stored_sample <= sample;
    sample_matches <= ((sample ^ armed_value) & armed_mask) == '0;
  end

  logic        store;
  logic        trigger_now;
  logic [11:0] post_next;

  assign store = running && warmup == 2'd0;
  assign trigger_now = !triggered && (sample_matches || force_pending);
  assign post_next = post_count + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_select <= '0;
      armed_value <= '0;
      armed_mask <= '0;
      armed_pre <= '0;
      post_target <= '0;
      running <= 1'b0;
      warmup <= '0;
      triggered <= 1'b0;
      forced <= 1'b0;
      force_pending <= 1'b0;
      done <= 1'b0;
      write_pointer <= '0;
      stored <= '0;
      trigger_address <= '0;
      post_count <= '0;
    end else if (arm) begin
      armed_select <= select;
      armed_value <= value;
      armed_mask <= mask;
      armed_pre <= pre;
      post_target <= 12'd2048 - {1'b0, pre};
      running <= 1'b1;
      warmup <= 2'd2;
      triggered <= 1'b0;
      forced <= 1'b0;
      force_pending <= 1'b0;
      done <= 1'b0;
      write_pointer <= '0;
      stored <= '0;
      post_count <= '0;
    end else begin
      if (warmup != 2'd0) warmup <= warmup - 2'd1;
      if (running && force_trigger) force_pending <= 1'b1;

      if (running && stop) begin
        running <= 1'b0;
        done <= 1'b1;
      end else if (store) begin
        write_pointer <= write_pointer + 11'd1;
        if (stored != 12'd2048) stored <= stored + 12'd1;
        if (trigger_now) begin
          triggered <= 1'b1;
          forced <= !sample_matches;
          trigger_address <= write_pointer;
        end
        if (trigger_now || triggered) begin
          post_count <= post_next;
          if (post_next == post_target) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // readout
  localparam logic [1:0] ReadIdle = 2'd0;
  localparam logic [1:0] ReadHeader = 2'd1;
  localparam logic [1:0] ReadFetch = 2'd2;
  localparam logic [1:0] ReadSample = 2'd3;

  logic [1:0]       read_state;
  logic [1:0]       word_index;
  logic [11:0]      samples_left;
  logic [10:0]      read_address;
  logic             fetch;
  logic             fetched;
  logic [Width-1:0] ram_data;
  logic [10:0]      oldest;
  logic [10:0]      trigger_position;
  logic [31:0]      header_word;
  logic [31:0]      sample_word;

  assign oldest = (stored == 12'd2048) ? write_pointer : 11'd0;
  assign trigger_position = triggered ? trigger_address - oldest : 11'd0;
  assign read_busy = running;
  assign read_words = {stored, 2'b00} + 14'd4;

  always_comb begin
    case (word_index)
      2'd0: header_word = 32'h4C57_5452;
      2'd1: header_word = {22'd0, forced, triggered, 6'd0, armed_select};
      2'd2: header_word = {5'd0, trigger_position, 5'd0, armed_pre};
      default: header_word = {20'd0, stored};
    endcase
    case (word_index)
      2'd0: sample_word = ram_data[31:0];
      2'd1: sample_word = ram_data[63:32];
      2'd2: sample_word = ram_data[95:64];
      default: sample_word = {20'd0, ram_data[107:96]};
    endcase
  end

  assign fetch = read_state == ReadFetch && !fetched;
  assign read_valid = (read_state == ReadHeader) || (read_state == ReadSample);
  assign read_data = (read_state == ReadHeader) ? header_word : sample_word;
  assign read_last = (word_index == 2'd3)
                   && (read_state == ReadHeader ? stored == 12'd0 : samples_left == 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= ReadIdle;
      word_index <= '0;
      samples_left <= '0;
      read_address <= '0;
      fetched <= 1'b0;
    end else if (read_stop) begin
      read_state <= ReadIdle;
    end else begin
      case (read_state)
        ReadIdle: begin
          word_index <= '0;
          if (read_start) begin
            read_state <= ReadHeader;
            samples_left <= stored;
            read_address <= oldest;
          end
        end
        ReadHeader: begin
          if (read_ready) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) read_state <= (stored == 12'd0) ? ReadIdle : ReadFetch;
          end
        end
        ReadFetch: begin
          fetched <= !fetched;
          if (fetched) read_state <= ReadSample;
        end
        default: begin
          if (read_ready) begin
            word_index <= word_index + 2'd1;
            if (word_index == 2'd3) begin
              read_address <= read_address + 11'd1;
              samples_left <= samples_left - 12'd1;
              read_state <= (samples_left == 12'd1) ? ReadIdle : ReadFetch;
            end
          end
        end
      endcase
    end
  end

  // 2,048 samples of 108 bits, twelve EBRs of 2,048 x 9
  lw_ram_1r1w #(.WIDTH(Width), .DEPTH(Samples)) u_buffer (
    .clk(clk),
    .write_en(store && !stop),
    .write_addr(write_pointer),
    .write_data(stored_sample),
    .read_en(fetch),
    .read_addr(read_address),
    .read_data(ram_data));

endmodule
