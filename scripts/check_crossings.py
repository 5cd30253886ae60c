#!/usr/bin/env python3
"""Find every clock-crossing path in a routed design and check it against the crossing table."""

import argparse
import csv
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

TABLE_COLUMNS = ["from_clock", "to_clock", "kind", "launch", "capture", "bound_ns", "reason"]
KINDS = {"sync", "memory", "handshake", "reset"}

# nextpnr names a clock after its global buffer and, for a pin, its input cell
CLOCK_ALIASES = {"cam_l_pclk": "clk_pix_l", "cam_r_pclk": "clk_pix_r", "usb_clkout": "clk_usb",
                 "osc_clk": "clk_osc"}

COMB_OUTPUTS = {"F", "OFX", "FCO"}
RAMW_OUTPUTS = {"WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3"}
IGNORED_TYPES = {"DCCA", "DCSC", "EHXPLLL", "TRELLIS_IO", "GSR", "SGSR", "CLKDIVF", "ECLKSYNCB", "DTR",
                 "USRMCLK", "JTAGG", "OSCG", "START", "TRELLIS_GSR"}


class Failure(Exception):
    pass


# Run inside nextpnr on the routed design: the routed delay of every arc from
# a net's driver to each of its sinks.
DELAY_SCRIPT = """
import json
import os
arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        arcs.append([net.driver.cell.name, net.driver.port, user.cell.name, user.port,
                     ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
with open(os.environ["LAPWING_ROUTE_DELAYS"], "w") as handle:
    json.dump(arcs, handle)
"""


def dump_route_delays(routed, lpf, device, output):
    script = output + ".py"
    with open(script, "w") as handle:
        handle.write(DELAY_SCRIPT)
    command = (["nextpnr-ecp5"] + shlex.split(device) + ["--lpf", lpf, "--json", routed, "--run", script,
               "--log", output + ".log"])
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                            env=dict(os.environ, LAPWING_ROUTE_DELAYS=output), timeout=1800)
    if result.returncode != 0 or not os.path.exists(output):
        raise Failure(f"nextpnr could not read the routed delays, see {output}.log")


def clock_name(net_name):
    name = net_name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return CLOCK_ALIASES.get(name, name)


def load_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(line for line in handle if not line.startswith("#"))
        if reader.fieldnames != TABLE_COLUMNS:
            raise Failure(f"{path}: header must be {','.join(TABLE_COLUMNS)}, found {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None or row[column].strip() == "" for column in TABLE_COLUMNS):
                raise Failure(f"{path}: row {number} has empty or extra fields")
            if row["kind"] not in KINDS:
                raise Failure(f"{path}: row {number} has unknown kind {row['kind']!r}")
            try:
                bound = float(row["bound_ns"])
            except ValueError:
                raise Failure(f"{path}: row {number} bound {row['bound_ns']!r} is not a number") from None
            if bound <= 0:
                raise Failure(f"{path}: row {number} bound must be positive")
            row["bound"] = bound
            row["number"] = number
            for column in ("from_clock", "to_clock", "launch", "capture"):
                row[column] = row[column].split("|")
            rows.append(row)
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise Failure(f"{path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module.get("cells")
        netnames = module.get("netnames")
        if not self.cells or not netnames:
            raise Failure(f"{path}: no cells or nets")

        self.names = defaultdict(list)
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append((net.get("hide_name", 0), name))
        for bit in self.names:
            self.names[bit] = [name for _, name in sorted(self.names[bit])]

        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))

    def net_of(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell_name, port):
        bit = self.net_of(cell_name, port)
        if bit is None or not self.names.get(bit):
            return None
        return clock_name(self.names[bit][0])

    def cell_names(self, cell_name, ports):
        # The cell name, the names of its output nets and its source
        # locations (src:file:line), because synthesis often names a cell
        # after the logic that it feeds.
        result = [cell_name]
        for port in ports:
            bit = self.net_of(cell_name, port)
            if bit is not None:
                result += self.names.get(bit, [])
        source = self.cells[cell_name].get("attributes", {}).get("src", "")
        result += ["src:" + location for location in source.split("|") if location]
        return result


def parameter_int(cell, name):
    value = str(cell["parameters"].get(name, "0")).strip()
    try:
        return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value, 0)
    except ValueError:
        raise Failure(f"parameter {name}={value!r} is not a number") from None


def classify(netlist):
    """Per cell: its launch ports with their clock, capture ports with their
    clock, and combinational arcs as (input ports, output ports)."""
    launch = {}
    capture = {}
    comb = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        ports = cell["port_directions"]
        connected = {port for port, bits in cell["connections"].items() if bits}
        if kind == "TRELLIS_FF":
            clock = netlist.clock_of(name, "CLK")
            launch[name] = {"Q": clock}
            capture[name] = {port: clock for port in ("DI", "M", "CE", "LSR") if port in connected}
        elif kind == "TRELLIS_COMB":
            mode = cell["parameters"].get("MODE", "LOGIC").strip()
            inputs = [port for port in ports if ports[port] == "input" and port in connected
                      and port not in ("WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")]
            comb[name] = (inputs, [port for port in COMB_OUTPUTS if port in connected])
            if mode == "DPRAM":
                clock = netlist.clock_of(name, "WCK")
                launch[name] = {"F": clock}
                capture[name] = {port: clock for port in ("WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3")
                                 if port in connected}
            elif mode not in ("LOGIC", "CCU2", "RAMW_BLOCK"):
                raise Failure(f"cell {name}: TRELLIS_COMB mode {mode} is not handled")
        elif kind == "TRELLIS_RAMW":
            comb[name] = ([port for port in ports if ports[port] == "input" and port in connected],
                          [port for port in RAMW_OUTPUTS if port in connected])
        elif kind == "DP16KD":
            clock_a = netlist.clock_of(name, "CLKA") if "CLKA" in connected else None
            clock_b = netlist.clock_of(name, "CLKB") if "CLKB" in connected else None
            # At 36 bits the block is one write port (A) and one read port (B),
            # and the data pins of both letters belong to them.
            wide_write = parameter_int(cell, "DATA_WIDTH_A") == 36
            wide_read = parameter_int(cell, "DATA_WIDTH_B") == 36
            launch[name] = {}
            capture[name] = {}
            for port in connected:
                if port in ("CLKA", "CLKB"):
                    continue
                side = clock_a if re.match(r"^[A-Z]+A\d*$", port) else clock_b
                if wide_read and port.startswith("DO"):
                    side = clock_b
                if wide_write and port.startswith("DI"):
                    side = clock_a
                if ports[port] == "output":
                    launch[name][port] = side
                else:
                    capture[name][port] = side
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock = netlist.clock_of(name, "CLK") if "CLK" in connected else None
            launch[name] = {port: clock for port in connected
                            if ports[port] == "output" and port not in ("IOLDO", "IOLTO", "INDD")}
            capture[name] = {port: clock for port in connected
                             if ports[port] == "input" and port not in ("CLK", "ECLK", "PADDI", "DI")}
            # the pad path through the cell is not a register
            comb[name] = ([port for port in ("PADDI", "DI") if port in connected],
                          [port for port in ("INDD",) if port in connected])
        elif kind in ("MULT18X18D", "ALU54B"):
            clocks = [port for port in connected if port.startswith("CLK")]
            if clocks:
                raise Failure(f"cell {name}: registered {kind} is not handled")
            comb[name] = ([port for port in connected if ports[port] == "input"],
                          [port for port in connected if ports[port] == "output"])
        elif kind not in IGNORED_TYPES:
            raise Failure(f"cell {name}: type {kind} is not handled")
    for name, ports in list(launch.items()) + list(capture.items()):
        for port, clock in ports.items():
            if clock is None:
                raise Failure(f"cell {name} port {port}: no clock found")
    return launch, capture, comb


class Delays:
    def __init__(self, report_path, delays_path, netlist):
        with open(report_path) as handle:
            report = json.load(handle)
        for section in ("fmax", "critical_paths"):
            if section not in report:
                raise Failure(f"{report_path}: section {section} missing")
        with open(delays_path) as handle:
            arcs = json.load(handle)
        if not arcs:
            raise Failure(f"{delays_path}: no routed arcs")
        self.routing = {(driver, driver_port, sink, sink_port): delay
                        for driver, driver_port, sink, sink_port, delay in arcs}

        # Cell delays are not in the routed design, so they are taken from
        # the segments of the report's critical paths.
        self.clock_to_output = {}
        self.logic = {}
        for path_report in report["critical_paths"]:
            for segment in path_report["path"]:
                cell = segment["from"]["cell"]
                kind = netlist.cells[cell]["type"] if cell in netlist.cells else None
                if kind is None:
                    raise Failure(f"{report_path}: critical path names cell {cell}, which the netlist lacks")
                if segment["type"] == "clk-to-q":
                    self.clock_to_output[kind] = max(segment["delay"], self.clock_to_output.get(kind, 0.0))
                elif segment["type"] == "logic":
                    key = (kind, segment["from"]["port"], segment["to"]["port"])
                    self.logic[key] = max(segment["delay"], self.logic.get(key, 0.0))
        if not self.clock_to_output or not self.logic:
            raise Failure(f"{report_path}: critical paths give no clock-to-output or logic delay")
        self.largest_clock_to_output = max(self.clock_to_output.values())
        self.largest_logic = max(self.logic.values())

    def route(self, driver, driver_port, sink, sink_port):
        key = (driver, driver_port, sink, sink_port)
        if key not in self.routing:
            raise Failure(f"no routed delay for {driver}.{driver_port} -> {sink}.{sink_port}")
        return self.routing[key]

    def arc(self, kind, from_port, to_port):
        # An arc that no critical path shows is charged the largest logic delay seen.
        return self.logic.get((kind, from_port, to_port), self.largest_logic)

    def launch(self, kind, mode):
        # nextpnr has no write-clock arc on a distributed RAM output, so its
        # read is charged a clock-to-output and a LUT delay (assumed).
        if mode == "DPRAM":
            return self.largest_clock_to_output + self.largest_logic
        return self.clock_to_output.get(kind, self.largest_clock_to_output)


def find_crossings(netlist, launch, capture, comb, delays):
    # clocks that reach every net through combinational cells
    reach = defaultdict(set)
    work = []
    for cell, ports in launch.items():
        for port, clock in ports.items():
            bit = netlist.net_of(cell, port)
            if bit is not None and clock not in reach[bit]:
                reach[bit].add(clock)
                work.append(bit)
    while work:
        bit = work.pop()
        for sink, port in netlist.sinks.get(bit, []):
            if sink not in comb or port not in comb[sink][0]:
                continue
            for output in comb[sink][1]:
                out_bit = netlist.net_of(sink, output)
                if out_bit is not None and not reach[bit] <= reach[out_bit]:
                    reach[out_bit] |= reach[bit]
                    work.append(out_bit)

    # longest path from each launching cell of one clock to a net
    memo = {}

    def sources(bit, clock, depth=0):
        key = (bit, clock)
        if key in memo:
            return memo[key]
        if depth > 200:
            raise Failure("combinational path deeper than 200 cells")
        result = {}
        if bit in netlist.driver:
            cell, port = netlist.driver[bit]
            kind = netlist.cells[cell]["type"]
            mode = netlist.cells[cell]["parameters"].get("MODE", "").strip()
            if launch.get(cell, {}).get(port) == clock:
                result[(cell, port)] = delays.launch(kind, mode)
            if cell in comb and port in comb[cell][1]:
                for input_port in comb[cell][0]:
                    in_bit = netlist.net_of(cell, input_port)
                    if in_bit is None or clock not in reach[in_bit]:
                        continue
                    driver, driver_port = netlist.driver[in_bit]
                    routing = delays.route(driver, driver_port, cell, input_port)
                    for source, delay in sources(in_bit, clock, depth + 1).items():
                        total = delay + routing + delays.arc(kind, input_port, port)
                        result[source] = max(total, result.get(source, 0.0))
        memo[key] = result
        return result

    paths = []
    for cell, ports in capture.items():
        for port, clock in ports.items():
            bit = netlist.net_of(cell, port)
            if bit is None:
                continue
            for other in sorted(reach.get(bit, set()) - {clock}):
                driver, driver_port = netlist.driver[bit]
                last = delays.route(driver, driver_port, cell, port)
                for (source, source_port), delay in sources(bit, other).items():
                    paths.append({"from_clock": other, "to_clock": clock, "launch": source,
                                  "launch_port": source_port, "capture": cell, "capture_port": port,
                                  "delay": delay + last})
    return paths


def display_name(names):
    nets = [name for name in names[1:] if not name.startswith("src:")]
    return min(nets, key=len) if nets else names[0]


def matches(patterns, names):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns for name in names)


def capture_rule(row, netlist, path):
    cell = netlist.cells[path["capture"]]
    source = cell.get("attributes", {}).get("src", "")
    port = path["capture_port"]
    kind = row["kind"]
    if kind == "sync":
        if cell["type"] != "TRELLIS_FF" or "lw_sync_cell.sv" not in source or port not in ("DI", "M"):
            return "does not end on the data input of an lw_sync_cell flop"
    elif kind == "reset":
        if (cell["type"] != "TRELLIS_FF" or port != "LSR"
                or not any(name in source for name in ("lws_reset_sync.sv", "lw_sync_cell.sv"))):
            return "does not end on the asynchronous reset of a reset synchronizer"
    elif kind == "memory":
        launch = netlist.cells[path["launch"]]
        if launch["type"] != "TRELLIS_COMB" or launch["parameters"].get("MODE", "").strip() != "DPRAM":
            return "is not launched by a distributed RAM"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="JSON written by nextpnr --write")
    parser.add_argument("--report", required=True, help="JSON written by nextpnr --report")
    parser.add_argument("--lpf", required=True, help="constraints the design was routed with")
    parser.add_argument("--device", default="--85k --package CABGA554 --speed 8")
    parser.add_argument("--delays", required=True,
                        help="routed delay of every arc, written here by nextpnr unless it exists already")
    parser.add_argument("--reuse-delays", action="store_true", help="read --delays as it is")
    parser.add_argument("--table", required=True, help="crossing table (CSV)")
    parser.add_argument("--paths", help="write every crossing path found to this CSV")
    args = parser.parse_args()

    passed = failed = 0
    try:
        rows = load_table(args.table)
        netlist = Netlist(args.routed)
        launch, capture, comb = classify(netlist)
        if not args.reuse_delays:
            dump_route_delays(args.routed, args.lpf, args.device, args.delays)
        delays = Delays(args.report, args.delays, netlist)
        paths = find_crossings(netlist, launch, capture, comb, delays)
    except (Failure, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"ok   report and netlist read, {len(paths)} crossing paths")
    passed += 1

    per_row = defaultdict(list)
    unlisted = []
    for path in paths:
        launch_names = netlist.cell_names(path["launch"], [path["launch_port"]])
        capture_names = netlist.cell_names(path["capture"], ["Q"])
        path["launch_name"] = display_name(launch_names)
        path["capture_name"] = display_name(capture_names)
        chosen = None
        for row in rows:
            if (matches(row["from_clock"], [path["from_clock"]]) and matches(row["to_clock"], [path["to_clock"]])
                    and matches(row["launch"], launch_names) and matches(row["capture"], capture_names)):
                chosen = row
                break
        if chosen is None:
            unlisted.append(path)
        else:
            per_row[chosen["number"]].append(path)
        path["row"] = chosen["number"] if chosen else ""

    if unlisted:
        failed += 1
        for path in sorted(unlisted, key=lambda item: (item["from_clock"], item["to_clock"], item["launch_name"])):
            print(f"FAIL unlisted crossing {path['from_clock']} -> {path['to_clock']}: "
                  f"{path['launch_name']} -> {path['capture_name']}.{path['capture_port']} "
                  f"({path['delay']:.2f} ns)")
    else:
        passed += 1
        print("ok   every crossing path is listed")

    for row in rows:
        label = (f"row {row['number']} {'|'.join(row['from_clock'])} -> {'|'.join(row['to_clock'])} "
                 f"{row['kind']} {'|'.join(row['capture'])}")
        found = per_row.get(row["number"], [])
        problems = []
        if not found:
            problems.append("matches no path in the routed design")
        for path in found:
            rule = capture_rule(row, netlist, path)
            if rule:
                problems.append(f"{path['launch_name']} -> {path['capture_name']}.{path['capture_port']} {rule}")
            if path["delay"] > row["bound"]:
                problems.append(f"{path['launch_name']} -> {path['capture_name']}.{path['capture_port']} "
                                f"{path['delay']:.2f} ns exceeds {row['bound']:.2f} ns")
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {label}: {problem}")
        else:
            passed += 1
            worst = max(path["delay"] for path in found)
            print(f"ok   {label}: {len(found)} paths, worst {worst:.2f} ns, bound {row['bound']:.2f} ns")

    if args.paths:
        with open(args.paths, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["row", "from_clock", "to_clock", "launch", "capture", "capture_port", "delay_ns"])
            for path in sorted(paths, key=lambda item: (str(item["row"]), item["launch_name"])):
                writer.writerow([path["row"], path["from_clock"], path["to_clock"], path["launch_name"],
                                 path["capture_name"], path["capture_port"], f"{path['delay']:.3f}"])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
