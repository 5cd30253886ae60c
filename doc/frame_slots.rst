Frame-slot handoff
==================

Each camera owns three frame slots in SDRAM. The capture writer of a camera
(memory domain) fills one slot per frame. The frame scheduler (core domain)
pairs the newest left and right frames that agree, locks their slots, has the
memory side replay them, and keeps them locked while the samplers fetch
patches. It then releases them. The slots, the lock bits and the events that
move between the two domains make up the handoff described here. Its rules were
model-checked with two Murphi models in ``formal/murphi`` before the RTL was
written, and the cases those models found are listed at the end as test
scenarios for the top-level testbench.

Normal operation
----------------

A frame starts at a sensor trigger. The writer picks a slot, stores the
frame's trigger index and size with it, and writes the pixels. When the frame
ends with the expected size, the slot becomes the camera's newest complete
frame and a frame-complete event (camera, slot, trigger index, size) is sent to
the core. A short or long frame is discarded and its slot becomes free again.

The scheduler keeps the last two complete frames of each camera, the newest
and the one before it (the older frame). A pair is ready when one unconsumed
frame of each camera has the same trigger index and size as the other, and
the scheduler takes the newest such pair. It is admitted when the
score pipelines and top-k can take a new frame, the start interval has
elapsed, fewer than two pairs hold slots, and a pair record is free. The
scheduler then sends a lock request to the memory side. The memory side checks
that both slots still hold exactly those frames, locks them and answers with a
grant, or answers with a refusal. After a grant the replay engine reads both
slots, and the descriptor phase later reads patches from them. When the
samplers of both cameras have finished, the scheduler sends a release and the
slots return to the writer.

As an example, take a full-size stream with the default 25 ms start interval.
Pair N is admitted at 0 ms and replayed until about 20.5 ms. Its descriptor
phase runs from about 21 ms to 31 ms. Pair N+1 is admitted at 25 ms, so from
25 ms to 31 ms both pairs hold a slot in each camera. The third slot is the one
the writer fills. This is why three slots are enough, and why admission waits
whenever two pairs already hold slots.

The older frame matters when the two sensors' trigger-to-frame-start delays
differ. Say the left sensor starts 40 pixel clocks after each trigger and the
right one 2 ms after it. The left frame of trigger n+1 then completes before
the right frame of trigger n+1, and for those 2 ms the only complete pair is
that of trigger n, whose left frame is now the older one. Keeping it lets an
admission that falls due in that gap take pair n on time. A table of the
newest frames alone would have no agreeing pair for 2 ms of every trigger
period.

Slot states
-----------

The memory side keeps the state of every slot. The core never writes it
directly.

========== ======================================================= ==================================
State      Meaning                                                  Left by
========== ======================================================= ==================================
free       holds nothing that can still be admitted                 frame start
writing    the writer is filling it                                 frame complete, discard, reset
newest     complete, the camera's newest frame, not locked          lock, overwrite, newer frame
older      complete, the frame before the newest, not locked        lock, overwrite, newer frame
locked     complete, held by one admitted pair                      release, memory or core reset
========== ======================================================= ==================================

A locked slot stays the camera's newest or older frame until newer ones
complete. When a frame completes, the newest frame becomes the older one, and
an unlocked frame that was the older one is freed, because the scheduler
admits only the last two frames of a camera.

The writer chooses its slot at frame start in this order: a free slot, then
the older frame, then the newest frame. It never chooses a locked or writing
slot. Because at most two pairs hold slots, at least one slot is always
unlocked when a frame starts. When the writer has to take the older or the
newest frame, that frame is lost, and a lock request for it that is already
on its way is refused.

The order of the slots is ranked from the writer's slot state of the cycle
before the choice, and the lock bits that ``slot_locked`` shows in the cycle
of the choice are applied after it. For that order to be current, the writer
starts a frame only in its second or a later consecutive cycle in ``Idle``.
A first word that is already at the head of the capture FIFO when the writer
returns to ``Idle`` therefore waits one extra ``clk_mem`` cycle.

How long the older frame lasts
------------------------------

We take the camera that starts earlier (delay d\ :sub:`E` after the trigger)
and the one that starts later (d\ :sub:`L`), with D = d\ :sub:`L` −
d\ :sub:`E` below the trigger period T, and a readout time R from frame start
to frame complete. Counting from trigger n, the earlier camera completes
frame n+1 at T + d\ :sub:`E` + R, and from then on its frame n is the older
frame. Pair n+1 is ready at T + d\ :sub:`L` + R. The earlier camera starts
frame n+2 at 2T + d\ :sub:`E`, and its writer then needs a slot while it
holds frames n+1 and n and a third slot.

====================================== =============================================================
Third slot of the earlier camera       What happens to pair n
====================================== =============================================================
free                                   The writer takes it. Frame n lasts until frame n+2
                                       completes, after pair n+1 is ready, so pair n stays
                                       admissible until a newer pair exists.
locked by an older pair, D ≤ T − R     The writer takes frame n, but pair n+1 is already ready
                                       when frame n+2 starts, so again no admission waits.
locked by an older pair, D > T − R     The writer takes frame n at 2T + d\ :sub:`E`, and for
                                       D − (T − R) no pair can be admitted. A lock of pair n
                                       that reaches the memory side after the overwrite is
                                       refused and counted. Otherwise pair n is counted when
                                       pair n+1 becomes ready.
two pairs hold slots                   No admission can start, and the writer takes the only
                                       unlocked slot.
====================================== =============================================================

The third slot cannot hold pair n itself, because then pair n was admitted
and nothing waits. In steady full-size operation a pair holds its slots for
about 31 ms after its admission and the next pair is admitted 25 ms after it,
so the third slot is usually locked by the pair admitted before. With the sensor model of the top-level testbench (16 pixel
clocks of line blanking at 74.25 MHz), R is 13.96 ms and T − R is 2.7 ms, so
the delays of up to 2 ms that the full-size cases use stay inside the second
row. With the assumed sensor timing of 15.95 ms per frame, T − R is only
0.72 ms, and larger delay differences fall into the third row. Three slots
per camera are then not enough to keep pair n, and an admission that falls
due in that gap waits for pair n+1, up to D − (T − R). A fourth slot per
camera, or a writer that knows which frames are still wanted, would close
the gap. Neither is part of this design.

Every ready pair is still admitted or counted once. A refused lock is counted
when the refusal arrives. A pair that stops being the newest ready pair
without being admitted is counted at that moment and its frames are marked
consumed, so a refusal and a later drop can never count the same pair twice.

The memory side decides a lock in two clock cycles. It compares the named
slots in the cycle in which it takes the request, and that is the moment at
which each slot must be complete, unlocked and tagged with the requested
trigger index and size. It grants or refuses in the next cycle, and the lock
bits are set one cycle later. From the cycle after the compare the writer
already sees the named slots as locked, so it can neither start on them nor
free them while the decision is pending. The writer applies ``slot_locked``
in the cycle of its choice, not a cycle later with the order of its slots.
A writer that chose a named slot in the compare cycle itself sees it locked
one cycle later and chooses again. A slot that the writer was filling at the
compare is not shown as locked, and its lock is refused.

Messages
--------

The memory and core domains talk through two ordered channels, one in each
direction. Both are flushed while either domain is in reset, and neither
accepts a transfer during that time.

================ ============= =================================== ==================================
Message          Direction     Content                             Expected by the receiver when
================ ============= =================================== ==================================
frame complete   memory → core camera, slot, trigger index, size   always
lock             core → memory pair entry, camera mask, slot per   the entry holds no slots
                               camera, trigger index, size
grant            memory → core pair entry                          the entry is locking
refuse           memory → core pair entry, error flag              the entry is locking
read             core → memory pair entry (replay or patch reads)  the entry holds its slots
read end         memory → core pair entry, error flag              the entry is reading
release          core → memory pair entry                          the entry holds its slots
================ ============= =================================== ==================================

The replay and patch data of a pair travel on the replay and patch ports. The
read message closes them. It is sent once the last patch of the pair has
arrived, and its read end carries the error flag of the pair's reads. Any
other combination is a protocol error. The models stop on it, and the RTL
should flag it in a status register rather than act on it.

Camera loss and the per-domain resets are levels, not messages. The core's
pixel-clock monitor holds a lost camera's front end in reset. The memory side
sees that reset through the speed bridge.

Scheduler tables
----------------

======================= ======================================================================
Table                   Fields
======================= ======================================================================
newest and older,       valid, consumed, slot, trigger index, size, frame-start timestamps
per camera
camera status           lost, front end held in reset
pair entries (2)        state (idle, locking, holding, reading, done), camera mask, slot per
                        camera, trigger index, size, failed
pair records (4)        sequence number, camera mask, previous sequence number per camera,
                        slot lock per camera, sampled per camera, descriptor set per camera,
                        previous set per camera
descriptor sets (4)     own, next, readout (the busy reasons), pair sequence number
set pointer, per camera the set the camera's next delivered frame is written to
counters                pairs admitted, pairs dropped, lock refusals, discarded frames
======================= ======================================================================

The consumed bit is set when a frame is admitted, so a frame is never admitted
twice. Admission also marks the older frame of every camera in the pair
consumed, so a pair older than an admitted one is never admitted after it. A
frame-complete event moves the newest entry with its consumed bit into the
older one and writes the new frame unconsumed. Suppose the right frame of
trigger n was consumed by a right-only pair and the left camera then rejoins
with its frame of trigger n. That left frame cannot pair and waits until newer
frames push it out of the table.

The scheduler also marks a frame consumed when it ages out, that is once the
frame timer's index has moved 32,768 triggers past the frame's own, and a
frame event that is already that old enters the table consumed. The check
runs in every cycle, so no frame that can still pair is old enough for the
16-bit index to have come round to it, and equal indices mean equal
triggers. Lapwing subsystem specification, Frame age, derives the limit.

A pair is counted as dropped when its lock is refused, and when it stops
being the newest ready pair without being admitted. The second case covers a
newer pair becoming ready, a frame of the pair leaving the two-entry table or
aging out, and a waiting single-camera pair that a rejoining camera cannot
complete.

Admission pipeline
------------------

Admission takes two core cycles. In the select cycle the scheduler reads the
frame table, the lost flags and the admission conditions and latches the
camera mask and, per camera, whether the pair takes the newest or the older
frame. In the issue cycle it marks the selected frames consumed, fills
the pair record, sets the slot lock bits and sends the lock request. Replay
starts, and the pair takes the next sequence number, when the grant arrives.
The pipeline model treats every lock as granted in the issue cycle.

The frame-complete FIFO is not popped, and a new loss is not written into the
newest table, in the select cycle or in the issue cycle. The issue stage
writes the entry that the select stage read, so an event in between, which
moves the newest entry into the older one, would make it mark a newer frame
consumed while the older one is replayed. This is the
only stall in the scheduler. There is no bypass.

A loss reaches the newest table two cycles after ``camera_lost`` rises,
because the scheduler registers the monitor's loss pulse first. A select in
the cycle in which ``camera_lost`` rises, or in the cycle after, therefore
still names both cameras. The loss then waits out that select and its issue
cycle and reaches the table three or four cycles after the rise.

After replay, each camera's top-k list is held in one of its two list buffers.
The sampler of a camera takes the oldest list, waits for its descriptor set to
be free, and writes the descriptors while reading patches from the locked
slot. When every sampler of the pair has finished, the slot lock bits of the
pair are cleared and the release is sent. The matcher takes pairs in sequence
order once both samplers have finished, and runs LL, RR and LR, skipping those
that cannot run. A pair with no pairing to run goes straight to the formatter.
The formatter takes pairs in the same order, reads out the pair's descriptors
and emits its record. A stage that cannot hand over holds its pair, so a slow
host stalls the formatter, then the matcher, the samplers and admission.

Descriptor sets
---------------

Each camera has two descriptor sets and a pointer that flips only when that
camera delivers a frame into a pair. A set is busy while any of three readers
is still pending.

========== ============================= ==========================================
Reason     Set when                      Cleared when
========== ============================= ==========================================
own        the sampler is granted it      matching of its pair ends
next       the sampler is granted it      the next temporal pairing of its camera
                                          (which uses it as previous) ends
readout    the sampler is granted it      the formatter's readout of its pair ends
========== ============================= ==========================================

A set freed in one cycle can be granted in the next cycle at the earliest.
The previous set of a camera is the set its last delivered frame went to, and
the record reports that frame's sequence number.

Suppose the left camera is in pairs 5, 6 and 8 but was lost for pair 7. Pair 5
writes left set 0 and pair 6 writes set 1. Pair 7 has no left frame, so the
pointer stays. Pair 8 writes set 0 and compares against set 1 as previous,
which the record reports as pair 6. Set 0 can be written for pair 8 only after
pair 6's LL pairing and pair 5's readout have finished. With a pointer that
flipped every pair, pair 8 would instead wait for set 1, which only its own LL
pairing can free, and the pipeline would stop.

Resets and camera loss
----------------------

================== ============================================== ===============================================
Event              Own side                                       Other side
================== ============================================== ===============================================
camera loss        monitor sets lost, holds the front end in      writer discards the slot in progress; locked
                   reset, clears both entries of the camera       slots of admitted pairs are untouched
pixel reset        front end idle, FIFO flushed                   writer discards the slot in progress
memory reset       all slots free, no locks, writers idle         outstanding requests complete with the error
                                                                  flag; no admitted pair sends a further read or
                                                                  release; the frame table is cleared
core reset         scheduler tables, pair entries and records     all locks released, replay and patch reads
                   cleared                                        stopped, the frame being written discarded,
                                                                  the newest and older frames kept
================== ============================================== ===============================================

An admitted pair finishes from SDRAM when a camera is lost, because its slots
stay locked. Later admissions are single-camera pairs. When the clock comes
back the monitor releases the front end, capture waits for the next frame
start, and the first complete frame clears the lost flag. A frame-complete
event that reaches the core while the front end is still held in reset is
dropped.

A frame that was in progress at a core reset carries a trigger index of the
old numbering, so its writer discards it, and a writer starts no frame until
a trigger index sent after the reset has arrived. The scheduler also takes a
camera's complete frames only once it has seen a frame start of that camera.
Lapwing subsystem specification, Frames across a core reset, gives both
rules.

A pair whose patch reads had all arrived before a memory reset still produces
its record. Any other pair in flight is aborted and leaves no record, and the
scheduler rolls the sequence number and the set pointers back to the oldest
aborted pair, as the Frame scheduler specification describes under Aborts.
Neither model carries a pair through to its record after a reset, so these
rules rest on the testbench.

Decisions
---------

These rules were settled while writing the models. They are binding for the
RTL of the capture writer, the memory-side lock logic and the scheduler.

#. The memory side owns the lock bits and decides each lock. The scheduler
   only requests a lock, and both cameras are locked together or not at all.
   The writer can overwrite the newest frame at the moment a lock request for
   it is in flight, and only the memory side sees both.
#. At most two pairs hold slots. This keeps one slot free for the writer.
#. The frame before the newest stays complete until the next frame of its
   camera completes, and an unlocked frame older than that is freed. The
   writer takes a free slot first, then the older frame, and the newest frame
   only when neither is unlocked.
#. Frame-complete events and lock responses share one ordered channel toward
   the core. The core takes an event every cycle except in the two admission
   cycles, so a channel of eight entries never fills and the writer never
   waits at frame end. The models assume that it never fills.
#. After a memory reset no admitted pair sends a further read or release, not
   only the pairs with a request outstanding (scenario S1). The core-side
   bridge tells the scheduler about the reset for this.
#. A core reset releases every lock on the memory side, since the core has
   forgotten which pairs it admitted.
#. Frame events and loss updates wait during the two admission cycles
   (scenario S6).
#. The slots of a pair are released when all its samplers have finished.
#. A pair takes its sequence number when its lock is granted, so a refused
   pair leaves no gap. Records leave in sequence order. Four pair records are
   enough, and admission waits when none is free.
#. A set is busy for its own pairings, the next temporal pairing of its camera
   and its readout, with no bypass when it is freed.
#. The scheduler takes the newest agreeing pair from the last two frames of
   each camera. Admission consumes every older frame of the cameras it uses,
   and a ready pair that stops being the chosen one is counted and consumed
   at once (scenarios S17 and S18).
#. A lock that names the older frame is decided exactly as one that names
   the newest. The memory side does not learn which of the two the scheduler
   chose, and it does not need to.
#. When the writer has to take the newest frame, the camera has no newest
   frame until the next one completes, and that completion leaves it with no
   older frame either. A locked slot that stops being the older frame this
   way is freed at its release.
#. The scheduler moves its newest entry into the older one at every frame
   event, even when the memory side has overwritten that frame in the
   meantime. A lock that names it is refused on its trigger index, as for any
   overwritten frame (scenario S19).
#. A frame leaves pairing once the trigger index has moved 32,768 triggers
   past its own, checked in every cycle, and a ready pair whose frames age
   out is counted as dropped. The models' OLD stands for this limit.
#. The scheduler compares the trigger index and size of the chosen pair
   before and after every change of its table. A pair that keeps them stays
   the chosen pair, even when a loss turns it into a single-camera pair or a
   newer frame turns its newest frame into the older one.

Model checking
--------------

The models are run by ``make model`` and their planted faults by
``make model-mutants``. Both use rumur, whose generated C is compiled with
``cc -O2 -mcx16`` and run on one thread. ``MURPHI_JOBS=3`` runs three of them
side by side. A run passes only when rumur reports no error, every cover
property was hit, and it ends within fifteen minutes. Anything else fails, as
does a missing ``rumur`` or ``cc``.

``slots_messages.m`` models the domains as independent processes. It has both
cameras, three slots each, two pair entries and the two channels. The memory
side keeps each camera's newest and older frame, the scheduler keeps its own
table of both with their consumed bits, and a lock names the newest or the
older frame of each camera. Every rule is one step of one domain, and the
interleaving is free, so the writer, the lock requests, the releases and the
resets collide in every order.
``slots_pipeline.m`` models the core one clock at a time, with the newest and
older frames of each camera, the two admission stages, replay, the list
buffers, the samplers, the descriptor sets, the matcher and the formatter.
Each cycle the environment chooses one arrival (trigger, left or right frame,
a right frame one trigger period late, left clock stops or returns), whether
the matcher ends its pairing, and whether the host accepts the record. A late
right frame is the frame of the previous trigger, and it can only arrive
before the right frame of the current trigger, so frames complete in order
within a camera while the left camera can run a frame ahead.

Both models give a frame its age in trigger periods instead of its trigger
index. The age saturates at a constant OLD, equal ages below OLD are the same
trigger index, and only frames younger than OLD can be admitted. In the
messages model a ready pair that reaches OLD is dropped like any pair that
stops being the chosen one. This is the rule of the design, where OLD is
32,768 triggers and the 16-bit index can repeat only for frames that old. The
models keep OLD small to keep the state count down, and carry the age without
an index.

OLD is two in the pipeline model and three in the normal and discard runs of
the messages model. Three is the smallest value at which a lock of the older
frame can meet the writer reusing it. The writer reuses a slot only at a frame
start, and a frame start follows a trigger. At that trigger the older frame of
the earlier camera (frame n in the third row of How long the older frame
lasts) turns two periods old. With OLD at two, its lock is then refused for
its age before the slot check matters, and the run with OLD at two reaches
every cover except the collision. The runs with a loss or a reset keep OLD at
two to keep them near five minutes alone, a third of the limit.

======================== ========================================================================
Check                    How it is stated
======================== ========================================================================
slot ownership           the writer never holds a locked slot; locked slots are complete; at
                         most two locked slots per camera; patch reads only from locked slots
set ownership            no descriptor set is granted to a sampler while busy
data                     an admitted pair's slots stay locked and hold its frames; every read
                         finds the admitted frame; LL, RR and LR read the sets of the frames
                         named in the record; the readout reads its own pair's sets; the issue
                         stage admits exactly the selected frames
frame table              the newest and older frames on the memory side are complete, distinct
                         and in trigger order; only they are complete and unlocked; the writer
                         overwrites a complete frame only when no slot is free, and the newest
                         only when the older one is locked or gone
order                    no frame admitted twice; no frame older than an admitted one of its
                         camera can still be admitted; the admitted pair is the newest ready
                         pair; no frame of a dropped pair is admitted; records leave in
                         sequence order
messages                 every message is expected by its receiver; every outstanding request
                         or its completion is in a channel; the channels are empty in reset
deadlock                 rumur's deadlock check, and liveness (from every state a pair can still
                         finish, locks can drain, a lost camera can rejoin, records keep coming)
======================== ========================================================================

Runs
----

=========================== ========================================== ============ ========
Run                         Settings                                    States       Time
=========================== ========================================== ============ ========
messages, normal            OLD 3, no discard, loss or reset            2,189,557    219 s
messages, discard           OLD 3, discarded frames, one-entry          1,073,044    110 s
                            channels
messages, loss              OLD 2, one clock stop, one-entry channels   2,917,934    249 s
messages, memory reset      OLD 2, one memory reset                     2,469,768    246 s
messages, core reset        OLD 2, one core reset                       1,243,237    128 s
pipeline, loss              left clock stops and returns, host ready,   1,849,563    211 s
                            right frames may be a period late
pipeline, host stall        host may stall the formatter any cycle,     41,074       8 s
                            right frames may be a period late
=========================== ========================================== ============ ========

The figures are from commit 4e202fc, with the seven runs three at a time on a
shared machine (load average 8 to 14 on 15 cores). Each run had one thread.
Over four such repeats on the way to that commit, the loss run took 212 s to
249 s and the memory-reset run 239 s to 257 s, so the slowest runs leave less
than a minute of the five, and a busier machine can push them into a time-out,
which counts as a failure. A memory-reset run with one-entry channels is not
possible, because the two error completions of a reset need two entries. The
first messages run with OLD at three and discarded frames reached 4,407,472
states in 424 s, so discarded frames moved into a run of their own with
one-entry channels. With any one disturbance allowed in a single run, the
messages model reached 14.4 million states in seven minutes even with one
frame per camera and without its liveness checks, so it stays split as shown.
The pipeline model with both loss and host stalls did not finish in five
minutes either.

What the models leave out:

- Frame size takes a single value in the messages model. Size matching is
  checked in neither model, and the frame size change of the design review
  rests on the testbench.
- Replay and patch reads are one read request in the messages model. Both are
  reads of locked slots that complete, or fail on a reset, in the same way.
- Frames start only at a trigger, and a camera busy with a frame misses that
  trigger. The frame-complete channel is assumed never to overflow.
- A pixel reset is only modelled as the reset held by the loss monitor. Each
  disturbance is explored once per run, and separately from the others.
  Discarded frames are explored only in the discard run, which has one-entry
  channels, so a release and a lock are never queued together there.
- The pipeline model and the messages runs with a loss or a reset never admit
  a frame two trigger periods old, and the normal and discard runs never admit
  one three periods old, although the design can admit both. A lock of the
  older frame meets the writer reusing it only in the normal and discard runs.
- The messages model has no clock, so it shows that the lock of pair n in the
  third row of How long the older frame lasts is refused, but not how long
  admission waits. That rests on the scheduler testbench (S17, S18) and the
  top-level start-offset case.
- The pipeline model has no resets and no lock refusal, only the left camera
  can be lost, replay and sampling take one cycle, and the start interval is
  zero.
- Neither model has the drop counter. The messages model drops a pair, and
  consumes and flags its frames, whenever the chosen pair changes its
  trigger index without an admission, so it checks that no flagged frame is
  admitted but not that every ready pair is counted. The pipeline model does
  not consume the frames of a dropped pair, and no run checks whether that
  changes an admission there. Without those marks, the messages model could
  admit a pair that the specification drops (scenario S20).
- Frames that can no longer be admitted are cleared from the scheduler's
  table in both models to keep the state count down.
- Neither model has a trigger index, so neither checks the scheduler's age
  compare against its wrapping 16-bit index.

Rumur's deadlock check never fires on the correct models, because a trigger
is always possible. Stuck states show up as failed liveness instead.

Planted faults
--------------

``make model-mutants`` copies a model, changes one line or a few, and expects
the named check to fail. Every row passed on commit 8c02664.

======================================== ============================================
Fault                                    Caught by
======================================== ============================================
writer may take a locked slot            writer never holds a locked slot
lock granted without checking the frame  admitted pair keeps its frames
release frees every entry's slots        admitted pair keeps its frames
newest frame not marked consumed         frame admitted twice
writer takes a locked older frame        writer never holds a locked slot
writer takes the older frame before a    assertion, complete frame overwritten while
free slot                                a slot is free
writer takes the newest frame before     assertion, newest frame overwritten while the
the older one                            older one is unlocked
older frame not kept at a frame end      cover, lock of an older frame granted
locked older frame freed at a frame end  admitted pair keeps its frames
release frees the older frame            newest and older frames are complete, in order
admission leaves older frames            no frame older than an admitted one can be
unconsumed                               admitted
scheduler drops the newest frame at a    cover, pair admitted with an older frame
frame event
older frame loses its consumed bit       frame admitted twice (loss run)
older pair chosen before the newest      assertion, an older pair admitted while a
                                         newer one is ready
dropped pair left unconsumed             assertion, frame of a dropped pair admitted
                                         (loss run)
pairs not failed on a memory reset       admitted pair keeps its frames
no error completion on a memory reset    outstanding requests are in flight
core reset does not flush the bridge     bridge empty while the core is in reset
lost camera never released               liveness, lost cameras rejoin
core reset never released                rumur deadlock check
descriptor set free before readout       readout of another pair's descriptors
temporal reader not counted              previous set is not the recorded previous
set pointer flips on every pair          liveness, records keep coming
slots released at replay end             patch reads from an unlocked slot
frame events not held during admission   admitted frame is not the selected one
empty pair skipped by the matcher        record out of order
older frames kept at a newer admission   no frame older than an admitted one can be
                                         admitted
only the newest frames pair              cover, pair admitted with the older left frame
======================================== ============================================

Test scenarios
--------------

Each scenario comes from a counterexample of a model, either of a draft of
the handoff or of a planted fault, or from a cover property. The testbench
should play the events in the order given and check the stated outcome.

S1, memory reset between replay and patch reads
   Found on the first version of the messages model, where only requests
   still outstanding received an error completion.

   #. Stop the left pixel clock until the monitor declares the left camera
      lost.
   #. Let the right camera deliver one complete frame.
   #. The scheduler admits the right-only pair and the lock is granted.
   #. Let replay of the pair end.
   #. Assert the memory reset and release it before the descriptor phase of
      the pair starts.

   Expected: no read or release reaches the memory side for that pair, the
   pair is aborted without a record, and the next pair is admitted normally.
   In the draft, the read request reached a memory side that held no lock.

S2, memory reset during replay
   Found on the same draft through the data invariant.

   #. Admit a pair and let the lock be granted.
   #. Assert the memory reset while replay is running.

   Expected: replay ends with the error flag, the pair is aborted, and the
   newest table stays empty until new frames complete.

S3, lock request crossing a frame start
   From the cover property for a refused lock.

   #. Keep two pairs holding slots (pair N in its descriptor phase, pair N+1
      replaying) and let both cameras complete frames for trigger n+2.
   #. Let pair N finish, so the scheduler sends the release of pair N and then
      the lock for trigger n+2.
   #. Start the left frame for trigger n+3 before the memory side takes the
      release.

   Expected: the writer overwrites the newest left frame, the lock is refused,
   the pair is counted as dropped, and the trigger n+3 pair is admitted.

S4, two pairs hold slots at a frame start
   From the fault in which the writer may take a locked slot.

   #. Admit pair N and let its lock be granted.
   #. Complete a frame in each camera, then admit pair N+1.
   #. Start the next frame in both cameras before pair N is released.

   Expected: each writer takes the only unlocked slot and the frames of both
   pairs are read back unchanged.

S5, release of the older pair
   From the fault in which a release frees the slots of every entry.

   #. Let pairs N and N+1 both hold slots.
   #. Release pair N while frames keep completing in both cameras.

   Expected: the slots of pair N+1 stay locked and its patch reads return its
   own frames.

S6, frame event during admission
   From the fault in which frame events are not held during admission.

   #. Let both cameras complete frames for trigger n with the pipeline free.
   #. Deliver the left frame-complete event for trigger n+1 in the select
      cycle of pair n.

   Expected: the event is taken after the issue cycle, pair n is replayed with
   its own frames, and the left frame of trigger n+1 stays unconsumed.

S7, frame admitted twice
   From the fault in which admission does not mark the frames consumed.

   #. Admit a pair and let it finish and release its slots.
   #. Deliver no new frame.

   Expected: no second admission of the same frames.

S8, memory reset with requests outstanding
   From the faults in the memory-reset handling.

   #. Admit a pair and let its lock be granted.
   #. Let its patches arrive, and assert the memory reset after the read
      message has entered the bridge but before its read end returns.

   Expected: the read ends with the error flag, no release is sent, and the
   pair still produces its record.

S9, core reset with a frame event in flight
   From the fault in which a core reset does not flush the bridge.

   #. Complete a left frame and assert the core reset before the core takes
      its event.

   Expected: the event is lost with the reset, no pair is admitted until both
   cameras complete frames after the reset, and no slot stays locked.

S10, lost camera comes back
   From the fault in which the monitor never releases the front end.

   #. Admit two pairs, then stop the left pixel clock while their reads run.
   #. Restart the clock one frame later.

   Expected: both pairs finish from SDRAM, the right camera continues alone,
   and the first left frame after the restart rejoins the left camera.

S11, left camera misses one pair
   From the cover property for this case.

   #. Run pair N with both cameras.
   #. Stop the left pixel clock for pair N+1 and restart it.
   #. Run pair N+2 with both cameras.

   Expected: record N+2 reports pair N as its previous left frame, and its LL
   matches equal the model's for frames N+2 and N.

S12, left camera misses two pairs
   As S11 with pairs N+1 and N+2 right-only and N+3 with both cameras.
   Expected: record N+3 reports pair N as its previous left frame. A set
   pointer that flips on every pair stops the pipeline here.

S13, right-only pairs with a slow matcher
   From the fault in which the next temporal pairing is not counted as a
   reader.

   #. Lose the left camera before the first pair.
   #. Deliver three right frames while the matcher is slow.

   Expected: the sampler of the third pair waits until the RR pairing of the
   second pair ends, and every RR match equals the model's.

S14, first pair single-camera
   From the fault in which the matcher drops a pair with nothing to match.

   #. Lose the left camera before the first pair and deliver two right frames.

   Expected: records 0 and 1 in order, record 0 with every pairing skipped.

S15, host holds the readout
   From the fault in which a set is freed before its readout.

   #. Use 256 by 128 frames, a zero start interval and descriptor output on.
   #. Keep the host from reading results while three pairs are admitted.

   Expected: the descriptors of pair N+2 are written only after the readout of
   pair N ends, and the descriptors read out for pair N equal the model's.

S16, slots held through the descriptor phase
   From the fault in which the slots are released at replay end.

   #. Admit a pair and let replay end.
   #. Start a left frame before the samplers finish.

   Expected: the writer does not take the pair's slot, and every patch equals
   the model's.

S17, earlier camera completes the next frame first
   From the cover property for a pair admitted with the older left frame, and
   the fault in which only the newest frames pair.

   #. Set the left trigger delay short and the right one longer, with the
      difference below the trigger period minus the readout time.
   #. Let the left frame of trigger n+1 complete before the right frame of
      trigger n+1, while pair n is complete and not yet admitted.
   #. Let the start interval run out in that gap.

   Expected: pair n is admitted at once with the older left frame, every
   admission interval lies within the start interval plus or minus the
   spread of the lock round trip (Lapwing subsystem specification, Rates and
   schedule), and every complete pair is admitted or counted as dropped
   exactly once.

S18, older frame reused while a pair holds the third slot
   From the third case in How long the older frame lasts.

   #. As S17, with a delay difference above the trigger period minus the
      readout time, and a pair holding slots when the left frame of trigger
      n+2 starts.

   Expected: the writer takes the older left frame, a lock of pair n is
   refused or pair n is dropped when pair n+1 is ready, and it is counted
   once in either case. The following pairs are admitted normally.

S19, lock of an older frame crossing a frame start
   From the cover for a writer that takes an older frame while its lock is on
   the way, in the normal run of the messages model. Here the right camera
   is the earlier one.

   #. Set the right trigger delay short and the left one long, with the
      difference above the trigger period minus the readout time.
   #. Let pair n−1 be granted and keep it holding its slots until after the
      right frame of trigger n+2 starts.
   #. Let the right frame of trigger n+1 complete, and have the scheduler
      send the lock of pair n (both frames still the newest in its table)
      before it takes that frame event.
   #. Start the right frame of trigger n+2 before the memory side takes the
      lock.

   Expected: the right writer takes the slot of the right frame of trigger n,
   which is then the older frame, and not the slot of pair n−1. The lock of
   pair n is refused and counted once as dropped, pair n−1 reads back its own
   frames, and the following pairs are admitted normally.

S20, camera rejoins one frame behind
   From a scratch copy of the messages model that compared the pair chosen
   with and without the consumed marks of dropped pairs. Without them, pair n
   below could be admitted, so the model now consumes the frames of a
   dropped pair as the specification asks.

   #. Stop the right pixel clock until the right camera is lost, then restart
      it, and hold admission (for example with the start interval).
   #. Let the left camera complete the frames of triggers n and n+1, and the
      right camera its first frame after the restart, of trigger n, after the
      left frame of n+1.

   Expected: the left-only pair n is counted as dropped when the left frame
   of n+1 completes, and the left-only pair n+1 when the right frame of n
   rejoins the right camera. Pair n is then complete in both cameras but is
   not admitted, because its left frame is consumed, and neither is pair n+1
   when the right frame of n+1 completes. The first pair admitted is that of
   n+2 or later, and each of the pairs n and n+1 is counted exactly once.
