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
  overwritten it, and a chosen pair that keeps its trigger index and size is
  not dropped.
- New checks: the newest and older frames are complete, distinct and in
  order, only they are complete and unlocked, a complete frame is overwritten
  only when no slot is free, the newest only when the older one is locked or
  gone, the admitted pair is the newest ready one, no frame older than an
  admitted one can still be admitted, and no frame of a dropped pair is
  admitted (see Dropped pairs below). Four cover statements sit in the rules
  themselves: a pair admitted with an older frame, the grant of a lock while
  its frame is the older one, the writer taking an older frame that a queued
  lock names, and a dropped pair.
- The collision needs OLD = 3 (frames up to two trigger periods old can be
  admitted). With OLD = 2 the older frame turns two periods old at the very
  trigger at which the writer can reuse it, so its lock is refused for its
  age first. The run with OLD = 2 hit every cover except the collision.
- The runner uses one thread per run and takes `--jobs` (`MURPHI_JOBS` in
  make). Eleven planted faults were added, and one existing fault site moved.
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

## Dropped pairs

The two-frame model of commit 72c2ce8 kept the old shortcut of not consuming
the frames of a dropped pair, on the argument that no admission depends on it.
A scratch copy tested the argument. It marked the frames of every dropped
pair, as the specification asks, and checked in every state that the pair
chosen with and without those marks was the same. The loss run broke the check
in 5 s:

```
Rule "clock stops", c: camera_t_1 fired.            right camera lost, then back
...
Rule "core takes event" fired.                      left frame n (age 1), left-only pair n chosen
Rule "frame complete", c: camera_t_0 fired.
Rule "core takes event" fired.                      left frame n+1: pair n dropped
older[camera_t_0].dropped:true
Rule "frame complete", c: camera_t_1 fired.
Rule "core takes event" fired.                      right frame n rejoins: pair n+1 dropped
newest[camera_t_0].dropped:true
newest[camera_t_1].frame.age:1
lost[camera_t_1]:false
	invariant "drop marks decide no admission" failed
```

Without the marks the model would now admit pair n in both cameras, after it
had been counted as dropped, so the argument was wrong. The messages model
now drops a pair whenever the chosen pair's trigger index changes without an
admission (after a frame event, a trigger or a loss), consumes its frames and
flags them, and asserts at admission that no flagged frame is taken. This
cost about 1 % more states. The planted fault that flags without consuming is
caught in the loss run. The specification itself is not at fault here, but it
does drop both pair n and pair n+1 in this order of events, although both
become complete in the design, pair n at the rejoin and pair n+1 one frame
later. Scenario S20 in Frame-slot handoff turns the trace into a
test. The pipeline model still does not consume dropped frames.

## Results

`make model MURPHI_JOBS=3` on commit 4e202fc, 8 min 8 s wall, load average
8 to 14:

```
PASS messages-normal             2189557 states    219 s
PASS messages-discard            1073044 states    110 s
PASS messages-loss               2917934 states    249 s
PASS messages-memory-reset       2469768 states    246 s
PASS messages-core-reset         1243237 states    128 s
PASS pipeline-loss               1849563 states    211 s
PASS pipeline-host-stall           41074 states      8 s
7 passed, 0 failed
```

From the normal run's log:

```
	cover "writer takes an older frame while its lock is on the way" hit 3011 times
	cover "pair dropped" hit 193114 times
	cover "lock of an older frame granted" hit 4937 times
	cover "pair admitted with an older frame" hit 25637 times
```

| Run, one thread | Before | After (4e202fc) |
|---|---|---|
| messages, normal | 978,735 states, 85 s, one frame per camera, with discards (eccb097) | 2,189,557 states, 219 s |
| messages, discard | part of the normal run | 1,073,044 states, 110 s |
| messages, loss, memory reset, core reset | not rerun on one thread | 2,917,934 / 2,469,768 / 1,243,237 states, 249 / 246 / 128 s |
| pipeline, loss | 1,721,121 states, 198 s, no late right frames (eccb097) | 1,849,563 states, 211 s, with late right frames |

The same loss run with late right frames took 226 s on eccb097. The 3.7
million states noted before for it were not seen again, and we did not find
which version of the model gave them. Over four repeats, the messages loss
run took 212 s to 249 s and the memory-reset run 239 s to 257 s, without a
clear link to the load average.

`make model-mutants MURPHI_JOBS=3` on commit 8c02664: 28 passed, 0 failed,
8 min 1 s wall. Each new fault is caught by the check named in Frame-slot
handoff, for example:

```
PASS writer takes a locked older frame                  caught: invariant "writer never holds a locked slot" failed
PASS writer takes the older frame before a free slot    caught: ... complete frame overwritten while a slot is free
PASS release frees the older frame                      caught: invariant "newest and older frames are complete, in order" failed
PASS scheduler drops the newest frame at a frame event  caught: cover "pair admitted with an older frame" not hit
PASS dropped pair left unconsumed                       caught: ... frame of a dropped pair admitted
```

A first form of the dropped-pair fault, which left only the newest entry
unconsumed, was not caught on 4e202fc (27 passed, 1 failed). In the model a
camera that is busy at a trigger skips that frame, so a newest frame dropped
at a rejoin never meets a frame of its own trigger again. The fault now
leaves both entries unconsumed, and the loss run catches it.

The runner's own failure paths were tried once each: an unknown run name, a
fault caught by the wrong check, a copy without a fault, a missing build
folder and a 3 s time limit all ended in FAIL. A memory-reset run with
one-entry channels stopped on `event channel overflow`, because a reset
sends an error completion for each of the two pair entries, so that run
keeps two-entry channels.

No run of the unchanged models found a counterexample against the
specification. A trace of the collision cover, taken by turning it into an
assertion in a scratch copy, became scenario S19.

## Not checked

- The slowest runs (up to 257 s over the repeats) leave less than a minute
  of the five. A busier machine can turn them into time-outs.
- Neither model has the drop counter, so nothing checks that every ready
  pair is counted. The pipeline model does not consume dropped frames, and
  whether that changes an admission there is not checked.
- The loss and reset runs cannot reach the collision, and the discard run
  has one-entry channels.
- The RTL was not compared with the models. Scenarios S19 and S20 are not
  yet in a testbench.
