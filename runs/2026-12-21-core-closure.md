# Core closure: registered top-k list output

`make ooc-core` (one synthesis of `lw_core` with the FPGA cells, nextpnr
`--out-of-context --placer static` at 67 MHz per seed) on three trees of this
branch. Before these runs `lw_core` reached 69.70, 64.22 and 69.20 MHz on
seeds 1 to 3 (the README's figures), and seed 2 missed the out-of-context
margin.

## Cause

Every seed failed or came closest to failing on one path: the top-k list RAM
(4.1 ns EBR clock-to-out, no output register) through the lane multiplexer
and the entry decode into the result formatter's `key_x`/`key_y` registers.

```
seed2: clk 64.22 MHz against 67.00 MHz, MISSED
  clk worst path 15.57 ns (6.24 logic, 9.33 routing, 11 cells): camera[0].topk > camera[1].topk > formatter
    from camera[0].topk.lists.g_no_collision.memory.0.2
    to   formatter.key_y_TRELLIS_FF_Q_6
```

## Fix

Top-k now registers the decoded entry (`list_x`, `list_y`, `list_key`), so
a list read returns two cycles after `list_read_en` for both readers
(commit 5414fac). The sampler subtracts the patch margin straight from the
top-k register in `FetchOrigin`, so its own entry register is gone and its
fetch takes as many cycles as before. The formatter waits one cycle in a new
`KeyWait` state. The top-k and sampler unit testbenches were adapted to the
two-cycle read (commit 930979d).

With the list path inside top-k, its worst path became the list RAM through
the lane multiplexer and the entry decode into the new output register, 12
cells (two for the lane multiplexer, nine for the decode):

```
seed1: clk 70.75 MHz against 67.00 MHz, met
  clk worst path 14.13 ns (6.26 logic, 7.88 routing, 12 cells): camera[0].topk
    from camera[0].topk.lists.g_no_collision.memory.0.1
    to   camera[0].topk.list_y_TRELLIS_FF_Q_9
```

The decode was a loop of 125 compares, which synthesis left as a priority
chain inside `lw_core`. It is now a constant table indexed by the code
(commit b1f02bb). Top-k alone then maps its list output path in 4 LUT levels
instead of 7 by a rough arrival count on the synthesized netlist, and 106
fewer LUT4.

## Runs

| Run | Tree | LUT4 / FF (synthesis) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| before | README figures | 18,543 / 19,150 | 69.70 MHz | 64.22 MHz, missed | 69.20 MHz |
| 1 | 5414fac, registered list output | 18,549 / 19,185 | stopped in routing | 73.81 MHz | stopped in routing |
| 2 | 4f6c863, also slot status bits and frame timer | 18,515 / 19,195 | 70.75 MHz | 75.82 MHz | stopped in routing |
| 3 | b1f02bb, decode table | 18,356 / 19,195 | stopped in routing | 76.01 MHz | 70.76 MHz |

EBR 99 and MULT18X18D 81 in every run, 3,085 CCU2C.

Worst paths (ns, logic + routing, cells):

| Run, seed | Path | Delay |
|---|---|---|
| before, 2 | top-k list RAM to formatter `key_y` | 15.57 (6.24 + 9.33, 11) |
| 1, 2 | scheduler `desc_done` through the sampler and matcher gate enables to the row reducer RAM read enable | 13.55 (2.02 + 11.53, 9) |
| 2, 1 | top-k list RAM to its own `list_y` register | 14.13 (6.26 + 7.88, 12) |
| 2, 2 | the same | 13.19 (6.26 + 6.93, 12) |
| 3, 2 | formatter `index` through `readout_active`, the matcher's gate enable and the store's `read_req_ready` to the store's readout beat register | 13.16 (2.38 + 10.78, 11) |
| 3, 3 | the same from formatter `key_count` | 14.13 (2.38 + 11.76, 11) |

```
seed3: clk 70.76 MHz against 67.00 MHz, met
  clk worst path 14.13 ns (2.38 logic, 11.76 routing, 11 cells): formatter > scheduler > matcher > lw_core > matcher
    from formatter.key_count[1]_TRELLIS_FF_Q_1
    to   matcher.store.beat_move_LUT4_D_Z_TRELLIS_FF_DI
```

With the decode table the list path sets neither seed 2 nor seed 3. The
next path is a handshake chain through the matcher's clock-gate enable,
almost all routing. It meets 67 MHz and was not changed, because registering a gate
enable moves every handshake with the gated unit by a cycle.

## Checks

`make lint` clean. `make unit-topk-asic unit-topk-fpga` 68 and 68 passed
(both cell mappings, K = 512 and 560) after each top-k change, `make
unit-desc` 48 passed, `make unit-registers` 273 passed. `make top-short`
passed 85 of 85 on the trees of runs 1 (with the slot status bits), 2 and 3.
The adapted top-k testbench run against the one-cycle top-k of commit
953a9b7 gave 4 passed, 30 failed, and the adapted sampler testbench against
the sampler of that commit failed four tests and then crashed, so both
see a wrong read latency.

## Frame timer and `make top-short`

The testbench's configure step writes `FRAME_PERIOD` = 0 and then the case's
period, but a running timer used to take a zero period only at its next
reload, so each case first ran 16.7 ms at the reset period. A zero period now
stops the timer at once, and the restart that follows triggers in the next
cycle (commit ef6b8f1). `make top-short`, 85 of 85 before and after:

| Case | Simulated before | After | Wall time before | After |
|---|---|---|---|---|
| short | 24 ms | 9 ms | 339 s | 141 s |
| tiny | 19 ms | 2 ms | 226 s | 38 s |
| reset-mem-usb | 23 ms | 6 ms | 326 s | 117 s |
| whole target, with the testbench build | | | 7 min 10 s | 4 min 19 s |

`make unit-sched` gave 25 of 25 in its first half, and its second half (the
two ±50 ppm timestamp tests) ran out of its 90 s wall-clock time-out with the
machine at a load average of 27. Run alone with a longer time-out it passed
2 of 2 in 102 s, as does the unchanged frame timer (61 s of CPU time each).

## Not checked

The machine's load average was 22 to 29 during these runs, and routing was
slow. To free cores for the next tree, seeds 1 and 3 of run 1 were stopped
after 65 and 49 minutes with 482 and 1,012 wires still overused, and seed 3
of run 2 after 37 minutes with 1,841. Seed 1 of run 3 was stopped after 75
minutes, with 161 wires overused after 206,000 router iterations (108 at
its lowest), so 67 MHz on all three seeds of one tree is not shown. Seeds 1
and 2 of run 2 and seeds 2 and 3 of run 3 met it.

No unit test covers the new frame-timer rules (the stop at once, and the
restart held while the triggers are high); only the top-level cases ran
them. Top-k, the sampler and the formatter were not placed and routed alone
after the change. `make synth` of the whole image ran on the RTL of commit
ef6b8f1 (before the decode table), and its netlist has the net names that
the new crossing row matches. `make pack`, `make pins-top`, a whole-image
place and route and the routed crossing check were not run.

# Core closure: registered matcher gate enable, seed 1 routing

`make ooc-core` on commit b1f02bb met 67 MHz on seeds 2 and 3 (76.01 and
70.76 MHz) but seed 1 never finished routing. This section covers the
handshake chains through the matcher's clock-gate enable and the routing of
seed 1.

## Cause: chains through the gate enable

The worst path of seeds 2 and 3 of b1f02bb ran from the formatter's keypoint
index or count through the count compare, `readout_active`, the matcher's
gate enable and its clock-enable net (2.5 and 3.1 ns alone) into the store's
readout beat register. The sampler write term of the enable passed through
the sampler's own gate enable, so a chain from the scheduler through both
gates also reached the matcher. Each such chain ended in the clock enable of
several thousand flops.

## Cause: seed 1 routing

Seed 1 of b1f02bb was routed with router1, the default. Its log shows the
rip-up router slowing down on a few hundred arcs rather than a machine that
was short of time:

| Router iteration | Arcs left | Seconds per 1,000 iterations |
|---|---|---|
| 50,000 | 85,655 | 2.5 |
| 150,000 | 20,058 | 2.6 |
| 190,000 | 1,758 | 21 |
| 200,000 | 513 | 187 |
| 205,000 | 212 | 293 |
| 206,000 | 161 | 59 |

The counts that the section above gives as overused wires are this column,
router1's arcs still to route.

We placed seed 1 again from the same netlist (the same placement checksum,
0xf8f18f32) and routed that placement with router1 on a machine at a load
of about 12 instead of 22 to 29. It followed the same course (1,338 arcs left
at 190,000 iterations, 37 s per 1,000 and rising) and was stopped. Routed
with router2 and its congestion maps, the same placement showed where the
overuse was. Rows 44 to 48, 5% of the device, held 22% of the overuse in
the first iteration (35,643 overused wires in all) and half of what was left
from the tenth iteration on. Row 46 is an EBR row with 52 sites, and seed 1
had filled it with 52 of the 99 EBRs, the descriptor store's banks. In the
third iteration the nets with the most overused wires were the matcher's
clock enable (`array_clock_en`, 230), the select bits of the store's readout
bank select (`service_bank_data`, up to 192) and the array's tag registers.
router2
shared the row out in 52 iterations (496 s), but its route of
`array_clock_en` took 7.42 ns and the old chain through both gates failed:

```
Info: Max frequency for clock 'clk': 51.55 MHz (FAIL at 67.00 MHz)
Info:    routing  1.90  8.26 Net array_enable (80,49) -> (45,47)
Info:    routing  7.42  15.86 Net array_clock_en (45,47) -> (98,61)
```

## Fix

The matcher's gate enable is now a register, loaded with the next cycle's
enable (commit cb0cd1e). Only `pair_start`, a scheduler flop, joins it after
the register, so every matcher clock enable is one LUT from flops. Activity
in a cycle already holds the gate open in the next through the linger count.
The terms that can rise while the matcher is idle come from next-state
logic: the formatter's `readout_next` and each sampler's
`desc_write_pending` (a byte in the stage before its write register while
the sampler steps). The formatter's `read_req_valid` and `readout_active`
are flops loaded from the walk's next state. The enable has the same value
in every cycle as before, so no handshake moved and both cell mappings behave
as before. Simulation checks in `lw_core` and the formatter compare the
registered signals with the expressions they replace in every cycle. An
earlier step (commit 7b18817) only shortened the enable to an OR of flops.

With the new netlist, router1 stalled on seed 1 again (709 arcs left at
176,000 iterations, 85 s per 1,000), so the gate chains were not the reason.
Each seed of `make ooc-core` is now stopped after `CORE_OOC_TIMEOUT`
(5,400 s), so a router that does not converge fails the target instead of
holding it (commit fa1724d).

We first switched the target to router2 (commit 75514c1). It routed every
seed but with longer routes, and seed 1 missed (see Runs). We then cut the
demand in the EBR row instead (commit 2aa5638). The store's broadcast and
readout bank selects took their low bank bits from one register each, whose
bits reached the first-stage multiplexers of all 64 banks. Each group of
eight banks now has its own copy of those bits, loaded in the same cycle
from the same source, so the selects return the same byte in the same cycle.
With that, router1 converges on seeds 1 to 3, and the target routes with
router1 again (commit 4c9963c).

## Runs

Each row is one synthesis with three seeds placed with `--placer static`
side by side. cb0cd1e has 18,360 LUT4 and 19,198 FF, 2aa5638 18,394 and
19,240, both with 99 EBR, 81 MULT18X18D and 3,085 CCU2C. On cb0cd1e both
routers start from the same placements.

| Tree, router | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| cb0cd1e, router1 | stopped, 709 arcs left at 176,000 iterations | stopped, 1,200 arcs left at 184,000 iterations | 83.52 MHz |
| cb0cd1e, router2 | 66.30 MHz, missed | 68.60 MHz | 70.50 MHz |
| 2aa5638, router1, `make ooc-core` | 75.09 MHz | 75.42 MHz | 72.26 MHz |

The two router1 seeds of cb0cd1e were stopped by hand, seed 1 after its
batch time had grown from 2 s to 85 s per 1,000 iterations and seed 2, at
36 s per 1,000, to free cores for the router2 runs. router2 took 279, 262
and 245 s. In `make ooc-core` on 2aa5638 (tree d462239) router1 took 461,
687 and 376 s, and an earlier run of the same commands on the same netlist
gave the same figures. Seeds 2 and 3
still slowed down over their last thousand arcs (26 and 19 s per 1,000 at
the end).

The matcher's gate chain has gone from every worst path. On 2aa5638 seeds 1
and 2 end inside top-k, and seed 3 in top-k's list RAM address from the
formatter's list request:

```
seed1: clk 75.09 MHz against 67.00 MHz, met
  clk worst path 13.32 ns (6.24 logic, 7.07 routing, 11 cells): camera[0].topk
    from camera[0].topk.lists.g_no_collision.memory.0.3
    to   camera[0].topk.scan_read_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_Z_1_C_TRELLIS_FF_Q
seed2: clk 75.42 MHz against 67.00 MHz, met
  clk worst path 13.26 ns (6.24 logic, 7.02 routing, 11 cells): camera[0].topk
    from camera[0].topk.lists.g_no_collision.memory.0.2
    to   camera[0].topk.best_key_TRELLIS_FF_Q_6
seed3: clk 72.26 MHz against 67.00 MHz, met
  clk worst path 13.84 ns (2.91 logic, 10.93 routing, 13 cells): formatter > camera[1].topk > camera[0].topk
    from formatter.key_count[1]_TRELLIS_FF_Q_2
    to   camera[0].topk.lists.g_no_collision.memory.0.3
```

With router2 on cb0cd1e every seed ended in the scheduler's frame-event
take. The score pipelines' `busy` and top-k's `start_ready` form
`units_ready`, which enters `do_select`, then `frame_event_ready`,
`event_take` and `event_complete`, and ends in the clock enable of
`newest_sync_period` (seeds 1 and 3) or in a `present` flop (seed 2).
Almost all of it is routing:

```
seed1: clk 66.30 MHz against 67.00 MHz, MISSED
  clk worst path 15.08 ns (2.38 logic, 12.71 routing, 11 cells): camera[1].topk > scheduler > lw_core > scheduler
    from camera[1].topk.cand_valid_LUT4_Z_C_TRELLIS_FF_Q
    to   scheduler.newest_sync_period_TRELLIS_FF_Q_63
```

router1 on cb0cd1e seed 3 ended inside the row reducer (11.97 ns, row RAM to
`best_index`, 83.52 MHz).

## Checks

`make lint` clean after each RTL change. `make unit-desc` 48 passed after
the sampler port was added (the sampler's behaviour is unchanged). `make
top-short` on the tree of commit cb0cd1e with main merged: 1,528 passed and
6 failed. The six are the start-offset case (5) and the small-ring case (1),
which fail the same checks on main. On commit 7b18817 before the merge, 942
passed and 8 failed, the two more being the pixel first-cycle captures of the
reset-chain case, which main has since fixed. On commit 2aa5638, `make
unit-array` passed 30 of 30 and `make top-short` gave the same 1,528 passed
and 6 failed. `make ooc-core CORE_OOC_TIMEOUT=30 CORE_OOC_SEEDS=1` into a
scratch folder stopped nextpnr, reported "no usable report" and failed (0
passed, 1 failed), so a seed that runs out of time fails the target. No simulation check of either new comparison fired in any
case.

Both checks were seen to fail in a scratch copy with the tiny case. Without
the linger term in `array_open` the `lw_core` check stopped the run
("registered matcher gate enable differs from its activity terms"), and with
the formatter's next request computed from `index` instead of `index + 1`
the formatter's check stopped it. Both runs ended 0 passed, 2 failed.
Removing `readout_next` from `array_open` went unseen in the tiny case (30
passed) because every readout there starts while the gate is already open.

## Not checked

A counter in a scratch copy showed that in the tiny, short and
memory-and-USB reset cases the formatter's `readout_next` is never the only
reason for the gate to open (0 cycles), while the samplers' write term is
(68, 515 and 554 cycles). The readout term is therefore exact by
construction (`readout_active` is its register, which the formatter's check
compares with the walk state) and not by a run. `make unit-sched` and `make
ci` were not run, and no unit testbench covers the formatter. The
whole-image place and route was not run. The select copies were not tried
on the placement of seed 1 of cb0cd1e, so they are shown to help only in
that router1 converges on the three new placements. The EBR row is still
busy, as the slowdown at the end of seeds 2 and 3 shows. `lw_bank_select`
is no longer instantiated.
