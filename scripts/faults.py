#!/usr/bin/env python3
"""Planted faults: draw rows into faults/table.csv, apply each to a copy of the tree and judge its check."""

import argparse
import concurrent.futures
import csv
import difflib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(REPO, "faults", "table.csv")
COLUMNS = ["id", "seed", "file", "line", "operator", "check", "before", "after", "context", "status", "note"]
STATUSES = {"drawn", "caught", "missed", "equivalent", "retired"}
CHECK_TIMEOUT = 900

# Fixed operator list. Draws pick only from these, and new operators are added
# at the end so that earlier rows keep their meaning.
OPERATORS = [
    ("cmp-invert", "invert a comparison (== and !=, < and >=, > and <=)"),
    ("cmp-strict", "swap a strict and a non-strict comparison (< and <=, > and >=)"),
    ("const-off-by-one", "add or subtract one from a decimal constant"),
    ("sum-drop-term", "drop the right-hand term of a sum"),
    ("cond-stuck-0", "replace the condition of an if with false"),
    ("sub-swap", "swap the operands of a subtraction"),
    ("reset-delete", "delete an assignment in a reset branch"),
    ("shift-by-one", "change a constant shift amount by one"),
    ("and-or-swap", "swap && and ||"),
    ("freq-change", "scale a clock frequency by 0.9 or 1.1"),
    ("locate-move", "move a pin to another free site of its bank"),
    ("iotype-change", "swap the I/O standard between LVCMOS18 and LVCMOS33"),
    ("line-drop", "drop a pin row"),
]
OPERATOR_NAMES = [name for name, _ in OPERATORS]

# Files that faults are drawn from, grouped by the CI check that must catch
# them. "build" is what the check compiles before it tests: make goals in the
# copy, or a Verilator lint of the file where the check builds inline. A fault
# that does not build is never drawn and is reported, not judged, in a run.
GROUPS = [
    {"name": "score", "files": ["rtl/core/lw_score_pipeline.sv"], "check": "unit-score",
     "build": ["make", "build/tbsd/score/asic/score_tb", "build/tbsd/score/fpga/score_tb"]},
    {"name": "desc", "files": ["rtl/core/lw_descriptor_sampler.sv"], "check": "unit-desc",
     "build": ["make", "build/tbsd/desc/asic/desc_tb", "build/tbsd/desc/fpga/desc_tb"]},
    {"name": "reg-boundary", "files": ["rtl/core/lw_reg_boundary.sv"],
     "check": "unit-reg-boundary unit-registers", "build": "lint"},
    {"name": "registers", "files": ["rtl/core/lw_registers.sv"], "check": "unit-registers", "build": "lint"},
    {"name": "sdram", "files": ["rtl/shell/lws_sdram*.sv", "rtl/shell/lws_tile_map.sv", "rtl/shell/lws_read_fifo.sv",
                                "rtl/shell/lws_replay_engine.sv", "rtl/shell/lws_patch_engine.sv"],
     "check": "unit-sdram", "build": "lint"},
    {"name": "capture", "files": ["rtl/shell/lws_capture*.sv", "rtl/shell/lws_async_fifo.sv",
                                  "rtl/shell/lws_toggle_sync.sv", "rtl/shell/lws_handshake_sync.sv",
                                  "rtl/shell/lws_slot_choice.sv"], "check": "unit-capture", "build": "lint"},
    {"name": "model", "files": ["model/src/*.cpp"], "check": "cmodel-test", "build": ["make", "cmodel"]},
    {"name": "pins", "files": ["constraints/pins.csv"], "check": "pins", "build": None,
     "regenerate": ["python3", "scripts/gen_lpf.py"]},
    {"name": "topk", "files": ["rtl/core/lw_topk.sv", "rtl/core/lw_topk_array.sv"], "check": "unit-topk",
     "build": ["make", "build/tbta/topk/asic-k512/topk_tb", "build/tbta/topk/fpga-k560/topk_tb"]},
    {"name": "array", "files": ["rtl/core/lw_matcher.sv", "rtl/core/lw_descriptor_store.sv",
                                "rtl/core/lw_similarity_array.sv", "rtl/core/lw_row_reducer.sv",
                                "rtl/core/lw_match_filter.sv"], "check": "unit-array",
     "build": ["make", "build/tbta/array/asic-k512/array_tb", "build/tbta/array/fpga-k560/array_tb"]},
    {"name": "sched", "files": ["rtl/core/lw_scheduler.sv", "rtl/core/lw_frame_timer.sv", "rtl/core/lw_timestamps.sv",
                                "rtl/core/lw_camera_monitor.sv"], "check": "unit-sched", "build": "lint"},
    {"name": "host", "files": ["rtl/shell/lws_host_*.sv", "rtl/shell/lws_usb_link.sv", "rtl/shell/lws_result_dma.sv",
                               "rtl/shell/lws_sync_fifo.sv", "rtl/shell/lws_trace.sv"], "check": "unit-host",
     "build": "lint"},
    # The LPF is generated from the pin table, so a hand edit of a clock
    # constraint must show up as a stale LPF. Only its FREQUENCY lines are drawn.
    {"name": "clocks", "files": ["constraints/lapwing.lpf"], "check": "pins", "build": None},
    # PLL dividers and phases, drawn only from the EHXPLLL parameter lines
    {"name": "pll", "files": ["rtl/shell/lws_pll.sv"], "check": "check-clocks", "build": None, "sites": "pll"},
    # flow settings of the whole image: the device options of synthesis, pack and place and route
    {"name": "flow", "files": ["mk/top.mk"], "check": "check-flow", "build": None, "sites": "device"},
]
FLOW_GROUPS = {"pins", "clocks", "pll", "flow"}


class UsageError(Exception):
    pass


def fail(message):
    raise UsageError(message)


# ---------------------------------------------------------------- table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: header is {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for row in rows:
        if row["status"] not in STATUSES:
            fail(f"{path}: row {row['id']} has unknown status '{row['status']}'")
        if row["operator"] not in OPERATOR_NAMES:
            fail(f"{path}: row {row['id']} has unknown operator '{row['operator']}'")
        if row["status"] in ("equivalent", "retired") and not row["note"].strip():
            fail(f"{path}: row {row['id']} is {row['status']} without a reason in the note column")
    return rows


def write_rows(path, rows, append):
    # New rows are appended so that the bytes of earlier rows never change.
    exists = os.path.exists(path) and os.path.getsize(path) > 0
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a" if append else "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if not (append and exists):
            writer.writeheader()
        for row in rows:
            writer.writerow(row)


def group_of(path):
    for group in GROUPS:
        for pattern in group["files"]:
            if re.fullmatch(re.escape(pattern).replace(r"\*", r"[^/]*"), path):
                return group
    return None


def group_for_check(check):
    for group in GROUPS:
        if group["check"] == check:
            return group
    return None


# ---------------------------------------------------------------- source scanning

def language(path):
    if path.endswith((".sv", ".v")):
        return "sv"
    if path.endswith((".cpp", ".hpp", ".h", ".cc")):
        return "cpp"
    if path.endswith(".csv"):
        return "csv"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def code_masks(lines, lang):
    """Per line, a copy with comments and string literals blanked out, or None for lines to skip."""
    masks = []
    in_block = False
    skip_depth = 0
    for text in lines:
        out = []
        index = 0
        in_string = False
        while index < len(text):
            pair = text[index:index + 2]
            char = text[index]
            if in_block:
                if pair == "*/":
                    in_block = False
                    out.append("  ")
                    index += 2
                    continue
                out.append(" ")
            elif in_string:
                if char == "\\":
                    out.append("  ")
                    index += 2
                    continue
                if char == '"':
                    in_string = False
                out.append(" ")
            elif pair == "//":
                out.append(" " * (len(text) - index))
                break
            elif pair == "/*":
                in_block = True
                out.append("  ")
                index += 2
                continue
            elif char == '"':
                in_string = True
                out.append(" ")
            elif lang == "cpp" and char == "'" and re.match(r"'(\\.|[^\\'])'", text[index:]):
                length = len(re.match(r"'(\\.|[^\\'])'", text[index:]).group(0))
                out.append(" " * length)
                index += length
                continue
            else:
                out.append(char)
            index += 1
        masked = "".join(out)

        # simulation-only regions and lines are not drawn from
        stripped = masked.strip()
        if lang == "sv":
            if re.match(r"`if(n)?def\s+(SIMULATION|VERILATOR|FORMAL)\b", stripped) or \
               re.match(r"`ifndef\s+SYNTHESIS\b", stripped):
                skip_depth += 1
            elif skip_depth and re.match(r"`if", stripped):
                skip_depth += 1
            elif skip_depth and re.match(r"`endif\b", stripped):
                skip_depth -= 1
                masks.append(None)
                continue
        skip = skip_depth > 0 or stripped == "" or stripped.startswith("#include")
        if lang == "sv" and re.search(r"\$\w+|\bassert\b|\bcover\b|\bassume\b|\bparameter\b|"
                                      r"\btypedef\b|\bmodule\b|\bimport\b|^`", stripped):
            skip = True
        if lang == "cpp" and re.search(r"\bassert\s*\(|\btemplate\b", stripped):
            skip = True
        masks.append(None if skip else masked)
    return masks


DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|integer|genvar|localparam|"
                         r"typedef|struct|enum|function|task)\b")
OPERAND = (r"(?:[A-Za-z_]\w*(?:(?:\.|::)\w+)*(?:\[[^\[\]]*\])*(?:\([^()]*\))?"
           r"|\d+'s?[dhb][0-9a-fA-F_]+|'s?d\d+|\d+)")
CMP_INVERT = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
CMP_STRICT = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}


def paren_depths(masked):
    depths = []
    depth = 0
    for char in masked:
        if char in "([{":
            depth += 1
        depths.append(depth)
        if char in ")]}":
            depth -= 1
    return depths


def bracket_spans(masked):
    spans = []
    stack = []
    for index, char in enumerate(masked):
        if char == "[":
            stack.append(index)
        elif char == "]" and stack:
            spans.append((stack.pop(), index))
    return spans


def inside(spans, position):
    return any(start < position < end for start, end in spans)


def comparison_sites(masked, lang):
    sites = []
    depths = paren_depths(masked)
    assigned = False
    for match in re.finditer(r"===|!==|==|!=|<<<|>>>|<<=|>>=|<<|>>|<=|>=|=>|->|<|>|=", masked):
        token = match.group(0)
        start, end = match.span()
        spaced = start > 0 and masked[start - 1] == " " and end < len(masked) and masked[end] == " "
        if token == "=":
            assigned = True
            continue
        if token == "<=" and lang == "sv" and depths[start] == 0 and not assigned:
            assigned = True  # non-blocking assignment
            continue
        if token in CMP_INVERT and spaced:
            sites.append((start, end, token))
    return sites


def reset_lines(masks):
    """Line numbers of SV assignments that sit alone on a line inside a reset branch."""
    result = set()
    index = 0
    while index < len(masks):
        masked = masks[index]
        if masked and re.search(r"\bif\s*\(\s*[!~]\s*\w*rst\w*\s*\)\s*begin\b", masked):
            depth = 1
            scan = index + 1
            while scan < len(masks) and depth > 0:
                text = masks[scan] or ""
                for word in re.findall(r"\b(begin|end)\b", text):
                    depth += 1 if word == "begin" else -1
                    if depth == 0:
                        break
                if depth > 0 and re.fullmatch(r"\s*[A-Za-z_][\w.]*(\[[^\]]*\])*\s*<=\s*[^;]+;\s*", text):
                    result.add(scan)
                scan += 1
            index = scan
        else:
            index += 1
    return result


def code_sites(lines, masks, lang):
    """Every fault the operators can make in a source file, as (line, operator, start, end, options)."""
    sites = []
    resets = reset_lines(masks) if lang == "sv" else set()
    for number, (text, masked) in enumerate(zip(lines, masks)):
        if masked is None:
            continue
        declaration = lang == "sv" and DECLARATION.match(masked)
        brackets = bracket_spans(masked) if declaration else []
        # a part-select bound changes a width, which is a lint error rather than a fault
        ranges = [(start, end) for start, end in bracket_spans(masked)
                  if lang == "sv" and re.search(r"(?<![+-]):", masked[start:end])]

        for start, end, token in comparison_sites(masked, lang):
            sites.append((number, "cmp-invert", start, end, [CMP_INVERT[token]]))
            if token in CMP_STRICT:
                sites.append((number, "cmp-strict", start, end, [CMP_STRICT[token]]))

        for match in re.finditer(r"(?<![\w.'])(\d+)('s?[dD])(\d+)\b|(?<![\w.'])(\d+)\b(?![.'\w])", masked):
            if inside(brackets, match.start()) or inside(ranges, match.start()):
                continue
            if match.group(3) is not None:
                width, value = int(match.group(1)), int(match.group(3))
                start, end = match.span(3)
                limit = (1 << (width - 1)) - 1 if "s" in match.group(2) else (1 << width) - 1
            else:
                value = int(match.group(4))
                start, end = match.span(4)
                limit = None
            if re.search(r"(<<<|>>>|<<|>>)=?\s*$", masked[:start]):
                continue  # shift amounts belong to shift-by-one
            options = [str(candidate) for candidate in (value + 1, value - 1)
                       if candidate >= 0 and (limit is None or candidate <= limit)]
            if options:
                sites.append((number, "const-off-by-one", start, end, options))

        for match in re.finditer(r"(?<=[\w)\]}]) \+ (" + OPERAND + r")(?=\s*([)\];,?:}<>=!&|^+]|-(?!>)|$))", masked):
            if declaration and inside(brackets, match.start()):
                continue
            sites.append((number, "sum-drop-term", match.start(), match.end(), [""]))

        for match in re.finditer(r"\bif\s*\(", masked):
            open_index = match.end() - 1
            depth = 0
            for index in range(open_index, len(masked)):
                if masked[index] == "(":
                    depth += 1
                elif masked[index] == ")":
                    depth -= 1
                    if depth == 0:
                        condition = text[open_index + 1:index]
                        stuck = "1'b0" if lang == "sv" else "false"
                        if condition.strip() not in ("1'b0", "0", "false"):
                            sites.append((number, "cond-stuck-0", open_index + 1, index, [stuck]))
                        break

        pattern = r"(?:(?<=[(\[=,?:{;])|(?<=return)|^)(\s*)(" + OPERAND + r") - (" + OPERAND + r")(?=\s*([^*/%(\[.'\w\s]|$))"
        for match in re.finditer(pattern, masked):
            if declaration and inside(brackets, match.start(2)):
                continue
            left, right = match.group(2), match.group(3)
            if left != right:
                sites.append((number, "sub-swap", match.start(2), match.end(3), [f"{right} - {left}"]))

        if number in resets:
            sites.append((number, "reset-delete", len(text) - len(text.lstrip()), len(text.rstrip()), [""]))

        for match in re.finditer(r"(<<<|>>>|<<|>>)(=?)(\s*)(\d+)\b(?!')", masked):
            value = int(match.group(4))
            options = [str(candidate) for candidate in (value + 1, value - 1) if candidate >= 0]
            sites.append((number, "shift-by-one", match.start(4), match.end(4), options))

        for match in re.finditer(r"(?<= )(&&|\|\|)(?= )", masked):
            sites.append((number, "and-or-swap", match.start(), match.end(),
                          ["||" if match.group(1) == "&&" else "&&"]))
    return sites


def pin_sites(lines, device):
    sites = []
    if not lines:
        return sites
    header = lines[0].split(",")
    used = set()
    rows = []
    for number, text in enumerate(lines[1:], start=1):
        fields = text.split(",")
        if len(fields) != len(header):
            continue
        row = dict(zip(header, fields))
        spans = {}
        offset = 0
        for name, field in zip(header, fields):
            spans[name] = (offset, offset + len(field))
            offset += len(field) + 1
        rows.append((number, row, spans))
        used.add(row["site"])
    for number, row, spans in rows:
        if row.get("frequency_mhz"):
            value = float(row["frequency_mhz"])
            options = [format(round(value * scale, 3), "g") for scale in (0.9, 1.1)]
            sites.append((number, "freq-change", *spans["frequency_mhz"], options))
        bank = device.get(row["site"], {}).get("bank")
        free = sorted(site for site, info in device.items() if info["bank"] == bank and site not in used)
        if free:
            sites.append((number, "locate-move", *spans["site"], free))
        swap = {"LVCMOS18": "LVCMOS33", "LVCMOS33": "LVCMOS18"}.get(row["io_type"])
        if swap:
            sites.append((number, "iotype-change", *spans["io_type"], [swap]))
        sites.append((number, "line-drop", 0, len(lines[number]), [""]))
    return sites


FREQUENCY_LINE = re.compile(r'^(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz\s*;)')


def lpf_sites(lines):
    sites = []
    for number, text in enumerate(lines):
        match = FREQUENCY_LINE.match(text)
        if match:
            value = float(match.group(2))
            options = [format(round(value * scale, 3), "g") for scale in (0.9, 1.1)]
            sites.append((number, "freq-change", *match.span(2), options))
    return sites


PLL_LINE = re.compile(r"^(\s*\.CLK(?:I|FB|OP|OS|OS2|OS3)_(?:DIV|CPHASE|FPHASE)\()(\d+)(\),?\s*)$")
DEVICE_LINE = re.compile(r"^TOP_DEVICE\s*:=")


def pll_sites(lines):
    sites = []
    for number, text in enumerate(lines):
        match = PLL_LINE.match(text)
        if match:
            value = int(match.group(2))
            options = [str(candidate) for candidate in (value + 1, value - 1) if candidate >= 0]
            sites.append((number, "const-off-by-one", *match.span(2), options))
    return sites


def device_sites(lines):
    sites = []
    for number, text in enumerate(lines):
        if DEVICE_LINE.match(text):
            for match in re.finditer(r"(?<= )(\d+)(?=\s|$)", text):
                value = int(match.group(1))
                options = [str(candidate) for candidate in (value + 1, value - 1) if candidate >= 0]
                sites.append((number, "const-off-by-one", *match.span(1), options))
    return sites


def line_key(path, text):
    """What a followed line must keep: a pin row its port and bit, an LPF clock line its port or net, a PLL
    parameter its name and the device line its variable."""
    if path.endswith(".csv"):
        return text.split(",")[:2]
    if path.endswith(".lpf"):
        match = FREQUENCY_LINE.match(text)
        return match.group(1).split() if match else None
    group = group_of(path)
    if group and group.get("sites") == "pll":
        match = PLL_LINE.match(text)
        return match.group(1).strip() if match else None
    if group and group.get("sites") == "device":
        return "TOP_DEVICE" if DEVICE_LINE.match(text) else None
    return None


def load_device():
    sys.path.insert(0, os.path.join(REPO, "scripts"))
    import gen_lpf
    return gen_lpf.load_device(gen_lpf.DEFAULT_IODB)


# ---------------------------------------------------------------- anchors

def neighbours(lines, index):
    before = [text.strip() for text in lines[:index] if text.strip()][-2:]
    after = [text.strip() for text in lines[index + 1:] if text.strip()][:2]
    return before + after


def context_score(lines, index, context):
    current = neighbours(lines, index)
    if not context and not current:
        return 1.0
    matcher = difflib.SequenceMatcher(None, "\n".join(current), "\n".join(context), autojunk=False)
    return matcher.ratio()


def fragment(before, after):
    """The changed run of non-blank characters: (start, old text, new text)."""
    prefix = 0
    while prefix < min(len(before), len(after)) and before[prefix] == after[prefix]:
        prefix += 1
    suffix = 0
    while suffix < min(len(before), len(after)) - prefix and before[-1 - suffix] == after[-1 - suffix]:
        suffix += 1
    start, old_end, new_end = prefix, len(before) - suffix, len(after) - suffix
    while start > 0 and not before[start - 1].isspace():
        start -= 1
    while old_end < len(before) and not before[old_end].isspace():
        old_end += 1
        new_end += 1
    while start < old_end and before[start].isspace():
        start += 1
    return start, before[start:old_end], after[start:new_end]


def locate(lines, row):
    """Index of the row's line in the current file, or an error message.

    An exact copy of the recorded line is accepted anywhere. A rewritten line
    must be close to the recorded text and still sit among similar neighbours,
    so that a deleted line is reported instead of a look-alike being planted.
    A pin row is only ever followed by its port and bit, and an LPF clock
    line by its port or net.
    """
    before = row["before"]
    context = json.loads(row["context"])
    key = line_key(row["file"], before.strip())
    scored = []
    target = before.strip()
    for index, text in enumerate(lines):
        candidate = text.strip()
        if not candidate or (key and line_key(row["file"], candidate) != key):
            continue
        if candidate == target:
            line_score = 1.0
        else:
            matcher = difflib.SequenceMatcher(None, candidate, target, autojunk=False)
            if matcher.real_quick_ratio() < 0.8 or matcher.quick_ratio() < 0.8:
                continue
            line_score = matcher.ratio()
            if line_score < 0.8:
                continue
        around = context_score(lines, index, context)
        if line_score < 1.0 and around < 0.5:
            continue
        scored.append((0.7 * line_score + 0.3 * around, line_score, index))
    if not scored:
        return None, "anchor not found (no line close to the recorded text among similar neighbours)"
    scored.sort(reverse=True)
    best = scored[0]
    if len(scored) > 1 and best[0] - scored[1][0] < 0.02:
        return None, f"anchor ambiguous (lines {best[2] + 1} and {scored[1][2] + 1} match equally)"
    return best[2], None


def mutate_line(text, row):
    """The line with the row's fault applied, or an error message."""
    before, after = row["before"], row["after"]
    if text == before:
        return after, None
    start, old, new = fragment(before, after)
    positions = [match.start() for match in re.finditer(re.escape(old), text)] if old else []
    if not positions:
        return None, f"the line was rewritten and no longer contains '{old}'"
    # nearest occurrence to where the fragment sat, measured from the line's first word
    indent = len(before) - len(before.lstrip())
    offset = start - indent
    current_indent = len(text) - len(text.lstrip())
    position = min(positions, key=lambda place: abs(place - current_indent - offset))
    return text[:position] + new + text[position + len(old):], None


def apply_fault(tree, row):
    """Applies a row to a tree copy. Returns (path, line number, note) or raises FaultError."""
    path = row["file"]
    full = os.path.join(tree, path)
    note = ""
    if not os.path.exists(full):
        suffix = os.path.splitext(path)[1]
        best = None
        for candidate in sorted(files_below(tree)):
            if not candidate.endswith(suffix):
                continue
            with open(os.path.join(tree, candidate)) as handle:
                lines = handle.read().split("\n")
            index, _ = locate(lines, row)
            if index is not None:
                best = candidate
                break
        if best is None:
            raise FaultError(f"{path} is gone and the line is in no other {suffix} file")
        note = f"followed from {path} to {best}"
        path, full = best, os.path.join(tree, best)
    with open(full) as handle:
        lines = handle.read().split("\n")
    index, problem = locate(lines, row)
    if problem:
        raise FaultError(f"{path}: {problem}")
    mutated, problem = mutate_line(lines[index], row)
    if problem:
        raise FaultError(f"{path}:{index + 1}: {problem}")
    if mutated == lines[index]:
        raise FaultError(f"{path}:{index + 1}: the fault leaves the line unchanged")
    if mutated.strip() == "" and row["after"].strip() == "":
        del lines[index]
    else:
        lines[index] = mutated
    with open(full, "w") as handle:
        handle.write("\n".join(lines))
    if index + 1 != int(row["line"]) and not note:
        note = f"line moved from {row['line']} to {index + 1}"
    return path, index + 1, note


class FaultError(Exception):
    pass


# ---------------------------------------------------------------- trees and commands

def tracked_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, text=True)
    if result.returncode != 0:
        raise FaultError(f"git ls-files failed in {root}: {result.stderr.strip()}")
    return [name for name in result.stdout.split("\0") if name]


def files_below(tree):
    for folder, folders, names in os.walk(tree):
        if folder == tree and "build" in folders:
            folders.remove("build")
        for name in names:
            yield os.path.relpath(os.path.join(folder, name), tree)


def copy_tree(destination, files):
    # Only tracked files are copied, so the copy has its own empty build/ and
    # never shares outputs with the real tree.
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    os.makedirs(os.path.join(destination, "build"))
    for name in files:
        source = os.path.join(REPO, name)
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.islink(source):
            os.symlink(os.readlink(source), target)
        elif os.path.isfile(source):
            shutil.copy2(source, target)


def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKEFILES"):
        environment.pop(name, None)
    return environment


def run_logged(command, cwd, log, timeout=CHECK_TIMEOUT):
    log.write(f"$ {' '.join(command)}\n")
    log.flush()
    try:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                env=clean_environment(), timeout=timeout)
    except FileNotFoundError:
        log.write(f"{command[0]} not found\n")
        return None
    except subprocess.TimeoutExpired:
        log.write(f"timed out after {timeout} s\n")
        return None
    log.write(f"exit {result.returncode}\n")
    log.flush()
    return result.returncode


def build_command(group, path):
    if group.get("build") == "lint":
        module = os.path.splitext(os.path.basename(path))[0]
        return ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", module,
                "-y", "rtl/core", "-y", "rtl/cells/fpga", "-y", "rtl/shell", "rtl/core/lw_pkg.sv", path]
    return group.get("build")


def last_result_line(log_path):
    try:
        with open(log_path) as handle:
            lines = [line.strip() for line in handle if re.search(r"\d+ passed, \d+ failed", line)]
    except OSError:
        return ""
    return lines[-1] if lines else ""


def prepare(tree, row, files, log):
    """Copies the tree, plants the row and builds it. Returns (path, line, note)."""
    copy_tree(tree, files)
    path, line, note = apply_fault(tree, row)
    group = group_of(path) or group_for_check(row["check"])
    if group is None:
        raise FaultError(f"{path} is in no check group and no group runs '{row['check']}'")
    if group.get("regenerate"):
        run_logged(group["regenerate"], tree, log)
    command = build_command(group, path)
    if command:
        code = run_logged(command, tree, log)
        if code != 0:
            raise FaultError("the planted copy does not build")
    return path, line, note


# ---------------------------------------------------------------- draw

def draw(arguments):
    table = read_table(arguments.table)
    seed = arguments.seed if arguments.seed is not None else int.from_bytes(os.urandom(4), "big")
    rng = random.Random(seed)
    device = None
    work = os.path.join(arguments.work, "draw")
    files = tracked_files(REPO)
    head = subprocess.run(["git", "-C", REPO, "ls-tree", "-r", "--name-only", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.split("\n")

    groups = [group for group in GROUPS if any(group_of(name) is group for name in head if name)]
    if not groups:
        fail("no committed file belongs to a check group")
    active = [row for row in table if row["status"] != "retired"]
    need_flow = not any(group_of(row["file"]) and group_of(row["file"])["name"] in FLOW_GROUPS for row in active)
    next_id = 1 + max([int(row["id"][1:]) for row in table] or [0])
    new_rows = []

    print(f"drawing {arguments.count} rows with seed {seed}")
    while len(new_rows) < arguments.count:
        if need_flow:
            choices = [group for group in groups if group["name"] in FLOW_GROUPS]
            if not choices:
                fail("no committed constraint or flow file to draw from")
            group = rng.choice(choices)
            need_flow = False
        else:
            # fewest rows first, so that groups new to the table are drawn before any gets another row
            counts = {group["name"]: sum(1 for old in active + new_rows if group_of(old["file"]) is group)
                      for group in groups}
            fewest = min(counts.values())
            group = rng.choice([group for group in groups if counts[group["name"]] == fewest])

        for _ in range(20):
            names = sorted(name for name in head if name and group_of(name) is group)
            path = rng.choice(names)
            text = subprocess.run(["git", "-C", REPO, "show", f"HEAD:{path}"], capture_output=True,
                                  text=True, check=True).stdout
            lines = text.split("\n")
            lang = language(path)
            if group.get("sites") == "pll":
                sites = pll_sites(lines)
            elif group.get("sites") == "device":
                sites = device_sites(lines)
            elif lang == "csv":
                device = device or load_device()
                sites = pin_sites(lines, device)
            elif lang == "lpf":
                sites = lpf_sites(lines)
            else:
                sites = code_sites(lines, code_masks(lines, lang), lang)
            if not sites:
                fail(f"{path}: no operator applies anywhere")
            line_numbers = sorted({site[0] for site in sites})
            number = rng.choice(line_numbers)
            operators = sorted({site[1] for site in sites if site[0] == number})
            operator = rng.choice(operators)
            _, _, start, end, options = rng.choice([site for site in sites if site[0] == number and site[1] == operator])
            replacement = rng.choice(options)
            before = lines[number]
            after = before[:start] + replacement + before[end:]
            if after.strip() == "":
                after = ""
            row = {"id": f"F{next_id}", "seed": str(seed), "file": path, "line": str(number + 1),
                   "operator": operator, "check": group["check"], "before": before, "after": after,
                   "context": json.dumps(neighbours(lines, number)), "status": "drawn", "note": ""}

            # rejects: duplicates, lines that cannot be found again, and faults that do not build
            if any(old["file"] == path and old["before"] == before and old["after"] == after
                   for old in table + new_rows):
                print(f"  redraw: {path}:{number + 1} {operator} is already in the table")
                continue
            index, problem = locate(lines, row)
            if index != number:
                print(f"  redraw: {path}:{number + 1} cannot be told from other lines ({problem or index + 1})")
                continue
            tree = os.path.join(work, row["id"])
            os.makedirs(work, exist_ok=True)
            with open(os.path.join(work, f"{row['id']}.log"), "w") as log:
                try:
                    prepare(tree, row, files, log)
                except FaultError as error:
                    print(f"  redraw: {path}:{number + 1} {operator}: {error}")
                    continue
            print(f"  {row['id']} {path}:{number + 1} {operator} -> {group['check']}")
            new_rows.append(row)
            next_id += 1
            break
        else:
            fail(f"twenty draws in group {group['name']} gave no usable fault")
    write_rows(arguments.table, new_rows, append=True)
    print(f"{len(new_rows)} rows added to {os.path.relpath(arguments.table, REPO)}")
    return 0


# ---------------------------------------------------------------- run

def run_baseline(check, tree, files):
    started = time.time()
    os.makedirs(os.path.dirname(tree), exist_ok=True)
    log_path = tree + ".log"
    with open(log_path, "w") as log:
        copy_tree(tree, files)
        code = run_logged(["make", *check.split()], tree, log)
    seconds = time.time() - started
    if code == 0:
        return {"kind": "baseline", "check": check, "result": "passes", "ok": True, "seconds": seconds,
                "detail": last_result_line(log_path)}
    reason = "timed out or could not start" if code is None else f"exit {code}"
    return {"kind": "baseline", "check": check, "result": "fails", "ok": False, "seconds": seconds,
            "detail": f"{reason} on the unplanted tree, see {log_path}"}


def run_row(row, tree, files):
    started = time.time()
    os.makedirs(os.path.dirname(tree), exist_ok=True)
    log_path = tree + ".log"
    outcome = {"kind": "row", "row": row, "check": row["check"], "ok": False}
    with open(log_path, "w") as log:
        try:
            path, line, note = prepare(tree, row, files, log)
        except FaultError as error:
            outcome.update(result="error", detail=str(error), seconds=time.time() - started)
            return outcome
        outcome["where"] = f"{path}:{line}"
        code = run_logged(["make", *row["check"].split()], tree, log)
    outcome["seconds"] = time.time() - started
    if code is None:
        outcome.update(result="error", detail=f"check timed out or could not start, see {log_path}")
    elif code == 0:
        outcome.update(result="missed", detail=f"{row['check']} passed with the fault planted")
    else:
        outcome.update(result="caught", ok=True, detail=last_result_line(log_path) or f"exit {code}")
    if note:
        outcome["detail"] += f" ({note})"
    return outcome


def run(arguments):
    started = time.time()
    table = read_table(arguments.table)
    if not table:
        print("faults: the table is empty")
        print("0 passed, 1 failed")
        return 1
    selected = [row for row in table if row["status"] not in ("equivalent", "retired")]
    if arguments.rows:
        wanted = set(arguments.rows.split(","))
        selected = [row for row in selected if row["id"] in wanted]
    try:
        files = tracked_files(REPO)
    except FaultError as error:
        print(f"faults: {error}")
        print("0 passed, 1 failed")
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    checks = sorted({target for row in selected for target in row["check"].split()})

    for row in table:
        if row["status"] in ("equivalent", "retired"):
            print(f"{row['id']:4} {row['status']:10} {row['file']}:{row['line']} {row['operator']} ({row['note']})")

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for check in checks:
            jobs.append(pool.submit(run_baseline, check, os.path.join(work, "baseline-" + check), files))
        for row in selected:
            jobs.append(pool.submit(run_row, row, os.path.join(work, row["id"]), files))
        outcomes = []
        for job in concurrent.futures.as_completed(jobs):
            outcome = job.result()
            outcomes.append(outcome)
            if outcome["kind"] == "baseline":
                print(f"base {outcome['result']:10} {outcome['check']} in {outcome['seconds']:.0f} s, {outcome['detail']}",
                      flush=True)
            else:
                row = outcome["row"]
                print(f"{row['id']:4} {outcome['result']:10} {outcome.get('where', row['file'])} {row['operator']}"
                      f" by {row['check']} in {outcome['seconds']:.0f} s, {outcome['detail']}", flush=True)

    # a catch counts only where the same check passes without the fault
    broken = {outcome["check"] for outcome in outcomes if outcome["kind"] == "baseline" and not outcome["ok"]}
    passed = failed = 0
    for outcome in outcomes:
        if outcome["kind"] == "row" and outcome["result"] == "caught" and broken & set(outcome["check"].split()):
            outcome["ok"] = False
            outcome["result"] = "unjudged"
            print(f"{outcome['row']['id']:4} unjudged   {outcome['check']} fails without the fault too")
        if outcome["ok"]:
            passed += 1
        else:
            failed += 1
            if outcome["kind"] == "row" and outcome["result"] == "error":
                print(f"{outcome['row']['id']:4} needs review: {outcome['detail']}")

    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["id", "check", "result", "seconds", "detail"])
        for outcome in sorted(outcomes, key=lambda item: item.get("row", {}).get("id", "")):
            writer.writerow([outcome.get("row", {}).get("id", "baseline"), outcome["check"], outcome["result"],
                             f"{outcome['seconds']:.0f}", outcome["detail"]])

    if arguments.record:
        results = {outcome["row"]["id"]: outcome["result"] for outcome in outcomes if outcome["kind"] == "row"}
        for row in table:
            if results.get(row["id"]) in ("caught", "missed"):
                row["status"] = results[row["id"]]
        write_rows(arguments.table, table, append=False)
        print(f"statuses recorded in {os.path.relpath(arguments.table, REPO)}")

    print(f"faults: {len(selected)} rows, {len(checks)} baselines, {time.time() - started:.0f} s with {arguments.jobs} jobs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def apply_command(arguments):
    table = {row["id"]: row for row in read_table(arguments.table)}
    if arguments.row not in table:
        fail(f"no row {arguments.row}")
    try:
        path, line, note = apply_fault(os.path.abspath(arguments.tree), table[arguments.row])
    except FaultError as error:
        fail(str(error))
    print(f"{arguments.row} planted in {path}:{line} {note}".rstrip())
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--work", default=os.path.join(REPO, "build", "faults"))
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("draw", help="append COUNT new rows")
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--seed", type=int)
    command = commands.add_parser("run", help="plant every row in its own copy and run its check")
    command.add_argument("--jobs", type=int, default=4)
    command.add_argument("--rows", help="comma-separated ids, default all that are not equivalent or retired")
    command.add_argument("--record", action="store_true", help="write caught or missed into the status column")
    command = commands.add_parser("apply", help="plant one row in an existing tree, for inspection")
    command.add_argument("--row", required=True)
    command.add_argument("--tree", required=True)
    commands.add_parser("operators", help="print the operator list")
    arguments = parser.parse_args()

    try:
        if arguments.command == "draw":
            if arguments.count < 1:
                fail("--count must be at least 1")
            return draw(arguments)
        if arguments.command == "run":
            return run(arguments)
        if arguments.command == "apply":
            return apply_command(arguments)
    except UsageError as error:
        print(f"faults: {error}")
        if arguments.command == "run":
            print("0 passed, 1 failed")
        return 2
    for name, description in OPERATORS:
        print(f"{name:18} {description}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
