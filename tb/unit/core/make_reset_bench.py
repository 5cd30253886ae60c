#!/usr/bin/env python3
"""Write the testbench that holds lw_core in reset, from the module's port list."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "fourstate"))
from make_bench import drive_task, read_ports  # noqa: E402

def bench(ports, resets, reset_cycles):
    readies = [name for direction, _, name in ports if direction == "output" and name.endswith("_ready")]
    if not readies:
        raise SystemExit("make_reset_bench: lw_core has no ready output")

    lines = ["`timescale 1ns / 1ps", "", "module tb_core_reset;", ""]
    for _, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", "  lw_core dut (.*);", "",
              "  initial clk = 1'b0;", "  always #10 clk = !clk;", ""]

    # one counter per ready and reset kind, 0 at power-up and 1 in mid-run
    count = len(readies)
    lines += [f"  localparam int Readies = {count};",
              "  string names [Readies] = '{" + ", ".join(f'"{name}"' for name in readies) + "};",
              "  int    high [2][Readies];",
              "  longint first_high [2][Readies];",
              "  int    checks [2];",
              "  int    kind = 0;",
              "  longint cycle = 0;",
              "  logic [Readies-1:0] seen_out_of_reset = '0;",
              "",
              "  always @(posedge clk) cycle <= cycle + 1;",
              ""]

    lines += ["  function automatic logic [Readies-1:0] ready_levels();",
              "    return {" + ", ".join(reversed(readies)) + "};",
              "  endfunction", ""]

    lines += ["  task automatic check_readies();",
              "    logic [Readies-1:0] level;",
              "    level = ready_levels();",
              "    if (rst_n) begin",
              "      seen_out_of_reset |= level;",
              "      return;",
              "    end",
              "    checks[kind]++;",
              "    for (int i = 0; i < Readies; i++)",
              "      if (level[i]) begin",
              "        if (high[kind][i] == 0) first_high[kind][i] = cycle;",
              "        high[kind][i]++;",
              "      end",
              "  endtask", ""]

    # checks 3 ns after every clock edge, and 1 ns after the reset is asserted
    lines += ["  initial begin",
              "    #13;",
              "    forever begin",
              "      check_readies();",
              "      #10;",
              "    end",
              "  end", ""]

    lines += drive_task(ports)

    lines += ["  int passed = 0, failed = 0;", "",
              "  initial begin",
              "    longint start;",
              "    test_enable = 1'b0;",
              "    domain_in_reset = '0;",
              "    rst_n = 1'b0;",
              "    drive(1'b1);",
              f"    repeat ({reset_cycles}) @(negedge clk);",
              "    rst_n = 1'b1;",
              "    kind = 1;",
              f"    for (int n = 0; n < {resets}; n++) begin",
              "      repeat ($urandom_range(3_000, 1_000)) begin",
              "        @(negedge clk);",
              "        drive(1'b0);",
              "      end",
              "      // asserted between edges, as the reset is asynchronous",
              "      @(posedge clk);",
              "      #5;",
              "      rst_n = 1'b0;",
              "      drive(1'b1);",
              "      #1 check_readies();",
              f"      repeat ({reset_cycles}) @(negedge clk);",
              "      rst_n = 1'b1;",
              "    end",
              "    repeat (100) @(negedge clk);",
              "",
              "    for (int k = 0; k < 2; k++)",
              "      for (int i = 0; i < Readies; i++) begin",
              "        string moment;",
              "        moment = k == 0 ? \"power-up reset\" : \"mid-run resets\";",
              "        if (checks[k] == 0) begin",
              "          failed++;",
              "          $display(\"FAIL %s: no check in the %s\", names[i], moment);",
              "        end else if (high[k][i] == 0) begin",
              "          passed++;",
              "          $display(\"ok   %s low in the %s, %0d checks\", names[i], moment, checks[k]);",
              "        end else begin",
              "          failed++;",
              "          $display(\"FAIL %s high in %0d of %0d checks of the %s, first in cycle %0d\",",
              "                   names[i], high[k][i], checks[k], moment, first_high[k][i]);",
              "        end",
              "      end",
              "    if (seen_out_of_reset == '1) begin",
              "      passed++;",
              "      $display(\"ok   every ready seen high out of reset\");",
              "    end else begin",
              "      failed++;",
              "      for (int i = 0; i < Readies; i++)",
              "        if (!seen_out_of_reset[i]) $display(\"FAIL %s never high out of reset\", names[i]);",
              "    end",
              "    $display(\"%0d passed, %0d failed\", passed, failed);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: make_reset_bench.py LW_CORE_SOURCE OUTPUT")
    ports = read_ports(sys.argv[1], "lw_core")
    with open(sys.argv[2], "w") as handle:
        handle.write(bench(ports, resets=4, reset_cycles=20))
    return 0


if __name__ == "__main__":
    sys.exit(main())
