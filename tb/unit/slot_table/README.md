# Slot table testbench

`tb_slot_table.sv` runs `lws_slot_table` under Verilator between two capture
writer models and a scheduler model. The writers fill, complete, discard and
free slots by the rules of Frame-slot handoff, with the capture unit's timing:
a writer chooses a slot from `slot_locked` in one cycle, shows it in
`slot_writing` from the next, and in that next cycle either backs off, when
`slot_locked` now shows the slot, or stores the trigger index and size and
starts writing. The scheduler sends locks, reads (patch phase done),
releases, the odd unknown kind, and takes the responses with a random ready.

A reference of the handoff, written from Frame-slot handoff and the slot
table section of Top level and slot table, decides every request from the
writers' state in the cycle in which the table takes it. Every output is
compared with it in every cycle.

| Check | Rule |
|---|---|
| response | a lock is answered two cycles after its compare: grant when every camera in `use` names a slot that is complete (newest, older or locked), not being written, unlocked and tagged with the requested trigger index, width and height, refuse otherwise; a read is answered with patch end, `error` set when the entry holds nothing; a release and kind 3 get no answer; a response waits for `rsp_ready` |
| lock view | `slot_locked` shows the named slots of a lock from the cycle after the compare, except a slot that its writer was filling at the compare, and the real lock bits from the cycle after the decision; a refused lock shows its slots for exactly one cycle |
| entry held | set by a grant and cleared by a release, in the same cycle as the lock bits |
| protocol error | bit 0 for a lock of an entry that holds slots or of a frame already admitted, bit 1 for a read of an entry that holds nothing, bit 2 for a release of such an entry or kind 3; sticky until a memory reset |
| handshake | no request is taken while a response waits or the core is in reset, and a request is taken within three cycles otherwise |
| locked slot written | a locked slot keeps the frame it was locked for, and its writer never writes it |
| locked slot complete | a locked slot still holds a complete frame |
| directed | the outcome that each directed test expects, worked from the handoff by hand |
| coverage | every writer event and offset below is reached by both the directed sweeps and the random traffic |

A core reset (`core_in_reset`) clears the lock bits, the held entries and a
waiting response in the next cycle, drops a decision that falls into it, and
keeps the admitted marks. The scheduler never asks for a frame whose lock was
decided inside a core reset, because the handoff does not say whether that
frame counts as admitted.

## Race sweeps

The early lock view closes a window between the compare and the lock bits.
Each sweep places one writer event at every offset from three cycles before
to three cycles after the compare, on either camera:

| Event | Expected |
|---|---|
| a frame completes while the named slot is the older frame | refused before the compare (the older frame has been freed), granted from the compare on, and the slot stays complete |
| a frame completes while the named slot is the newest frame | granted |
| the writer chooses a slot and its first choice is the named slot (the older frame, with the third slot locked by the other entry) | refused before the compare (the slot is being written), granted from the compare on; a writer that chose it in the compare cycle backs off and takes the newest frame |
| the writer chooses another slot | granted |

The random traffic places a writer event near the compare of 60% of its locks
and counts every event that lands within three cycles. The log prints the
counts per offset as directed + random.

## Running

`make unit-slot-table` builds and runs the testbench; it is part of `make
unit`. `make unit-slot-table-mutant` builds three copies of the table, each
changed by one sed, and passes only when the testbench fails each copy with
the checks named in `mk/tb_slot_table.mk`. Plusargs: `+seeds=n` and
`+cycles=n` set the random traffic (4 seeds of 100,000 cycles and one more
with protocol errors), `+trace` prints every race case around its compare,
and `+writer_drops_on_backoff` adds a sweep in which the writer model drops
the slot that it backs off from, as `lws_capture_writer` does.
