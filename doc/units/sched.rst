Frame scheduler
===============

The frame scheduler (``lw_scheduler``) decides which frame pair the core
works on and steps every admitted pair through its stages. It pairs the
newest agreeing frames of the two cameras, locks their slots on the memory
side, starts replay into the score pipelines, grants descriptor sets to the
samplers, runs the three pairings on the matcher and hands the record header
to the result formatter. It also holds the frame timer with the exposure
triggers, the timestamp counter with the inertial-sync latch, and the two
pixel-clock monitors. Its sources are ``lw_scheduler.sv``,
``lw_frame_timer.sv``, ``lw_timestamps.sv`` and ``lw_camera_monitor.sv`` in
``rtl/core``. The unit runs ungated on ``clk`` and uses no RAM and no
multiplier.

Ports
-----

Every port is on ``clk`` and ``rst_n``. The memory-side ports (frame events,
slot messages, replay requests), the frame timer, sensor and timestamp ports
and ``camera_lost`` are those of ``lw_core`` in Lapwing interface and are
wired straight through. ``imu_sync`` comes from the core's ``lw_sync_cell``.
The table lists the ports toward the other core units and the register block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``control_run``, ``control_descriptors``
     - in
     - 1 each
     - ``CONTROL`` run and descriptor output
   * - ``min_score``, ``ratio_q8``
     - in
     - 27, 8
     - ``MIN_SCORE``, ``RATIO_Q8``, sampled at admission
   * - ``start_interval``, ``frame_period``, ``pair_window``
     - in
     - 32 each
     - ``START_INTERVAL``, ``FRAME_PERIOD`` (already clamped), ``PAIR_WINDOW``
   * - ``domain_in_reset``
     - in
     - 5
     - only bit 0 (memory reset) is used
   * - ``pixel_clock_present``, ``camera_joined``, ``pair_in_flight``, ``timestamp_stale``
     - out
     - 2, 2, 1, 1
     - ``STATUS`` fields
   * - ``sequence_number``, ``timestamp``, ``sync_count``, ``sync_period``, ``sync_age``
     - out
     - 32 each
     - ``SEQUENCE``, ``TIMESTAMP``, ``SYNC_COUNT``, ``SYNC_PERIOD``, ``SYNC_AGE``
   * - ``pair_admitted``, ``event_dropped``, ``event_aborted``, ``event_window``
     - out
     - 1 each
     - counter pulses, at most one per cycle each
   * - ``event_discarded``, ``event_loss``
     - out
     - 2 each
     - counter pulses per camera
   * - ``score_frame_start``
     - out
     - 2
     - pulse per camera, also top-k's ``frame_start``
   * - ``score_width``, ``score_height``, ``score_min_score``
     - out
     - 11, 10, 27
     - size of the pair in pixels and the minimum score, held from admission
       to the next admission
   * - ``score_busy``, ``score_frame_done``, ``topk_start_ready``
     - in
     - 2 each
     - score pipeline and top-k state per camera
   * - ``score_frame_empty``
     - in
     - 2
     - with ``score_frame_done``, the frame gave no candidate, so its list is empty
   * - ``replay_error``
     - in
     - 2
     - pulse per camera when a replay error word is taken
   * - ``set_request``
     - in
     - 2
     - sampler wants a set for its held list, held until ``set_grant``
   * - ``set_grant``
     - out
     - 2
     - one-cycle pulse, the set is allocated
   * - ``set_slot``
     - out
     - 2
     - slot of the set that each sampler writes, from the grant until the next grant
   * - ``desc_done``, ``desc_count_left``, ``desc_count_right``
     - in
     - 2, 10, 10
     - end of a list and its descriptor count
   * - ``patch_slot_left``, ``patch_slot_right``
     - out
     - 2 each
     - frame slot for the patch requests of each sampler, from its grant
   * - ``patch_drain``
     - out
     - 2
     - level, the sampler works on an aborted pair and its patches are answered with zeros
   * - ``patch_error``
     - in
     - 2
     - pulse per camera when a patch error word is taken, and high in a memory
       reset while patch words of the granted list are still owed
   * - ``list_drop``
     - out
     - 2
     - pulse, the formatter will not read the presented list of that camera
   * - ``pair_start``, ``set_a``, ``count_a``, ``set_b``, ``count_b``, ``pair_ratio_q8``
     - out
     - 1, 2, 10, 2, 10, 8
     - one pairing for the matcher, ``pair_start`` a one-cycle pulse
   * - ``pair_busy``, ``pair_done``
     - in
     - 1 each
     - from the matcher
   * - ``pairing``
     - out
     - 2
     - pairing started last (0 LL, 1 RR, 2 LR), for the trace
   * - ``header_valid``, ``header_ready``
     - out, in
     - 1 each
     - header handshake
   * - ``header_*``
     - out
     -
     - the header fields listed in Register block, result formatter and
       core top, section Scheduler ports
   * - ``readout_done``
     - in
     - 4
     - one bit per set ``{camera, slot}``, the formatter has read its descriptors
   * - ``protocol_error``
     - out
     - 1
     - sticky, a slot response arrived that its entry did not expect (added
       port, meant for a ``STATUS`` bit)

Admission
---------

The scheduler keeps the last two complete frames of each camera, the newest
and the older one (slot, trigger index, size and the frame-start timestamps),
each with a consumed bit. A frame event moves the newest entry into the older
one. Four pairings are compared: newest with newest, either newest with the
other camera's older frame, and older with older. Trigger indices rise within
a camera, so at most one of the two mixed pairings can agree, and the
scheduler takes the first that agrees in that order. When one camera is lost,
the newest frame of the other forms a single-camera pair on its own. A pair
is selected when all of these hold:

- ``control_run`` is high and the memory domain is not in reset,
- no pair is locking or replaying,
- fewer than two pairs hold slots,
- fewer than two replayed lists per camera wait for their sampler,
- the next pair record is free and a slot-message entry is free,
- the score pipelines of the cameras in the pair are idle and top-k shows
  ``start_ready``,
- ``START_INTERVAL`` cycles have passed since the select of the last
  admitted pair.

Admission takes a select cycle and an issue cycle, as in Frame-slot handoff.
The select cycle latches the camera mask and, per camera, whether the older
entry is taken (``select_older``). The issue cycle fills the pair record from
the chosen entries, marks them and every older entry of the cameras in the
pair consumed, and places the lock request. ``frame_event_ready`` is low in
both cycles, and a camera loss seen in them is written into the frame table
only afterwards, so the issue stage
always locks the frames that were selected.

The pair is admitted when the grant arrives. In that cycle the scheduler
takes the next sequence number, samples ``MIN_SCORE``, ``RATIO_Q8``,
``PAIR_WINDOW`` and descriptor output, chooses each camera's descriptor set
from its pointer and flips the pointer, and records the camera's previous
frame. ``pair_admitted`` and ``score_frame_start`` are high in the following
cycle, and the replay requests (left before right) follow from the cycle
after that. A refused lock frees the record, takes no sequence number and
counts as a dropped pair.

Two counters pace admission. ``since_select`` counts the cycles since the
latest select, restarting in the issue cycle at 2 so that ``do_select`` does
not drive its flops. ``since_admission`` is compared with ``START_INTERVAL``,
and the grant loads it with the select count of the pair granted, so it
counts from that pair's select. A refusal leaves it alone, and the interval
still runs from the select of the pair admitted before. Both saturate at
0xFFFF_FFFF and start there after reset, so the first pair is not held. The
lock round trip therefore does not add to the admission interval, which
Lapwing subsystem specification (Rates and schedule) bounds.

The trigger index and size of the chosen pair are registered every cycle
(``held_ready``, ``held_trigger``). When the pair chosen in the cycle before is
no longer the one chosen now, and neither the select nor the issue cycle nor
a memory reset explains it, the pair is dropped (``pair_dropping``). The
entries with its trigger index are marked consumed in the same cycle, so it
is counted once and never admitted afterwards. This covers a newer pair
becoming ready, a frame of the pair leaving the table, a camera loss that
leaves a single-camera pair of another trigger, and a lost camera that
rejoins with a frame that cannot complete the waiting single-camera pair.
With this rule every ready pair is either admitted or counted, and the
testbench checks ``admitted + dropped + waiting = complete pairs``. The
counter pulses are spread out to one per cycle.

Every entry of the frame table, and a frame event as it is taken, is
compared with ``trigger_index`` in every cycle. When the index is 32,768 or
more ahead of the entry's own, modulo 65,536 (``newest_aged``,
``older_aged``, ``event_aged``), the entry is marked consumed in the next
cycle, and a frame event enters the table consumed. The compare is a 16-bit
subtraction whose top bit is the result. A chosen pair that ages out is
dropped and counted by the rule above. Lapwing subsystem specification,
Frame age, gives the limit and its reasons.

A complete-frame event of a camera is taken and ignored until ``started``
holds that camera's bit. The bit is cleared by the reset and set by the
camera's ``frame_start`` pulse, one cycle later, so an event in the cycle of
the first frame start still belongs to the frame before it and is ignored.
The frame in progress at the reset never sends a complete event, because its
capture writer discards it. Lapwing subsystem specification, Frames across a
core reset, gives both rules.

Slot messages
-------------

Each pair in flight uses one of two slot-message entries. The messages of
Frame-slot handoff map onto the ``slot_req_kind`` and ``slot_rsp_kind``
codes of Lapwing interface as follows.

=================== =========== ====================================================
Message             Code        Sent or expected
=================== =========== ====================================================
lock                request 0   issue cycle, with the camera mask, slots, trigger index and size
read                request 1   when every sampler of the pair has given ``desc_done``
release             request 2   after a read end without the error flag
grant               response 0  for the locking entry
refuse              response 1  for the locking entry, error flag or not
read end            response 3  for an entry whose read is in the bridge
=================== =========== ====================================================

Replay is requested on the replay port and ends with the score pipelines'
``frame_done``, so the scheduler sends no read before replay and never
expects response 2 (replay end). Patch requests carry the slot from
``patch_slot_left`` and ``patch_slot_right``. The read request therefore
closes the reads of a pair. All its patches have arrived when it is sent, and
the memory side answers it at once. The release follows every read end,
whatever its error flag, unless a memory reset has taken the locks in the
meantime, because read errors have already arrived as error words. Any
response that its entry does not expect sets ``protocol_error`` and is
otherwise ignored. Releases go to the port ahead of reads and reads ahead of
locks.

Pair records and stages
-----------------------

Four pair records form a ring in admission order. Each stage takes the oldest
record that still needs it:

- replay, one pair at a time, from the grant until ``frame_done`` of every
  camera in the pair,
- each camera's sampler, in list order, from ``set_request`` to
  ``desc_done``,
- the matcher, once every sampler of the pair has finished and its replay
  has ended,
- the header, once every sampler of the pair has finished and its replay has
  ended.

The search for the oldest record is registered. A stage acts on the record
that the search found in the previous cycle, once that record still needs
the stage. No older record can start to need a stage, because records are
admitted only at the young end of the ring, so the held record is still the
oldest. A stage that has finished one record therefore reaches the next one
a cycle later than a combinational search would.

A record is freed when its header has been taken, its pairings have ended and
the formatter has finished the record. The formatter shows ``header_ready``
only when idle, so ``header_ready`` seen again after a header was taken marks
the end of that record. The header is handed over before matching ends, as
the formatter consumes the match stream while it writes the record, and in
sequence order.

The matcher runs LL, RR and LR in that order and skips a pairing whose camera
is absent or has no previous frame. ``pair_start`` is a one-cycle pulse, the
next one comes in the cycle after the previous ``pair_done``, and
``count_a`` and ``count_b`` are the ``desc_count`` values stored with each
set. A pair without any pairing to run is marked matched at once. The
header carries the run flags in ``header_pairing_run``.

Descriptor sets
---------------

A set is busy while any of its three reasons is set.

=========== ============================ =====================================================
Reason      Set                          Cleared
=========== ============================ =====================================================
own         at the sampler's grant       when the last pairing of its pair ends
next        at the grant                 when the next LL or RR of its camera that reads it ends
readout     at the grant, with descriptor ``readout_done`` of the set
            output on at admission
=========== ============================ =====================================================

A grant is given in the cycle after ``set_request`` is seen with the pair's
set not busy, so a set freed in one cycle is granted in the next at the
earliest. ``set_slot`` and the patch slot are valid with ``set_grant`` and
hold until the next grant. The testbench checks every pairing and every
readout against the frames named in the record, and flags any grant into a
set that is being read.

Aborts
------

A pair is aborted by a replay error word of its frames, by a patch error word
of the pair that a sampler works on, and by a memory reset while the pair
still holds slots and has not finished its patch reads. A camera's replay
ends when its score pipeline is idle after ``frame_done``, which is after the
frame's last word. A replay error word in the rows below the candidate region
comes after ``frame_done``, so each camera's replay stays open until that
end, and the pair's matcher, header and read wait for it. An
abort also aborts every younger pair in flight, because their previous
frames and sequence numbers follow from the aborted one. The scheduler then
rolls the sequence number back to the oldest aborted pair, and each camera's
set pointer, previous set and previous frame back to the oldest aborted pair
that used the camera. No record is produced for an aborted pair.

The abort acts one cycle after its cause (a ``replay_error`` or
``patch_error`` pulse, or a cycle of memory reset), because the causes are
registered to keep the error inputs off the rollback multiplexers and off
``slot_rsp_ready``. A pair that is admitted in that cycle is younger than the
pair hit, so it is aborted with it. No lock grant is taken in the cycle in
which the abort acts, as ``slot_rsp_ready`` is low then.

An aborted pair still flows through the stages, so its units end normally.
Replay is zero-filled by the core after an error word. Each of its lists is
granted the camera's rolled-back set, with ``patch_drain`` high so that its
patches are answered inside the core, and the set is freed again at
``desc_done``. A list that its sampler has finished is the one that top-k
presents, so ``list_drop`` is pulsed two cycles after that ``desc_done``
and releases it. The pair's read and release are sent as usual unless a
memory reset took its locks.

A memory reset takes every lock. The scheduler clears the frame table,
withdraws a read or release that the bridge has not taken, and sends no read
or release for those entries. Withdrawing a request loses nothing, because
the bridge shows not ready for the whole reset. An entry whose lock or read is already in the
bridge waits for the error completion from the bridge. Pairs that had
finished their patch reads are not aborted and produce their records. A
camera whose list is neither sampled nor granted owes patch reads only if the
list has keypoints, which ``score_frame_empty`` tells at the end of its
replay (``rec_empty``). For a pair still in replay that is not yet known, so
the reset marks every pair whose locks it took (``rec_cut``), and such a pair
is aborted as soon as one of its lists turns out to owe reads. No pair is
admitted while another is in replay, so this late abort never reaches a pair
admitted after the reset. A list of a marked pair that owes reads is not
granted before the abort. For a granted list, the core counts the patches
that have arrived and holds ``patch_error`` during the memory reset while
some are still owed. The core
also takes back a patch request that waits at its port, takes no new one
during the reset and fills the withdrawn patch with zero words, since the
slot it names is no longer locked.

Frame timer
-----------

The timer counts ``FRAME_PERIOD`` cycles between triggers. Both trigger
outputs rise in the same cycle and stay high for 500 cycles, and
``trigger_index`` steps in that cycle (0 at the first trigger after reset).
A zero period stops the timer in the first cycle that shows it, without a
trigger. A stopped timer starts in the first cycle that shows a nonzero
period with both triggers low, with the trigger in the next cycle. After a core reset the timer starts at once
with the reset value of the register.

Timestamps
----------

The 32-bit counter ``timestamp`` counts core cycles from reset. Each rising
edge of the synchronized sync input increments ``sync_count``, loads
``sync_period`` with the cycles since the previous edge (from the second
edge on) and restarts ``sync_age``, which saturates at 0xFFFF_FFFF. The
timestamp is stale while fewer than two edges have been seen, while
``sync_age`` is above twice ``sync_period``, or while ``sync_period`` is
above 5,050,000, evaluated one cycle late.

At each ``frame_start`` a camera records the sync index, the cycles since the
sync edge, the sync period, the stale flag, the cycles since the latest
trigger and the trigger index. The last two records of each camera are kept,
and a frame event takes the one whose trigger index equals the event's, or
the newest one. The record follows the frame into its pair and the header.

The host rescales a frame time as ``t = t_sync(index) + cycles · T_sync /
sync_period``, with ``T_sync`` the nominal sync interval, which cancels the
oscillator tolerance. For example, 3,000,000 cycles after an edge at +50 ppm
with a measured period of 5,000,250 cycles give 59.997 ms of a 100 ms
interval, where the raw count would say 60.000 ms.

With the core clock at +50 and −50 ppm and a 10 Hz sync, the testbench
rescales every non-stale frame timestamp with the reported sync period. The
worst difference from the true frame-start time was 60 ns at both
settings, against 4.9 µs without rescaling.

Camera monitor
--------------

Each camera's monitor takes the camera as present from reset. After 64
cycles without a toggle edge it declares the camera lost (``event_loss``),
and ``camera_lost`` holds the front end in reset. Four edges, each within 64
cycles of the one before, make the clock present again and release the front
end. The camera rejoins pairing with its first complete frame after that.
Frame events that arrive while ``camera_lost`` is high are not taken into
the frame table, and a loss clears both entries of the camera.

Reset
-----

``rst_n`` clears every table, record, pointer and counter. The memory side
frees the core's locks on a core reset. ``frame_event_ready`` and
``slot_rsp_ready`` are low during reset and in the first cycle after it.
Afterwards neither camera has a previous frame, the sequence restarts at 0
and the timestamp is stale until two sync edges.

Cycle counts
------------

Counted from the cycle in which a pair becomes ready with every admission
condition met:

============================================= ===========================
Event                                         Cycle
============================================= ===========================
select                                        0
issue, lock request valid                     1 and 2
grant taken                                   13 to 21, 13 with both message paths idle
``pair_admitted``, ``score_frame_start``      grant + 1
first replay request valid                    grant + 2
``set_grant``                                 1 cycle after ``set_request`` with the set free
``pair_start`` of the first pairing           1 cycle after the last ``desc_done``
next ``pair_start``                           1 cycle after ``pair_done``
``header_valid``                              1 cycle after the last ``desc_done``
read request valid                            2 cycles after the last ``desc_done``
release request valid                         1 cycle after the read end
abort and rollback                            1 cycle after ``replay_error`` or ``patch_error``
============================================= ===========================

The rows that count from ``desc_done`` or ``pair_done`` hold when the stage
finished its previous record at least a cycle earlier and the pair's replay
has ended, which is the usual case. Otherwise the held search adds one cycle,
or the stage waits for the end of the replay.

Implementation figures
----------------------

Out of context (``syn/ooc.sh`` as in ``make ooc-sched``, 67 MHz target) at
commit 7b97df0, seed 1:

========================= ======================== ==========
Figure                    Result                   Estimate
========================= ======================== ==========
LUT4                      5,119                    none given
FF                        3,988
EBR                       0
MULT18X18D                0
Fmax, seed 1              95.31 MHz
========================= ======================== ==========

Seeds 2 and 3 were not run on this commit. The frame-start records, the
frame tables and the four pair records hold about 1,700 of the flops. The
worst paths of recent runs go through the admission decision (the
``START_INTERVAL`` compare, ``do_select`` and ``frame_event_ready``) into the
newest table, or through the rollback into ``last_sequence``. The abort
causes and the stage heads are registered because the paths through the
patch-error abort detection and the search for the oldest unmatched record
were the slowest before.

Decisions
---------

Where the documents are silent we chose:

- Read and read end are codes 1 and 3 of the slot messages, sent after the
  descriptor phase, as described above. Response 2 is not expected.
- An abort takes every younger pair in flight with it.
- A memory reset aborts only the pairs that still have patch reads to do.
- A rejoining camera whose first frame cannot pair with a waiting
  single-camera pair makes that pair count as dropped.
- Single-camera pairs take only the newest frame of the present camera.
- An aged frame stays in the table as a consumed entry rather than being
  cleared, so the frame event path and the consumed bits are the only
  logic it touches.
- The trigger delay of a header counts from the latest trigger that the core
  had sent at the frame start.
- ``protocol_error`` is a new output, read as ``STATUS`` bit 17.

Verification
------------

``make unit-sched`` builds ``tb/unit/sched`` with Verilator and runs 36
tests in three processes. The build takes about 45 s and the runs about 80 s,
most of it the index-wrap test of 65.6 million cycles and the two timestamp
tests of 10.7 million cycles each. The memory
side keeps the newest and the older complete frame of each camera, as
Frame-slot handoff requires. The memory side, the score pipelines and top-k, the
samplers, the matcher and the formatter are behavioural models that follow
each frame by camera and trigger index into its slot, list and set. Every
pairing, keypoint read and descriptor readout is checked against the frames
that the record header names, every record against the sequence and
previous-frame rules, and every lock, read, release and replay request
against the memory-side slot table.

================================================ =========================================
Test                                             Scenario of Frame-slot handoff
================================================ =========================================
steady pairs
zero start interval, 256 × 128, slow matcher
host stall of the descriptor readout             S15
host stall with lists freed by the samplers
drop counting (admitted + dropped + waiting)
register changes between pairs
left or right camera lost for one or two pairs   S10, S11, S12
refused lock after the writer reused the slot    S3, S4, S5, S16
core reset in mid-traffic, event in the first    S9
cycle after it
left frame in progress at a core reset, its
old trigger index 1 to 4 reached again
memory reset during replay and during the        S2
descriptor phase
read-capture reset during replay and during the
descriptor phase
pixel resets and the USB reset
memory reset between replay and patch reads      S1
memory reset with a lock or a read in flight     S8
frame event in the select cycle                  S6
right-only pairs with a slow matcher             S13, S14
timestamps at +50 and −50 ppm, 10 Hz sync
interleaved frames from different trigger         S17, S18
delays
older pair aborted after a younger one
patch error 24 cycles after a replay error
replay error word after ``frame_done``
memory reset after a pair's last patch word
frames one wrap of the trigger index apart
memory reset with lists without keypoints
waiting or in replay
================================================ =========================================

The last five tests use 128 × 64 frames, and the environment follows the real
units more closely there. The score pipelines raise ``frame_done`` after the
step that takes pixel (W−1, H−14) and stay busy until the frame's last replay
word, 1,662 cycles later. A sampler gives ``desc_done`` 190 cycles after its
last patch word, and a memory reset after that word gives it no patch error.
Each camera can be told which triggers it delivers. The memory side tags a
frame with the 16-bit trigger index and grants a lock on that index alone, as
the slot table does, and the testbench flags a lock whose two frames come from
different triggers.

In the two abort tests pair 2 replays while pair 1 reads its patches. Pair 2's
replay ends with the error word after 85 words, and pair 1 takes a patch error
word 1, 13 or 24 cycles later, the last within a read-capture reset. Both
pairs must be counted and leave no record, and admission and records must go
on. The late replay error comes at 85, 90, 95 and 99 % of the words, after
``frame_done``, and each pair must be aborted. In the reset test pair 1 waits
behind pair 0, whose read would follow 192 cycles after its last patch word.
A memory reset 1, 64, 128 or 189 cycles after that word must abort pair 1
alone, and pair 0 must produce its record. In the wrap test the left
camera delivers only the frame of trigger 0x0030 with its clock running, and
the right camera misses that trigger and streams on at ``FRAME_PERIOD`` 1,000
until the index comes round to 0x0030 again. No pair may be admitted before
the left camera streams again. Each of these five tests failed on the
scheduler of commit 552cc5d and passes on the mended one.

The last test marks the frames of a trigger as giving no candidate, so the
score pipelines raise ``score_frame_empty`` with ``frame_done`` and the
sampler finishes the empty list at once, without patch reads. First pair 1
waits behind pair 0 as in the reset test, and a memory reset 1, 64 and 189
cycles after pair 0's last patch word must spare an empty pair 1, which then
produces its record, while a reset 64 cycles after it must still abort a
pair 1 with keypoints. Then the score pipelines hold ``frame_done`` for 400
cycles after the last replay word of pair 1, and the memory reset comes 100
cycles into that span, with no replay word owed and the lengths of the lists
not yet known. Pair 1 must keep its record if its lists turn out empty and be
aborted if they do not. The replay model gives no error word to a camera
whose words are all in. ``make unit-sched-mutant-empty`` builds a scheduler
that counts every list as owing patch reads whatever its length, and the test
fails it with the empty pair 1 aborted in all four parts that have one. A
copy without the reset mark of a pair in replay (``rec_cut``) fails it as
well, because its pair 1 with keypoints is then neither aborted nor granted
and the drain ends with that pair in flight.

S7 is checked in every test, since the slot table flags a frame that is
locked twice. The grant check, the readout check and the pointer check were
each seen to fail on a broken copy of the RTL. The frame event offered in
the select and the issue cycle (S6) catches a scheduler without the event
stall of admission, which ``make unit-sched-mutant`` builds and runs. The
interleaved-frames test, then at a start interval of 9,000 cycles, failed on
the scheduler that kept only the newest frame (longest admission interval
11,408 cycles, and no pair admitted with the older left frame).

The interleaved-frames test now runs at a start interval of 9,100 cycles,
100 above 1.5 frame periods. Admissions spaced by exactly the start interval
keep their phase to the frames, and in the run at 9,000 none fell into the
gap in which only the older left frame pairs. At 9,100 they drift through it:
10 of 26 admissions took the older left frame (commit d27ee49). That copy of
the test has not been run on the scheduler that kept only the newest frame.

In the test with lists freed by the samplers, a sampler asks for a set that
only the formatter's readout still holds, and the testbench counts the cycles
of such waits (519,229 in one run of commit 321c1a3). The test fails when the
count is zero. ``make unit-sched-readout-mutant`` builds a scheduler without
the readout reason (``set_busy = set_own | set_next``), which that test
catches as a set granted while it is being read.
