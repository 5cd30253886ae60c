#!/usr/bin/env python3
"""Decode the result records read from the ring and compare each with the bit-exact model, frame for frame.

The testbench sends frame (trigger index mod frames) of the scene at every
trigger. The records of one core epoch (sequence numbers counting up from 0)
are the pairs that the core processed, so the model is run on exactly those
frames, in that order, with the same previous-frame history. With --headers,
the history comes from the headers that the formatter took, and with
--ring-loss a record missing from the ring (wiped by a memory reset) is
allowed and only the records read are compared.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

MAGIC = 0x4C570110
PAIRINGS = ["LL", "RR", "LR"]
NO_PREVIOUS = 0xFFFFFFFF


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


class TruncatedRecord(ValueError):
    pass


def signed8(value):
    return value - 256 if value & 0x80 else value


def decode(words, position):
    """One record from position. Returns (record, next position) or raises ValueError."""
    start = position

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise TruncatedRecord(f"record at word {start} runs past the end of the ring data")
        chunk = words[position:position + count]
        position += count
        return chunk

    header = take(16)
    if header[0] != MAGIC:
        raise ValueError(f"word {start}: magic {header[0]:08x}")
    record = {
        "seq": header[1],
        "width": header[2] & 0x7FF,
        "height": (header[2] >> 16) & 0x3FF,
        "trigger": header[3] & 0xFFFF,
        "descriptors": (header[3] >> 16) & 1,
        "present": [header[4] & 1, header[6] & 1],
        "previous": [header[5], header[7]],
        "count": [header[13] & 0x3FF, (header[13] >> 16) & 0x3FF],
        "header": header,
    }
    lines = []
    for camera, name in enumerate("LR"):
        for _ in range(record["count"][camera]):
            first, second = take(2)
            lines.append(f"kp {name} {(second >> 16) & 0x3FF} {first & 0x7FF} {(first >> 16) & 0x3FF} "
                         f"{second & 0xFFFF}")
    if record["descriptors"]:
        for camera, name in enumerate("LR"):
            for _ in range(record["count"][camera]):
                block = take(17)
                values = [signed8((block[1 + i // 4] >> (8 * (i % 4))) & 0xFF) for i in range(64)]
                lines.append(f"desc {name} {(block[0] >> 16) & 0x3FF} {' '.join(map(str, values))} "
                             f"{block[0] & 1}")
    # the model lists the three pairing lines first and then every match
    pairing_lines, match_lines = [], []
    for index, pairing in enumerate(PAIRINGS):
        head = take()[0]
        if head >> 16 != 0x5041 or head & 3 != index:
            raise ValueError(f"pairing {pairing} header {head:08x}")
        matches = []
        while True:
            word = take()[0]
            if word >> 31:
                second = take()[0]
                matches.append(f"match {pairing} {(word >> 21) & 0x3FF} {second >> 22} {word & 0x1FFFFF} "
                               f"{second & 0x3FFFFF}")
                continue
            if word >> 16 != 0x5045 or (word >> 12) & 3 != index or word & 0x3FF != len(matches):
                raise ValueError(f"pairing {pairing} end word {word:08x} after {len(matches)} matches")
            break
        pairing_lines.append(f"pairing {pairing} {'run' if head >> 8 & 1 else 'skipped'} {len(matches)}")
        match_lines += matches
    lines += pairing_lines + match_lines
    take(7)
    end = take()[0]
    if sum(words[start:position - 1]) & 0xFFFFFFFF != end:
        raise ValueError(f"record {record['seq']}: end word {end:08x} is not the sum")
    record["lines"] = lines
    return record, position


def header_entry(fields):
    """One line of the header log: seq, trigger and presence, and with +pair_frames the scene frame, trigger
    serial and trigger index of the frame that each camera sent."""
    entry = {"seq": int(fields[0]), "trigger": int(fields[1]), "present": [int(fields[2]), int(fields[3])]}
    if len(fields) >= 10:
        entry["frames"] = [[int(value) for value in fields[4 + 3 * camera:7 + 3 * camera]] for camera in range(2)]
    return entry


def model_blocks(text):
    blocks, current = [], None
    for line in text.splitlines():
        if line.startswith("pair "):
            current = {"head": line, "lines": []}
        elif line.startswith("end "):
            blocks.append(current)
            current = None
        elif current is not None:
            current["lines"].append(line)
    return blocks


def check_timestamps(records, path, stale_rules, checks):
    """Rescale every frame timestamp as the host does and compare it with the pin times of the testbench.

    A timestamp is the sync index and the cycles since that edge. The host
    knows the true time of every sync edge, and the record's sync period is
    the cycles of the interval that ended at the latest edge before the left
    frame start, so the cycles since sync scale by that interval's length.
    """
    edges, starts = {}, {}
    try:
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "sync":
                edges[int(fields[1])] = float(fields[2])
            elif fields and fields[0] == "start":
                starts.setdefault((int(fields[1]), int(fields[2])), []).append(float(fields[3]))
    except (OSError, ValueError, IndexError) as error:
        checks.record("timestamp log readable", False, str(error))
        return
    times = sorted(edges.values())
    fresh, stale, near, errors, wrong_stale, missing, unscaled = 0, 0, 0, [], [], 0, 0.0
    rules_seen = set()
    for record in records:
        header = record["header"]
        for camera in range(2):
            if not record["present"][camera]:
                continue
            index, cycles = header[8 + 2 * camera], header[9 + 2 * camera]
            period, flag = header[12], (header[4 + 2 * camera] >> 2) & 1
            # the latest FV rise of this trigger index before the record
            candidates = starts.get((camera, record["trigger"]), [])
            if not candidates:
                missing += 1
                continue
            start = candidates[-1]
            name = f"record {record['seq']} camera {'LR'[camera]}"

            # stale rules from the pin times, with a margin around each threshold
            before = [t for t in times if t <= start]
            seen = len(before)
            rules, undecided = set(), False
            if seen < 2:
                rules.add(1)
                undecided |= any(abs(t - start) < 1e6 for t in times[:2])
            else:
                age, interval = start - before[-1], before[-1] - before[-2]
                if age > 2 * interval:
                    rules.add(2)
                undecided |= abs(age - 2 * interval) < 1e6 or abs(age) < 1e6
                if interval > 101.0e9:
                    rules.add(3)
                undecided |= abs(interval - 101.0e9) < 0.1e9
            if undecided:
                near += 1
            elif flag != (1 if rules else 0):
                wrong_stale.append(f"{name}: flag {flag}, rules {sorted(rules) or 'none'}")
            if rules and not undecided:
                rules_seen |= rules
            if flag:
                stale += 1
                continue

            # rescaled time against the FV rise at the pins
            fresh += 1
            if index not in edges or index - 1 not in edges or period == 0:
                errors.append((float("inf"), f"{name}: sync index {index} or period {period} unusable"))
                continue
            interval = edges[index] - edges[index - 1]
            estimate = edges[index] + cycles * interval / period
            errors.append((abs(estimate - start), f"{name}: {(estimate - start) / 1e3:+.1f} ns"))
            unscaled = max(unscaled, abs(edges[index] + cycles * 20000.0 - start))

    worst = max(errors, default=(0.0, "none"))
    print(f"note: with 20 ns cycles and no rescaling the worst error would be {unscaled / 1e3:.1f} ns")
    checks.record(f"timestamps: {fresh} fresh frame starts within 1 us after rescaling (worst {worst[1]})",
                  fresh > 0 and worst[0] < 1.0e6 and missing == 0,
                  f"{missing} frame starts not in the log" if missing else "")
    checks.record(f"stale flag follows its rules ({stale} stale, {fresh} fresh, {near} near a threshold)",
                  not wrong_stale, "; ".join(wrong_stale[:5]))
    for rule in stale_rules:
        checks.record(f"stale rule {rule} seen in a record", rule in rules_seen)


def read_sensor_log(path):
    """Frame starts at the sensor pins by (camera, trigger), and the sync edges."""
    frames, syncs = {}, []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "frame":
            frames[(fields[1], int(fields[2]) & 0xFFFF)] = (int(fields[3]), int(fields[4]), int(fields[5]))
        elif fields and fields[0] == "sync":
            syncs.append(int(fields[1]))
    return frames, syncs


def stale_at(syncs, start):
    """Whether the stale rules hold at a frame start, from the sync edges at the pins, or None near a threshold."""
    before = [edge for edge in syncs if edge <= start]
    if len(before) < 2:
        near = any(abs(edge - start) < 1e6 for edge in syncs[:2])
        return None if near else True
    age, interval = start - before[-1], before[-1] - before[-2]
    if abs(age - 2 * interval) < 1e6 or age < 1e6 or abs(interval - 101.0e9) < 0.1e9:
        return None
    return age > 2 * interval or interval > 101.0e9


def check_sensor_log(records, path, pair_window, least, checks):
    """Sizes and start times of every record against what the sensors sent."""
    try:
        frames, syncs = read_sensor_log(path)
    except (OSError, ValueError, IndexError) as error:
        checks.record("sensor log readable", False, str(error))
        return

    # Each record has the size that both of its frames were sent with, and a
    # trigger whose two frames differ in size never pairs.
    for record in records:
        sent = {frames.get((name, record["trigger"]), (0, 0, 0))[1:]
                for camera, name in enumerate("LR") if record["present"][camera]}
        checks.record(f"record {record['seq']} (trigger {record['trigger']}): header size equals the frames sent",
                      sent == {(record["width"], record["height"])},
                      f"{record['width']}x{record['height']} against {sorted(sent)}")
    paired = {record["trigger"] for record in records}
    split = [trigger for (name, trigger), value in frames.items()
             if name == "L" and ("R", trigger) in frames and frames[("R", trigger)][1:] != value[1:]]
    for trigger in split:
        checks.record(f"trigger {trigger}: frames of two sizes do not pair", trigger not in paired)
    print(f"{len(split)} triggers with frames of two sizes")

    if pair_window is None:
        return

    # Start difference from the record's timestamps, rescaled with its sync
    # period, against the window and against the frame starts at the pins. A
    # stale timestamp cannot be rescaled, so such a record is held to its
    # trigger delays and window flags, and its stale bits to the sync edges.
    spacing = (syncs[-1] - syncs[0]) / (len(syncs) - 1) if len(syncs) > 1 else 0
    compared, stale = 0, 0
    for record in records:
        if record["present"] != [1, 1]:
            continue
        header = record["header"]
        name = f"record {record['seq']} (trigger {record['trigger']})"
        period = header[12]
        cycles = (header[10] - header[8]) * period + header[11] - header[9]
        flags = (header[3] >> 17) & 3
        delays_inside = header[14] <= pair_window and header[15] <= pair_window
        left, right = frames.get(("L", record["trigger"])), frames.get(("R", record["trigger"]))
        stale_bits = [(header[4 + 2 * camera] >> 2) & 1 for camera in range(2)]
        if any(stale_bits) and left is not None and right is not None:
            rules = [stale_at(syncs, left[0]), stale_at(syncs, right[0])]
            agree = all(rule is None or rule == bool(bit) for rule, bit in zip(rules, stale_bits))
            checks.record(f"{name}: stale timestamp, trigger delays {header[14]} and {header[15]} inside the window "
                          f"of {pair_window}", agree and delays_inside and flags == 0,
                          f"stale bits {stale_bits}, rules at the pins {rules}, flags {flags}")
            stale += 1
            continue
        if left is None or right is None or period == 0 or spacing == 0:
            checks.record(f"{name}: frame starts and sync period known", False)
            continue
        pins = right[0] - left[0]
        error = cycles * spacing / period - pins
        fresh = not any(stale_at(syncs, start) for start in (left[0], right[0]))
        checks.record(f"{name}: start difference {cycles} cycles inside the window of {pair_window}, "
                      f"{error / 1000:.0f} ns from the pins",
                      abs(cycles) <= pair_window and delays_inside and flags == 0 and abs(error) <= 240000 and fresh,
                      f"delays {header[14]} and {header[15]}, flags {flags}, pins {pins / 1000:.0f} ns"
                      + ("" if fresh else ", stale by the sync edges at the pins"))
        compared += 1
    checks.record(f"start differences compared in {compared} records, at least {least}, with {stale} stale",
                  compared > 0 and compared >= least)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ring")
    parser.add_argument("model", help="model.txt of the scene, whose folder holds the frames")
    parser.add_argument("--lwmodel", default="build/cmodel/lwmodel")
    parser.add_argument("--testbench-log")
    parser.add_argument("--headers", help="seq, trigger and presence of every header the formatter took")
    parser.add_argument("--ring-loss", action="store_true", help="records may be missing from the ring")
    parser.add_argument("--timestamps", help="sync edges and frame starts at the pins, from the testbench")
    parser.add_argument("--stale-rules", default="", help="stale rules (1, 2, 3) that some record must show")
    parser.add_argument("--size-scene", action="append", default=[],
                        help="scene folder of another frame size, for the records of that size")
    parser.add_argument("--sensor-log", help="frame starts and sizes at the sensor pins, and the sync edges")
    parser.add_argument("--pair-window", type=int, help="PAIR_WINDOW of the run, to bound the start difference")
    parser.add_argument("--start-differences", type=int, default=1,
                        help="records whose start difference must be compared from fresh timestamps")
    parser.add_argument("--ratio-q8", type=int, help="RATIO_Q8 of the run, when not the reset value")
    parser.add_argument("--ring-cuts", type=int, default=0,
                        help="records that a memory reset may have cut in the middle of a host read")
    args = parser.parse_args()
    checks = Checks()

    # testbench's own checks
    if args.testbench_log:
        try:
            log = pathlib.Path(args.testbench_log).read_text()
            found = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
            if not found:
                checks.record("testbench finished with its result line", False, "no result line")
            else:
                checks.passed += int(found[-1][0])
                checks.failed += int(found[-1][1])
                print(f"testbench: {found[-1][0]} passed, {found[-1][1]} failed")
        except OSError as error:
            checks.record("testbench log readable", False, str(error))

    scene = pathlib.Path(args.model).parent
    try:
        words = [int(line, 16) for line in pathlib.Path(args.ring).read_text().split()]
        truth = dict(line.split(None, 1) for line in (scene / "truth.txt").read_text().splitlines() if line)
        frames = int(truth["frames"])
    except (OSError, ValueError, KeyError) as error:
        checks.record("ring words and scene readable", False, str(error))
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1

    # The testbench stops reading at any point, so the last record may be cut.
    records, position, cuts = [], 0, 0
    while position < len(words):
        try:
            record, position = decode(words, position)
        except TruncatedRecord as error:
            print(f"note: {error}, not compared")
            break
        except ValueError as error:
            # A memory reset can cut a record that the host had begun to read.
            following = next((i for i in range(position + 1, len(words)) if words[i] == MAGIC), None)
            if cuts < args.ring_cuts and following is not None:
                cuts += 1
                print(f"note: record at word {position} cut by a memory reset ({error}), not compared")
                position = following
                continue
            checks.record("every record decodes", False, str(error))
            break
        records.append(record)
    print(f"{len(records)} records in {len(words)} ring words")

    # epochs restart at sequence 0 after a core reset
    def split(items):
        epochs = []
        for item in items:
            if item["seq"] == 0 or not epochs:
                epochs.append([])
            epochs[-1].append(item)
        return epochs

    epochs = split(records)
    history = None
    if args.headers:
        try:
            history = split([header_entry(fields) for fields in (line.split() for line in
                             pathlib.Path(args.headers).read_text().splitlines() if line)])
        except (OSError, ValueError, IndexError) as error:
            checks.record("header log readable", False, str(error))
            print(f"{checks.passed} passed, {checks.failed} failed")
            return 1

    # frames of each size
    scenes = {}
    for folder in [scene] + [pathlib.Path(name) for name in args.size_scene]:
        try:
            fields = dict(line.split(None, 1) for line in (folder / "truth.txt").read_text().splitlines() if line)
            scenes[(int(fields["width"]), int(fields["height"]))] = folder
        except (OSError, ValueError, KeyError) as error:
            checks.record(f"scene {folder} readable", False, str(error))

    for number, epoch in enumerate(epochs):
        sequences = [record["seq"] for record in epoch]
        sizes = {record["seq"]: (record["width"], record["height"]) for record in epoch}
        if history is not None and number < len(history):
            frames_run = history[number]
        else:
            frames_run = epoch
        known = [item["seq"] for item in frames_run]
        if known != list(range(len(frames_run))):
            checks.record(f"epoch {number}: headers in sequence without gaps", False, f"{known}")
            continue
        if args.ring_loss:
            in_order = sequences == sorted(set(sequences)) and set(sequences) <= set(known)
        else:
            in_order = sequences == list(range(len(epoch)))
        if not in_order:
            checks.record(f"epoch {number}: records in sequence without gaps", False, f"{sequences}")
            continue
        for record in epoch:
            heard = frames_run[record["seq"]]
            if heard["trigger"] != record["trigger"] or heard["present"] != record["present"]:
                checks.record(f"epoch {number} record {record['seq']}: ring header equals the formatter's", False)
            if "frames" in heard:
                sent = [heard["frames"][camera] for camera in range(2) if record["present"][camera]]
                triggers = {serial for _, serial, _ in sent}
                used = " and ".join(f"{'LR'[camera]}{image:04d} of trigger {serial} (index {index})"
                                    for camera, (image, serial, index) in enumerate(heard["frames"])
                                    if record["present"][camera])
                checks.record(f"epoch {number} record {record['seq']} (trigger {record['trigger']}): {used}, "
                              f"one trigger of that index",
                              len(triggers) == 1 and min(triggers) >= 0 and
                              all(index == record["trigger"] for _, _, index in sent))
        with tempfile.TemporaryDirectory() as folder:
            for index, item in enumerate(frames_run):
                source = scenes.get(sizes.get(item["seq"]), scene)
                for camera, name in enumerate("LR"):
                    frame = item["trigger"] % frames
                    if "frames" in item and item["frames"][camera][0] >= 0:
                        frame = item["frames"][camera][0]
                    if item["present"][camera]:
                        os.symlink((source / f"{name}{frame:04d}.pgm").resolve(),
                                   os.path.join(folder, f"{name}{index:04d}.pgm"))
            command = [args.lwmodel, "--descriptors", "--left", os.path.join(folder, "L%04d.pgm"),
                       "--right", os.path.join(folder, "R%04d.pgm"), "--first", "0", "--count", str(len(frames_run))]
            if args.ratio_q8 is not None:
                command += ["--ratio-q8", str(args.ratio_q8)]
            result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            checks.record(f"epoch {number}: model runs", False, result.stderr.strip()[:200])
            continue
        blocks = model_blocks(result.stdout)
        for record in epoch:
            block = blocks[record["seq"]]
            fields = block["head"].split()
            expected_head = (int(fields[3]), int(fields[5]), fields[7] == "1", fields[9] == "1")
            actual_head = (record["width"], record["height"], bool(record["present"][0]),
                           bool(record["present"][1]))
            name = f"epoch {number} record {record['seq']} (trigger {record['trigger']})"
            checks.record(f"{name}: header", expected_head == actual_head, f"{actual_head} against {expected_head}")
            # previous frame of each camera, '-' in the model for none
            expected_previous = [NO_PREVIOUS if field == "-" else int(field) for field in (fields[11], fields[13])]
            checks.record(f"{name}: previous frames", record["previous"] == expected_previous,
                          f"{record['previous']} against {expected_previous}")
            expected = block["lines"] if record["descriptors"] else [
                line for line in block["lines"] if not line.startswith("desc ")]
            if record["lines"] == expected:
                checks.record(f"{name}: {len(expected)} keypoint, descriptor and match lines", True)
            else:
                difference = next((i for i, (a, b) in enumerate(zip(record["lines"], expected)) if a != b),
                                  min(len(record["lines"]), len(expected)))
                got = record["lines"][difference] if difference < len(record["lines"]) else "(none)"
                want = expected[difference] if difference < len(expected) else "(none)"
                checks.record(f"{name}: lines equal the model", False,
                              f"line {difference}: got '{got}', model '{want}'")

    if args.timestamps:
        check_timestamps(records, args.timestamps, [int(rule) for rule in args.stale_rules.split(",") if rule],
                         checks)
    if args.sensor_log:
        check_sensor_log(records, args.sensor_log, args.pair_window, args.start_differences, checks)

    checks.record("at least one record compared", len(records) > 0)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
