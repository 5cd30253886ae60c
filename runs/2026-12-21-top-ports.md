# Timestamps, trace capture and host commands at the top level

These runs cover design-review row 9 (timestamps against the inertial sync
at ±50 ppm) and the top-level trace and host-bridge cases. All of them run
`lapwing_top` on its pins under Verilator with the short 128×64 scene, and
every record read from the ring is compared with the bit-exact model.

## What was run

The two cases of `make top-ports`, run one after the other through their
make rules (`build/long/top/tb/ports-time10-slow/compare.log`, then
`ports-time10-fast`) to share the machine, from a build of commit 7bbcea3.
The timestamp parts of the case file have not changed since. The compare
step is that of commit 60c5391, which only adds the note on the unrescaled
error. The target's own recipe, which runs both at once and sums them, was
not run. The three CI cases (`ports-time-fast`,
`ports-time-slow`, `ports-host`) were run alone on commit 6cbfb25 and then
inside `make top-short` on commit 60c5391 with `TOP_JOBS=1`, which passed
all seven logs (398 passed, 0 failed, 19 min 9 s one case at a time).

The sync source is ideal: its edges are the reference time, and the host
knows when each one came. A frame's truth is the FV rise at the sensor pins.
The host rescales as the interface tells it to, so the estimate of a frame
start is the time of sync edge `index` plus `cycles` times the length of the
interval that ended at that edge, divided by the record's sync period.

The PLL model rounds each derived half period to 1 ps, so the oscillator
period is dithered to put the core's mean period at 19,999.0 ps (+50 ppm) or
20,001.0 ps (−50 ppm). The testbench measures the mean and checks it.

## Result

10 Hz cases, `make top-ports`:

| Case | Core clock | Sync edges | Records | Fresh / stale frame starts | Worst error | Unrescaled | Checks | Wall time |
|---|---|---|---|---|---|---|---|---|
| ports-time10-slow, sync stopped after 205 ms | −50.00 ppm | 5, 105, 205 ms | 205 | 300 / 110 (rules 1, 2) | +50.9 ns | 9,950.9 ns | 434 passed, 0 failed | 56 min |
| ports-time10-fast, one 102 ms interval after the fourth edge | +50.00 ppm | 5, 105, 205, 305, 407 ms | 208 | 302 / 114 (rules 1, 3) | +51.0 ns | 5,128.2 ns | 440 passed, 0 failed | 50 min |

Summed as `make top-ports` sums its cases, that is 874 passed, 0 failed.

```
note: with 20 ns cycles and no rescaling the worst error would be 9950.9 ns
pass timestamps: 300 fresh frame starts within 1 us after rescaling (worst record 188 camera R: +50.9 ns)
pass stale flag follows its rules (110 stale, 300 fresh, 0 near a threshold)
pass stale rule 1 seen in a record
pass stale rule 2 seen in a record
```

The worst error without rescaling, about 10 µs, is the frame 200 ms after
the last edge at −50 ppm. With rescaling the worst case stays near the
synchronizer and pixel-clock delays of the frame start, about 50 to 60 ns,
well inside the 402 ns budget of the specification.

CI cases, commit 6cbfb25, each alone:

| Case | Core clock | Fresh / stale frame starts | Worst error | Checks | Wall time |
|---|---|---|---|---|---|
| ports-time-fast, 1 kHz from 17.4 ms | +50.00 ppm | 22 / 16 (rule 1) | +62.5 ns | 61 passed, 0 failed | 154 s |
| ports-time-slow, 1 kHz stopped at 18.2 ms | −50.00 ppm | 28 / 10 (rule 2) | +54.1 ns | 61 passed, 0 failed | 146 s |
| ports-host | −99.99 ppm (`+drift`) | | | 191 passed, 0 failed | 229 s |

The wall times are with two other simulations of this branch and several of
other branches running on the 15 cores (load average about 20).

The host case sends every malformed packet that Lapwing interface defines
(unknown opcode, a length that does not fit the opcode, a wrong check byte,
word counts 0 and 257, a `MEM_WRITE` whose count disagrees with its length, a
misaligned and an out-of-range address, two refused register offsets, a
refused `RING_BASE`) and a packet cut short, and every response carries the
documented status with an empty payload. `LINK_ERRORS` counted 11 error
responses and the one time-out. Then, with records flowing, it arms three
trace captures and interleaves `RING_READ`, `MEM_READ`, `MEM_WRITE`,
`REG_READ` and `REG_WRITE` with them under 30% USB stalls:

```
pass TRACE_READ while armed and not done: status 6, 0 payload bytes (got good response, status 6, 0 bytes)
pass trace on a register write: record header (4c575452 00000103 00640064 00000800), want group 3, triggered, P 100, T 100, N 2048
pass trace on a register write: 2048 samples equal the buses seen by the testbench (0 differ)
pass MEM_READ of the ring returns the 256 words that RING_READ gave
pass slot 0 of camera 0 holds frame 3 of trigger 19 or the frame being captured (0 foreign words)
pass MEM_WRITE into a frame slot: status 4, 0 payload bytes (got good response, status 4, 0 bytes)
pass the MEM_WRITE with the wrong check byte wrote nothing (0 of 16 words now hold its data, ...)
pass trace on a record start: pre-trigger depth held exactly (T 613, P 613)
pass trace on an admission: pre-trigger depth held exactly (T 2047, P 2047)
pass admissions keep their pace during trace readout (28 gaps, longest 400.3 us, 400.3 us otherwise)
```

The host case run again by hand with `+verilator+seed+2`, which draws other
USB stalls, also passed (185 passed, 0 failed).

No check of the ports cases failed on the design as it stands, so there is
no cause and fix to record.

## Planted faults

Each new check was seen to fail on a scratch copy of the tree with faults
planted in it.

| Copy | Planted faults | Checks that failed |
|---|---|---|
| timestamps | stale when the age exceeds one sync period, frame-start cycles latched 64 cycles late, oscillator dithering off | frame starts within 1 µs (worst +1,321.5 ns), stale flag follows its rules, core clock (−99.99 ppm against −50) |
| host 1 | `BAD_OPCODE` and `BAD_LENGTH` swapped, `MEM_READ` one word late, `SENSOR_CONTROL` bit 4 dropped, one more post-trigger sample for group 3, one bit of group 0 inverted, replay held while trace words move | 20 checks: both malformed-header statuses, scratch, ring and slot read-backs, the SCL pin, the record headers, T = P, the samples of all three captures and the admission pace (1,716 µs against 400 µs) |
| host 2 | host writes into the slots let through by the bridge and the arbiter, commit sent for a packet with a wrong check byte | the refused slot write and the write with a wrong check byte |

The rule-coverage option of the compare was checked on the fast case's log
with `--stale-rules 2`, which fails because that case never stops its sync.

## Not run or not checked

- The 10 Hz runs are outside CI. CI checks the same path at 1 kHz, where the
  drift over one interval is 50 ns, so only the 10 Hz runs exercise the
  rescaling over the slowest interval of the specification.
- The frame timer takes the short period only after its first 16.7 ms
  reload, so each CI case spends about 60% of its wall time before the
  first short frame.
- The sync source has no jitter, and the sensor's delay from trigger to
  frame start is not part of the error, because the truth is taken at FV.
- A sync edge between the left and the right frame start of one pair, where
  the right camera is rescaled with the left camera's period, was not aimed
  at. It happens by chance only.
- Trace groups 1 and 2 were not captured.
