// Asynchronous FIFO and toggle synchronizer with random clocks, random
// handshakes and resets of either side in mid-traffic
`timescale 1ps / 1ps

module tb_async_fifo;

  localparam int Depth = 16;

  real  write_period = 7500.0;
  real  read_period = 13468.0;
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  initial forever #(write_period / 2.0) write_clk = !write_clk;
  initial forever #(read_period / 2.0) read_clk = !read_clk;

  logic        write_rst_n = 1'b1;
  logic        read_rst_n = 1'b1;
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_data = '0;
  logic [4:0]  write_level;
  logic        write_flush;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;
  logic [4:0]  read_level;
  logic        read_flush;

  lws_async_fifo #(.WIDTH(32), .DEPTH(Depth)) u_fifo (
    .write_clk(write_clk), .write_rst_n(write_rst_n), .write_valid(write_valid),
    .write_ready(write_ready), .write_data(write_data), .write_level(write_level),
    .write_flush(write_flush),
    .read_clk(read_clk), .read_rst_n(read_rst_n), .read_valid(read_valid),
    .read_ready(read_ready), .read_data(read_data), .read_level(read_level),
    .read_flush(read_flush));

  int  errors = 0;
  int  passed = 0;
  int  failed = 0;
  bit  corrupt = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL at %0t ps: %s", $time, message);
  endtask

  // writer: sequence numbers, random valid that never waits for ready
  int  write_percent = 60;
  bit  writing = 1'b0;
  int  accepted = 0;
  int  next_sequence = 1;
  int  accepted_list [$];

  always @(posedge write_clk) begin
    if (write_rst_n && write_valid && write_ready) begin
      accepted_list.push_back(int'(write_data));
      accepted++;
    end
    if (!write_rst_n && write_ready) fail("write side ready in reset");
    if (write_rst_n && write_level > 5'(Depth)) fail("write level above the depth");
    if (!write_valid || write_ready) begin
      if (writing && $urandom_range(0, 99) < write_percent) begin
        write_valid <= 1'b1;
        write_data <= next_sequence;
        next_sequence++;
      end else begin
        write_valid <= 1'b0;
      end
    end
  end

  // reader: random ready, strictly increasing sequence, conservative level
  int  read_percent = 50;
  int  delivered = 0;
  int  last_delivered = 0;
  int  delivered_list [$];

  always @(posedge read_clk) begin
    if (read_rst_n && read_valid && read_ready) begin
      int value;
      value = int'(read_data);
      if (corrupt && delivered == 300) value = value + 1;
      if (value <= last_delivered) fail($sformatf("word %0d delivered after %0d", value, last_delivered));
      if (value >= next_sequence) fail($sformatf("word %0d was never written", value));
      last_delivered = value;
      delivered_list.push_back(value);
      delivered++;
    end
    if (!read_rst_n && read_valid) fail("read side valid in reset");
    read_ready <= $urandom_range(0, 99) < read_percent;
  end

  // The level seen by the reader never exceeds the words really there.
  bit  checking_levels = 1'b0;
  int  level_checks = 0;
  always @(posedge read_clk) begin
    if (read_rst_n && write_rst_n && !read_flush && !write_flush && checking_levels) begin
      if (int'(read_level) > accepted - delivered)
        fail($sformatf("read level %0d above the %0d words held", read_level, accepted - delivered));
      level_checks++;
    end
  end
  // Words accepted after the last flush ended must all arrive, in order.
  task automatic quiesce_and_check(input string name, input int first_required);
    int position;
    int required;
    writing = 1'b0;
    #5us;
    position = 0;
    required = 0;
    foreach (accepted_list[i]) begin
      if (accepted_list[i] >= first_required) begin
        required++;
        while (position < delivered_list.size() && delivered_list[position] < accepted_list[i])
          position++;
        if (position >= delivered_list.size() || delivered_list[position] != accepted_list[i]) begin
          fail($sformatf("accepted word %0d never delivered", accepted_list[i]));
          break;
        end
      end
    end
    if (required < 50) fail($sformatf("only %0d words went through after the last reset", required));
    if (errors == 0) begin
      passed++;
      $display("pass %s (%0d words)", name, delivered_list.size());
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    errors = 0;
    accepted_list.delete();
    delivered_list.delete();
  endtask

  task automatic reset_write(input int cycles);
    write_rst_n = 1'b0;
    repeat (cycles) @(posedge write_clk);
    write_rst_n <= 1'b1;
  endtask

  task automatic reset_read(input int cycles);
    read_rst_n = 1'b0;
    repeat (cycles) @(posedge read_clk);
    read_rst_n <= 1'b1;
  endtask

  // first sequence number accepted after both sides run again
  task automatic wait_running(output int first);
    wait (write_rst_n && read_rst_n && !write_flush && !read_flush);
    @(posedge write_clk);
    first = next_sequence;
  endtask

  // toggle synchronizer between the same clocks
  logic toggle_event = 1'b0;
  logic toggle_received;
  int   events_sent = 0;
  int   events_received = 0;

  lws_toggle_sync u_toggle (
    .source_clk(write_clk), .source_rst_n(write_rst_n), .source_event(toggle_event),
    .destination_clk(read_clk), .destination_rst_n(read_rst_n),
    .destination_event(toggle_received));

  always @(posedge read_clk) if (read_rst_n && toggle_received) events_received++;

  task automatic send_events(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge write_clk);
      toggle_event <= 1'b1;
      @(posedge write_clk);
      toggle_event <= 1'b0;
      events_sent++;
      #(read_period * 5);
    end
  endtask

  initial begin
    int first;
    real periods [4][2] = '{'{7500.0, 13468.0}, '{13468.0, 7500.0}, '{20000.0, 7500.0},
                            '{16667.0, 20000.0}};
    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    #1ns;

    fork
      reset_write(16);
      reset_read(16);
    join

    // free traffic, four clock pairs, with a write offered in the first cycle
    for (int pair = 0; pair < 4; pair++) begin
      write_period = periods[pair][0] * (1.0 + $urandom_range(0, 200) * 1.0e-6);
      read_period = periods[pair][1] * (1.0 - $urandom_range(0, 200) * 1.0e-6);
      write_percent = (pair % 2) ? 90 : 40;
      read_percent = (pair % 2) ? 30 : 80;
      wait_running(first);
      checking_levels = 1'b1;
      writing = 1'b1;
      #40us;
      checking_levels = 1'b0;
      quiesce_and_check($sformatf("traffic at %0.0f and %0.0f ps", write_period, read_period), first);
    end

    // resets of each side alone in mid-traffic, long and short
    write_period = 7500.0;
    read_period = 13468.0;
    foreach (periods[pair]) begin
      int lengths [3] = '{16, 2, 1};
      foreach (lengths[k]) begin
        for (int side = 0; side < 3; side++) begin
          writing = 1'b1;
          #($urandom_range(2000, 6000) * 1ns);
          case (side)
            0: reset_write(lengths[k]);
            1: reset_read(lengths[k]);
            default: fork
              reset_write(lengths[k] + 3);
              reset_read(lengths[k]);
            join
          endcase
          wait_running(first);
          #10us;
          quiesce_and_check($sformatf("%s reset of %0d cycles in mid-traffic",
                                      side == 0 ? "write" : side == 1 ? "read" : "double",
                                      lengths[k]), first);
        end
      end
      write_period = periods[pair][1];
      read_period = periods[pair][0];
    end

    // toggle synchronizer: every event arrives, and no reset makes one
    write_period = 7500.0;
    read_period = 20000.0;
    events_sent = 0;
    events_received = 0;
    send_events(25);
    #1us;
    if (events_received != events_sent) fail($sformatf("%0d of %0d events arrived", events_received, events_sent));
    // an odd count leaves the toggle high, so the source reset flips it
    if (events_sent % 2 == 0) fail("event count must be odd here");
    events_received = 0;
    reset_write(16);
    #2us;
    reset_read(16);
    #2us;
    if (events_received != 0) fail($sformatf("%0d events made by resets", events_received));
    events_sent = 0;
    send_events(5);
    #1us;
    if (events_received != events_sent) fail("events lost after the resets");
    if (errors == 0) begin
      passed++;
      $display("pass toggle synchronizer");
    end else begin
      failed++;
      $display("FAIL toggle synchronizer");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
