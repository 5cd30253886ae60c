#!/usr/bin/env python3
"""Line coverage of the RTL by the top-level testbench under Verilator."""

import argparse
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RTL_FOLDERS = ("rtl/core/", "rtl/shell/", "rtl/cells/")


def build(args):
    binary = os.path.join(args.out, "tb_top")
    command = (["verilator"] + shlex.split(args.flags) + ["--coverage-line", "-Mdir", os.path.join(args.out, "obj"),
               "-o", "../tb_top"] + shlex.split(args.sources))
    with open(os.path.join(args.out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        return None, f"Verilator build failed, see {args.out}/build.log"
    return binary, None


def run_case(binary, out, name, case_dir, options, timeout):
    # The testbench writes its ring and header files into the case folder, so
    # each run gets a copy of the scene of its own.
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    if not os.path.isdir(case_dir):
        return name, None, f"case folder {case_dir} is missing"
    shutil.copytree(case_dir, work, ignore=shutil.ignore_patterns("ring.txt", "headers.txt", "*.log"))
    data = os.path.join(work, "coverage.dat")
    command = [binary, f"+case={work}", f"+verilator+coverage+file+{data}"] + shlex.split(options)
    with open(os.path.join(work, "run.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, None, f"timed out after {timeout} s"
    if not os.path.exists(data):
        return name, None, f"no coverage data, see {work}/run.log"
    return name, data, None


def read_info(path, root):
    per_file = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.realpath(line[3:]), root)
                current = per_file.setdefault(name, {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
            elif line == "end_of_record":
                current = None
    return per_file


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flags", required=True, help="Verilator options of the top-level testbench")
    parser.add_argument("--sources", required=True, help="RTL and testbench files")
    parser.add_argument("--case", nargs=3, action="append", default=[], metavar=("NAME", "FOLDER", "OPTIONS"))
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="report on the coverage files of an earlier run")
    args = parser.parse_args()

    passed = failed = 0
    os.makedirs(args.out, exist_ok=True)
    root = os.getcwd()
    if not args.case:
        print("FAIL no cases given")
        print("0 passed, 1 failed")
        return 1
    if shutil.which("verilator_coverage") is None:
        print("FAIL verilator_coverage is missing")
        print("0 passed, 1 failed")
        return 1

    if args.reuse:
        runs = []
        for name, _, _ in args.case:
            data = os.path.join(args.out, name, "coverage.dat")
            runs.append((name, data, None) if os.path.exists(data) else (name, None, "no earlier coverage data"))
    else:
        binary, problem = build(args)
        if problem:
            print(f"FAIL {problem}")
            print("0 passed, 1 failed")
            return 1
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda case: run_case(binary, args.out, case[0], case[1], case[2], args.timeout),
                                 args.case))
    data = []
    for name, path, problem in runs:
        if problem:
            failed += 1
            print(f"FAIL run {name}: {problem}")
        else:
            passed += 1
            data.append(path)
            print(f"ok   run {name}")
    if not data:
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    merged = os.path.join(args.out, "merged.dat")
    info = os.path.join(args.out, "merged.info")
    result = subprocess.run(["verilator_coverage", "--write", merged, "--write-info", info] + data,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        print(f"FAIL verilator_coverage: {result.stderr.strip()}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    per_file = {name: lines for name, lines in read_info(info, root).items() if name.startswith(RTL_FOLDERS)}
    if not per_file:
        print("FAIL no RTL file in the coverage data")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    total_lines = total_hit = 0
    report = [f"{'file':48} {'lines':>6} {'hit':>6} {'cover':>7}"]
    for name in sorted(per_file):
        lines = per_file[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        report.append(f"{name:48} {len(lines):6} {hit:6} {100.0 * hit / max(len(lines), 1):6.1f}%")
    total = 100.0 * total_hit / max(total_lines, 1)
    report.append(f"{'total':48} {total_lines:6} {total_hit:6} {total:6.1f}%")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))

    cases = ", ".join(name for name, path, problem in runs if not problem)
    if total >= args.threshold:
        passed += 1
        print(f"ok   line coverage {total:.1f}% of {total_lines} lines over {cases}, threshold {args.threshold:.1f}%")
    else:
        failed += 1
        print(f"FAIL line coverage {total:.1f}% of {total_lines} lines over {cases}, "
              f"below the threshold of {args.threshold:.1f}%")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
