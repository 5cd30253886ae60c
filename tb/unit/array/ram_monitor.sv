// RAM port monitors, bound into every RAM cell of the matcher
module tb_ram_monitor_1r1w #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  input logic                  clk,
  input logic                  write_en,
  input logic [ADDR_WIDTH-1:0] write_addr,
  input logic                  read_en,
  input logic [ADDR_WIDTH-1:0] read_addr
);

  import "DPI-C" function int tb_ram_register(input string name, input int kind, input int width, input int depth);
  import "DPI-C" function void tb_ram_access(input int id, input int port, input bit write, input int address);

  int id;
  initial id = tb_ram_register($sformatf("%m"), 1, WIDTH, DEPTH);

  always @(posedge clk) begin
    if (write_en) tb_ram_access(id, 0, 1'b1, int'(write_addr));
    if (read_en) tb_ram_access(id, 1, 1'b0, int'(read_addr));
  end

endmodule

module tb_ram_monitor_2rw #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  input logic                  clk,
  input logic                  a_en,
  input logic                  a_write,
  input logic [ADDR_WIDTH-1:0] a_addr,
  input logic                  b_en,
  input logic                  b_write,
  input logic [ADDR_WIDTH-1:0] b_addr
);

  import "DPI-C" function int tb_ram_register(input string name, input int kind, input int width, input int depth);
  import "DPI-C" function void tb_ram_access(input int id, input int port, input bit write, input int address);

  int id;
  initial id = tb_ram_register($sformatf("%m"), 2, WIDTH, DEPTH);

  always @(posedge clk) begin
    if (a_en) tb_ram_access(id, 0, a_write, int'(a_addr));
    if (b_en) tb_ram_access(id, 1, b_write, int'(b_addr));
  end

endmodule

bind lw_ram_1r1w tb_ram_monitor_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) monitor (
  .clk(clk), .write_en(write_en), .write_addr(write_addr), .read_en(read_en), .read_addr(read_addr));

bind lw_ram_2rw tb_ram_monitor_2rw #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) monitor (
  .clk(clk), .a_en(a_en), .a_write(a_write), .a_addr(a_addr), .b_en(b_en), .b_write(b_write), .b_addr(b_addr));
