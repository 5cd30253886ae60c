# Murphi models with two frames per camera

The messages model of the frame-slot handoff kept one complete frame per
camera, so a lock that names the older frame, and the writer reusing that
frame while such a lock is on its way, were not model-checked. The pipeline
model's loss run had no late right frames. Both are added here, and every
run is now timed on one thread.

## What changed

- `slots_messages.m` keeps the newest and older frame of each camera on the
  memory side and in the scheduler's table. A frame end moves the newest to
  older and frees an unlocked older frame. The writer takes a free slot, then
  the older frame, then the newest. A release frees a slot only when it is
  neither of the two. The scheduler picks the newest agreeing pair of the
  four pairings, and admission consumes every older frame of the cameras in
  the pair. What the specification left open went into the Decisions of
  Frame-slot handoff: a lock of the older frame is decided like any other,
  taking the newest frame leaves no older one after the next frame end, and
  the scheduler moves its newest entry down even when the memory side has
  overwritten it.
- New checks: the newest and older frames are complete, distinct and in
  order, only they are complete and unlocked, a complete frame is overwritten
  only when no slot is free, the newest only when the older one is locked or
  gone, the admitted pair is the newest ready one, and no frame older than an
  admitted one can still be admitted. Three cover statements sit in the rules
  themselves: a pair admitted with an older frame, the grant of a lock while
  its frame is the older one, and the writer taking an older frame that a
  queued lock names.
- The collision needs OLD = 3 (frames up to two trigger periods old can be
  admitted). With OLD = 2 the older frame turns two periods old at the very
  trigger at which the writer can reuse it, so its lock is refused for its
  age first. The run with OLD = 2 hit every cover except the collision.
- The runner uses one thread per run and takes `--jobs` (`MURPHI_JOBS` in
  make). Ten planted faults were added, and one existing fault site moved.
- The pipeline model's loss run now lets right frames complete a period
  late. The model itself is unchanged.

## Sizes tried

All on one thread, on the shared machine (load average 4 to 25 on 15 cores).

| Messages run | States | Time | Result |
|---|---|---|---|
| one frame per camera, discarded frames, OLD 2 (commit eccb097) | 978,735 | 85 s | pass |
| two frames, discarded frames, OLD 3, two-entry channels | 4,407,472 | 424 s | no error, over five minutes |
| two frames, discarded frames, OLD 2, two-entry channels | 1,336,065 | 92 s | collision cover not hit |
| two frames, loss, memory reset or core reset, OLD 3 | | | each a time-out at 300 s |

So discarded frames went into a run of their own with one-entry channels,
and the loss and reset runs keep OLD = 2. A further pruning of older frames
that can no longer pair saved less than 2 % of the states and was left out.

## Results

`make model MURPHI_JOBS=3` on commit 72c2ce8, 8 min 10 s wall:

```
PASS messages-normal             2171535 states    170 s
PASS messages-discard            1070171 states     87 s
PASS messages-loss               2883783 states    212 s
PASS messages-memory-reset       2470334 states    246 s
PASS messages-core-reset         1243809 states    123 s
PASS pipeline-loss               1849563 states    249 s
PASS pipeline-host-stall           41074 states      9 s
7 passed, 0 failed
```

From the normal run's log:

```
	cover "writer takes an older frame while its lock is on the way" hit 3011 times
	cover "lock of an older frame granted" hit 4937 times
	cover "pair admitted with an older frame" hit 25292 times
```

| Pipeline loss run, one thread | States | Time |
|---|---|---|
| without late right frames (commit eccb097) | 1,721,121 | 198 s |
| with late right frames (commit eccb097, `LATE` set) | 1,849,563 | 226 s |
| with late right frames, in `make model` above | 1,849,563 | 249 s |

The 3.7 million states noted before for the loss run with late frames were
not seen again on commit eccb097, and we did not find which version of the
model gave them.

`make model-mutants MURPHI_JOBS=3` on commit 72c2ce8: 27 passed, 0 failed,
7 min 35 s wall. Each new fault is caught by the check named in Frame-slot
handoff, for example:

```
PASS writer takes a locked older frame                  caught: invariant "writer never holds a locked slot" failed
PASS writer takes the older frame before a free slot    caught: ... complete frame overwritten while a slot is free
PASS release frees the older frame                      caught: invariant "newest and older frames are complete, in order" failed
PASS scheduler drops the newest frame at a frame event  caught: cover "pair admitted with an older frame" not hit
PASS older frame loses its consumed bit                 caught: frame admitted twice
```

Both were repeated on commit 21c1e25, which changes only comments in the
messages model: the same state counts, run times of 10 s to 239 s at a load
average of 22 to 29, and 27 of 27 faults caught.

The runner's own failure paths were tried once each: an unknown run name, a
fault caught by the wrong check, a copy without a fault, and a 3 s time
limit all ended in FAIL.

No run of the unchanged models found a counterexample. A trace of the
collision cover, taken by turning it into an assertion in a scratch copy,
became scenario S19 in Frame-slot handoff.

## Not checked

- The slowest runs (246 s, 249 s) leave about 50 s of the five minutes
  under this load. A busier machine can turn them into time-outs.
- Dropped pairs are not counted, and their frames are not marked consumed,
  in the messages model. Frame-slot handoff argues why no admission depends
  on it, and no run checks it.
- The loss and reset runs cannot reach the collision, and the discard run
  has one-entry channels.
- The RTL was not compared with the models. Scenario S19 is not yet in a
  testbench.
