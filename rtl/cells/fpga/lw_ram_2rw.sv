// True dual-port RAM, written for EBR inference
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

  // The users never touch the word that the other port writes in the same
  // cycle, so no collision logic is needed (the ASIC model asserts it).
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // read data holds on a write cycle
  always_ff @(posedge clk) begin
    if (a_en && a_write) memory[a_addr] <= a_write_data;
    if (a_en && !a_write) a_read_data <= memory[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_en && b_write) memory[b_addr] <= b_write_data;
    if (b_en && !b_write) b_read_data <= memory[b_addr];
  end

endmodule
