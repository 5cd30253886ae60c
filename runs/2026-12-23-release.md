# Release of commit 9887491 at K = 512 and K = 560

`make release` and `make release-k560` ran side by side on two clean
checkouts of commit 9887491 from 01:17 UTC (every part but the rate runs
finished), with two rate runs of the host
load (`runs/2026-12-23-host-cap-rate.md`) and, for its first half hour, a CI
run on the same machine. The commit holds every mend of
`runs/2026-12-23-fault-mends.md`. An earlier start on 4720d09 was stopped
after its place and route, because the case of a memory reset with a patch
request held then hung the core on that RTL (476e95c). Its seeds all met
every clock, which shows how much the memory clock moves between netlists
that differ only in core logic.

## Parts

| Part | K = 512 | K = 560 |
|---|---|---|
| `pins`, `pins-top` | pass | |
| `top-full` | 28 passed, 0 failed, three 1280×800 pairs bit-exact (2,277 s) | 29 passed, 0 failed (2,418 s) |
| `top-rate` | not finished, 32 admissions logged, the last at 832.6 ms; run in full afterwards on e8d3278, same RTL: 159 passed, 0 failed | not finished, the same; in full on e8d3278: 159 passed, 0 failed |
| `release-pnr` | committed seed and 3 of 3 others met (1,463 s) | committed seed and 1 of 3 others met (1,520 s) |
| `release-crossings` | 54 passed, 0 failed | 54 passed, 0 failed |
| `release-interfaces` | 17 passed, 0 failed | 17 passed, 0 failed |
| `release-timing` | 34 passed, 0 failed | 32 passed, 2 failed, `clk_mem` of seeds 1 and 4 |
| `release-coverage` | 91.6% of 4,716 lines over the short, tiny, memory-reset and full cases (2,534 s) | |
| `release-netlist` | 24 passed, 0 failed | |
| `release-fourstate` | 18 passed, 0 failed | |
| `release-pack` | 2,222,111 bytes | 2,275,425 bytes |

The release chain judged seed 4, the committed seed when it started, and at
K = 560 seed 4 missed, so `release-pnr` failed there. Seed 3 is committed now
(commit bb7e5ae), and the summary, crossing, interface, timing and pack steps
ran again on seed 3's routed design from the same folders
(`make release-pnr-summary release-crossings release-interfaces release-timing
release-pack RELEASE_SEED=3`), with the results in the table.

## Place and route

| Clock (target) | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz), K = 512 | 146.86 | 143.47 | 143.31 | 144.20 |
| `clk_core` (50 MHz), K = 512 | 78.26 | 71.58 | 82.19 | 73.44 |
| `clk_usb` (60 MHz), K = 512 | 101.73 | 102.94 | 109.60 | 109.51 |
| `clk_pix_l`, `clk_pix_r` (74.25 MHz), K = 512 | 104.21, 118.62 | 101.53, 105.41 | 112.70, 102.30 | 100.81, 104.67 |
| `clk_mem`, K = 560 | 126.07, missed | 140.85 | 146.52 | 132.10, missed |
| `clk_core`, K = 560 | 71.66 | 77.84 | 68.07 | 77.94 |

No seed reported a hold violation. Fill of seed 3: 39,433 of 83,640 logic
cells (47.1%), 28,675 flip-flops, 127 of 208 DP16KD and 81 of 156
MULT18X18D at K = 512; 40,745 cells (48.7%), 29,183 flip-flops and 150
DP16KD at K = 560.

The two misses at K = 560 are on the replay path of the memory side. Seed 1
(7.93 ns, 6.28 ns of it routing):

```
clk-to-q  0.40  0.40 Source sdram.replay.push_word_...
routing   2.08  2.47 Net ... (105,35) -> (116,65)
 ...
logic     0.18  5.52 Source sdram.replay.g_fifo[0].fifo.read_en_LUT4_Z.F
routing   2.42  7.93 Net ... -> sdram.replay.g_fifo[0].fifo.read_pointer_TRELLIS_FF_Q_4.CE
1.65 ns logic, 6.28 ns routing
```

It runs from the replay engine's read FIFO into the memory crossing's replay
FIFO and back to the read FIFO's read pointer, through the gating that the
core-reset flush added, with its two ends 30 rows apart. The committed seed's
worst `clk_mem` path is the same pair of FIFOs (2.02 ns logic, 4.96 ns
routing at K = 512, 2.02 and 4.81 ns at K = 560). On 4720d09, whose memory
side is the same, every seed met at both K (`clk_mem` 143.16 to 151.86 MHz),
so the miss comes with the placement of a netlist whose core changed. The
path was not restructured in this release, because any RTL change would have
needed the rate runs again.

## Rate runs

Both rate runs were still running when the session had to end, and they
were stopped with it, about 3 h 15 min after the start, when each had
logged 32 admissions, the last at 832.6 ms of about 1.09 s simulated:

```
K = 512: 32 admissions, every interval 1250000 cycles, worst 1 ms 68.8%,
         descriptor phase 8.80 ms mean, 9.71 ms longest, no FAIL line
K = 560: 32 admissions, every interval 1250000 cycles, worst 1 ms 68.8%,
         descriptor phase 9.97 ms mean, 10.69 ms longest, no FAIL line
```

No record was compared with the model and the end-of-run checks did not
run, so neither run counted as a pass. Both then ran in full on a clean
checkout of e8d3278, whose RTL, model and testbench are those of 9887491,
and passed with every record bit-exact
(`runs/2026-12-23-release-rate.md`). They ran at about 80 µs of simulated
time per second beside the host-load runs, slower than the 85 µs/s of the
release of 6584bb1 on a machine with fewer jobs.

## Not run

The rate runs did not finish here (above). The full-size loss, offset,
timestamp and readout cases were not run on this commit; they ran on
e8d3278, with the same RTL, in `runs/2026-12-23-release-rate.md`. The coverage part of the first start on 4720d09 failed to build its
testbench (`wait fork` under `--coverage-line`), which 7b97df0 and 344a858
mend; on 9887491 it built and passed.

The placement picture of this release was replaced by that of the next,
`2026-12-23-reset-mends-seed3.png`, so that one picture is kept.
