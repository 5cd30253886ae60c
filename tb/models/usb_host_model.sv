// FT245-style synchronous FIFO chip with its host, for Verilator --timing.
// The chip drives CLKOUT at 60 MHz and changes its outputs 1 ns after each
// rising edge. It samples the strobes of the FPGA at the falling edge, because
// those only change at rising edges, and acts on them at the next rising edge.
// Host stalls hold RXF# or TXE# high at random. A TXE# stall lasts at least two
// cycles, the one property of the chip that the link layer relies on.
`timescale 1ps / 1ps

module usb_host_model (
  output logic       clkout,
  output logic [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic [7:0] fpga_data,
  input  logic       fpga_data_oe,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  real   period_ps = 16667.0;
  int    receive_stall_percent = 10;
  int    transmit_stall_percent = 10;
  int    stall_max = 12;
  bit    clock_running = 1'b1;

  byte   to_fpga [$];
  byte   from_fpga [$];
  int    errors = 0;
  int    send_immediate_pulses = 0;
  longint cycles = 0;

  initial begin
    clkout = 1'b0;
    forever begin
      #(period_ps / 2.0);
      if (clock_running) clkout = !clkout;
    end
  end

  // strobes as the chip sees them just before the next rising edge
  logic       seen_rd_n = 1'b1;
  logic       seen_wr_n = 1'b1;
  logic       seen_oe_n = 1'b1;
  logic       seen_data_oe = 1'b0;
  logic [7:0] seen_data = '0;

  always @(negedge clkout) begin
    seen_rd_n = rd_n;
    seen_wr_n = wr_n;
    seen_oe_n = oe_n;
    seen_data_oe = fpga_data_oe;
    seen_data = fpga_data;
    if (fpga_data_oe && !oe_n) report("bus contention: FPGA drives D while OE# is low");
    if (!rd_n && oe_n) report("RD# low while OE# is high");
    if (!wr_n && !fpga_data_oe) report("WR# low while the FPGA does not drive D");
    if (!siwu_n) send_immediate_pulses++;
  end

  int receive_stall = 0;
  int transmit_stall = 0;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
    data = 8'h00;
  end

  always @(posedge clkout) begin
    cycles++;
    if (!seen_rd_n && !seen_oe_n && !rxf_n) void'(to_fpga.pop_front());
    if (!seen_wr_n && !txe_n) from_fpga.push_back(seen_data);

    if (receive_stall > 0) receive_stall--;
    else if ($urandom_range(99) < receive_stall_percent) receive_stall = $urandom_range(stall_max, 1);
    if (transmit_stall > 0) transmit_stall--;
    else if ($urandom_range(99) < transmit_stall_percent) transmit_stall = $urandom_range(stall_max, 2);

    #1000;
    rxf_n = (to_fpga.size() == 0) || (receive_stall > 0);
    txe_n = transmit_stall > 0;
    data = (!oe_n && to_fpga.size() != 0) ? to_fpga[0] : 8'($urandom);
  end

  // OE# changes at a rising edge as well, so the data follows it 1 ns later
  always @(negedge oe_n) begin
    #1000;
    if (!oe_n && to_fpga.size() != 0) data = to_fpga[0];
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 10) $display("FAIL usb model at %0t ps: %s", $time, message);
  endfunction

  // host side
  function automatic void send(input byte bytes [$]);
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endfunction

  function automatic void drop_queued();
    to_fpga.delete();
  endfunction

  function automatic void discard_received();
    from_fpga.delete();
  endfunction

  // One response: 0x5A opcode tag status length payload check. Gives up after
  // timeout_cycles without a complete packet.
  task automatic receive_packet(input longint timeout_cycles, output bit complete,
                                output byte packet [$]);
    longint start;
    int     length;
    start = cycles;
    packet.delete();
    complete = 1'b0;
    while (cycles - start < timeout_cycles) begin
      @(posedge clkout);
      while (from_fpga.size() != 0) packet.push_back(from_fpga.pop_front());
      if (packet.size() >= 6) begin
        length = int'(byte'(packet[4])) & 255 | ((int'(packet[5]) & 255) << 8);
        if (packet.size() >= 7 + length) begin
          while (packet.size() > 7 + length) from_fpga.push_front(packet.pop_back());
          complete = 1'b1;
          break;
        end
      end
    end
  endtask

endmodule
