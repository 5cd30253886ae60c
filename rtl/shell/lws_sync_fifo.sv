// Single-clock FIFO in lw_ram_1r1w with three output registers, so read_data
// comes from a flop and a word can be taken every cycle.
module lws_sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [WIDTH-1:0]       write_data,

  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data,

  output logic [$clog2(DEPTH):0] count
);

  localparam int AddressWidth = $clog2(DEPTH);
  localparam int CountWidth = AddressWidth + 1;

  logic [AddressWidth-1:0] write_address;
  logic [AddressWidth-1:0] read_address;
  logic [CountWidth-1:0]   ram_count;
  logic                    ram_read;
  logic                    push;
  logic                    pop;
  logic [WIDTH-1:0]        ram_data;

  logic [WIDTH-1:0] held [3];
  logic [1:0]       held_count;
  logic [1:0]       held_after_pop;
  logic             in_flight;

  assign write_ready = !clear && (count < CountWidth'(DEPTH));
  assign push = write_valid && write_ready;
  assign read_valid = held_count != 2'd0;
  assign read_data = held[0];
  assign pop = read_valid && read_ready;
  assign held_after_pop = held_count - 2'(pop);
  assign ram_read = !clear && (ram_count != '0) && (3'(held_count) + 3'(in_flight) <= 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      ram_count <= '0;
      held_count <= '0;
      in_flight <= 1'b0;
      count <= '0;
    end else if (clear) begin
      write_address <= '0;
      read_address <= '0;
      ram_count <= '0;
      held_count <= '0;
      in_flight <= 1'b0;
      count <= '0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (ram_read) read_address <= read_address + 1'b1;
      // push and pop only select among counts formed from the registers
      if (push && !ram_read) ram_count <= ram_count + 1'b1;
      else if (!push && ram_read) ram_count <= ram_count - 1'b1;
      held_count <= held_after_pop + 2'(in_flight);
      in_flight <= ram_read;
      if (push && !pop) count <= count + 1'b1;
      else if (!push && pop) count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (in_flight && held_after_pop == 2'(i)) held[i] <= ram_data;
      else if (pop && i < 2) held[i] <= held[i+1];
    end
  end

  lw_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_storage (
    .clk(clk),
    .write_en(push),
    .write_addr(write_address),
    .write_data(write_data),
    .read_en(ram_read),
    .read_addr(read_address),
    .read_data(ram_data));

endmodule
