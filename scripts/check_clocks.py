#!/usr/bin/env python3
"""Clock settings against the clock and reset plan: PLL parameters, PLL output frequencies and phases, LPF FREQUENCY lines."""

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OSCILLATOR_MHZ = 25.0


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"pass {name}")
        else:
            self.failed += 1
            print(f"FAIL {name}{': ' + detail if detail else ''}")


def read(path):
    with open(path) as handle:
        return handle.read()


def list_table(text, heading):
    """Rows of the first list-table after a section heading, header row left out, each a list of cell texts."""
    start = text.find(f"\n{heading}\n")
    if start < 0:
        raise ValueError(f"no section '{heading.splitlines()[0]}'")
    table = text.find(".. list-table::", start)
    if table < 0:
        raise ValueError(f"no table in section '{heading.splitlines()[0]}'")
    rows = []
    for line in text[table:].split("\n")[1:]:
        if line.startswith("   :") or (line.strip() == "" and not rows):
            continue
        if line.strip() == "" or not line.startswith("   "):
            break
        item = re.match(r"   (\*| ) - (.*)", line)
        if item:
            if item.group(1) == "*":
                rows.append([])
            rows[-1].append(item.group(2).strip())
        elif rows and rows[-1]:
            rows[-1][-1] += " " + line.strip()
    return rows[1:]


def pll_parameters(text):
    match = re.search(r"EHXPLLL\s*#\((.*?)\)\s*pll\s*\(", text, re.S)
    if not match:
        raise ValueError("no EHXPLLL instance")
    return {name: value.strip('"') for name, value in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}


def pll_attributes(text):
    match = re.search(r"\(\*(.*?)\*\)\s*EHXPLLL", text, re.S)
    if not match:
        raise ValueError("no attributes on the EHXPLLL instance")
    return {name: float(value) for name, value in re.findall(r"FREQUENCY_PIN_(\w+)\s*=\s*\"([0-9.]+)\"",
                                                              match.group(1))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default=os.path.join(REPO, "doc", "clocks.rst"))
    parser.add_argument("--pll", default=os.path.join(REPO, "rtl", "shell", "lws_pll.sv"))
    parser.add_argument("--lpf", default=os.path.join(REPO, "constraints", "lapwing.lpf"))
    arguments = parser.parse_args()
    checks = Checks()

    try:
        plan = read(arguments.plan)
        settings = list_table(plan, "PLL settings\n~~~~~~~~~~~~")
        constraints = list_table(plan, "Constraints\n-----------")
        pll_text = read(arguments.pll)
        parameters = pll_parameters(pll_text)
        attributes = pll_attributes(pll_text)
        lpf = read(arguments.lpf)
    except (OSError, ValueError) as error:
        print(f"check_clocks: {error}")
        print("0 passed, 1 failed")
        return 1
    if len(settings) < 7 or len(constraints) < 5:
        print(f"check_clocks: {len(settings)} PLL rows and {len(constraints)} constraint rows in the plan, "
              "expected at least 7 and 5")
        print("0 passed, 1 failed")
        return 1

    # PLL parameters as the plan lists them
    for names, values, _ in settings:
        names = re.findall(r"``(\w+)``", names)
        values = [value.strip().strip("`") for value in values.split(",")]
        if len(values) == 1:
            values = values * len(names)
        for name, value in zip(names, values):
            checks.record(f"{name} = {value}", parameters.get(name) == value,
                          f"lws_pll.sv has {parameters.get(name)}")

    # frequencies and phases that the parameters give
    try:
        divide = {name: int(parameters[name]) for name in parameters
                  if re.fullmatch(r"CLK(I|FB|OP|OS|OS2|OS3)_DIV|CLKO\w*_(C|F)PHASE", name)}
        detector = OSCILLATOR_MHZ / divide["CLKI_DIV"]
        vco = detector * divide["CLKFB_DIV"] * divide["CLKOP_DIV"]
    except (KeyError, ValueError, ZeroDivisionError) as error:
        print(f"check_clocks: PLL parameter missing or not a number ({error})")
        print(f"{checks.passed} passed, {checks.failed + 1} failed")
        return 1
    checks.record(f"phase detector {detector:g} MHz inside 3.125 to 400 MHz", 3.125 <= detector <= 400.0)
    checks.record(f"VCO {vco:g} MHz inside 400 to 800 MHz", 400.0 <= vco <= 800.0)

    # A disabled output has no divider and drives nothing.
    outputs = {}
    for port in ("OP", "OS", "OS2", "OS3"):
        if port != "OP" and parameters.get(f"CLK{port}_ENABLE") == "DISABLED":
            checks.record(f"CLK{port} disabled and without a divider", f"CLK{port}_DIV" not in parameters)
            continue
        if f"CLK{port}_DIV" not in divide:
            checks.record(f"CLK{port} has a divider", False)
            continue
        div = divide[f"CLK{port}_DIV"]
        steps = divide[f"CLK{port}_CPHASE"] - (div - 1) + divide[f"CLK{port}_FPHASE"] / 8.0
        outputs[port] = (vco / div, steps * 1000.0 / vco)
        attribute = attributes.get(f"CLK{port}")
        checks.record(f"CLK{port} {vco / div:.3f} MHz equals its FREQUENCY_PIN attribute",
                      attribute is not None and abs(attribute - vco / div) < 0.001,
                      f"attribute {attribute}")

    for _, _, result in settings:
        clock = re.search(r"``(clk_\w+)``\s+([0-9.]+) MHz", result)
        if not clock:
            continue
        port = {"clk_core": "OP", "clk_mem": "OS", "clk_mem_rd": "OS2", "clk_sdram": "OS3"}.get(clock.group(1))
        if port is None:
            checks.record(f"{clock.group(1)} is a PLL output", False)
            continue
        if port not in outputs:
            checks.record(f"{clock.group(1)} comes from an enabled PLL output", False)
            continue
        frequency, delay = outputs[port]
        checks.record(f"{clock.group(1)} at {clock.group(2)} MHz", abs(frequency - float(clock.group(2))) < 0.001,
                      f"the parameters give {frequency:.3f} MHz")
        phase = re.search(r"([0-9.]+)° \(([0-9.]+) ns\) after ``clk_mem``", result)
        if phase:
            relative = delay - outputs["OS"][1]
            checks.record(f"{clock.group(1)} {phase.group(2)} ns after clk_mem",
                          abs(relative - float(phase.group(2))) < 0.001,
                          f"the parameters give {relative:.4f} ns")
        elif port in ("OP", "OS"):
            checks.record(f"{clock.group(1)} at zero phase", abs(delay) < 0.001, f"{delay:.4f} ns")

    # LPF FREQUENCY lines against the plan's constraint list
    expected = {}
    for constraint, _ in constraints:
        match = re.search(r'``FREQUENCY (PORT|NET) "(\w+)" ([0-9.]+) MHz``', constraint)
        if not match:
            continue
        expected[match.group(2)] = (match.group(1), float(match.group(3)))
        for other in re.findall(r"same for ``(\w+)``", constraint):
            expected[other] = (match.group(1), float(match.group(3)))
    found = {}
    for kind, name, value in re.findall(r'^FREQUENCY\s+(PORT|NET)\s+"(\w+)"\s+([0-9.]+)\s*MHz\s*;', lpf, re.M):
        found[name] = (kind, float(value))
    for name, wanted in sorted(expected.items()):
        checks.record(f'FREQUENCY {wanted[0]} "{name}" {wanted[1]:g} MHz in the LPF', found.get(name) == wanted,
                      f"the LPF has {found.get(name)}")
    for name in sorted(set(found) - set(expected)):
        checks.record(f'FREQUENCY line for "{name}" is in the plan', False)

    # A PLL net constraint may round up, never down, and by at most 0.01%.
    for name, port in (("clk_core", "OP"), ("clk_mem", "OS"), ("clk_mem_rd", "OS2")):
        if name in found:
            frequency = outputs[port][0]
            checks.record(f"{name} constraint at or just above {frequency:.3f} MHz",
                          frequency <= found[name][1] <= frequency * 1.0001, f"{found[name][1]:g} MHz")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
