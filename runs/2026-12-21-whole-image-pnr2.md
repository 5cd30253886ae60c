# Second place and route of the whole image

Commit ae0a3dc, exported clean with `git archive`: the memory-side units,
the host bridge and the SDRAM pin timing retimed or fixed since the first
run, and the top-level test passing on short frames and on three
consecutive 1280×800 pairs. The core boundary registers and the sampler's
list register came after this commit and are not in it. `make synth`
(364 s), then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf
constraints/lapwing.lpf --placer static --timing-allow-fail` on seeds 1 and
2 side by side, and `ecppack` of each routed configuration.

## Figures

| Item | First run, seed 2 (tree of 7b916ce) | This run, seed 2 | This run, seed 1 |
|---|---|---|---|
| run time, place and route | 1,188 s | 1,904 s | 2,713 s |
| `clk_core` (50 MHz) | 56.10 MHz | 53.34 MHz, met | 61.37 MHz, met |
| `clk_mem` (133.33 MHz) | 90.74 MHz | 95.19 MHz, missed | 100.37 MHz, missed |
| `clk_mem_rd` (133.33 MHz) | 144.76 MHz | 169.81 MHz | 158.28 MHz |
| `clk_usb` (60 MHz) | 87.62 MHz | 96.35 MHz | 100.47 MHz |
| pixel clocks, left / right (74.25 MHz) | 117.50 / 104.67 MHz | 155.38 / 150.22 MHz | 153.30 / 154.73 MHz |
| bitstream | not packed | packs (2,222,111 bytes) | packs |

Fill: 38,235 of 83,640 LUT4 sites (45.7%), 27,779 flip-flops, 127 of 208
DP16KD, 81 of 156 MULT18X18D, 113 I/O. Synthesis: 26,769 LUT4, 4,177 CCU2C,
113 TRELLIS_DPR16X4, 27,857 FF.

## Per unit

`make utilization` on the same tree (hierarchy kept, 308 s). LUT4 and CCU2C
are counted apart; the requirements' LUT estimate is in LUTs.

| Unit | LUT4 | CCU2C | FF | EBR | MULT | Estimate (LUTs/RAMs/mults) |
|---|---|---|---|---|---|---|
| capture and bridge, each | 618 / 623 | 81 | 726 | 1 | 0 | 1,200 / 2 / 0 |
| SDRAM controller, arbiter, engines | 1,614 | 201 | 1,624 | 6 | 0 | 2,500 / 6 / 0 |
| score pipeline, each | 1,098 | 286 | 1,190 | 11 | 6 | 4,500 / 16 / 8 |
| top-k, each | 2,134 / 2,131 | 409 | 1,823 | 4 | 0 | 2,500 / 4 / 0 |
| descriptor sampler, each | 648 / 649 | 247 | 598 | 1 | 2 | 3,000 / 4 / 4 |
| store and similarity array | 5,624 | 892 | 6,565 | 67 | 64 | 15,800 / 72 / 64 |
| host bridge | 3,392 | 588 | 3,206 | 4 | 0 | 2,500 / 4 / 0 |
| trace capture | 1,028 | 42 | 1,031 | 12 | 0 | 3,000 / 12 / 0 |
| scheduler | 3,673 | 226 | 3,585 | 0 | 0 | |
| register block | 678 | 188 | 453 | 0 | 0 | |
| result formatter | 969 | 26 | 638 | 0 | 0 | |
| core and memory crossings | 1,772 | 266 | 1,831 | 4 | 0 | |
| slot table | 252 | 0 | 28 | 0 | 0 | |
| total | 28,528 | 4,536 | 28,515 | 127 | 81 | 46,200 / 146 / 88 |

## Worst paths

Seed 1 has the same two chains as seed 2: `clk_mem` 9.96 ns (7.41 ns
routing) from the right capture writer's line-end flag into the left
writer's slot choice through the shared event FIFO, and `clk_core`
16.29 ns (13.02 ns routing) from the patch FIFO's flush state into the
scheduler's grant. On seed 2:

- `clk_mem`, 10.51 ns (2.73 ns logic, 7.77 ns routing): the left capture
  writer's slot choice (`u_writer.choice_slot`) through the write side of the
  frame-event FIFO in the memory crossing (`u_event_fifo`) and back into the
  writer's enables. Each unit alone meets 177 MHz; the chain runs between
  two units, and routing across the die makes up three quarters of it.
- `clk_core`, 18.75 ns (3.45 ns logic, 15.29 ns routing): the patch FIFO's
  flush state in the memory crossing into the scheduler's grant decision.
  The core boundary registers that followed this commit break this kind of
  chain; they were not in this run.
- `clk_mem_rd`, 5.89 ns: the read-capture reset net to the LSR of the DQ
  capture registers in the I/O cells.

The placement picture of this run was replaced by that of the release run
(now `2026-12-23-reset-mends-seed3.png`), so that one picture is kept.

## What follows

`clk_mem` needs the handshakes between the capture writers, the memory
crossing and the arbiter registered as the core's were, and a floorplan that
keeps the memory side next to the SDRAM pads on banks 2 and 3. No hold
figures were read, and no false path was set (nextpnr ignores them).
