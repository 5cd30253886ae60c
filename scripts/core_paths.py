"""Fmax and worst path of each out-of-context seed of lw_core, against a target."""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--target", type=float, required=True)
parser.add_argument("seed_dirs", nargs="+", type=Path)
args = parser.parse_args()


# The worst path is shown as the units it crosses, which tells whether a fix
# belongs in a unit or in the wiring between units.
def unit_of(cell):
    # "camera[0].topk.lane_data_LUT4_Z" -> "camera[0].topk"
    parts = cell.lstrip("\\").split(".")[:-1]
    if not parts:
        return "lw_core"
    if re.match(r"(camera|sampler)\[", parts[0]):
        return ".".join(parts[:2])
    return parts[0]


passed = failed = 0
for seed_dir in args.seed_dirs:
    name = seed_dir.name
    try:
        report = json.loads((seed_dir / "report.json").read_text())
        fmax = report["fmax"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{name}: no usable report ({error})")
        failed += 1
        continue
    if not fmax:
        print(f"{name}: report has no clock")
        failed += 1
        continue

    for clock, figures in fmax.items():
        achieved = figures["achieved"]
        met = achieved >= args.target
        print(f"{name}: {clock} {achieved:.2f} MHz against {args.target:.2f} MHz, {'met' if met else 'MISSED'}")
        passed += met
        failed += not met

    for path in paths:
        if path["from"] != path["to"]:
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        units = []
        for step in steps:
            if step["type"] == "routing":
                continue
            unit = unit_of(step["from"]["cell"])
            if not units or units[-1] != unit:
                units.append(unit)
        cells = sum(1 for step in steps if step["type"] == "logic")
        clock = path["from"].split()[-1]
        print(f"  {clock} worst path {total:.2f} ns ({logic:.2f} logic, {total - logic:.2f} routing, "
              f"{cells} cells): {' > '.join(units)}")
        print(f"    from {steps[0]['from']['cell']}")
        print(f"    to   {steps[-1]['to']['cell']}")

    # RTL lines that nextpnr names along the last critical path of the log
    log = (seed_dir / "nextpnr.log").read_text(errors="replace") if (seed_dir / "nextpnr.log").exists() else ""
    start = log.rfind("Critical path report for clock")
    if start >= 0:
        end = log.find("Critical path report for cross-domain", start)
        lines = []
        for line in re.findall(r"Info:\s+(rtl/\S+)", log[start:end if end >= 0 else None]):
            if line not in lines:
                lines.append(line)
        if lines:
            print(f"    RTL: {', '.join(lines)}")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
