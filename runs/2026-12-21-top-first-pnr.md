# First whole-image place and route of lapwing_top

The first run of `make synth pack pnr` placed and routed the shell with a
placeholder in place of `lw_core` (`lws_stub_core`, used while the frame
scheduler was missing) and a placeholder slot table that refuses every lock
(`lws_stub_slot_table`). It was run with `TOP_PNR_FLAGS=--timing-allow-fail`
and seed 1, so the figures describe the shell alone and are no sign-off.

## What failed and what we changed

Packing first stopped with `IOLOGIC 'sdram_data.buffers[9].buffer$IOL' has
conflicting clocks 'clk_mem' and 'clk_mem_rd'`. An ECP5 I/O cell has one clock
for its input, output and tristate registers, so the DQ capture register on
`clk_mem_rd` and the DQ output register on `clk_mem` cannot share a cell. We
kept the capture register in the I/O cell, because the read-capture phase in
the clock and reset plan is budgeted for it, and moved the DQ output and
enable registers into fabric flops next to the pads (`lws_io_bidir`). The
write path then has half a period more routing in front of the pad, and the
interface budget must count it.

Routing then completed with one clock below target:

```
Warning: Max frequency for clock '$glbnet$clk_mem': 109.11 MHz (FAIL at 133.35 MHz)
Info: Max frequency for clock '$glbnet$clk_mem_rd': 144.89 MHz (PASS at 133.35 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 113.06 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$cam_l_pclk$TRELLIS_IO_IN': 112.83 MHz (PASS at 74.25 MHz)
Info: Max frequency for clock '$glbnet$usb_clkout$TRELLIS_IO_IN': 109.59 MHz (PASS at 60.00 MHz)
```

The worst `clk_mem` path (9.16 ns, 7.15 ns of it routing) starts in the
controller's `e1_phantom` state, runs through the arbiter's `chosen_write`
and the controller's `e0_write` and ends on a clock enable of the result
DMA's `u_buffer.held` registers. Write data is pulled with a combinational
`write_ready`, so the port's FIFO sits at the end of the controller's
decision, and the placer put the whole shell in the middle of the die, 50
columns from the SDRAM pads. Both the pull path (SDRAM side and host bridge)
and a floorplan for the memory side are open.

## Figures

| Item | Result |
|---|---|
| LUT4 / CCU2C / FF (flattened synthesis) | 5,910 / 838 / 6,082 |
| DP16KD | 27 of 208 |
| MULT18X18D | 0 (placeholder core) |
| I/O, IOLOGIC | 113 of 365, 79 of 224 |
| `clk_mem` | 109.1 MHz, fails 133.35 MHz |
| other clocks | pass |

Per unit, from `make utilization` (hierarchy kept): capture 548 LUT4, 640 FF,
1 EBR each; SDRAM side 1,804 LUT4, 1,872 FF, 6 EBR; host bridge 3,322 LUT4,
2,863 FF, 4 EBR; trace 1,027 LUT4, 1,031 FF, 12 EBR; the core and memory
crossings 1,780 LUT4, 1,888 FF, 4 EBR.

## Not checked

The core was a placeholder, so neither the 50 MHz core paths nor the fill
level of the full design were seen. The crossing delays were not read from
the report, no second seed was run and the bitstream was packed but not
loaded anywhere.

## Synthesis with the real core

Once `lw_scheduler` was in the tree, `make synth pack` took `lw_core` itself
(slot table still a placeholder). Synthesis took 5 minutes and packing passed
without errors or warnings. Place and route of this netlist was not run yet.

| Cell | Count | Device | Estimate in the requirements |
|---|---|---|---|
| LUT4 | 28,744 | | 46,200 LUTs in all |
| CCU2C | 4,050 | | |
| TRELLIS_FF | 29,088 | | |
| DP16KD | 191 | 208 | 146 |
| MULT18X18D | 81 | 156 | 88 |

The EBR count is 45 above the estimate and leaves 17 of 208 free, so the
per-unit split from `make utilization` must be read against the requirements
table before the next run.

`make utilization` on the same sources counts 127 DP16KD with the hierarchy
kept (core 99, of which matcher 67, score pipelines 11 each, top-k 4 each,
samplers 1 each, and trace 12, SDRAM side 6, host 4, crossings 4, capture 1
each), against 191 in the flattened netlist that is packed. The difference
has not been traced yet. `scripts/check_pins.py --netlist` passed 8 of 8 on
the flattened netlist.
