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
