# Faults around resets and aborts, the index wrap and the PLL model

Seven faults of the core and the memory side were mended on one tree and
placed and routed once (`runs/2026-12-23-release.md`). Each has a test in the
project's testbenches that fails on the RTL of 552cc5d and passes on the
mended RTL. One more fault of the same family, a patch request kept across a
memory reset, came up while the memory-reset case was studied and was mended
in 4720d09, whose first form hung the core when the withdrawn request had
already been counted; 476e95c fills that patch with zero words. The figures
below are from the commits named.

## Causes and mends

| Fault | Cause | Mend |
|---|---|---|
| Records wrong after a core reset with a replay or patch read in flight | Only the crossing FIFOs flushed on a core reset. The replay and patch engines kept their contexts and pushed the rest of the old frame or patch once the flush ended, and the core took those words as the start of its next stream | Both engines flush on the core reset: contexts end as after a read error but without the error word, words still owed are dropped, the read FIFOs are popped empty, and no request is taken until nothing of the old context is left (1f6ba9e) |
| Admission stops for good after an older pair is aborted after a younger one | The rollback re-pointed only the newly aborted pairs, so an already aborted, ungranted younger pair kept a set that only a later pair frees | At every abort each ungranted pair from the oldest aborted one on moves to its camera's rolled-back set (0b04685) |
| A replay error in the last 14 rows does not abort the pair | The abort was taken only while `replaying`, which fell at `frame_done`, 14 rows before the last replay word | A camera's replay stays open until its score pipeline is idle after the last word (025d3be) |
| A memory reset after a pair's last patch word aborts the pair | The abort test was "not every sampler done", about 190 cycles later than "every patch word in" | The core counts the patches of each granted list and raises the scheduler's patch error in a memory reset only while some are owed (0e4832d) |
| Register and replay ports ready in the core's reset | `Idle` is the reset state of the register boundary, and the replay queue's ready came from a count that is zero in reset | Ready gated with the reset at the register boundary, and with a flop low in reset and the cycle after at the replay and patch ports (9cc75cb) |
| Frames of two triggers paired | Pairing compared only the 16-bit trigger index. A frame of a stopped camera could meet a frame one wrap later, and a frame in progress at a core reset kept a tag of the old numbering | A frame is consumed once the index is 2^15 past it (9753d30), and after a core reset a camera's frames enter the table only after its first frame start (ab64944) |
| `clk_sdram` out of phase after a relock in simulation | The PLL model's `clk_sdram` process waited for lock once and then ran free, and the first oscillator edge after a stop was measured as the whole stop | Every `clk_sdram` pulse starts 3.28 ns after a `clk_mem` rise, and the outputs keep the last stable period and restart at lock in their power-up phases (71ce65d) |
| Patch request kept across a memory reset | The core's patch request register held its request while the memory side was not ready, so one read of a slot that was no longer locked went out after the reset | The request is withdrawn in a memory reset and no new one is taken then (4720d09) |

## Tests, before and after

| Test | On 552cc5d | Mended |
|---|---|---|
| `reset-core-replay` (top level, five core resets 4 to 120 µs into a replay) | 47 passed, 1 failed: 8,460 replay words taken with no request outstanding | 48 passed, 0 failed; records 73 passed, 0 failed |
| `reset-core-patch` (top level, core resets with a patch read open) | 37 passed, 1 failed and records 55 passed, 5 failed: 34,546 stream violations, wrong descriptors after the resets | 38 passed, 0 failed; records 60 passed, 0 failed |
| scheduler bench tests 29 and 30 (aborts in both orders, 24-cycle gap) | the core hangs, no record after the aborts, slots 0 and 2 locked | both pairs aborted, 9 records follow |
| scheduler bench test 31 (replay error after `frame_done`) | no pair aborted, four records | four aborted, five records follow |
| scheduler bench test 32 (memory reset after the last patch word) | pair 0 has no record, two aborted at every offset | pair 0's record comes, one aborted |
| `reset-mem-patched` (top level, memory reset 10, 90 and 170 cycles after a pair's last patch word) | 37 passed, 6 failed and records 62 passed, 6 failed with 0e4832d reverted: each pair aborted with its younger pair | 43 passed, 0 failed; records 71 passed, 0 failed, records 4, 6 and 8 equal to the model's |
| `unit-core-reset` (every ready of `lw_core` in reset, both mappings) | 9 passed, 6 failed each | 15 passed, 0 failed each |
| `unit-reg-boundary` reset checks | 2 passed, 2 failed | 4 passed, 0 failed in each mapping |
| scheduler bench test 33 (index wrap, 65,536 triggers) | the left frame of trigger 0x0030 locked with the right frame one wrap later | nothing admitted until the left camera streams again, then 30 records |
| scheduler bench test 34 (frame across a core reset, old index 1 to 4) | 0 passed, 1 failed, 20 errors | 1 passed, 0 failed |
| `reset-osc` (oscillator held 2 and 20 µs) | 37 passed, 5 failed: `clk_sdram` phase wrong on 5,243,814 of 5,475,555 edges, 64 of 64 words wrong after the 20 µs stop | 42 passed, 0 failed; records 61 passed, 0 failed, with the SDRAM model following the CKE truth table (f32eb1f) |
| `reset-mem-patch` (top level, memory resets with a patch request waiting at the core's port, offered, or with 0, 100 and 250 words of a patch in; `make top-resets`) | 71 passed, 2 failed: a patch read of an unlocked slot taken 0.15 µs after the reset at three points | 4720d09: 25 passed, 4 failed, the core hung at `port-1`; 476e95c: 45 passed, 0 failed, records 73 passed, 0 failed |

`make unit-sched` went from 29 passed, 5 failed on 552cc5d to 35 passed, 0
failed on main, and its three mutant targets still catch their mutants.

The mends changed two other results. reset-cut-b failed one check from
7725afa on ("bridge idle on the host port over the forced host read", busy
in 12,209 of 13,381 cycles): its last memory reset now spares an older pair
in matching, whose record rightly reaches the result DMA during the forced
read. The case now waits until older records have left the result path
before that reset (e5c5707, 79 passed, 0 failed). The release's coverage
build failed on the reset cases' `wait fork` under `--coverage-line`
(undeclared trigger variables in the generated C++), so the reset watcher
raises a flag instead (7b97df0, 344a858).

## Timing of the changed units alone

| Unit | Before (README) | After, seed 1 | Commit |
|---|---|---|---|
| scheduler (`make ooc-sched`) | 92.6 MHz, 4,971 LUT4, 3,980 FF | 95.31 MHz, 5,119 LUT4, 3,988 FF | 7b97df0 |
| SDRAM side (`make ooc-sdram`) | 195.69 MHz, 2,205 LUT4 | 191.98 MHz, 2,255 LUT4 | 7b97df0 |

The SDRAM side's worst path is the replay FIFO's EBR output into its landing
register on both trees, all routing.

## Not checked

The scheduler bench's realistic timing (`frame_done` before the last replay
word, `desc_done` 190 cycles after the last patch word) is used only by the
new tests. The core-reset points follow a measured 1.9 µs latency of the
`CONTROL` write, and reset-mem-patch forces the reset source and reaches only
the left sampler. The frame-start gate after a core reset is checked in the
scheduler bench; no top-level case delivers a frame event before the first
frame start. The Murphi models, which already age frames, were not run again.
