Core boundaries and timing
==========================

Each core unit meets 67 MHz out of context, but ``lw_core`` wires them
together, and a valid or ready that passes through the glue into the next
unit can add up to a path that no unit sees alone. In the first whole-image
place and route, the worst ``clk_core`` path started at the scheduler's
``score_frame_start`` and passed through the replay unpacker, the crossing's
replay streams, the scheduler's stage heads and admission logic and the
crossing's slot request FIFO back into the scheduler (17.8 ns in 14 cells, of
which 14.9 ns was routing). Out of context, the worst path of ``lw_core`` on
seed 1 ran from the same flop through the unpacker's ready and the replay
error pulse into the scheduler's abort rollback (18.2 ns). We therefore
register the signals at the unit boundaries where such chains formed, so that
no ready depends on another unit's valid across more than one unit, and the
scheduler takes its decisions from registered state.

Boundary registers
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Where
     - Register
     - Added latency
   * - ``replay_l_ready``, ``replay_r_ready``
     - ``lw_core``, replay unpacker
     - two-word queue per camera, ready is "queue not full", a flop
     - 1 cycle from a replay word to its first pixel
   * - ``replay_error`` (core to scheduler)
     - ``lw_core``
     - the pulse is registered when the unpacker takes the error word from
       the queue
     - 2 cycles
   * - ``patch_error`` (core to scheduler)
     - ``lw_core``
     - the pulse is registered
     - 1 cycle
   * - abort causes
     - ``lw_scheduler``
     - replay error, patch error and memory-reset hits are registered per
       record, and the abort with its rollback acts a cycle later
     - 1 cycle
   * - stage heads
     - ``lw_scheduler``
     - the ring-order search for the oldest record of each stage is
       registered and checked again before use
     - 1 cycle when a stage moves on to the next record
   * - frame events and slot responses (memory side to core)
     - ``lws_memory_crossing``, core end of the channel
     - two-word queue after the channel FIFO, whose ready is "queue not
       full", a flop
     - 1 cycle
   * - ``list_x``, ``list_y``, ``list_key`` (top-k to the sampler and the
       formatter)
     - ``lw_topk``
     - the decoded list entry is registered
     - 1 cycle, a list read returns two cycles after ``list_read_en``
   * - ``read_req_valid``, ``readout_active`` (formatter to the matcher and
       its gate)
     - ``lw_result_formatter``
     - both are loaded from the record walk's next state
     - none
   * - matcher clock-gate enable
     - ``lw_core``
     - ``array_open`` is loaded with the next cycle's enable, and only
       ``pair_start`` joins it after the register
     - none

The replay queue takes a word per cycle and the unpacker needs one every
four cycles, so the score pipeline still gets a pixel per cycle. A word that
arrives while the queue is full waits in the crossing's FIFO, so back-pressure
from the score pipeline now reaches the memory side a cycle later and never
combinationally. Words that arrive outside a frame are taken and dropped, as
they were before the queue, so the queue needs no clear at
``score_frame_start``.

The channel queue keeps the order of events and responses, because both
share it. While the memory domain is in reset it drops the responses that it
holds and any that the FIFO still delivers, because the crossing answers
every outstanding lock or patch phase with an error response instead. Frame
events pass as before and the scheduler ignores the complete ones while the
memory is in reset. Before the queue, the FIFO flush dropped the same
responses a few cycles later.

List read path
--------------

The top-k list RAM output (4.1 ns clock-to-out of the EBR without its
output register) went through the lane multiplexer and the decode of the
list entry into both readers of the list. With the sampler keeping the raw
entry in ``FetchList``, ``lw_core`` reached 69.70, 64.22 and 69.20 MHz on
seeds 1 to 3, and the worst path of every seed ended in the result
formatter's ``key_x``/``key_y`` registers (14.35, 15.57 and 14.45 ns).

Top-k now registers the decoded entry, and a list read returns two cycles
after ``list_read_en`` for both readers. The sampler subtracts the patch
margin from top-k's register as the entry arrives, so its own entry register
has gone and a keypoint fetch takes as many cycles as before. The formatter
waits one cycle in ``KeyWait``, one cycle more per keypoint of a record. The
path then ended inside top-k, in its new output register, and its decode of
the packed position (a loop of 125 compares) came out of synthesis as a
chain of nine LUTs. The decode is now a constant table indexed by the code.

Matcher clock gate
------------------

In the FPGA mapping the matcher's gate enable is the clock enable of every
matcher flop and RAM port, a net of several thousand loads. On commit
b1f02bb it took 2.5 and 3.1 ns to route on seeds 2 and 3, and it came at the
end of a chain. The formatter's ``readout_active`` was decoded from its walk
state and the keypoint count compare, and a sampler's write term passed
through that sampler's own gate enable. The worst path of seeds 2 and 3 ran from the
formatter's ``index`` and ``key_count`` through ``readout_active``,
``array_enable`` and the store's ``read_req_ready`` to the store's readout
beat register (13.16 and 14.13 ns in 11 cells, 10.8 and 11.8 ns of it
routing). On an earlier tree the worst path of seed 2 was a similar chain from
the scheduler through both gate enables to the row reducer's RAM read
enable (13.55 ns).

The enable is now registered in ``lw_core``. ``array_open`` is loaded with
the enable of the next cycle, and only ``pair_start``, a scheduler flop,
joins it after the register, so every matcher clock enable is one LUT from
flops. The enable keeps the value it had in every cycle. Activity in one
cycle sets the linger count and so holds the gate open in the next, which
leaves the terms that can rise while the matcher is idle. The formatter
starts a readout from its next-state logic (``readout_next``), and a
sampler's write starts when a byte waits in the stage before its write
register (``desc_write_pending``) and the sampler steps. The matcher's own
outputs (``pair_busy``, ``pair_done``, ``match_valid``) change only inside a
pair, which ``pair_start`` has opened. Because the enable is unchanged, no
handshake with the matcher moves and both cell mappings behave as before.
In simulation ``lw_core`` compares the registered enable with the expression
it replaces in every cycle, and the formatter compares its registered request
with the decode of its walk state.

The formatter's ``read_req_valid`` is the registered request as well, so
the keypoint count compare no longer reaches the store.

Paths that remain
-----------------

With the registered gate enable the matcher's chain has left every worst
path. On commit 2aa5638 the worst paths of seeds 1 and 2 lie inside top-k,
from its list RAM to its scan and best-key registers (13.32 and 13.26 ns,
6.24 ns of it logic). Seed 3 ends in the list RAM's read address, from the
formatter's ``key_count`` through its list request and top-k's read port
multiplexer (13.84 ns, 10.93 ns of it routing).

Routed with router2 instead, every seed of commit cb0cd1e ended in the
scheduler's frame-event take: the score pipelines' ``busy`` and top-k's
``start_ready`` form ``units_ready``, which enters ``do_select``,
``frame_event_ready``, ``event_take`` and ``event_complete`` (15.08, 14.58
and 14.18 ns, about 12 ns of it routing). With router1 on commit 2aa5638 it
is not the worst path of any seed. If it has to be cut, the cut belongs in
the scheduler, where the frame-event ready can be formed from registered
state instead of ``do_select`` or ``units_ready`` can be registered. Either
moves a handshake by a cycle.

Routing
-------

On some seeds the static placer fills a whole EBR row (52 sites) with
descriptor store banks. The routing along that row was then overused by the
matcher's clock enable, the low bank bits of the store's readout bank
select and the array's tag registers, and router1 ripped up the same few
hundred arcs there without converging. It did so on seed 1 both before and
after the gate change. Both bank selects of the store now take the low bank
bits from a copy per group of eight banks, loaded in the same cycle as
before, so each copy drives the multiplexers of eight banks instead of 64. With that, router1 routes all three seeds, although seeds 2 and 3
still slow down over their last thousand arcs (26 and 19 s per 1,000
iterations at the end). router2 routes the congested seed 1 of commit
cb0cd1e, but its routes are longer, and on seed 3 of the same placement it
reached 70.50 MHz against 83.52 MHz with router1.

Figures
-------

Out of context with the commands of ``make ooc-core`` (67 MHz target,
``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --out-of-context --placer static``,
seeds 1 to 3, with ``--router router2`` for the gate register column). The
LUT4 count is that of synthesis, and the 3,085 carry cells come on top. The
estimate is the sum of the requirements' rows for score pipelines, top-k,
descriptor samplers, descriptor store and similarity array. The scheduler, result formatter and register block have no row of
their own.

=================== =========== =========== =========== ============ ============= ========== ==========
Figure              Before      Boundaries  Sampler     List output  Gate register Selects    Estimate
=================== =========== =========== =========== ============ ============= ========== ==========
LUT4 (synthesis)    18,425      18,518      18,543      18,356       18,360        18,394     35,800
FF                  18,950      19,106      19,150      19,195       19,198        19,240
EBR                 99          99          99          99           99            99         120
MULT18X18D          81          81          81          81           81            81         88
Fmax, seed 1        55.03 MHz   63.36 MHz   69.70 MHz   unrouted     66.30 MHz     75.09 MHz
Fmax, seed 2        62.71 MHz   65.99 MHz   64.22 MHz   76.01 MHz    68.60 MHz     75.42 MHz
Fmax, seed 3        stopped     68.96 MHz   69.20 MHz   70.76 MHz    70.50 MHz     72.26 MHz
=================== =========== =========== =========== ============ ============= ========== ==========

"Boundaries" is the tree with the boundary registers above, "Sampler" the
one with the sampler's own list entry register, and "List output" commit
b1f02bb, with top-k's registered list output and the decode table (run
record Core closure). Seed 1 of that tree was stopped in routing after
75 minutes with 161 arcs left to route. "Gate register" is commit cb0cd1e
with the registered matcher gate enable, routed with router2 (commit
75514c1), and "Selects" commit 2aa5638 with the bank select copies, routed
with router1 like the earlier columns (run record Core closure: registered
matcher gate enable, seed 1 routing). The tree before the decode
table reached 70.75 MHz on seed 1 and 75.82 MHz on seed 2, with the list
path inside top-k as the worst path (14.13 ns).

Before, seed 1 failed on the replay-error chain above (18.2 ns, 15.1 ns of
it routing) and seed 2 on the list path, and seed 3 was stopped in routing.
With the boundary registers, the list path is the worst path of every seed
(15.8, 15.2 and 14.5 ns), and only seed 3 meets 67 MHz. With the list outputs of top-k
registered in a throwaway copy, which breaks the read latency and is
therefore only a timing experiment, seed 1 reached 73.54 MHz, and its worst
path was then inside top-k (list RAM to its own output register, 13.6 ns).
