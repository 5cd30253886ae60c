# Capture writer slot choice off the clk_mem path

Seed 1 of the final release missed `clk_mem` by 0.30 MHz (133.05 MHz against
133.33 MHz, release record of commit a757204). Its worst path ran from the
right capture writer's `newest_slot` flop through `lws_slot_choice` and eight
LUT levels into the clock enable and data of the writer's state and slot
registers. The same flop started the worst path of the earlier release, so
the path had no margin of its own.

## Change

The choice is now made in two steps (commits cdadcb6 and d8e56ce).
`lws_slot_choice` ranks the three slots every cycle from `complete`,
`newest_slot` and `previous_slot` without the lock bits, and registers for
each slot the set of slots ahead of it. In the cycle of the choice it picks
the first slot of that order that `slot_locked` does not show. Each
slot's pick is a function of five signals, two LUT4 levels from
`slot_locked`, so a lock that the slot table's early
view shows in the cycle of the choice is still seen. The order is a cycle
old. The writer changes its slot state only outside `Idle`, so it now starts
a frame only in an `Idle` cycle that follows another one. A first word that
is already waiting when the writer enters `Idle` (after `Drain`, after a
back-off, or when a frame completes with the next one queued) therefore
leaves one cycle later. Frame-slot handoff and the capture unit document
say so. A simulation check in `lws_slot_choice` compares the registered order
with the order of the current slot state whenever the writer could use it.

A first version (commit cdadcb6) predicted the slot state after a commit
instead of waiting. Its order check stopped the simulation of the backoff
copy of `make unit-capture-backoff-mutant`, which changes the slot state on
its way into `Idle`, and the target needs a clean result line. The
older-lost copy changes the committed state, so it would have stopped as
well (not run, the target ends at its first miss). The prediction was
dropped for the wait.

## Results

Whole image, `make synth` and `make pnr TOP_SEED=1` and `TOP_SEED=2` side by
side on commit d8e56ce. Before is the release of commit a757204 (same RTL
apart from the writer and the slot choice).

| Clock (target) | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after |
|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 133.05, FAIL | 145.20 | 142.07 | 155.09 |
| `clk_core` (50 MHz) | 75.72 | 75.59 | 74.94 | 74.31 |
| `clk_usb` (60 MHz) | 98.08 | 96.13 | 97.54 | 101.51 |
| `clk_pix_l` (74.25 MHz) | 103.06 | 111.79 | 108.97 | 106.08 |
| `clk_pix_r` (74.25 MHz) | 122.32 | 108.87 | 105.62 | 103.12 |

Both seeds place 39,051 logic cells and 28,601 flip-flops, and neither log
reports a hold violation. The worst `clk_mem` path of both seeds now starts
at the SDRAM controller's port select and runs through the writer's burst
pop into the capture FIFO's prefetch registers:

```
Info: Max frequency for clock                  '$glbnet$clk_mem': 145.20 MHz (PASS at 133.35 MHz)
Info:   clk-to-q  0.40  0.40 Source sdram.controller.read_issued_port_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.89 Source capture[0].front_end.u_fifo.ram_read_..._TRELLIS_FF_DI.DI
Info: 1.84 ns logic, 5.05 ns routing
```

Out of context, seed 1 unless named:

| Run | Before (commit 6f3973b) | After (commit d8e56ce) |
|---|---|---|
| writer alone at 177 MHz (`syn/ooc.sh OUT lws_capture_writer 177 1 rtl/shell/lws_slot_choice.sv rtl/shell/lws_capture_writer.sv`) | 212.99 MHz, 347 LUT4, 244 FF | 229.67 MHz, 348 LUT4, 253 FF |
| `make ooc-capture`, `clk_mem` | 191.31 MHz | 182.42 MHz |
| the same netlists, seeds 2, 3, 4 | 188.75, 191.46, 189.21 MHz | 190.80, 189.57, 187.13 MHz |

The writer's worst path was `newest_slot` through the choice into its
registers (4.70 ns), and is now the state register into the registered
order (4.35 ns). Seven of the eight `lws_capture` runs end at the EBR
clock-to-out into the landing flop. The eighth, seed 1 after the change,
ends in the FIFO pop path with 4.19 ns of its 5.48 ns in routing.

Simulation on the RTL of commit d8e56ce:

| Command | Result |
|---|---|
| `make lint` | clean |
| `make unit-capture-backoff` | 253 passed, 0 failed, every offset reached, 6+6 back-offs at offset 0 for both locked targets |
| `make unit-capture-backoff-mutant` | 5 copies caught (backoff, ignores-lock, tags-overwritten 241 passed, 12 failed; choice-order, older-lost 0 passed, 253 failed) |
| `make unit-capture` | 50 passed, 0 failed |
| `make unit-slot-table` | 23 passed, 0 failed (writer models, unchanged by this) |
| `make slot-table-mutant-early-view` | caught, 1 passed, 22 failed |
| `make top-short TOP_JOBS=2` | `top-short: 1671 passed, 0 failed`, about 24 min on the shared machine |

## Checks seen to fail

Scratch copies built with the back-off testbench:

| Copy | Result |
|---|---|
| the choice applies `slot_locked` of the cycle before | 217 passed, 36 failed: `frame slot` and `locked slot writing` at offset 1, where the view lands in the cycle of the choice |
| a frame may start in the first `Idle` cycle (`choice_current` held high) | stops at the first commit: `slot choice order of slot 0 is out of date` |
| the choice ignores locks of slots ahead in the order | stops: `registered writing slot disagrees with the state` |

## Not run or not checked

Seeds 3 and 4, `release-timing`, `release-crossings` and the other release
parts were not run on the new netlist, nor `top-full`, `top-resets` or
`make ci` as a whole. nextpnr prints only the worst path of each clock, so
the routed delay of the slot choice itself is not known. The one-cycle wait
is reached by the back-off sweeps at offset 0, where the first word waits in
the FIFO through the back-off, but no testbench measures the extra cycle.
The slot table testbench uses writer models, which choose in any cycle.
