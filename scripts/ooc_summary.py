"""Summarize an out-of-context run: cell counts and Fmax against the target."""
import json
import re
import sys
from pathlib import Path

out, top, target = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])

report = json.loads((out / "report.json").read_text())
fmax = report.get("fmax")
if not fmax:
    sys.exit(f"{out}/report.json has no fmax section")

cells = {}
for name, use in report["utilization"].items():
    cells[name] = use["used"]

print(f"{top}: LUT4 {cells.get('TRELLIS_COMB', 0)}  FF {cells.get('TRELLIS_FF', 0)}  "
      f"EBR {cells.get('DP16KD', 0)}  MULT18X18D {cells.get('MULT18X18D', 0)}")

failed = False
for clock, figures in fmax.items():
    achieved = figures["achieved"]
    status = "met" if achieved >= target else "MISSED"
    failed |= achieved < target
    print(f"  {clock}: {achieved:.1f} MHz against {target:.1f} MHz, {status}")

log = (out / "nextpnr.log").read_text()
for line in re.findall(r"Info: Max frequency for clock.*", log):
    print("  " + line.split("Info: ")[1])
sys.exit(1 if failed else 0)
