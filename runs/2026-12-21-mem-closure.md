# Closing clk_mem in the whole image

Each run below was made from a `git archive` of the named commit:
`make synth`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf
constraints/lapwing.lpf --placer static` with the seed given, side by side.
The reference run used no floorplan; every later run added `--pre-place
constraints/floorplan.py`. `--timing-allow-fail` was set where the table
says so. Routed paths were read from the last critical-path report of each
log. The next worst `clk_mem` endpoints were estimated outside the flow,
by adding the routed net delays of the design to the cell delays of
nextpnr's own critical paths; the estimate's worst path agreed with
nextpnr's to 0.01 ns.

## Runs

| Run | Commit | Change | Seeds | Flags |
|---|---|---|---|---|
| reference | 953a9b7 | none (main as handed over, core boundaries registered) | 1 | allow-fail |
| 1 | d8df2fa | slot table and frame events start at registers; floorplan | 1, 2 | allow-fail |
| 2 | e5244d5 | writer grant and FIFO write ready one LUT from the flops | 1 (no flag), 2, 3 | see table |
| 3 | 20a4780 | replay tag queue one-hot; slot table registers the claimed slots and the held flag | 1 (no flag), 2, 3 | see table |
| 4 | 8b5c445 | run 3's two RTL changes taken back, RTL equal to e5244d5 | 1 (no flag) | none |

## Reference

The worst `clk_mem` path (seed 1, 10.86 ns, 2.73 ns logic and 8.13 ns
routing, 13 LUTs) starts at the slot request at the head of the request FIFO
in the memory crossing and runs through the slot table's trigger compare,
the writers' slot view and the lock decision. Its cells sit at x = 45 to 54,
y = 15 to 18, in the upper middle of the die, more than 70 columns from the
SDRAM pins. This run wrote no routed design, so no other placement was read.
It is the chain of the second whole-image run with the core boundaries
added.

```
Warning: Max frequency for clock                  '$glbnet$clk_mem': 92.06 MHz (FAIL at 133.35 MHz)
Info: 2.73 ns logic, 8.13 ns routing
```

## Run 1

Fixes: the writer's filling slot became a flop loaded from the next state;
the slot table forms its complete view from writer flops and compares the
request tags a cycle before it may take the request; each writer's frame
event lands in a register of its own in the memory crossing, whose ready is
a flop; the floorplan keeps the `clk_mem` logic in the right third of the
die.

All memory-side cells landed in the region. The placer also pulled both
pixel halves of the capture units (100 cells each) next to their FIFO RAMs,
so the distance from the sensor pins is carried by the registered sensor
inputs at 74.25 MHz. The worst `clk_mem` path of both seeds then ran from
the patch engine's command register (seed 1) or the arbiter's
patch-admission flops (seed 2) through the grant into the capture writer:
11 LUTs, because the grant entered the writer's whole next-state decision
and, from there, the new registered writing slot. Before the run,
`make unit-capture` passed 50 and 41 checks and `make top-short` 85 checks
on this RTL.

```
Info: 2.38 ns logic, 6.11 ns routing     (seed 1, 8.48 ns)
Info: 2.38 ns logic, 5.44 ns routing     (seed 2, 7.81 ns)
```

Next worst on seed 1: the replay engine's command choice into its tag queue
(7.10 ns), the patch engine into the patch request FIFO's read side
(6.92 ns), a writer's commit into the slot table's lock decision (6.91 ns),
and the controller's write pull through the writer into the capture FIFO
(6.77 ns). On seed 2 the replay crossing's flush level through its
`write_ready` into the replay engine's read FIFO was second (7.24 ns).

## Run 2

Fixes: the grant only picks between Data and the case's next state in the
writer, the writing slot follows the transitions, and the writer's
outstanding count forms both outcomes of the grant ahead; the asynchronous
FIFO's `write_ready` is a flop. On this RTL `make unit-capture` passed 50
and 41 checks, `make unit-host` 204, `make unit-sdram` 13 and `make
top-short` 85.

All three seeds met every clock, seed 1 without `--timing-allow-fail` (exit
status 0). The floorplan constrained 10,351 cells. The worst `clk_mem` paths
left are inside the memory side, with 0.6 to 0.8 ns of slack:

```
Info: Max frequency for clock                  '$glbnet$clk_mem': 145.79 MHz (PASS at 133.35 MHz)
Info: 1.65 ns logic, 5.20 ns routing     (seed 1, replay command choice into the tag queue)
Info: 2.02 ns logic, 4.74 ns routing     (seed 3, slot table lock bit through the lock decision)
Info: 1.65 ns logic, 5.05 ns routing     (seed 2, controller flop through the writer's FIFO pop into a prefetch register)
```

The next worst on seed 1 were a writer's slot flops into the slot table's
lock decision (6.83 ns), a distributed-RAM read into the controller (6.72 ns)
and the request FIFO head into the slot table (6.70 ns). The replay tag
queue and the slot table's lock decision were shortened for run 3.

The crossing check (`scripts/check_crossings.py` with the committed table)
on seed 1 found 655 crossing paths, all listed, and every row within its
bound: the capture FIFOs' Gray pointers at 1.36 and 1.37 ns against 13.4
and 7.5 ns, every other synchronizer, handshake and reset path at most
2.16 ns, the distributed-RAM reads at 4.57 ns against 7.5 to 20 ns, and the
read-capture retiming at 1.24 ns against 4.4 ns. Its SDRAM output budget
failed: 21 DQ output and output-enable flops are 2.54 to 3.02 ns from their
pads against 2.5 ns (`29 passed, 1 failed`). Those flops belong to the SDRAM pad
registers, which the floorplan does not constrain.

## Run 3

Fixes aimed at the worst paths of run 2: the replay engine kept its tag
count one-hot, and the slot table registered the claimed slots and the
entry's held flag with the tag compare. Both passed their tests
(`make unit-sdram` 13 checks, `make top-short` 85 checks). The run failed:
seed 1, without the flag, ended with `ERROR: Max frequency for clock
'$glbnet$clk_mem': 131.35 MHz (FAIL at 133.35 MHz)`, exit status 1; seed 2
met 139.51 MHz and seed 3 missed at 126.33 MHz. The worst paths of seeds 1
and 3 end in the slot table's lock flops after 10 LUTs: on seed 1 from a
writer's complete and newest flops, on seed 3 from the table's own lock
flops, both through the complete view, the fit and repeat checks and the
grant.

```
Info: 2.19 ns logic, 5.42 ns routing     (seed 1, 7.61 ns)
Info: 2.19 ns logic, 5.72 ns routing     (seed 3, 7.92 ns)
```

On run 2 these paths were 6.75 ns (9 LUTs, seed 3) and 6.83 ns (seed 1).
The extra registers did not take a level off the lock decision, and the
logic that synthesis built around them was deeper. Both changes were taken
back (commit 8b5c445), which makes the RTL that of
commit e5244d5 again.

## Run 4

Commit 8b5c445 has the RTL of e5244d5 and a floorplan script that only
prints more. Its synthesized netlist was byte for byte the netlist of run 2
(`cmp` of the two `lapwing_top.json`), and nextpnr followed run 2's seed 1
step for step (the same wire length at every placer iteration in the log).
Seed 1 without `--timing-allow-fail`:

```
Info: Max frequency for clock               '$glbnet$clk_mem_rd': 216.26 MHz (PASS at 133.35 MHz)
Info: Max frequency for clock                  '$glbnet$clk_mem': 145.79 MHz (PASS at 133.35 MHz)
Info: Max frequency for clock                 '$glbnet$clk_core': 68.41 MHz (PASS at 50.00 MHz)
```

Every clock met its target, nextpnr exited with status 0 after 1,248 s, no
hold line was printed and the bitstream packs. This is the closure of
`clk_mem` on the committed seed. With seeds 2 and 3 of run 2, on the same
netlist, three of three seeds meet 133.33 MHz, with 0.64 to 0.79 ns of
slack on `clk_mem`.

## Figures

Fmax in MHz, the last (routed) figure of each log.

| Clock (target) | Ref. s1 | Run 1 s1 | Run 1 s2 | Run 2 s1 | Run 2 s2 | Run 2 s3 | Run 3 s1 | Run 3 s2 | Run 3 s3 | Run 4 s1 |
|---|---|---|---|---|---|---|---|---|---|---|
| `clk_mem` (133.33) | 92.06 | 117.90 | 128.02 | 145.79 | 149.12 | 148.13 | 131.35 | 139.51 | 126.33 | 145.79 |
| `clk_mem_rd` (133.33) | 138.95 | 201.29 | 194.25 | 216.26 | 183.65 | 200.48 | 200.72 | 160.93 | 185.12 | 216.26 |
| `clk_core` (50) | 68.78 | 68.29 | 66.58 | 68.41 | 65.02 | 68.21 | 67.94 | 64.83 | 65.88 | 68.41 |
| `clk_usb` (60) | 105.79 | 107.50 | 108.31 | 106.27 | 108.14 | 104.92 | 103.23 | 104.60 | 103.97 | 106.27 |
| `clk_pix_l` (74.25) | 143.10 | 122.34 | 121.43 | 119.93 | 125.09 | 123.27 | 121.64 | 102.39 | 125.63 | 119.93 |
| `clk_pix_r` (74.25) | 117.76 | 118.92 | 113.13 | 111.87 | 107.46 | 108.77 | 106.27 | 119.95 | 110.53 | 111.87 |
| `--timing-allow-fail` | yes | yes | yes | no | yes | yes | no | yes | yes | no |
| nextpnr exit status | 0 | 0 | 0 | 0 | 0 | 0 | 1 | 0 | 0 | 0 |
| place and route (s) | 2,345 | 1,602 | 1,978 | 1,953 | 2,594 | 2,086 | 1,765 | 1,435 | 1,557 | 1,248 |

| Item | Reference | Run 1 | Run 2 and run 4 | Run 3 |
|---|---|---|---|---|
| synthesis (s) | 308 | 403 | 431 and 334 | 397 |
| LUT4 / CCU2C / FF after synthesis | 27,026 / 4,177 / 28,122 | 26,980 / 4,178 / 28,197 | 26,978 / 4,177 / 28,198 | 27,035 / 4,177 / 28,211 |
| logic cells placed (of 83,640) | 38,492 (46.0%) | 38,448 (46.0%) | 38,444 (46.0%) | 38,501 (46.0%) |
| flip-flops placed | 28,044 | 28,119 | 28,120 | 28,133 |
| DP16KD, MULT18X18D, I/O | 127 of 208, 81 of 156, 113 | same | same | same |
| cells in the floorplan region | none | not printed | 10,351 (5,174 LUT, 5,161 FF, 16 EBR) | 10,401 |

The bitstream of every seed of runs 2, 3 and 4 packs with `ecppack`, the
failed seed 1 of run 3 included. Run 1 was not packed.

## Hold

nextpnr prints a line `N Hold/min time violations` only when its timing
analysis finds one, and gives no hold slack or hold histogram otherwise; the
slack histogram at the end of each log is for setup. No such line appears
in any log of these runs. That is the only hold figure read. Whether a clean
log means that every hold path was checked against a fast corner was not
established, and no separate hold analysis was made.

## Out of context

After the changes of run 2 (same RTL as run 4), `make ooc-capture` reaches
185.01 MHz on `clk_mem` (seed 1, from 186.3 MHz) and `make ooc-integ`
192.75 MHz (from 184.5 MHz), both against 177 MHz. `make ooc-host` missed:
164.96, 173.46 and 169.41 MHz on seeds 1 to 3 against 177 MHz, where the
reference tree gives 189.32 MHz on seed 1. The worst path (6.06 ns, 8 LUTs)
runs from the host memory side's register index through its ring-pointer
arithmetic into the result DMA's crossing FIFO. The asynchronous FIFO's
registered `write_ready` is the only change in the host bridge's sources,
so it is the likely cause, but the path was not traced to it. The whole
image meets `clk_mem` with the host bridge in it.

Correction, from a later rerun of the same commit: the flops' source lines
put both ends of these three paths in the result DMA, from the ring offsets
through the two 23-bit compares of `ring_empty` into the apply verdict
(`apply_ready`). The register-index and crossing-FIFO names above were read
from nets that synthesis names after their neighbours, and the registered
`write_ready` is on none of them (run record "Host bridge clk_mem margin out
of context").

## Not run

`make release` was not run. The crossing check was run only on seed 1 of
run 2, whose routed design run 4 repeats; its SDRAM output budget fails as
stated above. `make top-resets`, `make top-full`, the netlist smoke test,
coverage and the four-state run were not run on these trees.

## Slot-table lock decision in two stages

The release run on commit 2ee1fc4 missed `clk_mem` on seed 2 at 129.92 MHz.
Its worst path (about 7.7 ns, 0.40 ns clock-to-out) ran from a slot-table
flop through about 9 LUT levels of the lock decision into another
slot-table flop: the complete view of the named slot, the fit and repeat
checks, the reduction over both cameras, the held flag and the request kind,
and the enables of the lock, owner and admitted bits. Runs 1 and 2 above
had shown the same decision at 6.8 to 6.9 ns on other seeds. Run 3 had
registered the claimed slots and the held flag, which left the whole
compare and reduction in one cycle, so it took no level off.

The decision is now split at the per-camera terms. In the cycle in which the
table takes a request it compares each named slot and registers, per camera,
one fit bit (complete, unlocked, tags match, or camera not used) and one
repeat bit, with the request's kind, entry, cameras, slots and held flag. In
the next cycle the grant or refusal is formed from those registers alone, so
the response and the lock bits come one cycle later than before. Between
the compare and the new lock bits a writer could free the named frame (a
newer frame completes) or start on it. To close that window, `slot_locked`
towards the writers is now a flop of its own that shows the named slots as
locked from the cycle after the compare until the decision lands, except a
slot the writer was filling at the compare, whose lock is refused anyway.
The writers keep such a slot complete and will not choose it, with no change
on their side. A writer that chose the slot in the compare cycle itself
sees it locked one cycle later and chooses again, as it already did for a
lock granted in the cycle of its choice. Such a slot can only be the newest
frame with both other slots locked, which means both pair entries hold slots
and the lock is refused as a protocol error.

Out of context (`syn/ooc.sh` as `make ooc-integ` runs it, seeds 1 and 2,
177 MHz target), commit c17f442 before the change and commit d8eca75 after it:

| Seed | Fmax before (MHz) | Worst path before | Fmax after (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 192.75 | 5.19 ns, 6 LUTs | 258.40 | 3.87 ns, 5 LUTs |
| 2 | 183.96 | 5.44 ns, 6 LUTs | 249.81 | 4.00 ns, 5 LUTs |

The table grew from 37 to 60 flip-flops and has 246 LUT4 after placement
(252 before). The worst path after the change runs from the registered
entry through the release's owner compare into the writers' lock flops.

On commit d8eca75 `make lint` is clean, `make unit-capture` passes 50
checks with none failed (its testbench drives `slot_locked` itself and has
no slot table), and `make top-short` ends with 1,523 passed and 1 failed.
The failure is the admission-interval check of modes-offset (13 intervals
of 18,014 to 20,062 cycles against 18,000 + 100). The same check failed on
the patch-credit tree without this change (18,013 to 20,067 cycles). Every case passed its slot-ownership check (writers off
locked slots, reads only from locked slots, no violation) and its
protocol-error check.

The whole image on d8eca75 (`make pnr` with `--timing-allow-fail`, seeds 1
and 2) was stopped after placement, before routing, so no routed figure
exists and whether `clk_mem` now meets on seed 2 is open. The placer's
estimates were 124.36 MHz (seed 1) and 122.28 MHz (seed 2) for `clk_mem`.
These are pre-route figures and were not compared with the placer estimates
of the earlier runs, and no critical path of them was read. In the whole
image, the take itself still depends on the request FIFO head
(`req_valid`), and from it the pending lock reaches the writers' lock flops
through about four LUTs. `make top-resets` and `make top-full` were not run.

The existing cases do not reach the window that the early lock view closes.
A scratch copy of d8eca75 in which `slot_locked` followed the real lock bits
only (no early view) passed the four base cases of `make top-short` (short,
tiny, reset-mem-usb, reset-chain: 170 passed, 0 failed, no slot-ownership
violation). A case in which a newer frame completes in the cycle of a lock
compare, or a writer chooses a named slot in that cycle, is needed to show
that the view is required and works.
