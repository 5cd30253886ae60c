// Triggered global-shutter sensor with a 10-bit parallel output
`timescale 1ps / 1ps

module sensor_model (
  input  logic       trigger,
  output logic       pclk,
  output logic [9:0] data,
  output logic       fv,
  output logic       lv
);

  // pixel clock, set by the testbench
  real    period_ps = 13468.0;
  real    drift_ppm = 0.0;
  bit     clock_stopped = 1'b0;

  // frame timing in pixel clocks
  int     width = 128;
  int     height = 64;
  int     trigger_delay = 40;
  int     line_blank = 200;
  int     frame_front = 20;
  int     frame_back = 20;

  // The image is read by pixel (x, y) at width `width`; a testbench fills it
  // directly or from a hex file with one pixel per line.
  logic [7:0] image [1280 * 800 * 2];
  string      image_path = "";
  int         frames_sent = 0;
  bit         busy = 1'b0;

  task automatic load_image(input string path);
    $readmemh(path, image);
    image_path = path;
  endtask

  // clock, drifted and stoppable
  initial begin
    pclk = 1'b0;
    forever begin
      if (clock_stopped) begin
        pclk = 1'b0;
        wait (!clock_stopped);
      end
      #(period_ps * (1.0 + drift_ppm * 1.0e-6) / 2.0);
      pclk = !pclk;
    end
  end

  // ------------------------------------------------------------------
  // clock stop

  // stop_clock holds the pixel clock low for a time. With resume set, the
  // sensor carries on where it stopped, as a sensor whose own clock stalled
  // would. Otherwise the frame in progress is abandoned as after an unplugged
  // cable: its outputs fall at the stop, it is not counted as sent, and the
  // sensor waits for its next trigger after the return. ready_again is the
  // return, or for a resumed stop the end of the frame it left running.
  bit      frame_cut = 1'b0;
  bit      tail_running = 1'b0;
  int      stops = 0;
  int      frames_cut = 0;
  realtime stop_began = 0.0;
  realtime stop_ended = 0.0;
  realtime ready_again = 0.0;

  task automatic stop_clock(input realtime duration, input bit resume);
    stops++;
    stop_began = $realtime;
    if (busy && !resume) begin
      frame_cut = 1'b1;
      frames_cut++;
    end
    clock_stopped = 1'b1;
    #(duration);
    clock_stopped = 1'b0;
    stop_ended = $realtime;
    ready_again = $realtime;
    tail_running = busy;
  endtask

  // The frame loop counts a cut frame just before it drops busy.
  always @(negedge busy) begin
    if (frame_cut) frames_sent--;
    frame_cut = 1'b0;
    if (tail_running) ready_again = $realtime;
    tail_running = 1'b0;
  end

  // Outputs change on the falling edge, half a period before the receiver
  // samples them. A cut frame runs out in zero time.
  task automatic wait_clocks(input int count);
    repeat (count) if (!frame_cut) @(negedge pclk);
  endtask

  // standby and size change
  // A sensor in standby ignores triggers, as one that has not come up yet. A
  // size set in next_width and next_height applies from the next frame start,
  // so the frame in progress keeps its own size.
  bit standby = 1'b0;
  int next_width = 0;
  int next_height = 0;

  task automatic take_next_size();
    if (next_width != 0) begin
      width = next_width;
      height = next_height;
      next_width = 0;
      next_height = 0;
    end
  endtask

  // free running
  // From its first trigger on, a free-running sensor starts each frame
  // vertical_blank clocks after FV of the one before falls and ignores the
  // triggers. Such a frame loads stream_image first, when one is set.
  bit    free_running = 1'b0;
  int    vertical_blank = 20;
  string stream_image = "";
  bit    streaming = 1'b0;

  logic trigger_seen;

  initial begin
    fv = 1'b0;
    lv = 1'b0;
    data = '0;
    trigger_seen = 1'b0;
    forever begin
      @(posedge pclk);
      if ((streaming || trigger && !trigger_seen) && !standby) begin
        busy = 1'b1;
        if (streaming) wait_clocks(vertical_blank);
        else wait_clocks(trigger_delay);
        streaming = free_running;
        if (streaming && stream_image != "") load_image(stream_image);
        take_next_size();
        fv = 1'b1;
        wait_clocks(frame_front);
        for (int y = 0; y < height; y++) begin
          for (int x = 0; x < width; x++) begin
            lv = 1'b1;
            data = {image[y * width + x], 2'(x + y)};
            wait_clocks(1);
          end
          lv = 1'b0;
          data = '0;
          wait_clocks(line_blank);
        end
        wait_clocks(frame_back);
        fv = 1'b0;
        frames_sent++;
        busy = 1'b0;
      end
      trigger_seen = trigger;
    end
  end

endmodule
