// Simple dual-port SRAM, simulation model
module lw_ram_1r1w #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  parameter bit OLD_DATA_ON_COLLISION = 1'b1
) (
  input  logic                  clk,
  input  logic                  write_en,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_en,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WIDTH-1:0]      read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  // a read of the address being written returns the old word
  always_ff @(posedge clk) begin
    if (write_en) memory[write_addr] <= write_data;
    if (read_en) read_data <= memory[read_addr];
  end

  // Without the old-data promise the FPGA mapping drops its collision
  // logic, so the user must never read the word being written.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!OLD_DATA_ON_COLLISION && write_en && read_en && write_addr == read_addr)
      $fatal(1, "lw_ram_1r1w %m: read of word %0d while it is written", read_addr);
  end
`endif

endmodule
