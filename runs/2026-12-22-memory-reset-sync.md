# Memory reset at a clock edge and whole commands on the SDRAM pins

A memory reset could leave a mix of the old command and reset values on the
SDRAM pins, which the reset-cut cases of the first-cycle run record showed
to be an illegal command at about two thirds of the column commands and at
every refresh. The RTL fix is commits 4eb466a and 36a08d7, the testbench
latency change commit b3e16d2 and the crossing row commit 4365595. The
commit before is 6f3973b.

## Cause

`rst_mem_n` was asserted asynchronously by every source, and the
controller's output register (command, bank, address, DQ output enable) and
the byte masks of its issue register were cleared asynchronously with it.
The 23 command, bank, address and mask I/O registers and the DQ output
enable of the I/O cells have no reset. A reset arriving near the `clk_mem`
edge at which they take the controller's outputs reached some flops before
the edge and others after it, so the pins could take a READ to a closed bank
or an ACTIVATE to an open one.

## Fix

`lws_reset_sync` has a new parameter, `SYNC_ASSERT`, which marks sources that
pass a two-flop synchronizer (`lw_sync_cell`, cleared by the asynchronous
sources) before they assert the reset at a clock edge. The memory reset sets
it for `board_reset_n` and the stretched memory soft-reset bit, so only the
loss of PLL lock asserts `rst_mem_n` asynchronously. Release is unchanged:
the 16-cycle hold starts at the same edge as before. Every other reset has
`SYNC_ASSERT` at zero and the same logic as before.

In `lws_sdram_ctrl` the command, bank, address, DQ output-enable and
byte-mask registers lost their asynchronous reset. At every `clk_mem` edge
at which `rst_n` is low they take NOP, bank and address 0, output enable off
and every byte masked. The command launched at the edge where `rst_mem_n`
falls reaches the pins whole one edge later, and NOPs follow. The top-level
testbench let the SDRAM model see the memory reset from the first edge after
`rst_mem_n` fell, which is now one edge early, because that edge still takes
a whole command. It now sees it one edge later (a latency change only).

The synchronizer adds one crossing from `clk_core` to `clk_mem`, the memory
soft-reset level into the `meta` flop of `mem_reset.gen_assert_sync`. It has
its own row in the crossing table with a bound of 7.5 ns. Verilator's
`SYNCASYNCNET` warning on the SDRAM side's `rst_n`, which now drives both
kinds of clear, is waived in the SDRAM lint configuration.

## Results

| Check | Before (6f3973b) | After |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-sdram` | 17 passed, 0 failed | 17 passed, 0 failed |
| `make top-resets TOP_JOBS=2` | 398 passed, 5 failed | 398 passed, 5 failed (5 min 29 s) |
| `make top-short TOP_JOBS=3` | 1,671 passed, 0 failed (CI of 4d862ce) | 1,670 passed, 1 failed (14 min 38 s) |

Every reset case of `top-resets` other than the two cut cases passed with the
same counts as before (reset-mem 39 passed, 0 failed, with no violation in
the SDRAM model).

The cut cases fail as before, because they force a mix into the inputs of
the I/O registers at the reset edge. That mix stands for the race of an
asynchronous clear, which the RTL no longer has, so these cases no longer
test the design. Their forced reset now enters the memory synchronizer and
asserts `rst_mem_n` two or three edges after the forced mix, and the model
reports more violations than before (2 against 1 in reset-cut-a, 9 against
3 in reset-cut-b). The extra ones fall on the edge right after the forced
one and name the forced bank again. Verilator (5.046) keeps a released input
at its forced value until its driver is evaluated again, which a
ten-line model outside the repository showed: the I/O register took the
forced value at the next edge too, when the driving register had not changed
at the release. The asynchronous clear used to change the controller's
outputs at the moment of the release, so the forced mix lasted one edge
then, and now it lasts two.

```
I/O registers took command 0101 bank 0 address 004f masks 0, which is illegal: read to closed bank 0
ERROR sdram_model cycle 148118 at 1111584116: column command to closed bank 0
ERROR sdram_model cycle 148119 at 1111591616: column command to closed bank 0
FAIL no cut of command 0100 in the I/O registers is illegal (4 of 16 mixes are)
FAIL SDRAM model: 2 timing violations
```

In reset-cut-b the 9 are two ACTIVATEs to open bank 0 on consecutive edges
(with tRC and tRRD), two tRCD violations on bank 0 at the next two edges,
and two READs to closed bank 0 at the cut REFRESH and the edge after it. The
tRCD ones were not traced to their commands.

The one failure of `top-short` is in reset-mem-usb, whose `memasync` reset
expects the command in the controller's output register to be cut before
the I/O registers take it, which is the behavior that this change removes.
The command now goes out whole and the model reports no violation:

```
memory reset asserted at 1802337935 ps with command 0011 in the controller's output register
FAIL command 0011 cut before the I/O registers took it
pass SDRAM model: 0 timing violations
```

Out of context at 177 MHz (`syn/ooc.sh`, seeds 1 to 3):

| Unit | LUT4 before | LUT4 after | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|---|---|
| `lws_sdram_ctrl` alone | 331 | 344 | 216.64 / 207.68 / 210.61 | 248.51 / 231.32 / 236.24 |
| `lws_sdram` (`make ooc-sdram` is seed 1) | 2,208 | 2,215 | 195.05 / 194.36 / 191.09 | 193.76 / 190.80 / 190.80 |

Both keep 437 and 1,659 flip-flops. The worst path of `lws_sdram` is still
the EBR read of a replay FIFO into its landing flop.

## Whole image

`make synth` and place and route of the committed seed (4) with
`--timing-allow-fail`, so that the routed design and its report are written
whatever the timing, on commit 36a08d7 (24 min 10 s):

| Clock (target) | Seed 4 on a757204 | Seed 4 after |
|---|---|---|
| `clk_mem` (133.33 MHz) | 154.63 | 126.15, missed |
| `clk_core` (50 MHz) | 74.29 | 78.59 |
| `clk_usb` (60 MHz) | 104.57 | 104.22 |
| `clk_pix_l` (74.25 MHz) | 111.67 | 109.64 |
| `clk_pix_r` (74.25 MHz) | 107.02 | 117.03 |

The worst `clk_mem` path is the one of known issue 1, from the slot request
entry through the left capture writer's slot choice to its head-fault state,
7.93 ns with 5.73 ns of routing in eight LUT levels. It touches none of the
changed logic. Synthesis of both commits gives 27,551 against 27,561 LUT4,
4,188 against 4,191 carry cells and 28,755 against 28,753 flip-flops, so the
miss comes from a different placement of this seed on an almost unchanged
netlist. Seeds 1 to 3, routed without `--timing-allow-fail`, met every
clock with no hold violation:

| Clock (target) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_mem` (133.33 MHz) | 136.09 | 141.62 | 141.56 |
| `clk_core` (50 MHz) | 74.46 | 79.07 | 74.26 |
| `clk_usb` (60 MHz) | 116.89 | 108.87 | 112.31 |
| `clk_pix_l` (74.25 MHz) | 116.70 | 103.39 | 124.98 |
| `clk_pix_r` (74.25 MHz) | 103.78 | 113.78 | 114.76 |

Seed 1 had missed `clk_mem` on a757204. With this RTL the committed seed
must change to 1, 2 or 3 for `release-pnr` to pass.

The crossing check on that routed design (`make release-crossings` with the
routed seed-4 files) passed 54 checks with none failed. The new row matched
one path, 1.23 ns against its bound of 7.5 ns:

```
ok   row 27 clk_core -> clk_mem sync mem_reset.*assert_sync.meta*: 1 paths, worst 1.23 ns, bound 7.50 ns
```

With that row taken out of a scratch copy of the table, the path fell to the
reset row, whose capture rule refused it, and the check failed:

```
FAIL row 27 clk_core -> clk_mem|clk_mem_rd|clk_pix_l|clk_pix_r|clk_usb reset ...: mem_reset.gen_assert_sync.assert_sync.d_LUT4_Z_C[0] -> mem_reset.gen_assert_sync.assert_sync.meta.DI does not end on the asynchronous reset of a reset synchronizer
27 passed, 1 failed
```

Every SDRAM pad register is still in its I/O cell (the I/O-register part of
the same check).

## Not checked

- No testbench checks the new rule itself, that the pins take a whole
  command at the edge after the reset. reset-mem and reset-mem-usb show no
  model violation across a reset, but the cut cases still force the old
  race, and the `memasync` check asks for the old behavior. Both need
  rework in the reset cases.
- A loss of PLL lock still asserts `rst_mem_n` between edges, and the board
  reset and the loss of lock still clear the CKE register asynchronously.
  Neither is simulated mid-traffic.
- A board reset shorter than two `clk_mem` cycles can miss the memory
  domain while it resets the others. It still clears the CKE register
  asynchronously, so such a glitch could take the part into power-down for
  about 18 cycles while the controller goes on issuing commands. The button
  input makes such a pulse unlikely, and no test applies one.
- The interface budgets, the coverage, the netlist smoke test and the rest of
  the release were not run on this change.
