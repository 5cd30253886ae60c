# Rate runs and full-size cases on the release RTL, 2026-12-23

Every run here used a clean checkout of commit e8d3278, whose RTL, model
and top-level testbench are those of the release commit 9887491 (the later
commits change one reset case's wait, the committed seed and documents;
`git diff 9887491 e8d3278 -- rtl model` is empty). Each target ran in its
own checkout and build folder, side by side on one 15-core machine at loads
of 4 to 11. They finish the release of 9887491, whose rate runs had been
stopped unfinished (`runs/2026-12-23-release.md`).

| Target | Result | Wall time |
|---|---|---|
| `make top-rate` | 159 passed, 0 failed | 13,268 s simulating 1.12 s |
| `make top-rate-k560` | 159 passed, 0 failed | 13,306 s |
| `make top-rate-host` | 161 passed, 0 failed | 13,486 s |
| `make top-rate-host-k560` | 150 passed, 2 failed | 13,562 s |
| `make top-loss` | 380 passed, 0 failed | 2 h 27 min, three cases at a time |
| `make top-modes` | 148 passed, 0 failed | 78 min |
| `make top-ports` | 1340 passed, 0 failed | 88 min |
| `make top-readout` | 90 passed, 0 failed | 11 min |
| `make model` | 7 passed, 0 failed | 6 min 20 s, three jobs |
| `make model-mutants` | 28 passed, 0 failed | 6 min 16 s, two jobs |
| `bash .ci/run`, empty home | `ci: 10 passed, 0 failed`, `top-short: 2033 passed, 0 failed`, `top-short-k560: 122 passed, 0 failed`, faults 14 rows | 16 min 1 s |

## Rate runs with the ring read alone

At K = 512 (`rate_summary.txt`):

```
| mean admission interval, cycles              | 1250000.0000           | 1250000 +- 0.2000          | pass |
| pairs per second at 50 MHz                   | 40.0000                | 40.0000                    | pass |
| admissions                                   | 41                     |                            |      |
| admission interval, cycles                   | 1250000 to 1250000     | 1250000 +- 8               | pass |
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
top-rate: 159 passed, 0 failed
```

At K = 560:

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
| similarity array busy, first to last admission | 83.1%                  | 77%                        |      |
| similarity array cycles per pair, longest    | 1097313 (87.8%)        | 77% of 1,250,000           | pass |
top-rate-k560: 159 passed, 0 failed
```

All 41 records of each run equal the model's (header, previous frames and
every keypoint, descriptor and match line). Every figure equals that of the
rate runs of 6584bb1 (`runs/2026-12-22-release.md`): the mends since then
change the reset, abort and index-age paths, which these runs do not enter.
The pass count is one higher than then (159 against 158) from a check added
since. The array's busy share is above the requirements' 63% and 77%, as
before (README known issue 4).

## Rate runs with the host port at its cap

`make top-rate-host` at K = 512: 40.0000 pairs/s, every interval 1,250,000
cycles, 41 records equal to the model's, host port 15.44 MB/s of which
`MEM_READ` 8.59 MB/s, 100.0% of the host credit, 9,628 `MEM_READ` commands
with all 2,464,768 words as written, bus use 57.9% mean and 68.8% in the
worst 1 ms window, descriptor phase 9.75 ms mean and 10.70 ms longest, array
busy 80.6% with the longest pair at 84.9%.

`make top-rate-host-k560` misses: 36.3935 pairs/s, 38 admissions with 11 of
37 intervals 1,666,662 to 1,666,667 cycles, the two failed lines being the
mean interval and the interval range (the pairs-per-second line is the same
figure). The 38 records equal the model's, `DROPPED_PAIRS` is 23, the
triggers not admitted, host credit 100.0%, bus use 68.7% in the worst 1 ms
window, descriptor phase 16.20 ms mean and 18.23 ms longest against 19.4 ms,
array busy 84.2% with the longest pair at 99.2%. These figures equal those
of the run on 552f87b (`runs/2026-12-23-host-cap-rate.md`), which the README's
known issue 5 explains.

## Full-size cases and models

- `make top-loss`: the left camera stopped for 50 ms at eight points, the
  right at two, the right lost for exactly one and two pairs, and scenario
  S1, 1280×800: six cases, 18, 10, 10, 10, 10 and 4 records, every one equal
  to the model's.
- `make top-modes`: start offsets of 0, 5.3, 10.7 and 16 ms with ±100 ppm
  pixel clocks: every admission interval 1,250,000 cycles, every record
  equal to the model's.
- `make top-ports`: 302 and 300 fresh frame timestamps within 1 µs after
  rescaling, the worst +50.9 ns and +51.0 ns, and the stale flag follows its
  rules (130 and 128 stale records).
- `make top-readout`: sets L1 and R1 of record 17 held by the readout reason
  alone for 31,629 and 54,718 cycles, no cycle where scheduler and testbench
  disagree.
- `make model` and `make model-mutants`: the seven Murphi runs pass (largest
  2,917,934 states) and all 28 broken copies are caught.

## Not run

Place and route was not run again: the RTL is that of 9887491, whose
routed results stand in `runs/2026-12-23-release.md`.
