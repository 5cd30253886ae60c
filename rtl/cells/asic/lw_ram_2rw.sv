// True dual-port SRAM, simulation model
module lw_ram_2rw #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  a_en,
  input  logic                  a_write,
  input  logic [ADDR_WIDTH-1:0] a_addr,
  input  logic [WIDTH-1:0]      a_write_data,
  output logic [WIDTH-1:0]      a_read_data,
  input  logic                  b_en,
  input  logic                  b_write,
  input  logic [ADDR_WIDTH-1:0] b_addr,
  input  logic [WIDTH-1:0]      b_write_data,
  output logic [WIDTH-1:0]      b_read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  // Read data holds on a write cycle. A port must never read or write the
  // word that the other port writes in the same cycle: the users never do,
  // and promising old data would cost a second EBR per bank.
  always_ff @(posedge clk) begin
    if (a_en && a_write) memory[a_addr] <= a_write_data;
    if (a_en && !a_write) a_read_data <= memory[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_en && b_write) memory[b_addr] <= b_write_data;
    if (b_en && !b_write) b_read_data <= memory[b_addr];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (a_en && a_write && b_en && a_addr == b_addr)
      $fatal(1, "lw_ram_2rw %m: port B accesses word %0d that port A writes", a_addr);
    if (b_en && b_write && a_en && a_addr == b_addr)
      $fatal(1, "lw_ram_2rw %m: port A accesses word %0d that port B writes", b_addr);
  end
`endif

endmodule
