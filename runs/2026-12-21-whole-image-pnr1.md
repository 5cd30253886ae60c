# First place and route of the whole image with the real core

The working tree of commit 7b916ce was copied with files not yet committed:
early versions of the frame scheduler and the memory-side slot table, and
changes in flight to the shell (SDRAM controller and arbiter, replay and
patch engines, capture writer, host memory side, memory crossings, the top
level). That tree never passed the top-level test, so the result is a timing
and fill figure only. Synthesis was `synth_ecp5 -nowidelut` of `lapwing_top`
(314 s); two seeds were placed and routed side by side with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static
--timing-allow-fail`, so a timing failure did not stop the run.

## Figures

| Item | Seed 1 | Seed 2 |
|---|---|---|
| run time, place and route | 1,766 s | 1,188 s |
| `clk_core` (50 MHz) | 59.23 MHz, met | 56.10 MHz, met |
| `clk_mem` (133.33 MHz) | 85.00 MHz, missed | 90.74 MHz, missed |
| `clk_mem_rd` (133.33 MHz) | 148.24 MHz | 144.76 MHz |
| `clk_usb` (60 MHz) | 89.74 MHz | 87.62 MHz |
| left and right pixel clocks (74.25 MHz) | 118.02 / 126.01 MHz | 117.50 / 104.67 MHz |

Fill (both seeds): 37,960 of 83,640 LUT4 sites (45%), 27,537 flip-flops,
127 of 208 DP16KD, 81 of 156 MULT18X18D, 113 of 365 I/O sites. Synthesis
counted 26,674 LUT4 and 4,119 CCU2C. The estimate of the requirements is
46,200 LUTs (55%), 146 block RAMs and 88 multipliers. Trace capture is in the
image.

The placer's estimate before routing was lower for the core (49.17 and
42.67 MHz); the routed figures above are the ones that count.

## Worst paths

- `clk_core`, seed 1, 16.9 ns: top-k list RAM output
  (`core.camera[0].topk.lists`, 4.1 ns clock-to-out) through the list lane
  multiplexer into the patch-request arithmetic of the core
  (`core.patch_req_y0`), about 14 LUT levels ending in a carry chain.
  Top-k's list outputs come straight from the RAM, and the merge of the two
  samplers' requests adds its own adders behind them.
- `clk_mem`, seed 1, 11.8 ns: the host bridge's memory side, from
  `push_data` through the ring register read multiplexer
  (`host.u_memory_side.ring_reg_read_data`), about 15 LUT levels.
- `clk_mem_rd`: the read-capture reset net `rst_mem_rd_n` routed from the
  synchronizer to the LSR of the DQ capture registers in the I/O cells.

Every cross-domain worst delay in the report is at most 2.5 ns between
clocked domains (for example `clk_mem` → `clk_core` 2.01 ns), well under the
source periods. Per-bit Gray-pointer delays were not read from this run.

## What followed

The memory side of the SDRAM path and the capture writer were retimed out of
context (see the memory-side record), the host bridge's memory side is being
retimed, and the core's request path and the scheduler's handshakes are
being registered. The placement picture of this run was replaced by the one
of the second run.

## Not checked

Hold was not read and no bitstream was packed from this run.
