// Core register window
//
// The window runs on the divided register clock and answers each request one
// divided cycle after lw_reg_boundary hands it over. Settings leave as plain
// levels, since the divided clock rises only on core clock edges. Event pulses
// from the full-rate side are held for one cycle while phase is low and added
// together with the pulse of the following phase-high cycle, so the counters
// see every pulse in both cell mappings.
`default_nettype none

module lw_registers
  import lw_pkg::MinScoreWidth;
#(
  parameter int K = 512
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     phase,
  input  logic                     clk_div,
  input  logic                     clk_div_en,

  // requests from the boundary, divided clock
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [9:0]               req_address,
  input  logic [31:0]              req_write_data,
  output logic                     rsp_valid,
  output logic [31:0]              rsp_read_data,
  output logic                     write_taken,

  // settings
  output logic                     control_run,
  output logic                     control_descriptors,
  output logic [4:0]               frame_width_units,
  output logic [4:0]               frame_height_units,
  output logic [MinScoreWidth-1:0] min_score,
  output logic [7:0]               ratio_q8,
  output logic [31:0]              start_interval,
  output logic [31:0]              frame_period,
  output logic [31:0]              pair_window,
  output logic [5:0]               soft_reset_request,

  // status
  input  logic [1:0]               pixel_clock_present,
  input  logic [1:0]               camera_joined,
  input  logic                     pair_in_flight,
  input  logic [4:0]               domain_in_reset,
  input  logic                     timestamp_stale,
  input  logic                     protocol_error,
  input  logic [2:0]               slot_protocol_error,
  input  logic [1:0]               slot_entry_held,
  input  logic [15:0]              trigger_index,
  input  logic [31:0]              sequence_number,
  input  logic [31:0]              timestamp,
  input  logic [31:0]              sync_count,
  input  logic [31:0]              sync_period,
  input  logic [31:0]              sync_age,

  // event pulses, full rate
  input  logic                     event_admitted,
  input  logic                     event_dropped,
  input  logic                     event_aborted,
  input  logic [1:0]               event_discarded,
  input  logic [1:0]               event_loss,
  input  logic                     event_window,
  input  logic                     event_record_dropped,

  // counters for the result record
  output logic [31:0]              admitted_pairs,
  output logic [31:0]              dropped_pairs,
  output logic [31:0]              aborted_pairs,
  output logic [31:0]              discarded_left,
  output logic [31:0]              discarded_right,
  output logic [31:0]              loss_events,
  output logic [31:0]              dropped_records
);

  localparam int Events = 9;

  // offsets
  localparam logic [9:0] AddrId            = 10'h000;
  localparam logic [9:0] AddrVersion       = 10'h004;
  localparam logic [9:0] AddrK             = 10'h008;
  localparam logic [9:0] AddrControl       = 10'h00C;
  localparam logic [9:0] AddrStatus        = 10'h010;
  localparam logic [9:0] AddrFrameWidth    = 10'h014;
  localparam logic [9:0] AddrFrameHeight   = 10'h018;
  localparam logic [9:0] AddrMinScore      = 10'h01C;
  localparam logic [9:0] AddrRatio         = 10'h020;
  localparam logic [9:0] AddrStartInterval = 10'h024;
  localparam logic [9:0] AddrFramePeriod   = 10'h028;
  localparam logic [9:0] AddrPairWindow    = 10'h02C;
  localparam logic [9:0] AddrTriggerIndex  = 10'h030;
  localparam logic [9:0] AddrSequence      = 10'h034;
  localparam logic [9:0] AddrTimestamp     = 10'h038;
  localparam logic [9:0] AddrSyncCount     = 10'h03C;
  localparam logic [9:0] AddrSyncPeriod    = 10'h040;
  localparam logic [9:0] AddrSyncAge       = 10'h044;
  localparam logic [9:0] AddrAdmitted      = 10'h080;
  localparam logic [9:0] AddrDropped       = 10'h084;
  localparam logic [9:0] AddrAborted       = 10'h088;
  localparam logic [9:0] AddrDiscardedLeft = 10'h08C;
  localparam logic [9:0] AddrDiscardedRight = 10'h090;
  localparam logic [9:0] AddrLossEvents    = 10'h094;
  localparam logic [9:0] AddrWindowFlags   = 10'h098;
  localparam logic [9:0] AddrDroppedRecords = 10'h09C;

  // reset values
  localparam logic [31:0] IdValue = 32'h4C57_4B50;
  localparam logic [31:0] VersionValue = 32'h0001_0000;
  localparam logic [31:0] StartIntervalReset = 32'd1_250_000;
  localparam logic [31:0] FramePeriodReset = 32'd833_333;
  localparam logic [31:0] PairWindowReset = 32'd400_000;

  function automatic logic [4:0] clamp_units(input logic [31:0] value, input logic [4:0] limit);
    if (value < 32'd2) return 5'd2;
    if (value > 32'(limit)) return limit;
    return value[4:0];
  endfunction

  function automatic logic [31:0] clamp_period(input logic [31:0] value);
    if (value != 32'd0 && value < 32'd1000) return 32'd1000;
    return value;
  endfunction

  logic write;
  assign write = req_valid && req_write;

  // trace bit: the write is sampled at the end of this cycle
  assign write_taken = write && phase;

  // settings
  logic [5:0] reset_pulse;

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) begin
      control_run <= 1'b0;
      control_descriptors <= 1'b0;
      frame_width_units <= 5'd20;
      frame_height_units <= 5'd25;
      min_score <= MinScoreWidth'(256);
      ratio_q8 <= 8'd164;
      start_interval <= StartIntervalReset;
      frame_period <= FramePeriodReset;
      pair_window <= PairWindowReset;
      reset_pulse <= '0;
    end else if (clk_div_en) begin
      reset_pulse <= '0;
      if (write) begin
        case (req_address)
          AddrControl: begin
            control_run <= req_write_data[0];
            control_descriptors <= req_write_data[1];
            reset_pulse <= req_write_data[13:8];
          end
          AddrFrameWidth: frame_width_units <= clamp_units(req_write_data, 5'd20);
          AddrFrameHeight: frame_height_units <= clamp_units(req_write_data, 5'd25);
          AddrMinScore: min_score <= req_write_data[MinScoreWidth-1:0];
          AddrRatio: ratio_q8 <= req_write_data[7:0];
          AddrStartInterval: start_interval <= req_write_data;
          AddrFramePeriod: frame_period <= clamp_period(req_write_data);
          AddrPairWindow: pair_window <= req_write_data;
          default: ;
        endcase
      end
    end
  end

  // Take the reset pulses in the phase-high cycle only, so each write gives
  // exactly one full-rate pulse whether clk_div_en is phase or tied high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) soft_reset_request <= '0;
    else soft_reset_request <= phase ? reset_pulse : '0;
  end

  // event counting
  logic [Events-1:0] event_now;
  logic [Events-1:0] event_held;

  assign event_now = {event_record_dropped, event_window, event_loss, event_discarded,
                      event_aborted, event_dropped, event_admitted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) event_held <= '0;
    else event_held <= phase ? '0 : event_now;
  end

  logic [1:0] increment [Events];
  always_comb begin
    for (int i = 0; i < Events; i++)
      increment[i] = {1'b0, event_held[i]} + {1'b0, event_now[i]};
  end

  logic [31:0] window_flags;
  logic [15:0] loss_left, loss_right;

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) begin
      admitted_pairs <= '0;
      dropped_pairs <= '0;
      aborted_pairs <= '0;
      discarded_left <= '0;
      discarded_right <= '0;
      loss_left <= '0;
      loss_right <= '0;
      window_flags <= '0;
      dropped_records <= '0;
    end else if (clk_div_en) begin
      admitted_pairs <= admitted_pairs + 32'(increment[0]);
      dropped_pairs <= dropped_pairs + 32'(increment[1]);
      aborted_pairs <= aborted_pairs + 32'(increment[2]);
      discarded_left <= discarded_left + 32'(increment[3]);
      discarded_right <= discarded_right + 32'(increment[4]);
      loss_left <= loss_left + 16'(increment[5]);
      loss_right <= loss_right + 16'(increment[6]);
      window_flags <= window_flags + 32'(increment[7]);
      dropped_records <= dropped_records + 32'(increment[8]);
    end
  end

  assign loss_events = {loss_right, loss_left};

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (req_address)
      AddrId: read_value = IdValue;
      AddrVersion: read_value = VersionValue;
      AddrK: read_value = 32'(K);
      AddrControl: read_value = {30'd0, control_descriptors, control_run};
      AddrStatus: read_value = {9'd0, slot_entry_held, slot_protocol_error, protocol_error, timestamp_stale,
                                3'd0, domain_in_reset, 2'd0, control_run, pair_in_flight, camera_joined,
                                pixel_clock_present};
      AddrFrameWidth: read_value = {27'd0, frame_width_units};
      AddrFrameHeight: read_value = {27'd0, frame_height_units};
      AddrMinScore: read_value = 32'(min_score);
      AddrRatio: read_value = {24'd0, ratio_q8};
      AddrStartInterval: read_value = start_interval;
      AddrFramePeriod: read_value = frame_period;
      AddrPairWindow: read_value = pair_window;
      AddrTriggerIndex: read_value = {16'd0, trigger_index};
      AddrSequence: read_value = sequence_number;
      AddrTimestamp: read_value = timestamp;
      AddrSyncCount: read_value = sync_count;
      AddrSyncPeriod: read_value = sync_period;
      AddrSyncAge: read_value = sync_age;
      AddrAdmitted: read_value = admitted_pairs;
      AddrDropped: read_value = dropped_pairs;
      AddrAborted: read_value = aborted_pairs;
      AddrDiscardedLeft: read_value = discarded_left;
      AddrDiscardedRight: read_value = discarded_right;
      AddrLossEvents: read_value = loss_events;
      AddrWindowFlags: read_value = window_flags;
      AddrDroppedRecords: read_value = dropped_records;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_read_data <= '0;
    end else if (clk_div_en) begin
      rsp_valid <= req_valid;
      if (req_valid) rsp_read_data <= req_write ? '0 : read_value;
    end
  end

endmodule

`default_nettype wire
