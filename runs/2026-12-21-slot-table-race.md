# Slot table race window in a unit testbench

The two-stage lock decision of `lws_slot_table` (commit d8eca75) came with an
early lock view: from the cycle after the compare, `slot_locked` already
shows the named slots of a lock to the writers, and from the cycle after the
decision it shows the real lock bits. Without it, a writer could start on a
named slot, or free an older frame when a newer one completes, after the
compare but before the lock lands. No top-level case reaches that window, and
a copy without the view passed the base short cases (Memory closure record).
The table had no unit testbench either.

We wrote one (`tb/unit/slot_table`, `make unit-slot-table`, in `make unit`).
It puts the table between two capture writer models and a scheduler model,
and checks every response, `slot_locked`, `entry_held` and `protocol_error`
in every cycle against a reference of Frame-slot handoff that decides each
request from the writers' state in the cycle of its compare. Directed sweeps
place one writer event at each offset from −3 to +3 cycles around the
compare: a frame completing while the named slot is the older or the newest
frame, and the writer choosing the named slot or another one. Random traffic
(five seeds of 100,000 `clk_mem` cycles, core and memory resets in
mid-traffic, one seed with protocol errors) places a writer event near 60% of
its compares. Every (event, offset) pair must be reached by both.

## Results

Table RTL as of commit eccb097 (last changed in 4a7f188), testbench of
commit 3b2326f.

| Run | Result |
|---|---|
| `make unit-slot-table` | 23 passed, 0 failed; 41 s with the build at a load average of 18, 0.65 s of simulation |
| `make unit-slot-table-mutant` | 3 copies caught, 1 min 49 s, one copy at a time |
| `tb +writer_drops_on_backoff` | the extra sweep fails, see below |
| `make unit` on commit e3c1e0c | `unit: all passed`, 11 min 9 s on the shared machine, the slot table part as above |

```
race coverage, writer events per offset from the compare (directed + random):
  event                                      -3       -2       -1        0       +1       +2       +3
  frame complete, named slot older         2+66     2+59     2+56     2+65     2+67     2+62     2+64
  frame complete, named slot newest       2+442    2+453    2+401    2+438    2+376    2+371    2+360
  writer choice, named slot                2+93     2+93     2+99     2+94     2+89    4+175     2+94
  writer choice, other slot               2+775    2+793    2+795    2+734    2+761    2+722    2+725
requests decided: 11853 locks (6028 granted, 300 refused as protocol errors), 5884 reads, 5751 releases, 60 of kind 3
random traffic: 141 core resets and 98 memory resets in mid-traffic
23 passed, 0 failed
```

## The copy without the early view

`make unit-slot-table-mutant` builds the table with `slot_locked <=
locked_next` (the lock bits only). Besides the lock view check, which fails
at every lock, two data checks fail, and in the sweeps only at offset 0. The
first line below is from the sweep of a frame completing while the named
slot is the older frame, the second from the writer choosing the named slot:

```
  case offset 0 camera 0: lock view 1, locked slot complete 22
  case offset 0 camera 0: directed 1, lock view 2, locked slot written 25
unit-slot-table-mutant early-view: check locked slot written: 2869 errors
unit-slot-table-mutant early-view: check locked slot complete: 2815 errors
unit-slot-table-mutant early-view: caught, 1 passed, 22 failed
```

The writer chooses the named older slot in the compare cycle 2527 (`+trace`,
trailing columns cut, camera 1 before camera 0 in each field). Without the
view it starts on the slot in 2528, and the grant locks a slot that is being
written in 2529:

```
    2527  req 11 kind 0 slots 1,1  rsp 0 kind 0  locked 001_001  writing 000_000  filled 111_111
    2528  req 00 kind 0 slots 1,1  rsp 0 kind 0  locked 001_001  writing 000_010  filled 111_111
    2529  req 00 kind 0 slots 1,1  rsp 1 kind 0  locked 011_011  writing 000_010  filled 111_101
  error [race sweep: writer choice, named slot, offset 0, camera 0] cycle 2529, locked slot written: camera 0 slot 1 locked for frame 226, writer writing frame 230
```

With the view, `slot_locked` is `011_011` in 2528, the writer backs off and
takes the newest slot (`writing 000_100` from 2530). A frame completing in
the compare cycle (935) frees the named older frame in 936 without the view,
and the lock lands on an empty slot:

```
    935  req 11 kind 0 slots 0,0  rsp 0 kind 0  locked 000_000  writing 000_100  filled 011_011
    936  req 00 kind 0 slots 0,0  rsp 0 kind 0  locked 000_000  writing 000_000  filled 011_111
    937  req 00 kind 0 slots 0,0  rsp 1 kind 0  locked 001_001  writing 000_000  filled 011_110
  error [race sweep: frame complete, named slot older, offset 0, camera 0] cycle 937, locked slot complete: camera 0 slot 0 locked for frame 78 but not complete
```

So the view is needed for events in the compare cycle only. An event one
cycle later meets the view, and from two cycles later the lock bits.

## The capture writer drops a slot it backs off from

By default the writer model keeps the frame of a slot that it chose and then
backed off from, as the handoff's slot states require (a locked slot is
complete). `lws_capture_writer` does not. In its `Start` cycle the chosen
slot reads as writing, so `slot_complete` is low and the flop `complete` of
that slot is cleared, even when the writer backs off. With
`+writer_drops_on_backoff` the model does the same, and the unmodified table
fails the sweep at offset 0:

```
    4249  req 11 kind 0 slots 1,1  rsp 0 kind 0  locked 001_001  writing 000_000  filled 111_111
    4250  req 00 kind 0 slots 1,1  rsp 0 kind 0  locked 011_011  writing 000_010  filled 111_111
    4251  req 00 kind 0 slots 1,1  rsp 1 kind 0  locked 011_011  writing 000_000  filled 111_101
  error [race sweep with the capture writer's back-off] cycle 4251, locked slot complete: camera 0 slot 1 locked for frame 373 but not complete
```

A scratch harness around `lws_capture_writer` itself (not committed) showed
the same: with slots 0 and 1 complete and slot 2 locked, the writer chose
slot 0, saw it locked in `Start`, and `slot_filled` went from `011` to `010`.
No pixel is written and the slot stays locked, so the pair's frame is intact
and the slot cannot be granted twice. What is lost is the table's view of it.
The table clears the slot's admitted mark, so a second lock of that frame is
refused without `protocol_error[0]`, and the slot is free rather than the
older frame after its release. The base design had the same window, since its
grant also showed one cycle after a choice in the compare cycle. A writer
that leaves `complete` alone for a slot it backs off from would close it.

## Checks seen to fail

| Copy (one line changed) | First failing check |
|---|---|
| `slot_locked` from the lock bits only (target) | `lock view`, `locked slot written`, `locked slot complete`, as above |
| trigger index compared on bits 7:0 (target) | `response: response kind 0 entry 0 error 0, expected kind 1` at the lock with trigger 0x8005 against 0x0005 |
| early view also over a slot being written (target) | `lock view: slot_locked 000_010, expected 000_000` |
| `protocol_error[1]` never set (scratch) | `protocol error: protocol_error 000, expected 010`, 14 passed, 9 failed |
| `req_ready` while a response waits (scratch) | `handshake: request ready while a response waits`, 18 passed, 5 failed |
| a release unlocks every slot (scratch) | `entry held`, `lock view`, `locked slot written`, `locked slot complete`, `protocol error`, `response`, 15 passed, 8 failed |
| `+seeds=0 +cycles=0` on the good table | `coverage: 28 offsets not reached by both directed and random cases`, 18 passed, 1 failed |
| `make unit-slot-table` in a scratch tree with the 8-bit trigger compare | `16 passed, 7 failed`, make stops with an error |
| `make slot-table-mutant-trigger-compare` with a sed that matches nothing | `line not found in lws_slot_table.sv`, make stops with an error |
| the same with a sed that only adds a space (an equivalent copy) | `not caught (23 passed, 0 failed, exit status 0)`, make stops with an error |

The mutant target first named its copies as phony targets of a pattern rule.
Make skips the rule search for phony targets, so it printed `3 copies caught`
in 0.06 s without building any copy. The copies are now a static pattern
rule, and the run above takes 1 min 49 s.

## Not checked

The writers and the scheduler are models. The real writer meets the table
only in the top-level cases, which still do not reach the window, and the
capture unit testbench drives `slot_locked` itself. The scheduler model has
one request in flight at a time (a read and its release may queue). It never
sends a lock with `use` of 0, which the handoff does not define. By reading
the RTL, not by simulation: the table refuses such a lock without a protocol
error, it marks the frames of a lock decided inside a core reset as admitted
without locking them, and it flags a lock of an admitted slot with other tags
in `protocol_error[0]`, although the frame asked for was never admitted. The
scheduler model asks for neither of the last two, since the scheduler cannot.

The table takes a request one cycle after it first sees it valid, with the
tags compared in that first cycle, so it relies on the head of the request
FIFO changing only at a take or after a cycle with `req_valid` low. The
crossing's FIFO keeps to that, also through its flush, and the testbench
never offers anything else. The testbench is two-state, and only Verilator
ran it.
