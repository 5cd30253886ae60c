# Top-level testbench

`tb_top.sv` runs `lapwing_top` on its pins under Verilator, with two triggered
sensor models, the SDRAM model behind the board delays of the clock and reset
plan, and the USB FIFO host. The host programs the core window, reads the
result ring every 200 µs and writes every ring word to `ring.txt`.
`compare_records.py` decodes the records and runs the bit-exact model on the
frames that each record names, with the same history of previous frames, so
every keypoint, descriptor and match is compared. `scene_hex.py` turns the PGM
frames of `lwscene` into the hex files that the sensors load, and
`test_compare.py` checks the decoder on model output encoded as ring words.

## Cases

`make top-short` (CI) builds the testbench, generates the scenes and runs the
cases two at a time. `make top-resets` and `make top-full` run outside CI.

| Case | Target | Frames | Settings | Reset |
|---|---|---|---|---|
| short | top-short | 256×128, 4 | zero start interval, 40,000-cycle trigger period | none |
| tiny | top-short | 128×64, 4 | start interval 20,000, trigger period 12,000 | none |
| reset-mem-usb | top-short | 128×64, 4 | zero start interval, trigger period 12,000 | memory at the first admission after record 1 (scenario S2), then USB at the first admission after record 2 |
| reset-core, reset-memrd, reset-pixl, reset-pixr | top-resets | 128×64, 4 | as reset-mem-usb | that domain, at the first admission after record 1 |
| full | top-full | 1280×800, 4 | register defaults (60 Hz trigger, 25 ms start interval) | none |

Every short case runs with drifting clocks (left pixel clock +100 ppm, right
pixel clock at 71.4 MHz −100 ppm, oscillator +50 ppm), random USB stalls on
30% of cycles in each direction and 16 pixel clocks of line blanking, and it
stops after three records (four with two resets). A reset is set off by a
`CONTROL` write sent right after an admission, so it lands in that pair's
replay. A memory reset empties the result ring, so records written but not
yet read are lost. The testbench logs every header that the formatter takes
(`headers.txt`), and for that case the compare rebuilds the frame history
from the log and compares the records that were read.

The frame timer takes a new period only at its next trigger, so every short
run spends its first 16.7 ms at the reset period before the short one
applies (about 50 s of each run).

## Checks

Each run ends with `N passed, N failed`, and the compare script adds its own
checks to those of the testbench. A missing result line, an undecodable
record or a run that times out counts as a failure. The testbench stops
reading the ring at an arbitrary word, so a record cut off by the end of the
ring data is reported and not compared.

| Check | How |
|---|---|
| records equal the model | every record decoded and compared line for line |
| no descriptor write lands in a busy set | the reader state of each set is rebuilt from the matcher and formatter handshakes: a write to a set while a pairing or a readout of it is in progress, a write to a set that was not granted, or a grant of a set whose temporal pairing has not run or that the scheduler marks busy, fails |
| slot ownership | a capture write command to a locked slot, or a replay or patch request taken by the memory side for an unlocked slot, fails |
| slot table | its `protocol_error` bits stay clear |
| frame events | no writer lost a frame event to a full channel |
| SDRAM pins | the SDRAM model's timing checks, and no read capture edge with DQ driven by both the SDRAM and the FPGA |
| USB pins | the host model's protocol checks |
| triggers | left and right rise together |
| resets | each reset was seen in mid-traffic; after a USB reset a NOP offered in the first `clk_usb` cycle is answered; after a memory reset the scheduler's newest table is empty and the cut replay ended with the error flag |

With `+verbose` the testbench also prints each set grant, pairing and abort.

Each new check was seen to fail once on a planted fault. The busy-set check,
on a scheduler whose busy flag leaves out the temporal reader (`set_busy =
set_own | set_readout`), reported in the short case a set granted while its
temporal pairing was pending and writes into a set that a pairing was
reading. On a slot table that grants without setting the lock bits and flags
every good release, the slot-ownership check reported 78 replay and patch
reads of unlocked slots in the tiny case, the protocol-error check read
`100`, and two records differed from the model. The contention check fails
on the SDRAM controller as committed (see below).

## Known issues

- READ to WRITE turnaround of the SDRAM controller. The controller issues a
  WRITE five cycles after a READ (`TurnaroundGap = CAS_LATENCY + 2` in
  `lws_sdram_ctrl.sv`) and drives DQ from that cycle. By the read-capture
  figures of the clock and reset plan, the data of the READ is at the FPGA
  pads from 11.1 to 13.8 ns after the launching edge of its CL-th cycle, which
  is 3.6 to 6.3 ns after the FPGA has started to drive the write. The
  capture register then takes the write data, and the testbench reports DQ
  driven from both sides. In the short cases, where capture writes wait
  almost all the time, the last word of a patch visit is often followed by a
  capture write. Descriptors then differ from the model's, and result-ring
  words read back corrupted, so records fail to decode.
  The failing case: `make top-short`, case tiny, record 0 (trigger 1), left
  descriptor 0, patch at x0 = 70, y0 = 2, word 25 of line 29 read as
  `e7e7e7e6` instead of `85848484`. With `TurnaroundGap = CAS_LATENCY + 3`
  the same case is bit-exact. The controller is outside this testbench, so
  nothing here hides the fault.
- The `protocol_error` and `entry_held` outputs of the slot table reach no
  register yet. Only the testbench reads them.
- Scenario S1 (memory reset between replay and the patch reads of a
  single-camera pair) is not run. It needs a camera loss followed by a memory
  reset at a chosen point of the pair, and the testbench has no loss
  scenario yet.
- The core, read-capture and pixel resets run only under `make top-resets`,
  outside CI. For those, and for the memory reset, the transfers offered in
  the first cycle after the reset are the live traffic, not a transfer that
  the testbench places on that cycle. Only the USB reset has one.
- A memory reset holds CKE low for the 16 reset cycles and stops refresh
  until the controller has initialized the SDRAM again. The SDRAM model
  reports each of those cycles (`CKE low; power-down and self refresh are not
  used`, 48 in reset-mem-usb), because it has no notion of a
  re-initialization. Either the controller keeps CKE high through its reset
  or the model accepts a new initialization sequence.
- `make lint-top` stops on `lw_core`, which leaves the scheduler's
  `protocol_error` output unconnected.
