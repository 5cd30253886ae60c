# Camera loss and rejoin at the top level

The loss cases of the top-level testbench stop a sensor's pixel clock at
chosen points of the pair cycle and check that the other camera keeps its
admission interval, that the lost camera is back in a pair from the first or
second trigger after its clock returns, without a reset, and that every
record, single-camera ones included, equals the model's. The cases and their
checks are described in the top-level testbench notes. Nothing in the design
was changed for these runs, and no fault was found in it.

## Full size

`make top-loss` runs 1280×800 frames from `lwscene` with the register
defaults (60 Hz trigger, 25 ms start interval, descriptor output on), without
drifting clocks or host stalls, and stops the left pixel clock for 50 ms at
each of the eight points. loss-full-a ran under `make top-loss` on a clean
export of commit 6027319. That target then held the other four points in one
run, which was stopped after 54 minutes to keep within the simulation budget,
and commit b5bc3bf split them into loss-full-b and loss-full-c, which ran on
a clean export of that commit.

```
loss: midline stop of the  left clock at 41298275200 ps, 0.347 of the cycle after the last admission (FV 1 LV 1, replaying 1, sampler 0 busy 0, pairing busy 0)
loss: replay stop of the  left clock at 167858080000 ps, 0.410 of the cycle after the last admission (FV 1 LV 1, replaying 1, sampler 0 busy 0, pairing busy 1)
loss: descriptors stop of the  left clock at 278117480000 ps, 0.820 of the cycle after the last admission (FV 1 LV 1, replaying 0, sampler 0 busy 1, pairing busy 0)
loss: matching stop of the  left clock at 357827360000 ps, 0.008 of the cycle after the last admission (FV 1 LV 1, replaying 1, sampler 0 busy 0, pairing busy 1)
pass loss: every admission interval at most the start interval + 200 cycles (20 admissions, longest 1250013 cycles, start interval 1250000)
pass loss: midline stop, first record with both cameras from trigger 7, first trigger after the return 6
pass loss: replay stop, first record with both cameras from trigger 14, first trigger after the return 14
18 records in 271356 ring words
```

| Run | Commit | Stops (offset in the cycle) | Records compared | Checks | Simulated | Wall time |
|---|---|---|---|---|---|---|
| loss-full-a | 6027319 | midline 0.347, replay 0.410, descriptors 0.820, matching 0.008 | 18, bit-exact | 36 testbench, 55 compare, pass | 511 ms | 87 min |
| loss-full-b | b5bc3bf | between 0.903, admission 1.000 | 10, bit-exact | 29 and 31, pass | 311 ms | 45 min |
| loss-full-c | b5bc3bf | framestart 0.029, lastline 0.666 | 10, bit-exact | 29 and 31, pass | 312 ms | 44 min |

The offsets put the eight stops at 0.008, 0.029, 0.347, 0.410, 0.666, 0.820,
0.903 and 1.000 of the cycle, 1.000 being the select cycle at the end of the
interval. Besides mid-line, replay, the descriptor phase, matching and
between pairs, the three further points are the select cycle of an
admission, the rise of FV and the last line of a frame. The three runs
simulated at 118 to 122 µs/s on a machine at a load of about 20.

Each 50 ms stop left three right-only records (for example records 1 to 3,
triggers 2, 4 and 5), each with LL and LR marked skipped, and the left camera
came back in the record of trigger 7, one trigger after the first one that
followed the return. The longest admission interval was 1,250,013 cycles.
The 13 cycles over the start interval are the lock request and grant, which
start only when the interval has run out, so a pair is admitted every
25.0003 ms and not every 25.0 ms.

## Short cases in CI

`make top-short` runs loss-a, loss-b and loss-c on 128×64 frames with the
pair cycle scaled to 15,000 cycles, 600 µs stops, drifting clocks and host
stalls. They ran on the tree of commit 0df818c, loss-a and loss-b together
and loss-c after them.

| Case | Stops (offset in the cycle) | Longest interval (cycles) | Result | Wall time |
|---|---|---|---|---|
| loss-a | left midline 0.437, replay 0.273, descriptors 0.472, matching 0.902, between 0.719 | 15,015 | 41 testbench and 70 compare checks pass | 224 s |
| loss-b | left admission 1.000, framestart 0.230, lastline 0.637, midline resumed 0.427, right midline 0.432 | 15,015 | 41 and 79 pass | 237 s |
| loss-c | right descriptors 0.479, pair1 0.327, pair2 0.324, left s1 | 15,015 | 41 and 43 pass | 191 s |

The wall times include the compare, at a machine load of about 20. With
three jobs the three cases take as long as the slowest. About 130 s of each
goes to the first 16.7 ms, in which the frame timer still runs at its reset
period.

Every stop was declared a loss once, and the camera was back in a pair from
the first or second trigger after its return. In loss-c the pair1 stop left
exactly one record without the right camera and pair2 exactly two, and the
records after them (7 and 12) named records 5 and 9 as the previous right
frame. In s1 the right-only pair 13 was admitted at 20.705 ms, and the memory
reset came at 20.838 ms, after its replay and before any patch read or set
grant of it. The pair was aborted without a record, no read or release of
its pair entry reached the slot table, and the next record took sequence
number 13. The memory reset cut the record that the host had begun to read,
which the compare skips with `--ring-cuts 1`.

## Short cycle

The short cases first ran a 12,000-cycle start interval with an 8,000-cycle
trigger period, and passed there too. A run of the loss-c scene with one
pair1 stop then had admission intervals of 15,898 and 15,976 cycles, each
dropping the pair of one trigger, and so did a run of the same scene with
only a 1 µs stall of the right clock, which is no loss. The three pairings of
a pair took about 10,000 of the 12,000 cycles (they start about 3,300 cycles
apart), so the cause is the load at that scale and not the loss. At 15,000
and 10,000 cycles the pairings take about two thirds of the cycle, as at full
size.

| Run on the loss-c scene | 12,000 / 8,000 cycles | 15,000 / 10,000 cycles |
|---|---|---|
| one pair1 stop | intervals of 15,898 and 15,976 cycles, fails | longest 15,015 cycles, passes |
| 1 µs stall, no loss | intervals of 15,924 and 15,976 cycles, fails | not run |

## Not run or not met

- The right camera, one and two missed pairs and scenario S1 first ran only
  in the short cases. They now run at full size too (next section). Each
  full-size run of two to four stops took 44 to 87 minutes on the shared
  machine.
- The short cases take about 4 minutes (237 s for the slowest) with three
  jobs at a load of 20, against about 3 minutes allowed. They ran two at a
  time, not three, to keep within two simulations, and about 130 s of each
  is the first 16.7 ms at the frame timer's reset period.
- A pair is admitted every start interval plus 13 cycles, so the full-size
  rate is 39.9996 pairs per second, not 40. The 40 pairs per second of the
  requirements is not measured here.
- For a resumed stop (the sensor finishes the frame it was sending) the
  two-frame bound is counted from the end of that frame, as the
  specification's camera-loss section allows, not from the return of the
  clock. Only one short stop uses it.
- The runs have one scene each and, at full size, no drifting clocks or
  host stalls.

## Right camera and S1 at full size

Three more full-size runs in `make top-loss` (mk/top_loss.mk), on commit
9e2a8ed, three side by side at a machine load of about 10 to 20. The RTL
differs from the final tree only in the capture writer's back-off fix
(a757204), which acts in a window that these runs do not reach.

| Run | Stops | Where they landed (fraction of the cycle after the last admission) | Records | Testbench, compare | Simulated, wall |
|---|---|---|---|---|---|
| loss-full-d | right, 50 ms mid-line and in the descriptor phase | midline 0.347 (FV and LV high, replaying), descriptors 0.820 (sampler busy) | 10, bit-exact | 29 passed, 60 passed, none failed | 312 ms, 66 min |
| loss-full-e | right, exactly one and two missed pairs | 0.333 each | 10, bit-exact | 29 passed, 60 passed, none failed | 312 ms, 66 min |
| loss-full-f | scenario S1 (left lost, memory reset between the replay and the patch reads of the right-only pair) | 0.000 | 4 read after the reset, bit-exact | 29 passed, 42 passed, none failed | 228 ms, 47 min |

In every run the other camera kept every admission interval at or below the
start interval plus 200 cycles (longest 1,250,014 cycles), no pair lacked a
camera except while it was stopped or not yet back, and the lost camera was
declared lost once per stop. The previous-frame numbers follow the
specification's rule for a camera that skipped pairs:

```
pass loss: midline stop, first record with both cameras from trigger 7, first trigger after the return 6
pass loss: midline stop, record 4 names record 0 as the previous right frame (header says 0)
pass loss: pair1 stop, record 3 names record 1 as the previous right frame (header says 1)
pass loss: pair2 stop, record 8 names record 5 as the previous right frame (header says 5)
pass loss: s1 stop, record 3 names record 0 as the previous  left frame (header says 0)
```

The runs of loss-full-a to -c were not repeated on this tree.
