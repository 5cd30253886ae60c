// Host bridge and trace capture against the USB host model, a register stub,
// a result record source and a stand-in for the arbiter's host port
`timescale 1ps / 1ps

module tb_host;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_usb_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;

  initial forever #10000 clk_core = !clk_core;
  initial forever #3750 clk_mem = !clk_mem;

  // USB host
  logic       clk_usb;
  logic [7:0] usb_data_in;
  logic       usb_rxf_n, usb_txe_n;
  logic [7:0] usb_data_out;
  logic       usb_data_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, usb_transmit_fault;

  usb_host_model host (
    .clkout(clk_usb), .data(usb_data_in), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .fpga_data(usb_data_out), .fpga_data_oe(usb_data_oe), .rd_n(usb_rd_n), .wr_n(usb_wr_n),
    .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  // bridge
  logic [1:0]   sensor_reset_n, sensor_scl_pull, sensor_sda_pull;
  logic [1:0]   sensor_scl = 2'b11;
  logic [1:0]   sensor_sda = 2'b11;
  logic         reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  logic [9:0]   reg_req_address;
  logic [31:0]  reg_req_write_data, reg_rsp_read_data;
  logic         result_valid, result_ready, result_last;
  logic [31:0]  result_data;
  logic         trace_reg_valid, trace_reg_write;
  logic [3:0]   trace_reg_index;
  logic [31:0]  trace_reg_write_data, trace_reg_read_data;
  logic         trace_read_start, trace_read_stop, trace_read_busy;
  logic [13:0]  trace_read_words;
  logic         trace_read_valid, trace_read_ready, trace_read_last;
  logic [31:0]  trace_read_data;
  logic         host_cmd_valid, host_cmd_ready, host_cmd_write;
  logic [22:0]  host_cmd_address;
  logic [6:0]   host_cmd_length;
  logic         host_write_valid, host_write_ready, host_write_done, host_write_error;
  logic [31:0]  host_write_data;
  logic         host_read_valid, host_read_last, host_read_error;
  logic [31:0]  host_read_data;
  logic         ring_full;
  logic [431:0] trace_tap;

  lws_host_bridge dut (
    .clk_usb, .rst_usb_n, .usb_data_in, .usb_rxf_n, .usb_txe_n, .usb_data_out, .usb_data_oe,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n, .usb_transmit_fault,
    .sensor_reset_n, .sensor_scl_pull, .sensor_sda_pull, .sensor_scl, .sensor_sda,
    .clk_core, .rst_core_n, .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_address,
    .reg_req_write_data, .reg_rsp_valid, .reg_rsp_read_data,
    .result_valid, .result_ready, .result_data, .result_last,
    .trace_reg_valid, .trace_reg_write, .trace_reg_index, .trace_reg_write_data, .trace_reg_read_data,
    .trace_read_start, .trace_read_stop, .trace_read_busy, .trace_read_words,
    .trace_read_valid, .trace_read_ready, .trace_read_data, .trace_read_last,
    .clk_mem, .rst_mem_n, .host_cmd_valid, .host_cmd_ready, .host_cmd_write, .host_cmd_address,
    .host_cmd_length, .host_write_valid, .host_write_ready, .host_write_data, .host_write_done,
    .host_write_error, .host_read_valid, .host_read_data, .host_read_last, .host_read_error,
    .ring_full);

  lws_trace trace (
    .clk(clk_core), .rst_n(rst_core_n), .trace_tap,
    .reg_valid(trace_reg_valid), .reg_write(trace_reg_write), .reg_index(trace_reg_index),
    .reg_write_data(trace_reg_write_data), .reg_read_data(trace_reg_read_data),
    .read_start(trace_read_start), .read_stop(trace_read_stop), .read_busy(trace_read_busy),
    .read_words(trace_read_words), .read_valid(trace_read_valid), .read_ready(trace_read_ready),
    .read_data(trace_read_data), .read_last(trace_read_last));

  host_port_stub port (
    .clk(clk_mem), .rst_n(rst_mem_n), .cmd_valid(host_cmd_valid), .cmd_ready(host_cmd_ready),
    .cmd_write(host_cmd_write), .cmd_address(host_cmd_address), .cmd_length(host_cmd_length),
    .write_valid(host_write_valid), .write_ready(host_write_ready), .write_data(host_write_data),
    .write_done(host_write_done), .write_error(host_write_error), .read_valid(host_read_valid),
    .read_data(host_read_data), .read_last(host_read_last), .read_error(host_read_error));

  // checks
  int passed = 0;
  int failed = 0;
  int stub_errors = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass %s", name);
    end else begin
      failed++;
      $display("FAIL %s at %0t ps", name, $time);
    end
    $fflush();
  endfunction

  function automatic void stub_error(input string message);
    stub_errors++;
    if (stub_errors <= 10) $display("FAIL stub at %0t ps: %s", $time, message);
  endfunction

  // trace tap: group g holds {g, cycle, ~cycle, cycle}
  logic [31:0] core_cycle = '0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int g = 0; g < 4; g++)
      trace_tap[108 * g +: 108] <= {12'(g), core_cycle, ~core_cycle, core_cycle};
  end

  // core register block stand-in, reset value 0xC0DE_0000 + offset
  logic [31:0] registers [256];
  int          register_delay = 0;
  bit          register_busy = 1'b0;
  bit          register_stall = 1'b0;
  logic [7:0]  register_index;
  bit          stub_write;
  logic [31:0] register_data;

  assign reg_req_ready = rst_core_n && !register_busy && !register_stall;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < 256; i++) registers[i] = 32'hC0DE_0000 + 32'(4 * i);
      register_busy <= 1'b0;
      reg_rsp_valid <= 1'b0;
      reg_rsp_read_data <= '0;
    end else begin
      reg_rsp_valid <= 1'b0;
      if (reg_req_valid && reg_req_ready) begin
        if (reg_req_address[1:0] != 2'b00) stub_error("misaligned core register address");
        register_busy <= 1'b1;
        register_delay = $urandom_range(7, 1);
        register_index = reg_req_address[9:2];
        stub_write = reg_req_write;
        register_data = reg_req_write_data;
      end else if (register_busy) begin
        register_delay--;
        if (register_delay == 0) begin
          register_busy <= 1'b0;
          reg_rsp_valid <= 1'b1;
          if (stub_write) begin
            registers[register_index] = register_data;
            reg_rsp_read_data <= '0;
          end else reg_rsp_read_data <= registers[register_index];
        end
      end
    end
  end

  // register bus events of the access in progress, for the core reset checks
  bit access_taken = 1'b0;
  bit access_answered = 1'b0;
  bit access_cut = 1'b0;
  bit access_reset = 1'b0;

  always @(posedge clk_core) begin
    if (reg_req_valid && reg_req_ready) access_taken = 1'b1;
    if (reg_rsp_valid) access_answered = 1'b1;
  end

  always @(negedge rst_core_n) begin
    access_reset = 1'b1;
    if (access_taken && !access_answered) access_cut = 1'b1;
  end

  task automatic access_start();
    access_taken = 1'b0;
    access_answered = 1'b0;
    access_cut = 1'b0;
    access_reset = 1'b0;
  endtask

  // result records: magic, sequence, filler, sum
  typedef logic [31:0] words_t [$];
  words_t records_done [$];
  int     records_wanted = 0;
  int     record_length = 0;
  int     record_sequence = 0;
  logic [31:0] record [$];
  int     record_position = 0;
  int     ready_low_cycles = 0;

  function automatic void new_record();
    int length;
    logic [31:0] sum;
    length = (record_length != 0) ? record_length : $urandom_range(300, 20);
    record.delete();
    record.push_back(32'h4C57_0110);
    record.push_back(32'(record_sequence));
    record_sequence++;
    for (int i = 2; i < length - 1; i++) record.push_back($urandom);
    sum = '0;
    foreach (record[i]) sum += record[i];
    record.push_back(sum);
    record_position = 0;
  endfunction

  initial begin
    result_valid = 1'b0;
    result_data = '0;
    result_last = 1'b0;
    forever begin
      @(posedge clk_core);
      if (result_valid && !result_ready && rst_core_n) ready_low_cycles++;
      if (!rst_core_n || !rst_mem_n) begin
        // the formatter drops a record that either reset cuts
        #100;
        result_valid = 1'b0;
        if (record.size() != 0 && record_position != 0) record.delete();
        continue;
      end
      if (result_valid && result_ready) begin
        if (result_last) begin
          records_done.push_back(record);
          record.delete();
        end else record_position++;
      end
      #100;
      if (!result_valid || result_ready) begin
        if (record.size() == 0 && records_wanted > 0) begin
          records_wanted--;
          new_record();
        end
        result_valid = record.size() != 0 && (record_position < record.size());
        if (result_valid) begin
          result_data = record[record_position];
          result_last = record_position == record.size() - 1;
        end
      end
    end
  end

  // packets
  byte next_tag = 8'h10;

  function automatic void put32(ref byte bytes [$], input logic [31:0] value);
    for (int i = 0; i < 4; i++) bytes.push_back(byte'(value[8 * i +: 8]));
  endfunction

  function automatic void put16(ref byte bytes [$], input int value);
    bytes.push_back(byte'(value & 255));
    bytes.push_back(byte'((value >> 8) & 255));
  endfunction

  function automatic logic [31:0] get32(input byte bytes [$], input int at);
    return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
  endfunction

  function automatic void packet(ref byte bytes [$], input byte opcode, input byte tag,
                                 input byte payload [$], input bit corrupt);
    byte sum;
    bytes.delete();
    bytes.push_back(8'hA5);
    bytes.push_back(opcode);
    bytes.push_back(tag);
    put16(bytes, payload.size());
    foreach (payload[i]) bytes.push_back(payload[i]);
    sum = 0;
    foreach (bytes[i]) sum += bytes[i];
    bytes.push_back(byte'(-sum + (corrupt ? 1 : 0)));
  endfunction

  byte    status;
  byte    answer [$];
  bit     answered;
  bit     check_good;
  int     protocol_errors = 0;

  task automatic transact(input byte opcode, input byte payload [$], input bit corrupt = 1'b0,
                          input longint timeout = 400000);
    byte bytes [$];
    byte response [$];
    byte tag;
    byte sum;
    tag = next_tag;
    next_tag++;
    packet(bytes, opcode, tag, payload, corrupt);
    host.send(bytes);
    host.receive_packet(timeout, answered, response);
    answer.delete();
    status = 8'hFF;
    check_good = 1'b0;
    if (!answered) return;
    if (response[0] != 8'h5A || response[1] != opcode || response[2] != tag) begin
      protocol_errors++;
      $display("FAIL response header %h %h %h for opcode %h tag %h", response[0], response[1],
               response[2], opcode, tag);
    end
    status = response[3];
    sum = 0;
    foreach (response[i]) sum += response[i];
    check_good = sum == 0;
    for (int i = 6; i < response.size() - 1; i++) answer.push_back(response[i]);
  endtask

  task automatic register_read(input int offset, output logic [31:0] value);
    byte payload [$];
    put16(payload, offset);
    transact(8'h01, payload);
    value = (answer.size() >= 4) ? get32(answer, 0) : 32'hX;
  endtask

  task automatic register_write(input int offset, input logic [31:0] value);
    byte payload [$];
    put16(payload, offset);
    put32(payload, value);
    transact(8'h02, payload);
  endtask

  task automatic memory_write(input int address, input logic [31:0] words [$], input bit corrupt = 1'b0);
    byte payload [$];
    put32(payload, address);
    put16(payload, words.size());
    foreach (words[i]) put32(payload, words[i]);
    transact(8'h04, payload, corrupt);
  endtask

  task automatic memory_read(input int address, input int count);
    byte payload [$];
    put32(payload, address);
    put16(payload, count);
    transact(8'h03, payload);
  endtask

  task automatic ring_read(input int maximum);
    byte payload [$];
    put16(payload, maximum);
    transact(8'h05, payload);
  endtask

  function automatic bit memory_answer_good(input int address, input int count);
    if (answer.size() != 4 * count) return 1'b0;
    for (int i = 0; i < count; i++) begin
      int word;
      word = address / 4 + i;
      if (get32(answer, 4 * i) != (port.memory.exists(word) ? port.memory[word] : 32'hDEAD_0000 ^ 32'(word)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_usb(input int cycles);
    repeat (cycles) @(posedge clk_usb);
  endtask

  // reads the ring until it is empty and appends the words
  logic [31:0] ring_stream [$];

  task automatic drain_ring(input int maximum, output bit good);
    good = 1'b1;
    forever begin
      ring_read(maximum);
      if (status != 0 || !check_good || answer.size() % 4 != 0) begin
        good = 1'b0;
        return;
      end
      for (int i = 0; i < answer.size(); i += 4) ring_stream.push_back(get32(answer, i));
      if (answer.size() == 0) return;
    end
  endtask

  function automatic bit ring_matches(output int compared);
    int at;
    at = 0;
    compared = 0;
    foreach (records_done[r]) begin
      foreach (records_done[r][i]) begin
        if (at >= ring_stream.size() || ring_stream[at] !== records_done[r][i]) return 1'b0;
        at++;
      end
      compared++;
    end
    return at == ring_stream.size();
  endfunction

  // A core reset may also lose whole records still in the crossing, so the
  // ring must hold complete records in order, with whole records missing only
  // before the last `tail` ones.
  function automatic bit ring_holds_records(input int tail, output int compared);
    int at;
    at = 0;
    compared = 0;
    foreach (records_done[r]) begin
      bit whole;
      whole = at + records_done[r].size() <= ring_stream.size();
      for (int i = 0; whole && i < records_done[r].size(); i++) whole = ring_stream[at + i] === records_done[r][i];
      if (whole) begin
        at += records_done[r].size();
        compared++;
      end else if (r >= records_done.size() - tail) return 1'b0;
    end
    return at == ring_stream.size();
  endfunction

  task automatic wait_results_idle();
    while (records_wanted != 0 || record.size() != 0) @(posedge clk_core);
    repeat (400) @(posedge clk_mem);
  endtask

  // domain resets, released on an edge of their own clock
  task automatic reset_usb(input int cycles);
    rst_usb_n = 1'b0;
    repeat (cycles) @(posedge clk_usb);
    #2000 rst_usb_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #2000 rst_core_n = 1'b1;
  endtask

  task automatic reset_memory(input int cycles);
    rst_mem_n = 1'b0;
    repeat (cycles) @(posedge clk_mem);
    #1000 rst_mem_n = 1'b1;
  endtask

  // recovery after a lost response, as a host does it
  task automatic resynchronize();
    byte tag;
    byte bytes [$];
    byte response [$];
    byte none [$];
    bit  complete;
    wait_usb(200);
    host.discard_received();
    tag = next_tag;
    next_tag++;
    packet(bytes, 8'h00, tag, none, 1'b0);
    host.send(bytes);
    repeat (8) begin
      host.receive_packet(400000, complete, response);
      if (!complete || response[2] == tag) break;
    end
  endtask

  // tests
  logic [31:0] value;
  logic [31:0] counters;
  logic [31:0] words [$];
  byte         none [$];
  int          count;
  bit          good;

  initial begin
    int seed;
    if ($value$plusargs("verilator+seed+%d", seed)) $display("seed %0d", seed);
    else $display("seed default");
    fork
      reset_usb(20);
      reset_core(20);
      reset_memory(40);
    join
    wait_usb(20);

    // NOP and the core window
    transact(8'h00, none);
    check(answered && status == 0 && answer.size() == 0 && check_good, "nop");

    register_read(12'h0C, value);
    check(status == 0 && value == 32'hC0DE_000C, "core register reset value");
    // Offsets below 0x80 keep their reset values for the checks further down.
    good = 1'b1;
    for (int i = 0; i < 20; i++) begin
      int offset;
      logic [31:0] written;
      offset = 4 * $urandom_range(255, 32);
      written = $urandom;
      register_write(offset, written);
      good &= status == 0 && answer.size() == 0;
      register_read(offset, value);
      good &= status == 0 && value == written && check_good;
    end
    check(good, "core register write and read back");

    register_read(12'h0E, value);
    check(status == 8'h04, "misaligned register offset");
    register_read(16'h0500, value);
    check(status == 8'h04, "offset outside the windows");

    // link window
    register_read(16'h0840, value);
    check(status == 0 && value == 32'h3 && sensor_reset_n == 2'b11 && sensor_scl_pull == 0, "sensor control reset");
    register_write(16'h0840, 32'hF0);
    check(status == 0 && sensor_reset_n == 2'b00 && sensor_scl_pull == 2'b11 && sensor_sda_pull == 2'b11,
          "sensor control write");
    register_write(16'h0840, 32'h03);
    sensor_scl = 2'b01;
    sensor_sda = 2'b10;
    wait_usb(4);
    register_read(16'h0844, value);
    check(status == 0 && value == 32'b1001, "sensor input levels");

    // header errors are answered at once, payload bytes are hunted through
    begin
      byte bytes [$];
      byte response [$];
      bit  complete;
      bytes = '{8'hA5, 8'h09, 8'h33, 8'h00, 8'h00, 8'h00};
      host.send(bytes);
      host.receive_packet(100000, complete, response);
      check(complete && response[3] == 8'h01 && response[2] == 8'h33, "unknown opcode");
      bytes = '{8'hA5, 8'h01, 8'h34, 8'h05, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h00};
      host.send(bytes);
      host.receive_packet(100000, complete, response);
      check(complete && response[3] == 8'h02 && response[2] == 8'h34, "wrong length");
      transact(8'h00, none);
      check(answered && status == 0, "parser back in step after rejected headers");
    end

    // bad checksum does nothing
    begin
      byte payload [$];
      put16(payload, 12'h040);
      put32(payload, 32'h1234_5678);
      transact(8'h02, payload, 1'b1);
      check(status == 8'h03 && answer.size() == 0, "bad checksum answered");
      register_read(12'h040, value);
      check(value == 32'hC0DE_0040, "bad checksum wrote nothing");
    end

    // SDRAM access
    good = 1'b1;
    for (int round = 0; round < 6; round++) begin
      int address;
      int n;
      n = (round == 0) ? 256 : $urandom_range(256, 1);
      address = 32'h140_0000 + 4 * $urandom_range(4000) + ((round == 0) ? 32'h7F0 : 0);
      words.delete();
      for (int i = 0; i < n; i++) words.push_back($urandom);
      memory_write(address, words);
      good &= status == 0;
      foreach (words[i]) good &= port.memory.exists(address / 4 + i) && port.memory[address / 4 + i] == words[i];
      memory_read(address, n);
      good &= status == 0 && check_good && answer.size() == 4 * n;
      for (int i = 0; i < n && i * 4 < answer.size(); i++) good &= get32(answer, 4 * i) == words[i];
    end
    check(good, "MEM_WRITE and MEM_READ across 2 KB boundaries");

    words = '{32'h1111_1111, 32'h2222_2222};
    memory_write(32'h150_0000, words, 1'b1);
    check(status == 8'h03 && !port.memory.exists(32'h150_0000 / 4), "MEM_WRITE with bad checksum writes nothing");
    memory_write(32'h0BF_FFFC, words);
    check(status == 8'h04 && !port.memory.exists(32'h0BF_FFFC / 4), "MEM_WRITE below the ring refused");
    memory_read(32'h1FF_FFFC, 2);
    check(status == 8'h04, "MEM_READ beyond 32 MB refused");
    memory_read(32'h140_0000, 0);
    check(status == 8'h02, "MEM_READ of zero words refused");
    begin
      byte payload [$];
      put32(payload, 32'h150_0000);
      put16(payload, 3);
      put32(payload, 1);
      put32(payload, 2);
      transact(8'h04, payload);
      check(status == 8'h02, "MEM_WRITE count not matching the length");
    end
    memory_read(32'h000_1000, 4);
    check(status == 0 && answer.size() == 16, "MEM_READ of a frame slot");

    // ring registers
    register_read(16'h0800, value);
    check(status == 0 && value == 32'h00C0_0000, "RING_BASE reset value");
    register_read(16'h0804, value);
    check(status == 0 && value == 32'h0080_0000, "RING_SIZE reset value");
    register_write(16'h0800, 32'h00B0_0000);
    check(status == 8'h04, "ring base below the ring area refused");
    register_write(16'h0804, 32'h0200_0000);
    check(status == 8'h04, "ring beyond 32 MB refused");
    register_write(16'h0804, 32'h0001_F000);
    check(status == 8'h04, "ring below 128 KB refused");
    ring_read(0);
    check(status == 8'h02, "RING_READ of zero words refused");

    // records through the ring
    records_wanted = 30;
    wait_results_idle();
    drain_ring($urandom_range(2000, 100), good);
    check(good && ring_matches(count) && count == 30, "30 records through the ring");

    // a small ring filled by the formatter, then read
    register_write(16'h0804, 32'h0002_0000);
    check(status == 0, "ring size of 128 KB accepted");
    register_write(16'h0800, 32'h01F0_0000);
    check(status == 0, "ring base moved to the top of memory");
    wait_usb(50);
    register_read(16'h0810, value);
    check(status == 0 && value[0] == 1'b0, "pending base and size applied on an empty ring");
    register_read(16'h0808, value);
    check(value == 0, "ring offsets restart at zero");
    begin
      int overflows;
      records_done.delete();
      ring_stream.delete();
      ready_low_cycles = 0;
      records_wanted = 400;
      for (int poll = 0; poll < 40; poll++) begin
        repeat (5000) @(posedge clk_core);
        register_read(16'h0810, value);
        if (status == 0 && value[1]) break;
      end
      check(status == 0 && value[1] == 1'b1, "ring full shows in RING_STATUS");
      register_read(16'h0814, overflows);
      check(overflows >= 1, "RING_OVERFLOWS counts the stall");
      check(ready_low_cycles > 1000, "formatter stalled by result_ready");
      while (records_wanted != 0 || record.size() != 0) begin
        ring_read($urandom_range(4000, 500));
        for (int i = 0; i + 3 < answer.size(); i += 4) ring_stream.push_back(get32(answer, i));
      end
      wait_results_idle();
      drain_ring(16383, good);
      check(good && ring_matches(count) && count == 400, "no record word lost while the ring was full");
    end

    // trace
    begin
      byte payload [$];
      logic [31:0] target;
      transact(8'h06, none);
      check(status == 0 && answer.size() == 16 && get32(answer, 12) == 0, "trace never armed reads N = 0");

      register_write(16'h0400, 1);
      register_write(16'h0424, 100);
      register_write(16'h0414, 32'hFFFF_FFFF);
      target = core_cycle + 20000;
      register_write(16'h0404, target);
      register_write(16'h0428, 1);
      check(status == 0, "trace armed");
      transact(8'h06, none);
      check(status == 8'h06 && answer.size() == 0, "TRACE_READ while armed is BUSY");
      register_read(16'h042C, value);
      check(value[0] == 1'b1 && value[2] == 1'b0, "trace status armed");
      do begin
        wait_usb(2000);
        register_read(16'h042C, value);
      end while (!value[2]);
      transact(8'h06, none, 1'b0, 2000000);
      good = status == 0 && check_good && answer.size() == 16 + 16 * 2048;
      if (good) begin
        int t;
        good &= get32(answer, 0) == 32'h4C57_5452;
        good &= get32(answer, 4) == 32'h0000_0101;
        t = int'(get32(answer, 8) >> 16);
        good &= t == 100 && (get32(answer, 8) & 32'h7FF) == 100 && get32(answer, 12) == 2048;
        good &= get32(answer, 16 + 16 * t) == target;
        for (int i = 1; i < 2048; i++)
          good &= get32(answer, 16 + 16 * i) == get32(answer, 16 * i) + 1
               && get32(answer, 16 + 16 * i + 4) == ~get32(answer, 16 + 16 * i)
               && get32(answer, 16 + 16 * i + 12) == 1;
      end
      check(good, "trace record around a value trigger");

      register_write(16'h0400, 2);
      register_write(16'h0424, 2047);
      register_write(16'h0420, 32'hFFF);
      register_write(16'h0410, 32'hFFF);
      register_write(16'h0428, 1);
      wait_usb(6000);
      register_write(16'h0428, 2);
      do begin
        wait_usb(500);
        register_read(16'h042C, value);
      end while (!value[2]);
      transact(8'h06, none, 1'b0, 2000000);
      good = status == 0 && check_good && answer.size() == 16 + 16 * 2048
          && get32(answer, 4) == 32'h0000_0302 && (get32(answer, 8) >> 16) == 2047;
      check(good, "forced trigger keeps 2,047 samples before it");

      register_write(16'h0428, 1);
      wait_usb(300);
      register_write(16'h0428, 4);
      register_read(16'h042C, value);
      count = int'(value[27:16]);
      transact(8'h06, none, 1'b0, 2000000);
      good = status == 0 && check_good && count > 100 && count < 2048
          && answer.size() == 16 + 16 * count && get32(answer, 4) == 32'h0000_0002
          && (get32(answer, 8) >> 16) == 0;
      for (int i = 1; i < count && good; i++)
        good &= get32(answer, 16 + 16 * i) == get32(answer, 16 * i) + 1;
      check(good, "stop without trigger");
    end

    // time-out of a partial packet
    begin
      byte bytes [$];
      byte response [$];
      bit  complete;
      register_read(16'h0848, value);
      bytes = '{8'hA5, 8'h02, 8'h40, 8'h06, 8'h00, 8'h10};
      host.send(bytes);
      host.receive_packet(70000, complete, response);
      check(!complete, "partial packet gets no response");
      wait_usb(1000);
      register_read(16'h0848, counters);
      check(status == 0 && counters[31:16] == value[31:16] + 1, "time-out counted in LINK_ERRORS");
    end

    // command waiting in the FIFO chip across a USB reset
    begin
      byte bytes [$];
      byte response [$];
      bit  complete;
      rst_usb_n = 1'b0;
      packet(bytes, 8'h00, 8'h77, none, 1'b0);
      host.send(bytes);
      wait_usb(20);
      #2000 rst_usb_n = 1'b1;
      host.receive_packet(100000, complete, response);
      check(complete && response[2] == 8'h77 && response[3] == 0, "command waiting across a USB reset");
      for (int delay = 0; delay < 6; delay++) begin
        rst_usb_n = 1'b0;
        wait_usb(20);
        fork
          begin #2000 rst_usb_n = 1'b1; end
          begin
            packet(bytes, 8'h00, byte'(8'h80 + delay), none, 1'b0);
            #(2000 + delay * 16667) host.send(bytes);
          end
        join
        host.receive_packet(100000, complete, response);
        check(complete && response[2] == byte'(8'h80 + delay) && response[3] == 0,
              $sformatf("command in cycle %0d after a USB reset", delay));
      end
    end

    // USB reset at points across a MEM_READ, from the last command byte taken
    // to the last response byte but one. Every recovery must find the link in
    // step and no stale word of the cut read in the answer crossing.
    begin
      int cut_points [8] = '{-1, -6, 1, 6, 7, 100, 600, 1030};
      good = 1'b1;
      foreach (cut_points[i]) begin
        byte bytes [$];
        byte payload [$];
        payload.delete();
        put32(payload, 32'h140_0000);
        put16(payload, 256);
        packet(bytes, 8'h03, byte'(8'h50 + i), payload, 1'b0);
        host.send(bytes);
        while (host.to_fpga.size() != 0) @(posedge clk_usb);
        if (cut_points[i] < 0) wait_usb(-cut_points[i]);
        else while (host.from_fpga.size() < cut_points[i]) @(posedge clk_usb);
        reset_usb(20);
        resynchronize();
        register_read(12'h0, value);
        good &= answered && status == 0 && value == 32'hC0DE_0000 && check_good;
        memory_read(32'h140_1000, 256);
        good &= answered && status == 0 && check_good && memory_answer_good(32'h140_1000, 256);
        if (!good) begin
          $display("USB reset cut point %0d: status %h check %0d", cut_points[i], status, check_good);
          break;
        end
      end
      check(good, "USB reset in mid-response, then recovery");
    end

    // Core reset during register traffic. The reset start is swept across a
    // whole register read. An OK answer needs an access that the register
    // block completed, an access cut on the bus must be answered RESET, and
    // RESET needs a reset that began before the answer was complete.
    begin
      bit overlapped;
      int wrong;
      int reset_answers;
      int outcomes [3];
      wrong = 0;
      outcomes = '{0, 0, 0};
      for (int delay = 0; delay < 120; delay += 2) begin
        access_start();
        fork
          begin
            register_read(12'h10, value);
            overlapped = access_reset;
          end
          begin
            wait_usb(delay);
            reset_core(20);
          end
        join
        outcomes[status != 8'h05 ? 0 : access_cut ? 2 : 1]++;
        if (!answered
            || !(status == 8'h05 || (status == 0 && check_good && value == 32'hC0DE_0010 && access_answered))
            || (access_cut && status != 8'h05) || (status == 8'h05 && !overlapped)) begin
          wrong++;
          $display("core reset %0d USB cycles into a read: answered %0d status %h value %h cut %0d",
                   delay, answered, status, value, access_cut);
        end
      end
      $display("core reset sweep: %0d OK, %0d RESET, %0d RESET after the bus took the read",
               outcomes[0], outcomes[1], outcomes[2]);
      check(wrong == 0, "core reset in mid-traffic loses no answer");

      // a read sent during the reset, held on the bus, and taken but not answered
      reset_answers = 0;
      rst_core_n = 1'b0;
      repeat (20) @(posedge clk_core);
      register_read(12'h10, value);
      reset_answers += int'(answered && status == 8'h05);
      @(posedge clk_core);
      #2000 rst_core_n = 1'b1;

      register_stall = 1'b1;
      access_start();
      fork
        register_read(12'h10, value);
        begin
          wait (reg_req_valid);
          #1000 reset_core(20);
        end
      join
      register_stall = 1'b0;
      reset_answers += int'(answered && status == 8'h05 && !access_taken);

      access_start();
      fork
        register_read(12'h10, value);
        begin
          wait (access_taken);
          #1000 reset_core(20);
        end
      join
      reset_answers += int'(answered && status == 8'h05 && access_cut);
      check(reset_answers == 3, "register access during a core reset answered RESET");

      good = 1'b1;
      for (int delay = 0; delay < 8; delay++) begin
        register_write(12'h20, 32'h5555_0000);
        rst_core_n = 1'b0;
        repeat (20) @(posedge clk_core);
        begin
          byte payload [$];
          byte bytes [$];
          byte response [$];
          bit  complete;
          payload.delete();
          put16(payload, 12'h20);
          packet(bytes, 8'h01, byte'(8'hA0 + delay), payload, 1'b0);
          host.send(bytes);
          repeat (delay) @(posedge clk_usb);
          @(posedge clk_core);
          #2000 rst_core_n = 1'b1;
          host.receive_packet(100000, complete, response);
          good &= complete && (response[3] == 8'h05
                               || (response[3] == 0 && get32(response, 6) == 32'hC0DE_0020));
        end
      end
      register_read(12'h20, value);
      check(good && status == 0 && value == 32'hC0DE_0020, "register access around the end of a core reset");
    end

    // Core reset in the middle of a 300-word record, at points from 8 to 40
    // memory cycles after one of its visits was written, so that the visit
    // buffer holds words of the cut record. Only whole records may reach the
    // ring.
    begin
      int  delays [4] = '{8, 16, 24, 40};
      bit  drained;
      good = 1'b1;
      record_length = 300;
      foreach (delays[i]) begin
        records_done.delete();
        ring_stream.delete();
        drain_ring(16383, drained);
        ring_stream.delete();
        records_wanted = 4;
        while (records_done.size() < 1 || record_position < 100) @(posedge clk_core);
        @(posedge host_write_done);
        repeat (delays[i]) @(posedge clk_mem);
        reset_core(20);
        wait_results_idle();
        records_wanted = 2;
        wait_results_idle();
        drain_ring(16383, drained);
        if (!(drained && ring_holds_records(2, count) && count >= 2)) begin
          good = 1'b0;
          $display("core reset %0d memory cycles after a visit: %0d whole records in the ring", delays[i], count);
        end
      end
      record_length = 0;
      check(good, "core reset publishes only whole records");
    end

    // memory reset during SDRAM reads and ring traffic
    begin
      int outcomes;
      outcomes = 0;
      records_wanted = 50;
      fork
        begin
          repeat (2) begin
            repeat ($urandom_range(20000, 3000)) @(posedge clk_mem);
            reset_memory(30);
          end
        end
        begin
          repeat (40) begin
            memory_read(32'h140_0000, 256);
            if (!answered) outcomes += 1000;
            else if (status == 8'h05 || !check_good) outcomes++;
            else if (status != 0 || !memory_answer_good(32'h140_0000, 256)) outcomes += 1000;
          end
        end
      join
      check(outcomes < 1000, "memory reset in mid-traffic loses no answer");
      wait_results_idle();
      register_read(16'h0800, value);
      check(status == 0 && value == 32'h00C0_0000, "memory reset restores the ring base");
      drain_ring(16383, good);
      words = '{32'hAAAA_0001, 32'hAAAA_0002, 32'hAAAA_0003};
      memory_write(32'h160_0000, words);
      memory_read(32'h160_0000, 3);
      check(status == 0 && get32(answer, 8) == 32'hAAAA_0003, "SDRAM access after a memory reset");
      reset_memory(30);
      memory_read(32'h160_0000, 3);
      check(answered && (status == 0 || status == 8'h05), "SDRAM access right after a memory reset");
      records_done.delete();
      ring_stream.delete();
      repeat (200) @(posedge clk_mem);
      records_wanted = 8;
      wait_results_idle();
      drain_ring(16383, good);
      check(good && ring_matches(count) && count == 8, "records after a memory reset");
    end

    // read errors from the memory side
    port.read_errors = 1'b1;
    memory_read(32'h140_0000, 16);
    check(answered && !check_good, "read error spoils the check byte");
    port.read_errors = 1'b0;
    memory_read(32'h140_0000, 16);
    check(status == 0 && check_good, "reads good again");

    // protocol monitors
    check(host.errors == 0, "USB pin protocol");
    check(!usb_transmit_fault, "transmit order");
    check(port.errors == 0 && stub_errors == 0, "port and register protocol");
    check(protocol_errors == 0, "response headers");
    check(host.send_immediate_pulses > 100, "send immediate after responses");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
