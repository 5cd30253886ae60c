// Capture writer back-off: slot locks around the slot choice, on both cameras
`timescale 1ns / 1ps

module tb_capture_backoff;

  logic clk = 1'b0;

  always #3.75 clk = !clk;

  backoff_bench #(.CAMERA(1'b0), .SEED(1)) left (.clk(clk));
  backoff_bench #(.CAMERA(1'b1), .SEED(2)) right (.clk(clk));

  int passed = 0;
  int failed = 0;

  // Every offset must be reached on both cameras, and the writer must back
  // off in every case that locks its first choice in the cycle of the choice.
  task automatic report_coverage();
    string line;
    int    missing;
    missing = 0;
    $display("back-off window, cases per offset of the writer's choice from the compare (camera 0 + camera 1):");
    $display("  lock of                       -3     -2     -1      0     +1     +2     +3");
    for (int target = 0; target < 3; target++) begin
      line = $sformatf("  %-25s", left.target_name[target]);
      for (int offset = 0; offset < 7; offset++) begin
        line = {line, $sformatf(" %6s", $sformatf("%0d+%0d", left.reached[target][offset],
                                                  right.reached[target][offset]))};
        if (left.reached[target][offset] == 0 || right.reached[target][offset] == 0) missing++;
      end
      $display("%s", line);
      line = "    granted                ";
      for (int offset = 0; offset < 7; offset++)
        line = {line, $sformatf(" %6s", $sformatf("%0d+%0d", left.granted[target][offset],
                                                  right.granted[target][offset]))};
      $display("%s", line);
      line = "    back-offs              ";
      for (int offset = 0; offset < 7; offset++)
        line = {line, $sformatf(" %6s", $sformatf("%0d+%0d", left.backed_off[target][offset],
                                                  right.backed_off[target][offset]))};
      $display("%s", line);
    end
    if (missing > 0) begin
      $display("FAIL coverage: %0d offsets not reached on both cameras", missing);
      failed++;
    end else if (left.backed_off[0][3] != left.reached[0][3] || right.backed_off[0][3] != right.reached[0][3]
                 || left.backed_off[2][3] != left.reached[2][3] || right.backed_off[2][3] != right.reached[2][3]) begin
      $display("FAIL coverage: back-offs at offset 0 do not match the cases");
      failed++;
    end else begin
      passed++;
    end
  endtask

  initial begin
    fork
      left.sweep();
      right.sweep();
    join
    report_coverage();
    foreach (left.check_errors[name]) $display("check %s: %0d errors (camera 0)", name, left.check_errors[name]);
    foreach (right.check_errors[name]) $display("check %s: %0d errors (camera 1)", name, right.check_errors[name]);
    passed += left.passed + right.passed;
    failed += left.failed + right.failed;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
