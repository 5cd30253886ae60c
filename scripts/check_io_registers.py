#!/usr/bin/env python3
"""Check in a routed design that every pad register of the table was packed into the pad's I/O cell."""

import argparse
import csv
import json
import re
import sys

TABLE_COLUMNS = ["port", "bits", "registers", "clock"]
REGISTERS = {"input", "output", "tristate", "ddr", "delay"}

# nextpnr names a clock net after its global buffer and, for a pin, its input cell
CLOCK_ALIASES = {"cam_l_pclk": "clk_pix_l", "cam_r_pclk": "clk_pix_r", "usb_clkout": "clk_usb",
                 "osc_clk": "clk_osc"}


class Failure(Exception):
    pass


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
            if None in row or not row["port"] or not row["registers"] or not row["clock"]:
                raise Failure(f"{path}: row {number} is incomplete")
            wanted = set(row["registers"].split())
            if not wanted <= REGISTERS:
                raise Failure(f"{path}: row {number} names unknown registers {sorted(wanted - REGISTERS)}")
            bits = None
            if row["bits"]:
                match = re.fullmatch(r"(\d+):(\d+)", row["bits"])
                if not match:
                    raise Failure(f"{path}: row {number} has bits {row['bits']!r}, expected high:low")
                high, low = int(match.group(1)), int(match.group(2))
                bits = set(range(low, high + 1))
            rows.append({"port": row["port"], "bits": bits, "registers": wanted, "clock": row["clock"]})
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


class Design:
    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle).get("modules", {})
        if len(modules) != 1:
            raise Failure(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module.get("cells")
        ports = module.get("ports")
        if not self.cells or not ports:
            raise Failure(f"{path}: no cells or ports")

        self.port_of_bit = {}
        for name, port in ports.items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                self.port_of_bit[bit] = (name, index if len(bits) > 1 else None)

        self.net_names = {}
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    previous = self.net_names.get(bit)
                    key = (net.get("hide_name", 0), name)
                    if previous is None or key < previous:
                        self.net_names[bit] = key

        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)

        self.logic_at = {}
        for name, cell in self.cells.items():
            if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                bel = cell["attributes"].get("NEXTPNR_BEL")
                if not bel:
                    raise Failure(f"I/O cell {name} is not placed")
                self.logic_at[re.sub(r"S?IOLOGIC([A-D])$", r"PIO\1", bel)] = name

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def net_name(self, bit):
        return self.net_names.get(bit, (0, f"net {bit}"))[1]


def delay_taps(logic):
    """Taps of the input delay line of an I/O cell (DELAY.DEL_VALUE), zero when it is not set."""
    value = str(logic["parameters"].get("DELAY.DEL_VALUE", "0")).strip()
    if value and set(value) <= {"0", "1"} and len(value) > 1:
        return int(value, 2)
    if not value.isdigit():
        raise Failure(f"I/O cell delay setting {value!r} is not a number")
    return int(value)


def pad_registers(design, pio_name):
    """The registers found in the I/O cell of one pad, the clock of that cell,
    and the fabric flops that drive the pad directly."""
    pio = design.cells[pio_name]
    parameters = pio["parameters"]
    bel = pio["attributes"].get("NEXTPNR_BEL")
    if not bel:
        raise Failure(f"pad {pio_name} is not placed")
    logic_name = design.logic_at.get(bel)
    found = set()
    clock = None
    if logic_name:
        logic = design.cells[logic_name]
        connected = {port for port, bits in logic["connections"].items() if bits}
        mode = logic["parameters"].get("MODE", "").strip()
        if parameters.get("DATAMUX_OREG") == "IOLDO" and "TXDATA0" in connected and mode == "IREG_OREG":
            found.add("output")
        if parameters.get("TRIMUX_TSREG") == "IOLTO" and "TSDATA0" in connected:
            found.add("tristate")
        if logic["parameters"].get("FF.INREGMODE") == "FF" and "INFF" in connected:
            found.add("input")
        if parameters.get("DATAMUX_ODDR") == "IOLDO" and mode == "IDDRX1_ODDRX1" and "TXDATA0" in connected:
            found.add("ddr")
        # the delay counts only in front of the input register
        if "input" in found and delay_taps(logic) > 0:
            found.add("delay")
        if "CLK" in connected:
            clock = clock_name(design.net_name(design.net(logic_name, "CLK")))
    fabric = []
    for port in ("I", "T"):
        bit = design.net(pio_name, port)
        driver = design.driver.get(bit)
        if driver and design.cells[driver[0]]["type"] == "TRELLIS_FF":
            fabric.append(f"{port} from flop {driver[0]}")
    return found, clock, logic_name, bel, fabric


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="JSON written by nextpnr --write")
    parser.add_argument("--table", required=True, help="pad registers (CSV)")
    parser.add_argument("--list", help="write every checked pad with its I/O cell to this CSV")
    args = parser.parse_args()

    passed = failed = 0
    try:
        rows = load_table(args.table)
        design = Design(args.routed)
        pads = {}
        for name, cell in design.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bit = design.net(name, "B")
                if bit not in design.port_of_bit:
                    raise Failure(f"pad {name} is not on a port of the top level")
                pads[design.port_of_bit[bit]] = name
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    listing = []
    for row in rows:
        label = f"{row['port']}{'[' + str(max(row['bits'])) + ':' + str(min(row['bits'])) + ']' if row['bits'] else ''}"
        chosen = sorted((key, pio) for key, pio in pads.items()
                        if key[0] == row["port"] and (row["bits"] is None or key[1] in row["bits"]))
        problems = []
        if not chosen:
            problems.append("no pad of this port in the routed design")
        if row["bits"] is not None and len(chosen) != len(row["bits"]):
            problems.append(f"{len(chosen)} pads found for {len(row['bits'])} bits")
        for (port, index), pio in chosen:
            pad = port if index is None else f"{port}[{index}]"
            found, clock, logic_name, bel, fabric = pad_registers(design, pio)
            missing = row["registers"] - found
            if missing:
                problems.append(f"{pad}: no {' or '.join(sorted(missing))} register in its I/O cell ({bel})")
            if found and clock != row["clock"]:
                problems.append(f"{pad}: I/O cell clocked by {clock}, expected {row['clock']}")
            for item in fabric:
                problems.append(f"{pad}: driven directly by a fabric register ({item})")
            listing.append([pad, bel, logic_name or "", " ".join(sorted(found)), clock or ""])
        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL {label}: {problem}")
        else:
            passed += 1
            print(f"ok   {label}: {len(chosen)} pads, {' '.join(sorted(row['registers']))} in the I/O cell "
                  f"on {row['clock']}")

    if args.list:
        with open(args.list, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["pad", "site", "io_cell", "registers", "clock"])
            writer.writerows(listing)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
