# Top-level runs of start offsets, size changes and a small result ring

`make top-modes` on the tree of commit f0a40d0 (design review row 2, full
size, outside CI), and the three short cases that CI runs from
`mk/top_modes.mk` (rows 2, 4 and 12). The cases and their checks are described
in the top-level testbench notes. Every run used the drifting clocks of the
testbench (left pixel clock 74.25 MHz +100 ppm, right 71.4 MHz −100 ppm,
oscillator +50 ppm), random USB stalls on 30% of cycles and 16 pixel clocks
of line blanking. The machine was shared, so the simulation speeds below are
those of a loaded machine.

## Full size, start offsets

Each run brings the right sensor up 0, 5.3, 10.7 or 16 ms after trigger 1
and steps both trigger delays from 40 pixel clocks to 2 ms. The registers
keep their reset values (60 Hz trigger, 25 ms start interval, `PAIR_WINDOW`
of 400,000 cycles), and the run ends when every admitted pair has its record.

| Right sensor up after trigger 1 | First trigger it answers | Admission intervals (cycles) | Pairs/s at 20 ns | Start differences (cycles) | Largest error against the pins | Records | Result | Simulated, wall |
|---|---|---|---|---|---|---|---|---|
| 0 ms | 1 | 1,250,013 to 1,264,269 (4) | 39.77 | −42,850 to 14,253 | 18 ns | 3 of 3 bit-exact | 32 passed, 1 failed | 141 ms, 30 min |
| 5.3 ms | 2 | 1,250,013 to 1,264,268 (4) | 39.89 | −85,698 to 85,667 | 16 ns | 3 of 3 bit-exact | 32 passed, 1 failed | 159 ms, 26 min |
| 10.7 ms | 2 | as 5.3 ms | 39.89 | as 5.3 ms | 16 ns | 3 of 3 bit-exact | 32 passed, 1 failed | 159 ms, 26 min |
| 16 ms | 2 | as 5.3 ms | 39.89 | as 5.3 ms | 16 ns | 3 of 3 bit-exact | 32 passed, 1 failed | 159 ms, 33 min |

The target ended `top-modes: 128 passed, 4 failed` after 59 minutes with two
runs at a time. A sensor that comes up later than 10 µs after a trigger
answers the next one, so the three later offsets all start at trigger 2 and
gave records of the same triggers and the same intervals and differences to
the cycle. In triggered
mode the offset only decides which trigger is answered first.

Every record of every run equals the model, every start difference from the
record's timestamps stays inside the window, and the differences agree with
the frame-valid edges at the sensor pins within 18 ns. Every run
fails its admission-interval check.

## Why admissions come late

The scheduler pairs the newest complete frame of each camera. When the two
trigger delays differ, the camera that starts earlier completes its next
frame before the other camera's frame of the current trigger arrives, and
its frame event replaces its half of the ready pair (`event_dropping` in
`lw_scheduler`, counted as a dropped pair). For the rest of that trigger
period `frames_agree` is low, because `newest_trigger[0]` and
`newest_trigger[1]` differ, so `pair_ready` is low. An admission that falls
due in that gap waits until the later camera's frame arrives, which is up to
the delay difference. With a difference of δ, no pair is ready for δ of
every 16.67 ms, and the 25 ms start interval cannot hold. In the 0 ms run
two of the four intervals were 14,256 cycles (0.29 ms) longer than the
others, each time with the right frame of the next trigger in and the left
one still missing.

```
modes: start interval over at 81500289179 ps without a ready pair (newest left trigger 3, right 4, consumed 00)
modes: start interval over at 131790957743 ps without a ready pair (newest left trigger 6, right 7, consumed 00)
FAIL 4 admission intervals of 1250013 to 1264269 cycles against a start interval of 1250000 (+100)
```

The short case shows the same at its scale. The first miss came at 17,842 µs,
when the right frame of trigger 5 (delay 40 pixel clocks) had completed
while the left frame of trigger 5 (delay about 85 µs) had not, and the
admission followed 684 cycles late, with the left frame.

```
modes: start interval over at 17842083995 ps without a ready pair (newest left trigger 4, right 5, consumed 00)
FAIL 15 admission intervals of 18013 to 20067 cycles against a start interval of 18000 (+100)
```

We did not change the design. Holding a ready pair until it is admitted
needs a frame slot that the writer may not reuse while the earlier camera
goes on, which is a change of the frame-slot handoff and of the slot count,
and needs the same review as the architecture. With equal trigger delays
the interval is the start interval plus the 13-cycle lock round trip
(1,250,013 and 18,013 cycles).

## Short cases

The short cases ran on the tree of commit 3869925, two at a time.

| Case | Simulated, wall, speed | Result | What the run showed |
|---|---|---|---|
| modes-offset | 23 ms, 214 s, 110 µs/s | 85 passed, 1 failed | 16 records bit-exact; start differences −2,842 to 4,262 cycles against a window of 5,760, at most 16 ns from the pins; 13 admission intervals of 18,013 to 19,382 cycles against 18,000 |
| modes-size | 26 ms, 209 s, 128 µs/s | 63 passed, 0 failed | 13 records bit-exact at 128×64, 192×64 and 128×96; each step landed at its moment; the frames of trigger 11 (128×96 left, 128×64 right) did not pair |
| modes-ring | 39 ms, 340 s, 115 µs/s | 47 passed, 0 failed | ring full at 26.3 ms; formatter stalled 74,240 cycles in the descriptor readout of record 7; samplers waited 150,896 cycles for busy sets, none of them for a set in readout; one pair dropped in the hold; 10 records bit-exact and no write into a busy set |

The cases should take about 3 minutes together with three jobs. On this
machine they took 214, 209 and 340 s each, so the ring case alone is over.
At the 170 µs/s that the tiny case reached earlier the same day, the ring
case would take about 230 s. Every short case spends its first 16.7 ms at the
reset trigger period (known issue of the README), and the ring case then
needs about 9 ms to fill 64 KB and another 11 ms, after its 1.5 ms hold, to
read the ring back and finish the stalled pairs.

## Not checked

- The trigger delays reach 2 ms at full size, not the 8 ms that the default
  window allows, because the modelled sensor cannot start exposing before
  its readout of the previous frame ends.
- Each full-size run covers one offset and three admissions. The full-length
  runs of 40 consecutive pairs (design review row 7) are not part of this.
- The small-ring case never holds a sampler through the readout reason of a
  set. The formatter takes a pair's match stream after its descriptors, so
  while it is stalled in record 7 the pairings of pair 7 cannot end, and the
  sets of pair 6, which the samplers of pair 8 want next, stay busy through
  the temporal reason. A copy of the scheduler without the readout reason passed the
  case (47 passed, 0 failed, 10 records bit-exact), so the case does not
  show that reason to be needed.
- A record larger than the ring cannot be written. With descriptors on, a
  pair with 861 keypoints or more in its two cameras gives a record above
  16,383 words, the most a 64 KB ring holds, and full-size pairs have about
  1,024. This was not simulated.

## Short cases after the frame-timer restart

The frame timer now stops at a zero period and restarts at the period write,
so the short cases run at their own trigger period from the start and give
their records about 15 ms of simulated time earlier. On the tree of commit
9c677b0 that broke two checks of the modes cases, in both cases through the
testbench rather than the design.

In modes-offset the records of triggers 2, 3, 5 and 6 came before the
second edge of the 1 kHz sync (1,990 µs), so their sync period was 0 and
their timestamps were stale by the first rule of the specification. The
compare asked every record for a known sync period and failed those four.
A stale timestamp cannot be rescaled, so the compare now holds such a record
to its trigger delays and window flags, and checks each stale bit against
the sync edges at the pins. A record without a stale bit keeps the full
check and must also be fresh by the pins. The case's sync now starts at
10 µs, which leaves only triggers 2 and 3 stale, and the compare wants at
least 12 start differences from fresh timestamps.

In modes-ring the ring now fills at 10.1 ms instead of 26.3 ms, but the host
stall still lands in the descriptor readout of record 7, as a run with
`+verbose` showed:

```
pass ring full at 10120 us with the host stalled
modes: after the hold the formatter is in state 10 of record 7, sets busy own 1010 next 1111 readout 1000, set requests 11, granted 00
FAIL formatter stalled in a descriptor readout for 0 cycles while the ring was full
```

The phase had not moved. The registered top-k list output (commit 5414fac),
merged together with the timer restart, added `KeyWait` to the formatter and
moved `DescRequest`, `DescBeats` and `DescWord` from states 7 to 9 up to 8
to 10. The testbench counted states 7 to 9, so it missed the stall in
`DescWord` and would have counted one in `KeyWord1`. It now names the three
states. The design was not changed.

The three short cases then ran on the tree of commit 446fc1c with
`make -j2 build/top/tb/modes-offset/compare.log build/top/tb/modes-ring/compare.log build/top/tb/modes-size/compare.log`,
which took 5 min 4 s on the shared machine.

| Case | Before (9c677b0) | After (446fc1c) | Simulated, wall |
|---|---|---|---|
| modes-offset | 102 passed, 5 failed; 13 start differences compared, the 4 stale records failed | 106 passed, 1 failed; 17 records bit-exact; 15 start differences of −4,263 to 4,261 cycles, −14 to 10 ns from the pins; 2 stale records within the window | 7 ms, 101 s |
| modes-ring | testbench 25 passed, 1 failed; 0 stalled cycles counted | 57 passed, 0 failed; 10 records bit-exact; 75,536 cycles stalled in the descriptor readout of record 7; samplers waited 151,072 cycles, none for a set in readout; 2 pairs dropped in the hold | 22 ms, 303 s |
| modes-size | not run | 76 passed, 0 failed; 13 records bit-exact; four steps landed at their moments; trigger 11 did not pair | 9 ms, 126 s |

The one failure left in modes-offset is its admission-interval check
(13 intervals of 18,013 to 20,067 cycles against 18,000), the scheduler
fault described above, which this change leaves as it was. The ring case
still takes longer than the 3 minutes that the short cases aim for, even
though it now simulates 22 ms instead of 39 ms. The full-size offset cases
(`make top-modes`) were not run again. Their first records come from
trigger 1 or later, at least 16.7 ms in, so their timestamps should be
fresh, and the compare's new lower bound stays at one start difference
there. The earlier remark that every short case spends its first
16.7 ms at the reset trigger period no longer holds.

## Offsets at full size on the final RTL

`make top-modes` on commit 568067c (RTL of a757204), two runs side by side
at a machine load of about 5 to 15, 82 minutes for the four. All four now
pass, 144 checks with none failed. Every admission interval is 1,250,014
cycles, one cycle longer than before because the slot table decides a lock
in two stages.

| Right sensor up after trigger 1 | First trigger paired | Admission intervals (cycles) | Start differences (cycles) | Largest error against the pins | Records | Testbench, compare |
|---|---|---|---|---|---|---|
| 0 ms | 1 | 1,250,014 (4) | −42,847 to 42,832 | 12 ns | 3 of 3 bit-exact | 19 and 36 passed, none failed |
| 5.3 ms | 2 | 1,250,014 (4) | −85,695 to 85,667 | 14 ns | 3 of 3 bit-exact | 19 and 36 passed, none failed |
| 10.7 ms | 2 | as 5.3 ms | as 5.3 ms | 14 ns | 3 of 3 bit-exact | 19 and 36 passed, none failed |
| 16 ms | 2 | as 5.3 ms | as 5.3 ms | 14 ns | 3 of 3 bit-exact | 19 and 36 passed, none failed |

The 10.7 and 16 ms runs give the same figures as 5.3 ms because the right
sensor answers its first trigger after coming up, which is trigger 2 in all
three.
