// Register boundary against the divider in either cell mapping
module tb_reg_boundary;

  localparam int Requests = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic clk_div, clk_div_en, phase, boundary_phase;
  logic req_valid, req_ready, req_write, rsp_valid;
  logic [9:0] req_addr;
  logic [31:0] req_write_data, rsp_read_data;
  logic div_req_valid, div_req_write, div_rsp_valid;
  logic [9:0] div_req_addr;
  logic [31:0] div_req_write_data, div_rsp_read_data;

  lw_clock_divider #(.RATIO(2)) divider (
    .clk, .rst_n, .clk_div, .clk_en(clk_div_en), .phase
  );

`ifdef USE_CLOCK_ENABLE_AS_PHASE
  assign boundary_phase = clk_div_en;
`else
  assign boundary_phase = phase;
`endif

  lw_reg_boundary boundary (
    .clk, .rst_n, .phase(boundary_phase),
    .req_valid, .req_ready, .req_write, .req_addr, .req_write_data,
    .rsp_valid, .rsp_read_data,
    .clk_div, .clk_div_en,
    .div_req_valid, .div_req_write, .div_req_addr, .div_req_write_data,
    .div_rsp_valid, .div_rsp_read_data
  );

  // register file on the divided clock
  logic [31:0] registers [1024];
  int divided_writes = 0;

  always_ff @(posedge clk_div or negedge rst_n) begin
    if (!rst_n) div_rsp_valid <= 1'b0;
    else if (clk_div_en) div_rsp_valid <= div_req_valid;
  end

  always_ff @(posedge clk_div) begin
    if (clk_div_en) begin
      if (div_req_valid && div_req_write) begin
        registers[div_req_addr] <= div_req_write_data;
        divided_writes <= divided_writes + 1;
      end
      if (div_req_valid) div_rsp_read_data <= registers[div_req_addr];
    end
  end

  // requester: random writes and reads, with random gaps
  logic [31:0] expected [1024];
  int issued_writes = 0, responses = 0, mismatches = 0, outstanding = 0;
  logic [9:0] read_addr_pending;
  logic read_pending;
  int passed = 0, failed = 0;

  task automatic result(input logic ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("ok   %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // req_ready, 3 ns after every edge while the reset is asserted
  int reset_checks = 0, ready_in_reset = 0;

  initial begin
    #13;
    forever begin
      if (!rst_n) begin
        reset_checks++;
        if (req_ready) ready_in_reset++;
      end
      #10;
    end
  end

  task automatic check_reset_ready(input string name, input int checks_before, input int high_before);
    result(ready_in_reset == high_before && reset_checks > checks_before, name,
           $sformatf("req_ready high in %0d of %0d checks", ready_in_reset - high_before,
                     reset_checks - checks_before));
  endtask

  // offer a request and wait for it to be taken, at most 40 cycles
  task automatic offer(input logic write, input logic [9:0] addr, input logic [31:0] data, output logic taken);
    req_valid = 1'b1;
    req_write = write;
    req_addr = addr;
    req_write_data = data;
    outstanding = 0;
    do begin
      @(posedge clk);
      outstanding++;
    end while (!req_ready && outstanding < 40);
    taken = req_ready;
    #1 req_valid = 1'b0;
  endtask

  task automatic await_response(output logic seen);
    outstanding = 0;
    while (!rsp_valid && outstanding < 40) begin
      @(posedge clk);
      outstanding++;
    end
    seen = rsp_valid;
  endtask

  task automatic random_requests();
    logic taken, seen;
    for (int n = 0; n < Requests; n++) begin
      // start on either phase of the divided clock
      repeat ($urandom_range(0, 3)) @(posedge clk);
      #1;
      read_pending = 1'b0;
      offer(($urandom_range(0, 1) == 1), 10'($urandom_range(0, 15)), $urandom, taken);
      if (!taken) begin
        $display("  request %0d not accepted, boundary stuck", n);
        mismatches++;
        return;
      end
      if (req_write) begin
        expected[req_addr] = req_write_data;
        issued_writes++;
      end
      read_pending = !req_write;
      read_addr_pending = req_addr;
      // one request outstanding at a time, with a time-out
      await_response(seen);
      if (!seen) begin
        $display("  no response to request %0d", n);
        mismatches++;
      end else begin
        responses++;
        if (read_pending && rsp_read_data != expected[read_addr_pending]) begin
          if (mismatches < 5)
            $display("  read of %0d returned %h, expected %h",
                     read_addr_pending, rsp_read_data, expected[read_addr_pending]);
          mismatches++;
        end
      end
      @(posedge clk);
    end
  endtask

  initial begin
    int checks_before, high_before;
    logic taken, seen;
    for (int i = 0; i < 1024; i++) begin
      registers[i] = '0;
      expected[i] = '0;
    end
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_write_data = '0;
    read_pending = 1'b0;

    // power-up reset
    repeat (20) @(posedge clk);
    #3 rst_n = 1'b1;
    check_reset_ready("req_ready low in the power-up reset", 0, 0);

    random_requests();
    if (divided_writes != issued_writes) begin
      $display("  %0d writes issued, %0d reached the divided side", issued_writes, divided_writes);
      mismatches++;
    end
    $display("     %0d requests, %0d responses, %0d writes reached the register file",
             Requests, responses, divided_writes);
    result(mismatches == 0, "random requests on either phase", $sformatf("%0d errors", mismatches));

    // A write is cut by a reset asserted while the boundary holds it. The
    // register file keeps its contents, so a read of another address must
    // still return the value written before.
    @(posedge clk);
    #1 offer(1'b1, 10'd40, 32'hDEAD_BEEF, taken);
    @(posedge clk);
    #5;
    checks_before = reset_checks;
    high_before = ready_in_reset;
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    check_reset_ready("req_ready low in a reset with a request held", checks_before, high_before);

    // a read offered in the first cycle after the reset ends
    offer(1'b0, 10'd3, '0, taken);
    if (taken) await_response(seen);
    result(taken && seen && rsp_read_data == expected[3], "read offered in the first cycle after the reset",
           !taken ? "not accepted" : !seen ? "no response" :
           $sformatf("returned %h, expected %h", rsp_read_data, expected[3]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
