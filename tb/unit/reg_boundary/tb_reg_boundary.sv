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

  always_ff @(posedge clk_div) begin
    if (clk_div_en) begin
      div_rsp_valid <= div_req_valid;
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

  initial begin
    for (int i = 0; i < 1024; i++) begin
      registers[i] = '0;
      expected[i] = '0;
    end
    div_rsp_valid = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_write_data = '0;
    read_pending = 1'b0;
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b1;

    for (int n = 0; n < Requests; n++) begin
      // start on either phase of the divided clock
      repeat ($urandom_range(0, 3)) @(posedge clk);
      #1;
      req_valid = 1'b1;
      req_write = ($urandom_range(0, 1) == 1);
      req_addr = 10'($urandom_range(0, 15));
      req_write_data = $urandom;
      outstanding = 0;
      do begin
        @(posedge clk);
        outstanding++;
      end while (!req_ready && outstanding < 40);
      if (!req_ready) begin
        $display("FAIL: request %0d not accepted, boundary stuck", n);
        $display("0 passed, 1 failed");
        $finish;
      end
      if (req_write) begin
        expected[req_addr] = req_write_data;
        issued_writes++;
      end
      read_pending = !req_write;
      read_addr_pending = req_addr;
      #1 req_valid = 1'b0;
      // one request outstanding at a time, with a time-out
      outstanding = 0;
      while (!rsp_valid && outstanding < 40) begin
        @(posedge clk);
        outstanding++;
      end
      if (!rsp_valid) begin
        $display("FAIL: no response to request %0d", n);
        mismatches++;
      end else begin
        responses++;
        if (read_pending && rsp_read_data != expected[read_addr_pending]) begin
          if (mismatches < 5)
            $display("FAIL: read of %0d returned %h, expected %h",
                     read_addr_pending, rsp_read_data, expected[read_addr_pending]);
          mismatches++;
        end
      end
      @(posedge clk);
    end

    if (divided_writes != issued_writes) begin
      $display("FAIL: %0d writes issued, %0d reached the divided side", issued_writes,
               divided_writes);
      mismatches++;
    end
    $display("%0d requests, %0d responses, %0d writes reached the register file",
             Requests, responses, divided_writes);
    if (mismatches == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
