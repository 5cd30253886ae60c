// Single-clock FIFO in lw_ram_1r1w. The RAM word lands in a flop of its own
// before it joins three output registers, so read_data comes from a flop and
// a word can be taken every cycle at the memory clock.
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
  localparam int Held = 4;

  logic [AddressWidth-1:0] write_address;
  logic [AddressWidth-1:0] read_address;
  logic [CountWidth-1:0]   ram_count;
  logic                    ram_holds_words;
  logic                    ram_read;
  logic                    push;
  logic                    pop;
  logic [WIDTH-1:0]        ram_data;
  logic [WIDTH-1:0]        landing;
  logic                    in_flight;
  logic                    landed;

  logic [WIDTH-1:0] held [Held];
  logic [2:0]       held_count;
  logic [2:0]       held_count_next;
  logic             held_any;
  logic             held_many;

  assign write_ready = !clear && (count < CountWidth'(DEPTH));
  assign push = write_valid && write_ready;
  assign read_valid = held_any;
  assign read_data = held[0];
  assign pop = held_any && read_ready;
  assign held_count_next = held_count - 3'(pop) + 3'(landed);

  // A RAM read is started from registered counts only.
  assign ram_read = !clear && ram_holds_words
                  && (held_count + 3'(in_flight) + 3'(landed) <= 3'(Held - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      ram_count <= '0;
      ram_holds_words <= 1'b0;
      held_count <= '0;
      held_any <= 1'b0;
      held_many <= 1'b0;
      in_flight <= 1'b0;
      landed <= 1'b0;
      count <= '0;
    end else if (clear) begin
      write_address <= '0;
      read_address <= '0;
      ram_count <= '0;
      ram_holds_words <= 1'b0;
      held_count <= '0;
      held_any <= 1'b0;
      held_many <= 1'b0;
      in_flight <= 1'b0;
      landed <= 1'b0;
      count <= '0;
    end else begin
      if (push) write_address <= write_address + 1'b1;
      if (ram_read) read_address <= read_address + 1'b1;
      if (push && !ram_read) ram_count <= ram_count + 1'b1;
      else if (!push && ram_read) ram_count <= ram_count - 1'b1;
      ram_holds_words <= push || (ram_read ? ram_count > CountWidth'(1) : ram_count != '0);
      held_count <= held_count_next;
      held_any <= landed || held_many || (held_any && !pop);
      held_many <= held_count_next >= 3'd2;
      in_flight <= ram_read;
      landed <= in_flight;
      if (push && !pop) count <= count + 1'b1;
      else if (!push && pop) count <= count - 1'b1;
    end
  end

  // Where the landed word goes with and without a pop is registered a
  // cycle ahead, so a pop only makes the last choice between the two.
  logic [Held-1:0] land_keep;
  logic [Held-1:0] land_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_keep <= '0;
      land_shift <= '0;
    end else begin
      for (int i = 0; i < Held; i++) begin
        land_keep[i] <= in_flight && !clear && held_count_next == 3'(i);
        land_shift[i] <= in_flight && !clear && held_count_next == 3'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    landing <= ram_data;
    for (int i = 0; i < Held; i++) begin
      if (pop) held[i] <= land_shift[i] ? landing : (i < Held - 1 ? held[i+1] : held[i]);
      else if (land_keep[i]) held[i] <= landing;
    end
  end

  // The FIFO never reads the word being written, so no bypass is needed.
  lw_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OLD_DATA_ON_COLLISION(1'b0)) u_storage (
    .clk(clk),
    .write_en(push),
    .write_addr(write_address),
    .write_data(write_data),
    .read_en(ram_read),
    .read_addr(read_address),
    .read_data(ram_data));

endmodule
