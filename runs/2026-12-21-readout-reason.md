# Readout reason of a busy descriptor set

A descriptor set has three busy reasons (specification, Descriptor sets):
its own pair's pairings, the next temporal pairing of its camera, and the
formatter's readout of its record. Design review row 12 asks for a case in
which the readout reason is the only thing that keeps a sampler out of a set.
The small-ring case of the modes runs never reached it, and a scheduler
without that reason passed it. We worked the timing out from the
specification, built a top-level case that gets as close as the design
allows, and found that the last step cannot happen in this core. The
readout reason is a second guard behind the list rule of Stage handoffs.
Only the scheduler unit testbench, whose top-k model can free a list at its
sampler alone, shows it needed.

## Timing

Take a set X of camera c written by pair N. Each camera's pointer flips with
every frame that the camera delivers, so the next sampler of camera c to
want X is that of pair N+2 (the camera's second frame after N). Call the
cycles at which the three reasons clear t_own (last pairing of N ends),
t_next (LL or RR of N+1 ends) and t_ro (the formatter's `readout_done` for
X at the end of camera c's descriptors in record N), and the cycle at which
the sampler of N+2 asks for X t_req. The readout reason alone holds the
sampler when t_own < t_req < t_ro and t_next < t_req < t_ro.

The first two conditions need the pairings to end while the formatter waits
inside record N. The matcher gives `pair_done` only after its last match has
been taken, and the formatter takes the matches of a record in its pairing
sections, after the descriptors. With the reset ratio (164), pairing N's
first pairing that has a match cannot end while the formatter is stalled in
record N's descriptors, so X stays busy through its own reason, and LL of
N+1 cannot start, so the set of N−1 stays busy through its temporal reason.
This is what the small-ring case saw. With `RATIO_Q8` at 0 no pairing has a
match (Matching, "R = 0 disables matching"), every `pair_done` comes on its
own (the formatter counts early ones, up to 15), and t_own and t_next fall
inside the stall.

The third condition cannot be met. A sampler asks for a set only for the
list that top-k presents to it, and top-k presents only the oldest list not
yet released (Tiled top-k unit, `list_valid`). List N+1 is released when its
sampler and the formatter have finished with it, and the formatter finishes
it at the end of record N+1's keypoint section (Stage handoffs, Keypoint
list sharing). Records leave in sequence order, and record N's end word
comes after both of its `readout_done` pulses, so

    t_ro(N, c) < t_end(N) < t_keypoints(N+1, c) < t_list(N+2, c) < t_req(N+2, c)

for both cameras. At the smallest, the gap after the left readout is the
rest of record N (113 cycles or more for each right descriptor, 14 pairing,
counter and end words) and record N+1's header and left keypoints (about 5
cycles each). For record 8 of the case below (nR = 51) and record 9
(nL = 48) that is at least 113 · 51 + 30 + 5 · 48 = 6,033 cycles. After the
right readout it is at least 30 + 5 · (48 + 56) = 550 cycles.

An aborted pair does not open a way round this. Its lists are dropped
without the formatter, but the rollback gives its set to the next pair, so
the set that pair N+2 wants is again two delivered frames back and the
chain holds for it. A single-camera pair only changes which pairs count as
N+1 and N+2 for a camera. The window is empty however precisely the stall is
placed.

The specification's own example under "The result formatter as a reader"
does not follow its rules. With the formatter stalled in record 20, top-k
presents list 21 and holds list 22 behind it, so the samplers of pair 22
wait for their list and not for L0 and R0, and without the readout reason
they still could not overwrite L0 and R0 before record 20 ends.

## Top-level case

`make top-readout` runs the case `readout` (`tb/top/case_readout.svh`,
`mk/top_readout.mk`): the modes-ring scene (256 × 128, seed 3, trigger period
26,000, zero start interval, 64 KB ring) with `RATIO_Q8` written as 0 before
run is set. Once the ring is full the host reads 64 words at a time until the
formatter has settled in a left descriptor readout, holds it there until
both sets of that record have been busy through the readout reason alone
for 10,000 cycles, clears run and reads every record. The count takes the
scheduler's flags and the testbench's own reader state at the falling edge,
and needs both to agree. The compare runs the model with `--ratio-q8 0`.
It was run on the tree of commit 3aa85e2 with the drifting clocks, random
USB stalls on 30% of cycles and line blanking of the short cases. The
register now refuses a ring below 128 KB, and the case was run again at
that size (third row). A second run with a 68 KB ring made the
stall land elsewhere, so that the stepping was used.

| Run | Stall placed at | L0 alone (cycles) | R0 alone (cycles) | Sampler asking meanwhile | Records | Result | Simulated, wall |
|---|---|---|---|---|---|---|---|
| `make top-readout` (64 KB) | record 8, left descriptor 37 of 48, no partial read | 28,138 | 49,719 | 0 cycles | 12 of 12 bit-exact | 62 passed, 0 failed | 25 ms, 391 s |
| `make top-readout` (128 KB, commit 482f57c floor) | record 17, left descriptor 18 of 48, 22 partial reads | 31,629 | 54,718 | 0 cycles | 21 of 21 bit-exact | 89 passed, 0 failed (testbench 25/0) | 43 ms, 12 min 23 s at a load of about 20 |
| 68 KB ring, by hand | record 10, left descriptor 16 of 48, 40 reads of 64 words | 32,522 | 55,674 | 0 cycles | 14 of 14 bit-exact | 68 passed, 0 failed | 28 ms, 447 s |

From the 64 KB run:

```
pass formatter stalled at left descriptor 37 of 48 of record 8 after 0 partial reads (12477 us)
readout: after the hold (13802 us) the formatter is in DescWord of record 8, sets busy own 0000 next 1010 readout 1111, set requests 00, sampler lists 00, 12 admissions
pass set L0 of record 8 held by the readout reason alone for 28138 cycles (0 cycles where scheduler and testbench disagree)
readout: set L0 readout ended at cycle 704444; next list of camera L at 730831, request at 730832, grant to pair 10 at 730833; 0 cycles of a sampler asking while the readout alone held it
pass set R0 of record 8 held by the readout reason alone for 49719 cycles (0 cycles where scheduler and testbench disagree)
readout: set R0 readout ended at cycle 729746; next list of camera R at 732387, request at 732388, grant to pair 10 at 732389; 0 cycles of a sampler asking while the readout alone held it
```

At the end of the hold, pair 10 had been admitted and replayed, both sets of
record 8 were held by their readout reason alone, and neither sampler had a
list. Pair 10's samplers saw their lists 26,387 and 2,641 cycles after the
readouts ended (the host was then draining the ring, so these are above the
bounds), asked a cycle later and were granted a cycle after that.

The same case on a copy of `lw_scheduler.sv` without the readout reason
(`assign set_busy = set_own | set_next;`, built by hand into
`build/top/tb-mutant`) passes as well, with the same figures to the cycle
(62 passed, 0 failed, L0 28,138 and R0 49,719 cycles alone, no sampler
asking, 12 records bit-exact). With the reset ratio instead of 0
(`+ratio_q8=164`, compared at that ratio) the hold lands in record 7, the
samplers of pair 8 ask for L0 and R0 and wait for them through the temporal
reason, and neither set of record 7 is ever held by its readout alone:

```
readout: after the hold (16807 us) the formatter is in DescWord of record 7, sets busy own 1010 next 1111 readout 1010, set requests 11, sampler lists 11, 10 admissions
FAIL set L1 of record 7 held by the readout reason alone for 0 cycles (0 cycles where scheduler and testbench disagree)
FAIL set R1 of record 7 held by the readout reason alone for 0 cycles (0 cycles where scheduler and testbench disagree)
```

## Scheduler unit test

On the tree of commit 321c1a3, the unit testbench counts the cycles in which
a sampler that the scheduler would otherwise serve waits for a set held by
the readout reason alone, and the test with lists freed by the samplers
(test 22) fails when there are none. `make unit-sched` passed 28 of 28 tests. The count was
519,229 cycles in test 22 and 0 in test 2, whose formatter model holds the
lists as the core does.

`make unit-sched-readout-mutant` (`mk/tb_sched_readout.mk`, added to `unit`)
builds the scheduler without the readout reason and runs test 22, which must
fail with a readout of another frame. It does:

```
  error [host stall, lists freed by the samplers] cycle 145814: set 1 granted while it is read
  error [host stall, lists freed by the samplers] cycle 145815: set 3 granted while it is read
  error [host stall, lists freed by the samplers] cycle 256493: descriptor readout of another frame
unit-sched-readout-mutant: mutant caught
```

The same copy passes the 27 other unit tests (27 passed, 1 failed).

## Checks seen to fail

| Check | Bad input | Outcome |
|---|---|---|
| Unit test 22, some sampler waits on a set held by the readout reason alone | scheduler without the reason | 0 cycles, error |
| `unit-sched-readout-mutant` | scratch copy of the target whose sed only reorders the three reasons | `mutant not caught`, target fails |
| Top level, each set held by the readout reason alone | `+ratio_q8=164` | 0 cycles for both sets, two FAIL lines |
| Top level, formatter stalled at a left descriptor | development run that placed the stall before the DMA and the result crossing had stopped taking words | the index moved on from 34, FAIL (the settle step came from this) |
| Top level, every pairing ran at the written ratio | scratch copy of the case that writes 7 and expects 0, run to 3 ms | `FAIL every pairing ran with RATIO_Q8 at 0 (1 pairings, 1 with another ratio)` |
| Compare with `--ratio-q8` | the ring of the 64 KB run compared at the reset ratio | every record fails, for example `got 'pairing LR run 0', model 'pairing LR run 48'` |

The check that `RATIO_Q8` and `RING_SIZE` are written before run is set was
not seen to fail in its final form. An earlier form, which wrote them after
run, failed twice (an admission before the write was answered, and a write
that met the host's own `CONTROL` command).

## Not checked

- No case at any level shows the readout reason needed in the integrated
  core, and by the timing above none can. A scheduler without it passes
  every top-level case that was run against it (readout only).
- The top-level case runs outside CI. It takes 391 s on this shared machine,
  above the two minutes that a short case may take, and most of that is the
  12 ms until a 64 KB ring is full and the 11 ms of reading it back.
- With `RATIO_Q8` at 0 the case compares no match. Matches at the reset
  ratio are compared by the other cases.
- The bounds on the gaps after each readout are worked from the cycle counts
  of the result formatter section, not measured with an idle host.
