// Read-data stream from the memory domain to the core. It counts the requests
// that the core has outstanding on this stream, and while the memory domain is
// in reset it answers each of them with one word that has last and error set.
// Words still in the FIFO at that time are held back until it has flushed.
module lws_error_stream #(
  parameter int DEPTH = 512,
  parameter int COUNT_WIDTH = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        mem_in_reset,
  input  logic        request,
  output logic        valid,
  input  logic        ready,
  output logic [31:0] data,
  output logic        last,
  output logic        error,

  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        mem_valid,
  output logic        mem_ready,
  input  logic [31:0] mem_data,
  input  logic        mem_last,
  input  logic        mem_error
);

  logic                   fifo_valid, fifo_ready, failing;
  logic [33:0]            fifo_data;
  logic [COUNT_WIDTH-1:0] outstanding;

  lws_async_fifo #(.WIDTH(34), .DEPTH(DEPTH)) u_fifo (
    .write_clk(clk_mem), .write_rst_n(rst_mem_n),
    .write_valid(mem_valid), .write_ready(mem_ready), .write_data({mem_last, mem_error, mem_data}),
    .write_level(), .write_flush(),
    .read_clk(clk_core), .read_rst_n(rst_core_n),
    .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_data),
    .read_level(), .read_flush());

  always_comb begin
    if (failing) begin
      valid = 1'b1;
      {last, error, data} = {1'b1, 1'b1, 32'd0};
      fifo_ready = 1'b0;
    end else begin
      valid = fifo_valid && !mem_in_reset;
      {last, error, data} = fifo_data;
      fifo_ready = ready && !mem_in_reset;
    end
  end

  // The error words stop once nothing is owed, even while the memory domain
  // is still in reset, because a word owed to no request would be taken as
  // the first word of the next one.
  logic [COUNT_WIDTH-1:0] outstanding_next;

  assign outstanding_next = outstanding + COUNT_WIDTH'(request) - COUNT_WIDTH'(valid && ready && last);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= '0;
      failing <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      if (outstanding_next == '0) failing <= 1'b0;
      else if (mem_in_reset) failing <= 1'b1;
    end
  end

endmodule
