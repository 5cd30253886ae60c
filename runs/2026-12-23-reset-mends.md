# Release of the reset mends at K = 512 and K = 560, 2026-12-23

Three faults were mended in the RTL, each with a test that fails on the
tree before the mends (1972af5) and passes after them:

- A frame in progress at a core reset could pair with the other camera's
  frame of a new trigger when the sensor's vertical blanking was shorter
  than the delay of the frame's event to the core. The capture writers now
  discard the frame they are writing at a core reset and start no frame
  until a trigger index sent after the reset has arrived (e7b9f41). A second
  step (0c08cd5) keeps every frame event off the crossing while the core is
  in reset and turns a held event into a discard, after the new case showed
  a discard event taken 18 `clk_mem` cycles into the reset.
- A memory reset aborted a pair whose lists had no keypoints while they
  waited behind an older pair's samplers. A camera now owes patch reads
  only when its list has keypoints, which the core reports with the end of
  each replay, and a pair in replay at the reset is aborted at the end of
  that replay if a list then owes reads (6ccc6da).
- The core-reset flush had put a gate on the replay read FIFO's output,
  on the path that missed `clk_mem` on two seeds at K = 560. The flush now
  clears the read FIFOs, and each FIFO drains through an output register
  with a spare, so the crossing's ready no longer reaches the read pointer
  (e2f7eb4).

## Tests of the mends

| Test | On 1972af5 | After the mends |
|---|---|---|
| `reset-core-frame` (top-short, top-resets), left sensor free-running with 4 pixel clocks of blanking | 60 passed, 2 failed: record 0 of the new numbering pairs left frame 24 (trigger 1 of the old numbering) with right frame 14 | 62 passed, 0 failed on 0c08cd5 (55 passed, 7 failed with a first version of 0c08cd5 that dropped the held events) |
| capture unit test, core reset alone in mid-frame | 49 passed, 1 failed (frame of trigger 19 completed, expected a discard) | 50 passed, 0 failed |
| `reset-mem-empty` (top-short, top-resets) | testbench 23 passed, 7 failed, the empty pair aborted at each of the three points | 61 passed, 0 failed |
| scheduler unit test 35 | fails on `unit-sched-mutant-empty`, a copy with the old owing rule | `unit-sched` 36 passed, 0 failed |
| `clk_mem` of `make release-k560` | seeds 1 and 4 missed (126.07 and 132.10 MHz, release of 9887491) | every seed met on 6ccc6da and on 0c08cd5 |
| SDRAM unit test, four core resets in mid-replay | (new) | `unit-sdram` 19 passed, 0 failed; six broken copies of the flush caught |

The top-level case reaches the fault at 4 pixel clocks of blanking, not at
20, because the real memory side delivers a frame's event about 0.23 µs
after frame valid falls when the bus is idle.

## Place and route

Both releases were run from clean checkouts: `make release` and
`make release-k560` on 6ccc6da, and on 0c08cd5 every part of both except
the rate runs. Seed 3 stays committed. No seed reported a hold violation.

| Clock (target) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz), K = 512, 0c08cd5 | 138.81 | 152.56 | 146.28 | 147.54 |
| `clk_core` (50 MHz), K = 512, 0c08cd5 | 73.69 | 73.20 | 66.22 | 79.90 |
| `clk_usb` (60 MHz), K = 512, 0c08cd5 | 103.47 | 94.98 | 99.02 | 104.00 |
| `clk_pix_l`, `clk_pix_r` (74.25 MHz), K = 512, 0c08cd5 | 121.20, 116.33 | 104.79, 119.45 | 107.55, 106.87 | 100.67, 98.73 |
| `clk_mem`, K = 560, 0c08cd5 | 156.86 | 158.63 | 144.45 | 146.86 |
| `clk_core`, K = 560, 0c08cd5 | 79.92 | 74.68 | 68.92 | 68.15 |
| `clk_mem`, K = 512, 6ccc6da | 150.53 | 163.59 | 149.12 | 143.18 |
| `clk_mem`, K = 560, 6ccc6da | 148.21 | 153.99 | 144.01 | 137.65 |
| `clk_mem` before the mends, K = 560, 9887491 | 126.07, missed | 140.85 | 146.52 | 132.10, missed |

`release-pnr` reports "committed seed 3: met, other seeds 1 2 4: 3 of 3
met" at both K and on both commits, and `release-timing` 34 passed and 0
failed at both K (32 passed and 2 failed at K = 560 before the mends).
Crossings 54 passed and interfaces 17 passed at both K. Fill of seed 3 on
0c08cd5: 39,612 logic cells (47.4%), 28,833 flip-flops, 127 DP16KD and
81 MULT18X18D at K = 512; 40,919 cells (48.9%), 29,341 flip-flops and
150 DP16KD at K = 560. The output registers of the replay engine add about
140 flip-flops.

No worst `clk_mem` path passes the replay read FIFO now. On 0c08cd5 they run
from the capture writers and the arbiter's choice into the replay engine,
the writers and the SDRAM data-out registers, or from the memory crossing's
event and slot-request registers, each 1.5 to 1.8 ns of logic and 4.8 to
5.7 ns of routing. On 6ccc6da two K = 560 seeds had their worst path in the
replay engine's command choice into its tag FIFO:

```
clk-to-q  0.40  0.40 Source sdram.replay.push_word_..._TRELLIS_FF_DI.Q
routing   0.96  1.36 Net ... (112,64) -> (114,61)
logic     0.18  1.54 Source sdram.replay.map.camera_LUT4_Z.F
 ...
logic     0.18  7.15 Source sdram.replay.head_final_..._LUT4_Z_2.F
setup     0.00  7.26 Source sdram.replay.tag_final_TRELLIS_FF_Q_1.DI
1.84 ns logic, 5.43 ns routing
```

The placement picture of seed 3 at K = 512 on 0c08cd5 is
`2026-12-23-reset-mends-seed3.png`.

## Other parts

| Part | Commit | Result |
|---|---|---|
| `top-full`, three 1280×800 pairs bit-exact | 6ccc6da, 0c08cd5 | 28 passed, 0 failed on each (1,850 and 2,763 s) |
| `top-full-k560` | 6ccc6da, 0c08cd5 | 29 passed, 0 failed on each (1,971 and 2,987 s) |
| `release-coverage` | 6ccc6da, 0c08cd5 | 91.7% of 4,757 and 91.6% of 4,760 lines over the short, tiny, memory-reset and full cases (2,159 and 3,172 s) |
| `release-netlist` | 6ccc6da, 0c08cd5 | 24 passed, 0 failed on each |
| `release-fourstate` | 6ccc6da, 0c08cd5 | 18 passed, 0 failed on each |
| `release-pack` | both | 2,222,111 and 2,275,425 bytes |
| `make top-loss`, three cases at a time | 6ccc6da | 380 passed, 0 failed, about 3 h |
| `make top-modes` | 6ccc6da | 148 passed, 0 failed |
| `make top-ports` | 6ccc6da | 1340 passed, 0 failed |
| `make top-readout` | 6ccc6da | 90 passed, 0 failed |
| `make model`, two jobs | 6ccc6da | 7 passed, 0 failed, 10 min 46 s |
| `make model-mutants` | 6ccc6da | 28 passed, 0 failed, 10 min 47 s |
| `make top-resets`, four jobs | 528bac7 | 935 passed, 0 failed, 8 min 1 s |
| `make top-short`, four jobs | 528bac7 | 2156 passed, 0 failed, 21 min 24 s |
| `bash .ci/run`, empty home | 528bac7 | `ci: 10 passed, 0 failed`, `top-short: 2156 passed, 0 failed`, `top-short-k560: 122 passed, 0 failed`, faults 14 rows, 22 min 20 s |
| `make ooc-sdram` | 3157680 | 193.76 MHz at 177 MHz, 2,372 LUT4, 1,814 FF |
| `make ooc-sched` | 3157680 | 86.02 MHz at 67 MHz, 5,119 LUT4, 4,000 FF |
| `make ooc-capture` | 0c08cd5 | `clk_mem` 193.76 MHz at 177 MHz |

## What 0c08cd5 changes for the runs on 6ccc6da

`git diff 6ccc6da 0c08cd5 -- rtl` touches only the capture writer's event
register and the memory crossing's event register, and both changes act
only while `mem_core_in_reset` is high. The rate, full-size, mode, port,
readout and loss runs have no core reset after power-up, when no frame has
started yet, so by reading they run the same on 0c08cd5. They were not run
again on it.

## Rate runs

`make top-rate`, `make top-rate-k560` (both inside the release targets),
`make top-rate-host` and `make top-rate-host-k560` ran on 6ccc6da from
16:06 UTC, side by side with everything above, and were stopped unfinished
when the session ended. Their last log lines:

```
top-rate:           admission 40 at 1032.617 ms, every interval 1250000 cycles, worst 1 ms 68.7%,
                    descriptor phases 8.59 ms mean, 9.71 ms longest
top-rate-k560:      admission 40 at 1032.617 ms, every interval 1250000 cycles, worst 1 ms 68.8%,
                    descriptor phases 9.71 ms mean, 10.60 ms longest
top-rate-host:      admission 40 at 1032.617 ms, every interval 1250000 cycles, worst 1 ms 68.9%,
                    descriptor phases 9.59 ms mean, 10.51 ms longest
top-rate-host-k560: admission 37 at 1040.950 ms, 27 intervals 1250000, 10 of 1666662 to 1666667,
                    worst 1 ms 68.7%, descriptor phases 15.97 ms mean, 18.21 ms longest
no FAIL line in any of the four
```

No record was compared with the model and the end-of-run checks did not
run, so none of the four counts as a pass. They ran at about 60 µs of
simulated time per second at loads of 4 to 20, against 84 µs/s on
e8d3278. Up to the stop they match the full runs on e8d3278, before the
mends (`2026-12-23-release-rate.md`), including the host-cap miss at
K = 560.

Every mend is an RTL change with a new place and route. The project has no
ECO or metal-change scripts, so none is kept or retired.
