Capture front end and speed bridge
==================================

Each camera has one ``lws_capture``. Its pixel half runs on the sensor's pixel
clock, packs the registered ``D[9:2]`` four pixels to a word (pixel 4m in bits
7:0) and writes the words with four flag bits into a 512 × 36 asynchronous
FIFO. Its memory half, ``lws_capture_writer``, reads the FIFO on ``clk_mem``,
checks the frame against the size that it latched at the first word and writes
every 64-pixel tile line as one 16-word command on the camera's arbiter port.
The trigger index and the frame size come from the core through one
``lws_handshake_sync``, and the frame starts and the pixel-clock monitor go back
to it. The unit uses one EBR (the FIFO) and no multiplier.

Ports
-----

The memory port, the frame-event fields and the core signals are those of
Lapwing interface. The unit adds these ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``rst_pix_n``, ``hold_pix_n``
     - in
     - ``clk_pix``
     - pixel reset (monitor included) and the loss hold (everything else)
   * - ``pixel_data[7:0]``, ``frame_valid``, ``line_valid``
     - in
     - ``clk_pix``
     - sensor outputs after the I/O registers of the top level
   * - ``trigger_index[15:0]``, ``frame_width_units``, ``frame_height_units``
     - in
     - ``clk_core``
     - carried into ``clk_mem`` by handshake, continuously
   * - ``frame_start``, ``monitor_toggle``
     - out
     - ``clk_core``
     - already synchronized, ready for the core ports of the same names
   * - ``core_in_reset``
     - in
     - ``clk_mem``
     - the core reset, synchronized by the memory crossing
   * - ``slot_locked[2:0]``
     - in
     - ``clk_mem``
     - slots that the slot table holds for the core or is locking, a flop
   * - ``slot_complete[2:0]``, ``slot_writing[2:0]``, ``newest_valid``, ``newest_slot``
     - out
     - ``clk_mem``
     - the writer's view of its slots
   * - ``slot_filled[2:0]``
     - out
     - ``clk_mem``
     - slots that hold a frame, before the writing, lock and newest terms of
       ``slot_complete``; a flop
   * - ``slot_trigger``, ``slot_width``, ``slot_height``
     - out
     - ``clk_mem``
     - trigger index and size stored with each slot (3 × 16, 3 × 5, 3 × 5 bits)
   * - ``discard_count[31:0]``, ``event_overflow``
     - out
     - ``clk_mem``
     - frames discarded since the memory reset, and a sticky flag set when a
       frame event found the previous one not yet taken (it is then lost)

The capture port never reads, so the arbiter's read outputs for it stay
unconnected. ``cmd_length`` is always 16.

FIFO words
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - four pixels, or zero in an end marker
   * - 32
     - first word of a frame (on the end marker of a frame without lines)
   * - 33
     - last word of a line
   * - 34
     - end marker, written when frame valid falls
   * - 35
     - fault: a line that ended inside a word, or on the end marker, a word
       lost to a full FIFO during the frame

The frame boundaries travel in the word stream, so the writer sees them in
order with the pixels and no toggle crosses from the pixel domain to
``clk_mem``. A completed word is written one pixel clock late, once it is known
whether the line goes on.

A frame starts where frame valid is high and was low one cycle earlier. That
earlier value is held in a flop without reset, which follows the I/O register
(itself without reset) through the pixel reset and the loss hold. When the
front end leaves reset, a frame whose frame valid was already high in the last
cycle of the reset is skipped without an event. If the reset cut that frame,
the FIFO flush has already made the writer discard it and count it once. A
frame whose frame valid rises in the first cycle after the reset is captured
and paired like any other, because nothing can hold the sensor off. For this
the top level releases ``hold_pix_n`` in the same cycle as ``rst_pix_n`` after
a pixel reset, and only a camera loss goes through the hold's own
synchronizer. After a loss the frame that is running when the hold releases is
skipped in the same way, and capture begins with the next frame start.

The FIFO takes words again only when its flush handshake has ended. The write
side clears its request three pixel clocks after the release, the read side
drops its acknowledgement three to four memory cycles later, and the write side
sees that after two to three more pixel clocks, about eight pixel clocks in all
at 74.25 MHz and fewer at slower pixel clocks. The first word of a line is
offered four pixel clocks after the line starts, so a frame that begins in the
first cycle after a reset is captured only if its first line starts at least
four pixel clocks later. Otherwise its first word is lost and the frame is
discarded. Sensors leave some blanking between the rise of frame valid and the
first line (20 pixel clocks in the sensor model).

Writer
------

The writer leaves ``Idle`` at a first word, chooses a slot and latches the
trigger index and size. It then loops over visits. Before each visit it looks at
the word at the head of the FIFO. An end marker completes the frame if all H
lines have gone and no fault is set, and discards it otherwise. A data word
after the last line means a long frame. Otherwise it waits until the FIFO holds
16 words, sends the command (address as in the specification's SDRAM address
map) and passes the 16 words. Each word must carry the flags that its position
implies (first word at line 0, tile 0, word 0, line end on word 15 of the last
tile of a line). A wrong word is replaced by zero and the rest of the burst is
padded with zeros, because a burst never waits for data. The frame is then
discarded and the writer drops words up to the next end marker or first word.

A frame completes only when every command of the writer has had its
``write_done``. The slot then becomes the newest complete slot and the
complete event is sent. A discarded frame sends an event with
``frame_event_discard`` set and adds one to ``discard_count``. Its slot number is
3 when no slot had been chosen (no free slot, no size received yet, no
trigger index received since a core reset, or a frame whose start was lost
to a reset of the memory side, seen only by its end marker).

A core reset restarts the trigger index, so a frame that the writer is
writing when it sees ``core_in_reset`` is discarded at its end, and its
writes go on as usual until then. While ``core_in_reset`` is high the writer
offers no frame event, and the event that it holds then is turned into a
discard and offered after the reset. The capture front end clears its
``size_current`` flag during the core reset and sets it again at the first
index update that arrives after it, because the update taken as the reset
starts can mix the old and the reset value. Until then the writer takes no
slot for a new frame (Lapwing subsystem specification, Frames across a core
reset).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - H lines of W pixels, end marker without fault
     - complete
   * - fewer lines, lines of another length, a line ending inside a word
     - discarded at the end marker or in the visit that shows it
   * - more than H lines
     - discarded when the first extra word reaches the head
   * - fewer than 16 words at the head and no new word for 1,024 cycles
     - discarded (a line that stopped inside a tile line)
   * - FIFO flushed (pixel reset, loss hold)
     - discarded at once, a burst in progress is padded
   * - core reset while the frame is written
     - discarded at the end marker or at its last ``write_done``
   * - memory reset
     - everything in the domain is cleared, and the rest of the frame is
       dropped as orphan words until its end marker, which is counted

Cycle counts on ``clk_mem``: one cycle to leave ``Idle`` (two when the writer
has only just entered it, see below), one to check the slot,
one check cycle per visit, at least one command cycle and 16 data cycles with
``write_ready`` high. A 1280-pixel line is 20 visits of at least 18 cycles, 360
cycles against the 1,480 pixel clocks (2,658 memory cycles) of a sensor line,
so the FIFO stays nearly empty whenever the arbiter serves the port.

Slot choice
-----------

``lws_slot_choice`` follows the writer's rule of Frame-slot handoff: a free
slot first, then a complete frame that is no longer the newest, then the
newest complete frame, never a locked slot, lowest number on a tie. The
writer keeps the frame before the newest as complete (``previous_slot``), so
that the scheduler can still lock it. A complete slot that is neither the
newest, the one before it, nor locked counts as free at once, and
``slot_complete`` shows it as not complete in the same cycle. At most one
unlocked complete slot is then not the newest, so complete slots never tie.

The choice is made in two steps, so that the writer's slot state and the
choice never sit on one path into the writer's state and slot registers. In
every cycle ``lws_slot_choice`` ranks the three slots from ``complete``,
``newest_slot`` and ``previous_slot`` without looking at locks, and registers
for each slot the set of slots ahead of it. In the cycle of the choice it
takes the first slot of that order that ``slot_locked`` does not show, which
is two LUT levels from ``slot_locked``. Ranking a locked slot like any other
is safe, because a locked slot is never taken and an unlocked one ranks as
it would have with the lock bits included.

A lock that ``slot_locked`` shows in the cycle of the choice is therefore
always seen. The slot state of the order is one cycle old, and the writer
changes its slot state only outside ``Idle`` (at the start of a frame, when a
frame completes, and through the free rule above, which only touches slots
that rank as free either way). A frame start is therefore taken only in an
``Idle`` cycle that follows another ``Idle`` cycle, and a simulation check
compares the registered order with the order of the current slot state in
every such cycle. The cost is one cycle when the first word of a frame is
already waiting as the writer returns to ``Idle`` (after ``Drain``, after a
back-off, or when a frame completes with the next one queued). For example,
after a dropped frame the writer meets the next first word in ``Drain``,
enters ``Idle`` and leaves it one cycle later than before.

The choice is checked again one cycle later against ``slot_locked``. If a lock
arrived in between, the writer chooses again. The chosen slot is shown in
``slot_writing`` and no longer as complete from that second cycle, so a lock
handler that reads ``slot_complete`` can never lock a slot being written.

``slot_writing`` is a flop, loaded from the writer's next state and next
slot choice, and a simulation check compares it with the state every cycle.
The slot table in the whole image forms ``slot_complete`` itself from
``slot_filled``, ``slot_writing``, ``newest_valid``, ``newest_slot`` and its
own lock bits, all flops, so its lock decision never starts inside the
writer's state logic. The value is the same in every cycle as the writer's
own ``slot_complete``, which the capture testbench reads.

The table decides a lock over two cycles. In the cycle in which it takes the
request, it compares each named slot (complete, unlocked, not yet admitted,
tags already compared a cycle before) and registers one fit and one repeat
bit per camera with the request. In the next cycle it grants or refuses from
those bits alone, and the lock bits change one cycle after that. Between the
compare and the new lock bits the writer could still start on the slot or see
a newer frame complete and free the old one. To avoid this, ``slot_locked``
already shows the named slots as locked from the cycle after the compare,
unless the writer was filling them then, and falls back to the real lock bits
once the decision lands. A refused lock therefore shows its slots locked for
exactly one cycle. The writer needs no change for this, because it treats a
slot that ``slot_locked`` shows the same way whether it is locked or being
locked.

Clock crossings
---------------

Every crossing goes through ``lw_sync_cell``, whose first flop is named
``meta``. The table gives the cell-name patterns of the routed timing report
(the instance prefix of the top level goes in front) and the bound on each
path's routed delay.

.. list-table::
   :header-rows: 1

   * - From → to
     - Launching flop
     - First synchronizer flop
     - Bound
   * - pixel → mem
     - ``u_fifo.write_pointer_gray*``
     - ``u_fifo.u_write_pointer_sync.meta*``
     - 13.4 ns (launching period)
   * - mem → pixel
     - ``u_fifo.read_pointer_gray*``
     - ``u_fifo.u_read_pointer_sync.meta*``
     - 7.5 ns (launching period)
   * - pixel → mem
     - ``u_fifo.write_flush_request*``, ``u_fifo.write_flush_acknowledge*``
     - ``u_fifo.u_read_request_sync.meta*``, ``u_fifo.u_read_acknowledge_sync.meta*``
     - 7.5 ns
   * - mem → pixel
     - ``u_fifo.read_flush_request*``, ``u_fifo.read_flush_acknowledge*``
     - ``u_fifo.u_write_request_sync.meta*``, ``u_fifo.u_write_acknowledge_sync.meta*``
     - 13.4 ns
   * - pixel → core
     - ``u_frame_start_sync.toggle*``, ``monitor_level*``, the ``hold_pix_n`` net
     - ``u_frame_start_sync.u_toggle_sync.meta*``, ``u_monitor_sync.meta*``,
       ``u_frame_start_sync.u_source_reset_sync.meta*``
     - 20 ns
   * - core → mem
     - ``u_size_sync.request*``, ``u_size_sync.held_data*``
     - ``u_size_sync.u_request_sync.meta*``, ``u_size_sync.destination_data*``
     - 7.5 ns
   * - mem → core
     - ``u_size_sync.acknowledge*``
     - ``u_size_sync.u_acknowledge_sync.meta*``
     - 20 ns

The FIFO data stays inside the EBR, which is written on ``clk_pix`` and read on
``clk_mem``, so no data path crosses in the fabric.

FIFO flush
----------

``lws_async_fifo`` is generic (``WIDTH``, ``DEPTH`` a power of two) and serves
the other bridges too. Each side starts every reset with its flush request set
and holds its pointer at zero, with ready or valid low, until it has seen the
partner acknowledge the request and drop the acknowledgement again. A side that
sees the partner's request clears its own pointer and acknowledges. The partner
learns of a reset through a two-flop synchronizer of that request flop, which
is set asynchronously by the reset and stays set until acknowledged, so a reset
of any length is seen even by a much slower partner. Note that a side whose
partner has been reset may still accept words for up to three of its cycles
before it sees the request, and those words are lost with the flush.

``write_ready`` is a flop, loaded with the level that follows the cycle's
write, so a writer's decisions start at a register. It follows a flush that
the partner starts one cycle after the write pointer does, and a word taken
in that cycle is lost with the flush like the words taken before the request
arrived. In the side's own reset it is low at once.

The pointers reach the partner through ``lw_sync_cell`` and at least one more
register before they can change ``read_valid`` or ``write_ready``, so the jump of
a partner's pointer to zero always arrives after its flush request. ``write_level`` is exact for the side's own writes
and conservative for the partner's reads, and ``read_level`` likewise counts
every word not yet popped, including the prefetch registers that feed
``read_data`` from flops. ``read_valid`` is a flop too. The FIFO holds ``DEPTH``
words in the RAM plus its prefetch registers.

With ``LANDING`` set, each word read from the RAM first lands in a flop of its
own and only then enters the prefetch registers, of which there are four
instead of three, so the FIFO still delivers one word per cycle. The capture
FIFO sets it, because the EBR clock-to-out (about 3.7 ns) leaves no room for the
prefetch multiplexer within the 5.65 ns of 177 MHz. It costs one ``clk_mem``
cycle between a word's pointer reaching the read side and ``read_valid``, and
the other bridges leave it off and keep their cycle timing.

Toggle and handshake synchronizers
----------------------------------

``lws_toggle_sync`` passes events at least three destination cycles apart. The
destination ignores the toggle while it sees the source in reset and for four
cycles after its own reset, so neither reset makes an event. The source reset
must last at least three destination cycles. The frame start reaches
``frame_start`` three to four core cycles after the toggle, which is one to two
pixel clocks after frame valid reaches the I/O register, 67 to 107 ns at
74.25 MHz and 50 MHz. The spread of 33 ns is what the timestamp budget must
carry, and the fixed part is corrected with the sensor delay.

``lws_handshake_sync`` resends the source value continuously with a four-phase
handshake, so ``clk_mem`` follows a change of the trigger index or the size
registers within about 0.3 µs and catches up by itself after either reset. The
held word has no reset, because the destination may be sampling it when the
source is reset.

Verification
------------

``make unit-capture`` runs two Verilator testbenches. The FIFO testbench
(depth 16) checks order, loss and the conservative read level at four clock
pairs, then resets of the write side, the read side and both, of 16, 2 and 1
cycles, in mid-traffic, with a write offered in the first cycle after each. It
also checks that the toggle synchronizer delivers every event and that no
reset makes one. The capture testbench runs both cameras with
``tb/models/sensor_model.sv`` and compares every word written to the capture
port with the image fed to the sensor. It covers sizes from 128 × 64 to
1280 × 800, pixel clocks of 74.25, 27 and 24 MHz with ±100 ppm, the memory
and core clocks at ±50 ppm, short, long and mis-shaped frames with the
discard count, random slot locks, a camera loss in mid-frame with rejoin,
resets of the pixel, memory and core domains alone in mid-frame, and frame
valid rising in the first cycle after a pixel reset, whose frame must
complete.

Out-of-context timing
---------------------

``make ooc-capture`` times one ``lws_capture`` with ``clk_mem`` at 177 MHz,
``clk_pix`` at 99 MHz and ``clk_core`` at 67 MHz, a third above each clock.
The memory side needed these changes. Only the landing stage of the FIFO and
the slot choice move anything by a cycle.

- The FIFO lands each RAM word in a flop first (``LANDING``, above), keeps
  ``read_valid`` in a flop, and forms the prefetch registers' values and
  counts for both outcomes of a pop, so the reader's pop only picks one.
- The writer keeps four state decodes in flops: not Idle or Drain, Check,
  Start without a slot (all three for its FIFO pop) and Command, which is
  ``cmd_valid``. They are written from the transitions into and out of those
  states rather than from the encoded next state, and a simulation check
  compares them with the state every cycle.
- The writer registers its first-position, last-line and stall flags a cycle
  ahead, and feeds the slot choice without the writing term, which is always
  clear in Idle where the choice is used.
- The slot choice registers the order of the slots a cycle ahead and applies
  only the current lock bits after it (Slot choice, above). This takes
  ``newest_slot`` off the path into the writer's state and slot registers,
  which limited ``clk_mem`` on the whole image.

.. list-table::
   :header-rows: 1

   * - Seed
     - LUT4
     - FF
     - EBR
     - ``clk_mem`` (MHz)
     - ``clk_pix`` (MHz)
     - ``clk_core`` (MHz)
   * - 1 (``make ooc-capture``)
     - 779
     - 716
     - 1
     - 186.3
     - 148.6
     - 497.5
   * - 2
     - 779
     - 716
     - 1
     - 191.0
     - 148.5
     - 473.0
   * - 3
     - 779
     - 716
     - 1
     - 189.0
     - 131.5
     - 523.3

The worst ``clk_mem`` paths left are the FIFO head flags through the writer's
pop into the prefetch registers (5.4 ns) and the EBR clock-to-out into the
landing flop (5.3 ns, 3.9 ns of it inside the EBR).

The registered writing slot, the grant that only picks the writer's next
state and the registered ``write_ready`` of the FIFO came with the closure of
``clk_mem`` in the whole image. After them (commit e5244d5), seed 1 of
``make ooc-capture`` places 811 logic cells and 719 flip-flops and reaches
185.0 MHz on ``clk_mem`` and 205.0 MHz on ``clk_pix``. Seeds 2 and 3 were
not rerun.

With the registered slot order (commit d8e56ce), seed 1 places 829 logic
cells and 732 flip-flops and reaches 182.4 MHz on ``clk_mem``, against
191.3 MHz for the tree before it (commit 6f3973b, 819 and 722). Seeds 2 to 4,
placed from the same netlists, give 190.8, 189.6 and 187.1 MHz against 188.8,
191.5 and 189.2 MHz. Seven of these eight runs end at the EBR clock-to-out
into the landing flop. The eighth (seed 1 after the change) ends in the FIFO
pop path, with 4.2 ns of its 5.5 ns in routing. None of the eight worst
paths passes through the slot choice. The writer alone, placed out of context at
177 MHz, rises from 213.0 to 229.7 MHz. Its worst path used to run from
``newest_slot`` through the choice into the writer's registers, and now runs
from the state register into the registered order.

The FIFO testbench
instantiates the FIFO without ``LANDING``, so the landing stage is covered only
by the capture testbench.
