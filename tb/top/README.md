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
| loss-a, loss-b | top-short | 128×64, 4 | start interval 15,000, trigger period 10,000, 600 µs stops | none |
| loss-c | top-short | 128×64, 4 | as loss-a | memory, in scenario S1 |
| loss-full-a, loss-full-b, loss-full-c | top-loss | 1280×800, 4 | register defaults, 50 ms stops | none |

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

## Camera loss

The loss cases stop a sensor's pixel clock with `stop_clock` of the sensor
model. By default the frame in progress is abandoned, as when a cable is
pulled. The front end last samples FV and LV where they were, the outputs
then drop, and after the return the sensor waits for its next trigger. A step
written `C:POINT:resume` (or every step, with `+loss_resume`) keeps the
sensor running from where it stopped instead, so FV and LV are still high
mid-line when the clock returns. Each step of `+loss=C:POINT,...` waits for
its point, stops camera C for `+loss_stop_us` and then waits until the camera
is back in an admitted pair before the next step starts.

| Point | Where the stop begins |
|---|---|
| midline | half way along the middle line of a frame, FV and LV high |
| lastline | half way along the last line of a frame |
| framestart | at the rise of FV, before the first line |
| replay | half a frame of core cycles after the admission of a pair with both cameras |
| descriptors | 100 cycles after the camera's sampler is granted its set |
| matching | 100 cycles after a pairing starts |
| between | half way from the end of a replay to the next admission |
| admission | in the select cycle of an admission |
| pair1, pair2 | after the end of a frame that comes less than half a cycle after an admission, until a quarter period after the first or second trigger that the sensor misses |
| s1 | scenario S1 of the frame-slot handoff, below |

The short cases scale the pair cycle to 15,000 cycles (300 µs) with a
trigger period of 10,000 cycles, the ratio of the register defaults. A 128×64
replay then takes a little under half the cycle and the three pairings of a
pair about two thirds of it, as at full size (the pairings start about 3,300
cycles apart), and a stop of 600 µs lasts two cycles, as 50 ms does at full
size.
With a 12,000-cycle cycle matching took most of the cycle, and admission
slipped to the next trigger now and then even without a loss. loss-a stops
the left camera at midline, replay, descriptors, matching and between, loss-b
at admission, framestart, lastline and a resumed midline and then the right
camera at midline, and loss-c stops the right camera at descriptors, runs
pair1 and pair2 on it and then s1.
`make top-loss` runs the eight points of the left camera at full size in
three runs (midline, replay, descriptors and matching, then between and
admission, then framestart and lastline). Each stop prints its offset from
the last admission as a fraction of the start interval.

In s1 the left clock stops for two stop lengths. The host loop is held from
the loss on, and once the replay of the first right-only pair has ended the
testbench sends the `CONTROL` write with the memory reset bit.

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
| SDRAM pins | the SDRAM model's timing checks (setup and hold at its pins among them), DQ never driven by the SDRAM and the FPGA at once at the FPGA pads, and every read word that the controller takes valid at the pads from 0.5 ns before to 0.5 ns after its `clk_mem_rd` edge |
| USB pins | the host model's protocol checks |
| triggers | left and right rise together |
| loss, each stop | the stop began in the state that its point names, and the camera was declared lost exactly once (`event_loss` of the scheduler) |
| loss, the other camera | every admission interval is at most the start interval plus 200 cycles (the lock request and grant add 13 to 15), and a pair lacks a camera only between that camera's stop and its first pair after the return |
| loss, rejoin | the first record after the stop with both cameras comes from the first or second trigger after the sensor could take one again (the return, or the end of a resumed frame) |
| loss, previous frame | that record names the last record with the camera as its previous frame, and pair1 and pair2 leave exactly one and two records without the camera |
| S1 | the memory reset began after the replay and before any patch read or set grant of the right-only pair; no read or release of its pair entry reached the slot table before that entry was locked again; the pair was aborted without a record, and the next record took its sequence number |
| previous frames | the compare checks each record's previous sequence numbers against the model's |
| resets | each reset was seen in mid-traffic; after a USB reset a NOP offered in the first `clk_usb` cycle is answered; after a memory reset the scheduler's newest table is empty and the cut replay ended with the error flag |

With `+verbose` the testbench also prints each set grant, pairing and abort.

Each new check was seen to fail once on a planted fault. The busy-set check,
on a scheduler whose busy flag leaves out the temporal reader (`set_busy =
set_own | set_readout`), reported in the short case a set granted while its
temporal pairing was pending and writes into a set that a pairing was
reading. On a slot table that grants without setting the lock bits and flags
every good release, the slot-ownership check reported 78 replay and patch
reads of unlocked slots in the tiny case, the protocol-error check read
`100`, and two records differed from the model. The SDRAM checks failed on
copies with one change each: with `sdram_clk` back on `clk_mem` the model
reported command setup 0.70 ns before the edge, with `clk_mem_rd` at 270°
every capture was outside its valid window, with a READ to WRITE gap of
CL + 1 the pads saw 160 contentions, and with CKE cleared by the memory reset
the model reported CKE low in reset-mem-usb.

The loss checks were each seen to fail on a scratch copy, run with shortened
step lists on the loss scenes and the earlier 12,000-cycle short cycle. A scheduler whose frame events never clear the
lost flag (L:midline) failed "every step ran", the missing-camera check (24
pairs without the left camera) and the rejoin check. A scheduler that takes
every camera's previous frame from the last pair (R:pair1) failed the
previous-frame check of the testbench (record 3 named record 2 instead of 1)
and the compare's previous-frame check. A scheduler that keeps its slot locks
through a memory reset (L:s1) sent two messages of the aborted entry to the
slot table after the reset, and the slot table flagged them. A scheduler that
does not abort a pair on a memory reset (L:s1) failed "aborted without a
record", and the slot-ownership check saw its patch reads of an unlocked
slot. A scheduler that keeps an aborted pair's sequence number failed the
S1 sequence check. A testbench copy that expected the interval 1,000 cycles
shorter, waited four frame times instead of half of one into the replay and
made the pair1 stop miss two triggers failed the interval, replay phase and
missed-pair checks. On the committed
design, a stop of 1 µs (under the 64-cycle limit) failed "declared lost
once", and a right pixel reset after record 1 failed the no-reset check. The
1 µs stop also cut the left frame, so that trigger formed no pair and one
admission interval was 16,002 cycles, which the interval check reported. The
compare without `--ring-cuts` failed on the loss-c ring, and with
`--ring-cuts 1` on a copy of it with a second record cut by hand.

## SDRAM board

The board model delays every SDRAM line by its pad and trace time from the
SDRAM budget of the clock and reset plan, counted from the launching
`clk_sdram` or `clk_mem` edge. The default corner puts write data as late
(3.1 ns behind the SDRAM clock) and the command as early (0.7 ns ahead of it)
as the budget allows, which are its two thinnest margins. `+sdram_fast` runs
the fastest pads and traces, where read data comes earliest and the part
drives DQ soonest after a READ. Neither corner adds the PLL skew, so the
simulated margins are wider than the budget's.

| Line | Default | `+sdram_fast` |
|---|---|---|
| `sdram_clk` at the part, from `clk_sdram` | 4.5 ns | 3.3 ns |
| command, address and byte masks at the part, from `clk_mem` | 3.8 ns | 3.3 ns |
| DQ drive at the FPGA pads, from `clk_mem` | 7.0 ns | 3.5 ns |
| DQ trace, FPGA to part | 0.6 ns | 0.3 ns |
| DQ trace, part to FPGA | 0.5 ns | 0.3 ns |

The delays are queued transport delays (`board_delay`, next to the SDRAM
model in `tb/models/sdram_model.sv`), because Verilator takes the value of an
intra-assignment delay (`q <= #d x`) when the delay ends, not when it starts,
which breaks any delay longer than the time between two changes of its input.

## Known issues

- The `protocol_error` and `entry_held` outputs of the slot table reach no
  register yet. Only the testbench reads them.
- The loss cases at full size cover only the left camera's eight points
  (`make top-loss`). The right camera, one and two missed pairs and scenario
  S1 run only in the short cases.
- The core, read-capture and pixel resets run only under `make top-resets`,
  outside CI. For those, and for the memory reset, the transfers offered in
  the first cycle after the reset are the live traffic, not a transfer that
  the testbench places on that cycle. Only the USB reset has one.
- `make lint-top` stops on `lw_core`, which leaves the scheduler's
  `protocol_error` output unconnected.
