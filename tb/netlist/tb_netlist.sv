// Smoke test of the synthesized netlist on its pins, up to the first record
`timescale 1ps / 1ps

module tb_netlist;

  string  case_dir;
  int     width, height, frames;
  longint time_limit_us;
  int     start_interval, frame_period, line_blank;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    $fflush();
  endtask

  // board
  logic osc_clk = 1'b0;
  logic board_reset_n = 1'b0;
  logic imu_sync = 1'b0;

  always #20000 osc_clk = !osc_clk;

  wire [3:0]  led;
  wire [9:0]  cam_l_data, cam_r_data;
  wire        cam_l_pclk, cam_r_pclk, cam_l_fv, cam_r_fv, cam_l_lv, cam_r_lv;
  wire        cam_l_trigger, cam_r_trigger, cam_l_reset_n, cam_r_reset_n;
  wire        cam_l_scl, cam_l_sda, cam_r_scl, cam_r_sda;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_d;

  pullup (cam_l_scl);
  pullup (cam_l_sda);
  pullup (cam_r_scl);
  pullup (cam_r_sda);

  lapwing_top dut (.*);

  // sensors
  sensor_model left_sensor (
    .trigger(cam_l_trigger), .pclk(cam_l_pclk), .data(cam_l_data), .fv(cam_l_fv), .lv(cam_l_lv));
  sensor_model right_sensor (
    .trigger(cam_r_trigger), .pclk(cam_r_pclk), .data(cam_r_data), .fv(cam_r_fv), .lv(cam_r_lv));

  // Trigger index i sends frame i mod frames of the scene, as in the
  // top-level testbench, so that the record compares with the same model run.
  int triggers_seen = 0;

  always @(posedge cam_l_trigger) begin
    string index;
    index = $sformatf("%04d", triggers_seen % frames);
    left_sensor.load_image({case_dir, "/L", index, ".hex"});
    right_sensor.load_image({case_dir, "/R", index, ".hex"});
    triggers_seen++;
  end

  // SDRAM with the board delays of the top-level testbench at its default
  // corner, counted from the launching clk_sdram or clk_mem edge
  localparam int SdramClockPs = 3300;
  localparam int SdramCommandPs = 2600;
  localparam int DqPadPs = 3950;
  localparam int DqTracePs = 600;
  localparam int DqReturnPs = 500;

  logic        model_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;
  logic [31:0] board_dq_in, model_dq, pad_dq;
  logic        board_dq_driven, model_dq_driven, model_dq_valid;
  logic        pad_dq_driven, pad_dq_valid;
  logic [32:0] fpga_dq;
  logic        fpga_dq_driven;

  board_delay #(.WIDTH(1)) sdram_clock_trace (.delay_ps(SdramClockPs), .d(sdram_clk), .q(model_clk));
  board_delay #(.WIDTH(24)) sdram_command_trace (
    .delay_ps(SdramCommandPs),
    .d({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
    .q({board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a, board_dqm}));

  // The netlist is flat, so the drive of the bidirectional pads is read from
  // the pad flops, whose names synthesis keeps. They are sampled just after
  // the clk_mem edge, as in the top-level testbench.
  always @(posedge dut.clk_mem) begin
    #1;
    fpga_dq = {!dut.\sdram_data.pad_release [0], dut.\sdram_data.pad_out };
  end

  board_delay #(.WIDTH(1)) dq_pad_delay (.delay_ps(DqPadPs - 1), .d(fpga_dq[32]), .q(fpga_dq_driven));
  board_delay #(.WIDTH(33)) dq_trace_out (
    .delay_ps(DqPadPs + DqTracePs - 1), .d(fpga_dq), .q({board_dq_driven, board_dq_in}));
  board_delay #(.WIDTH(34)) dq_trace_in (
    .delay_ps(DqReturnPs), .d({model_dq_valid, model_dq_driven, model_dq}),
    .q({pad_dq_valid, pad_dq_driven, pad_dq}));

  assign sdram_dq = pad_dq_driven ? pad_dq : 32'bz;

  int bus_contention = 0;

  always @(pad_dq_driven, fpga_dq_driven) begin
    if (pad_dq_driven && fpga_dq_driven) begin
      bus_contention++;
      if (bus_contention <= 10) $display("FAIL DQ driven by the SDRAM and the FPGA at %0t ps", $time);
    end
  end

  sdram_model sdram (
    .clk(model_clk), .power_up(!board_reset_n),
    .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n), .we_n(board_we_n),
    .ba(board_ba), .a(board_a), .dqm(board_dqm),
    .dq_in(board_dq_in), .dq_in_driven(board_dq_driven),
    .dq_out(model_dq), .dq_out_driven(model_dq_driven), .dq_out_valid(model_dq_valid));

  // USB FIFO host
  logic [7:0] usb_host_data;

  usb_host_model usb (
    .clkout(usb_clkout), .data(usb_host_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .fpga_data(usb_d), .fpga_data_oe(!dut.\usb_data_pads.pad_release [0]), .rd_n(usb_rd_n),
    .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  assign usb_d = !usb_oe_n ? usb_host_data : 8'bz;

  byte tag = 8'd1;

  task automatic command(input byte opcode, input byte payload [$], output bit ok, output byte status,
                         output byte response [$]);
    byte packet [$];
    byte sum;
    bit  complete;
    packet = '{8'hA5, opcode, tag, byte'(payload.size()), byte'(payload.size() >> 8)};
    foreach (payload[i]) packet.push_back(payload[i]);
    sum = 0;
    foreach (packet[i]) sum += packet[i];
    packet.push_back(-sum);
    usb.send(packet);
    usb.receive_packet(400000, complete, response);
    ok = complete && response.size() >= 7 && response[0] == 8'h5A && response[1] == opcode &&
         response[2] == tag;
    sum = 0;
    foreach (response[i]) sum += response[i];
    ok = ok && sum == 0;
    status = ok ? response[3] : 8'hFF;
    tag++;
  endtask

  task automatic reg_write(input int offset, input int value, output bit ok);
    byte payload [$], response [$], status;
    payload = '{byte'(offset), byte'(offset >> 8), byte'(value), byte'(value >> 8), byte'(value >> 16),
                byte'(value >> 24)};
    command(8'h02, payload, ok, status, response);
    ok = ok && status == 0;
  endtask

  task automatic reg_read(input int offset, output int value, output bit ok);
    byte payload [$], response [$], status;
    payload = '{byte'(offset), byte'(offset >> 8)};
    command(8'h01, payload, ok, status, response);
    ok = ok && status == 0 && response.size() == 11;
    value = ok ? {response[9], response[8], response[7], response[6]} : 0;
  endtask

  int ring_file;
  int records = 0;
  int ring_words = 0;
  int failed_reads = 0;

  task automatic ring_read(output bit ok);
    byte payload [$], response [$], status;
    int  words;
    payload = '{8'hFF, 8'h03};
    command(8'h05, payload, ok, status, response);
    ok = ok && status == 0;
    words = ok ? (response.size() - 7) / 4 : 0;
    for (int i = 0; i < words; i++) begin
      int word;
      word = {response[6 + 4 * i + 3], response[6 + 4 * i + 2], response[6 + 4 * i + 1], response[6 + 4 * i]};
      $fdisplay(ring_file, "%08x", word);
      if (word[31:16] == 16'h5045 && word[13:12] == 2'd2) records++;
    end
    ring_words += words;
  endtask

  // A line every millisecond, so that a run stopped by its time-out still
  // shows how far it came
  initial forever begin
    #1ms;
    $display("%0d us: SDRAM %0d activates, %0d reads, %0d writes, %0d ring words, %0d records", $time / 1us,
             sdram.activates, sdram.reads, sdram.writes, ring_words, records);
    $fflush();
  end

  initial forever begin
    #990us imu_sync = 1'b1;
    #10us imu_sync = 1'b0;
  end

  initial begin
    bit ok;
    int value;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR");
    if (!$value$plusargs("time_limit_us=%d", time_limit_us)) time_limit_us = 20000;
    if (!$value$plusargs("start_interval=%d", start_interval)) start_interval = 20000;
    if (!$value$plusargs("frame_period=%d", frame_period)) frame_period = 12000;
    if (!$value$plusargs("line_blank=%d", line_blank)) line_blank = 16;
    begin
      int truth, count;
      string key;
      truth = $fopen({case_dir, "/truth.txt"}, "r");
      if (truth == 0) $fatal(1, "no truth.txt in %s", case_dir);
      while ($fscanf(truth, "%s %d\n", key, count) == 2) begin
        if (key == "width") width = count;
        if (key == "height") height = count;
        if (key == "frames") frames = count;
      end
      $fclose(truth);
    end
    ring_file = $fopen({case_dir, "/ring.txt"}, "w");

    left_sensor.width = width;
    left_sensor.height = height;
    left_sensor.line_blank = line_blank;
    right_sensor.width = width;
    right_sensor.height = height;
    right_sensor.line_blank = line_blank;

    #2us board_reset_n = 1'b1;
    #20us;
    check(led[0] === 1'b1, "PLL locked and shown on led[0]");

    reg_read(32'h000, value, ok);
    check(ok && value == 32'h4C57_4B50, $sformatf("ID register reads LWKP (read %08x)", value));

    // SDRAM initialization, then the core window
    #150us;
    reg_write(32'h014, width / 64, ok);
    if (ok) reg_write(32'h018, height / 32, ok);
    if (ok) reg_write(32'h024, start_interval, ok);
    if (ok) reg_write(32'h028, 0, ok);
    if (ok) reg_write(32'h028, frame_period, ok);
    if (ok) reg_write(32'h00C, 32'h3, ok);
    check(ok, "core window programmed");

    while (records < 1 && $time < time_limit_us * 1us) begin
      #200us;
      ring_read(ok);
      if (!ok) begin
        failed_reads++;
        usb.discard_received();
        #1ms;
      end
    end
    $fclose(ring_file);

    check(records >= 1, $sformatf("%0d record read from the ring (%0d words, %0d failed reads)", records,
                                  ring_words, failed_reads));
    check(sdram.violations == 0, $sformatf("SDRAM model: %0d timing violations", sdram.violations));
    check(bus_contention == 0, $sformatf("DQ never driven from both sides at the FPGA pads (%0d times)",
                                         bus_contention));
    $display("SDRAM model: %0d activates, %0d reads, %0d writes, %0d refreshes", sdram.activates, sdram.reads,
             sdram.writes, sdram.refreshes);
    $display("EBR collisions seen by the cell model: %0d", ecp5_model_counts::ebr_collisions);
    check(usb.errors == 0, $sformatf("USB model: %0d protocol errors", usb.errors));
    check(left_sensor.frames_sent > 0 && right_sensor.frames_sent > 0,
          $sformatf("sensors sent %0d and %0d frames", left_sensor.frames_sent, right_sensor.frames_sent));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
