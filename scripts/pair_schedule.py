#!/usr/bin/env python3
"""Descriptor-phase schedule from the bus-cycle budget, pair by pair."""
import argparse

BUS_HZ = 133.333e6
CORE_HZ = 50e6
CAPTURE_VISITS = 2.006e6
REPLAY_VISITS = 1.5625e6
REFRESH_CYCLES = 1.15e6
HOST_TYPICAL_CYCLES = 2.16e6
HOST_CAP_SHARE = 32 / 1024
CREDIT_SHARE = 11 / 16
REPLAY_MS = 20.48
ADMISSION_MS = 25.0
PHASE_START_MS = 21.0
STEP_MS = 0.005


def shares(capture, replay, host_share):
    capture_share = CAPTURE_VISITS * capture / BUS_HZ
    replay_share = REPLAY_VISITS * replay / BUS_HZ
    between = CREDIT_SHARE - capture_share - host_share - REFRESH_CYCLES / BUS_HZ
    return capture_share, replay_share, between, between - replay_share


def matching_ms(keypoints):
    return keypoints * ((keypoints + 63) // 64) * 64 / CORE_HZ * 1e3


def phase_end(start, work, replays, between, replaying):
    # patch work at the share left between replays or while one runs
    time = start
    per_step = BUS_HZ * 1e-3 * STEP_MS
    while work > 0:
        busy = any(first <= time < first + REPLAY_MS for first in replays)
        work -= (replaying if busy else between) * per_step
        time += STEP_MS
    return time


def single_pair(keypoints, patch, between, replaying):
    # descriptor phase from 21.0 ms, the next replay from 25.0 ms
    end = phase_end(PHASE_START_MS, 2 * keypoints * patch, [0.0, ADMISSION_MS], between, replaying)
    return end, end + 2 * matching_ms(keypoints)


def pair_by_pair(keypoints, patch, between, replaying, pairs=300):
    # Admission waits until fewer than two pairs hold slots, a descriptor
    # phase waits for the RR of the pair before it, and LL waits for its LR.
    pass_ms = matching_ms(keypoints)
    admitted = [0.0]
    phase_ends, rr_ends, lr_ends = [], [], []
    for pair in range(pairs):
        following = admitted[pair] + ADMISSION_MS
        if pair >= 1:
            following = max(following, phase_ends[pair - 1])
        admitted.append(following)
        start = admitted[pair] + PHASE_START_MS
        if pair >= 1:
            start = max(start, rr_ends[pair - 1])
        end = phase_end(start, 2 * keypoints * patch, admitted[pair:pair + 2], between, replaying)
        phase_ends.append(end)
        matching_start = max(end, lr_ends[pair - 1]) if pair >= 1 else end
        rr_ends.append(matching_start + 2 * pass_ms)
        lr_ends.append(matching_start + 3 * pass_ms)
    last = pairs - 2
    interval = (admitted[-1] - admitted[-101]) / 100
    return interval, phase_ends[last] - admitted[last], rr_ends[last] - admitted[last]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--capture", type=float, default=21, help="cycles per capture visit")
    parser.add_argument("--replay", type=float, default=20, help="cycles per replay visit")
    parser.add_argument("--patch", type=float, default=336, help="cycles per patch")
    args = parser.parse_args()

    for host_name, host_share in (("typical", HOST_TYPICAL_CYCLES / BUS_HZ), ("cap", HOST_CAP_SHARE)):
        capture_share, replay_share, between, replaying = shares(args.capture, args.replay, host_share)
        print(f"host {host_name}: capture {100 * capture_share:.1f}%, replay {100 * replay_share:.1f}%, "
              f"patch {100 * between:.1f}% between replays and {100 * replaying:.1f}% while replaying")
        for keypoints in (512, 560):
            end, rr_end = single_pair(keypoints, args.patch, between, replaying)
            interval, settled_end, settled_rr = pair_by_pair(keypoints, args.patch, between, replaying)
            print(f"  K = {keypoints}: descriptor phase {PHASE_START_MS:.1f} to {end:.2f} ms "
                  f"({end - PHASE_START_MS:.2f} ms), RR ends {rr_end:.2f} ms, "
                  f"margin {PHASE_START_MS + ADMISSION_MS - rr_end:.2f} ms; pair by pair "
                  f"{interval:.2f} ms per admission ({1000 / interval:.1f} pairs/s), phase ends "
                  f"{settled_end:.2f} ms and RR {settled_rr:.2f} ms after admission")


if __name__ == "__main__":
    main()
