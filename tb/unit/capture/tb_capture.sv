// Capture front ends of both cameras against the frame checks, SDRAM layout,
// slot choice, camera loss and per-domain resets
`timescale 1ps / 1ps

module tb_capture;

  localparam int ExpectComplete = 1;
  localparam int ExpectDiscard = 2;
  localparam int ExpectDiscardOrNone = 3;
  localparam int ExpectNone = 4;

  // memory and core clocks, with drift
  real  mem_ppm = 0.0;
  real  core_ppm = 0.0;
  logic clk_mem = 1'b0;
  logic clk_core = 1'b0;

  initial forever #(7500.0 * (1.0 + mem_ppm * 1.0e-6) / 2.0) clk_mem = !clk_mem;
  initial forever #(20000.0 * (1.0 + core_ppm * 1.0e-6) / 2.0) clk_core = !clk_core;

  logic rst_mem_n = 1'b1;
  logic rst_core_n = 1'b1;

  // core side: trigger and frame size
  logic        trigger = 1'b0;
  logic [15:0] trigger_index = 16'hFFFF;
  logic [4:0]  width_units = 5'd2;
  logic [4:0]  height_units = 5'd2;

  capture_harness #(.CAMERA(1'b0)) left (
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .trigger(trigger), .trigger_index(trigger_index),
    .width_units(width_units), .height_units(height_units));

  capture_harness #(.CAMERA(1'b1)) right (
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .trigger(trigger), .trigger_index(trigger_index),
    .width_units(width_units), .height_units(height_units));

  string workdir = "build/capture/unit/capture";
  int    passed = 0;
  int    failed = 0;
  int    phase_failures = 0;
  int    seed_counter = 1;

  // The frame image goes to the sensor through a hex file, one pixel a line.
  task automatic prepare(input int camera, input int width, input int height,
                         input int kind, output int seed);
    int    file;
    string path;
    seed = seed_counter++;
    path = $sformatf("%s/image_%0d.hex", workdir, camera);
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("FAIL cannot write %s", path);
      phase_failures++;
      return;
    end
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        $fwrite(file, "%02x\n", (camera == 0) ? left.pattern(seed, x, y) : right.pattern(seed, x, y));
    $fclose(file);
    if (camera == 0) begin
      left.u_sensor.width = width;
      left.u_sensor.height = height;
      left.u_sensor.load_image(path);
      left.expectation[int'(16'(trigger_index + 16'd1))] = kind;
      left.expected_seed[int'(16'(trigger_index + 16'd1))] = seed;
    end else begin
      right.u_sensor.width = width;
      right.u_sensor.height = height;
      right.u_sensor.load_image(path);
      right.expectation[int'(16'(trigger_index + 16'd1))] = kind;
      right.expected_seed[int'(16'(trigger_index + 16'd1))] = seed;
    end
  endtask

  task automatic fire();
    @(posedge clk_core);
    trigger_index <= trigger_index + 16'd1;
    trigger <= 1'b1;
    repeat (500) @(posedge clk_core);
    trigger <= 1'b0;
  endtask

  task automatic wait_frames();
    int guard;
    guard = 0;
    while ((left.u_sensor.busy || right.u_sensor.busy || trigger) && guard < 40000) begin
      #1us;
      guard++;
    end
    #20us;
  endtask

  // one frame on both cameras with the size registers at the frame size
  task automatic frame_pair(input int width, input int height, input int left_kind,
                            input int right_kind);
    int seed;
    width_units <= 5'(width / 64);
    height_units <= 5'(height / 32);
    #2us;
    prepare(0, width, height, left_kind, seed);
    prepare(1, width, height, right_kind, seed);
    fire();
    wait_frames();
  endtask

  task automatic settle_and_score(input string name);
    left.close_expectations();
    right.close_expectations();
    if (left.errors + right.errors + phase_failures == 0) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, left.errors + right.errors + phase_failures);
    end
    left.errors = 0;
    right.errors = 0;
    phase_failures = 0;
  endtask

  task automatic set_pixel_clocks(input real left_ps, input real right_ps,
                                  input real left_ppm, input real right_ppm);
    left.u_sensor.period_ps = left_ps;
    right.u_sensor.period_ps = right_ps;
    left.u_sensor.drift_ppm = left_ppm;
    right.u_sensor.drift_ppm = right_ppm;
  endtask

  task automatic reset_mem(input int cycles);
    rst_mem_n = 1'b0;
    repeat (cycles) @(posedge clk_mem);
    rst_mem_n <= 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  initial begin
    int seed;
    int discards_before;
    void'($value$plusargs("workdir=%s", workdir));
    if ($test$plusargs("corrupt")) left.corrupt = 1'b1;

    // resets of every domain at start
    #1ns;
    left.pixel_reset_request = 1'b1;
    right.pixel_reset_request = 1'b1;
    #200ns;
    left.pixel_reset_request = 1'b0;
    right.pixel_reset_request = 1'b0;
    fork
      reset_mem(16);
      reset_core(16);
    join
    #5us;

    // legal sizes at 74.25 MHz
    set_pixel_clocks(13468.0, 13468.0, 0.0, 0.0);
    frame_pair(128, 64, ExpectComplete, ExpectComplete);
    frame_pair(192, 96, ExpectComplete, ExpectComplete);
    frame_pair(640, 64, ExpectComplete, ExpectComplete);
    frame_pair(1280, 128, ExpectComplete, ExpectComplete);
    frame_pair(128, 64, ExpectComplete, ExpectComplete);
    settle_and_score("legal sizes at 74.25 MHz");

    // slow and drifting clocks
    mem_ppm = 50.0;
    core_ppm = -50.0;
    set_pixel_clocks(41667.0, 37037.0, 100.0, -100.0);
    frame_pair(256, 64, ExpectComplete, ExpectComplete);
    frame_pair(192, 128, ExpectComplete, ExpectComplete);
    set_pixel_clocks(13468.0, 13500.0, -100.0, 100.0);
    frame_pair(320, 96, ExpectComplete, ExpectComplete);
    settle_and_score("slow and drifting pixel clocks");
    mem_ppm = 0.0;
    core_ppm = 0.0;

    // short and long frames
    set_pixel_clocks(13468.0, 13468.0, 0.0, 0.0);
    discards_before = int'(left.discard_count);
    width_units <= 5'd4;
    height_units <= 5'd2;
    #2us;
    prepare(0, 256, 32, ExpectDiscard, seed);        // short by 32 lines
    prepare(1, 256, 65, ExpectDiscard, seed);        // long by one line
    fire();
    wait_frames();
    prepare(0, 252, 64, ExpectDiscard, seed);        // lines short by four pixels
    prepare(1, 320, 64, ExpectDiscard, seed);        // lines long by one tile
    fire();
    wait_frames();
    prepare(0, 256, 0, ExpectDiscard, seed);         // frame valid without lines
    prepare(1, 254, 64, ExpectDiscard, seed);        // lines ending inside a word
    fire();
    wait_frames();
    prepare(0, 512, 32, ExpectDiscard, seed);        // the right pixel count in wider lines
    prepare(1, 128, 128, ExpectDiscard, seed);       // and in narrower lines
    fire();
    wait_frames();
    frame_pair(256, 64, ExpectComplete, ExpectComplete);
    if (int'(left.discard_count) - discards_before != 4) begin
      $display("FAIL left discard count moved by %0d, expected 4",
               int'(left.discard_count) - discards_before);
      phase_failures++;
    end
    settle_and_score("short and long frames discarded and counted");

    // camera loss in mid-frame and rejoin
    width_units <= 5'd4;
    height_units <= 5'd4;
    #2us;
    prepare(0, 256, 128, ExpectDiscard, seed);
    prepare(1, 256, 128, ExpectComplete, seed);
    fire();
    #400us;
    left.u_sensor.clock_stopped = 1'b1;
    #30us;
    if (!left.camera_lost) begin
      $display("FAIL left camera not reported lost");
      phase_failures++;
    end
    left.u_sensor.clock_stopped = 1'b0;
    wait_frames();
    if (left.camera_lost) begin
      $display("FAIL left camera still lost after the clock returned");
      phase_failures++;
    end
    frame_pair(256, 128, ExpectComplete, ExpectComplete);
    settle_and_score("camera loss in mid-frame and rejoin");

    // left pixel reset alone in mid-frame
    prepare(0, 256, 128, ExpectDiscard, seed);
    prepare(1, 256, 128, ExpectComplete, seed);
    fire();
    #400us;
    left.pixel_reset_request = 1'b1;
    #2us;
    left.pixel_reset_request = 1'b0;
    wait_frames();
    frame_pair(256, 128, ExpectComplete, ExpectComplete);
    settle_and_score("pixel reset alone in mid-frame");

    // memory reset alone in mid-frame: the end marker of each frame is counted
    prepare(0, 256, 128, ExpectDiscard, seed);
    prepare(1, 256, 128, ExpectDiscard, seed);
    fire();
    #300us;
    reset_mem(16);
    wait_frames();
    frame_pair(256, 128, ExpectComplete, ExpectComplete);
    settle_and_score("memory reset alone in mid-frame");

    // core reset alone in mid-frame: the frames in progress are discarded,
    // because they carry trigger indices from before the reset
    prepare(0, 256, 128, ExpectDiscard, seed);
    prepare(1, 256, 128, ExpectDiscard, seed);
    fire();
    #300us;
    reset_core(16);
    wait_frames();
    frame_pair(256, 128, ExpectComplete, ExpectComplete);
    settle_and_score("core reset alone in mid-frame");

    // frame valid rising in the first pixel clock after a pixel reset
    height_units <= 5'd2;
    #2us;
    // No ready holds the sensor off, so the reset rules ask for this frame.
    prepare(0, 256, 64, ExpectComplete, seed);
    prepare(1, 256, 64, ExpectComplete, seed);
    left.pixel_reset_request = 1'b1;
    fork
      fire();
      begin : first_cycle
        logic [1:0] alignment;
        // The sensor sees the trigger at edge t0 and its registered frame
        // valid rises at edge t0 + 40. Dropping the request after edge
        // t0 + 23 ends the 16-clock stretch at that same edge, so frame valid
        // is low in the last cycle of the reset and high in the first after it.
        @(posedge left.pclk iff trigger);
        repeat (23) @(posedge left.pclk);
        #1ns;
        left.pixel_reset_request = 1'b0;
        alignment = 2'b11;
        while (!left.hold_pix_n) begin
          @(negedge left.pclk);
          alignment = {alignment[0], left.fv_q};
        end
        if (alignment != 2'b01 || !left.rst_pix_n) begin
          $display("FAIL frame valid %b in the last cycle of the reset and the first after it, expected 01",
                   alignment);
          phase_failures++;
        end
      end
    join
    wait_frames();
    frame_pair(256, 64, ExpectComplete, ExpectComplete);
    settle_and_score("frame start in the first cycle after a pixel reset");

    // a full-size frame
    frame_pair(1280, 800, ExpectComplete, ExpectComplete);
    settle_and_score("full-size frame at 74.25 MHz");

    if (left.frame_starts == 0 || right.frame_starts == 0) begin
      $display("FAIL no frame_start pulses");
      failed++;
    end

    $display("left: %0d frames compared, %0d discards, %0d locks, %0d losses, %0d frame starts",
             left.completes, left.discards, left.locks_taken, left.loss_events, left.frame_starts);
    $display("right: %0d frames compared, %0d discards, %0d locks, %0d losses, %0d frame starts",
             right.completes, right.discards, right.locks_taken, right.loss_events, right.frame_starts);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall time-out
  initial begin
    #400ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
