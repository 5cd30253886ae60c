// Read-data FIFO whose owner reserves room before each read command. A clear
// drops every word, including one pushed or fetched in the same cycle.
module lws_read_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 64,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [ADDR_WIDTH-1:0] write_pointer;
  logic [ADDR_WIDTH-1:0] read_pointer;
  logic [ADDR_WIDTH:0]   stored;
  logic                  stored_any;
  logic                  read_en;
  logic                  in_flight;
  logic                  landed;
  logic [WIDTH-1:0]      read_data;
  logic [WIDTH-1:0]      landing;
  logic [1:0]            queued;
  logic [WIDTH-1:0]      queue [3];
  logic                  pop;

  // A word is pushed only into room reserved for it, so the word being
  // written is never the one being read, and the collision logic goes.
  lw_ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OLD_DATA_ON_COLLISION(1'b0)) storage (
    .clk,
    .write_en(push),
    .write_addr(write_pointer),
    .write_data(push_data),
    .read_en,
    .read_addr(read_pointer),
    .read_data
  );

  assign out_valid = queued != 2'd0;
  assign out_data = queue[0];
  assign pop = out_valid && out_ready;

  // The count's neighbours are formed from the register, so the push and
  // the fetch only pick one of them.
  logic [ADDR_WIDTH:0] stored_plus;
  logic [ADDR_WIDTH:0] stored_minus;

  assign stored_plus = stored + 1'b1;
  assign stored_minus = stored - 1'b1;

  // fetch while the queue has room for the words in flight and one more
  assign read_en = stored_any && (3'(queued) - 3'(pop) + 3'(in_flight) + 3'(landed) < 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      in_flight <= 1'b0;
      landed <= 1'b0;
      queued <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      stored_any <= 1'b0;
      in_flight <= 1'b0;
      landed <= 1'b0;
      queued <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (read_en) read_pointer <= read_pointer + 1'b1;
      if (push && !read_en) stored <= stored_plus;
      else if (read_en && !push) stored <= stored_minus;
      stored_any <= push || stored > (ADDR_WIDTH+1)'(1) || (stored == (ADDR_WIDTH+1)'(1) && !read_en);
      in_flight <= read_en;
      landed <= in_flight;
      queued <= queued - 2'(pop) + 2'(landed);
    end
  end

  // The block RAM output is slow, so it lands in a flop before any logic.
  always_ff @(posedge clk) begin
    landing <= read_data;
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (landed) queue[queued - 2'(pop)] <= landing;
  end

endmodule
