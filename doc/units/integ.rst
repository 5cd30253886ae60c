Top level and slot table
========================

``lapwing_top`` puts ``lw_core`` between the shell units. The PLL makes
``clk_core``, ``clk_mem`` and ``clk_sdram`` (the read-capture domain runs on
``clk_mem``), every domain gets its own reset
synchronizer, and the capture front ends, the SDRAM side, the host bridge and
trace capture are wired as in Lapwing interface. Two shell blocks belong to the
top level itself: ``lws_memory_crossing``, which carries every message and
stream between ``clk_core`` and ``clk_mem``, and ``lws_slot_table``, the
memory side of Frame-slot handoff.

Slot table
----------

The slot table runs on ``clk_mem``. It keeps one lock bit and one owning pair
entry for each of the six slots (three per camera) and decides every request
of the scheduler against the capture writers' own view of their slots. The
writers keep the slot contents (complete, newest, trigger index and size), so
the table holds no copy of them and can never disagree with the writer.

.. list-table::
   :header-rows: 1

   * - Request
     - Check
     - Action
     - Response
   * - lock (kind 0)
     - every camera in ``use`` names a slot that is complete, unlocked and
       tagged with the requested trigger index, width and height
     - the slots are locked for the entry
     - grant, or refuse when any check fails (both cameras or neither)
   * - patch phase (kind 1)
     - the entry holds slots
     - none
     - patch end, with ``error`` set when the entry holds nothing
   * - release (kind 2)
     - the entry holds slots
     - every slot owned by the entry is unlocked
     - none

A request is taken only while no response waits in the table's output
register, so the table handles one request at a time and needs no stall or
bypass beyond that. The table compares the trigger index and size of the
request at the head of the request FIFO with the named slots in the cycle
before it may take the request, and registers the result. The compare can be
one cycle old only for a slot whose writer started on it in that cycle, and
such a slot reads as writing, so it is refused either way. The table forms
each slot's complete view from the writer's flops (``slot_filled``,
``slot_writing``, ``newest_valid``, ``newest_slot``) and its own lock bits,
exactly as the writer forms ``slot_complete``. A lock decided in cycle n shows in ``slot_locked`` from
cycle n + 1. The writer makes its choice in one cycle and checks it against
``slot_locked`` in the next, and from that second cycle the chosen slot no
longer reads as complete. Whichever of the two is first, a slot is never both
locked and written.

A release does not free a slot by itself. The writer frees every complete
slot that is neither locked nor its newest frame, so an unlocked slot that
still holds the newest frame stays available to the next lock, exactly as in
the Murphi model of the messages.

Response kind 2 (replay end) is never sent. Replay completion travels with
the replay data, whose last word carries the error flag when the memory
domain was reset, and the scheduler expects no message for it.

Protocol errors
~~~~~~~~~~~~~~~

Requests that Frame-slot handoff calls protocol errors are flagged in the
sticky ``protocol_error`` bits and are not acted on. A lock still gets a
refusal, because the scheduler waits for one.

.. list-table::
   :header-rows: 1

   * - Bit
     - Request
     - Outcome
   * - 0
     - lock for an entry that already holds slots, or for a frame that was
       already admitted (the slot is still complete and was locked once)
     - refuse
   * - 1
     - patch phase for an entry that holds nothing
     - patch end with the error flag
   * - 2
     - release for an entry that holds nothing, or request kind 3
     - ignored

The bits and ``entry_held`` are readable as ``STATUS`` bits 18 to 22 (Lapwing
interface, section Registers), and the top-level testbench checks that the
error bits stay clear.

Resets
~~~~~~

A memory reset clears every lock, owner and response. A core reset reaches
the table through ``mem_core_in_reset``, a two-flop synchronizer of the core
reset in ``lws_memory_crossing``. While it is high the table unlocks every
slot, forgets which entries hold slots, drops a waiting response and takes no
request, because the core has forgotten its pairs and the channels are being
flushed. The admitted marks are kept, so a frame admitted before the core
reset is refused if it were ever requested again. The same level makes the
replay and patch engines drop what they still read for the old pairs (SDRAM
controller, arbiter, replay and patch engines, section Core reset).

Out of context (``make ooc-integ``, seed 1, commit e5244d5) the table takes
252 LUT4 and 37 flip-flops and reaches 192.8 MHz against 177 MHz, a third
above ``clk_mem``. The worst path (5.19 ns) runs from a table flop through
the lock check to the clock enable of a lock bit.

Crossing
--------

Frame events of both writers and the table's responses share one ordered
channel to the core, as Frame-slot handoff requires. The channel is one
16-word asynchronous FIFO of 31-bit words. Bit 30 is 1 for a response (kind,
entry, error in bits 3:0) and 0 for a frame event (the 30 event bits). A
waiting response goes first, and the two writers take turns. Each writer's
event first lands in a register of its own whose ready is a flop, so neither
the FIFO's full flag nor the turn reaches back into a writer. On the core
side the head of the FIFO goes to ``frame_event_*`` or to ``slot_rsp_*`` by
its tag, so a response never passes an event or the other way round. Sixteen
words cover the two events per camera and one response per pair entry that
the handoff allows in flight.

When the memory domain is in reset, the crossing answers each lock or patch
phase request that the core still has outstanding with a refusal or patch end
carrying the error flag, and each outstanding replay or patch stream with one
word that has ``last`` and ``error`` set. Requests offered during that time
are held off by ready, and data words still in a stream FIFO are held back
until the FIFO has flushed. Exactly one error word or error response is given
per outstanding request, even when the reset lasts longer than the answer.
A second one would be taken as a word of the next replay, whose raster would
then be shifted by that word.

Ports
-----

The slot table's ports toward the crossing are the ``slot_req_*`` and
``slot_rsp_*`` signals of Lapwing interface with the prefix ``req_`` and
``rsp_``. These are added.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``core_in_reset``
     - in
     - 1
     - core reset, synchronized to ``clk_mem``
   * - ``slot_locked``
     - out
     - 2 × 3
     - lock bits, camera-major, to the capture writers
   * - ``slot_filled``, ``slot_writing``, ``slot_trigger``, ``slot_width``,
       ``slot_height``
     - in
     - 2 × 3 each
     - the writers' view of their slots
   * - ``newest_valid``, ``newest_slot``
     - in
     - 2, 2 × 2
     - each writer's newest complete slot
   * - ``entry_held``
     - out
     - 2
     - the entry holds locked slots
   * - ``protocol_error``
     - out
     - 3
     - sticky, as in the table above

``lws_memory_crossing`` gains the output ``mem_core_in_reset`` on
``clk_mem``.
