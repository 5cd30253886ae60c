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
  int         frames_sent = 0;
  bit         busy = 1'b0;

  task automatic load_image(input string path);
    $readmemh(path, image);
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

  // Outputs change on the falling edge, half a period before the receiver
  // samples them.
  task automatic wait_clocks(input int count);
    repeat (count) @(negedge pclk);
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

  logic trigger_seen;

  initial begin
    fv = 1'b0;
    lv = 1'b0;
    data = '0;
    trigger_seen = 1'b0;
    forever begin
      @(posedge pclk);
      if (trigger && !trigger_seen && !standby) begin
        busy = 1'b1;
        wait_clocks(trigger_delay);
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
