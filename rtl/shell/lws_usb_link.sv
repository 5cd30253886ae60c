// Link layer of the 245-style synchronous USB FIFO on clk_usb.
// Every pin is sampled and driven by a register in its I/O cell, and the
// inputs pass the cell's fixed delay first. Reads are counted against the
// number of bytes the parser has asked for, and a byte has arrived when RD#
// and RXF# were both low at an edge. A written byte counts when WR# and TXE#
// were both low at its edge, and a refused byte is sent again from a small
// replay buffer.
module lws_usb_link #(
  // The longest input delay, because input hold is the tight side of the
  // budget and setup keeps more than 4 ns with it.
  parameter int INPUT_DELAY_TAPS = 127
) (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic [7:0]  usb_data_in,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_oe,
  output logic [7:0]  usb_data_release,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // receive
  input  logic        receive_load,
  input  logic [16:0] receive_count,
  output logic        receive_valid,
  input  logic        receive_ready,
  output logic [7:0]  receive_data,

  // transmit
  input  logic        transmit_valid,
  output logic        transmit_ready,
  input  logic [7:0]  transmit_data,
  input  logic        transmit_last,
  output logic        transmit_idle,

  output logic        transmit_fault
);

  // pin samples
  logic [7:0] data_sampled;
  logic       rxf_sampled_n;
  logic       txe_sampled_n;
  logic       rd_previous_n;
  logic       wr_previous_n;
  logic       rd_n, wr_n, oe_n;

  lws_io_in_reg #(.WIDTH(10), .RESET_VALUE(10'h300), .DELAY_TAPS(INPUT_DELAY_TAPS)) input_registers (
    .clk, .rst_n, .pad({usb_txe_n, usb_rxf_n, usb_data_in}), .q({txe_sampled_n, rxf_sampled_n, data_sampled}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_previous_n <= 1'b1;
      wr_previous_n <= 1'b1;
    end else begin
      rd_previous_n <= rd_n;
      wr_previous_n <= wr_n;
    end
  end

  // mode
  localparam logic [1:0] ModeReceive = 2'd0;
  localparam logic [1:0] ModeToTransmit = 2'd1;
  localparam logic [1:0] ModeTransmit = 2'd2;
  localparam logic [1:0] ModeToReceive = 2'd3;

  logic [1:0] mode;
  logic       transmit_pending;

  // receive buffer
  logic [7:0] receive_buffer [8];
  logic [3:0] receive_write_pointer;
  logic [3:0] receive_read_pointer;
  logic [3:0] receive_count_held;
  logic [16:0] to_read;
  logic [16:0] to_read_now;
  logic        arrived;
  logic        receive_pop;
  logic        read_in_flight;
  logic        read_next;

  assign arrived = !rd_previous_n && !rxf_sampled_n;
  assign receive_count_held = receive_write_pointer - receive_read_pointer;
  assign receive_valid = receive_count_held != 4'd0;
  assign receive_data = receive_buffer[receive_read_pointer[2:0]];
  assign receive_pop = receive_valid && receive_ready;
  assign read_in_flight = !rd_n;
  assign to_read_now = receive_load ? receive_count : to_read - 17'(arrived);

  // One RD# cycle is always in flight, so the space check keeps one slot for it
  // and one for the byte that arrives in this cycle.
  assign read_next = (mode == ModeReceive) && !transmit_pending && !oe_n && !rxf_sampled_n
                   && (to_read_now > 17'(read_in_flight))
                   && (receive_count_held + 4'(arrived) + 4'(read_in_flight) <= 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_write_pointer <= '0;
      receive_read_pointer <= '0;
      to_read <= '0;
    end else begin
      if (arrived) receive_write_pointer <= receive_write_pointer + 4'd1;
      if (receive_pop) receive_read_pointer <= receive_read_pointer + 4'd1;
      to_read <= to_read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) receive_buffer[receive_write_pointer[2:0]] <= data_sampled;
  end

  // transmit replay buffer
  logic [8:0] transmit_buffer [8];
  logic [3:0] transmit_write_pointer;
  logic [3:0] transmit_issue_pointer;
  logic [3:0] transmit_confirm_pointer;
  logic [3:0] bus_pointer;
  logic [3:0] bus_previous_pointer;
  logic       accepted;
  logic       refused;
  logic       write_next;
  logic [3:0] issue_pointer_now;
  logic [7:0] issue_byte;

  assign accepted = !wr_previous_n && !txe_sampled_n;
  assign refused = !wr_previous_n && txe_sampled_n;
  assign transmit_ready = (transmit_write_pointer - transmit_confirm_pointer) < 4'd8;
  assign transmit_idle = (transmit_write_pointer == transmit_confirm_pointer) && !transmit_valid;

  // A refused byte rewinds issue to the oldest unconfirmed one. The byte on the
  // bus behind it is refused as well, because TXE# stays high for at least two
  // cycles once it rises.
  assign issue_pointer_now = refused ? transmit_confirm_pointer : transmit_issue_pointer;
  assign issue_byte = transmit_buffer[issue_pointer_now[2:0]][7:0];
  assign write_next = (mode == ModeTransmit) && !txe_sampled_n && !refused
                    && (issue_pointer_now != transmit_write_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transmit_write_pointer <= '0;
      transmit_issue_pointer <= '0;
      transmit_confirm_pointer <= '0;
      bus_pointer <= '0;
      bus_previous_pointer <= '0;
      transmit_fault <= 1'b0;
    end else begin
      if (transmit_valid && transmit_ready) transmit_write_pointer <= transmit_write_pointer + 4'd1;
      if (accepted) transmit_confirm_pointer <= transmit_confirm_pointer + 4'd1;
      if (accepted && bus_previous_pointer != transmit_confirm_pointer) transmit_fault <= 1'b1;
      transmit_issue_pointer <= issue_pointer_now + 4'(write_next);
      bus_pointer <= issue_pointer_now;
      bus_previous_pointer <= bus_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (transmit_valid && transmit_ready)
      transmit_buffer[transmit_write_pointer[2:0]] <= {transmit_last, transmit_data};
  end

  // mode changes, with a cycle of turnaround on the data bus each way
  logic transmit_drained;

  assign transmit_pending = transmit_write_pointer != transmit_confirm_pointer;
  assign transmit_drained = !transmit_pending && wr_n && wr_previous_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mode <= ModeReceive;
    else begin
      case (mode)
        ModeReceive:    if (transmit_pending && rd_n && rd_previous_n) mode <= ModeToTransmit;
        ModeToTransmit: mode <= ModeTransmit;
        ModeTransmit:   if (transmit_drained) mode <= ModeToReceive;
        default:        mode <= ModeReceive;
      endcase
    end
  end

  // output registers
  logic       send_immediate;
  logic       rd_next_n, wr_next_n, oe_next_n, siwu_next_n, data_oe_next;
  logic [7:0] data_out_next, data_out_held;

  assign send_immediate = accepted && transmit_buffer[transmit_confirm_pointer[2:0]][8];
  assign rd_next_n = !read_next;
  assign wr_next_n = !write_next;
  assign oe_next_n = !(mode == ModeReceive && !transmit_pending);
  assign siwu_next_n = !send_immediate;
  assign data_oe_next = mode == ModeTransmit || (mode == ModeToTransmit);
  assign data_out_next = write_next ? issue_byte : data_out_held;

  // The pins leave from I/O-cell registers, and the link reads back fabric
  // copies that take the same inputs, because an I/O-cell register may drive
  // its pad and nothing else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_n <= 1'b1;
      wr_n <= 1'b1;
      oe_n <= 1'b1;
      usb_data_oe <= 1'b0;
      data_out_held <= '0;
    end else begin
      rd_n <= rd_next_n;
      wr_n <= wr_next_n;
      oe_n <= oe_next_n;
      usb_data_oe <= data_oe_next;
      data_out_held <= data_out_next;
    end
  end

  lws_io_out_reg #(.WIDTH(4), .RESET_VALUE(4'hF)) strobe_registers (
    .clk, .rst_n, .d({siwu_next_n, oe_next_n, wr_next_n, rd_next_n}),
    .pad({usb_siwu_n, usb_oe_n, usb_wr_n, usb_rd_n}));

  lws_io_out_reg #(.WIDTH(8), .RESET_VALUE(8'h00)) data_registers (
    .clk, .rst_n, .d(data_out_next), .pad(usb_data_out));

  lws_io_out_reg #(.WIDTH(8), .RESET_VALUE(8'hFF)) release_registers (
    .clk, .rst_n, .d({8{!data_oe_next}}), .pad(usb_data_release));

endmodule
