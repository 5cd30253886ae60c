#!/usr/bin/env python3
"""Check the pin table against the device database and write constraints/lapwing.lpf from it."""

import argparse
import csv
import json
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

COLUMNS = ["port", "bit", "direction", "site", "bank", "io_type", "drive", "slewrate",
           "pullmode", "opendrain", "site_function", "frequency_mhz"]

# bank plan: port prefix, allowed banks, LPF section title
PLAN = [
    ("cam_l_", {7}, "left sensor"),
    ("cam_r_", {6}, "right sensor"),
    ("imu_sync", {6}, "inertial sync"),
    ("osc_clk", {2}, "oscillator"),
    ("sdram_", {2, 3}, "SDRAM"),
    ("usb_", {0, 1}, "USB FIFO bridge"),
    ("board_reset_n", {0, 1}, "board reset"),
    ("led", {0, 1}, "LEDs"),
]
BANK_IO_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS33",
                6: "LVCMOS18", 7: "LVCMOS18"}

# PLL outputs by net name. The top level must keep these names.
# 133.334 MHz is slightly above the real 133.333 MHz so that rounding never loosens the period.
PLL_NETS = [("clk_core", "50"), ("clk_mem", "133.334")]

# External clock inputs at the frequencies of the specification: the
# oscillator, the sensor pixel clock of the assumed mode, the USB bridge.
CLOCK_INPUTS = {"osc_clk": 25.0, "cam_l_pclk": 74.25, "cam_r_pclk": 74.25, "usb_clkout": 60.0}

DRIVES = {"4", "8", "12", "16"}
SLEWRATES = {"SLOW", "FAST"}
PULLMODES = {"UP", "DOWN", "NONE"}
CLOCK_FUNCTION = re.compile(r"^(PCLKT\d_\d|[UL][LR]C_GPLL\dT_IN)$")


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


def plan_entry(port):
    for prefix, banks, title in PLAN:
        if port.startswith(prefix) if prefix.endswith("_") else port == prefix:
            return prefix, banks, title
    return None


def bit_name(row):
    return row["port"] if row["bit"] == "" else f"{row['port']}[{row['bit']}]"


def load_device(path):
    with open(path) as handle:
        database = json.load(handle)
    pins = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    device = {}
    for site, location in pins.items():
        meta = metadata.get((location["row"], location["col"], location["pio"]), {})
        device[site] = {"bank": meta.get("bank"), "function": meta.get("function", ""),
                        "row": location["row"], "col": location["col"], "pio": location["pio"]}
    return device


def load_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        header = reader.fieldnames or []
        rows = [dict(row, line=index + 2) for index, row in enumerate(reader)]
    return header, rows


def check_table(header, rows):
    problems = []
    if header != COLUMNS:
        problems.append(f"header is {header}, expected {COLUMNS}")
        return problems
    for row in rows:
        where = f"line {row['line']} ({bit_name(row)})"
        if any(row[column] is None for column in COLUMNS) or None in row:
            problems.append(f"{where}: wrong number of fields")
            continue
        if not re.fullmatch(r"[a-z][a-z0-9_]*", row["port"]):
            problems.append(f"{where}: bad port name")
        if row["bit"] != "" and not row["bit"].isdigit():
            problems.append(f"{where}: bad bit index '{row['bit']}'")
        if row["direction"] not in ("in", "out", "inout"):
            problems.append(f"{where}: bad direction '{row['direction']}'")
        if not row["bank"].isdigit():
            problems.append(f"{where}: bad bank '{row['bank']}'")
        if row["io_type"] not in ("LVCMOS18", "LVCMOS33"):
            problems.append(f"{where}: unsupported I/O type '{row['io_type']}'")
        if row["drive"] not in DRIVES | {""}:
            problems.append(f"{where}: bad drive '{row['drive']}'")
        if row["slewrate"] not in SLEWRATES | {""}:
            problems.append(f"{where}: bad slew rate '{row['slewrate']}'")
        if row["pullmode"] not in PULLMODES | {""}:
            problems.append(f"{where}: bad pull mode '{row['pullmode']}'")
        if row["opendrain"] not in ("", "ON"):
            problems.append(f"{where}: bad open-drain value '{row['opendrain']}'")
        if row["frequency_mhz"] != "":
            try:
                if float(row["frequency_mhz"]) <= 0:
                    raise ValueError
            except ValueError:
                problems.append(f"{where}: bad frequency '{row['frequency_mhz']}'")
        expected = CLOCK_INPUTS.get(row["port"])
        if expected is not None:
            try:
                given = float(row["frequency_mhz"])
            except ValueError:
                given = None
            if given != expected:
                problems.append(f"{where}: clock {row['port']} at '{row['frequency_mhz']}' MHz, "
                                f"the specification's figure is {expected} MHz")
    return problems


def check_bits(rows):
    problems = []
    ports = {}
    for row in rows:
        ports.setdefault(row["port"], []).append(row)
    for port, members in ports.items():
        bits = [row["bit"] for row in members]
        if "" in bits:
            if len(bits) > 1:
                problems.append(f"{port}: scalar port listed {len(bits)} times or mixed with bits")
            continue
        indices = sorted(int(bit) for bit in bits if bit.isdigit())
        if len(indices) != len(set(indices)):
            problems.append(f"{port}: a bit is listed twice")
        if indices != list(range(len(indices))):
            problems.append(f"{port}: bits are not 0..{len(indices) - 1} without gaps")
        if len({row["direction"] for row in members}) > 1:
            problems.append(f"{port}: bits have different directions")
    return problems


def check_device(rows, device):
    results = {name: [] for name in ("sites exist", "sites used once", "bank column matches device",
                                     "banks as planned", "one I/O type per bank as planned",
                                     "clock inputs on clock pins", "pin functions match device",
                                     "drive, slew and open-drain legal")}
    used = {}
    bank_types = {}
    for row in rows:
        name = bit_name(row)
        site = row["site"]
        if site not in device:
            results["sites exist"].append(f"{name}: site '{site}' is not a {PACKAGE} I/O")
            continue
        used.setdefault(site, []).append(name)
        actual = device[site]
        bank = int(row["bank"]) if row["bank"].isdigit() else None
        if bank != actual["bank"]:
            results["bank column matches device"].append(
                f"{name}: table says bank {row['bank']}, {site} is in bank {actual['bank']}")
        entry = plan_entry(row["port"])
        if entry is None:
            results["banks as planned"].append(f"{name}: port is not in the bank plan")
        elif actual["bank"] not in entry[1]:
            results["banks as planned"].append(
                f"{name}: {site} is in bank {actual['bank']}, plan allows {sorted(entry[1])}")
        planned_type = BANK_IO_TYPE.get(actual["bank"])
        if planned_type is None:
            results["one I/O type per bank as planned"].append(
                f"{name}: bank {actual['bank']} is not used by the plan")
        elif row["io_type"] != planned_type:
            results["one I/O type per bank as planned"].append(
                f"{name}: {row['io_type']} in bank {actual['bank']}, which is planned {planned_type}")
        bank_types.setdefault(actual["bank"], set()).add(row["io_type"])
        if row["site_function"] and row["site_function"] != actual["function"]:
            results["pin functions match device"].append(
                f"{name}: table expects {row['site_function']}, {site} is '{actual['function']}'")
        if row["frequency_mhz"]:
            if row["direction"] != "in":
                results["clock inputs on clock pins"].append(f"{name}: a clock must be an input")
            if not CLOCK_FUNCTION.match(actual["function"]):
                results["clock inputs on clock pins"].append(
                    f"{name}: {site} ('{actual['function']}') is neither a PCLK nor a PLL input pin")
            if row["site_function"] == "":
                results["clock inputs on clock pins"].append(f"{name}: clock pin function not stated")
        if row["drive"] and row["io_type"] != "LVCMOS33":
            results["drive, slew and open-drain legal"].append(
                f"{name}: DRIVE can only be set on 3.3 V pins")
        if (row["drive"] or row["slewrate"] or row["opendrain"]) and row["direction"] == "in":
            results["drive, slew and open-drain legal"].append(f"{name}: output setting on an input")
        if row["direction"] != "in" and not row["slewrate"]:
            results["drive, slew and open-drain legal"].append(f"{name}: output without a slew rate")
    for site, names in used.items():
        if len(names) > 1:
            results["sites used once"].append(f"{site} is used by {', '.join(names)}")
    for bank, types in bank_types.items():
        if len(types) > 1:
            results["one I/O type per bank as planned"].append(
                f"bank {bank} mixes {', '.join(sorted(types))}")
    return results


def render_lpf(rows):
    lines = ["# Generated by scripts/gen_lpf.py from constraints/pins.csv. Edit the table, not this file.",
             "", "# clocks"]
    for row in rows:
        if row["frequency_mhz"]:
            lines.append(f'FREQUENCY PORT "{bit_name(row)}" {row["frequency_mhz"]} MHz;')
    for net, frequency in PLL_NETS:
        lines.append(f'FREQUENCY NET "{net}" {frequency} MHz;')
    for prefix, _, title in PLAN:
        members = [row for row in rows if plan_entry(row["port"])[0] == prefix]
        if not members:
            continue
        lines += ["", f"# {title}"]
        for row in members:
            name = bit_name(row)
            settings = [f"IO_TYPE={row['io_type']}"]
            for column, key in (("drive", "DRIVE"), ("slewrate", "SLEWRATE"),
                                ("pullmode", "PULLMODE"), ("opendrain", "OPENDRAIN")):
                if row[column]:
                    settings.append(f"{key}={row[column]}")
            lines.append(f'LOCATE COMP "{name}" SITE "{row["site"]}";')
            lines.append(f'IOBUF PORT "{name}" {" ".join(settings)};')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default=os.path.join(REPO, "constraints", "pins.csv"))
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--output", default=os.path.join(REPO, "constraints", "lapwing.lpf"))
    parser.add_argument("--check", action="store_true",
                        help="compare the existing LPF with the table instead of writing it")
    args = parser.parse_args()
    checks = Checks()

    # inputs
    try:
        device = load_device(args.iodb)
    except (OSError, KeyError, ValueError) as error:
        checks.record("device database readable", [f"{args.iodb}: {error}"])
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    try:
        header, rows = load_rows(args.pins)
    except (OSError, csv.Error, UnicodeDecodeError) as error:
        checks.record("pin table readable", [f"{args.pins}: {error}"])
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # table, then device
    table_problems = check_table(header, rows)
    checks.record("pin table parses", table_problems)
    if table_problems:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    checks.record("port bits unique and contiguous", check_bits(rows))
    for name, problems in check_device(rows, device).items():
        checks.record(name, problems)
    banks = sorted({device[row["site"]]["bank"] for row in rows if row["site"] in device})
    print(f"     {len(rows)} of {len(device)} {PACKAGE} I/O used, banks {banks}")

    # output
    text = render_lpf(rows)
    if args.check:
        try:
            with open(args.output) as handle:
                current = handle.read()
        except OSError as error:
            current = None
            checks.record("LPF matches the table", [f"{args.output}: {error}"])
        if current is not None:
            checks.record("LPF matches the table",
                          [] if current == text else [f"{args.output} is stale, rerun scripts/gen_lpf.py"])
    elif checks.failed:
        checks.record("LPF written", [f"not writing {args.output} while checks fail"])
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        checks.record("LPF written", [])

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
