# Rate runs with the host port at its cap

`make top-rate-host` and `make top-rate-host-k560` ran side by side on two
clean checkouts of commit 552f87b from 23:33 UTC, on a machine shared with
the release runs and up to eight other jobs (14,146 s and 14,083 s). That
commit adds the host load to the rate case, and its RTL is that of 552cc5d.
The later mends change the reset, abort and frame-age paths, none of which a
rate run enters. The load writes a 4 KB pattern to the host scratch area
before the first admission and then sends 256-word `MEM_READ` commands back
to back beside the ring reads, checking every word.

| Figure | K = 512 | K = 560 | Target |
|---|---|---|---|
| result | 160 passed, 0 failed | 149 passed, 2 failed | |
| admissions, interval | 41, every 1,250,000 cycles | 38, 26 intervals of 1,250,000 and 11 of 1,666,662 to 1,666,667 | 1,250,000 ± 8 |
| pairs per second | 40.0000 | 36.3935 | 40 |
| records equal to the model | 41 of 41 | 38 of 38 | every one |
| `DROPPED_PAIRS` | 20 | 23 | triggers not admitted |
| host port, MB/s: `MEM_READ`, ring reads, result writes, total | 8.59, 3.38, 3.47, 15.44 | 8.73, 3.28, 3.43, 15.44 | cap 16.7 |
| host credit used, windows ending with it spent | 100.0%, 126,942 of 126,953 | 100.0%, 129,117 of 129,123 | at least 95% |
| load words checked | 2,464,768, none wrong | 2,524,416, none wrong | |
| capture, replay, patch MB/s | 122.83, 81.92, 45.46 | 122.83, 74.35, 44.58 | |
| bus use per pair cycle, mean and worst | 57.9%, 58.6% | 56.0%, 60.0% | 70% |
| bus use, worst 1 ms window | 68.8% | 68.7% | 70% |
| descriptor phase, mean and longest | 9.75, 10.70 ms | 16.20, 18.23 ms | 16.9, 19.4 ms |
| similarity array busy, longest pair | 80.6%, 84.9% of a start interval | 84.2%, 99.2% | |

At K = 512 the host at its cap leaves the admission interval at exactly the
start interval. The descriptor phase takes 9.75 ms on average against 8.63
ms with the ring reads alone in the rate run of 6584bb1.

At K = 560 the two failed checks are the admission interval and the mean
rate. From the ninth admission on, about every third interval is a frame period
late (1,666,665 cycles, two trigger periods). The descriptor phases take
16.2 ms on average, so the descriptor phase of the next pair, which writes
the sets that were previous for the pair before, waits for that pair's RR,
and admission waits while two pairs hold slots (Lapwing subsystem
specification, Stage schedule). The pair that is complete at the start
interval is then dropped, and the next one is admitted a frame later. The
specification's schedule gives 37.4 pairs/s with lone capture and replay
visits and 39.6 with back-to-back visits; the run gave 36.39. Every record
stayed bit-exact and every bus-use bound held.

The rate runs of 6584bb1, which read only the ring, held 40.0000 pairs/s at
both K (`runs/2026-12-22-release.md`), and those of 9887491 had held every
interval at 1,250,000 cycles for 32 admissions when they were stopped
(`runs/2026-12-23-release.md`). So at K = 560 the rate holds with the
host port carrying the ring reads and result writes alone, and not with a
host that keeps the port at its cap.

## Not checked

The host figures come from the arbiter's charge, words plus 5 a command,
read from internal names, not from busy bus cycles. A `MEM_READ` into the
ring region would count as a ring read. Loads between the ring alone and the
cap were not run, so the host load at which K = 560 starts to lose pairs is
not measured.
