# Capture writer and slot table testbench

`tb_slot_pair.sv` runs the two `lws_capture_writer` instances (with their
`lws_slot_choice`) and `lws_slot_table` under Verilator, connected as in
`lapwing_top`: the table's `slot_locked` goes to the writers, and the
writers' slot state goes back to the table. Each writer reads a FIFO model
that gets one word a cycle and writes through an arbiter port with a fixed
latency, so every case runs the same schedule. A scheduler model sends locks
and releases so that the table takes each one in a planned compare cycle,
and takes every response at once.

The slot table testbench runs the table with writer models, and the back-off
testbench runs the writer with a model of the table's lock side. Here both
are real, so the cycle in which the writer chooses or backs off and the
cycle in which the table compares or decides come from the RTL.

## Cases

Each case resets both sides, writes setup frames into both cameras, and then
sends one frame into camera `cam` while a lock of a frame pair (both
cameras, same trigger index) is compared at an offset from −4 to +4 cycles
after a writer event of that camera. The event's cycle is taken from the
writer's outputs: the frame complete is the cycle in which the event and the
new newest slot show, the choice is the cycle before the slot shows in
`slot_writing`, and the back-off is the one cycle in which it shows.

| Event | Setup before the race frame | Lock of the newest frame | Lock of the older frame |
|---|---|---|---|
| frame complete | newest t1, older t0, third slot free | t1, granted at every offset | t0, granted before the event, refused from the event on (freed) |
| slot choice | third slot locked by entry 1 (t0), older t1, newest t2 | t2, granted at every offset | t1 (the first choice), granted up to offset 0, refused after (being written) |
| back-off | older t1, newest t2, third slot free (t0 was there); a stale lock of t0 on entry 0 is compared in the choice cycle and refused, so the writer backs off | t2 on entry 1, granted | t1 on entry 1, granted |
| next choice | as for the slot choice, the other camera already holds t3; t3 completes in the older slot and the first word of t4 waits behind its end marker | t3, refused before its frame complete, granted from it on | t2 (the first choice for t4), granted up to offset 0 |

In the back-off sweep the locks are taken at least three cycles apart (the
table answers one request at a time), and the stale lock is compared in the
cycle before the back-off, so only offsets −4, +2, +3 and +4 can be reached.
The log marks the others with `-`. The offset of the slot-choice event is
measured from the choice, so offset 0 is a compare in the choice cycle. The
first case of the frame complete, slot choice and next choice sweeps runs
once more beforehand to measure how many cycles the event lies after the
first word or end marker enters the FIFO, and every case checks that its
lock landed at the planned offset.

After every older-frame lock granted around a choice, entry 1 is released
and the same frame is locked again for camera `cam` alone. The frame was
admitted (at offset 0 in the writer's back-off cycle), so the table must
refuse it and set `protocol_error` bit 0. Each case then sends one more frame
into both cameras while the locks are held and releases every entry.

## Checks

A reference written from Frame-slot handoff and the slot table part of the
integration unit follows each camera's newest and older frames, the frame in
each slot and the lock view, from the writers' frame events and
`slot_writing` and the table's responses.

| Check | Rule |
|---|---|
| response | every lock is answered two cycles after its compare; grant when each named slot holds the requested frame, is the newest, the older or a locked frame, is not being written and is not locked, and the entry holds nothing and the frame was not admitted; refuse otherwise |
| lock outcome | the race lock's outcome from the table above, for the offset measured |
| locked slot written | no write command or data word goes to a slot from the cycle after a lock's compare while the decision is pending, or from the grant to the cycle after the release's compare |
| locked slot contents | at the grant and at the release, every word of each locked slot carries the trigger index that the grant named |
| locked slot complete | a locked slot keeps `slot_filled` and its frame |
| choice | the writer never chooses a slot that is in the lock view in the cycle of its choice |
| choice order | a free slot, then the older frame, then the newest frame |
| back-off | the writer backs off only from a slot in the lock view, and always from a slot that enters the view in its first writing cycle |
| frame event, frame data, newest and older | every frame completes undiscarded with all its words in the slot its event names, and `newest_slot` and `previous_slot` follow the reference |
| entry held | `entry_held` is set in the cycle of the grant and cleared two cycles after the release's compare |
| protocol error | `protocol_error` stays clear, apart from bit 0 after the repeated lock |
| admitted mark | the repeated lock of an admitted frame is refused with bit 0 set |
| window, handshake | the event and the lock landed where planned |
| coverage | every reachable offset of every event and lock is reached on both cameras |

## Running

`make unit-slot-pair` builds and runs the testbench (about 30 s, nearly all
of it the build); it is part of `make unit`. `make unit-slot-pair-mutant`
builds three broken copies, each changed by one `sed`, and passes only when
the testbench fails each with the checks named in `mk/tb_slot_pair.mk`:
the table without the early lock view, the writer that ignores a lock in its
`Start` cycle, and a table that marks a granted slot admitted only while it
sees it complete.

## Not covered

The arbiter port has a fixed latency and the frames are 64 × 32 pixels, so
one schedule is tried per case. There are no resets, discards, write errors
or single-camera pairs in the race window, and the race frame always goes to
one camera, with the other camera idle.
