// Register-bus boundary between the core clock and the divided register clock
//
// A request from the full-rate side is held until the divided side samples
// it, which happens on the core edge that ends a cycle with the divider's
// phase high. The response is taken back on the next such cycle, once. We use
// the divider's phase and never its clock enable, because the enable is tied
// high in the ASIC mapping and would release the request on an edge where the
// divided clock does not rise.
module lw_reg_boundary #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  phase,

  // full-rate side
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic                  req_write,
  input  logic [ADDR_WIDTH-1:0] req_addr,
  input  logic [DATA_WIDTH-1:0] req_write_data,
  output logic                  rsp_valid,
  output logic [DATA_WIDTH-1:0] rsp_read_data,

  // divided side
  input  logic                  clk_div,
  input  logic                  clk_div_en,
  output logic                  div_req_valid,
  output logic                  div_req_write,
  output logic [ADDR_WIDTH-1:0] div_req_addr,
  output logic [DATA_WIDTH-1:0] div_req_write_data,
  input  logic                  div_rsp_valid,
  input  logic [DATA_WIDTH-1:0] div_rsp_read_data
);

  typedef enum logic [1:0] {Idle, Held, Waiting} state_t;

  state_t                state;
  logic                  hold_write;
  logic [ADDR_WIDTH-1:0] hold_addr;
  logic [DATA_WIDTH-1:0] hold_write_data;
  logic                  taken;

  // full-rate side
  // Idle is also the reset state, so rst_n itself holds ready low in reset. A
  // request offered in the first cycle after reset is still taken.
  assign req_ready = rst_n && state == Idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      rsp_valid <= 1'b0;
      rsp_read_data <= '0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        Idle:    if (req_valid) state <= Held;
        Held:    if (phase) state <= Waiting;
        Waiting: if (phase && div_rsp_valid) begin
          state <= Idle;
          rsp_valid <= 1'b1;
          rsp_read_data <= div_rsp_read_data;
        end
        default: state <= Idle;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      hold_write <= req_write;
      hold_addr <= req_addr;
      hold_write_data <= req_write_data;
    end
  end

  // divided side samples the held request
  assign taken = (state == Held);

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) div_req_valid <= 1'b0;
    else if (clk_div_en) div_req_valid <= taken;
  end

  always_ff @(posedge clk_div) begin
    if (clk_div_en && taken) begin
      div_req_write <= hold_write;
      div_req_addr <= hold_addr;
      div_req_write_data <= hold_write_data;
    end
  end

endmodule
