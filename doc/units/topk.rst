Tiled streaming top-k
=====================

``lw_topk`` keeps the best 32 candidates of each of the 8 × 4 tiles while the
frame streams through, and at the end of the frame merges the 32 tile lists
into the final keypoint list of at most K entries. It has one insertion array.
The array always holds the list of the tile that the current candidate falls
in, and the other 31 lists are parked in a RAM. When the candidate stream moves
to another tile, the array writes its list back and loads the other one in
eight shifts. Keys are the 16-bit score keys of the detector, and the array
compares all 16 bits.

The selection rules are those of the tiled top-k in this specification. The
unit follows them exactly. A candidate with key 0 is never kept, because it
compares equal to an empty entry. The detector never sends one.

Ports
-----

The ports are those of the core unit interface. No port was added.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``frame_start``, ``width``, ``height``
     - Taken only while ``start_ready`` is high. The tile size W/8 × H/4 is
       latched then. A pulse at any other time is ignored.
   * - ``start_ready``
     - High while the unit is idle. It is low in reset, in the first cycle
       after reset, and from a taken ``frame_start`` until the list of that
       frame has been written.
   * - ``cand_valid``, ``cand_x``, ``cand_y``, ``cand_key``, ``cand_ready``
     - ``cand_ready`` is high between a taken ``frame_start`` and
       ``frame_done`` while the candidate queue has room. It depends on
       registers only.
   * - ``frame_done``
     - Taken only during a frame. After it, ``cand_ready`` stays low until
       the next frame is started.
   * - ``list_valid``, ``list_count``
     - The oldest finished list that has not been released.
       ``list_count`` = min(K, entries in all tile lists).
   * - ``list_read_en``, ``list_read_index``
     - Ignored while ``list_valid`` is low.
   * - ``list_x``, ``list_y``, ``list_key``
     - Valid in the second cycle after ``list_read_en`` (counted in
       ``clk_en`` cycles) and held until the entry of the next read replaces
       them. They are flops, loaded from the RAM output through a lane
       multiplexer and a small decode table. An index at or above
       ``list_count`` returns an undefined entry.
   * - ``list_release``
     - Frees the presented list. The next finished list, if any, is presented
       in the following cycle.

Candidate path
--------------

An accepted candidate is registered, then split into its tile and its offset
in the tile (dx, dy) by comparing x and y with the tile starts latched at
``frame_start``. It is then written into a 16-entry queue. The queue head is
inserted into the array in one cycle when its tile is the one in the array.
With an empty queue and no tile change, a candidate is inserted at the fourth
clock edge after the one that accepted it.

``cand_ready`` is low when the queue and the two input stages together hold 16
candidates, and at every time outside a frame.

Insertion array
---------------

The array (``lw_topk_array``) has 32 entries of 32 bits: key, dy and dx. Each
entry compares its key with the new key. The new entry goes to the first
position whose key is smaller, and the entries behind it move down by one, so
a full list drops its last entry. One candidate can be inserted in every cycle.

For parking, the array is seen as four banks of eight entries. A shift moves
every bank down by one. The four bank tails are written to the RAM as one
144-bit word, and the four bank heads take the four lanes of the word read in
the cycle before. A tile change therefore writes the old list and loads the new
one in the same eight shifts. It takes 9 cycles, one for the first RAM read
and eight shifts, and the waiting candidate is inserted in the cycle after.

A tile that has not been parked yet in this frame is loaded with empty entries
and needs no read. A 32-bit flag register records which tiles have been
parked. It is cleared at ``frame_start``.

Throughput and stalls
---------------------

A tile visit costs 9 cycles plus one per candidate. The detector delivers at
most one candidate per pixel clock, and no two candidates are neighbours, so
one tile holds at most tw/2 + 1 candidates in two consecutive lines (tw is the
tile width, at least 16). Two visits then need at most 18 + tw/2 + 1 cycles,
which is less than the 2·tw pixel cycles that they span. The queue takes up
the short backlog at the start of each visit.

When every candidate is offered in its pixel's cycle or later, the measured
stall was zero for five patterns at 1280×800: random candidates, tile changes
two pixels apart at every tile edge, the densest legal pattern (every second
pixel on every second line), the same with ascending keys so that every
candidate evicts, and one candidate every four pixels on every line. The last
four patterns also gave no stall at 128×64, 128×800 and 192×96.

A source that queues candidates itself and releases them back to back can fill
the queue. The worst case is then 9 stall cycles per tile visit, 72 per line
and 55,296 cycles (1.1 ms) in a 1280×800 frame with candidates in every tile of
all 768 candidate lines.

A list read takes the RAM read port in its cycle. A tile change or a merge step
that needs the port in that cycle waits one cycle. In the next cycle the RAM
word goes through the lane multiplexer and the entry decode into the output
register, and the entry leaves top-k from that register. The decode would
otherwise add about 6 ns of logic and routing to each reader's first register
inside ``lw_core`` (Core boundaries and timing).

Frame end and merge
-------------------

After ``frame_done`` the queue is emptied into the array, and the list in the
array is parked (9 cycles). The unit then waits for a free list buffer.

The merge picks one output per round. A round reads the head entry of each of
the 32 tile lists, one per cycle, and keeps the best by key, then by raster
position. Raster order equals the order of (tile row, dy, tile column, dx), so
no multiplication is needed. The winner is written to the list buffer and the
head pointer of its tile advances. A round takes 34 cycles. The merge ends
after K outputs or after a round that finds every list empty.

If the queue is empty at ``frame_done``, a buffer is free and no list reads
take the port, the list is complete and ``start_ready`` rises 13 + 34·R cycles
after the ``frame_done`` edge (``list_valid`` rises with it unless an older
list is held), where R = n + 1 for n < K entries. With at least K entries the
merge stops after round K, and the unit then waits 3 cycles for the last
output to reach the list buffer, so the list takes 16 + 34·K cycles. For
example, a full list takes 17,424 cycles (348 µs) at K = 512 and 19,056
cycles (381 µs) at K = 560. An empty frame takes 47 cycles and gives a list
with ``list_count`` = 0.

List buffers
------------

There are two list buffers, used in turn. A new frame can be started while a
list is held. If both buffers are full when a frame ends, the unit parks its
last tile and waits, with ``start_ready`` and ``cand_ready`` low, until a list
is released. No list is lost. Lists are presented in the order of their
frames.

RAM layout
----------

One ``lw_ram_1r1w`` of 144-bit words holds the parked tile lists and both list
buffers. Each word has four 36-bit lanes.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 255
     - Tile lists. Tile t = 8·row + column uses words 8t to 8t + 7. Word w,
       lane b holds entry 8b + 7 − w of the list.
   * - 256 to 383
     - List buffer 0. Entry j is in word 256 + j/4, lane j mod 4.
   * - 384 to 511
     - List buffer 1, laid out the same way.

.. list-table::
   :header-rows: 1

   * - Lane
     - Fields from bit 35 down (width)
   * - Tile entry
     - key (16), zero (4), dy (8), dx (8)
   * - List entry
     - key (16), (y/32)·5 + x/256 (7), y mod 32 (5), x mod 256 (8)

A list entry packs x and y into 20 bits because 1,280 × 800 < 2\ :sup:`20`.
For example, x = 1000 and y = 700 are stored as 108, 28 and 232.

At K = 560, entries 512 and up of each list buffer are kept in a second
``lw_ram_1r1w`` of 36-bit words, one entry per word, with entry j of buffer b
at word 48·b + j − 512. The main RAM then stays 512 words deep.

Reset
-----

``rst_n`` clears the state machine, the queue, the parked-tile flags and both
list buffers. RAM contents are not cleared and are never read before they are
written. During reset and in the first cycle after it, ``start_ready``,
``cand_ready`` and ``list_valid`` are low. A list held at reset is lost.

Resources and timing
--------------------

Out-of-context results on the LFE5U-85F-8BG554 at a 67 MHz target:

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4 (nextpnr)
     - FF
     - EBR
     - MULT18X18D
     - Fmax, seeds 1 / 2 / 3
   * - K = 512
     - 3,383
     - 2,122
     - 4
     - 0
     - 83.6 / 85.0 / 80.9 MHz
   * - K = 560
     - 3,501
     - 2,204
     - 5
     - 0
     - 82.6 MHz (seed 1 only)

At K = 512, yosys maps the unit to 2,259 LUT4, 409 CCU2C and 10 TRELLIS_DPR16X4
(the queue), and nextpnr counts 3,383 LUT positions. The estimate for the unit
is 2,500. The insertion array alone takes 1,154 LUT4 and 256 CCU2C, which is 52
LUT positions per entry (36 LUT4 for the entry multiplexer and its control, and
8 CCU2C for the 16-bit compare). Its own worst path, from an entry through the
compare to the entry below, is 4.6 ns.

The worst path of the unit runs from the list RAM output through the lane
multiplexer and the 37-bit merge compare to the best-entry register (12.0 ns
at seed 1). Every other path, the insertion path included, is shorter.
These figures predate the list output register (37 flops more per unit,
from the list RAM through the lane multiplexer and the entry decode), and the
unit has not been placed and routed alone since.

The unit never reads a RAM word in the cycle in which it writes it.
