# Memory-side units closed out of context at 177 MHz

The SDRAM side (`lws_sdram`) and the capture front end (`lws_capture`) missed
their out-of-context target of 177 MHz, a third above `clk_mem`, on all three
seeds of `syn/ooc.sh`:

```
Warning: Max frequency for clock 'clk': 164.10 MHz (FAIL at 177.00 MHz)
Warning: Max frequency for clock  'clk_mem': 169.38 MHz (FAIL at 177.02 MHz)
```

## Cause

Every failing path had six or seven LUT levels behind a flop, and about 70%
of each path was routing. In the controller the column decision went through
4:1 bank multiplexers of counter compares and then into the queue's register
enables, and the power-up counter's 14-bit zero compare fed the refresh timer.
The arbiter built a one-hot grant and then an AND-OR select of 35 bits from
it. In the capture writer the Check decisions compared 15-bit positions, and
the FIFO pop went through a case on the state into 108 prefetch flops. Two
paths were set by the block RAM alone: its clock-to-out is 3.9 ns, and the
collision logic of `lw_ram_1r1w` and the capture FIFO's prefetch multiplexer
sat behind it.

## Fix

We moved each decision onto flops: bank timing flags registered from the
counters' next values with the head command's own copies, a balanced select
tree, the row compare on the arbiter's output register, the host credit kept
less one so its sign bit is the permission, wrapping issue and release
counters in the replay engine, and registered state decodes in the capture
writer (checked against the state in simulation). The read FIFOs and patch
buffers drop the RAM collision logic, which they never need. The capture FIFO
lands each RAM word in a flop first (`LANDING`), which costs one `clk_mem`
cycle of latency. The controller now pulls write data from an issue register,
so `write_ready` comes from a flop, and commands reach the pads one cycle
later. With the landing stage off and without the issue register, the
outputs of both unit testbenches were traced every cycle and equal the old
RTL's, over 700,000 `clk_mem` cycles for the SDRAM side and the whole capture
run.

| Unit, seed | LUT4 | FF | EBR | Fmax before | Fmax after |
|---|---|---|---|---|---|
| sdram 1 | 2,280 → 2,139 | 1,819 → 1,618 | 6 | 170.9 | 193.6 |
| sdram 2 | | | 6 | 164.1 | 192.4 |
| sdram 3 | | | 6 | 171.5 | 190.9 |
| capture 1 (`clk_mem`) | 704 → 779 | 630 → 716 | 1 | 174.1 | 186.3 |
| capture 2 | | | 1 | 169.4 | 191.0 |
| capture 3 | | | 1 | 175.7 | 189.0 |

`clk_pix` stays between 131.5 and 148.6 MHz against 99 MHz, and `clk_core`
above 470 MHz against 67 MHz.

## Not checked

The limit of both units is now the EBR clock-to-out into a plain flop (5.2 to
5.3 ns). Paths between units are not timed out of context. A throwaway run of
`lws_sdram` with both `lws_capture` instances on seed 1 reached 130.5 MHz
before, 141.9 MHz with the unit fixes and 151.8 MHz with the registered write
pull. Its worst path is the arbiter's patch flags through the grant into the
capture writer's state. The FIFO testbench does not instantiate `LANDING`.
