# Capture writer and slot table together in the lock race window

The slot table's early lock view was tested only against writer models
(Slot table race window record), and the capture writer's back-off only
against a model of the table's lock side. No top-level case reaches the
window, so the real writer and table had never run together in it, and the
claim that a frame granted in the writer's back-off cycle keeps its admitted
mark had been read from the RTL only.

We wrote a unit testbench that connects both writers and the table as
`lapwing_top` does (`tb/unit/slot_pair`, `make unit-slot-pair`, in `make
unit`). It places the compare of a lock of the newest or the older frame at
each offset from −4 to +4 `clk_mem` cycles after four writer events on
either camera: a frame complete, the slot choice at a frame start, a back-off
(caused by a stale lock compared in the choice cycle), and a choice that
follows a frame complete at once. The offset counts from the cycle in which
the writer shows the event, so offset 0 is a compare in that cycle. A
reference of Frame-slot handoff checks every response, every write, the
contents of each locked slot at the grant and the release, every choice and
back-off, `entry_held` and `protocol_error`. After each older-frame lock
granted around a choice, the same frame is locked again for one camera, and
the table must refuse it as a protocol error.

## Results

RTL of main as of commit db2e8f7 (writer, choice and table last changed in
a757204), testbench of commit a5e5ab3, load average about 20.

| Run | Result |
|---|---|
| `make unit-slot-pair` | 128 passed, 0 failed, 34 s, of which about 1 s is simulation |
| `make unit-slot-pair-mutant` | 3 copies caught, 1 min 57 s |
| testbench on wt/writerpath 86e0f90 (registered slot order) | 128 passed, 0 failed |
| the writer copy that ignores the lock, on 86e0f90 | caught, 107 passed, 21 failed |
| a slot choice of 86e0f90 that applies the lock bits a cycle late | caught, 124 passed, 4 failed |

```
race coverage, cases per offset of the lock compare from the writer event (camera 0 + camera 1):
  event           lock of     -4    -3    -2    -1     0    +1    +2    +3    +4
  frame complete  newest      1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
                  granted     1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
  frame complete  older       1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
                  granted     1+1   1+1   1+1   1+1   0+0   0+0   0+0   0+0   0+0
  slot choice     older       1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
                  granted     1+1   1+1   1+1   1+1   1+1   0+0   0+0   0+0   0+0
                  back-offs   0+0   0+0   0+0   0+0   1+1   0+0   0+0   0+0   0+0
  back-off        older       1+1     -     -     -     -     -   1+1   1+1   1+1
  next choice     newest      1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
                  granted     0+0   0+0   0+0   0+0   1+1   1+1   1+1   1+1   1+1
  next choice     older       1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1   1+1
                  granted     1+1   1+1   1+1   1+1   1+1   0+0   0+0   0+0   0+0
admitted mark: 20 repeated locks of a frame granted around the choice
128 passed, 0 failed
```

Rows cut for length: the newest-frame lock of the slot choice and both locks
of the back-off are granted at every offset reached. In the back-off sweep
only −4, +2, +3 and +4 can be reached, because the table takes requests at
least three cycles apart and the stale lock is compared in the cycle before
the back-off. That leaves 124 of the 144 (event, lock, offset, camera)
cases, and all 124 are reached, each once. With the current writer
the next choice falls in the frame complete cycle itself. On 86e0f90 it
falls one cycle later, as its Frame-slot handoff text says.

## The broken copies

The table without the early view (`slot_locked <= locked_next`) fails only
with the older-frame lock, at offset −1 of the frame complete and at −1 and
0 of both choice sweeps, and in the whole back-off sweep, where the stale lock no longer sends the writer round. At −1 of the
frame complete the writer frees the named older frame in the cycle after the
compare, and the grant then locks an empty slot:

```
  error [frame complete, lock of the older frame, offset -1, camera 0] cycle 75658, locked slot complete: camera 0 slot 0 locked for frame 316, slot_filled 0
  error [slot choice, lock of the older frame, offset -1, camera 0] cycle 199391, choice: camera 0 chose slot 1, locked in the cycle of the choice
unit-slot-pair-mutant early-view: caught, 101 passed, 27 failed
```

The writer that ignores the lock in `Start` writes the named slot at offset
0 of both choice sweeps (2,176 words and commands to a locked slot), and
shows no back-off. The table that marks a granted slot admitted only while
it sees it complete fails only at offset 0 of both choice sweeps, where the
decision lands in the writer's back-off cycle: the repeated lock is refused
because the slot is locked, but `protocol_error` bit 0 stays clear.

## The admitted mark in the back-off cycle

With the real writer and table, a frame granted in the writer's back-off
cycle keeps its admitted mark in all four offset-0 cases. The mark rests on
the decision and the back-off sharing that cycle. The choice copy that
applies the lock bits a cycle late, and the table without the early view,
both move the back-off one cycle after the decision at offset −1. Both
copies then lose the mark as well, besides choosing a slot in the lock view.
This testbench now catches such a change.

## Not run or not covered

The full `make unit` and `make ci` were not run. The arbiter has a fixed
latency, so each case tries one schedule, and the race frame always goes to
one camera. Resets, discards, write errors and single-camera pairs are not
placed in the window. The newest-frame lock of the next-choice sweep names
the slot of a frame that has not completed yet, which a scheduler never
does before its event. The back-off sweep uses a stale lock of a freed slot
to cause the back-off, and a granted lock causes one only in the choice
sweeps.
