# Matcher testbench

`array_tb.cpp` drives `lw_matcher` under Verilator. It writes descriptor sets
through the left and right write ports, runs pairings and compares every match
record (a, b, D1, D2, its place in the stream and `match_last`) with
`match_sets` of the bit-exact model, taken over the first `count_a` and
`count_b` descriptors of the two sets as the harness wrote them. Readouts are
compared byte for byte, with the zero flag on the last beat. Descriptors come
from `describe` on `lwscene` frames (keypoints from `detect_candidates` and
`select_keypoints`) and from generators in the harness.

A test is a list of groups. The jobs of a group run at the same time: each
write port takes its bytes in order (or shuffled), pairings run one after
another and readouts one after another. A group never writes a set that one
of its pairings or readouts uses, which is the scheduler's rule, and the
harness stops with an error if a plan breaks it.

We rely on these rules of the Descriptor store and similarity array unit
section:

| Signal | Expected |
|---|---|
| write readies, `read_req_ready` | low in reset and in the first cycle after it. `read_req_ready` is low from a taken request until the last beat is presented |
| `pair_start` | taken in an enabled cycle with `pair_busy` low, ignored while `pair_busy` is high |
| `pair_busy` | high from the cycle after a taken `pair_start` until `pair_done` |
| `match_valid` and record | the model's matches in ascending a, `match_last` on the last one, held while not taken |
| `pair_done` | one enabled cycle, after every match was taken, in the cycle right after the last one was taken. With `match_ready` high, N = 64·count_a·ceil(count_b/64) + count_a + 80 (+1 with a match) enabled cycles after the cycle that took `pair_start`, and N = 1 for an empty side. With back-pressure, N at least |
| readout beats | eight, elements 8m to 8m + 7 in beat m, `read_data_last` on beat 7, held while not taken. Alone and with `read_data_ready` high, the last beat comes 113 enabled cycles after the cycle that took the request |

In reset every valid output, `pair_busy` and `pair_done` must be low, and no
valid, `pair_done` or beat may appear outside a pairing or readout. Stray
`pair_start` pulses with random sets and counts are sent while `pair_busy` is
high. After each reset, the first cycle offers a write on both ports and a
readout request, which must not be taken, and a pairing with `count_a` = 0,
which must be taken and end in the next cycle. The store content is then
treated as lost, and later groups write their sets again. Flops and RAM words
without a reset start random (`--x-initial unique`).

## RAM port monitor

`ram_monitor.sv` is bound into every `lw_ram_1r1w` and `lw_ram_2rw` and
reports each port access to the harness through DPI. The harness finds the 64
store banks, and at K = 560 the 12 overflow RAMs and the copy RAM, by their
instance names (`gen_bank`, `gen_overflow_bank` and `copy` in
`lw_descriptor_store`), and fails every test when a count is wrong. On every clock
edge outside reset it checks:

| Rule | Reason |
|---|---|
| at most one access per RAM port | an EBR port serves one word per cycle |
| no two writes, and no write and read, of one word on the two ports of a bank | the wrapper forbids the first, and the store promises never to make the second |
| no write on port B of a store bank, and all port B reads of one cycle at the same word | port B only feeds the lanes |
| at most one write, and at most two accesses in all, on port A of the 64 banks | one broadcast read plus one write or readout read |
| all overflow RAMs read at the same word | one 36-bit read feeds four lanes of block 8 |

The summary line of each test gives the number of lane, port A, overflow and
copy accesses that the monitor saw.

## Running

| Target | Content |
|---|---|
| `make unit-array` | CI suite with the ASIC cells at K = 512 and the FPGA cells at K = 560 (two builds) |
| `make unit-array-asic`, `make unit-array-fpga` | one mapping, both K |
| `make unit-array-long` | the long suite on all four builds, outside CI |
| `make unit-array-planted` | the CI suite on copies of the RTL with one planted fault each |

A build takes about 25 s, so CI crosses the two mappings with the two values
of K instead of running all four. `TB_ARRAY_SEED` (default 1) seeds the
generators and the stimulus. A failure prints the test, its seed, the cycle,
the pairing or readout, and the expected and actual record.

## CI suite

| Test | Content |
|---|---|
| spec-example | the matching example of the specification, with B cut to b0, with R = 0, reversed, and A against itself |
| scene-256x128, scene-256x128-stressed | two `lwscene` frame pairs, LL, RR and LR as a pair runs them, with readouts during matching. The stressed run adds write gaps, `match_ready` and `read_data_ready` back-pressure, `clk_en` gaps and stray `pair_start` pulses |
| scene-1280x800 | the same with full sets (K descriptors on every side) |
| counts | 1, 2, 63, 64, 65, 127 and 129 on both sides, a single B (D2 = MAX), and at K = 560 counts of 513, 559 and K on either side |
| set-combinations | all 16 pairs of A and B sets, including a set against itself, while another set is written and A is read out |
| zeros-and-ties | zero descriptors, a zero flag on nonzero bytes, exact duplicates in B (row ties) and in A (column ties), one valid B among 70, an all-zero B side, and R from 1 to 255 |
| empty-sets | `count_a` = 0, `count_b` = 0 and both |
| clock-gaps | pairings and timed readouts with `clk_en` low in 40% of the cycles, so every count is in enabled cycles |
| readout | readouts alone and timed, zero-flagged descriptors and the last index (block 8 at K = 560), then readouts during a pairing and writes |
| reset | reset in a pairing, in writes (one cycle) and in a readout (16 cycles), then the sets are written again and matched |
| random-0 to random-3 | random set sizes, zero descriptors, pairings, ratios, writes, readouts and stress |

The long suite adds the stressed 1280 × 800 scene, full-K pairings on made-up
sets and 30 random tests with sets of up to K descriptors.

## Planted faults

`make unit-array-planted` runs the CI suite on the clean RTL (ASIC cells) and
on each faulty copy, at the K given. A fault counts as caught when a test fails
that passes on the clean RTL.

| Fault | K | Change in the copy |
|---|---|---|
| second-best | 512 | a new row best moves itself, not the old best, to D2 |
| column-tie | 512 | an equal distance takes over the column best, so ties go to the higher A |
| ratio | 512 | the ratio test passes on equality |
| readout-last | 512 | `read_data_last` on beat 6 |
| bank-conflict | 512 | a left write is granted in the bank that the broadcast holds |
| first-cycle | 512 | the right write port is ready in the first cycle after reset |
| block-eight | 560 | the overflow lanes are read for block 7 instead of block 8 |

A tie on the row best going to the higher B index cannot be seen at the
outputs, because a tied row has D1 = D2 and always fails the ratio test. We
tried it and it escaped, so it is not in the list.

## Not covered

Writes into `set_a` or `set_b` during a pairing, partial zero flags on a
descriptor and reads of descriptors that were not fully written are not
driven, because the scheduler and the sampler never make them. The store
content across a reset is not relied on. Verilator is two-state, so unknown
values are not checked here.
