# SDRAM pad registers in the I/O cells

Tree of commit 3ba50fb (RTL, PLL and LPF as committed there). `make synth`,
then `make pnr TOP_SEED=1` and `TOP_SEED=2` side by side with
`TOP_PNR_FLAGS=--timing-allow-fail`, 37 and 42 minutes on a shared machine.
The checks were run on both routed designs: `check_crossings.py`,
`check_io_registers.py`, `pad_timing.py` and `timing_summary.py`.

## Cause

The last release run found 17 of 32 DQ output flops and the one enable flop
that synthesis had merged from 32 at 2.56 to 3.59 ns from their pads, against
the 2.5 ns that the SDRAM budget assumed. The DQ output registers could not go
into the I/O cells because the capture registers there ran on `clk_mem_rd`,
and an ECP5 I/O cell has one clock: nextpnr's packer gives every I/O cell one
`CLK`, one `CE` and one `LSR` net and stops with "IOLOGIC has conflicting
clocks" on a second one. It packs a flop only if it is an I/O register
primitive (yosys marks `IFS1P3*`/`OFS1P3*` with `syn_useioff`) whose output
drives that one pad and nothing else, as the output or the tristate register,
or whose input comes from that pad alone. The worst `clk_mem_rd` path of the
second whole-image run (5.89 ns) was the capture reset into the `LSR` of those
cells.

## Fix

All three DQ registers are in the I/O cell of their pad on `clk_mem`, one
`OFS1P3BX` enable register per pad with `keep`, and the capture registers
have no reset (the controller already flags words taken while the
read-capture domain is in reset). `clk_mem_rd` is `clk_mem` itself, the
PLL's `CLKOS2` is off, and `clk_sdram` moves from 255° to 157.5°
(3.28 ns), the middle of the window between write setup (φ ≥ 2.75 ns) and
read capture (φ ≤ 3.73 ns). `READ_LATENCY` stays 6.

nextpnr times the I/O cells with fixed figures (0.5 ns clock to output,
0.1 ns setup) and gives global clock nets no delay, so the pad paths take the
I/O register and buffer delays of the Trellis speed-8 timing database, and
the clock network stays an assumed figure (0.5 to 1.5 ns, 0.3 ns skew).

## Results

```
ok   sdram_dq: 32 pads, input output tristate in the I/O cell on clk_mem
ok   sdram_clk: 1 pads, ddr in the I/O cell on clk_sdram
18 passed, 0 failed                  (check_io_registers.py, both seeds)
27 passed, 0 failed                  (check_crossings.py, 622 paths, both seeds)
FAIL USB FIFO   input hold at the fabric registers: margin -0.20 ns
16 passed, 1 failed                  (pad_timing.py, seed 1; seed 2 -0.18 ns)
```

| Item | Before | Seed 1 | Seed 2 |
|---|---|---|---|
| DQ output and enable registers | fabric, 2.56 to 3.59 ns to the pad | I/O cell | I/O cell |
| routing, controller DQ flops into the output registers | | 3.37 ns max | 4.26 ns max |
| routing, capture to retiming register | 1.53 ns (release run) | 1.09 ns max | 1.29 ns max |
| worst path into the DQ capture cells | 5.89 ns (reset net) | none (LSR tied off) | none |
| `sdram_clk` pad, from its clock edge | 3.0 to 4.5 ns assumed | 2.66 to 3.04 ns | same |
| command, address, DQ pad, from `clk_mem` | 3.0 to 4.5 ns, DQ +0.5 to 2.5 ns, assumed | 2.94 to 3.31 ns | same |
| SDRAM write data setup / command hold margin | 0.21 / 0.29 ns | 0.53 / 2.72 ns | same |
| read capture setup / hold margin | 0.6 / 0.5 ns | 0.45 / 2.15 ns | same |
| sensor setup / hold margin | not budgeted | 2.05 / 4.21 ns | same |
| USB input hold / output setup margin | not budgeted | −0.20 / 0.29 ns | −0.18 / 0.47 ns |
| `clk_core` (50 MHz) | 61.37 / 53.34 MHz (pnr2, seeds 1 / 2) | 67.96 MHz | 71.40 MHz |
| `clk_mem` (133.33 MHz) | 100.37 / 95.19 MHz | 94.96 MHz, missed | 101.34 MHz, missed |
| `clk_usb` (60 MHz) | 100.47 / 96.35 MHz | 100.68 MHz | 98.51 MHz |
| pixel clocks, left / right (74.25 MHz) | 153.30 / 154.73 MHz (pnr2, seed 1) | 186.57 / 124.13 MHz | 153.63 / 143.06 MHz |
| hold violations reported by nextpnr | not read | 0 | 0 |
| bitstream | packs | 2,222,111 bytes | 2,222,111 bytes |

The worst `clk_mem` path on both seeds runs from the memory crossing's slot
request FIFO into the replay engine's width decode (2.9 ns logic, 7.6 ns
routing on seed 1); the SDRAM pads are not on it.

`make lint`, `make unit-sdram` (13 passed), `make top-short` (85 passed,
after the capture-window check moved to the falling edge; 82 passed, 3 failed
before, see below), `make top-resets` (114 passed, the read-capture reset
case with 0 of 32,715 words outside the window), `make pins` (7 passed) and
`make pins-top` (8 passed) pass on this tree. `make release-netlist`, with
the netlist harness on the same board delays as the top-level testbench,
passes (22 passed, 0 failed): the first record of the tiny case, at 17 ms of
simulated time, equals the model's.

## What failed or was not checked

- USB input hold is short by 0.18 to 0.20 ns. The clock network delay is
  assumed, so this is a budget result, not a measurement. The fixes proposed
  in the clock and reset plan (an input delay, or a PLL that cancels the
  global network delay) are not built.
- The first `make top-short` on this tree failed its capture-window check
  (12,314 of 297,688 words): the testbench read the read tag on the same
  `clk_mem` edge as the next capture. The check now reads it at the falling
  edge; the records were equal to the model's in both runs.
- `clk_mem` still misses 133.33 MHz. Seeds 3 and 4 and the rest of
  `make release` were not run.
- Every check was run once on a bad input: `check_io_registers.py` on a copy
  of the seed 1 netlist with the output register of `sdram_dq[5]` taken out of
  its cell (`17 passed, 1 failed`) and on a small design with one fabric
  output flop; `pad_timing.py` with tAC raised to 6.0 ns (read setup
  −0.15 ns) and with the tHZ row deleted (`0 passed, 1 failed`);
  `timing_summary.py` on a log with two hold violations added, a log cut
  before its routed Fmax lines, and a missing pad result.
