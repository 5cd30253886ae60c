# Descriptor sampler testbench

`desc_tb.cpp` drives `lw_descriptor_sampler` under Verilator and plays the four
units around it. As top-k it holds keypoint lists from `select_keypoints` of the
model, or lists of its own, and answers each list read in the next enabled
cycle. As the scheduler it answers `set_request` with `set_grant`, at random or
held high. As the patch port it answers each request from the frame with the
word layout of the specification's Descriptor section, after a random latency
and with random gaps. As the descriptor store it takes writes with a random
`desc_write_ready`. Every descriptor byte and zero flag is compared with
`describe` of the model, in index and element order.

The harness also follows the Descriptor sampler unit section cycle by cycle:

| Output | Expected |
|---|---|
| `set_request` | high from the cycle after `list_valid` is seen while idle until the grant cycle |
| `busy` | high from the cycle after the grant through the `desc_done` cycle |
| `desc_done`, `list_release` | together for one enabled cycle, two cycles after the last write is taken, or in the cycle after the grant of an empty list |
| `desc_count` | `list_count` of the last grant |
| `patch_req_x0/y0` | x − 16 and y − 16 of keypoint j, in index order, never while a patch is still arriving |
| `patch_data_ready` | high from the cycle after the request is taken until the last of its 32 · w words, low otherwise |
| `list_read_en` | only inside a granted list and below its count |
| cycle count | with `patch_req_ready` and `desc_write_ready` high, `desc_done` comes ΣF_j + 187 enabled cycles after the grant (ΣF_j + 160 if the last patch is flat), plus one per cycle that the memory keeps `patch_data_valid` low inside a data phase |

A request or write that is not accepted must hold its data. While `rst_n` is
low the eight outputs that the unit section lists must be low. After a reset
the list is requested again and described from keypoint 0. Some tests scramble
`list_count` after the grant and `list_x/y` outside the second enabled cycle
after a read (top-k returns an entry two cycles after the read), to show that
the sampler takes them only when the unit section says. Flops and RAM words
without a reset start random.

## Running

| Target | Content |
|---|---|
| `make unit-desc` | CI suite with the ASIC and then the FPGA cell models |
| `make unit-desc-asic`, `make unit-desc-fpga` | one mapping |
| `make unit-desc-long` | 1280×800 frames, a 560-entry list and 40 random tests, outside CI |
| `make unit-desc-planted` | the CI suite on copies of the RTL with one planted fault each |

`TB_DESC_SEED` (default 1) seeds everything. A failure prints the test, its
seed, the cycle, the list, keypoint and element, and the expected and actual
values.

## CI suite

| Test | Content |
|---|---|
| scene-full-rate, scene-memory-latency, scene-clock-enable | the keypoints of three `lwscene` frames (128×64 and 256×128) with the cycle count checked, at full rate, with memory latency up to 20 cycles and gaps, and with `clk_en` gaps |
| scene-stressed | the same lists under every kind of stall, scrambled list inputs |
| full-list | 512 keypoints of a noise frame |
| special-patches | uniform patches, patches of a period-4 texture (equal cell sums, so flat without being uniform), 0/255 blocks, the frame corners, all four x0 alignments, single-pixel steps that give the smallest norms, and the descriptor example of the specification |
| short-lists, short-lists-held-grant | empty, one-entry and two-entry lists back to back, with the grant random or held high |
| reset-patch-data, reset-write-stall, reset-desc-done, reset-requesting | reset inside a patch, during a held write, in the `desc_done` cycle and while a set is requested, each followed by a grant and ready ports in the first cycle after reset |
| random-0 to random-11 | lists of noise frames at random sizes, thresholds and lengths under random stress |

## Planted faults

| Fault | Change in the copy |
|---|---|
| byte-split | a byte at the patch offset goes to the previous cell column |
| zero-flag | the zero flag is never set |
| rounding | the rounding constant 2^19 becomes 2^18 |
| data-ready | `patch_data_ready` is high outside the data phase |

## Not covered

Lists longer than 560 entries and patch requests outside the frame are not
driven. The clamp to ±127 is never reached, as the specification shows.
Verilator is two-state, so unknown values are not checked here.
