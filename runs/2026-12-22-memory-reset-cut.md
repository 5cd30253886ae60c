# Memory reset that cuts a command, tested from its real sources

The earlier cut cases drove one mix of the old command and the reset values
into the SDRAM I/O registers, because the controller's output register was
cleared asynchronously and a zero-delay simulation cannot place that clear
inside the edge's skew (First-cycle transfers after resets and a command cut
in the I/O registers). The memory reset now asserts at a `clk_mem` edge for
the board and soft resets, and the registers that the I/O registers sample
are cleared synchronously, so that force no longer models the design. The
cut cases were rewritten to force nothing on the pads. The testbench runs
were made on the RTL of main (6f3973b) and on the branch with the reset and
start-interval changes merged.

## What the cases do now

reset-cut-a and reset-cut-b drive the `board_reset_n` pin 100 ps before,
100 ps after and half a cycle before the `clk_mem` edge at which the I/O
registers would take a WRITE and a READ (a), an ACTIVATE and a REFRESH (b).
The host then starts the link and programs the core window again. Each run
ends with a memory soft reset through `CONTROL`. In every run with a memory
reset the testbench checks each `clk_mem` edge:

- the 23 command, bank, address and mask pads and the DQ output enable hold
  exactly what the controller's output register held after the edge before,
  so the register may not change between edges (a change is reported with
  every mix of old and new pins that the SDRAM model's bank state table
  rejects),
- at an edge that sees `rst_mem_n` low the register takes NOP, bank and
  address 0, masks set and output enable off,
- `rst_mem_n` falls at a `clk_mem` edge while the PLL is locked,
- after each reset the pads show only NOP for at least 100 µs from the last
  command, then PRECHARGE ALL, two REFRESH and LOAD MODE REGISTER, with no
  SDRAM model violation in between.

The `memasync` reset of reset-mem-usb (CI) still drives the reset source 2.9
ns into a cycle that holds a command, and now requires that command to reach
the pins whole at the next edge.

## Results

`make top-resets TOP_JOBS=2`, testbench cd35812 on the RTL of 6f3973b, 4 min
40 s: 453 passed, 6 failed. The six misses are the new pad and `rst_mem_n`
checks of reset-mem, reset-cut-a and reset-cut-b.

```
board reset at 4921104935 ps, -0.100 ns from the clk_mem edge at 4921105035 ps that takes command 0001 bank 1 address 042f masks 0
FAIL controller output changed 7.4 ns after a clk_mem edge, so the edge at 4921105035 ps can take a mix of command 0001 bank 1 address 042f masks 0 and command 0111 bank 0 address 0000 masks f (oe 0 and 0), 4 of 16 mixes illegal, first: read to closed bank 0
FAIL SDRAM command pads take a whole value at every clk_mem edge (7 of 1328667 edges can take a mix, 3 with an illegal one)
FAIL rst_mem_n asserted at a clk_mem edge (7 of 7 assertions off the edge)
pass re-initialization in order after every memory reset (7 of 7, 0 errors)
```

Same target on 2c4fd80 (both changes merged), 4 min 54 s: 459 passed, 0
failed.

```
board reset at 1103342435 ps, -0.100 ns from the clk_mem edge at 1103342535 ps that takes command 0100 bank 0 address 0000 masks 0
rst_mem_n asserted at 1103357535 ps, 0.000 ns after the clk_mem edge, pads hold command 0100 bank 0 address 0002 masks 0
re-initialization ended at 1204682536 ps: NOP for 101.145 us, PRECHARGE ALL, two REFRESH, LOAD MODE REGISTER, 0 SDRAM model violations since the reset
pass SDRAM command pads take a whole value at every clk_mem edge (0 of 1080076 edges can take a mix, 0 with an illegal one)
pass rst_mem_n asserted at a clk_mem edge (0 of 7 assertions off the edge)
```

| Case | Resets | 6f3973b | Merged (2c4fd80) |
|---|---|---|---|
| reset-cut-a | board reset at 3 phases around a WRITE and a READ, then `CONTROL` | 74 passed, 2 failed (7 of 7 resets off the edge, 7 edges open to a mix, 4 with an illegal one) | 76 passed, 0 failed |
| reset-cut-b | board reset at 3 phases around an ACTIVATE and a REFRESH, then `CONTROL` | 77 passed, 2 failed (7 of 7 off the edge, 7 open to a mix, 3 illegal) | 79 passed, 0 failed |
| reset-mem | `CONTROL` | 41 passed, 2 failed (reset 6.82 ns after the edge) | 43 passed, 0 failed |
| other six reset cases | | 261 passed, 0 failed | 261 passed, 0 failed |

The `memasync` case gave the same split. On 6f3973b reset-mem-usb failed
three lines (the command was cleared 2.9 ns after the edge, before the pins
took it), and in `make top-short TOP_JOBS=3` on f5a6765 it passed 49 of 49.
That whole target passed 1,683 checks with none failed in 16 min 58 s, on a
machine with a load average near 11.

The cut cases took 133 s (a) and 174 s (b) of wall time in the merged run, so
they stay in `make top-resets` and out of CI. In both runs every
re-initialization came in order, with 100.46 to 101.19 µs of NOP. The survey
line, which puts every command edge to the state table as a loss of lock
would cut it, gave the same figures as before (reset-cut-a: WRITE 92,633 of
131,054, REFRESH 513 of 513).

## Finding: CKE still drops at once on a board reset

The board reset clears the CKE output register asynchronously, as before. So
on the merged RTL the commands of the two or three edges before `rst_mem_n`
falls still reach the pins whole, but with CKE already low. A rerun of the
cut cases on b29d480 counted them (76 and 79 passed, none failed):

```
command 0100 bank 0 address 0000 masks 0 taken with CKE low at the edge at 1103342535 ps
command 0001 bank 1 address 042f masks 0 taken with CKE low at the edge at 4921105035 ps
commands taken with CKE low: 8
```

reset-cut-a had 24 such commands (writes), reset-cut-b 8, two of them
REFRESH. To the part, a REFRESH with CKE falling is a self-refresh entry and
a column command is a clock suspend. The re-initialization that follows
starts with CKE high and 100 µs of NOP, which is longer than any exit time,
so this is probably harmless. But the specification does not say what CKE
does at a board reset, and the SDRAM model treats the board reset as a power
cycle, so it judges none of these commands. The lines are counted, not
checked.

## Start interval counted from the select

The same round adapted the rate checks to a start interval counted from the
select of the last admitted pair. rate-short now wants every admission
interval within the start interval plus or minus 8 cycles, the mean within
8 / (admissions − 1) of it, and every select-to-select interval at least the
start interval, with the interval running out exactly one start interval
after the select. Scheduler test 28 holds grants back 4 and then 60 cycles
and refuses one lock.

| Run | 6f3973b | Merged |
|---|---|---|
| `make top-rate-short` | 58 passed, 3 failed (every interval 20,014 cycles, mean 20,014.0000, 2,498.2512 pairs/s against 2,500.0000) | 61 passed, 0 failed (every interval and select 20,000, mean 20,000.0000, 2,500.0000 pairs/s) |
| modes-offset | 13 intervals of 18,014 cycles, passed | 13 intervals of 18,000 cycles, passed |
| scheduler test 28 | failed (selects 15,009 and 15,065 to 15,067 cycles apart) | passed |
| `make unit-sched-mutant-grant` | | mutant caught |

The first 6f3973b rate-short run used a bound of 2 cycles, set before the
specification gave 8. A second run with 8 (testbench b29d480 on the RTL of
6f3973b) failed the same three lines, since 14 cycles exceed either bound.
The merged runs and the mutant were on 2c4fd80. `make unit-sched` on
bf6bceb passed 29 tests with none failed.

## Not run or not checked

- The soft reset through `CONTROL` is not phased against the command edge.
  Its `clk_core` flop sets the phase, which the testbench cannot steer, so
  one soft reset per run lands where it lands.
- In the board-reset cases the SDRAM model starts its power-up at the board
  reset, so it does not judge the commands on the pads while the pin is low.
  The pad checks still apply there. The mix figures printed for the "after"
  and "mid" phases on 6f3973b come from a state table that the power-up had
  already cleared.
- A reset source that lands in the same simulation step as a `clk_mem` edge
  cannot be told from a synchronous one.
- Loss of PLL lock, which may still cut a command, is not tested.
- `make top-short TOP_JOBS=3` ran once, on the merged branch only, and
  `make ci` was not run.
