#!/usr/bin/env python3
"""Self-test of compare_records.py: model output encoded as ring words must pass, and a changed word must fail."""

import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import compare_records  # noqa: E402


MATCHES = []


def encode(block, sequence, trigger, offset):
    fields = block["head"].split()
    width, height = int(fields[3]), int(fields[5])
    present = [int(fields[7]), int(fields[9])]
    previous = [0xFFFFFFFF if value == "-" else int(value) for value in (fields[11], fields[13])]
    keypoints = {"L": [], "R": []}
    descriptors = {"L": [], "R": []}
    pairings = {name: [] for name in compare_records.PAIRINGS}
    run = {}
    for line in block["lines"]:
        parts = line.split()
        if parts[0] == "kp":
            keypoints[parts[1]].append(list(map(int, parts[2:])))
        elif parts[0] == "desc":
            descriptors[parts[1]].append(list(map(int, parts[2:])))
        elif parts[0] == "pairing":
            run[parts[1]] = parts[2] == "run"
        elif parts[0] == "match":
            pairings[parts[1]].append(list(map(int, parts[2:])))
    words = [compare_records.MAGIC, sequence, width | height << 16, trigger | 1 << 16,
             present[0] | (previous[0] != 0xFFFFFFFF) << 1, previous[0],
             present[1] | (previous[1] != 0xFFFFFFFF) << 1, previous[1], 0, 0, 0, 0, 0,
             len(keypoints["L"]) | len(keypoints["R"]) << 16, 0, 0]
    for name in "LR":
        for j, x, y, key in keypoints[name]:
            words += [x | y << 16, key | j << 16]
    for name in "LR":
        for entry in descriptors[name]:
            j, values, zero = entry[0], entry[1:65], entry[65]
            words.append(zero | j << 16)
            for i in range(16):
                words.append(sum((values[4 * i + b] & 0xFF) << (8 * b) for b in range(4)))
    header_end = len(words)
    for index, name in enumerate(compare_records.PAIRINGS):
        words.append(0x5041 << 16 | run[name] << 8 | index)
        for a, b, d1, d2 in pairings[name]:
            words += [1 << 31 | a << 21 | d1, b << 22 | d2]
        words.append(0x5045 << 16 | index << 12 | len(pairings[name]))
    MATCHES.extend(offset + i for i, word in enumerate(words) if word >> 31 and i > header_end)
    words += [0] * 7
    words.append(sum(words) & 0xFFFFFFFF)
    return words


def run_compare(ring, model, lwmodel):
    result = subprocess.run([sys.executable, str(HERE / "compare_records.py"), str(ring), str(model),
                             "--lwmodel", lwmodel], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""


def main():
    if len(sys.argv) != 3:
        print("usage: test_compare.py SCENE_MODEL_TXT LWMODEL")
        return 1
    model, lwmodel = pathlib.Path(sys.argv[1]), sys.argv[2]
    blocks = compare_records.model_blocks(model.read_text())
    words = []
    for sequence, block in enumerate(blocks):
        words += encode(block, sequence, sequence, len(words))
    ring = model.parent / "ring_selftest.txt"
    passed = failed = 0

    ring.write_text("".join(f"{word:08x}\n" for word in words))
    code, line = run_compare(ring, model, lwmodel)
    if code == 0:
        passed += 1
        print(f"pass model records compare clean ({line})")
    else:
        failed += 1
        print(f"FAIL model records do not compare clean ({line})")

    # one distance bit changed in the last match word, end word fixed up
    position = MATCHES[-1]
    bad = list(words)
    bad[position] ^= 1
    record_end = next(i for i in range(position, len(bad)) if i + 1 == len(bad) or bad[i + 1] == compare_records.MAGIC)
    record_start = max(i for i in range(position) if bad[i] == compare_records.MAGIC)
    bad[record_end] = sum(bad[record_start:record_end]) & 0xFFFFFFFF
    ring.write_text("".join(f"{word:08x}\n" for word in bad))
    code, line = run_compare(ring, model, lwmodel)
    if code != 0:
        passed += 1
        print(f"pass changed match distance is caught ({line})")
    else:
        failed += 1
        print("FAIL changed match distance escaped")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
