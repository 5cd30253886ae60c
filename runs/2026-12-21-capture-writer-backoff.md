# Capture writer back-off in a unit testbench

The slot table testbench found, with a writer model that copied the RTL,
that `lws_capture_writer` cleared the complete flag of a slot that it had
chosen and then backed off from (Slot table race window record). In its
`Start` cycle the chosen slot reads as writing, so `slot_complete` was low
and the flop `complete` of that slot was cleared, even though the slot had
just been locked. The table then saw the locked slot as incomplete and
cleared its admitted mark. Commit a757204 clears `complete` from `kept`
alone, so the writing term no longer reaches it. Until now no testbench ran
the real writer in that window. The capture unit testbench drives
`slot_locked` itself and locks only the newest slot, and only while nothing
is being written.

We wrote one around the writer alone (`tb/unit/capture/tb_capture_backoff.sv`,
`make unit-capture-backoff`, in `make unit`). Each case sets up one slot
locked by an earlier pair, the older frame and the newest frame, in all six
arrangements, and then places a lock compare from three cycles before to
three cycles after the writer's slot choice. The lock names the writer's
first choice (the older frame), the other slot, or the first choice with a
stale trigger index, which is refused but shown for one cycle. Both cameras
run side by side. The checks are listed in the capture testbench notes.

## Results

Writer of commit a757204, testbench of commit c6eb252, Verilator only.

| Run | Result |
|---|---|
| `make unit-capture-backoff` | 253 passed, 0 failed (252 cases and the coverage check), 26 s with the build at a load average of 15 to 19, 3.6 s of simulation |
| the same testbench on the writer of a757204^ (`git show` into a scratch copy) | 241 passed, 12 failed, exactly the 12 cases that lock the first choice at offset 0 |
| `make unit-capture-backoff-mutant` | 5 copies caught, 2 min 3 s, one copy at a time |
| `make unit` on commit c6eb252 | `unit: all passed`, 10 min 42 s on the shared machine |

```
back-off window, cases per offset of the writer's choice from the compare (camera 0 + camera 1):
  lock of                       -3     -2     -1      0     +1     +2     +3
  first choice                 6+6    6+6    6+6    6+6    6+6    6+6    6+6
    granted                    0+0    0+0    0+0    6+6    6+6    6+6    6+6
    back-offs                  0+0    0+0    0+0    6+6    0+0    0+0    0+0
  other slot                   6+6    6+6    6+6    6+6    6+6    6+6    6+6
    granted                    6+6    6+6    6+6    6+6    6+6    6+6    6+6
    back-offs                  0+0    0+0    0+0    0+0    0+0    0+0    0+0
  first choice, refused        6+6    6+6    6+6    6+6    6+6    6+6    6+6
    granted                    0+0    0+0    0+0    0+0    0+0    0+0    0+0
    back-offs                  0+0    0+0    0+0    6+6    0+0    0+0    0+0
253 passed, 0 failed
```

With the writer before the change, `slot_filled` of the locked slot falls in
the second cycle of the lock, the writer takes the newest slot as it should,
and the slot stays locked without its complete flag until the release:

```
  error [camera 0, setup 0, lock of the first choice, offset 0, slots locked 0 older 1 newest 2] cycle 57920, locked slot complete: slot 1 locked for frame 125, slot_filled 101
  error [camera 0, setup 0, lock of the first choice, offset 0, slots locked 0 older 1 newest 2] cycle 57922, locked slot complete: slot 1 locked for frame 125, slot_filled 001
check locked slot complete: 44503 errors (camera 0)
check locked slot complete: 44406 errors (camera 1)
241 passed, 12 failed
```

No other check failed on the old writer. It never wrote the locked slot and
never changed its tags, which agrees with the slot table record: the frame
stayed intact and only the table's view of it was lost.

## Checks seen to fail

| Copy (one change) | First failing checks |
|---|---|
| writer before a757204 (target `backoff`, and the `git show` copy) | `locked slot complete`, 12 cases |
| `Start` ignores the lock (target) | `locked slot written`, `locked slot writing`, `locked slot tags`, 12 cases |
| `Start` stores the tags when it backs off (target) | `locked slot tags`, `locked slot complete`, 12 cases |
| newest frame ranked with the free slots (target) | `frame slot` at the first setup frame, every case |
| no older frame after a completion (target) | `newest and older`, `setup`, every case |
| lock side ignores `slot_writing` at the compare (scratch) | `lock outcome: lock of slot 1 granted, expected refused` at offset −1, 12 cases |
| race frame queued one cycle late (scratch) | `window: writer chose in cycle 8887, expected 8886`, `coverage: 14 offsets not reached` |
| frame size raised after the race frame is queued (scratch) | `frame slot` (event with discard 1), `discard`, 168 cases |
| sweep to offset +2 only (scratch) | `coverage: 2 offsets not reached on both cameras`, 144 passed, 1 failed |
| commands of 15 words (scratch) | `command: not a 16-word write` |
| data words with one bit of the tag flipped (scratch) | `frame data: setup frame 100: 0 of 2048 words in slot 0` |
| event names the other camera (scratch) | `frame event: event names the other camera` |
| arbiter never takes a command (scratch) | `time-out: no frame event in 100000 cycles`, `FAIL time-out` |
| `make unit-capture-backoff` in a scratch tree with the writer of a757204^ | `241 passed, 12 failed`, make stops with an error |
| `make capture-backoff-mutant-backoff` with a sed that matches nothing | `line not found in rtl/shell/lws_capture_writer.sv`, make stops with an error |
| the same with a sed that only adds a space (an equivalent copy) | `not caught (253 passed, 0 failed, exit status 0)`, make stops with an error |
| `make capture-backoff-mutant-choice-order` asking also for `locked slot written` | `check 'locked slot written' did not fail`, make stops with an error |

The scratch rows ran on the testbench of commit df59f64, before the stale
lock was added, so their counts are for 168 cases. The mutant target first
took each check's line through `head`, which hid a check that did not fail,
and the last row passed. It now uses `grep -m 1`, and the row fails as shown.

## Not checked

The lock side is a model written from Frame-slot handoff. The real writer
and the real slot table meet only in the top-level cases, which do not
reach the window. In the back-off cycle the writer shows the locked slot in
`slot_writing`, so the table's own complete term is low for that one cycle.
The table keeps the slot admitted only because its decision lands in that
same cycle. The slot table testbench's writer model does the same, but the
two real modules were not run together. The setups never have two slots
locked before the race, since at most two pairs hold slots, so a back-off
always falls back to the newest frame. Only Verilator ran the testbench, and
it is two-state.
