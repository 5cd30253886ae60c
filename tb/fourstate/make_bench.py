#!/usr/bin/env python3
"""Write the four-state testbench of lw_core from the module's port list."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*(//.*)?$")

# Outputs that start, accept or announce a transfer or drive another domain.
# Everything else is data, reported but not failed.
CONTROL = re.compile(r"(valid|ready|request|_last$|^trigger$|camera_lost|pair_admitted|register_phase)")

# Inputs held at a fixed value: the clock, the reset and test mode, and the
# reset levels of the other domains, which the shell drives from flops.
FIXED = {"clk", "rst_n", "test_enable", "domain_in_reset"}


def read_ports(path, module):
    text = open(path).read()
    match = re.search(rf"module\s+{module}\s*(?:import\s+[\w:*]+;\s*)?(?:#\s*\(.*?\)\s*)?\(\s*\n(.*?)\n\s*\);", text, re.S)
    if not match:
        raise SystemExit(f"make_bench: module {module} not found in {path}")
    ports = []
    for line in match.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        parsed = PORT.match(line)
        if not parsed:
            raise SystemExit(f"make_bench: cannot parse port line: {line.strip()}")
        direction, msb, name, _ = parsed.groups()
        ports.append((direction, int(msb) + 1 if msb else 1, name))
    if not ports:
        raise SystemExit(f"make_bench: no ports in {module}")
    return ports


def drive_task(ports):
    """Task drive(quiet): every input but FIXED is 0 when quiet, random otherwise."""
    lines = ["  // quiet inputs through reset, random ones after it",
             "  task automatic drive(input bit quiet);"]
    for direction, width, name in ports:
        if direction != "input" or name in FIXED:
            continue
        if name.endswith("_valid"):
            value = "($urandom % 100) < 30"
        elif name.endswith("_ready"):
            value = "($urandom % 100) < 70"
        elif name == "imu_sync":
            value = "(cycle / 500) % 2"
        else:
            words = (width + 31) // 32
            value = "{" + ", ".join(["$urandom"] * words) + "}" if words > 1 else "$urandom"
        lines.append(f"    {name} <= quiet ? '0 : {width}'({value});")
    lines += ["  endtask", ""]
    return lines


def bench(ports, cycles, reset_cycles):
    lines = ["`timescale 1ns / 1ps", "", "module tb_fourstate;", ""]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines += ["", "  lw_core dut (.*);", "",
              "  int passed = 0;", "  int failed = 0;", "  int cycle = 0;", "  bit checking = 1'b0;", ""]

    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    control = [(width, name) for width, name in outputs if CONTROL.search(name)]
    control_names = {name for _, name in control}
    data = [(width, name) for width, name in outputs if not CONTROL.search(name)]
    if not control:
        raise SystemExit("make_bench: no control outputs found")

    lines.append("  // unknown cycles per output")
    for _, name in outputs:
        lines.append(f"  int unknown_{name} = 0;")
    lines += ["", "  initial clk = 1'b0;", "  always #10 clk = !clk;", ""]

    lines += drive_task(ports)

    # checks on the falling edge, away from the flops' updates
    lines.append("  always @(negedge clk) if (checking) begin")
    for _, name in outputs:
        lines.append(f"    if ((^{name}) === 1'bx) begin")
        lines.append(f"      unknown_{name}++;")
        if name in control_names:
            lines.append(f"      if (unknown_{name} <= 3) $display(\"X on %s in cycle %0d: %b\", "
                         f"\"{name}\", cycle, {name});")
        lines.append("    end")
    lines += ["  end", ""]

    lines += ["  initial begin",
              "    rst_n = 1'b0;",
              "    test_enable = 1'b0;",
              "    domain_in_reset = '0;",
              "    drive(1'b1);",
              f"    repeat ({reset_cycles}) @(posedge clk);",
              "    rst_n <= 1'b1;",
              "    @(posedge clk);",
              "    checking = 1'b1;",
              f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
              "      drive(cycle < 200);",
              "      @(posedge clk);",
              "    end",
              "    @(negedge clk);",
              "    checking = 1'b0;",
              ""]
    for width, name in control:
        lines.append(f"    if (unknown_{name} == 0) begin passed++; $display(\"ok   {name} known after reset\"); end")
        lines.append(f"    else begin failed++; $display(\"FAIL {name} unknown in %0d of {cycles} cycles\", "
                     f"unknown_{name}); end")
    for width, name in data:
        lines.append(f"    if (unknown_{name} != 0) $display(\"note {name} (data) unknown in %0d of "
                     f"{cycles} cycles\", unknown_{name});")
    lines += ["    $display(\"%0d passed, %0d failed\", passed, failed);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="file that holds lw_core")
    parser.add_argument("output")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--reset-cycles", type=int, default=8)
    args = parser.parse_args()
    ports = read_ports(args.source, "lw_core")
    with open(args.output, "w") as handle:
        handle.write(bench(ports, args.cycles, args.reset_cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
