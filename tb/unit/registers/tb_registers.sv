// Core register window through the register-bus boundary, either cell mapping
module tb_registers;

  import "DPI-C" function void exit(input int status);

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  initial #1 rst_n = 1'b0;
  always #10 clk = ~clk;

  // divider and boundary
  logic clk_div, clk_div_en, phase;

  lw_clock_divider #(.RATIO(2)) divider (
    .clk, .rst_n, .clk_div, .clk_en(clk_div_en), .phase
  );

  logic req_valid = 1'b0, req_ready, req_write = 1'b0, rsp_valid;
  logic [9:0] req_address = '0;
  logic [31:0] req_write_data = '0, rsp_read_data;
  logic div_req_valid, div_req_write, div_rsp_valid;
  logic [9:0] div_req_addr;
  logic [31:0] div_req_write_data, div_rsp_read_data;

  lw_reg_boundary boundary (
    .clk, .rst_n, .phase,
    .req_valid, .req_ready, .req_write, .req_addr(req_address), .req_write_data,
    .rsp_valid, .rsp_read_data,
    .clk_div, .clk_div_en,
    .div_req_valid, .div_req_write, .div_req_addr, .div_req_write_data,
    .div_rsp_valid, .div_rsp_read_data
  );

  // status and events driven by the testbench
  logic [1:0]  pixel_clock_present = '0, camera_joined = '0;
  logic        pair_in_flight = 1'b0, timestamp_stale = 1'b0, protocol_error = 1'b0;
  logic [2:0]  slot_protocol_error = '0;
  logic [1:0]  slot_entry_held = '0;
  logic [4:0]  domain_in_reset = '0;
  logic [15:0] trigger_index = 16'hFFFF;
  logic [31:0] sequence_number = '0, timestamp = '0, sync_count = '0, sync_period = '0;
  logic [31:0] sync_age = 32'hFFFF_FFFF;
  logic        event_admitted = 1'b0, event_dropped = 1'b0, event_aborted = 1'b0;
  logic [1:0]  event_discarded = '0, event_loss = '0;
  logic        event_window = 1'b0, event_record_dropped = 1'b0;

  logic        write_taken, control_run, control_descriptors;
  logic [4:0]  frame_width_units, frame_height_units;
  logic [26:0] min_score;
  logic [7:0]  ratio_q8;
  logic [31:0] start_interval, frame_period, pair_window;
  logic [5:0]  soft_reset_request;
  logic [31:0] admitted_pairs, dropped_pairs, aborted_pairs, discarded_left, discarded_right,
               loss_events, dropped_records;

  lw_registers #(.K(512)) dut (
    .clk, .rst_n, .phase, .clk_div, .clk_div_en,
    .req_valid(div_req_valid), .req_write(div_req_write), .req_address(div_req_addr),
    .req_write_data(div_req_write_data), .rsp_valid(div_rsp_valid),
    .rsp_read_data(div_rsp_read_data), .write_taken,
    .control_run, .control_descriptors, .frame_width_units, .frame_height_units,
    .min_score, .ratio_q8, .start_interval, .frame_period, .pair_window, .soft_reset_request,
    .pixel_clock_present, .camera_joined, .pair_in_flight, .domain_in_reset, .timestamp_stale,
    .protocol_error, .slot_protocol_error, .slot_entry_held,
    .trigger_index, .sequence_number, .timestamp, .sync_count, .sync_period, .sync_age,
    .event_admitted, .event_dropped, .event_aborted, .event_discarded, .event_loss,
    .event_window, .event_record_dropped,
    .admitted_pairs, .dropped_pairs, .aborted_pairs, .discarded_left, .discarded_right,
    .loss_events, .dropped_records
  );

  // bookkeeping
  int passed = 0, failed = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // soft-reset pulses are counted per bit
  int reset_pulses [6];
  always @(posedge clk) begin
    for (int i = 0; i < 6; i++) if (soft_reset_request[i]) reset_pulses[i]++;
  end

  // one register access; checks the ready and latency rules of the port
  int last_request_wait, last_response_cycle;
  bit [20:0] latency_seen = '0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    #1;
    req_valid = 1'b1;
    req_write = write;
    req_address = address;
    req_write_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!req_ready && waited < 20);
    last_request_wait = waited;
    #1 req_valid = 1'b0;
    if (waited >= 20) begin
      check(0, $sformatf("request to %03h never accepted", address));
      read_data = 'x;
      return;
    end
    waited = 0;
    while (!rsp_valid && waited < 20) begin
      if (req_ready) begin
        check(0, "ready high before the response");
      end
      @(posedge clk);
      #1;
      waited++;
    end
    last_response_cycle = cycle;
    if (!rsp_valid) begin
      check(0, $sformatf("no response from %03h", address));
      read_data = 'x;
      return;
    end
    if (waited > 8) check(0, $sformatf("response after %0d cycles", waited));
    latency_seen[waited] = 1'b1;
    read_data = rsp_read_data;
    if (write && rsp_read_data != 0) check(0, "write response carries data");
    @(posedge clk);
  endtask

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    check(value === expected, $sformatf("%s read %08h, expected %08h", name, value, expected));
  endtask

  task automatic reset_core();
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b1;
  endtask

  // register map: offset, reset value, writable bits, name
  typedef struct {
    logic [9:0]  address;
    logic [31:0] reset_value;
    logic [31:0] writable;
    string       name;
  } entry_t;

  entry_t map [26];

  initial begin
    map[0] = '{10'h000, 32'h4C57_4B50, 32'h0, "ID"};
    map[1] = '{10'h004, 32'h0001_0000, 32'h0, "VERSION"};
    map[2] = '{10'h008, 32'd512, 32'h0, "K"};
    map[3] = '{10'h00C, 32'h0, 32'h3, "CONTROL"};
    map[4] = '{10'h010, 32'h0, 32'h0, "STATUS"};
    map[5] = '{10'h014, 32'd20, 32'h1F, "FRAME_WIDTH"};
    map[6] = '{10'h018, 32'd25, 32'h1F, "FRAME_HEIGHT"};
    map[7] = '{10'h01C, 32'd256, 32'h07FF_FFFF, "MIN_SCORE"};
    map[8] = '{10'h020, 32'd164, 32'hFF, "RATIO_Q8"};
    map[9] = '{10'h024, 32'd1_250_000, 32'hFFFF_FFFF, "START_INTERVAL"};
    map[10] = '{10'h028, 32'd833_333, 32'hFFFF_FFFF, "FRAME_PERIOD"};
    map[11] = '{10'h02C, 32'd400_000, 32'hFFFF_FFFF, "PAIR_WINDOW"};
    map[12] = '{10'h030, 32'hFFFF, 32'h0, "TRIGGER_INDEX"};
    map[13] = '{10'h034, 32'h0, 32'h0, "SEQUENCE"};
    map[14] = '{10'h038, 32'h0, 32'h0, "TIMESTAMP"};
    map[15] = '{10'h03C, 32'h0, 32'h0, "SYNC_COUNT"};
    map[16] = '{10'h040, 32'h0, 32'h0, "SYNC_PERIOD"};
    map[17] = '{10'h044, 32'hFFFF_FFFF, 32'h0, "SYNC_AGE"};
    map[18] = '{10'h080, 32'h0, 32'h0, "ADMITTED_PAIRS"};
    map[19] = '{10'h084, 32'h0, 32'h0, "DROPPED_PAIRS"};
    map[20] = '{10'h088, 32'h0, 32'h0, "ABORTED_PAIRS"};
    map[21] = '{10'h08C, 32'h0, 32'h0, "DISCARDED_LEFT"};
    map[22] = '{10'h090, 32'h0, 32'h0, "DISCARDED_RIGHT"};
    map[23] = '{10'h094, 32'h0, 32'h0, "LOSS_EVENTS"};
    map[24] = '{10'h098, 32'h0, 32'h0, "WINDOW_FLAGS"};
    map[25] = '{10'h09C, 32'h0, 32'h0, "DROPPED_RECORDS"};
  end

  // event pulses with a reference count
  int expected_events [9];
  bit events_on = 1'b0;

  always @(posedge clk) begin
    logic [8:0] pulse;
    #1;
    pulse = events_on ? 9'($urandom) & 9'($urandom) : '0;
    {event_record_dropped, event_window, event_loss, event_discarded, event_aborted,
     event_dropped, event_admitted} = pulse;
    for (int i = 0; i < 9; i++) if (pulse[i]) expected_events[i]++;
  end

  // a scheduler stand-in samples the settings at each admission
  logic admission = 1'b0;
  logic [7:0] admitted_ratio;
  logic [26:0] admitted_min_score;
  always @(posedge clk) begin
    if (admission) begin
      admitted_ratio <= ratio_q8;
      admitted_min_score <= min_score;
    end
  end

  initial begin
    logic [31:0] value, expected;
    int change_cycle;

    // write in the first cycle after reset
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b1;
    write_register(10'h01C, 32'h0000_1234);
    check(last_request_wait == 1, $sformatf("first request taken in cycle %0d after reset",
                                              last_request_wait));
    expect_read(10'h01C, 32'h1234, "MIN_SCORE after a first-cycle write");

    // read in the first cycle after reset returns the reset value
    reset_core();
    expect_read(10'h01C, 32'd256, "MIN_SCORE in the first cycle after reset");

    // reset values and access types
    reset_core();
    foreach (map[i]) expect_read(map[i].address, map[i].reset_value, map[i].name);
    foreach (map[i]) begin
      if (map[i].writable == 0) begin
        write_register(map[i].address, 32'hA5A5_5A5A);
        expect_read(map[i].address, map[i].reset_value, {map[i].name, " after a write (RO)"});
      end else if (map[i].address != 10'h014 && map[i].address != 10'h018 &&
                   map[i].address != 10'h028) begin
        expected = 32'h5A5A_A5A5 & map[i].writable;
        write_register(map[i].address, 32'h5A5A_A5A5);
        expect_read(map[i].address, expected, {map[i].name, " write and read back"});
        write_register(map[i].address, 32'hFFFF_FFFF);
        expect_read(map[i].address, map[i].writable, {map[i].name, " all ones"});
        write_register(map[i].address, map[i].reset_value);
      end
    end

    // settings reach the outputs
    write_register(10'h00C, 32'h3);
    check(control_run && control_descriptors, "CONTROL run and descriptor outputs");
    write_register(10'h00C, 32'h0);
    write_register(10'h01C, 32'h07AB_CDEF);
    write_register(10'h020, 32'd77);
    write_register(10'h024, 32'd4242);
    write_register(10'h02C, 32'd99);
    check(min_score == 27'h7AB_CDEF && ratio_q8 == 8'd77 && start_interval == 32'd4242 &&
          pair_window == 32'd99, "setting outputs follow the registers");

    // clamping
    begin
      logic [31:0] written [8] = '{32'd0, 32'd1, 32'd2, 32'd13, 32'd20, 32'd21, 32'd31,
                                   32'hFFFF_FFFF};
      logic [31:0] width_expected [8] = '{2, 2, 2, 13, 20, 20, 20, 20};
      logic [31:0] height_expected [8] = '{2, 2, 2, 13, 20, 21, 25, 25};
      for (int i = 0; i < 8; i++) begin
        write_register(10'h014, written[i]);
        expect_read(10'h014, width_expected[i], $sformatf("FRAME_WIDTH clamp of %0d", written[i]));
        check(frame_width_units == width_expected[i][4:0], "frame_width_units output");
        write_register(10'h018, written[i]);
        expect_read(10'h018, height_expected[i],
                    $sformatf("FRAME_HEIGHT clamp of %0d", written[i]));
        check(frame_height_units == height_expected[i][4:0], "frame_height_units output");
      end
    end
    begin
      logic [31:0] written [6] = '{32'd0, 32'd1, 32'd999, 32'd1000, 32'd1001, 32'hFFFF_FFFF};
      logic [31:0] period_expected [6] = '{0, 1000, 1000, 1000, 1001, 32'hFFFF_FFFF};
      for (int i = 0; i < 6; i++) begin
        write_register(10'h028, written[i]);
        expect_read(10'h028, period_expected[i], $sformatf("FRAME_PERIOD clamp of %0d", written[i]));
        check(frame_period == period_expected[i], "frame_period output");
      end
    end

    // unmapped offsets
    foreach (map[i]) write_register(map[i].address + 10'h100, 32'hFFFF_FFFF);
    expect_read(10'h048, 32'h0, "unmapped 0x048");
    expect_read(10'h0A0, 32'h0, "unmapped 0x0A0");
    expect_read(10'h3FC, 32'h0, "unmapped 0x3FC");
    expect_read(10'h114, 32'h0, "unmapped 0x114");
    expect_read(10'h014, 32'hFFFF_FFFF & 32'd20, "FRAME_WIDTH unchanged by unmapped writes");

    // soft-reset bits give one pulse each and read as zero
    for (int i = 0; i < 6; i++) reset_pulses[i] = 0;
    write_register(10'h00C, 32'h0000_3F01);
    repeat (4) @(posedge clk);
    for (int i = 0; i < 6; i++)
      check(reset_pulses[i] == 1, $sformatf("soft reset bit %0d gave %0d pulses", i,
                                            reset_pulses[i]));
    expect_read(10'h00C, 32'h1, "CONTROL reset bits read as zero");
    write_register(10'h00C, 32'h0000_0400);
    repeat (4) @(posedge clk);
    check(reset_pulses[2] == 2 && reset_pulses[0] == 1, "single soft reset bit");

    // status inputs
    #1;
    pixel_clock_present = 2'b01;
    camera_joined = 2'b10;
    pair_in_flight = 1'b1;
    domain_in_reset = 5'b10101;
    timestamp_stale = 1'b1;
    trigger_index = 16'h1234;
    sequence_number = 32'hDEAD_0001;
    timestamp = 32'hDEAD_0002;
    sync_count = 32'hDEAD_0003;
    sync_period = 32'hDEAD_0004;
    sync_age = 32'hDEAD_0005;
    slot_protocol_error = 3'b101;
    slot_entry_held = 2'b10;
    expect_read(10'h010, 32'h0055_1519, "STATUS fields");
    #1;
    protocol_error = 1'b1;
    slot_protocol_error = 3'b010;
    slot_entry_held = 2'b01;
    expect_read(10'h010, 32'h002B_1519, "STATUS protocol error and slot-table bits");
    expect_read(10'h030, 32'h1234, "TRIGGER_INDEX input");
    expect_read(10'h034, 32'hDEAD_0001, "SEQUENCE input");
    expect_read(10'h038, 32'hDEAD_0002, "TIMESTAMP input");
    expect_read(10'h03C, 32'hDEAD_0003, "SYNC_COUNT input");
    expect_read(10'h040, 32'hDEAD_0004, "SYNC_PERIOD input");
    expect_read(10'h044, 32'hDEAD_0005, "SYNC_AGE input");

    // a write during a pair: the output changes on the sampling edge, before the
    // response, so an admission after the response always sees it
    for (int n = 0; n < 40; n++) begin
      logic [7:0] ratio;
      ratio = 8'($urandom);
      fork
        write_register(10'h020, {24'd0, ratio});
        begin
          change_cycle = -1;
          #1;
          while (ratio_q8 != ratio) begin
            @(posedge clk);
            #1;
          end
          change_cycle = cycle;
        end
      join
      check(change_cycle >= 0 && change_cycle <= last_response_cycle,
            "RATIO_Q8 output changes before the response");
      #1 admission = 1'b1;
      @(posedge clk);
      #1 admission = 1'b0;
      @(posedge clk);
      check(admitted_ratio == ratio, "admission after the response takes the new RATIO_Q8");
    end

    // counters see every pulse, also in back-to-back cycles
    reset_core();
    for (int i = 0; i < 9; i++) expected_events[i] = 0;
    events_on = 1'b1;
    repeat (5000) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(10'h080, expected_events[0], "ADMITTED_PAIRS count");
    expect_read(10'h084, expected_events[1], "DROPPED_PAIRS count");
    expect_read(10'h088, expected_events[2], "ABORTED_PAIRS count");
    expect_read(10'h08C, expected_events[3], "DISCARDED_LEFT count");
    expect_read(10'h090, expected_events[4], "DISCARDED_RIGHT count");
    expect_read(10'h094, {16'(expected_events[6]), 16'(expected_events[5])}, "LOSS_EVENTS count");
    expect_read(10'h098, expected_events[7], "WINDOW_FLAGS count");
    expect_read(10'h09C, expected_events[8], "DROPPED_RECORDS count");
    check(admitted_pairs == expected_events[0] && dropped_records == expected_events[8] &&
          loss_events == {16'(expected_events[6]), 16'(expected_events[5])},
          "counter outputs for the record");

    // counting goes on while the host reads
    events_on = 1'b1;
    for (int n = 0; n < 50; n++) expect_read(10'h0A0, 32'h0, "unmapped read under traffic");
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    expect_read(10'h080, expected_events[0], "ADMITTED_PAIRS count under traffic");

    // a reset after counting clears every counter
    check(expected_events[0] != 0, "counters are non-zero before the reset");
    reset_core();
    expect_read(10'h080, 32'h0, "ADMITTED_PAIRS after reset");
    expect_read(10'h084, 32'h0, "DROPPED_PAIRS after reset");
    expect_read(10'h088, 32'h0, "ABORTED_PAIRS after reset");
    expect_read(10'h08C, 32'h0, "DISCARDED_LEFT after reset");
    expect_read(10'h090, 32'h0, "DISCARDED_RIGHT after reset");
    expect_read(10'h094, 32'h0, "LOSS_EVENTS after reset");
    expect_read(10'h098, 32'h0, "WINDOW_FLAGS after reset");
    expect_read(10'h09C, 32'h0, "DROPPED_RECORDS after reset");

    $display("response latencies seen (bit per cycle count): %b", latency_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

  // time-out
  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fflush();
    exit(1);
  end

endmodule
