# Short top-level runs with the slot table

`make top-short` on the working tree of commit 3a95d7c, with
`lws_slot_table` in place of the placeholder that refused every lock, the
frame events and slot responses merged into one ordered channel, and the
cases of the top-level testbench notes (short, tiny, reset-mem-usb, two at a
time). Before the slot table the target ended 18 passed, 4 failed, with no
record compared.

## What failed and what we changed

The first runs with the slot table admitted pairs, and the 128×64 case with
the old settings (one trigger every 4.2 ms) compared three records bit-exact.
With short trigger periods, capture writes wait nearly all the time, and
three faults showed.

The testbench fed the SDRAM model the FPGA's DQ drive through an event
control on the DQ net and the drive flag. A write of the word already on the
bus changed neither, so the model reported `write without data driven`
(653 times in the 256×128 case). The board model now samples the pad
registers just after each `clk_mem` edge. A pad-level check, write command
against drive enable at the FPGA pins, never fired.

The SDRAM controller issues a WRITE five cycles after a READ
(`TurnaroundGap = CAS_LATENCY + 2`) and drives DQ from that cycle. By the
figures of the clock and reset plan, the last read word is still at the FPGA
pads when the read capture edge comes. We added a testbench check for this
(DQ driven from both sides at a `clk_mem_rd` edge). A patch-word checker run
once showed the effect: in tiny, record 0, the patch at x0 = 70, y0 = 2 read
word 25 of line 29 as `e7e7e7e6` instead of `85848484`, and only last words
of visits were wrong. Result-ring words are corrupted the same way. This is
not fixed here, because the controller belongs to the SDRAM side. A local
copy with `CAS_LATENCY + 3` (not committed) makes the same cases pass.

After a memory reset during a replay, the next pair's keypoints were wrong.
A replay-word checker showed a second error word on each replay stream.
`lws_error_stream` kept answering while the reset lasted, after the one
request it owed had been answered, and the core took the extra word as the
first word of the next replay. The slot-response path of
`lws_memory_crossing` had the same fault. Both now give one error answer per
outstanding request and hold back FIFO words while the memory domain is in
reset.

| Case | Controller as committed | With `CAS_LATENCY + 3` |
|---|---|---|
| short, 256×128, zero start interval | 14 passed, 3 failed (DQ contention, no record decodes) | 21 passed, 0 failed, 3 records bit-exact |
| tiny, 128×64 | 17 passed, 4 failed (DQ contention, descriptors differ, record 2 does not decode) | 21 passed, 0 failed, 3 records bit-exact |
| reset-mem-usb | 18 passed, 4 failed (DQ contention 1,705 times, no record decodes, SDRAM model) | 26 passed, 1 failed (SDRAM model), every record read bit-exact |
| top-short with the compare self-test | 51 passed, 11 failed, 4 min 13 s with the build, alone on the machine | the cases were run separately |

In reset-mem-usb, the memory reset in the replay after record 1 aborted that
pair, the replay ended with the error flag, the scheduler's newest table was
empty after the reset, and a NOP sent in the first `clk_usb` cycle after the
USB reset was answered. The one check that failed is the SDRAM model, with
48 reports of `CKE low; power-down and self refresh are not used` while the
controller sat in reset. The specification has the SDRAM initialized again
after a memory reset, and the model does not accept that yet. A memory reset
also empties the result ring, so records written but not read are lost. The
testbench now logs every header that the formatter takes, and for that case
the compare rebuilds the frame history from the log and compares the records
that were read.

## Resets outside CI

`make top-resets` ran once, with the controller copy whose turnaround is one
cycle longer, because with the committed controller every case fails on DQ
contention first. Each reset is set off right after an admission.

| Case | Result | Notes |
|---|---|---|
| reset-core | 26 passed, 0 failed | records restart at sequence 0, both epochs bit-exact |
| reset-memrd | 26 passed, 0 failed | the cut replay ended with the error flag, one pair aborted |
| reset-pixl | 27 passed, 0 failed | |
| reset-pixr | 27 passed, 0 failed | |

The first reset-core run failed its two records after the reset. The
testbench numbered the frames it sent by its own trigger count, which goes on
through a core reset while the core's trigger index starts again at 0. The
testbench now restarts its count with the core reset.

## Checks seen to fail on purpose

The busy-set check ran once on a scheduler whose busy flag left out the
temporal reader (`set_busy = set_own | set_readout`) in the 256×128 case. It
reported a set granted while its temporal pairing was pending, and writes
into a set that a pairing was reading. A slot table that grants without
setting the lock bits and flags every good release made the slot-ownership
check report 78 reads of unlocked slots in tiny, the protocol-error check
read `100`, and two records differed from the model. The contention check
fails on the committed controller, as above.

## Not checked

Scenario S1 was not run. The core, read-capture and pixel resets run under
`make top-resets` outside CI. `make lint-top` stops on a port of the
scheduler (`protocol_error`) that `lw_core` leaves unconnected.

## SDRAM pins, read latency and turnaround

`make top-short` and `make top-resets` on the working tree of commit 62459d5,
with the SDRAM changes below and the other uncommitted edits of that tree.
All four open SDRAM faults were fixed at the pins.

The SDRAM model drove a read word from edge n + CL for a whole cycle, a cycle
later than a CL3 part, and the controller's `READ_LATENCY = 7` had been set
against it. The model now drives DQ like the assumed part: on from tLZ after
edge n + CL − 1, the word valid from tAC after that edge to tOH after edge
n + CL, released tHZ after edge n + CL, and the complement of the word (X in
a four-state simulator) outside the valid window. It also checks setup and
hold at its pins and contention at any moment. `READ_LATENCY` is 6, as the
read-capture budget gives. The READ to WRITE gap stays at CL + 2. By tHZ and
the board delays of the budget the bus is then clear by 1.8 ns at the FPGA
pads, and CL + 1 would overlap by 5.7 ns. The earlier contention was the
model's late word and nothing in the controller.

Hold at the SDRAM failed by 1.6 ns because `sdram_clk` left at the same
`clk_mem` edge as the command. It now comes from its own PLL output,
`clk_sdram` at 255°, and `clk_mem_rd` moves from 240° to 135°. The new
margins are 0.21 ns (write data setup) and 0.29 ns (command hold) at the
worst corner. CKE now comes from an I/O register that only the PLL lock and
the board reset clear, so a memory reset re-initializes a part that keeps
CKE high, and the model accepts such a sequence.

Two testbench faults showed on the way. The PLL simulation model ran
`clk_mem` and `clk_mem_rd` at 12 ns (a half period of 3/20 of the oscillator
period instead of 3/32), so every earlier top-level run had the memory side
at 83.3 MHz. And Verilator takes the value of an intra-assignment delay
(`q <= #d x`) at the end of the delay, which only went unnoticed because every
board delay was shorter than that 12 ns period. The board traces are now
queued transport delays.

| Case | Before (first section) | After |
|---|---|---|
| short, 256×128 | 14 passed, 3 failed | 24 passed, 0 failed, 3 records bit-exact |
| tiny, 128×64 | 17 passed, 4 failed | 26 passed, 0 failed, 4 records bit-exact |
| reset-mem-usb | 18 passed, 4 failed | 33 passed, 0 failed, 5 records read bit-exact, SDRAM model 0 violations |
| top-short with the compare self-test | 51 passed, 11 failed | 85 passed, 0 failed |
| top-resets (core, memrd, pixl, pixr) | 26, 26, 27, 27 passed with a CL + 3 copy of the controller | 28, 28, 29, 29 passed, 0 failed, 4, 4, 5, 5 records bit-exact |

```
pass SDRAM model: 0 timing violations
pass DQ never driven from both sides at the FPGA pads (0 times)
pass read words captured inside their valid window (0 of 252234 outside)
pass capture check follows the controller's READ_LATENCY (6)
top-short: 85 passed, 0 failed
```

`make top-short` took 5 min 38 s with the build (64 s) at a load average of
about 8 on the shared machine, above the 5 minutes it must stay under. The
cases ran 180 s (short), 130 s (tiny) and 141 s (reset-mem-usb) two at a
time. The memory side now simulates at its real 133.33 MHz, 1.6 times the
cycles of the earlier runs. That is the likely cause of most of the growth
from 4 min 13 s, but its split from the machine load was not measured. A second run after the last testbench edits gave the same
85 passed, 0 failed in 6 min 46 s at a load average of 12 to 17 (cases 201,
151 and 183 s). It was not timed on an idle machine. Starting reset-mem-usb
first, or running the three cases at once, would take the longest case off
the end of the run.

The tiny case also passed with `+sdram_fast` (fastest pads and traces, read
data earliest). Every new check was seen to fail once on a copy with one
change:

| Change | Run | Result |
|---|---|---|
| `sdram_clk` back on `clk_mem` | tiny, to 600 µs | 213 model violations, first `setup of CKE or a command pin, 0.70 ns before the edge` |
| CKE register cleared by the memory reset | reset-mem-usb | 64 model violations, `CKE low` and `command with CKE low` |
| `clk_mem_rd` at 270° in the PLL model | tiny, to 19 ms | 82,555 of 82,555 captures outside their valid window |
| `TurnaroundGap = CAS_LATENCY + 1` | tiny, to 19 ms | 160 pad contentions, 320 model violations |
| `READ_LATENCY = 7` | `unit-sdram` bench | replay, patch and host data fail |
| model clock 7.0 ns behind the pads | `unit-sdram` bench | `hold of CKE or a command pin, 0.50 ns after the edge` |
| refresh due at 2,100 cycles | `unit-sdram` bench | `no refresh for 2084 cycles` |
| tRAS maximum of 20 cycles in the model | `unit-sdram` bench | `bank 0 open longer than tRAS maximum` |
| model power-up wait 13,400 cycles | `unit-sdram` bench | `no refresh for 13827 cycles` at the memory reset |

`make synth pack` does not elaborate on this tree, because the `EHXPLLL`
declaration in `syn/ecp5_cells.sv` has no `CLKOS3_DIV`, `CLKOS3_CPHASE` or
`CLKOS3_FPHASE`. With those three parameters added in a copy, synthesis and
pack pass (26,994 LUT4, 28,077 FF, 127 DP16KD, 81 MULT18X18D, one
`ODDRX1F`), and nextpnr reports `Derived frequency constraint of 133.3 MHz
for net clk_sdram`.

### Not checked

The budget's thinnest margins (0.21 and 0.29 ns) rest on assumed figures,
and the simulation runs one corner at a time without the PLL skew. No routed
delay of the DQ output flops or of the read retiming path has been read from
a place and route of the whole design with this clocking. The netlist
testbench still has the old board model (a 7.6 ns read return and
intra-assignment delays) and was not run. Scenario S1 is still not run.
