Register block, result formatter and core top
=============================================

``lw_core`` holds every core unit on ``clk_core``. The frame scheduler runs
the pairs, and the core adds the glue around the units: the replay unpackers,
the patch request merge, the sharing of the top-k list ports, the clock gates
and the trace tap register. The register window (``lw_registers``) sits
behind ``lw_reg_boundary`` on the clock divided by two. The result formatter
(``lw_result_formatter``) turns each finished pair into one record of the
format in Lapwing interface, section Result records.

Register block
--------------

The boundary hands a request to the divided side on the core edge that ends
a cycle with ``phase`` high, and the register block answers it on the next
divided edge. A write therefore changes its register on the divided edge at
which it is sampled, two core cycles before the response pulse leaves the
boundary. Counted from the cycle in which ``reg_req_valid`` and
``reg_req_ready`` are both high, ``reg_rsp_valid`` rises on the fifth or sixth
core edge, depending on the phase.

Every setting leaves the block as a plain level and is used by the
full-rate logic in any cycle, because the divided clock only rises on core
clock edges. The scheduler samples ``MIN_SCORE``, ``RATIO_Q8``,
``PAIR_WINDOW`` and descriptor output at admission, so a write whose response
has reached the host before admission always applies to that pair.

We made these choices where the register map leaves room:

- ``FRAME_WIDTH`` and ``FRAME_HEIGHT`` clamp the whole 32-bit written value
  as an unsigned number, as the model's clamp functions do. A write of 37 to
  ``FRAME_WIDTH`` gives 20, and a write of 0xFFFF_FFFF gives 20 as well.
- ``FRAME_PERIOD`` keeps 0 and clamps 1 to 999 to 1,000. Other registers keep
  their field bits and drop the rest.
- ``STATUS``, ``TRIGGER_INDEX``, ``SEQUENCE`` and the timestamp registers are
  inputs from the scheduler, read at the divided edge that samples the read.
- The slot table's ``protocol_error`` and ``entry_held`` outputs come from the
  memory domain. ``lw_core`` passes the five bits through one
  ``lw_sync_cell`` on ``clk_core`` (``slot_status_cell``) and the block shows
  them as ``STATUS`` bits 18 to 22. Each bit is a level that changes at most
  once per slot message, so the bits are synchronized one by one and a read
  may show one of them a cycle earlier than another. A change on the memory
  side reaches ``STATUS`` within three ``clk_core`` cycles.
- The two halves of ``LOSS_EVENTS`` are separate 16-bit counters that wrap on
  their own.

Event counting
~~~~~~~~~~~~~~

Each counter event arrives from the full-rate side as a pulse of one core
cycle, at most one per cycle and event. A full-rate flop holds the pulse of a
cycle with ``phase`` low, and the divided edge adds the held pulse and the
pulse of the following phase-high cycle, so a counter can grow by two in one
divided cycle and never loses a pulse. A counter shows a pulse at most two
cycles after it. Holding the pulse until ``clk_en`` instead would lose about
half of the pulses in the ASIC mapping, where ``clk_en`` is tied high. The
register testbench catches that fault with the ASIC cells and not with the
FPGA cells.

The soft-reset bits of ``CONTROL`` are set for one divided cycle by the write,
and the full-rate side takes them in its phase-high cycle, so each write gives
exactly one ``soft_reset_request`` pulse per bit, which rises on the second
core edge after the sampling edge.

Result formatter
----------------

The formatter waits for a pair header from the scheduler and then for the
held top-k list of every present camera. It copies ``list_count`` into word
13, emits the header words, and then reads and emits the keypoints, the
descriptors when word 3 bit 16 is set, the three pairing sections, the seven
counters and the end word. Every word passes one output register, and the
sum of the record's words is kept as they enter it. With ``result_ready``
high the formatter emits one header, pairing or counter word per cycle, a
keypoint every 4 cycles, and a descriptor in 17 cycles after its readout,
which the store needs 113 cycles or more to deliver.

The scheduler hands over a header only after both samplers of the pair have
given ``desc_done``, when the pair can no longer be aborted. An aborted pair
therefore never reaches the formatter, and a record that has started always
finishes.

Header fields
~~~~~~~~~~~~~

The formatter forces the fields of an absent camera to zero and its previous
sequence number to 0xFFFF_FFFF, whatever the scheduler drives. The previous
sequence number is also 0xFFFF_FFFF when the camera has no previous frame.
Word 12 takes the left camera's sync period, or the right one's when the left
camera is absent. Word 2 is built from the size in units (W = 64 · width
units, H = 32 · height units).

Pairing sections
~~~~~~~~~~~~~~~~

A skipped pairing gives its header and end words with no match. For a pairing
that runs, the formatter takes matches until it sees the pairing's
``pair_done``. The matcher gives ``pair_done`` only after its last match has
been taken and starts the next pairing only after that, so the first
``pair_done`` not yet used always belongs to the section being written. A
``pair_done`` that arrives before its section is reached is counted (up to
15), which happens for a pairing without matches while the formatter is still
on an earlier section or record. ``match_ready`` is low while such a count is
pending, and ``match_last`` is not used.

Readout and release
~~~~~~~~~~~~~~~~~~~

Keypoints are read through the shared list port described below. After the
last keypoint of a present camera (or at once when it has none) the formatter
pulses ``list_done`` for that camera.

With descriptor output on, each descriptor is requested from the store, its
eight beats are held in a 16-word buffer, and the flag word and the 16 data
words are emitted. When the last descriptor of a present camera has been
emitted, or at once when it has none, the formatter pulses bit ``{camera,
slot}`` of ``readout_done``. There is exactly one pulse per present camera
and record when descriptor output is on, and none when it is off.

Memory reset
~~~~~~~~~~~~

While ``domain_in_reset[0]`` is high, no record starts. If it rises after the
first word of a record has entered the output register and before the end
word has been taken, the formatter clears ``result_valid``, pulses
``record_dropped`` (counted in ``DROPPED_RECORDS``) and walks the rest of the
record without showing it, so the match streams, list releases and readout
pulses of that record still happen. The next record is emitted in full.

Core integration
----------------

Gated units
~~~~~~~~~~~

Each score pipeline, each sampler and the matcher sit behind their own
``lw_clock_gate``. Top-k, the formatter, the scheduler and the glue run on
``clk``. A gate is open while:

========================= ===================================================
Unit                      Gate enable
========================= ===================================================
score pipeline            its ``frame_start`` or ``busy``
sampler                   its list is offered, ``set_request`` or ``busy``, and 3 cycles after the last of these
matcher                   ``pair_start``, ``pair_busy``, ``pair_done``, a match offered, a readout in progress, a sampler write offered, and 31 cycles after the last of these
========================= ===================================================

A unit steps in a cycle when its enable or ``test_enable`` is high, in both
cell mappings. Every handshake between a gated and an ungated unit, or between
two gates, counts a transfer only in such a cycle. For example the unpacker
counts a pixel only when ``pixel_valid``, ``pixel_ready`` and the score gate
enable are high together. The linger of the sampler and matcher gates covers
writes that are still inside their pipelines after the last visible activity.
The matcher's enable is held in a register loaded a cycle ahead, with
``pair_start`` alone joined after it, so that its clock enable starts at a
flop (Core boundaries and timing, section Matcher clock gate).

Replay unpackers
~~~~~~~~~~~~~~~~

Each camera has a one-word register that gives its four pixels to the score
pipeline, pixel 0 from bits 7:0. A new word is taken in the cycle its last
pixel leaves, so an unstalled stream runs at one pixel per cycle. The
unpacker counts the ``W/4 · H`` words of the frame from the scheduler's
``score_frame_start`` and takes no word in that cycle. An error word carries
no pixels. The unpacker then feeds zero words for the rest of the frame,
so that the score pipeline and top-k end the frame normally, and pulses
``replay_error`` to the scheduler, which aborts the pair.

Patch requests
~~~~~~~~~~~~~~

The two samplers' requests meet in one request register. When both wait, the
camera that was not served last goes first. The register adds one cycle and
holds its content while ``patch_req_ready`` is low. The slot comes from the
scheduler (``patch_slot_left``, ``patch_slot_right``) when the request is
taken.

Each camera's data path knows the length of the outstanding patch (256 words,
or 288 when ``x0`` is not a multiple of 4). An error word is always taken,
pulses ``patch_error`` and makes the core fill the rest of that patch with
zero words. While the scheduler holds ``patch_drain`` high for a camera, its
sampler's requests are taken inside the core and answered with zero words, so
the sampler of an aborted pair finishes its list without reading an unlocked
slot. The descriptors it writes are thrown away with the set.

Keypoint list sharing
~~~~~~~~~~~~~~~~~~~~~

The sampler and the formatter read the held list through the one read port of
top-k. The sampler reads without a ready, so it owns the port in every cycle
in which it reads, and the formatter's read is granted only in other cycles.
Data comes from top-k's output register in the second cycle after a read for
both. The formatter waits one cycle in ``KeyWait`` and registers the entry in
``KeyData``, so each keypoint costs it one cycle more than with an
unregistered list. The sampler subtracts the patch margin from the entry as it
arrives. A formatter read granted in the cycle after a sampler read returns
its entry one cycle after the sampler's, so the two never meet in the output
register.

Each reader sees the list only until it has finished with it: the sampler
until its ``list_release``, the formatter until its ``list_done`` or until the
scheduler's ``list_drop`` for that camera. Top-k gets ``list_release`` in the
cycle after both have finished, and then shows the next list. With the
scheduler rule above, the sampler always finishes a list before the formatter
reads it, and the next list of that camera is sampled only after the
formatter's read, which ends at the latest when the previous record's keypoint
section ends.

Scheduler ports
~~~~~~~~~~~~~~~

The frame scheduler (``lw_scheduler``) is instantiated with the ports below on
top of the frame-event, slot-message and replay-request ports of ``lw_core``,
which it drives directly. Sets are numbered ``{camera, slot}``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``control_run`` and the other settings
     - in
     - 
     - every setting of the register block, as levels
   * - ``pixel_clock_present``, ``camera_joined``, ``pair_in_flight``, ``timestamp_stale``
     - out
     - 2, 2, 1, 1
     - ``STATUS`` fields
   * - ``sequence_number``, ``timestamp``, ``sync_count``, ``sync_period``, ``sync_age``
     - out
     - 32 each
     - ``SEQUENCE``, ``TIMESTAMP`` and ``SYNC_*`` values
   * - ``pair_admitted``
     - out
     - 1
     - pulse, also counted in ``ADMITTED_PAIRS``
   * - ``event_dropped``, ``event_aborted``, ``event_window``
     - out
     - 1 each
     - counter pulses
   * - ``event_discarded``, ``event_loss``
     - out
     - 2 each
     - counter pulses per camera
   * - ``trigger``, ``trigger_index``, ``camera_lost``
     - out
     - 2, 16, 2
     - core outputs
   * - ``imu_sync``
     - in
     - 1
     - after the core's ``lw_sync_cell``
   * - ``score_frame_start``
     - out
     - 2
     - pulse per camera, also top-k's ``frame_start``
   * - ``score_width``, ``score_height``, ``score_min_score``
     - out
     - 11, 10, 27
     - shared by both cameras
   * - ``score_busy``, ``score_frame_done``, ``topk_start_ready``
     - in
     - 2 each
     - 
   * - ``replay_error``, ``patch_error``
     - in
     - 2 each
     - pulse per camera on an error word
   * - ``set_request``, ``set_grant``
     - in, out
     - 2 each
     - per sampler, as in Descriptor sampler
   * - ``set_slot``
     - out
     - 2
     - slot of the set each sampler writes, held until its ``desc_done``
   * - ``desc_done``, ``desc_count_left``, ``desc_count_right``
     - in
     - 2, 10, 10
     - from the samplers
   * - ``patch_slot_left``, ``patch_slot_right``
     - out
     - 2 each
     - frame slot for patch requests
   * - ``patch_drain``
     - out
     - 2
     - level per camera: answer that sampler's patches with zeros
   * - ``list_drop``
     - out
     - 2
     - pulse per camera: the formatter will not read the held list
   * - ``pair_start``, ``set_a``, ``count_a``, ``set_b``, ``count_b``, ``pair_ratio_q8``
     - out
     - 1, 2, 10, 2, 10, 8
     - to the matcher
   * - ``pair_busy``, ``pair_done``
     - in
     - 1 each
     - from the matcher
   * - ``pairing``
     - out
     - 2
     - pairing that runs, for the trace
   * - ``header_valid``, ``header_ready``
     - out, in
     - 1 each
     - header handshake
   * - ``header_sequence``, ``header_trigger_index``
     - out
     - 32, 16
     - words 1 and 3
   * - ``header_width_units``, ``header_height_units``
     - out
     - 5 each
     - word 2
   * - ``header_descriptors``
     - out
     - 1
     - descriptor output as latched at admission
   * - ``header_present``, ``header_has_previous``, ``header_stale``, ``header_outside_window``
     - out
     - 2 each
     - per camera, bit 0 left
   * - ``header_set_slot``
     - out
     - 2
     - slot of each camera's set in this pair
   * - ``header_pairing_run``
     - out
     - 3
     - LL, RR and LR run, in bits 0 to 2
   * - ``header_previous_*``, ``header_sync_index_*``, ``header_sync_cycles_*``, ``header_sync_period_*``, ``header_trigger_delay_*``
     - out
     - 32 each
     - per camera (``_left``, ``_right``), words 5, 7 to 12, 14 and 15
   * - ``readout_done``
     - in
     - 4
     - one bit per set

The scheduler must keep these rules, which the glue relies on:

- It hands a header to the formatter only after ``desc_done`` of every present
  camera of the pair, and in sequence order.
- It pulses ``list_drop`` for every held list of an aborted pair and holds
  ``patch_drain`` for a camera whose sampler still works on an aborted pair.
- A set whose descriptors are read out stays busy until the ``readout_done``
  bit of that set.

Trace taps
~~~~~~~~~~

The four groups of ``trace_tap`` are registered once, in the layout of Lapwing
interface. The candidate, descriptor-write, match and ``pair_done`` bits show
the valid as the receiving unit sees it, that is qualified by the sender's
gate. Bit 105 is ``event_dropped`` and bit 106 is high in the phase-high
cycle whose divided edge samples a register write.

Reset
~~~~~

``rst_n`` resets every unit. The register block only sees an edge of its
divided clock after reset has been released in the ASIC mapping, so its
asynchronous reset must see a falling edge of ``rst_n``. A testbench that
starts with ``rst_n`` already low leaves the registers at zero in the ASIC
mapping.

``make unit-core-reset`` writes a testbench from the port list of ``lw_core``
and checks, in both cell mappings, that every output whose name ends in
``_ready`` is low whenever ``rst_n`` is low. It holds the core in reset for 20
cycles at power-up with nothing offered, and then four times after 1,000 to
3,000 cycles of random inputs, with the reset asserted between clock edges.
Each ready must also be seen high out of reset. On commit 552cc5d
``reg_req_ready``, ``replay_l_ready`` and ``replay_r_ready`` were high in every
check.

Implementation figures
----------------------

Out of context (``make ooc-results``, 67 MHz target) the formatter alone
gives the figures below. The requirements table has no line of its own for
the formatter, whose budget is part of the core's share.

========================= =========================
Figure                    Result
========================= =========================
LUT4                      1,140
FF                        638
EBR                       0
MULT18X18D                0
Fmax, seeds 1, 2, 3       115.3, 118.1, 120.9 MHz
========================= =========================

On all three seeds the critical path (8.3 to 8.7 ns) runs from the word
counter or the descriptor buffer through the output word multiplexer and the
checksum adder into the checksum register.
