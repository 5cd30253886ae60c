# Capture writer back-off testbench

`tb_capture_backoff.sv` runs `lws_capture_writer` of each camera under
Verilator (`make unit-capture-backoff`, in `make unit`). The writer reads a
FIFO model that gets one word a cycle, writes to a random arbiter port and
gets slot locks from a model of the slot table's lock side. Unlike
`tb_capture.sv`, which runs the whole front end and locks only the newest
slot while nothing is written, this bench places each lock on a chosen cycle
around the writer's slot choice.

The writer chooses its slot in the cycle in which the first word of a frame
reaches it in `Idle`, and shows the slot in `slot_writing` from the next
cycle. The bench measures that cycle from `slot_writing` and calls the
difference between the choice and the lock compare the offset. A granted lock
shows in `slot_locked` from the cycle after its compare, so at offset 0 the
writer first sees the lock in its `Start` cycle and has to back off.

## Cases

Each case resets the writer and writes setup frames until one slot is locked
by an earlier pair, a second holds the older frame and the third the newest
frame. Six setups give all six arrangements of these roles. Then a frame of
another size (192 × 64) arrives and a lock is compared at one offset from −3
to +3, followed by one more frame while the locks are held.

| Lock | Expected |
|---|---|
| first choice (the older frame) | refused before the choice (the slot is being written) and not shown; granted from the choice on, and the frame goes to the newest slot; at offset 0 the writer backs off for one cycle |
| other slot (the newest frame) | granted at every offset, and the frame goes to the older slot |
| first choice with a stale trigger index | refused at every offset; the one-cycle lock view sends the frame to the newest slot at offset +1, and at offset 0 the writer backs off and takes the older slot again |

The frame after the race goes to the one slot that the choice order leaves
open (a free slot, then the older frame, then the newest frame).

## Checks

| Check | Rule |
|---|---|
| locked slot written | no write command and no data word goes to a locked slot |
| locked slot complete | `slot_filled` is high for every locked slot |
| locked slot tags | trigger index, width and height of a locked slot stay as they were at the compare |
| locked slot writing | a locked slot shows in `slot_writing` only in the first cycle of its lock (the back-off) |
| lock outcome | the lock is granted or refused as in the table above |
| frame slot | each frame completes, undiscarded, in a slot allowed by the choice order and the lock |
| frame data | every word of the frame is in that slot and nowhere else, and the slot and event carry its tags |
| newest and older | `newest_slot` and `previous_slot` follow the reference after each frame |
| discard | the discard count does not move over the race frame and the next one |
| window | the writer chose in the planned cycle, and backed off exactly at offset 0 |
| setup, command, frame event, time-out | the setup reached its arrangement, commands are 16-word writes inside the camera's slots, events name the camera without overflow, every frame ends within 100,000 cycles |
| coverage | every lock and offset is reached on both cameras, with a back-off in every offset-0 case of the first choice |

The log prints the cases reached, the locks granted and the back-offs seen
per offset, as camera 0 + camera 1.

## Broken copies

`make unit-capture-backoff-mutant` builds five copies, each changed by one
`sed`, and expects the named checks to fail.

| Copy | Checks that must fail |
|---|---|
| backoff: the complete flag is cleared through `slot_complete`, which includes the writing term | locked slot complete |
| ignores-lock: `Start` does not look at the lock | locked slot written, locked slot writing, locked slot tags |
| tags-overwritten: `Start` stores the tags even when it backs off | locked slot tags, locked slot complete |
| choice-order: the newest frame ranks with the free slots | frame slot |
| older-lost: a completed frame leaves no older frame | newest and older |

## Not covered

The lock side is a model. The real writer and the real slot table meet only
in the top-level cases. The setups never reach two locked slots before the
race, since at most two pairs hold slots, so the back-off is tried only with
the newest frame as the fallback. `fifo_flush`, write errors and a frame
start without a size are left to `tb_capture.sv`.
