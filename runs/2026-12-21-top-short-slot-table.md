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
