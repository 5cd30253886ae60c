#!/usr/bin/env python3
"""Every cell type of a netlist has a simulation model with a body."""
import argparse
import re
import sys


def modules(path):
    """Module names of a Verilog file, each with True when it is a black box."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"(\(\*[^*]*\*\)\s*)?\bmodule\s+\\?([\w$]+)", text):
        attributes = match.group(1) or ""
        found.setdefault(match.group(2), "blackbox" in attributes)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="model files in the order the simulator reads them")
    args = parser.parse_args()

    passed = failed = 0
    try:
        text = open(args.netlist).read()
        defined = {}
        for path in args.models:
            for name, blackbox in modules(path).items():
                defined.setdefault(name, (path, blackbox))
    except OSError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    # instances are written "TYPE #(" or "TYPE name (" at the start of a line
    own = set(modules(args.netlist))
    types = set(re.findall(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(|\\?[\w$.\[\]]+\s*\()", text, re.M))
    types -= own | {"module", "assign", "input", "output", "inout", "wire", "reg"}
    if not types:
        print("FAIL no cell instances found in the netlist")
        failed += 1
    for name in sorted(types):
        path, blackbox = defined.get(name, (None, False))
        if path is None:
            print(f"FAIL {name}: no model")
            failed += 1
        elif blackbox:
            print(f"FAIL {name}: {path} declares it as a black box")
            failed += 1
        else:
            print(f"pass {name}: {path}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
