// Frame timer and exposure triggers
`default_nettype none

module lw_frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] frame_period,
  output logic [1:0]  trigger,
  output logic        trigger_pulse,
  output logic [15:0] trigger_index
);

  localparam logic [8:0] HighCycles = 9'd500;

  logic        running, fire;
  logic [31:0] remaining;
  logic [8:0]  high_left;

  // A zero period stops the timer at once. A stopped timer fires in the first
  // cycle that shows a nonzero period with the triggers low, so that a stop
  // and restart inside the high time never gives two indices one pulse.
  assign fire = running ? (remaining == 32'd1 && frame_period != 32'd0)
                        : (frame_period != 32'd0 && trigger == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      high_left <= '0;
      trigger <= '0;
      trigger_pulse <= 1'b0;
      trigger_index <= 16'hFFFF;
    end else begin
      trigger_pulse <= fire;

      if (fire) begin
        running <= 1'b1;
        remaining <= frame_period;
        trigger_index <= trigger_index + 16'd1;
      end else if (running && (remaining == 32'd1 || frame_period == 32'd0)) begin
        running <= 1'b0;
      end else if (running) begin
        remaining <= remaining - 32'd1;
      end

      if (fire) begin
        high_left <= HighCycles - 9'd1;
        trigger <= 2'b11;
      end else if (high_left != '0) begin
        high_left <= high_left - 9'd1;
      end else begin
        trigger <= 2'b00;
      end
    end
  end

endmodule

`default_nettype wire
