// Timestamp counter, inertial-sync latch and frame-start records
//
// A free-running cycle counter is latched at every rising edge of the
// synchronized sync input and at every trigger. Each camera keeps its last two
// frame starts, tagged with the trigger index current at the start, and a
// frame event later takes the record whose tag equals the trigger index that
// the memory side gave the frame.
`default_nettype none

module lw_timestamps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        imu_sync,
  input  logic        trigger_pulse,
  input  logic [15:0] trigger_index,
  input  logic [1:0]  frame_start,

  output logic [31:0] timestamp,
  output logic [31:0] sync_count,
  output logic [31:0] sync_period,
  output logic [31:0] sync_age,
  output logic        stale,

  input  logic        lookup_camera,
  input  logic [15:0] lookup_trigger,
  output logic [31:0] found_sync_index,
  output logic [31:0] found_sync_cycles,
  output logic [31:0] found_sync_period,
  output logic [31:0] found_delay,
  output logic        found_stale
);

  localparam logic [31:0] LongestPeriod = 32'd5_050_000;

  logic        sync_seen, sync_edge;
  logic [31:0] trigger_time;

  assign sync_edge = imu_sync && !sync_seen;

  // counter and sync latch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
      sync_seen <= 1'b0;
      sync_count <= '0;
      sync_period <= '0;
      sync_age <= '1;
      trigger_time <= '0;
      stale <= 1'b1;
    end else begin
      timestamp <= timestamp + 32'd1;
      sync_seen <= imu_sync;

      if (sync_edge) begin
        sync_count <= sync_count + 32'd1;
        sync_age <= 32'd1;
        if (sync_count != '0) sync_period <= sync_age;
      end else if (sync_age != '1) begin
        sync_age <= sync_age + 32'd1;
      end

      if (trigger_pulse) trigger_time <= timestamp;

      stale <= sync_count < 32'd2 || {1'b0, sync_age} > {sync_period, 1'b0} ||
               sync_period > LongestPeriod;
    end
  end

  // frame-start records, newest in entry 0
  logic [15:0] record_tag [2][2];
  logic [31:0] record_index [2][2];
  logic [31:0] record_cycles [2][2];
  logic [31:0] record_period [2][2];
  logic [31:0] record_delay [2][2];
  logic [1:0]  record_stale [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int e = 0; e < 2; e++) begin
          record_tag[c][e] <= '0;
          record_index[c][e] <= '0;
          record_cycles[c][e] <= '0;
          record_period[c][e] <= '0;
          record_delay[c][e] <= '0;
        end
        record_stale[c] <= 2'b11;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (frame_start[c]) begin
          record_tag[c][1] <= record_tag[c][0];
          record_index[c][1] <= record_index[c][0];
          record_cycles[c][1] <= record_cycles[c][0];
          record_period[c][1] <= record_period[c][0];
          record_delay[c][1] <= record_delay[c][0];
          record_stale[c][1] <= record_stale[c][0];
          record_tag[c][0] <= trigger_index;
          record_index[c][0] <= sync_count;
          record_cycles[c][0] <= sync_age;
          record_period[c][0] <= sync_period;
          record_delay[c][0] <= timestamp - trigger_time;
          record_stale[c][0] <= stale;
        end
      end
    end
  end

  // lookup for a frame event
  logic pick;

  assign pick = record_tag[lookup_camera][0] != lookup_trigger &&
                record_tag[lookup_camera][1] == lookup_trigger;
  assign found_sync_index = record_index[lookup_camera][pick];
  assign found_sync_cycles = record_cycles[lookup_camera][pick];
  assign found_sync_period = record_period[lookup_camera][pick];
  assign found_delay = record_delay[lookup_camera][pick];
  assign found_stale = record_stale[lookup_camera][pick];

endmodule

`default_nettype wire
