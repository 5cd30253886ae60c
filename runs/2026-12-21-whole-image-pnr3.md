# Whole image after the closure branches were merged

Two place-and-route runs of the merged tree, each from `make synth` and
nextpnr with the floorplan (`--placer static --pre-place
constraints/floorplan.py`) and without `--timing-allow-fail`.

Run A is commit f88e1d4: the registered memory-side handshakes and floorplan,
the SDRAM pad registers in the I/O cells, the registered top-k list output and
the pixel first-cycle fix. Seeds 1 and 2, `make pnr`, side by side.

Run B is commit 2ee1fc4: run A plus the USB pad registers with the input delay
line and the patch-port credit. Seeds 1 to 4, `make release-pnr`, four side by
side on a machine shared with other runs (about 22 to 24 minutes each).

## Figures

| Clock (target) | A seed 1 | A seed 2 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|
| `clk_mem` (133.33 MHz) | 138.06 | 133.73 | 124.33, missed | 129.92, missed | 132.10, missed | 131.82, missed |
| `clk_core` (50 MHz) | 71.36 | 67.21 | 68.94 | 72.53 | 73.93 | 75.32 |
| `clk_usb` (60 MHz) | 100.62 | 103.71 | 107.30 | 102.11 | 102.22 | 110.08 |
| `clk_pix_l` (74.25 MHz) | 113.21 | 96.14 | 120.38 | 95.78 | 102.44 | 104.05 |
| `clk_pix_r` (74.25 MHz) | 96.62 | 111.02 | 117.07 | 109.76 | 110.28 | 117.50 |
| hold violations reported | 0 | 0 | 0 | 0 | 0 | 0 |

Fill: run A 38,258 and run B 38,312 of 83,640 logic cells (45.7% and 45.8%),
127 of 208 DP16KD and 81 of 156 MULT18X18D in both. `clk_mem_rd` is `clk_mem`
itself since the SDRAM pad registers moved into the I/O cells, so it has no
line of its own. nextpnr prints a hold line only when it finds a violation,
and it times hold inside each clock only, without clock skew.

## Cause of the misses in run B

Every seed of run B has the same worst `clk_mem` path: from a flop of the slot
table through its lock decision (the per-slot complete, unlocked, trigger and
size compare, and the reduction over all named slots) into another flop of
the slot table.

```
seed 1: 2.38 ns logic, 5.67 ns routing   (slot_table ... -> slot_table ...)
seed 3: 2.19 ns logic, 5.38 ns routing
seed 4: 2.38 ns logic, 5.21 ns routing
```

The same decision was the memory side's limit in the closure runs (6.8 to
6.9 ns), so run A met with little to spare (seed 2 at 133.73 MHz), and the
cells that the USB and credit changes added around the SDRAM side were enough
to push it over. The fix is to pipeline the decision in two registered
stages; see the memory-clock closure record.

The worst path of the right pixel clock on seeds 1, 3 and 4 runs from the
sensor's FV and LV input registers into the write enable of its capture FIFO,
across the die to the RAM beside the SDRAM side. It passes at 110 MHz or more.
