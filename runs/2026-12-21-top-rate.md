# Full-length rate run

`make top-rate` runs the top-level testbench at 1280×800 from both sensors
with the register defaults (60 Hz trigger, 25 ms start interval, descriptor
output on), an eight-frame scene from `lwscene --seed 11` sent in turn, and
stops the trigger after 62 triggers. It then waits for the last pairs,
reads `ADMITTED_PAIRS`, `DROPPED_PAIRS`, `ABORTED_PAIRS` and the discard
counters over the USB register bus, and writes `rate_summary.txt` into the
run folder. Every record is compared with the bit-exact model on the same
frame history. It runs outside CI.

## Run on the memory side before the patch credit

The tree was commit 27377ae of this branch with `lws_sdram.sv`,
`lws_sdram_arbiter.sv` and `mk/shell_sdram.mk` taken back to a7094a0, which
is the memory side of 953a9b7 with the testbench case of 27377ae. It took
9,338 s of Verilator for 1.13 s simulated (147 µs/s) on a machine at a load
of 15 to 35.

| Figure | Measured | Target | |
|---|---|---|---|
| admissions | 41 | | |
| admission interval, cycles | 1,250,013 every time | 1,250,000 to 1,250,050 | pass |
| pairs per second | 40.000 | 40 | pass |
| triggers | 62 | at least 60 | pass |
| `DROPPED_PAIRS` | 20 | 62 triggers less 41 admitted less 1 discarded | pass |
| capture | 122.83 MB/s | 123 (122.88 ± 2.10) | pass |
| replay | 81.92 MB/s | 82 (81.92 ± 2.10) | pass |
| patch | 45.60 MB/s | about 60 | pass |
| host and result | 6.91 MB/s | cap 16.7 | pass |
| bus use per pair cycle, mean and worst | 56.3%, 58.0% | 70% | pass |
| bus use, worst 1 ms window | 86.8% at 58.6 ms | 70% | FAIL |
| bus use, worst 1,024-cycle window | 1,024 cycles | | |
| descriptor phase, mean and longest | 5.98 ms, 6.25 ms | 8.6 ms (9.4 with the host at its cap) | pass |
| patches per descriptor phase | 1,024 every time | 1,024 | |
| similarity array busy, first to last admission | 64.7% | 63% | |
| similarity array cycles per pair, longest | 893,760 (71.5%) | within 1,250,000 | pass |

```
pass rate: DROPPED_PAIRS reads 20, 62 triggers less 41 admitted less 1 discarded give 20
FAIL rate: worst 1 ms window 86.8% busy, 28704 of 140416 windows above 70%
41 records in 913524 ring words
pass epoch 0 record 40 (trigger 61): 3474 keypoint, descriptor and match lines
top-rate: 113 passed, 1 failed
```

All 41 records equal the model. The interval between admissions is the
start interval plus the 13-cycle round trip of the slot lock, every time, so
the core takes two pairs of every three at 40.000 pairs per second. The
first frame of each camera was discarded before the first admission
(`DISCARDED_LEFT` and `DISCARDED_RIGHT` read 1), so its trigger is neither
admitted nor dropped. We have not looked into why that frame is discarded. The array figure counts every cycle with a pairing in progress,
including the filter pass and stalls on the match output, so it is a little
above the 63% of multiply-accumulates that the requirements derive.

## Cause and fix

The only failure is the bus use. The window rule of the arbiter checked the
busy cycles of a 1,024-cycle window only up to the start of each patch
visit, and capture and replay arriving later in the same window added to
it. During a descriptor phase the patch requests are always waiting, so
1 ms windows reached 86.8%, and about a fifth of all sliding 1 ms windows
were above 70%.

The patch port now has a bus-cycle credit (`lws_patch_budget`, commits
7cc3b08, a6b969d and b29ea22). It gains 11/16 of a cycle per cycle, a visit
may start only if the credit covers its words plus 4, and every busy cycle
that no patch command reserved is taken from it too, so any 1 ms window
holds at most 69.4% busy cycles whatever arrives later. The specification
derives the bound under SDRAM, Bus-cycle budget. The SDRAM unit test under
the worst priority load gave 68.7% in its busiest 1 ms against 84.4% with the
old rule, and `lws_sdram` meets 177 MHz out of context (193.9 MHz).

## Runs with the credit

Two runs of the same case on trees with the credit were cut short. The first
(tree of b29ea22, case file of 27377ae) ran 136 ms to check the credit at
full size. The second (commit e4e35d6, whose RTL is that of b29ea22) started
at 17:29 UTC after the run above, and we stopped it at 18:16 UTC after 16
admissions and 15 descriptor phases (432.6 ms), because the full 2.6 hours
did not fit before 19:30 UTC. Neither reached the trigger stop, the register
reads or the summary table, so only their progress lines count.

```
rate: admission 8 at 232.619 ms, interval 1250013 cycles, pair cycle 57.3% busy, worst 1 ms 68.7%, 7 descriptor phases, last 9.56 ms
rate: admission 14 at 382.620 ms, interval 1250013 cycles, pair cycle 56.4% busy, worst 1 ms 68.7%, 13 descriptor phases, last 9.33 ms
rate: admission 16 at 432.621 ms, interval 1250013 cycles, pair cycle 57.6% busy, worst 1 ms 68.7%, 15 descriptor phases, last 9.76 ms
```

| Figure | Before the credit (41 pairs) | With the credit (16 pairs, cut short) |
|---|---|---|
| worst 1 ms window | 86.8% | 68.7% |
| bus use per pair cycle | 53.0 to 58.0% | 52.2 to 57.6% |
| admission interval | 1,250,013 cycles | 1,250,013 cycles |
| descriptor phase, mean and range | 5.98 ms, 5.8 to 6.3 ms | 8.81 ms, 7.4 to 9.8 ms |
| descriptor phases above 9.4 ms | 0 of 41 | 3 of 15 (9.50, 9.56, 9.76 ms) |

With the credit every 1 ms window stays at or below 68.7%, and the pairs
are still admitted every 25.0 ms. The descriptor phase grows because the
patch port now gets only what the credit leaves. By the schedule, the record
of the pair before is written to the ring during the descriptor phase, so
the host port runs near its cap then. Three of the 15 phases exceed the
9.4 ms that the schedule of the specification allows with the host at its
cap, and the mean (8.81 ms) exceeds the 8.6 ms it gives for the typical
host load. The specification's estimates (8.3 ms, 9.0 ms with the host at
its cap) leave out bank conflicts between the ports, which the SDRAM unit
test shows to cost the patch port about a third of its share while replay
runs. At K = 512 the longer phase has not slowed admission, because the
reuse of a set still had about 4.5 ms of margin, but the phase limit of the
schedule is not met.

## Not run or not met

- No complete full-length run was made with the credit. Only one long
  simulation runs at a time, and the run above ended at 17:27 UTC, too late
  for a second run of about 2.6 hours before 19:30 UTC. The second run was
  stopped after 16 admissions, so drops, port rates, bit-exact records and
  the 1 ms bound over 40 pairs are not shown for the final tree.
- The descriptor phase with the credit exceeds the schedule's 9.4 ms in 3 of
  15 pairs (longest 9.76 ms). A full run would fail that check.
- The first start of this run (14:31 UTC, commit a7094a0) was stopped after
  13 minutes, because its capture figure counted the time after the trigger
  stop and it printed no progress. The case file was fixed in 27377ae.
- K = 560 was not run. The specification's estimate of its descriptor phase
  is 9.5 ms (10.3 ms with the host at its cap), the runs above suggest the
  real one is about a tenth longer, and the schedule gives the reuse of a
  set only 2.3 ms of margin there (1.4 ms with the host at its cap).
- One scene and seed, no drifting clocks or host stalls, and one board
  corner.
- `make top-rate-short` (128×64, 14 triggers) passes on commit 3480f0c
  (51 passed, 0 failed) in 2 min 21 s on a quiet machine and about 5 minutes
  beside other runs, so it is not in CI, which allows about 2 minutes for
  it.

## Short run after the frame-timer restart

After the frame timer learned to stop at once on a zero period (ef6b8f1),
the configuration restarts it at the period write, and `make top-rate-short`
on main (c17f442) gave 57 passed, 1 failed:

```
FAIL rate: DROPPED_PAIRS reads 5, 16 triggers less 9 admitted less 1 discarded give 6
pass sensors sent 16 and 15 frames
```

The design is right and the case was wrong. We traced the triggers, the
sensor readouts and the frame events of the scheduler in a scratch copy of
the testbench. The host writes `FRAME_PERIOD` 0 and then 12,000, and the
restart fires trigger 1 at 132.213 µs. The right sensor (71.4 MHz less
100 ppm, 9,296 pixel clocks a frame, so 130.1 µs) is still reading out
frame 0 until 132.519 µs, and the sensor model reads out one frame at a
time, so it ignores the trigger. The left sensor had finished at 127.6 µs
and takes it. Trigger 1 therefore has a left frame only, never forms a
complete pair, and is rightly neither admitted nor counted, because
`DROPPED_PAIRS` counts complete pairs overwritten before admission. The
complete pairs are those of triggers 2 to 15. Triggers 2, 3, 5, 7, 8, 10,
12, 13 and 15 were admitted, and 4, 6, 9, 11 and 14 were each counted once
when the next left frame overwrote them, which gives the 5 read. Before
ef6b8f1 the zero write did not stop the timer, trigger 1 came 16.7 ms after
trigger 0, and both sensors took it.

The case now records the triggers that each sensor takes (the rise of its
readout) and subtracts the triggers that either sensor missed. A miss from
the first admission on fails a check of its own, so the correction cannot
hide a sensor that falls behind in steady running. The triggers still stop
500 µs after the 14th, at the write of 0, with no trigger after it,
as the interface gives for `FRAME_PERIOD`, so 16 are counted.

### The discarded first frame

`DISCARDED_LEFT` and `DISCARDED_RIGHT` read 1 in every rate run, from trigger
0. The frame timer leaves reset stopped with the reset period of 833,333, so
`fire` in `lw_frame_timer` is true in the first cycle after the core reset,
and trigger 0 rises at 2.400 µs, 40 ns after the reset ends. The sensors
start frame 0 about 0.5 µs later. The memory side spends its first 100 µs
in the SDRAM power-up wait (13,334 `clk_mem` cycles, Clock and reset plan,
Clock enable and memory resets), and the capture FIFO of 512 words of four
pixels holds only about 32 µs of a frame at either size. By the RTL the
pixel side then drops words and marks the frame faulty
(`lws_capture_pixel`, `data_dropped` and `frame_fault`), and the writer
discards the frame once the SDRAM runs. The frame events of trigger 0 carry
the discard flag at 114.08 and 114.20 µs in an 18 ms full-size run and at
102.95 and 103.07 µs in the short run. The short frame is also tagged with
the reset size of 20 by 25 units, because the host writes the frame size
about 100 µs later, so it would be discarded for its size as well.

This follows the specification. The timer runs from reset at its reset
period, and a frame that cannot be stored whole is discarded and counted.
The discarded frame forms no pair, so it is neither admitted nor dropped.
The only cost is one trigger after a power-up. The specification does not
say in so many words that the first frame after a power-up is lost, and we
did not probe the FIFO's full flag itself, only the events.

### Result

| | main, c17f442 | this branch, 35c9317 |
|---|---|---|
| `make top-rate-short` | 57 passed, 1 failed | 59 passed, 0 failed |
| `DROPPED_PAIRS` read and expected | 5 and 6 | 5 and 5 |
| triggers, untaken by a sensor | 16, not counted | 16, 1 (trigger 1, right) |
| run time with the testbench built | 59 s of Verilator, 2 min 40 s with the build | 1 min 14 s (73 s of Verilator) |

```
pass rate: DROPPED_PAIRS reads 5, 16 triggers less 9 admitted, 1 discarded and 1 not taken by both sensors give 5
pass rate: both sensors took every trigger from the first admission on (0 of 13 triggers untaken, 1 before it)
top-rate-short: 59 passed, 0 failed
```

The short case takes 6 ms of simulated time and about 1.2 minutes at a load
of 10, so it now runs in `make top-short`. On commit 4fb632b,
`make top-short TOP_JOBS=2` gave 1,592 passed and 1 failed in 18 min 13 s,
with rate-short at 59 passed. The one failure is the admission-interval
check of modes-offset, which fails the same way on main (see the run
record of the patch-port credit).

Both checks were seen to fail in scratch copies. A scheduler that leaves
the drop of trigger 15 uncounted gives

```
FAIL rate: DROPPED_PAIRS reads 4, 16 triggers less 9 admitted, 1 discarded and 1 not taken by both sensors give 5
```

and a 6,000-cycle trigger period, shorter than the right sensor's readout,
gives

```
FAIL rate: both sensors took every trigger from the first admission on (17 of 18 triggers untaken, 0 before it)
```

The full-length run was not repeated, so its 62 triggers have not been
checked against the new expectation.
