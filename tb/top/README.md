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
cases six at a time. `make top-resets`, `make top-full`, `make top-loss`, `make top-modes`,
`make top-ports`, `make top-rate` and `make top-rate-host` run outside CI.

| Case | Target | Frames | Settings | Reset |
|---|---|---|---|---|
| short | top-short | 256×128, 4 | zero start interval, 40,000-cycle trigger period | none |
| tiny | top-short | 128×64, 4 | start interval 20,000, trigger period 12,000 | none |
| reset-mem-usb | top-short | 128×64, 4 | zero start interval, trigger period 12,000 | memory, its source driven in the middle of a `clk_mem` cycle in which the controller holds a command, which must still reach the pins whole (`memasync`), at the first admission after record 1 (scenario S2), then USB after record 2 |
| reset-chain | top-short | 128×64, 4 | as reset-mem-usb | read capture, left pixel, right pixel and core, one after each of records 1 to 4 |
| reset-core, reset-mem, reset-memrd, reset-pixl, reset-pixr, reset-usb | top-resets | 128×64, 4 | as reset-mem-usb | that domain alone, at the first admission after record 1 |
| reset-memrd-host | top-short, top-resets | 128×64, 4 | as reset-mem-usb | read capture, then read capture ended in the cycle in which the bridge's own waiting host read is taken (`memrd-host`) |
| reset-cut-a, reset-cut-b | top-resets | 128×64, 4 | as reset-mem-usb | board reset 100 ps before, 100 ps after and half a cycle before the edge at which the I/O registers would take a write and a read (a), an activate and a refresh (b) (`memcut-*`), then memory through `CONTROL` |
| reset-core-replay | top-short, top-resets | 128×64, 4 | as reset-mem-usb | core, about 5, 30, 60, 90 and 120 µs after an admission, in that pair's replay (`core-replay-D`) |
| reset-core-patch | top-short, top-resets | 128×64, 4 | start interval 20,000, trigger period 12,000 | core, as the memory side takes the 5th, 10th and 15th patch request after an admission, after its replay (`core-patch-N`) |
| reset-osc | top-short, top-resets | 128×64, 4 | as reset-mem-usb | oscillator held for 2, 7 and 20 µs, so the PLL loses lock and every domain is reset (`osc-D`) |
| reset-core-frame | top-short, top-resets | 128×64, 4 | as reset-mem-usb, left sensor free-running with 20 and then 4 pixel clocks of vertical blanking | core, twice in each step: to restart the numbering, then in the middle of the left frame of trigger 1 while the right sensor sends its frame of that trigger (`core-frame-B`) |
| reset-mem-patched | top-short, top-resets | 128×64, 4 | as reset-mem-usb | memory, its source driven 10, 90 and 170 `clk_core` cycles after the last patch word of an admitted pair, before the pair's read request (`mem-patched-N`) |
| reset-mem-patch | top-resets | 128×64, 4 | start interval 50,000, trigger period 12,000 | memory, in the descriptor phase of six pairs: with the request for keypoint 1 or 8 waiting at the core's patch request port (`port-K`), while the sampler offers the request for keypoint 3 (`offer-K`), and after 0, 100 and 250 words of the patch of keypoint 2, 5 and 10 (`words-K-W`) |
| reset-mem-empty | top-short, top-resets | 128×64, 4, frames 1 and 3 flat | start interval and trigger period 9,692 (the 8,192-cycle replay plus 1,500) | memory, 10, 90 and 170 cycles into a span in which a pair without candidates has ended its replay and waits behind the samplers of an older pair that has every patch word (`waiting-N`) |
| full | top-full | 1280×800, 4 | register defaults (60 Hz trigger, 25 ms start interval) | none |
| ports-time-fast | top-short | 128×64, 4 | zero start interval, trigger period 12,000, core clock +50 ppm, 1 kHz sync from 17.4 ms, run to 21 ms | none |
| ports-time-slow | top-short | 128×64, 4 | as ports-time-fast, core clock −50 ppm, 1 kHz sync stopped at 18.2 ms | none |
| ports-host | top-short | 128×64, 4 | start interval 20,000, trigger period 12,000, host command script with three trace captures | none |
| ports-time10-fast | top-ports | 128×64, 4 | zero start interval, trigger period 100,000, core clock +50 ppm, 10 Hz sync from 5 ms with one 102 ms interval after the fourth edge, run to 430 ms | none |
| ports-time10-slow | top-ports | 128×64, 4 | as ports-time10-fast, core clock −50 ppm, 10 Hz sync stopped after its third edge, run to 425 ms | none |
| modes-offset | top-short | 128×64, 4 | trigger period 12,000, start interval 18,000, `PAIR_WINDOW` 5,760, right sensor up 0, 77, 153 and 230 µs after a trigger, trigger delays stepped up to 100 µs, 1 kHz sync from 10 µs | none |
| modes-size | top-short | 128×64, 192×64 and 128×96, 4 each | trigger period 16,000, start interval 20,800, four size changes | none |
| modes-ring | top-short | 256×128, 4 | zero start interval, trigger period 26,000, 128 KB ring, host stalled until the ring is full and 1.5 ms longer | none |
| modes-full-0, -5300, -10700, -16000 | top-modes | 1280×800, 4 | register defaults, 16 pixel clocks of line blanking, right sensor up 0, 5.3, 10.7 or 16 ms after trigger 1, trigger delays stepped up to 2 ms, three admissions | none |
| loss-a, loss-b | top-short | 128×64, 4 | start interval 15,000, trigger period 10,000, 600 µs stops | none |
| loss-c | top-short | 128×64, 4 | as loss-a | memory, in scenario S1 |
| loss-full-a, loss-full-b, loss-full-c | top-loss | 1280×800, 4 | register defaults, 50 ms stops | none |
| loss-full-d, loss-full-e | top-loss | 1280×800, 4 | register defaults, right camera stopped 50 ms mid-line and in the descriptor phase (d), and for exactly one and two pairs (e) | none |
| loss-full-f | top-loss | 1280×800, 4 | register defaults, scenario S1 | memory, in scenario S1 |
| readout | top-readout | 256×128, 4 | zero start interval, trigger period 26,000, `RATIO_Q8` 0, 128 KB ring, host stalled until full, stepped into a left descriptor readout with 64-word reads, held until both sets are held by the readout reason alone for 10,000 cycles | none |
| rate-short | top-short, top-rate-short | 128×64, 4 | start interval 20,000, trigger period 12,000, no USB stalls, triggers stopped 500 µs after the 14th (16 counted), runs to the last record | none |
| rate | top-rate | 1280×800, 8 | register defaults, no drift or stalls, triggers stopped after 62, runs to the last record | none |
| rate-host-short | top-short, top-rate-host-short | 128×64, 4 | as rate-short, with the host load | none |
| rate-host | top-rate-host | 1280×800, 8 | as rate, with the host load | none |

The host load (`+host_load`) writes a 4 KB pattern into the host scratch
area at 0x0140_0000 once the SDRAM is initialized, then reads it back with
256-word `MEM_READ` commands until the run ends, each sent as soon as the one
before has been answered. The main loop still reads the ring 200 µs after
each read, and the two take turns on the link. The summary table of every
rate case gives the host port's words by source (`MEM_READ`, `RING_READ`,
result writes), the cycles charged to the host credit per 1,024-cycle window
and the windows that ended with the credit spent.

Every short case runs with drifting clocks (left pixel clock +100 ppm, right
pixel clock at 71.4 MHz −100 ppm, oscillator +50 ppm, which the PLL model's
1 ps rounding turns into about −100 ppm on the core clock and none on the
memory clocks), random USB stalls on
30% of cycles in each direction and 16 pixel clocks of line blanking, and it
stops after three records (four with two resets, five in reset-core-patch,
reset-osc and reset-core-frame, six in reset-chain and seven in
reset-core-replay).
`+resets=D,E,...` sets off a reset of D at the first admission after record 1
(`+reset_after`), E after the next record, and so on, so that each lands in
that pair's replay. Every domain is reset alone. CI runs all six domains in
two cases, and `make top-resets` repeats each in its own run on another
scene, so that a failure points at one domain.

Three kinds of reset are placed more closely. `core-replay-D` sends the
`CONTROL` write about 1.9 µs (the usual latency of the write) before D µs
after the admission, so the core reset lands in the middle of the replay of
both cameras. `core-patch-N` sends it as the memory side takes the Nth patch
request after the admission, so the reset lands while a patch read is open
on the memory side, and the case spaces its admissions so that no replay runs
then. The testbench checks that each reset landed where its name says and
prints the replay or patch word that each camera had reached. After each
core reset the host programs the core window again and the records are
compared as in any other case. A frame that the sensors are still sending
when the reset lands keeps its image (a busy sensor ignores the triggers of
the restarted frame timer), and its record carries the trigger index from
before the reset, ahead of the new indices. `osc-D` holds `osc_clk` for D µs. The PLL
model loses lock when the oscillator comes back and locks again about
0.64 µs later, which resets every domain as the board reset does. The host
then restarts the link and the core window, writes 64 words to the host
scratch area with `MEM_WRITE` and reads them back with `MEM_READ`.

`core-frame-B` puts a core reset in the middle of a frame of a sensor with
short vertical blanking. With `+left_free_run=B` the left sensor streams from
the run's first trigger on. It starts each frame B pixel clocks after FV of
the one before falls, ignores the triggers and sends the scene frame of the
latest trigger before each frame start. The right sensor stays triggered.
Each step first resets the core to restart the numbering. Once the right
sensor is idle, the host writes the window about 35 µs after a left frame
start, so trigger 1 comes about 80 µs before the next left frame start and
the right sensor takes it. The second core reset lands half way from that
left frame's start to the end of the right sensor's frame of trigger 1. As
soon as the right sensor is idle, the host writes the window again. Trigger
1 of the new numbering then comes at least 20 µs before the cut left frame
ends, so the frame does not age out, and the right sensor takes it. Its
frame completes before the left frame after the cut one, which leaves the
cut frame, of index 1 in the old numbering, among the two newest left frames
with the index of the new right frame. The two must not pair. Both resets
force the source of the core reset synchronizer low for 16 cycles.

With an idle memory the frame-complete event reaches the core about 0.23 µs
after FV falls at the pins, and a frame start about 0.09 µs after FV rises,
so the event of the cut frame comes after the next frame start only with
less than about 10 pixel clocks of blanking. On the scheduler that takes a
camera's frames once it has seen a frame start since the reset, 8 and
4 clocks gave the wrong pair and 12 and 20 did not. reset-core-frame runs a
step with 20 clocks and then one with 4.

The loss of lock and the board reset both take CKE low at once. The SDRAM
model follows the part's CKE truth table. CKE registered high at one edge
enables the next, so a command at the edge where CKE is first seen low is
taken and enters clock suspend, power-down or self refresh (a REFRESH), and
later commands are ignored until CKE is seen high again. The model allows
CKE low only while the FPGA is in this power-up state. It then wants the
whole initialization again, 100 µs of NOP from the end of the power-up
state, PRECHARGE ALL, two REFRESH and LOAD MODE REGISTER, and it fails a
command taken at the falling edge that its bank state table rejects. Each
such command is printed and counted. For example, the PLL model stops its
clocks while out of lock, so the READ that the command I/O registers held
when lock was lost reaches the part at the first edge after the relock, as
CKE falls. That is legal, because the part had not taken it before the stop.

`mem-patched-N` waits until every patch of the pair admitted after the
record has arrived at the core, that is until the patches taken since each
camera's set grant match the sampler's descriptor count, and drives the
memory reset source low N `clk_core` cycles later for 16 cycles. The core sees
the reset about three cycles after that, and the pair's read request would
follow its last patch word by about 190 cycles. The pair owes no patch word,
so it must keep its record (its header is taken by the formatter, and the
record is dropped in emission only if the reset cuts it), and only the
younger pairs in flight at the reset may be aborted. The compare checks the
record itself.

`+memresets=P,...` places a memory reset in the descriptor phase of a pair,
one pair per point, from the first admission after record 1 on. The source of
the memory reset synchronizer is forced low 10 ns after a `clk_core` edge E
and held for 16 `clk_core` cycles. `rst_mem_n` then falls at the third
`clk_mem` edge, 25 to 32.5 ns after E whatever the phase of the two clocks,
and the core sees the reset from edge E + 3. E is taken from the sampler's
list read, which comes three cycles before its request reaches the port
(`port-K`, one cycle later for `offer-K`), or from the word count of the patch
it is taking (`words-K-W`). The host loop is held from before the admission,
and the records of older pairs are read before the reset, so no record is
wiped from the ring and the compare runs without `--ring-loss`.

`waiting-N` is placed by the state of the scheduler instead. In
reset-mem-empty the odd triggers send flat frames, which give no candidate,
and the even ones textured frames with 26 to 32 keypoints per camera. The
testbench counts the candidates of each replay and looks for a span in which
exactly two pairs are in flight. The older one has every patch word in and a
sampler still working on its last descriptors. The younger one uses both
cameras, gave no candidate, has ended its replay and has neither list sampled
nor granted. The source is forced N cycles into such a span, 10 ns after the
edge as above, provided no record is in the result path, and the testbench
checks and prints the state in the cycle in which the core sees the reset:

```
pass memreset waiting-10: the core saw the reset 3 cycles after the force edge, 13 cycles into the span (pair 2 (trigger 3) without candidates, replay ended 9529 cycles before, lists waiting; pair 1 (trigger 2) left sampler sampled, right sampler still working with 31 of 31 patches in)
```

A span lasts about 187 cycles, the sampler's work after its last patch word,
and one comes every four triggers. A span that is past N cycles when the
result path becomes idle is skipped and counted. The host loop is held from
the start of the search, because draining the ring over the stalled link
takes longer than four triggers, so the reset wipes the records not yet read
and may cut one that the last read took in part. The compare therefore runs
with `--ring-loss` and `--ring-cuts 3`. Each later point first waits until
the records of both pairs of the point before have been read, so the compare
sees every pair that a reset hit. Neither pair may be aborted, and both must
reach the formatter with their own sequence numbers and triggers.

Most resets are set off by a `CONTROL` write. `memasync` instead drives the
source of the memory reset synchronizer low 2.9 ns into a `clk_mem` cycle in
which the controller's output register holds an activate, read or write, so
the reset clears that command before the I/O registers take it. The source is
held for 16 `clk_core` cycles, as long as a soft reset.

In the first cycle after each reset ends the testbench places a transfer and
checks its outcome against the reset rules of the specification. After a core
or memory reset the bridge cannot reach the port in that cycle, because its
own side is reset too, so the transfer is driven onto the port, and the
testbench checks that the bridge stays idle over every cycle of it.

The `memcut-*` resets drive the board reset pin at a set phase around the
`clk_mem` edge at which the I/O registers would take a command, and nothing
is forced on the pads. In every run with a memory reset the testbench checks
each `clk_mem` edge. The 23 command, bank, address and mask pads and the DQ
output enable must take exactly what the controller's output register held
after the edge before, so that register may not change between edges. A
change there is reported with every mix of the old and new pins that the
SDRAM model's bank state table rejects. At an edge that sees `rst_mem_n` low
the register must take NOP, bank and address 0, masks set and output enable
off, and `rst_mem_n` itself must fall at a `clk_mem` edge. After each reset
the pads must show only NOP for 100 µs from the last command, then PRECHARGE
ALL, two REFRESH and LOAD MODE REGISTER, with no SDRAM model violation.

| Domain | Transfer | Expected |
|---|---|---|
| core | register read of `ID`, driven onto the core's register port (the bridge's own side is idle after the reset) | accepted, or held off by ready, and answered `LWKP` |
| memory | one-word host read, driven onto the SDRAM side's host port (the bridge sees the port busy and none of the word), with the reset held back until every older pair's record has left the result path | held off by ready until the SDRAM initialization ends, then one word with `last` and no error |
| read capture | none in `memrd`; in `memrd-host` the bridge's own 128-word `MEM_READ`, whose second visit waits for the host credit and is taken in the first cycle after the reset | the second visit answered with zero words and the check byte inverted |
| left or right pixel | FV rising at the front end: the reset source is driven from 1 to 21.5 pixel clocks after the sensor takes its trigger, so the reset ends in the cycle before FV arrives | the frame is captured, its frame-complete event has no discard |
| USB | `NOP` at the pins | answered |

A pair whose patch words are all in outlives a memory reset and writes its
record, so the result DMA could take a visit of its own while the forced read
waits out the SDRAM initialization, and the force would hide it. The memory
reset of a `mem` or `memasync` run is therefore set off once no pair older
than the admitted one is left and the result path, bridge included, has been
empty for eight `clk_mem` cycles.

A pixel case also resets its domain through `CONTROL` 20 µs into a frame
first. That frame must be discarded and counted once, the other camera's
count must not move, and neither reset may make the camera count as lost. A memory reset empties the result ring, so records written but not
yet read are lost. The testbench logs every header that the formatter takes
(`headers.txt`), and for that case the compare rebuilds the frame history
from the log and compares the records that were read.

The configuration writes a zero period first, which stops the frame timer at
once, and then the short period, which restarts it, so no case waits for a
trigger at the reset period.

The ports cases run to a time (`+run_until_us`) or to the end of their host
script instead of to a record count, and then read one more record. The
sync source is a case option: `+sync_period_us`, `+sync_first_us`,
`+sync_stop_us`, and `+sync_long_after` with `+sync_long_us` for one longer
interval. `+osc_ppm` sets the core clock's offset. The PLL model rounds every
derived half period to 1 ps, so a steady oscillator cannot put the core at
±50 ppm (a half period of 9,999.5 ps). The case dithers the oscillator period
between two values whose core half periods straddle the target, and checks
the mean core period it measures. The same rounding means that `+drift` moves
the core clock by about −100 ppm and the memory clocks not at all, not by the
+50 ppm set on the oscillator.

The timestamp cases log the time of every sync edge at the pin and of every
FV rise of each sensor (`timestamps.txt`). `compare_records.py --timestamps`
rescales the sync index and cycles of each present camera as the host does,
with the true length of the interval whose cycles the record carries, and
compares the result with the FV rise of the record's trigger index. The
1 kHz cases keep CI short. Only the 10 Hz cases of `make top-ports` test the
drift over the slowest sync interval of the specification, and they take
about an hour each.

The host case holds the main loop's ring reads while its own commands run and
reads the ring itself in between, so the records stay compared. Frame slot
contents are checked against the frame that the slot's last frame event
names (or a frame being captured into it), and the trace records against
the trace groups that the testbench builds from the same core signals in
every cycle from the arm.

### Start offsets, size changes and the small ring

The sensors are triggered, so a start offset between them cannot shift
their exposures apart. We read a start offset as a sensor that comes up at a
different moment relative to the frame timer. In the offset cases the left
sensor answers every trigger. The right one stays in standby (it ignores
triggers, with its pixel clock running) until an offset after trigger 1 and
then answers every trigger. In modes-offset it goes back to standby after
four admissions and comes up again at the next offset, so one run covers
four offsets. On top of that, each sensor steps its trigger-to-frame-start
delay through eight values from 40 pixel clocks up to a largest delay, one
step per frame, in a different order on each side. The specification
bounds each camera's delay by the pairing window, so the start difference of
a pair is bounded by `PAIR_WINDOW` too. The modelled sensor reads out one
frame at a time, so its delay plus its readout must fit in a trigger period,
which leaves 100 µs at short size and 2 ms at full size (with 16 pixel
clocks of line blanking), below the 8 ms of the default window. The short
case scales the full-size figures by its trigger period (12,000 of 833,333
cycles): the window becomes 5,760 cycles, the offsets 0 to 230 µs and the
start interval 18,000 cycles, so the expected rate stays two admissions
every three triggers.

Because the frame timer restarts at the period write, the first records of
modes-offset come about 0.5 ms after the reset, before the sync source has
given two edges. Their timestamps are stale by the first rule of the
specification and cannot be rescaled, so the compare holds such a record to
its trigger delays and window flags and checks each stale bit against the
sync edges at the pins. The case starts its 1 kHz sync 10 µs after time
zero, so only the records before 1.01 ms are stale (the first two), and
the compare wants at least 12 start differences from fresh timestamps
(`--start-differences`).

In modes-size every step writes `FRAME_WIDTH` and `FRAME_HEIGHT` and gives
both sensors the new size, which each sensor takes at its next frame start,
as the capture writers do. The four steps land at four moments relative to a
frame F: before its trigger (F has the new size), while both sensors send F
(F keeps the old size), between the left and the right start of F (F is old
on the left and new on the right, so it must not pair), and after F is
complete in both cameras but before its admission (F is replayed at the old
size while the registers hold the new one). The split frame is chosen so
that it would be admitted at once if it paired. At its trigger the right
sensor's delay is set so that the left frame completes before the start
interval runs out and the right one just after. The start interval of 1.3
trigger periods lets that phase come round within a few triggers. Each step
waits for two admissions at the size before it. The frames of the other sizes come from
the same scene seed, one folder per size, and the compare runs the model on
each record's frames at that record's size.

In modes-ring the host sets `RING_SIZE` to 128 KB, the smallest the register
takes, and reads nothing until `RING_STATUS` shows the ring full. It holds
off 1.5 ms longer, clears run so that no new records follow, and reads as
fast as the link allows until every admitted pair has its record, which
ends the run. The formatter stall is counted in the three descriptor readout
states, which the testbench names (`DescRequest`, `DescBeats`, `DescWord`)
rather than numbers, because the encoding moves when the formatter gains a
state.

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
| pair frames | with `+pair_frames`: each frame at the sensor pins belongs to the latest trigger before its FV rise, or to the next trigger if that follows within 1 µs, and the index of its frame-complete event must name one of the two. A camera's frame events come in the order of its frames and name the slot that then holds the frame, and the slots of an admitted pair give its frames. Every header that the formatter takes, and in the compare every record read, must come from the left and right frame of one trigger and carry that trigger's index. The compare runs the model on the scene frames that the sensors sent |
| no descriptor write lands in a busy set | the reader state of each set is rebuilt from the matcher and formatter handshakes: a write to a set while a pairing or a readout of it is in progress, a write to a set that was not granted, or a grant of a set whose temporal pairing has not run or that the scheduler marks busy, fails |
| slot ownership | a capture write command to a locked slot, or a replay or patch request taken by the memory side for an unlocked slot, fails |
| slot table | its `protocol_error` bits stay clear |
| frame events | no writer lost a frame event to a full channel |
| SDRAM pins | the SDRAM model's timing checks (setup and hold at its pins among them), DQ never driven by the SDRAM and the FPGA at once at the FPGA pads, and every read word that the controller takes valid at the pads from 0.5 ns before to 0.5 ns after its `clk_mem_rd` edge |
| USB pins | the host model's protocol checks |
| SDRAM clock phase | while the PLL is locked, `clk_sdram` rises 3.28 ns (157.5°) ± 50 ps after every `clk_mem` rise and before the next one, in every case. After an oscillator stop at least one edge must be checked after the last relock |
| replay and patch streams | reset cases: every replay or patch word that the core takes answers a request that it made since its own reset, in request order per camera, and each stream ends with `last` on its final word (W·H/4 for a replay, 256 or 288 for a patch) or earlier with the error word |
| oscillator stops | the PLL loses lock once at each stop, and the 64 words written after the relock read back as written |
| triggers | left and right rise together |
| resets | each reset was seen in mid-traffic, and the transfer placed in the first cycle after it had the outcome in the table above; after a memory reset the scheduler's newest table is empty and the cut replay ended with the error flag |
| ports between domains | on every handshake of the crossings at the top level (frame events, slot messages, replay and patch requests and data on both sides, capture writers, register bus, result and trace ports, host port of the SDRAM side) and at the USB strobes: no transfer while the port's own domain is in reset, and none more than three of its own cycles into the partner domain's reset unless it is the error completion that the reset rules ask for. A register access already taken by the bridge completes after a USB reset, and the result DMA keeps writing through one, so those ports are checked against their own domain only |
| SDRAM re-initialization | the model learns of a memory reset in step with the commands at its pins (a flag registered like the I/O registers and delayed like the command lines). From then on any command while the controller is in reset, or before PRECHARGE ALL, is a violation, the usual initialization checks follow (two refreshes tRFC apart, mode register, tMRD), contents written before the reset read back as unwritten, and the number of re-initializations must equal the number of memory resets |
| read-capture reset | every read that the arbiter grants while the memory side sees the reset is a phantom visit, which never reaches the SDRAM. Reads of a visit granted before are counted and printed |
| frame timestamps | every timestamp that is not stale, rescaled, within 1 µs of the FV rise at the sensor pins |
| stale flag | each camera's stale bit equals the three rules of the specification evaluated on the pin times, except within 1 µs of a threshold, and each rule the case names is seen in some record |
| core clock offset | mean core period within 1 ppm of the `+osc_ppm` offset |
| host responses | every command of the script gets the status and payload length that Lapwing interface gives, with a good check byte; `LINK_ERRORS` counts the error responses and the time-out |
| host memory access | scratch words read back as written across a 2 KB boundary, ring words read by `MEM_READ` equal those that `RING_READ` gave, a refused write leaves its slot alone, a write with a wrong check byte writes nothing, slot words belong to the slot's frame |
| sensor control | `SENSOR_CONTROL` pulls `cam_l_scl` low at the pin and `SENSOR_INPUT` shows it |
| trace records | header, T equal to the pre-trigger depth, N = 2,048, and every sample equal to the testbench's bus values, counted from the cycle after the arm write |
| trace readout | admissions keep their pace while a trace is read: a gap between admissions with a readout in it is at most 1 µs longer than the longest without one |
| admission interval | offset cases: every interval between two admissions of one steady phase, counted in `clk_core` cycles between toggles of the `led[3]` pin, lies from 8 cycles below `START_INTERVAL`, the spread of the lock round trip, to 100 cycles above it |
| start difference | offset cases, every record with both cameras: both trigger delays (words 14 and 15) and the start difference from the timestamps, (right sync index − left sync index) × sync period + right cycles − left cycles, are at most `PAIR_WINDOW`, both window flags are clear, and the difference rescaled with the sync period is within 240 ns of the frame-valid edges at the sensor pins (two synchronizer allowances of 100 ns and two counter steps). A record with a stale bit is held to its delays and flags only, and each of its stale bits must equal the stale rules on the sync edges at the pins (except within 1 µs of a threshold). A record without one must be fresh by those rules, and at least `--start-differences` records must be compared |
| frame sizes | size and offset cases: each record's size equals the size both of its frames were sent with, and no record has a trigger whose left and right frames differ in size; each size step landed at its intended moment |
| small ring | `RING_STATUS` shows the ring full while the host is stalled, `RING_OVERFLOWS` counts it, the formatter stalls in a descriptor readout, a sampler waits for a busy set, `DROPPED_PAIRS` grows during the hold, and every record read afterwards equals the model |
| loss, each stop | the stop began in the state that its point names, and the camera was declared lost exactly once (`event_loss` of the scheduler) |
| loss, the other camera | every admission interval is at most the start interval plus 200 cycles (the lock request and grant add 13 to 15), and a pair lacks a camera only between that camera's stop and its first pair after the return |
| loss, rejoin | the first record after the stop with both cameras comes from the first or second trigger after the sensor could take one again (the return, or the end of a resumed frame) |
| loss, previous frame | that record names the last record with the camera as its previous frame, and pair1 and pair2 leave exactly one and two records without the camera |
| S1 | the memory reset began after the replay and before any patch read or set grant of the right-only pair; no read or release of its pair entry reached the slot table before that entry was locked again; the pair was aborted without a record, and the next record took its sequence number |
| memory reset in the descriptor phase | reset-mem-patch: the core saw each reset where its point says, and every record formatted before it had been read. Every patch request that the memory side takes names a slot that the slot table holds locked at that edge. The pair hit and every younger pair in flight are aborted, the pair leaves no record and the next record takes its sequence number. At the end `ABORTED_PAIRS` equals the aborts expected and `DROPPED_RECORDS` is 0 |
| memory reset with an empty pair waiting | reset-mem-empty: the core saw each reset inside the span that `waiting-N` names, no pair was aborted in the 20 µs after the reset, the headers of the older pair and of the pair without candidates were both taken afterwards with their own sequence numbers and triggers, and at the end `ABORTED_PAIRS` and `DROPPED_RECORDS` are 0 |
| previous frames | the compare checks each record's previous sequence numbers against the model's |
| admission rate | rate cases: every interval between two admissions, counted in `clk_core` cycles at the scheduler's admission pulse, lies from `START_INTERVAL` to 50 cycles above it |
| pair counts | rate cases: `ADMITTED_PAIRS` equals the admissions seen, and `DROPPED_PAIRS` equals the triggers up to the stop less the admitted pairs, the discarded frames of one camera and the triggers that either sensor did not take. Both sensors take every trigger from the first admission on, no pair is aborted, both cameras discard equally many frames and none after the first admission, and at least `+rate_min_triggers` triggers were counted |
| port rates | rate cases, from the first admission to the last one before the stop: capture and replay within one frame pair of the rates that the trigger period and the admissions give, host and result at most 16.7 MB/s, and patch at most 60 MB/s at full size |
| bus use | rate cases: busy `clk_mem` cycles at most 70% in every pair cycle and in every run of 130 arbiter windows (0.998 ms) |
| descriptor phase | rate cases: one phase per admission after the first, and at full size none longer than the specification's schedule allows with the host port at its cap (16.9 ms at K = 512, 19.4 ms at K = 560) |
| similarity array | rate cases: the busy cycles of every pairing fit in the start interval |
| host at its cap | rate cases with `+host_cap`: from the first admission to the last one before the stop, the host port was charged at least 95% of its credit (32 cycles in every arbiter window) |
| host load words | rate cases with the host load: the pattern was written before the first admission, every `MEM_READ` was answered OK with 256 words, and every word equals the pattern |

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
the model reported CKE low outside the power-up state in reset-mem-usb. With
CKE left high through a loss of lock, reset-osc counted three
re-initializations after memory resets and no initialization after the
losses of lock.

The stream check fails in reset-core-replay, reset-core-patch and
reset-chain on a memory side whose replay and patch engines go on with their
old requests after a core reset, and the compare then finds wrong keypoints,
descriptors and matches in reset-core-replay and reset-core-patch. On a PLL
model whose `clk_sdram` runs free through a relock, reset-osc fails the phase
check (1.30 ns after `clk_mem` from the first stop on), the SDRAM model's
timing checks, the capture window and the read-back after the 20 µs stop.

reset-mem-patched fails on the scheduler and core before a memory reset
spared a pair whose patches were all in: each of the three pairs was aborted
with its younger pair (testbench 37 passed, 6 failed, compare 62 passed,
6 failed).

The pair frame check fails in reset-core-frame on the scheduler that takes a
camera's frames once it has seen a frame start since the reset. In the step
with 4 clocks of blanking, record 0 of the new numbering came from the cut
left frame, of trigger 1 before the reset, and the right frame of trigger 1
after it, on each of four simulator seeds. Both frames send scene frame 1,
so the record equals the model, and only the pair frame checks failed
(testbench 36 passed, 1 failed, compare 60 passed, 2 failed). The compare's
check also failed on a header log of a passing run with one right trigger
changed.

reset-mem-empty fails on the scheduler of commit 1972af5, which counted a
list as owing patch reads whatever its length: each of the three pairs
without candidates was aborted and left no record, and `ABORTED_PAIRS` read 3
(testbench 23 passed, 7 failed, with every record read equal to the model).
A copy of the testbench that seeks the span while the older pair still owes
patch words, so that a pair with keypoints is cut in mid-patch, failed the
abort and record checks of all three points on the mended scheduler (12 of
26 and 12 of 31 patches in at the first, `ABORTED_PAIRS` 6).

The reset checks were seen to fail the same way. With `run <= 1'b0` deleted
from the SDRAM controller's reset branch, the model reported refreshes issued
before the re-initialization after the memory reset, and the first-cycle host
read was taken at once and ended with the error flag. With the read side of
`lws_async_fifo` blind to the write side's flush request, the port check
reported 34 capture-writer transfers during the left pixel reset and the
discard check counted three discards instead of one. With the arbiter no longer
making reads phantom in the read-capture reset, the read check reported the
one read taken in that reset going to the SDRAM.

The checks of the ports cases failed on scratch copies with planted faults.
In lw_timestamps a stale flag at one sync period instead of two, and frame
starts latched 64 cycles late, failed the stale rules and the 1 µs check
(worst +1,321.5 ns) in ports-time-slow, and with the oscillator dithering
off the clock check read −99.99 ppm against −50. In the host bridge and trace
capture, `BAD_OPCODE` and `BAD_LENGTH` swapped, `MEM_READ` one word late,
`SENSOR_CONTROL` bit 4 dropped, one post-trigger sample too many for group
3, one bit of group 0 inverted and replay held while trace words move failed
20 checks of ports-host: the two header errors, every read-back, the SCL pin,
the trace headers, T = P, the samples of all three captures and the
admission pace. A copy whose bridge and arbiter both let host writes into the
slots, and whose packet unit commits a `MEM_WRITE` with a wrong check byte,
failed the two checks that nothing was written. `--stale-rules 2` on the log
of ports-time-fast, which never stops its sync, failed as well.

The checks of the modes cases were seen to fail as follows. The
admission-interval check fails on the design as it stands (Known issues
below). With the compare's window set to 2,000 cycles, the start-difference
check failed on 13 of the 19 records of modes-offset, and with every right
frame start in a scratch copy of the sensor log moved 300 ns later, on 17 of
them. With one right frame of modes-offset logged 192 pixels wide, the size
check failed on that record and reported a trigger with frames of two sizes
that had paired. On a copy of the design whose scheduler and slot table both
ignore the frame size, modes-size admitted the split frame, no record came
after it, and the run ended with 3 of 4 size steps made. With the ring left
at 8 MB, modes-ring failed five checks (no record read, host never resumed,
no formatter stall, no sampler wait, no pair dropped in a hold). With the
right sensor's long delay for the split frame taken out, the split step
failed its landing check. The stale handling of the start-difference check
failed on scratch copies of a modes-offset sensor log whose first sync edge
came at 990 µs, which leaves four records stale. Two sync edges added at 300
and 450 µs failed the stale-bit check of all four, the edge at 990 µs taken
out failed three fresh records as stale by the pins, a window of 4,000
cycles failed the delays of all four, and `--start-differences 14` failed
against 13 records compared. With `DescWord` left out of the counted states,
modes-ring counted 0 stalled cycles and failed. The
host-command checks of modes-ring (the `RING_SIZE` write and the run bit),
its ring-full and `RING_OVERFLOWS` checks and the `PAIR_WINDOW` write check
of modes-offset have not been seen to fail. A ring that never fills ends
the run before the poll gives up.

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

The host-at-cap check failed on rate-short run with `+host_cap` and without
the load, whose host port was charged 33.9% of its credit. The host load
word check failed on every one of 16,896 words in a testbench copy that
compared each word with the pattern of the next address.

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

- The first-cycle transfers of the core, memory and read-capture resets are
  driven onto internal ports with `force`, because no pin reaches those ports
  in a known cycle. The bridge's own requests on those ports are idle or held
  off for that time, which the testbench arranges rather than checks.
- After a pixel reset the pixel-to-memory FIFO takes words again only about
  8 pixel clocks after the release. A frame whose FV rises in the first cycle
  and whose first line starts within about 4 pixel clocks would lose its
  first word and be discarded. The sensor model starts the first line 20
  clocks after FV, so no case reaches it.
- During the read-capture reset, reads of a visit granted before the memory
  side saw the reset still reach the SDRAM (31 in reset-chain), with their
  words flagged, as the reset table of the specification allows.
- A command cut in the I/O registers themselves, half old and half reset
  value, is not simulated. The testbench cuts a whole command in the
  controller's output register.
- The loss cases at full size cover only the left camera's eight points
  (`make top-loss`). The right camera, one and two missed pairs and scenario
  S1 run only in the short cases.
- The offset cases passed their admission-interval check only after pair
  formation over the two newest frames of each camera. Three slots per
  camera still lose a pair when the trigger delays differ by more than the
  trigger period less the readout time, which no case reaches (2.7 ms with
  the modelled sensor, whose delays stop at 2 ms).
- The modelled sensor reads out one frame at a time, so its trigger delay
  plus its readout must fit in a trigger period. The delays reach 100 µs at
  short size and 2 ms at full size, below the 8 ms of the default
  `PAIR_WINDOW`.
- In modes-ring the samplers waiting during the stall are held by the
  temporal reason of the set, not by its readout (0 cycles with the readout
  reason set), because the formatter takes the match stream of a pair after
  its descriptors. A copy of the scheduler without the readout reason
  (`set_busy = set_own | set_next`) passed modes-ring, 47 passed and
  0 failed with 10 records bit-exact, so the case does not show that reason
  to be needed.
- The SDRAM model drives no data for a READ taken as CKE falls. The part
  would drive that word after the clock suspend ends, while the FPGA still
  holds DQ released for the re-initialization, which no check covers.
- The replay and patch stream check runs only in the reset cases, because
  it takes the replay length from the case's frame size.
- The size and ring steps are placed by reading scheduler state (the newest
  table and the cycles since admission), so they follow the scheduler's
  internal names.
