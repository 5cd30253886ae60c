# Pair formation when the trigger delays differ

Design review row 2 asks for 40 pairs/s at 25.0 ms admission intervals with
any start offset between the sensors. The start-offset case failed its
admission-interval check (run record of the start offsets, size changes and
small ring), and this record covers the fix.

## Cause

The scheduler kept only the newest complete frame per camera. With a short
left trigger delay and a longer right one, the left frame of trigger n+1
completes before the right frame of trigger n+1. Its frame event replaced the
left half of the ready pair n, which was counted as dropped, and until the
right frame of n+1 arrived no pair agreed. An admission that fell due in that
gap waited for it. The memory side also freed a complete frame as soon as a
newer one of its camera completed, so the scheduler could not have locked
frame n even if it had remembered it.

## Fix

- `lw_scheduler` keeps the newest and the older complete frame of each camera
  and takes the newest agreeing pair of the four pairings. Admission consumes
  the chosen frames and every older one of the same cameras. A ready pair
  that stops being the chosen one without being admitted is counted as
  dropped and consumed in that cycle, so it is counted exactly once.
- `lws_capture_writer` keeps the frame before the newest complete until the
  next frame of its camera completes or the writer reuses the slot. The slot
  choice was already free slot, then older frame, then newest frame.
- Frame-slot handoff works out how long the older frame lasts. With a pair
  holding the third slot of the earlier camera and a delay difference above
  the trigger period minus the readout time, the older frame is reused before
  the later camera's next frame completes, and that pair is refused or
  dropped and counted. The start-offset cases stay below that difference.

## Results

All on commit 35f9fc1 (RTL) with the testbench of f9ad8ed, on a shared
machine.

| Run | Before (ac7dd79) | After |
|---|---|---|
| modes-offset, short, admission intervals | 13 of 18,013 to 19,382 cycles, FAIL | 14 of 18,013 to 18,013 cycles, pass |
| modes-offset, short, whole case | 85 passed, 1 failed | 94 passed, 0 failed, 18 records bit-exact |
| full size, right sensor up 0 ms after trigger 1 | 4 of 1,250,013 to 1,264,269 cycles, 39.77 pairs/s, 32 passed, 1 failed | 4 of 1,250,013 cycles, 40.00 pairs/s, 33 passed, 0 failed |
| full size, right sensor up 5.3 ms after trigger 1 | 4 of 1,250,013 to 1,264,268 cycles, 39.89 pairs/s, 32 passed, 1 failed | 4 of 1,250,013 cycles, 40.00 pairs/s, 33 passed, 0 failed |
| unit-sched, interleaved frames (delay difference 2,400 cycles) | longest interval 11,408 against 9,000, FAIL | longest 9,045, pass |

```
pass 14 admission intervals of 18013 to 18013 cycles against a start interval of 18000 (+100)
     right delay 2500: 26 admissions, 3 with the older left frame, longest interval 9045
     right delay 3500: 21 admissions, 1 with the older left frame, longest interval 12021
ok   interleaved frames from different trigger delays: 47 records, 47 admitted, 14 dropped, 0 aborted, 0 lists dropped
```

The second phase of the unit test (delay difference 3,400 cycles, period
6,000, readout 3,000) is the case that three slots cannot cover. Its longest
interval is 12,021 cycles, and the test only checks there that every complete
pair was admitted or dropped once. The "before" column of the unit test is
the scheduler of ac7dd79 built against the new testbench in a scratch copy.

Other runs:

- `make unit-sched`: 28 passed, 0 failed. `make unit-sched-mutant`: mutant
  caught. `make unit-capture`: 50 passed, 0 failed. `make lint`: clean.
- The two full-size cases ran as
  `make -j2 TOP_TIMEOUT=3600 build/top/tb/modes-full-0/compare.log build/top/tb/modes-full-5300/compare.log`,
  1,613 s and 1,738 s wall, each with 3 records bit-exact.
- `make ooc-sched`, seed 1: 4,887 LUT4, 3,948 FF, 90.5 MHz against 67 MHz
  (before: 4,239 LUT4, 3,601 FF, 86.4 MHz). The first run, on 3d1356a, gave
  84.7 MHz with the same logic.
- `make model`: 6 passed, 0 failed. `make model-mutants`: 17 passed, 0
  failed, the two new planted faults among them.
- `make build/top/tb/modes-offset/compare.log` alone: 94 passed, 0 failed
  (232 s wall, 102 µs/s).
- `make TOP_JOBS=2 top-short`: 668 passed, 2 failed. The two failures are
  in reset-chain, where the frame that starts in the first cycle after a
  left or right pixel reset is not captured. That is the pixel-reset issue
  and unrelated to pair formation.

| Case | Result |
|---|---|
| tiny, short, reset-mem-usb | 26, 24 and 39 passed, 0 failed |
| reset-chain | 56 passed, 2 failed |
| modes-offset, modes-size, modes-ring | 94, 66 and 47 passed, 0 failed |
| ports-time-fast, ports-time-slow, ports-host | 61, 61 and 192 passed, 0 failed |

## Model

The pipeline model now has the two-frame table, right frames that complete a
trigger period late, an order invariant and two covers. The first full version
took the loss run past five minutes (3.7 million states in 290 s with a
margin too thin for a shared machine), so the loss run explores no late
frames and frames that can no longer be admitted are cleared.

| Run | Before | After |
|---|---|---|
| pipeline, loss | 1,322,107 states, 81 s | 1,721,121 states, 130 s |
| pipeline, host stall | 32,233 states, 3 s | 41,074 states, 5 s |

## Not run or not checked

- The full-size offsets of 10.7 and 16 ms were not run. In the earlier
  record they started at the same trigger as the 5.3 ms run and gave the
  same intervals to the cycle. Each full-size run covers three admissions,
  not the 40 consecutive pairs of the full-length runs.
- The messages model still keeps one complete frame per camera. The lock of
  an older frame rests on the testbenches.
- A delay difference above the trigger period minus the readout time still
  loses the pair whenever an admitted pair holds the third slot. With the
  assumed sensor timing of 15.95 ms per full frame that limit is 0.72 ms.
