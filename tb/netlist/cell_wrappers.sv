// Block-RAM users of the design, one per EBR mode, synthesized alone
module netlist_ram36 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [35:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [35:0] read_data
);
  lw_ram_1r1w #(.WIDTH(36), .DEPTH(512)) u_ram (.*);
endmodule

module netlist_ram18 (
  input  logic        clk,
  input  logic        a_en, a_write, b_en, b_write,
  input  logic [9:0]  a_addr, b_addr,
  input  logic [17:0] a_write_data, b_write_data,
  output logic [17:0] a_read_data, b_read_data
);
  lw_ram_2rw #(.WIDTH(18), .DEPTH(1024)) u_ram (.*);
endmodule

module netlist_ram9 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [10:0] write_addr,
  input  logic [8:0]  write_data,
  input  logic        read_en,
  input  logic [10:0] read_addr,
  output logic [8:0]  read_data
);
  lw_ram_1r1w #(.WIDTH(9), .DEPTH(2048)) u_ram (.*);
endmodule

module netlist_fifo (
  input  logic        write_clk, write_rst_n, write_valid,
  output logic        write_ready,
  input  logic [35:0] write_data,
  output logic [9:0]  write_level,
  output logic        write_flush,
  input  logic        read_clk, read_rst_n, read_ready,
  output logic        read_valid,
  output logic [35:0] read_data,
  output logic [9:0]  read_level,
  output logic        read_flush
);
  lws_async_fifo #(.WIDTH(36), .DEPTH(512), .LANDING(1'b1)) u_fifo (.*);
endmodule
