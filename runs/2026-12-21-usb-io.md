# USB FIFO pad registers in the I/O cells, inputs behind the input delay

Tree of commit 17b3b32 (RTL and synthesis as committed there), scripts of
commit 47b891a. `make synth`, then `make pnr TOP_SEED=1` and `TOP_SEED=2`
side by side with `TOP_PNR_FLAGS=--timing-allow-fail`, 32 and 39 minutes on a
shared machine. `check_crossings.py`, `check_io_registers.py`,
`pad_timing.py` and `timing_summary.py` were run on both routed designs.

## Cause

The routed budget of commit 3ba50fb left USB input hold short by 0.20 ns
(seed 1) and 0.18 ns (seed 2), and output setup at 0.29 and 0.47 ns. Every
USB pin went through a fabric flop of the link layer. CLKOUT reaches the
registers up to 3.22 ns after it leaves the chip (pin buffer, routing to the
global buffer and the assumed 0.5 to 1.5 ns of network), while the chip may
change its outputs 1.0 ns after the edge. On the output side the flops sat up
to 2.2 ns of routing from their pads.

Input registers in the I/O cells alone would make hold worse (−1.31 ns),
because the fabric routing was the only delay on the data side. A PLL on
CLKOUT would cancel only the network delay, needs CLKOUT on a PLL input pin
(D13 is a PCLK pin only), and rests on a phase-error figure that neither the
Trellis database nor nextpnr has.

## Fix

D, RXF# and TXE# pass the input delay line of their I/O cell (`DELAYG`,
`DEL_MODE = "USER_DEFINED"`, 127 taps) into an input register of the same
cell. nextpnr packs the pair into one cell and writes `DEL_VALUE 1111111`
into ten of them (`lapwing.config`, both seeds). D, RD#, WR#, OE# and SIWU#
leave from I/O-cell output registers, each D pad has its own tristate
register, and the link reads back fabric copies of RD#, WR# and OE# that take
the same inputs. All 30 registers are primitives with `keep` on `clk_usb`.
The Trellis database has no delay for the line, so the tap is an assumed
15 to 40 ps (25 ps in the vendor's simulation model), a new row of
`constraints/io_budget.csv`.

## Results

```
ok   usb_d: 8 pads, delay input output tristate in the I/O cell on clk_usb
ok   usb_rxf_n: 1 pads, delay input in the I/O cell on clk_usb
ok   usb_rd_n: 1 pads, output in the I/O cell on clk_usb
25 passed, 0 failed                  (check_io_registers.py, both seeds)
27 passed, 0 failed                  (check_crossings.py, both seeds)
     USB FIFO   input delay line: 1.905 to 5.080 ns (taps from the routed design, assumed delay a tap)
     USB FIFO   D, RD#, WR#, OE#, SIWU#: clk_usb edge to pad, and to D driven: 2.926 to 3.355 ns
ok   USB FIFO   input hold at the I/O registers: margin 0.60 ns
ok   USB FIFO   output setup at the FIFO chip: margin 2.09 ns
17 passed, 0 failed                  (pad_timing.py, both seeds)
20 passed, 2 failed                  (timing_summary.py, seeds 1 and 2: clk_mem only)
```

| Item | Before (3ba50fb, seeds 1 / 2) | Seed 1 | Seed 2 |
|---|---|---|---|
| USB input setup margin | 7.89 / 7.84 ns | 4.47 ns | 4.47 ns |
| USB input hold margin | −0.20 / −0.18 ns | 0.60 ns | 0.60 ns |
| USB output setup margin | 0.29 / 0.47 ns | 2.09 ns | 2.09 ns |
| USB output hold margin | 4.99 / 5.27 ns | 5.00 ns | 5.00 ns |
| pad to USB input register | 2.05 to 3.00 / 2.07 to 3.05 ns | 0.97 to 1.02 ns and 127 taps | same |
| `clk_usb` edge to USB pad | 2.92 to 5.16 / 3.20 to 4.97 ns | 2.93 to 3.36 ns | same |
| `clk_usb` (60 MHz) | 100.68 / 98.51 MHz | 103.42 MHz | 106.66 MHz |
| `clk_core` (50 MHz) | 67.96 / 71.40 MHz | 68.36 MHz | 66.05 MHz |
| `clk_mem` (133.33 MHz) | 94.96 / 101.34 MHz, missed | 96.36 MHz, missed | 108.94 MHz, missed |
| pixel clocks, left / right (74.25 MHz) | 186.57 / 124.13, 153.63 / 143.06 MHz | 132.42 / 159.54 MHz | 154.18 / 178.95 MHz |
| hold violations reported by nextpnr | 0 / 0 | 0 | 0 |
| LUT4 / TRELLIS_FF after synthesis | 26,979 / 28,153 | 26,999 / 28,171 | |
| bitstream | packs | 2,222,111 bytes | 2,222,111 bytes |

The worst `clk_usb` paths of both seeds run inside the host bridge's memory
command FIFOs. The USB pads are not on them.

`make lint`, `make unit-host` (204 passed, seeds 1 to 3), `make top-short`
(85 passed, 0 USB protocol errors in every case), `make pack`,
`make pins` (7 passed), `make pins-top` (8 passed) and `make faults` (20
passed: 10 baselines, 10 planted faults caught, F6 equivalent as listed) pass
on this tree. The cell-model check of the netlist smoke test passes on this
synthesis (10 passed, `DELAYG` modelled without delay).

## Bad inputs

- `check_io_registers.py` on the seed 1 netlist of commit 3ba50fb, whose USB
  registers are fabric flops: `18 passed, 7 failed`, every USB row. On a copy
  of the new seed 1 netlist with the delay of `usb_rxf_n` set to 0: "no delay
  register in its I/O cell", `24 passed, 1 failed`. On a copy with the output
  register of `usb_wr_n` taken out of its cell: `24 passed, 1 failed`.
- `pad_timing.py` on the copy without the `usb_rxf_n` delay: input hold
  −1.31 ns, `16 passed, 1 failed`. With the `input_delay_tap` row deleted:
  "budget table has no figure input_delay_tap", `0 passed, 1 failed`. On the
  netlist of commit 3ba50fb: "usb_d[0]: no input register in its I/O cell".

## What failed or was not checked

- Every USB margin rests on assumed figures: the clock network, the chip's
  timing, the board traces and above all the tap delay, for which neither the
  Trellis database nor nextpnr has a figure. Hold is met for any tap above
  10.3 ps. The delay of the line at zero taps is left out.
- nextpnr does not time the delay line, the I/O buffers or the global clock
  network, so these margins come from `pad_timing.py`, not from the router.
- The RTL simulation has no delay line. `make release-netlist` (the whole
  netlist up to the first record), `make top-resets`, `make top-full`,
  seeds 3 and 4 and the rest of `make release` were not run.
- `clk_mem` still misses 133.33 MHz on both seeds.
