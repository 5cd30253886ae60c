#!/usr/bin/env python3
"""Place a stub with every pin of the table through nextpnr, and compare the real top level's ports with the table."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE_ARGS = ["--85k", "--package", "CABGA554", "--speed", "8"]
PLL_NETS = ["clk_core", "clk_mem"]
PLL_SITE = "EHXPLL_UR"
TOOL_TIMEOUT = 900


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, problems):
        if problems:
            self.failed += 1
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            self.passed += 1
            print(f"ok   {name}")


def load_ports(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    ports = {}
    for row in rows:
        port = ports.setdefault(row["port"], {"direction": row["direction"], "bits": [], "rows": []})
        port["bits"].append(row["bit"])
        port["rows"].append(row)
    return rows, ports


def bit_name(port, bit):
    return port if bit == "" else f"{port}[{bit}]"


def stub_verilog(ports):
    # Every input reaches a register and every output or inout is driven, so no pad is pruned.
    clocks = [name for name, port in ports.items()
              if any(row["frequency_mhz"] for row in port["rows"]) and name != "osc_clk"]
    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = "" if port["bits"] == [""] else f" [{width - 1}:0]"
        kind = {"in": "input", "out": "output", "inout": "inout"}[port["direction"]]
        declarations.append(f"  {kind} wire{vector} {name}")
    body = ["  wire clk_core, clk_mem, clk_sdram, pll_lock;",
            "  (* FREQUENCY_PIN_CLKI=\"25\" *)",
            "  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH(\"CLKOP\"),",
            "    .CLKOP_ENABLE(\"ENABLED\"), .CLKOP_DIV(16), .CLKOP_CPHASE(15), .CLKOP_FPHASE(0),",
            "    .CLKOS_ENABLE(\"ENABLED\"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),",
            "    .CLKOS3_ENABLE(\"ENABLED\"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(5))",
            "  pll (.CLKI(osc_clk), .CLKFB(clk_core), .CLKOP(clk_core), .CLKOS(clk_mem),",
            "    .CLKOS3(clk_sdram),",
            "    .LOCK(pll_lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),",
            "    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));",
            ""]
    inputs = []
    for name, port in ports.items():
        if name in clocks or name == "osc_clk":
            continue
        if port["direction"] in ("in", "inout"):
            inputs.append(name)
    body.append(f"  wire sample = ^{{{', '.join(inputs)}}};")
    for clock in clocks:
        body += [f"  reg {clock}_toggle = 1'b0;",
                 f"  always @(posedge {clock}) {clock}_toggle <= ~{clock}_toggle;"]
    toggles = " ^ ".join(f"{clock}_toggle" for clock in clocks) or "1'b0"
    body += ["  reg [63:0] core_state = 64'd0;",
             f"  always @(posedge clk_core) core_state <= {{core_state[62:0], sample ^ {toggles} ^ pll_lock}};",
             "  reg [1:0] read_capture = 2'd0;",
             "  always @(posedge clk_mem) read_capture <= {read_capture[0], core_state[63]};",
             "  reg [63:0] mem_state = 64'd0;",
             "  always @(posedge clk_mem) mem_state <= {mem_state[62:0], read_capture[1]};",
             ""]
    position = 0
    for name, port in ports.items():
        if port["direction"] == "in":
            continue
        width = len(port["bits"])
        if name == "sdram_clk":
            body.append("  ODDRX1F sdram_clk_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem), .RST(1'b0), .Q(sdram_clk));")
            continue
        source = "{" + ", ".join(f"mem_state[{(position + i) % 64}]" for i in range(width)) + "}"
        position += width
        if port["direction"] == "out":
            body.append(f"  assign {name} = {source};")
        else:
            body.append(f"  assign {name} = core_state[{position % 64}] ? {source} : {{{width}{{1'bz}}}};")
    return "module lapwing_top (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TOOL_TIMEOUT)
        except FileNotFoundError:
            return f"{command[0]} not found"
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {TOOL_TIMEOUT} s"
    return None if result.returncode == 0 else f"{command[0]} exited with {result.returncode}, see {log_path}"


def placed_sites(routed_path):
    with open(routed_path) as handle:
        design = json.load(handle)
    cells = next(iter(design["modules"].values()))["cells"]
    pads = {}
    plls = []
    for cell_name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if cell["type"] == "TRELLIS_IO":
            pads[cell_name.split("$")[0]] = bel
        elif cell["type"] == "EHXPLLL":
            plls.append(bel)
    return pads, plls


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default=os.path.join(REPO, "constraints", "pins.csv"))
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "lapwing.lpf"))
    parser.add_argument("--iodb", default="/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "interface", "stub"))
    parser.add_argument("--netlist", help="yosys JSON of the real lapwing_top to compare with the table")
    args = parser.parse_args()
    checks = Checks()
    os.makedirs(args.work, exist_ok=True)

    try:
        rows, ports = load_ports(args.pins)
        with open(args.iodb) as handle:
            database = json.load(handle)
    except (OSError, KeyError, ValueError, csv.Error) as error:
        checks.record("inputs readable", [str(error)])
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # stub through synthesis, placement and packing
    stub = os.path.join(args.work, "lapwing_top_stub.v")
    with open(stub, "w") as handle:
        handle.write(stub_verilog(ports))
    netlist = os.path.join(args.work, "stub.json")
    problem = run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-p",
                   f"read_verilog {stub}; synth_ecp5 -top lapwing_top -json {netlist}"],
                  os.path.join(args.work, "yosys.out"))
    checks.record("stub synthesizes", [problem] if problem else [])
    pnr_log = os.path.join(args.work, "nextpnr.log")
    routed = os.path.join(args.work, "routed.json")
    config = os.path.join(args.work, "stub.config")
    if problem:
        problem = "not run, synthesis failed"
    else:
        problem = run(["nextpnr-ecp5", *DEVICE_ARGS, "--json", netlist, "--lpf", args.lpf,
                       "--textcfg", config, "--write", routed, "--seed", "1"], pnr_log)
    checks.record("nextpnr places and routes the stub with the LPF", [problem] if problem else [])
    if problem:
        for name in ("no nextpnr warnings", "clock constraints applied", "every pin at its planned site",
                     "PLL at the upper-right site", "bitstream packs"):
            checks.record(name, ["not run, nextpnr failed"])
    else:
        with open(pnr_log) as handle:
            log = handle.read()
        warnings = [line for line in log.splitlines() if line.startswith("Warning:")]
        checks.record("no nextpnr warnings", warnings)
        expected = [row["port"] for row in rows if row["frequency_mhz"]] + PLL_NETS
        constrained = set(re.findall(r"constraining clock net '([^']+)'", log))
        checks.record("clock constraints applied",
                      [f"no constraint on {name}" for name in expected if name not in constrained])
        placed, plls = placed_sites(routed)
        problems = []
        metadata = database["packages"]["CABGA554"]
        for row in rows:
            name = bit_name(row["port"], row["bit"])
            location = metadata.get(row["site"])
            if location is None:
                problems.append(f"{name}: site {row['site']} unknown")
                continue
            want = f"X{location['col']}/Y{location['row']}/PIO{location['pio']}"
            if placed.get(name) != want:
                problems.append(f"{name}: placed at {placed.get(name)}, planned {row['site']} ({want})")
        extra = sorted(set(placed) - {bit_name(row["port"], row["bit"]) for row in rows})
        problems += [f"{name}: placed but not in the table" for name in extra]
        checks.record("every pin at its planned site", problems)
        checks.record("PLL at the upper-right site",
                      [] if plls and all(bel.endswith(PLL_SITE) for bel in plls)
                      else [f"PLL placed at {plls}, expected {PLL_SITE}"])
        problem = run(["ecppack", config, os.path.join(args.work, "stub.bit")],
                      os.path.join(args.work, "ecppack.log"))
        checks.record("bitstream packs", [problem] if problem else [])

    # real top level
    if args.netlist:
        problems = []
        try:
            with open(args.netlist) as handle:
                top = json.load(handle)["modules"]["lapwing_top"]["ports"]
        except (OSError, KeyError, ValueError) as error:
            top = None
            problems.append(f"{args.netlist}: {error}")
        if top is not None:
            directions = {"input": "in", "output": "out", "inout": "inout"}
            for name, port in ports.items():
                actual = top.get(name)
                if actual is None:
                    problems.append(f"{name}: missing from lapwing_top")
                    continue
                if directions.get(actual["direction"]) != port["direction"]:
                    problems.append(f"{name}: direction {actual['direction']}, table {port['direction']}")
                if len(actual["bits"]) != len(port["bits"]):
                    problems.append(f"{name}: width {len(actual['bits'])}, table {len(port['bits'])}")
            problems += [f"{name}: port of lapwing_top not in the table" for name in top if name not in ports]
        checks.record("lapwing_top ports match the table", problems)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
