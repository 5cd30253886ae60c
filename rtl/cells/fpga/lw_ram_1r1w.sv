// Simple dual-port RAM, written for EBR inference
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

  if (OLD_DATA_ON_COLLISION) begin : g_old_data
    logic [WIDTH-1:0] memory [DEPTH];

    // a read of the address being written returns the old word
    always_ff @(posedge clk) begin
      if (write_en) memory[write_addr] <= write_data;
      if (read_en) read_data <= memory[read_addr];
    end
  end else begin : g_no_collision
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (write_en) memory[write_addr] <= write_data;
      if (read_en) read_data <= memory[read_addr];
    end
  end

endmodule
