# Admission interval

The scheduler used to restart the start interval at each grant. The next
pair's lock then took its round trip to the slot table after the select, so
every admission interval was the start interval plus that round trip plus a
cycle: 1,250,014 cycles at the register defaults in `make top-rate`, or
39.9996 pairs/s. From commit a604f01 the start interval runs from the select
of the pair that was then granted. The grant loads `since_admission` with the
cycles since that select (`since_select`), and a refusal leaves it alone.

## Measurement

We ran `make top-short TOP_JOBS=2` twice on the tree of commit d27ee49, once
as committed and once in a scratch copy with a monitor bound into
`lw_scheduler` (not committed). The monitor printed the cycles from each
select to the grant or refusal that answered it, whether a read or release
went to the request port between the select and the lock, how many frame
events the scheduler took while the lock was in flight, and the cycles
between `pair_admitted` pulses.

Every one of the 427 grants and 21 refusals over the 15 cases came 13 cycles
after its select. Seven grants had a read or release on the port after their
select, but in every case it went before the lock was due, so none delayed
it. No frame event was taken between a lock and its grant.

| Case | Start interval | Intervals held by the start interval |
|---|---|---|
| rate-short | 20,000 | 8 of 20,000 |
| modes-offset | 18,000 | 17 of 18,000 |
| modes-size | 20,800 | 23 of 20,800 |
| ports-host | 20,000 | 41 of 20,000 |
| tiny | 20,000 | 4 of 20,000 |
| loss-a | 15,000 | 24 of 15,000, 1 of 15,001 |
| loss-b | 15,000 | 27 of 15,000 |
| loss-c | 15,000 | 22 of 15,000, and one of 25,001 across a camera loss |

The one interval of 15,001 cycles in loss-a had every round trip at 13, so a
condition other than the start interval held that select for a cycle. The
cases with a zero start interval are paced by the frames, and their
intervals say nothing about the start interval.

The committed run printed these lines:

```
pass rate: 9 rate_admissions, every interval 20000 to 20050 cycles (20000 to 20000 seen, 0 outside)
pass 13 admission intervals of 18000 to 18000 cycles against a start interval of 18000 (+100)
pass loss: every admission interval at most the start interval + 200 cycles (26 admissions, longest 15003 cycles, start interval 15000)
top-short: 1677 passed, 0 failed
```

The loss check divides the time between admissions by a nominal 20 ns,
while `+drift` runs the oscillator of these cases 50 ppm slow, so its
figures sit a cycle or two above the monitor's cycle counts (longest 15,003
against 15,001 in loss-a).

| Figure | Before | After |
|---|---|---|
| lock round trip, top-level cases | 13 cycles | 13 cycles, every grant |
| admission interval held by the start interval | start interval + 14 (1,250,014 in `top-rate`) | start interval |
| pairs/s at the register defaults | 39.9996 | 40.000, derived |
| `make top-short` | 1,671 passed, 0 failed (commit 4d862ce) | 1,677 passed, 0 failed |

## Bound in the device

Simulation shows only the idle round trip, because pointers cross at once
and no synchronizer goes metastable. Lapwing subsystem specification (Rates
and schedule) derives 13 to 16 cycles for the idle paths in the device and
13 to 21 with traffic of the other pair and the cameras, so an admission
interval lies within the start interval plus or minus 8 cycles. No run has
reached any of the traffic cases that lengthen the round trip.

## Not run

`make top-rate`, `make top-full` and the K = 560 cases were not run, so the
full-size rate of 40.000 pairs/s is derived and not measured. `make
ooc-sched` ran on seed 1 only (4,971 LUT4, 3,980 FF, 92.6 MHz against the
67 MHz target, 84 LUT4 and 32 FF above the earlier seed 1), and the whole
image was not placed and routed. The rate and offset checks of the
top-level testbench still accept only intervals from the start interval
upwards. They passed because every round trip was equal, and an interval
below the start interval, which the specification now allows, would fail
them.
