# Release run of commit 6584bb1 and place and route of a5662ca

`make release` and `make release-k560` ran side by side on two clean
checkouts of commit 6584bb1 from 02:30 UTC. That commit holds the memory
reset at a `clk_mem` edge, the start interval counted from the select, the
registered slot choice of the capture writer and the reworked reset and rate
checks. Seed 1 then missed `clk_mem` on the SDRAM write pull, so the pull
was registered once a port (commit a6f1add, merged as a5662ca), proven
cycle-for-cycle equivalent to 6584bb1 (`runs/2026-12-22-write-pull-path.md`),
and the place-and-route chain of both releases ran again on a clean checkout
of a5662ca. The simulations of 6584bb1 therefore stand for a5662ca. The
machine was shared with up to eight other jobs, at loads of 3 to 19.

## Parts at K = 512

| Part | Commit | Wall time | Result |
|---|---|---|---|
| `pins`, `pins-top` | 6584bb1 | 13 s, 13 s | pass |
| `top-full` | 6584bb1 | 1,758 s | three 1280×800 pairs bit-exact, 27 passed, 0 failed |
| `top-rate` | 6584bb1 | 13,316 s | 158 passed, 0 failed, 41 admissions at 1,250,000-cycle intervals, every record bit-exact |
| `release-coverage` | 6584bb1 | 2,175 s | 91.5% of 4,653 lines, threshold 90% |
| `release-netlist` | 6584bb1 | 1,288 s | 24 passed, 0 failed |
| `release-fourstate` | 6584bb1 | 16 s | 18 passed, 0 failed |
| `release-pnr` | 6584bb1 | 1,543 s | passed by its rule (seed 4 and two others met), seed 1 missed `clk_mem` |
| `release-timing` | 6584bb1 | 0 s | 33 passed, 1 failed, `clk_mem` of seed 1 |
| `release-pnr` | a5662ca | 33 min for the chain | committed seed 4 and 3 of 3 others met |
| `release-crossings` | a5662ca | | 54 passed, 0 failed (29 crossing rows, 25 pad registers) |
| `release-interfaces` | a5662ca | | 17 passed, 0 failed |
| `release-timing` | a5662ca | | 34 passed, 0 failed |
| `release-pack` | a5662ca | | 2,222,111 bytes from seed 4 |

## Place and route

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz), 6584bb1 | 122.17, missed | 142.82 | 141.28 | 137.32 |
| `clk_mem`, a5662ca | 148.13 | 150.78 | 154.80 | 152.74 |
| `clk_core` (50 MHz), a5662ca | 79.69 | 80.02 | 77.98 | 80.78 |
| `clk_usb` (60 MHz), a5662ca | 104.65 | 106.66 | 103.71 | 108.84 |
| `clk_pix_l` (74.25 MHz), a5662ca | 109.15 | 102.50 | 113.13 | 101.68 |
| `clk_pix_r` (74.25 MHz), a5662ca | 106.33 | 110.67 | 119.98 | 110.49 |

No seed reported a hold violation. Fill of seed 4 on a5662ca: 39,122 of
83,640 logic cells (46.8%), 28,638 flip-flops, 127 of 208 DP16KD and 81 of
156 MULT18X18D. The placement picture was replaced by that of the next release, `2026-12-23-reset-mends-seed3.png`, so that one picture is kept.

Seed 1 of 6584bb1 missed on the write pull, from the controller's registered
pull port through the port decode, the writer's pop and the capture FIFO's
pop logic into its prefetch registers:

```
clk-to-q  0.40  0.40 Source sdram.controller.read_issued_port_TRELLIS_FF_Q_1.Q
...       (seven LUT levels, 6.53 ns of routing)
setup     0.00  8.19 Source capture[0].front_end.u_fifo.held[2]_TRELLIS_FF_Q_34.DI
ERROR: Max frequency for clock '$glbnet$clk_mem': 122.17 MHz (FAIL at 133.35 MHz)
```

On a5662ca the worst `clk_mem` path of seed 4 runs from the patch credit's
ceiling compare into the replay engine's camera tag, 6.55 ns with 4.89 ns of
routing. Every seed keeps 9% to 14% of margin on `clk_mem`, short of the
third that a unit timed alone is given.

## K = 560

| Part | Commit | Result |
|---|---|---|
| `top-full-k560` | 6584bb1 | three 1280×800 pairs bit-exact, 28 passed, 0 failed (1,863 s) |
| `top-rate-k560` | 6584bb1 | 158 passed, 0 failed (13,467 s), 41 admissions at 1,250,000-cycle intervals, every record bit-exact |
| `release-pnr` | 6584bb1 | every seed met every clock |
| `release-crossings`, `release-interfaces`, `release-timing`, `release-pack` | 6584bb1 | 54, 17 and all passed, 2,275,425 bytes |
| place-and-route chain | a5662ca | committed seed 4 and 3 of 3 others met every clock, crossings 54, interfaces 17 and timing 34 passed with none failed, 2,275,425 bytes |

| Clock (target) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz), 6584bb1 | 148.52 | 144.51 | 147.49 | 147.71 |
| `clk_core` (50 MHz), 6584bb1 | 68.65 | 75.35 | 71.24 | 72.86 |
| `clk_mem`, a5662ca | 162.50 | 152.56 | 160.54 | 162.05 |
| `clk_core`, a5662ca | 81.50 | 72.86 | 75.66 | 73.46 |

Fill of seed 4 at K = 560: 40,467 logic cells (48.4%), 29,143 flip-flops,
150 DP16KD, 81 MULT18X18D.

## Rate runs

At K = 512 the 62-trigger run simulated 1.13 s in 13,307 s (85 µs/s):

```
| mean admission interval, cycles              | 1250000.0000           | 1250000 +- 0.2000          | pass |
| pairs per second at 50 MHz                   | 40.0000                | 40.0000                    | pass |
| admissions                                   | 41                     |                            |      |
| admission interval, cycles                   | 1250000 to 1250000     | 1250000 +- 8               | pass |
| select to select, cycles                     | 1250000 to 1250000     | at least 1250000           | pass |
| triggers                                     | 62                     | at least 60                | pass |
| DROPPED_PAIRS                                | 20                     | 20 (61 pairs less 41 admitted) | pass |
| capture, MB/s                                | 122.83                 | 123 (122.88 +- 2.10)       | pass |
| replay, MB/s                                 | 81.92                  | 82 (81.92 +- 2.10)         | pass |
| patch, MB/s                                  | 45.49                  | about 60                   | pass |
| host and result, MB/s                        | 6.89                   | cap 16.7 (32 of 1,024 cycles) | pass |
| bus use per pair cycle, mean and worst       | 56.2%, 57.4%           | 70%                        | pass |
| bus use, worst 1 ms window                   | 68.8% at 457.646 ms    | 70%                        | pass |
| descriptor phase, mean and longest, ms       | 8.63, 9.71             | 14.6 (16.9 host at cap)    | pass |
| similarity array busy, first to last admission | 64.9%                  | 63%                        |      |
| similarity array cycles per pair, longest    | 930284 (74.4%)         | 63% of 1,250,000           | pass |
top-rate: 158 passed, 0 failed
```

Every admission came exactly one start interval after the one before, so
the lock round trip no longer adds 14 cycles to each (the release of
a757204 gave 1,250,014). All 41 records equal the model's, and
`DROPPED_PAIRS` equals the triggers not admitted. The patch port moved
45.49 MB/s against the requirements' estimate of about 60 MB/s, and the
array was busy 64.9% of the time against the 63% of the requirements, its
longest pair taking 74.4% of a start interval.

At K = 560 the same run simulated 1.13 s in 13,457 s (84 µs/s):

```
| mean admission interval, cycles              | 1250000.0000           | 1250000 +- 0.2000          | pass |
| pairs per second at 50 MHz                   | 40.0000                | 40.0000                    | pass |
| admission interval, cycles                   | 1250000 to 1250000     | 1250000 +- 8               | pass |
| DROPPED_PAIRS                                | 20                     | 20 (61 pairs less 41 admitted) | pass |
| patch, MB/s                                  | 49.68                  | about 60                   | pass |
| host and result, MB/s                        | 7.48                   | cap 16.7 (32 of 1,024 cycles) | pass |
| bus use per pair cycle, mean and worst       | 57.3%, 58.4%           | 70%                        | pass |
| bus use, worst 1 ms window                   | 68.8% at 557.639 ms    | 70%                        | pass |
| descriptor phase, mean and longest, ms       | 9.82, 10.69            | 16.8 (19.4 host at cap)    | pass |
| patches per descriptor phase                 | 1120 to 1120           | 1,120                      |      |
| similarity array busy, first to last admission | 83.1%                  | 77%                        |      |
| similarity array cycles per pair, longest    | 1097313 (87.8%)        | 77% of 1,250,000           | pass |
top-rate-k560: 158 passed, 0 failed
```

The make targets reported `release`: 11 passed, 1 failed (`release-timing`
on seed 1 of 6584bb1, passed on a5662ca) and `release-k560`: 7 passed, 0
failed. Both rate runs simulated on a machine at loads of 3 to 19 and took
3 h 42 min and 3 h 44 min.

## Not run or not checked

- The simulations ran on 6584bb1, and the place and route on a5662ca. The
  two differ only in the write pull, whose equivalence proof cuts the replay
  and patch engines out at their pins (their source is the same on both
  sides).
- `make top-readout` passed 89 checks with none failed on a5662ca
  (10 min 46 s). The full-size loss and timestamp cases (`make top-loss`,
  `make top-ports`) were not run on either commit; their short variants
  ran in CI on a5662ca. `make top-modes` passed 144 checks with none
  failed on a5662ca (76 min), every admission interval of the four offsets
  1,250,000 cycles and every record bit-exact. `make
  top-resets` passed 459 checks with none failed on b4380e2, whose RTL is
  that of 6584bb1.
