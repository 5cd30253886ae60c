# Score pipeline testbench

`score_tb.cpp` drives `lw_score_pipeline` under Verilator and compares every
candidate (x, y and key, in order) with `detect_candidates` of the bit-exact
model. It also predicts every output in every cycle from the cycle rules of the
Score pipeline unit section, so a result that is right but late, early or
reordered fails as well. We rely on these rules:

| Output | Expected in each cycle |
|---|---|
| `cand_valid`, `cand_x/y/key` | a model queue. Candidate (x, y) enters it in the step that takes pixel (x + 16, y + 3), and the head must match the outputs |
| `pixel_ready` | frame open, at most one queued candidate, and not the first pixel of a frame while the previous `frame_done` is still waiting |
| `frame_done` | high in the second enabled cycle after the later of the step that takes pixel (W−1, H−14) and the last candidate transfer of the frame |
| `busy` | frame open, a candidate queued, `frame_done` waiting, or `frame_done` high |

The harness also asserts the stream rules. A candidate that is not accepted
stays valid with the same data, every output holds across a cycle with
`clk_en` low, and while `rst_n` is low `pixel_ready`, `cand_valid`,
`frame_done` and `busy` are low. The source side holds `pixel_valid` and
`pixel` until the pixel is taken and holds `frame_start` until a cycle with
`clk_en`. Width, height and `min_score` are random except with `frame_start`.
Flops and RAM words without a reset start random (`--x-initial unique`), so a
stale line buffer would show.

"Waiting" in the `busy` rule ends when `frame_done` rises. The first pixel of
the next frame may therefore be taken in the `frame_done` cycle, and the
testbench expects `pixel_ready` there.

## Running

| Target | Content |
|---|---|
| `make unit-score` | CI suite with the ASIC and then the FPGA cell models |
| `make unit-score-asic`, `make unit-score-fpga` | one mapping |
| `make unit-score-long` | full-size frames and every legal width, outside CI |
| `make unit-score-planted` | the CI suite on copies of the RTL with one planted fault each |

`TB_SCORE_SEED` (default 1) seeds the generators and the stimulus. A failure
prints the test, its seed, the cycle, the frame and candidate index, and the
expected and actual values. Frames come from `lwscene` (written into the build
folder at test time) and from generators in the harness: random blocks on a
ramp, uniform noise, symmetric marks and checkerboards on a flat ground for
equal-key plateaus, and flat frames.

## CI suite

| Test | Content |
|---|---|
| scene-128x64, scene-1280x64, scene-256x800 | two `lwscene` frames each, full rate and back to back, frame period W·H + 1 checked |
| sizes-stressed | seven sizes from 128×64 to 256×800 with pixel bubbles, `cand_ready` stalls and `clk_en` gaps |
| min-score | one frame at `min_score` 0, 1, 256, the exact score of a candidate, one above it, and 2^27 − 1 |
| ties | plateau and noise frames at `min_score` 0 and 1, where many candidates have an equal-key neighbour |
| queue-full | dense candidates against a slow consumer, so the queue fills and `pixel_ready` drops |
| flat | frames without candidates, `frame_done` from the deciding pixel alone |
| frame-start-rules | `frame_start` while open before, with and after the deciding pixel, with and without a pixel in the same cycle, before any pixel, and while a `frame_done` waits |
| reset, reset-done-waiting, reset-on-frame-done, reset-idle | reset with a full queue, while `frame_done` waits, in the `frame_done` cycle and between frames, each followed by `frame_start` and a pixel offered in the first cycle after reset |
| random-0 to random-9 | random sizes, contents, thresholds, stress, abandoned frames and resets |

The long suite adds three 1280×800 `lwscene` frames at full rate, three stressed
1280×800 frames, 60 random tests up to 1280×800 and a sweep of every legal
width over random heights.

## Planted faults

| Fault | Change in the copy |
|---|---|
| threshold | `score >= threshold` becomes `>` |
| tie-rule | an equal right neighbour in the same row suppresses the center, against the raster tie rule |
| entry-row | the candidate region ends one row lower |

## Not covered

Frame sizes outside the legal set are not driven, because the unit supports
only legal sizes. A `frame_start` withdrawn while `clk_en` is low is not driven.
Verilator is two-state, so unknown values are not checked here.
