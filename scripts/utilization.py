#!/usr/bin/env python3
"""Per-unit cell counts of lapwing_top from a yosys JSON synthesized with its hierarchy kept."""

import argparse
import collections
import json
import sys

COLUMNS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
HEADINGS = ["LUT4", "CCU2C", "DPR16X4", "FF", "EBR", "MULT"]

# instances of lw_core that are reported on their own line
CORE_DEPTH = 1


def is_unit(modules, kind):
    # library cells come with the netlist as black boxes
    if kind not in modules:
        return False
    attributes = modules[kind].get("attributes", {})
    return not any(key in attributes for key in ("blackbox", "whitebox", "lib_whitebox"))


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    count = collections.Counter()
    for cell in modules[name]["cells"].values():
        if is_unit(modules, cell["type"]):
            count.update(totals(modules, cell["type"], cache))
        else:
            count[cell["type"]] += 1
    cache[name] = count
    return count


def rows(modules, module, prefix, depth, cache, expand):
    result = []
    for instance, cell in sorted(modules[module]["cells"].items()):
        kind = cell["type"]
        if not is_unit(modules, kind):
            continue
        label = f"{prefix}{instance} ({kind.split('$')[0].lstrip(chr(92))})"
        result.append((label, totals(modules, kind, cache)))
        if depth > 0 and expand(kind):
            result += rows(modules, kind, "  " + prefix, depth - 1, cache, expand)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lapwing_top")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"utilization: cannot read {args.netlist}: {error}")
        return 1
    if args.top not in modules:
        print(f"utilization: no module {args.top} in {args.netlist}")
        return 1

    cache = {}
    table = rows(modules, args.top, "", CORE_DEPTH, cache,
                 lambda kind: kind.lstrip("\\").startswith("lw_core"))
    glue = collections.Counter(cell["type"] for cell in modules[args.top]["cells"].values()
                               if not is_unit(modules, cell["type"]))
    table.append(("top-level glue and I/O", glue))
    table.append(("total", totals(modules, args.top, cache)))

    width = max(len(label) for label, _ in table)
    print(f"{'instance':<{width}} " + " ".join(f"{heading:>8}" for heading in HEADINGS))
    for label, count in table:
        print(f"{label:<{width}} " + " ".join(f"{count.get(column, 0):>8}" for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
