// Block-RAM modes of the netlist against the RTL, cycle by cycle
`timescale 1ps / 1ps

module tb_cells;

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
  endtask

  localparam int Cycles = 20000;

  logic clk = 1'b0;
  always #5000 clk = !clk;

  // 36-bit simple dual port, old data on a collision
  logic        ram36_write_en = 1'b0, ram36_read_en = 1'b0;
  logic [8:0]  ram36_write_addr = '0, ram36_read_addr = '0;
  logic [35:0] ram36_write_data = '0;
  logic [35:0] ram36_rtl, ram36_netlist;

  lw_ram_1r1w #(.WIDTH(36), .DEPTH(512)) rtl_ram36 (
    .clk(clk), .write_en(ram36_write_en), .write_addr(ram36_write_addr), .write_data(ram36_write_data),
    .read_en(ram36_read_en), .read_addr(ram36_read_addr), .read_data(ram36_rtl));
  netlist_ram36 gate_ram36 (
    .clk(clk), .write_en(ram36_write_en), .write_addr(ram36_write_addr), .write_data(ram36_write_data),
    .read_en(ram36_read_en), .read_addr(ram36_read_addr), .read_data(ram36_netlist));

  // 18-bit true dual port, no word touched by both ports in one cycle
  logic        a_en = 1'b0, a_write = 1'b0, b_en = 1'b0, b_write = 1'b0;
  logic [9:0]  a_addr = '0, b_addr = '0;
  logic [17:0] a_write_data = '0, b_write_data = '0;
  logic [17:0] a_rtl, b_rtl, a_netlist, b_netlist;

  lw_ram_2rw #(.WIDTH(18), .DEPTH(1024)) rtl_ram18 (
    .clk(clk), .a_en(a_en), .a_write(a_write), .a_addr(a_addr), .a_write_data(a_write_data), .a_read_data(a_rtl),
    .b_en(b_en), .b_write(b_write), .b_addr(b_addr), .b_write_data(b_write_data), .b_read_data(b_rtl));
  netlist_ram18 gate_ram18 (
    .clk(clk), .a_en(a_en), .a_write(a_write), .a_addr(a_addr), .a_write_data(a_write_data),
    .a_read_data(a_netlist), .b_en(b_en), .b_write(b_write), .b_addr(b_addr), .b_write_data(b_write_data),
    .b_read_data(b_netlist));

  // 9-bit simple dual port
  logic        ram9_write_en = 1'b0, ram9_read_en = 1'b0;
  logic [10:0] ram9_write_addr = '0, ram9_read_addr = '0;
  logic [8:0]  ram9_write_data = '0;
  logic [8:0]  ram9_rtl, ram9_netlist;

  lw_ram_1r1w #(.WIDTH(9), .DEPTH(2048)) rtl_ram9 (
    .clk(clk), .write_en(ram9_write_en), .write_addr(ram9_write_addr), .write_data(ram9_write_data),
    .read_en(ram9_read_en), .read_addr(ram9_read_addr), .read_data(ram9_rtl));
  netlist_ram9 gate_ram9 (
    .clk(clk), .write_en(ram9_write_en), .write_addr(ram9_write_addr), .write_data(ram9_write_data),
    .read_en(ram9_read_en), .read_addr(ram9_read_addr), .read_data(ram9_netlist));

  // Addresses are drawn from a small window so that reads find written
  // words and the 36-bit RAM sees collisions.
  int ram_mismatches = 0;
  int ram_reads = 0;

  always @(negedge clk) begin
    if (ram36_rtl !== ram36_netlist || a_rtl !== a_netlist || b_rtl !== b_netlist || ram9_rtl !== ram9_netlist) begin
      ram_mismatches++;
      if (ram_mismatches <= 5)
        $display("RAM mismatch at %0t ps: 36-bit %h/%h, 18-bit A %h/%h, B %h/%h, 9-bit %h/%h (RTL/netlist)",
                 $time, ram36_rtl, ram36_netlist, a_rtl, a_netlist, b_rtl, b_netlist, ram9_rtl, ram9_netlist);
    end
    ram36_write_en <= $urandom_range(0, 1);
    ram36_write_addr <= 9'($urandom_range(0, 15)) << 3;
    ram36_write_data <= {$urandom, $urandom};
    ram36_read_en <= $urandom_range(0, 1);
    ram36_read_addr <= 9'($urandom_range(0, 15)) << 3;
    a_en <= $urandom_range(0, 1);
    a_write <= $urandom_range(0, 1);
    a_addr <= 10'($urandom_range(0, 31)) * 2;
    a_write_data <= 18'($urandom);
    b_en <= $urandom_range(0, 1);
    b_write <= $urandom_range(0, 1);
    b_addr <= 10'($urandom_range(0, 31)) * 2 + 10'd1;
    b_write_data <= 18'($urandom);
    ram9_write_en <= $urandom_range(0, 1);
    ram9_write_addr <= 11'($urandom_range(0, 31)) * 11'd61;
    ram9_write_data <= 9'($urandom);
    ram9_read_en <= $urandom_range(0, 1);
    ram9_read_addr <= 11'($urandom_range(0, 31)) * 11'd61;
    if (ram36_read_en || a_en && !a_write || b_en && !b_write || ram9_read_en) ram_reads++;
  end

  // capture FIFO, 36 bits by 512, on two clocks
  logic write_clk = 1'b0, read_clk = 1'b0;
  always #6734 write_clk = !write_clk;
  always #3750 read_clk = !read_clk;

  logic        write_rst_n = 1'b0, read_rst_n = 1'b0;
  logic        write_valid = 1'b0, read_ready = 1'b0;
  logic [35:0] write_data = '0;
  logic        write_ready_rtl, write_ready_netlist, write_flush_rtl, write_flush_netlist;
  logic        read_valid_rtl, read_valid_netlist, read_flush_rtl, read_flush_netlist;
  logic [35:0] read_data_rtl, read_data_netlist;
  logic [9:0]  write_level_rtl, write_level_netlist, read_level_rtl, read_level_netlist;

  lws_async_fifo #(.WIDTH(36), .DEPTH(512), .LANDING(1'b1)) rtl_fifo (
    .write_clk(write_clk), .write_rst_n(write_rst_n), .write_valid(write_valid), .write_ready(write_ready_rtl),
    .write_data(write_data), .write_level(write_level_rtl), .write_flush(write_flush_rtl),
    .read_clk(read_clk), .read_rst_n(read_rst_n), .read_valid(read_valid_rtl), .read_ready(read_ready),
    .read_data(read_data_rtl), .read_level(read_level_rtl), .read_flush(read_flush_rtl));
  netlist_fifo gate_fifo (
    .write_clk(write_clk), .write_rst_n(write_rst_n), .write_valid(write_valid),
    .write_ready(write_ready_netlist), .write_data(write_data), .write_level(write_level_netlist),
    .write_flush(write_flush_netlist), .read_clk(read_clk), .read_rst_n(read_rst_n),
    .read_valid(read_valid_netlist), .read_ready(read_ready), .read_data(read_data_netlist),
    .read_level(read_level_netlist), .read_flush(read_flush_netlist));

  // The writer fills the FIFO in bursts, so the reader also runs it empty.
  int fifo_mismatches = 0;
  int fifo_words = 0;

  always @(negedge write_clk) begin
    if (write_ready_rtl !== write_ready_netlist || write_level_rtl !== write_level_netlist
        || write_flush_rtl !== write_flush_netlist) begin
      fifo_mismatches++;
      if (fifo_mismatches <= 5)
        $display("FIFO write side mismatch at %0t ps: ready %b/%b, level %0d/%0d", $time, write_ready_rtl,
                 write_ready_netlist, write_level_rtl, write_level_netlist);
    end
    if (!write_valid || write_ready_rtl) begin
      write_valid <= ($time / 2000000) % 3 != 2 && $urandom_range(0, 99) < 80;
      write_data <= {$urandom, $urandom};
    end
  end

  always @(negedge read_clk) begin
    if (read_valid_rtl !== read_valid_netlist || read_level_rtl !== read_level_netlist
        || read_flush_rtl !== read_flush_netlist || read_valid_rtl && read_data_rtl !== read_data_netlist) begin
      fifo_mismatches++;
      if (fifo_mismatches <= 5)
        $display("FIFO read side mismatch at %0t ps: valid %b/%b, data %h/%h, level %0d/%0d", $time,
                 read_valid_rtl, read_valid_netlist, read_data_rtl, read_data_netlist, read_level_rtl,
                 read_level_netlist);
    end
    if (read_valid_rtl && read_ready) fifo_words++;
    read_ready <= $urandom_range(0, 99) < 30;
  end

  initial begin
    #100ns;
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    #(Cycles * 5ns);
    // a write-side reset in mid-traffic
    write_rst_n = 1'b0;
    #40ns;
    write_rst_n = 1'b1;
    #(Cycles * 5ns);
    $display("EBR collisions seen by the cell model: %0d", ecp5_model_counts::ebr_collisions);
    check(ram_mismatches == 0 && ram_reads > Cycles / 2,
          $sformatf("RAM modes 36, 18 and 9 bits equal to the RTL (%0d reads, %0d mismatching cycles)", ram_reads,
                    ram_mismatches));
    check(fifo_mismatches == 0 && fifo_words > 1000,
          $sformatf("capture FIFO equal to the RTL (%0d words, %0d mismatching cycles)", fifo_words,
                    fifo_mismatches));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
