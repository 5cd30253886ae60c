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
