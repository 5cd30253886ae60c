# Rate runs of the final RTL, 2026-12-24

The four full-length rate runs ran in full on clean checkouts of commit
f41d064, whose RTL is that of 0c08cd5, the last RTL commit
(`git diff 0c08cd5 f41d064 -- rtl model` is empty; the later commits change
scheduler and SDRAM unit tests, documents, run records and the top-level
testbench's compiler options). Each target ran in its own checkout and build
folder, the four side by side on one 15-core machine, with the CI rehearsal
in the table below beside them for its first 29 minutes. They finish the release of the
reset mends, whose rate runs had been stopped unfinished on 6ccc6da
(`2026-12-23-reset-mends.md`).

## Compiler options of the top-level testbench

A first start of the four runs on 2bf4545 (the testbench compiled at
Verilator's default `-Os`) simulated about 42 µs per second on this
machine, against 84 µs/s for the same runs on the machine of e8d3278, so
1.12 s would have taken about 7.3 h, beyond the 6 h `RATE_TIMEOUT`. A perf
profile of the running K = 512 case put about 70% of the time in
Verilator's timing scheduler (trigger evaluation, `timing_ready`, the
resume queues), which `-Os` leaves as calls into the runtime's own files.
The rate-short case with the testbench built four ways:

| Build | Wall time | Log and ring |
|---|---|---|
| `-Os` (Verilator's default) | 143.6 s | reference |
| `-O2` | 98.5 s | same ring, same log but for the wall-time line |
| `-O3` | 82.6 s | same |
| `-O3 -flto` | 70.2 s | same |
| `-O2 --threads 3` | 179.4 s | not compared |

f41d064 builds the top-level testbench at `-O3` with link-time
optimization. The first four runs were stopped after 207.6 ms (seven admissions) and started
again on f41d064.

The CI rehearsal on 2bf4545 with the four first runs beside it failed:
`ports-time-slow` reached its 600 s limit (`top-short: 2098 passed,
3 failed`, 37 min 13 s). Run alone on that build, the case took 545 s. On
f41d064 it took 304 s with the four rate runs beside it, and the longest CI
case, `modes-ring`, 596 s of its 1,200 s limit.

| Target | Result | Wall time |
|---|---|---|
| `make top-rate` | 159 passed, 0 failed | 14,765 s simulating 1.12 s |
| `make top-rate-k560` | 159 passed, 0 failed | 15,065 s |
| `make top-rate-host` | 161 passed, 0 failed | 15,477 s |
| `make top-rate-host-k560` | 150 passed, 2 failed | 14,823 s |
| `bash .ci/run` on f41d064, empty home | `ci: 10 passed, 0 failed`, `top-short: 2156 passed, 0 failed`, `top-short-k560: 122 passed, 0 failed` | 28 min 53 s |

Every record of every run equals the model's (header, previous frames and
every keypoint, descriptor and match line). Against the runs on e8d3278,
before the mends (`2026-12-23-release-rate.md`), admissions, intervals,
`DROPPED_PAIRS`, capture and replay rates are the same in the three runs
that hold 40 pairs/s. Patch rates, bus use and phase lengths moved by at
most 0.2 ms or 0.4 points. By reading, that comes from the replay read
FIFO's new output register, the one change of the mends that these runs
pass through; it was not traced cycle by cycle.

## Ring read alone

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
| bus use, worst 1 ms window                   | 68.7% at 707.637 ms    | 70%                        | pass |
| descriptor phase, mean and longest, ms       | 8.64, 9.71             | 14.6 (16.9 host at cap)    | pass |
| similarity array busy, first to last admission | 64.8%                  | 63%                        |      |
| similarity array cycles per pair, longest    | 930235 (74.4%)         | 63% of 1,250,000           | pass |
top-rate: 159 passed, 0 failed
```

At K = 560:

```
| mean admission interval, cycles              | 1250000.0000           | 1250000 +- 0.2000          | pass |
| pairs per second at 50 MHz                   | 40.0000                | 40.0000                    | pass |
| admission interval, cycles                   | 1250000 to 1250000     | 1250000 +- 8               | pass |
| DROPPED_PAIRS                                | 20                     | 20 (61 pairs less 41 admitted) | pass |
| patch, MB/s                                  | 49.70                  | about 60                   | pass |
| host and result, MB/s                        | 7.48                   | cap 16.7 (32 of 1,024 cycles) | pass |
| bus use per pair cycle, mean and worst       | 57.3%, 58.0%           | 70%                        | pass |
| bus use, worst 1 ms window                   | 68.8% at 857.643 ms    | 70%                        | pass |
| descriptor phase, mean and longest, ms       | 9.78, 10.60            | 16.8 (19.4 host at cap)    | pass |
| similarity array busy, first to last admission | 83.1%                  | 77%                        |      |
| similarity array cycles per pair, longest    | 1097385 (87.8%)        | 77% of 1,250,000           | pass |
top-rate-k560: 159 passed, 0 failed
```

The array's busy share stays above the requirements' 63% and 77% (README
known issue 4).

## Host port at its cap, K = 512

`make top-rate-host`: 40.0000 pairs/s, every interval 1,250,000 cycles, 41
records equal to the model's, `DROPPED_PAIRS` 20, host port 15.44 MB/s of
which `MEM_READ` 8.59 MB/s, 100.0% of the host credit, 9,627 `MEM_READ`
commands with all 2,464,512 words as written, bus use 57.8% per pair cycle
on average and 58.6% at most, 68.9% in the worst 1 ms window (at
357.637 ms), descriptor phase 9.63 ms mean and 10.51 ms longest against
16.9 ms, array busy 80.5% with the longest pair at 84.9%. 161 passed,
0 failed.

## Host port at its cap, K = 560

`make top-rate-host-k560` still misses 40 pairs/s, the miss that README
known issue 5 lists: 36.6942 pairs/s against 36.3935 on e8d3278. Of the 37
intervals, 27 are 1,250,000 cycles and 10 a frame period late (1,666,662 to
1,666,667 cycles, at admissions 9, 10, 13, 16, 19, 22, 25, 28, 31 and 34),
one fewer than on e8d3278. The two failed lines are the mean interval and
the interval range. All 38 records equal the model's, `DROPPED_PAIRS` is
23, the triggers not admitted, and the host port carried 15.44 MB/s
(`MEM_READ` 8.68 MB/s, 9,847 commands, all 2,520,832 words as written) with
100.0% of the host credit. Bus use was 56.3% per pair cycle on average,
59.6% at most, and 68.7% in the worst 1 ms window. The descriptor phase took
16.18 ms on average and 18.21 ms at most against 19.4 ms, and the array was
busy 84.1%, the longest pair 99.3% of a start interval. The cause is the one
known issue 5 gives: with descriptor phases near 16 ms the next pair's
descriptor phase waits for the RR that frees its sets, and admission waits
while two pairs hold slots (Lapwing subsystem specification, Stage
schedule). The run is not shorter of its figure than before the mends, and
no record differs, so no fault was opened.

```
| mean admission interval, cycles              | 1362612.1081           | 1250000 +- 0.2162          | FAIL |
| pairs per second at 50 MHz                   | 36.6942                | 40.0000                    | FAIL |
| admission interval, cycles                   | 1250000 to 1666667     | 1250000 +- 8               | FAIL |
| DROPPED_PAIRS                                | 23                     | 23 (61 pairs less 38 admitted) | pass |
| host credit used                             | 100.0%                 | at least 95%               | pass |
| bus use, worst 1 ms window                   | 68.7% at 192.386 ms    | 70%                        | pass |
| descriptor phase, mean and longest, ms       | 16.18, 18.21           | 16.8 (19.4 host at cap)    | pass |
| similarity array cycles per pair, longest    | 1241782 (99.3%)        | 77% of 1,250,000           | pass |
top-rate-host-k560: 150 passed, 2 failed
```

## Not run

Place and route, the full-size cases and the models were not run again: the
RTL is that of 0c08cd5, whose release results stand in
`2026-12-23-reset-mends.md`. The compiler options change only how the
testbench's C++ is built.
