# Netlist smoke test

`make release-netlist` simulates the netlist that `make synth` writes for
place and route. The top-level testbench reaches into `lapwing_top` and
cannot take a flat netlist, so `tb_netlist.sv` is a reduced harness on the
pins. It has the sensor, SDRAM and USB host models and the board delays of
the top-level testbench at its default corner. It reads the ID register,
programs the 128 × 64 tiny case, reads the result ring every 200 µs until
the first record has come and leaves the ring words in `ring.txt`, which
`tb/top/compare_records.py` compares with the model.

Verilator does not resolve a high-impedance net, so the drive of the two
bidirectional buses is read from the pad flops, whose names synthesis keeps
(`sdram_data.pad_out`, `sdram_data.pad_release`, `usb_data_pads.pad_release`).

## Cell models

The netlist is simulated with the ECP5 cell models that yosys installs, read
from `yosys-config --datdir` at run time. `ecp5_models.sv` is read first and
replaces or adds these, because Verilator keeps the first of two modules with
one name:

| Cell | Why it is modelled here |
|---|---|
| `DP16KD` | the library declares it as a black box, so every EBR would read zero |
| `EHXPLLL` | not in the library. The outputs follow the measured CLKI period, with phases from CPHASE and FPHASE |
| `DELAYG` | the library declares it as a black box. The model has no delay |
| `ODDRX1F` | not in the library |
| `MULT18X18D` | not in the library. Only the unregistered mode is modelled, the one synthesis uses |
| `TRELLIS_IO` | the library tests `T` against Z, which Verilator rejects as a tristate port |

The block-RAM model covers every width of the primitive. In the 36-bit mode
port A writes `{DIB, DIA}` with byte enables on `ADA[3:0]` and port B reads
into `{DOB, DOA}`, as the synthesis library maps its pseudo dual-port RAM.
Where both ports touch one word on one edge the read returns the old word,
and the model counts the event. The harnesses print that count as `EBR
collisions`, for information. The 36-bit RAM synthesized alone matched its
RTL on all 474 collisions of its bench, and the whole netlist had none. The
bit order and the old-word read follow the synthesis library's mapping and
have not been checked against the device.

## Checks

The target has three parts. Each ends with a result line, the target sums
them, and a part without its line counts as one failure.

| Part | Log | It fails when |
|---|---|---|
| every cell type of the netlist has a model with a body (`check_models.py`) | `models.log` | a type has no model or only a black box |
| the block-RAM users of the design, synthesized alone, against their RTL (`tb_cells.sv`, `cell_wrappers.sv`) | `cells.log` | a read word, a ready, a valid or a level differs in any cycle |
| the whole netlist up to the first record | `compare.log` | the record is missing or differs from the model, or a harness check fails |

`tb_cells.sv` drives random traffic for 20,000 cycles into `lw_ram_1r1w` at
36 × 512 (with collisions) and 9 × 2,048, `lw_ram_2rw` at 18 × 1,024, and the
capture FIFO (`lws_async_fifo`, 36 × 512 with the landing register) on two
clocks with a write-side reset in mid-traffic. These are the three EBR modes
that the full synthesis uses.

The harness checks that the PLL locks, the ID register reads `LWKP`, the core
window is written, at least one record comes back, the SDRAM model reports
no timing violation, DQ is never driven from both sides at the FPGA pads,
the USB model reports no protocol error and both sensors sent frames.

The frame timer starts at reset with its default period, so the first pair
comes from the trigger 16.7 ms after reset and the first record needs about
17.3 ms of simulated time. `RELEASE_NETLIST_TIME_US` (24,000) bounds the
simulated time and `RELEASE_NETLIST_TIMEOUT` (3,600 s) the run. The build
takes about eleven minutes on three cores, and the run about 17 minutes on
two threads. The harness prints the SDRAM counters every millisecond, so a
run stopped by its time-out still shows how far it came.

## Seen to fail

| Check | Bad input | Result |
|---|---|---|
| `check_models.py` | the model file without `DP16KD` | `DP16KD` declared as a black box, `3 passed, 1 failed` |
| `tb_cells.sv` | the library's black-box `DP16KD` | 19,990 RAM cycles and 25,742 FIFO cycles differ from the RTL, `0 passed, 2 failed` |
| compare | an empty ring file | `at least one record compared` fails, `0 passed, 1 failed` |

## Why no record came back before

With the library alone every `DP16KD` of the netlist is an empty black box
and reads zero. The capture FIFOs are block RAMs, so the memory-side writer
never saw the first-word flag of a frame and wrote nothing. The SDRAM model
then saw refreshes only (570 in 5 ms), no activate, read or write, and no
record came in 24 ms. Synthesized alone against the RTL, the FIFO netlist
kept the valid and level of the RTL but delivered words of zero, and the RAMs
of all three modes read zero. With the block-RAM model the same benches match
the RTL in every cycle.

## Last run

`make release-netlist` was run on commit `b10eccb` with the working-tree
changes of the SDRAM clocking work on top (the PLL's `clk_sdram` output, the
controller, the SDRAM model with `board_delay`), and with the three `CLKOS3`
divider and phase parameters added to the `EHXPLLL` declaration in
`syn/ecp5_cells.sv`, without which that tree does not synthesize. The
top-level testbench passes the tiny case on the same tree (26 passed, 0
failed).

| Part | Result |
|---|---|
| cell models | 9 of 9 cell types modelled (`CCU2C`, `DP16KD`, `EHXPLLL`, `LUT4`, `MULT18X18D`, `ODDRX1F`, `TRELLIS_DPR16X4`, `TRELLIS_FF`, `TRELLIS_IO`) |
| block-RAM modes | 2 passed, 0 failed, 17,140 RAM reads and 7,680 FIFO words equal to the RTL, 474 collisions in the 36-bit RAM |
| whole netlist | first record (trigger 1) read at 17.3 ms, header and 50 keypoint, descriptor and match lines equal to the model |
| target | 22 passed, 0 failed in 28.5 minutes (build 656 s on three cores, run 999 s on two threads) |

In that run the SDRAM model counted 1,581 activates, 16,929 reads, 12,761
writes and 1,239 refreshes with no timing violation, DQ was never driven from
both sides, and no EBR collision occurred. The committed tree without those
working-tree changes was not judged. Its netlist run, on one thread and
without the progress lines, stopped at a 1,150 s limit without a result
line, and its RTL fails the same case by DQ contention.
