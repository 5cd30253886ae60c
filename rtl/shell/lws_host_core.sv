// Core side of the host bridge on clk_core: register bus master for the core
// window, trace register access and trace readout. Each command from the USB
// side gets a header entry (status and byte count) and its payload words. A
// flush of either crossing during a command means the USB side has been reset,
// so the answer is dropped, but a register access already on the bus finishes.
module lws_host_core (
  input  logic         clk,
  input  logic         rst_n,

  // commands and answers through the crossings
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [44:0]  command_data,
  input  logic         command_flush,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [33:0]  response_data,
  input  logic         response_flush,

  // core register bus
  output logic         reg_req_valid,
  input  logic         reg_req_ready,
  output logic         reg_req_write,
  output logic [9:0]   reg_req_address,
  output logic [31:0]  reg_req_write_data,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_read_data,

  // trace capture
  output logic         trace_reg_valid,
  output logic         trace_reg_write,
  output logic [3:0]   trace_reg_index,
  output logic [31:0]  trace_reg_write_data,
  input  logic [31:0]  trace_reg_read_data,
  output logic         trace_read_start,
  output logic         trace_read_stop,
  input  logic         trace_read_busy,
  input  logic [13:0]  trace_read_words,
  input  logic         trace_read_valid,
  output logic         trace_read_ready,
  input  logic [31:0]  trace_read_data,
  input  logic         trace_read_last
);

  localparam logic [7:0] StatusOk = 8'h00;
  localparam logic [7:0] StatusBusy = 8'h06;

  localparam logic [1:0] KindRegister = 2'd0;
  localparam logic [1:0] KindTraceRegister = 2'd1;

  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateBus = 3'd1;
  localparam logic [2:0] StateBusWait = 3'd2;
  localparam logic [2:0] StateTraceWait = 3'd3;
  localparam logic [2:0] StateHeader = 3'd4;
  localparam logic [2:0] StateValue = 3'd5;
  localparam logic [2:0] StateStream = 3'd6;

  logic [2:0]  state;
  logic        write;
  logic [31:0] value;
  logic [7:0]  status;
  logic [15:0] byte_count;
  logic        abandoned;
  logic        streaming;

  assign command_ready = state == StateIdle;
  assign reg_req_valid = state == StateBus;
  assign trace_reg_valid = command_valid && command_ready && command_data[44:43] == KindTraceRegister;
  assign trace_reg_write = command_data[42];
  assign trace_reg_index = command_data[37:34];
  assign trace_reg_write_data = command_data[31:0];

  // answers
  always_comb begin
    response_valid = 1'b0;
    response_data = {1'b1, 1'b0, byte_count, 8'd0, status};
    trace_read_ready = 1'b0;
    case (state)
      StateHeader: response_valid = !abandoned;
      StateValue: begin
        response_valid = !abandoned;
        response_data = {2'b00, value};
      end
      StateStream: begin
        response_valid = trace_read_valid && !abandoned;
        response_data = {2'b00, trace_read_data};
        trace_read_ready = response_ready || abandoned;
      end
      default: ;
    endcase
  end

  assign trace_read_start = (state == StateHeader) && streaming && response_ready && !abandoned;
  assign trace_read_stop = (state == StateStream) && abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      write <= 1'b0;
      value <= '0;
      status <= StatusOk;
      byte_count <= '0;
      abandoned <= 1'b0;
      streaming <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_address <= '0;
      reg_req_write_data <= '0;
    end else begin
      if (state != StateIdle && (command_flush || response_flush)) abandoned <= 1'b1;

      case (state)
        StateIdle: begin
          abandoned <= 1'b0;
          streaming <= 1'b0;
          status <= StatusOk;
          if (command_valid) begin
            write <= command_data[42];
            reg_req_write <= command_data[42];
            reg_req_address <= command_data[41:32];
            reg_req_write_data <= command_data[31:0];
            byte_count <= command_data[42] ? 16'd0 : 16'd4;
            case (command_data[44:43])
              KindRegister: state <= StateBus;
              KindTraceRegister: state <= StateTraceWait;
              default: begin
                streaming <= !trace_read_busy;
                status <= trace_read_busy ? StatusBusy : StatusOk;
                byte_count <= trace_read_busy ? 16'd0 : {trace_read_words, 2'b00};
                state <= StateHeader;
              end
            endcase
          end
        end

        StateBus: if (reg_req_ready) state <= StateBusWait;

        StateBusWait: begin
          if (reg_rsp_valid) begin
            value <= reg_rsp_read_data;
            state <= StateHeader;
          end
        end

        StateTraceWait: begin
          value <= trace_reg_read_data;
          state <= StateHeader;
        end

        StateHeader: begin
          if (abandoned) state <= StateIdle;
          else if (response_ready) begin
            if (streaming) state <= StateStream;
            else if (write) state <= StateIdle;
            else state <= StateValue;
          end
        end

        StateValue: if (abandoned || response_ready) state <= StateIdle;

        StateStream: begin
          if (abandoned || (trace_read_valid && response_ready && trace_read_last)) state <= StateIdle;
        end

        default: state <= StateIdle;
      endcase
    end
  end

endmodule
