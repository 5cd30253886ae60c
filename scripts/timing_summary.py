#!/usr/bin/env python3
"""Setup and hold of every clock from the logs and reports of place-and-route runs.

nextpnr times hold only between registers of one clock, and on ECP5 it takes
the global clock networks as having no delay. It prints the number of hold
violations only when there are some. Paths between clocks are bounded by the
crossing check, and the pad paths by the interface budgets, whose hold margins
are read here from the pad-timing result.
"""

import argparse
import json
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_CLOCK = re.compile(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")
ROUTED = re.compile(r"Routing complete|Router2 time")

CLOCK_ALIASES = {"cam_l_pclk": "clk_pix_l", "cam_r_pclk": "clk_pix_r", "usb_clkout": "clk_usb"}


def clock_name(text):
    name = re.sub(r"^(posedge|negedge) ", "", text).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return CLOCK_ALIASES.get(name, name)


def read_run(directory):
    """The routed Fmax per clock, and the hold violations per clock, of one run."""
    log_path = os.path.join(directory, "nextpnr.log")
    report_path = os.path.join(directory, "report.json")
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    routed_at = max((number for number, line in enumerate(lines) if ROUTED.search(line)), default=None)
    if routed_at is None:
        raise ValueError(f"{log_path}: routing did not complete")
    fmax = {}
    hold = {}
    hold_total = 0
    for line in lines[routed_at:]:
        match = FMAX.search(line)
        if match:
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)), match.group(3))
        match = HOLD_COUNT.search(line)
        if match:
            hold_total = max(hold_total, int(match.group(1)))
        match = HOLD_CLOCK.search(line)
        if match:
            name = clock_name(match.group(1) or match.group(3))
            hold[name] = hold.get(name, 0) + 1
    if not fmax:
        raise ValueError(f"{log_path}: no routed Fmax section")
    with open(report_path) as handle:
        report = json.load(handle)
    if "fmax" not in report:
        raise ValueError(f"{report_path}: section fmax missing")
    reported = {clock_name(name): value for name, value in report["fmax"].items()}
    for name, (achieved, _, _) in fmax.items():
        if name not in reported:
            raise ValueError(f"{report_path}: clock {name} of the log is missing")
        if abs(reported[name]["achieved"] - achieved) > 0.01:
            raise ValueError(f"{report_path}: clock {name} at {reported[name]['achieved']:.2f} MHz, "
                             f"the log says {achieved:.2f} MHz")
    return fmax, hold, hold_total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="run folders, each with nextpnr.log and report.json")
    parser.add_argument("--clocks", required=True, help="clocks every run must report, comma-separated")
    parser.add_argument("--pads", required=True, help="pad-timing result (JSON of pad_timing.py)")
    args = parser.parse_args()

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'ok  ' if ok else 'FAIL'} {text}")

    clocks = [name.strip() for name in args.clocks.split(",") if name.strip()]
    for run in args.runs:
        label = os.path.basename(os.path.normpath(run))
        try:
            fmax, hold, hold_total = read_run(run)
        except (OSError, ValueError, KeyError) as error:
            result(False, f"{label}: {error}")
            continue
        for name in clocks:
            if name not in fmax:
                result(False, f"{label} {name}: no routed Fmax line")
                continue
            achieved, target, verdict = fmax[name]
            count = hold.get(name, 0)
            result(verdict == "PASS" and count == 0,
                   f"{label} {name}: setup {achieved:.2f} MHz against {target:.2f} MHz, "
                   f"slack {1000.0 / target - 1000.0 / achieved:+.2f} ns; "
                   f"{count} listed hold violations")
        result(hold_total == 0, f"{label}: {hold_total} hold violations reported, "
               f"{sum(hold.values())} of them listed by clock")

    try:
        with open(args.pads) as handle:
            margins = json.load(handle)["margins"]
        holds = [item for item in margins if "hold" in item[1] or "released" in item[1]]
        if not holds:
            raise ValueError(f"{args.pads}: no hold margins")
    except (OSError, ValueError, KeyError) as error:
        result(False, f"pad hold margins: {error}")
    else:
        for interface, check, value in holds:
            result(value >= 0, f"{interface} {check}: {value:+.2f} ns")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
