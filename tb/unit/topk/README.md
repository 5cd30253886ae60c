# Top-k testbench

`topk_tb.cpp` drives `lw_topk` under Verilator and compares every finished
list with `select_keypoints` of the bit-exact model: `list_count`, and each
entry (x, y and key) read back by index. Candidates come from
`detect_candidates` on `lwscene` frames (written into the build folder at test
time) and from generators in the harness. Every stream is in raster order
inside the candidate region, with keys of at least 1, as the detector sends
them.

A sampler model holds each list for a while, reads every entry once in random
order plus a few random and out-of-range indices, and reads entries again
while it keeps the list. Then it releases the list. We rely on these rules of
the Tiled streaming top-k unit section:

| Output | Expected in each cycle |
|---|---|
| `start_ready` | low in reset and in the first cycle after it, and from a taken `frame_start` until the list of that frame has been written (its rise marks the write) |
| `cand_ready` | low in reset, in the first cycle after it and outside a frame, and low while a finished frame waits for a list buffer |
| `list_valid`, `list_count` | high exactly while the oldest unreleased frame has been written, with `list_count` equal to the model's list length. After a release the next written list is presented in the following cycle |
| `list_x`, `list_y`, `list_key` | the model's entry for a taken `list_read_en` with an index below `list_count`, in the cycle after the next enabled edge (two-cycle read latency) |

The harness also checks that `cand_ready` and `start_ready` follow no input in
the same cycle, that no output changes across an edge with `clk_en` low, that
no more than two lists are written and unreleased, and that a stray
`frame_start` (while `start_ready` is low, with a random size), a stray
`frame_done` (outside a frame) and a stray `list_read_en` (while `list_valid`
is low) are ignored. In reset and in the first cycle after it every input is
offered, and none may be taken. Flops and RAM words without a reset start
random (`--x-initial unique`).

The merge time is checked in the `merge-time` test only. There, each frame
ends with an empty queue, a free list buffer, no list reads during the merge
and no `clk_en` gaps, and `start_ready` must rise 13 + 34·R enabled cycles
after the edge that took `frame_done` (R = K for at least K entries, else the
entry count plus one). In the `paced` tests a candidate is offered no earlier
than its pixel's cycle, and `cand_ready` must never stall it.

## Running

| Target | Content |
|---|---|
| `make unit-topk` | CI suite with the ASIC cells at K = 512 and the FPGA cells at K = 560 (two builds) |
| `make unit-topk-asic`, `make unit-topk-fpga` | one mapping, both K |
| `make unit-topk-long` | the long suite on all four builds, outside CI |
| `make unit-topk-planted` | the CI suite on copies of the RTL with one planted fault each |

All four builds take about 75 s with the CI suite on an idle machine, which is
too close to the CI limit, so CI crosses the two mappings with the two values
of K. `TB_TOPK_SEED` (default 1) seeds the generators and the stimulus. A failure
prints the test, its seed, the cycle, the frame and entry index, the expected
and actual entry, and which planned frame the wrong entry came from.

## CI suite

| Test | Content |
|---|---|
| scene-128x64, scene-256x128, scene-1280x800 | one `lwscene` frame each at `min_score` 256, 1 and 20,000 |
| scene-*-stressed | the same with `cand_valid` gaps, `clk_en` gaps, slow reads and stray inputs |
| scene-*-paced | candidates at their pixel cycle, no stall allowed (about 2 million cycles at 1280 × 800) |
| corner-128x64, corner-1280x64, corner-128x800, corner-1280x800, corner-192x96 | random candidates with all keys, with 12 keys only, 90 in one tile, and none |
| ties-across-tiles | up to 40 candidates of one key in every tile, so raster order decides within and across tiles |
| crowded-tile | 300, 100 and 200 candidates in one tile |
| empty-tiles | an empty frame, a single candidate in the first or the last tile, and three tiles in use |
| list-length | K − 1, K, K + 1, 1,023, 1,024, 1, 31, 32 and 33 tile-list entries, read at full rate |
| merge-time | list lengths around K, see above |
| evict-every, paced-patterns | the densest legal pattern with ascending keys (every candidate evicts), candidates on both sides of every tile edge, and one candidate every four pixels |
| double-buffer, double-buffer-stressed | each list is held until two later frames have ended, and then up to 25,000 cycles more, so a finished frame waits for a buffer (the test fails if none ever waits) |
| reset-streaming, reset-merging, reset-held | reset in a frame, in the merge and while a list is held, 1 to 17 cycles long |
| random-0 to random-7 | random sizes, streams, stress, hold times and resets |

The long suite adds a 640 × 480 scene and 40 random tests with up to 4,000
candidates.

## Planted faults

`make unit-topk-planted` runs the CI suite on the clean RTL (ASIC cells,
K = 512) and on each faulty copy. A fault counts as caught when a test fails
that passes on the clean RTL.

| Fault | Change in the copy |
|---|---|
| tie-rule | an equal key is inserted ahead of the tile entry |
| merge-order | equal keys are merged in descending raster order |
| merge-count | the merge stops one entry short of K |
| wait-buffer | the merge does not wait for a free list buffer |
| first-cycle | `start_ready` is high in the first cycle after reset |

## Known misses

`merge-time` fails in every build. A list of at least K entries is written
17,424 cycles (K = 512) or 19,056 cycles (K = 560) after `frame_done`, three
more than the 13 + 34·K of the unit section. Shorter lists follow the formula,
K − 1 entries and the empty frame (47 cycles) included.

## Not covered

Candidates outside the candidate region, key 0 and streams out of raster order
are not driven, because the detector never sends them. `list_release` is only
driven while a list is presented, and never in the cycle of a list read.
Verilator is two-state, so unknown values are not checked here.
