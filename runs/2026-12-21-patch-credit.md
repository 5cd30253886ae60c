# Patch-port credit: visit starts and the cost of a lone visit

Two faults sat in the patch-port credit of the SDRAM arbiter, and the new
per-port check of the SDRAM unit test found two more costs of the same kind.
The RTL fix is commit 12a5409, the testbench commit 30a99ff and the budget
commit da65274. All figures are from the working tree at those commits.

## Cause

The arbiter took a patch command as the continuation of a visit when it was
in the row of the patch command granted just before it, with no grant in
between. The first line of the next patch opens that same row whenever both
patches fall in one tile and row, so it went ahead of capture and never passed
the credit check. The unit test's new visit-start check caught it in a chain
of single-visit patches at x0 = 65 to 95, y0 = 32:

```
FAIL patch visit start at cycle 316330: patch command at 00100603 continues 001007f3 without a credit check
check patch visit start: FAILED (6)
longest capture wait 242 292 cycles, 292 in the patch chain, limit 398, 0 over
```

The capture wait did not grow, because the engine starts a patch only after
the last word of the one before has returned, and a waiting capture command is
granted in that gap. A bypassed visit therefore only happens when nothing else
waits, and its cost is that the credit balance can fall below the floor that
the 1 ms bound assumes.

The budget charged a capture visit 18 cycles, which assumed four visits of one
camera back to back. The capture writer sends each 16-word visit on its own,
and the unit test's writers did the same only after this change. A lone write
visit costs 21 cycles behind a read and 20 from an empty queue. The replay
engine also sends one tile line at a time, and a lone read visit costs 20
cycles against the 17 budgeted. Patch lines of one or two words cost more than
the 312 cycles per patch allowed, because the engine offers a line only every
third cycle and the row does not always stay open until the next one comes.

## Fix

The patch engine drives `visit_first` on the first command of every visit,
and the arbiter's registered continuation flag requires it low. Every new
visit is now a visit start, lowest in priority and checked against the
credit. The change adds one flop in the engine and one term to an existing
registered compare, so the arbiter keeps its registered structure.

The bus-cycle budget of the specification now charges 21 cycles per capture
visit, 20 per replay visit, and 3 cycles per patch line of one or two words
(336 cycles per patch on average, 408 at most). The floor of the credit
balance moves from 520 to 560 cycles, and the 1 ms bound from 92,511 to
92,551 cycles, still 69.4%. `scripts/pair_schedule.py` works the descriptor
phase and the schedule from these costs.

## Before and after

| Figure | Before | After |
|---|---|---|
| Patch visit starts without a credit check (unit test) | 6 | 0 |
| Patch share of the worst 1 ms, between replays / while replaying | 39.2% / 19.3% | 34.7% / 11.2% |
| Descriptor phase, K = 512 / 560, typical host | 8.3 / 9.5 ms | 14.6 / 16.8 ms |
| Same, host at its cap | 9.0 / 10.3 ms | 16.9 / 19.4 ms |
| RR end against 46.0 ms, K = 512 / 560, typical host | 39.8 / 43.4 ms | 46.1 / 50.7 ms |
| Admissions pair by pair, K = 512, typical / host cap | 40.0 / 40.0 pairs/s | 40.0 / 39.5 pairs/s |
| Admissions pair by pair, K = 560, typical / host cap | 40.0 / 40.0 pairs/s | 38.2 / 37.4 pairs/s |
| Out of context, seed 1 | 2,210 LUT4, 1,657 FF, 193.9 MHz | 2,208 LUT4, 1,659 FF, 195.0 MHz |

The "before" schedule rows are the same script run with `--capture 18
--replay 17 --patch 312`. With capture fixed alone (21, 17, 312) it gives the
descriptor phase of 12.4 and 13.8 ms at K = 560 and 39.4 pairs/s with the host
at its cap. When the two cameras' visits pair up (19, 18.5, 336) K = 512 keeps
3.8 ms of margin and K = 560 gives 40.0 and 39.6 pairs/s.

Busy cycles per command in `make unit-sdram` at 30a99ff:

```
busy cycles, capture left: 103826 in 5067 commands, 20.49 per command, budget 21.00
busy cycles, capture right: 84306 in 5066 commands, 16.64 per command, budget 21.00
busy cycles, replay: 151178 in 7928 commands, 19.07 per command, budget 20.00
busy cycles, host: 19893 in 679 commands, 29.30 per command, budget 30.51
patches 297, 332.7 busy cycles per patch, budget 343.4
longest capture wait 242 292 cycles, 292 in the patch chain, limit 398, 0 over
17 passed, 0 failed
```

Patches at one x0 modulo 64 outside the chain, in throwaway copies of the testbench before the
right-sensor offset and the replay figure of 20 (RTL of 12a5409):

| x0 modulo 64 | Words per line | Busy cycles per patch | Budget without the short-line allowance |
|---|---|---|---|
| 32 | 8 | 284.5 | 292 |
| 36 | 7 + 1 | 390.5 | 319 |
| 40 | 6 + 2 | 369.5 | 317 |
| 44 | 5 + 3 | 290.6 | 302 |

That puts a one-word line at about 2.3 cycles over its words and a two-word
line at about 1.7.

## Checks seen to fail

- Busy per visit, with the budget's earlier figures (18, 17, no short-line
  allowance): fails for capture left (103,826 cycles against 91,206), replay
  (151,178 against 134,776) and patch (98,825 against 95,642).
- Patch visit start, with the arbiter and engine of the merge commit c6eb89e:
  fails six times in the chain.
- Capture wait, with a copy of the arbiter that grants patch visit starts
  ahead of capture: fails three times, 485 cycles at most. It does not fail
  on the arbiter of c6eb89e, for the reason given above.

## What ran

On the branch after the merge of the credit branch (c6eb89e), before any
change: `make unit-sdram` 14 passed and `make unit-capture` 50 passed. After
the changes: `make lint` clean, `make unit-sdram` 17 passed, 0 failed,
`make unit-capture` 50 passed, `make ooc-sdram` 195.0 MHz against 177 MHz
(worst path the EBR clock-to-out of a patch buffer into its landing flop,
5.13 ns). `make top-short` gave 946 passed, 6 failed, in two cases:

```
modes-offset: FAIL 13 admission intervals of 18013 to 20067 cycles against a start interval of 18000 (+100)
modes-offset: FAIL record 0 (trigger 2): frame starts and sync period known (and records 1 to 3)
modes-ring:   FAIL formatter stalled in a descriptor readout for 0 cycles while the ring was full
```

The modes-offset failure belongs to pair formation and is not caused by this
change. The modes-ring case fails the same way on the merge commit c6eb89e,
before any change of this branch, and on main at 866c45d, so it is not caused
by this change either.

## Not checked

The full-length Verilator run at K = 560 with the host at its cap, both
sensors at 60 frames/s and 40 consecutive pairs has not been run, so the
admission rate and descriptor phase above are worked figures only. The
top-level left-only case with 16 keypoints in one tile row was not written.
The short-line cost is measured, not derived, and a patch engine that offers
a line every cycle would remove most of it. The schedule figures assume the
worst 1 ms capture rate and full-rate replay for the whole phase.
