// Host bridge: USB FIFO link and packets on clk_usb, register bus master and
// trace readout on clk_core, SDRAM access and the result ring on clk_mem
module lws_host_bridge (
  // USB domain
  input  logic         clk_usb,
  input  logic         rst_usb_n,
  input  logic [7:0]   usb_data_in,
  input  logic         usb_rxf_n,
  input  logic         usb_txe_n,
  output logic [7:0]   usb_data_out,
  output logic         usb_data_oe,
  output logic [7:0]   usb_data_release,
  output logic         usb_rd_n,
  output logic         usb_wr_n,
  output logic         usb_oe_n,
  output logic         usb_siwu_n,
  output logic         usb_transmit_fault,
  output logic [1:0]   sensor_reset_n,
  output logic [1:0]   sensor_scl_pull,
  output logic [1:0]   sensor_sda_pull,
  input  logic [1:0]   sensor_scl,
  input  logic [1:0]   sensor_sda,

  // core domain
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         reg_req_valid,
  input  logic         reg_req_ready,
  output logic         reg_req_write,
  output logic [9:0]   reg_req_address,
  output logic [31:0]  reg_req_write_data,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_read_data,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [31:0]  result_data,
  input  logic         result_last,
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
  input  logic         trace_read_last,

  // memory domain
  input  logic         clk_mem,
  input  logic         rst_mem_n,
  output logic         host_cmd_valid,
  input  logic         host_cmd_ready,
  output logic         host_cmd_write,
  output logic [22:0]  host_cmd_address,
  output logic [6:0]   host_cmd_length,
  output logic         host_write_valid,
  input  logic         host_write_ready,
  output logic [31:0]  host_write_data,
  input  logic         host_write_done,
  input  logic         host_write_error,
  input  logic         host_read_valid,
  input  logic [31:0]  host_read_data,
  input  logic         host_read_last,
  input  logic         host_read_error,
  output logic         ring_full
);

  // partner resets and sensor pins, seen from clk_usb
  logic       core_running;
  logic       memory_running;
  logic [3:0] sensor_input;

  lw_sync_cell #(.WIDTH(2)) u_reset_sync (
    .clk(clk_usb), .rst_n(rst_usb_n), .d({rst_mem_n, rst_core_n}), .q({memory_running, core_running}));
  lw_sync_cell #(.WIDTH(4)) u_sensor_sync (
    .clk(clk_usb), .rst_n(rst_usb_n), .d({sensor_sda[1], sensor_scl[1], sensor_sda[0], sensor_scl[0]}),
    .q(sensor_input));

  // link layer
  logic        receive_load;
  logic [16:0] receive_count;
  logic        receive_valid;
  logic        receive_ready;
  logic [7:0]  receive_data;
  logic        transmit_valid;
  logic        transmit_ready;
  logic [7:0]  transmit_data;
  logic        transmit_last;
  logic        transmit_idle;

  lws_usb_link u_link (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .usb_data_in, .usb_rxf_n, .usb_txe_n, .usb_data_out, .usb_data_oe,
    .usb_data_release, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .receive_load, .receive_count, .receive_valid, .receive_ready, .receive_data,
    .transmit_valid, .transmit_ready, .transmit_data, .transmit_last, .transmit_idle,
    .transmit_fault(usb_transmit_fault));

  // crossings
  logic        core_command_valid, core_command_ready, core_command_flush;
  logic [44:0] core_command_data;
  logic        core_take_valid, core_take_ready, core_take_flush;
  logic [44:0] core_take_data;
  logic        core_answer_valid, core_answer_ready, core_answer_flush;
  logic [33:0] core_answer_data;
  logic        core_response_valid, core_response_ready, core_response_flush;
  logic [33:0] core_response_data;
  logic        memory_command_valid, memory_command_ready, memory_command_flush;
  logic [33:0] memory_command_data;
  logic        memory_take_valid, memory_take_ready, memory_take_flush;
  logic [33:0] memory_take_data;
  logic        memory_answer_valid, memory_answer_ready, memory_answer_flush;
  logic [33:0] memory_answer_data;
  logic [9:0]  memory_answer_level;
  logic        memory_response_valid, memory_response_ready, memory_response_flush;
  logic [33:0] memory_response_data;
  logic [4:0]  unused_level_a, unused_level_b, unused_level_c, unused_level_d;
  logic [4:0]  unused_level_e, unused_level_f;
  logic [9:0]  unused_level_g;

  lws_async_fifo #(.WIDTH(45), .DEPTH(16)) u_core_commands (
    .write_clk(clk_usb), .write_rst_n(rst_usb_n),
    .write_valid(core_command_valid), .write_ready(core_command_ready), .write_data(core_command_data),
    .write_level(unused_level_a), .write_flush(core_command_flush),
    .read_clk(clk_core), .read_rst_n(rst_core_n),
    .read_valid(core_take_valid), .read_ready(core_take_ready), .read_data(core_take_data),
    .read_level(unused_level_b), .read_flush(core_take_flush));

  lws_async_fifo #(.WIDTH(34), .DEPTH(16)) u_core_answers (
    .write_clk(clk_core), .write_rst_n(rst_core_n),
    .write_valid(core_answer_valid), .write_ready(core_answer_ready), .write_data(core_answer_data),
    .write_level(unused_level_c), .write_flush(core_answer_flush),
    .read_clk(clk_usb), .read_rst_n(rst_usb_n),
    .read_valid(core_response_valid), .read_ready(core_response_ready), .read_data(core_response_data),
    .read_level(unused_level_d), .read_flush(core_response_flush));

  lws_async_fifo #(.WIDTH(34), .DEPTH(16)) u_memory_commands (
    .write_clk(clk_usb), .write_rst_n(rst_usb_n),
    .write_valid(memory_command_valid), .write_ready(memory_command_ready), .write_data(memory_command_data),
    .write_level(unused_level_e), .write_flush(memory_command_flush),
    .read_clk(clk_mem), .read_rst_n(rst_mem_n),
    .read_valid(memory_take_valid), .read_ready(memory_take_ready), .read_data(memory_take_data),
    .read_level(unused_level_f), .read_flush(memory_take_flush));

  lws_async_fifo #(.WIDTH(34), .DEPTH(512)) u_memory_answers (
    .write_clk(clk_mem), .write_rst_n(rst_mem_n),
    .write_valid(memory_answer_valid), .write_ready(memory_answer_ready), .write_data(memory_answer_data),
    .write_level(memory_answer_level), .write_flush(memory_answer_flush),
    .read_clk(clk_usb), .read_rst_n(rst_usb_n),
    .read_valid(memory_response_valid), .read_ready(memory_response_ready), .read_data(memory_response_data),
    .read_level(unused_level_g), .read_flush(memory_response_flush));

  // packets
  lws_host_packets u_packets (
    .clk(clk_usb), .rst_n(rst_usb_n),
    .receive_load, .receive_count, .receive_valid, .receive_ready, .receive_data,
    .transmit_valid, .transmit_ready, .transmit_data, .transmit_last,
    .core_command_valid, .core_command_ready, .core_command_data,
    .core_response_valid, .core_response_ready, .core_response_data,
    .core_flush(core_command_flush || core_response_flush), .core_in_reset(!core_running),
    .memory_command_valid, .memory_command_ready, .memory_command_data,
    .memory_response_valid, .memory_response_ready, .memory_response_data,
    .memory_flush(memory_command_flush || memory_response_flush), .memory_in_reset(!memory_running),
    .sensor_reset_n, .sensor_scl_pull, .sensor_sda_pull, .sensor_input);

  // core side
  lws_host_core u_core_side (
    .clk(clk_core), .rst_n(rst_core_n),
    .command_valid(core_take_valid), .command_ready(core_take_ready), .command_data(core_take_data),
    .command_flush(core_take_flush),
    .response_valid(core_answer_valid), .response_ready(core_answer_ready), .response_data(core_answer_data),
    .response_flush(core_answer_flush),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_address, .reg_req_write_data,
    .reg_rsp_valid, .reg_rsp_read_data,
    .trace_reg_valid, .trace_reg_write, .trace_reg_index, .trace_reg_write_data, .trace_reg_read_data,
    .trace_read_start, .trace_read_stop, .trace_read_busy, .trace_read_words,
    .trace_read_valid, .trace_read_ready, .trace_read_data, .trace_read_last);

  // memory side
  logic        dma_cmd_valid, dma_cmd_ready;
  logic [22:0] dma_cmd_address;
  logic [6:0]  dma_cmd_length;
  logic        dma_write_valid, dma_write_ready, dma_write_done;
  logic [31:0] dma_write_data;
  logic        ring_reg_valid, ring_reg_write, ring_reg_done, ring_reg_refused;
  logic [2:0]  ring_reg_index;
  logic [31:0] ring_reg_write_data, ring_reg_read_data;
  logic [22:0] ring_base, ring_size, ring_read_offset, ring_words;
  logic        ring_read_busy, ring_advance;
  logic [13:0] ring_advance_words;

  lws_host_memory u_memory_side (
    .clk(clk_mem), .rst_n(rst_mem_n),
    .command_valid(memory_take_valid), .command_ready(memory_take_ready), .command_data(memory_take_data),
    .command_flush(memory_take_flush),
    .response_valid(memory_answer_valid), .response_ready(memory_answer_ready),
    .response_data(memory_answer_data), .response_flush(memory_answer_flush),
    .response_level(memory_answer_level),
    .dma_cmd_valid, .dma_cmd_ready, .dma_cmd_address, .dma_cmd_length,
    .dma_write_valid, .dma_write_ready, .dma_write_data, .dma_write_done,
    .ring_reg_valid, .ring_reg_write, .ring_reg_index, .ring_reg_write_data,
    .ring_reg_done, .ring_reg_refused, .ring_reg_read_data,
    .ring_base, .ring_size, .ring_read_offset, .ring_words, .ring_read_busy,
    .ring_advance, .ring_advance_words,
    .host_cmd_valid, .host_cmd_ready, .host_cmd_write, .host_cmd_address, .host_cmd_length,
    .host_write_valid, .host_write_ready, .host_write_data, .host_write_done, .host_write_error,
    .host_read_valid, .host_read_data, .host_read_last, .host_read_error);

  lws_result_dma u_result_dma (
    .clk_core, .rst_core_n,
    .result_valid, .result_ready, .result_data, .result_last,
    .clk(clk_mem), .rst_n(rst_mem_n),
    .dma_cmd_valid, .dma_cmd_ready, .dma_cmd_address, .dma_cmd_length,
    .dma_write_valid, .dma_write_ready, .dma_write_data, .dma_write_done,
    .reg_valid(ring_reg_valid), .reg_write(ring_reg_write), .reg_index(ring_reg_index),
    .reg_write_data(ring_reg_write_data), .reg_done(ring_reg_done), .reg_refused(ring_reg_refused),
    .reg_read_data(ring_reg_read_data),
    .ring_base, .ring_size, .ring_read_offset, .ring_words, .ring_read_busy,
    .ring_advance, .ring_advance_words, .ring_full);

  logic unused;
  assign unused = ^{transmit_idle, unused_level_a, unused_level_b, unused_level_c, unused_level_d,
                    unused_level_e, unused_level_f, unused_level_g};

endmodule
