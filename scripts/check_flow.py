#!/usr/bin/env python3
"""Device options of every nextpnr run in the flow against the part that the project names."""

import argparse
import os
import re
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Where the flow names the device: make fragments, flow scripts and the
# checks that run nextpnr themselves.
SOURCES = ["mk", "syn", "scripts"]
PART = re.compile(r"\bLFE5U-(\d+)F-(\d)BG(\d+)\b")


def device_options(text):
    """(size, package, speed) of one nextpnr option string, None where an option is missing."""
    size = re.search(r"--(\d+)k\b", text)
    package = re.search(r"--package\W+(\w+)", text)
    speed = re.search(r"--speed\W+(\d+)", text)
    return (size.group(1) if size else None, package.group(1) if package else None,
            speed.group(1) if speed else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-device", required=True, help="TOP_DEVICE as make expands it")
    parser.add_argument("--part-source", default=os.path.join(REPO, "README.md"))
    arguments = parser.parse_args()
    passed = failed = 0

    try:
        with open(arguments.part_source) as handle:
            part = PART.search(handle.read())
    except OSError as error:
        print(f"check_flow: {error}")
        print("0 passed, 1 failed")
        return 1
    if not part:
        print(f"check_flow: no LFE5U part number in {os.path.relpath(arguments.part_source, REPO)}")
        print("0 passed, 1 failed")
        return 1
    wanted = (part.group(1), f"CABGA{part.group(3)}", part.group(2))
    print(f"part {part.group(0)}: --{wanted[0]}k --package {wanted[1]} --speed {wanted[2]}")

    # the expanded TOP_DEVICE, then every literal device option in the flow
    places = [("TOP_DEVICE", arguments.top_device)]
    for folder in SOURCES:
        for name in sorted(os.listdir(os.path.join(REPO, folder))):
            path = os.path.join(folder, name)
            if name == os.path.basename(__file__) or not os.path.isfile(os.path.join(REPO, path)):
                continue
            with open(os.path.join(REPO, path)) as handle:
                for number, line in enumerate(handle, start=1):
                    if re.search(r"--\d+k\b", line) or "--speed" in line or '"--package"' in line:
                        places.append((f"{path}:{number}", line))
    if len(places) < 2:
        print("check_flow: no nextpnr device option found in the flow")
        print(f"{passed} passed, 1 failed")
        return 1

    for where, text in places:
        found = device_options(text)
        if found == wanted:
            passed += 1
            print(f"pass {where}")
        else:
            failed += 1
            print(f"FAIL {where}: --{found[0]}k --package {found[1]} --speed {found[2]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
