SDRAM controller, arbiter, replay and patch engines
===================================================

The memory side runs on ``clk_mem`` (133.33 MHz) and is wrapped in
``lws_sdram``. Five ports share the one SDRAM through ``lws_sdram_arbiter``,
which hands commands to ``lws_sdram_ctrl``. The replay port belongs to
``lws_replay_engine`` and the patch port to ``lws_patch_engine``, and both
turn core requests into memory commands and return per-camera streams toward
the crossings. Capture left, capture right and host/result DMA are brought
out as ports for the capture writers and the host bridge. Frame addresses
come from ``lws_tile_map``, which is the specification's tile formula and
nothing else.

All timing figures of the part are the specification's assumed values (CL3,
tRCD 3, tRP 3, tRAS 6, tRC 9, tWR 2, tRRD 2, tMRD 2, tRFC 10 cycles) and are
parameters of the controller and of the SDRAM model.

Memory ports
------------

Every port follows Lapwing interface, Memory ports. Port numbers are used
in the arbiter and in ``grant_strobe``.

.. list-table::
   :header-rows: 1

   * - Number
     - Port
     - Priority
     - Limit
   * - 0, 1
     - capture left, capture right
     - first, left before right
     - none
   * - 2
     - replay
     - after capture
     - none
   * - (refresh)
     - controller
     - after replay
     - see Refresh
   * - 3
     - host and result DMA
     - after refresh
     - 32-cycle credit per 1,024-cycle window
   * - 4
     - patch
     - last, except a continuing visit
     - cycle credit of ``lws_patch_budget``

A command is taken in the cycle where ``cmd_valid`` and ``cmd_ready`` are
high, and ``cmd_ready`` is a combinational function of ``cmd_valid`` and of
registered state. Write data is pulled with ``write_ready`` in the cycle
before the WRITE leaves the controller, and ``write_valid`` must already be
high then. ``write_done`` comes one cycle after the last WRITE leaves the
controller. Reads return with no back-pressure, in command order per port.

Three things were added to the protocol. The patch port carries
``patch_visit_words`` (9 bits), the number of words of the visit that the
command belongs to, which the patch credit needs, and ``patch_visit_first``,
which is high on the first command of each visit. The replay request carries
``replay_req_width`` and ``replay_req_height`` (5 bits each, in 64 and 32
pixel units), the size stored with the slot, which the slot table supplies.

The ports of ``lws_sdram`` are these groups, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Notes
   * - Reset
     - ``rst_n``, ``capture_rst_n``, ``core_in_reset``
     - ``rst_mem_n`` and ``rst_mem_rd_n``, the latter synchronized inside,
       and the core reset synchronized to ``clk_mem`` (``mem_core_in_reset``)
   * - Capture
     - ``capture_cmd_*``, ``capture_write_*``, ``capture_read_*``
     - memory port protocol, index 0 left and 1 right, read data shared
   * - Host
     - ``host_cmd_*``, ``host_write_*``, ``host_read_*``
     - memory port protocol
   * - Replay
     - ``replay_req_valid``, ``_ready``, ``_camera``, ``_slot``, ``_width``,
       ``_height``; ``replay_valid``, ``_ready``, ``_data``, ``_last``,
       ``_error`` [1:0]
     - one request port, one stream per camera
   * - Patch
     - ``patch_req_valid``, ``_ready``, ``_camera``, ``_slot``, ``_x0``,
       ``_y0``; ``patch_valid``, ``_ready``, ``_data``, ``_last``,
       ``_error`` [1:0]
     - one request port, one stream per camera
   * - Status
     - ``sdram_ready``, ``refresh_strobe``, ``grant_strobe`` [4:0],
       ``window_strobe``, ``window_total`` [10:0]
     - for counters and the full-length bus-use measurement
   * - Pads
     - ``sdram_cke``, ``_cs_n``, ``_ras_n``, ``_cas_n``, ``_we_n``, ``_ba``,
       ``_a``, ``_dqm``, ``_dq_out``, ``_dq_oe``; ``read_capture_data``
     - registered outputs, to be registered again in the I/O cells

Controller
----------

Commands pass three registers before the SDRAM: the arbiter's output
register and a two-entry queue in the controller (head and next). The head
is transferred with one column command per word (burst length 1). The next
command is activated while the head is still transferring when it is in
another bank, so its tRCD is hidden and a visit costs its words plus one
activate cycle. The last column of a command carries auto-precharge unless
the next command in the queue is in the same row, in which case the row
stays open and the next command needs no activate. A patch visit keeps its
row open this way.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cycles on the controller outputs
   * - Activate to first column of that bank
     - 3 (tRCD)
   * - Activate to the closing column of that bank
     - at least 5, so auto-precharge starts after tRAS
   * - Closing column to the next activate of that bank
     - at least 5 (tWR + tRP, also used after reads), and 9 after the activate (tRC)
   * - Activate to activate, any banks
     - 2 (tRRD)
   * - READ to WRITE
     - 5 (CL + 2), four idle cycles, which leave DQ clear at the FPGA pads
       by 4.71 ns (clock and reset plan, SDRAM interface timing)
   * - Refresh to the next activate or refresh
     - 10 (tRFC)

Every command the controller decides on passes an issue register and an output
register. Write data is pulled with ``write_ready`` while the WRITE sits in
the issue register. The controller registers that pull once for each port next
to the shared pull flag and port number, and the arbiter passes the per-port
flops straight on as ``write_ready``. The capture FIFOs pop on
``write_ready``, so a pop hangs on one flop and neither on the controller's
decision nor on a decode of the port number, which only steers the write data
multiplexer. Counted on the controller outputs, an accepted command reaches
the head of an empty queue three cycles later and its ACTIVATE goes out in the
fifth. The top level adds its I/O register, so every command reaches the pads
one cycle after it leaves the controller.

A visit of n words costs n + 1 busy cycles when it goes to another bank than
the visit before it. Back to back in the same bank it costs about n + 9,
since the next row waits for the precharge and tRCD. A write after a read
adds up to four idle cycles. A visit that reaches an empty queue costs
n + 4, because nothing hides its activate and tRCD. That is why the
bus-cycle budget charges a capture visit 21 cycles and a replay visit 20,
since both ports send one tile line at a time.

Read path
~~~~~~~~~

The top level captures DQ in the I/O cells on ``clk_mem_rd``, which is
``clk_mem``, and feeds the capture register to ``read_capture_data``. The
controller takes it into its first register a cycle later. With a READ on the
controller outputs in cycle c, the pads show it in c + 1, and the SDRAM takes
it at the ``sdram_clk`` edge 3.3 ns into that cycle. The capture register
takes the word at edge c + 5, and the
retiming register holds it in cycle c + 6 (``READ_LATENCY``, a parameter,
derived in the clock and reset plan under Read-capture phase). Three more
registers follow, and the port sees ``read_valid`` in cycle c + 10.
Every read word travels with a tag (port, last, error), so phantom words,
described below, keep their order with real ones.

Refresh
~~~~~~~

The refresh timer counts from the last REFRESH. At 1,856 cycles the refresh
is due, and the arbiter stops granting the host and patch ports. At 1,920
cycles it is urgent, and no port is granted until it has gone out. The
REFRESH itself waits for an empty queue and for every bank to be idle (all
rows are closed by auto-precharge, so no PRECHARGE ALL is needed). The
longest wait after the urgent point is about 110 cycles (a 64-word host
visit, two capture visits and the bank timing), so the interval stays below
the 2,083 cycles of 4,096 refreshes in 64 ms. We chose this over the
specification's "issued every 2,048" because a 2,048-cycle period plus that
wait would break the 2,083-cycle interval that the SDRAM model checks. The
refresh share grows from 0.78% to about 0.82% of the bus.

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` the controller issues NOPs for 13,334 cycles (100 µs,
assumed), then PRECHARGE ALL, two REFRESH commands tRFC apart, and LOAD MODE
REGISTER with 0x030 (CL3, burst length 1, sequential). Ports are not ready
until 2 cycles after the mode register set, about 13,380 cycles after reset.
A memory reset repeats the whole sequence. The controller's ``sdram_cke``
output is low in reset, but the top level leaves it unconnected and drives
the pin from a register that only the PLL lock and the board reset clear, so
CKE stays high through a memory reset. The PRECHARGE ALL closes whatever row
the reset left open, 100 µs later, which is within the assumed tRAS maximum
of 120 µs.

Arbiter
-------

A 1,024-cycle window counter runs free. Busy cycles are cycles in which the
controller has a command queued or a refresh in progress, and they are
counted per window (``window_total`` at ``window_strobe``).

The host port spends a credit of its words plus 5 per command. The credit
gains 32 at each window end, up to 32, and a command may start while it is
positive, so the host averages at most 32 cycles a window (3.1%).

The patch engine marks the first command of each visit with
``patch_visit_first``. Any other patch command continues the visit when it is
in the row of the patch command granted just before it, with nothing in
between, and a continuing command is granted ahead of every other port. Every
other patch command starts a visit. Before the mark, the first line of a new
patch counted as a continuation whenever it opened the row that the last
visit of the patch before it used, so it went ahead of capture without a
credit check. A visit starts only if ``patch_room``
from ``lws_patch_budget`` is at least ``patch_visit_words``, and the arbiter
reports the grant of such a command on ``patch_visit_start``. The patch
admission flags are registered from the port inputs, so a patch command
waits one cycle before it can be granted.

``lws_patch_budget`` keeps the credit of the bus-cycle budget in sixteenths
of a cycle, as a balance held 4 cycles below the credit so that its upper
bits are ``patch_room`` directly. Every cycle adds 11 while the balance plus
the reserved cycles is below the ceiling, and every busy cycle outside a
reservation takes 16. A granted patch command takes 16 for each of its words,
and 4 cycles' worth more when it starts a visit, and adds as many cycles to
the reservation, which counts down by one a cycle. Every sum is registered,
so a charge reaches the balance three cycles after its grant, and the ceiling
compare runs two cycles behind the balance. To keep a visit from starting
before the charge of the command in front of it has landed, ``patch_room``
reads −1 for the two cycles after every patch grant. A simulation assertion
in the module checks that no visit is granted then. The patch engine as built
never offers a command in the cycle after a grant, so the hold-off matters
only if that changes. With an engine that does and the hold-off removed, the
assertion stopped the unit test, and with the hold-off kept the same engine
passed. The lags cost a few cycles in the bound of the bus-cycle budget and
nothing in throughput.

With the credit, ``make ooc-sdram`` gave 2,210 LUT4, 1,657 FF and
193.9 MHz on seed 1 (commit b29ea22), and with the visit mark 2,208 LUT4,
1,659 FF and 195.0 MHz (commit 12a5409). The worst path is still the EBR one
described below. A first version that chained the ceiling compare, the
credit update and the room into one cycle reached only 81.8 MHz.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``RATE``
     - 11
     - credit per cycle in sixteenths (68.75%)
   * - ``DEPTH``
     - 320
     - cycles of credit and reservation at most
   * - ``OVERHEAD``
     - 4
     - cycles charged per visit on top of its words

Host writes below word address 0x30_0000 (byte address 0x0C0_0000) are
refused. Reads taken while the read-capture domain is in reset
(``capture_in_reset``, a two-flop synchronizer of ``capture_rst_n``) never
reach the SDRAM. Both run through the controller as phantom commands, which
move their words one per cycle without SDRAM commands and complete with the
error flag (``write_error`` with ``write_done``, or ``read_error`` on every
word with data zero).

Replay engine
-------------

The engine keeps one context per camera, so the left and right frames of a
pair are read together. A context issues 16-word commands, one tile line
each, in raster order (for each line y, tiles 0 to W/64 − 1), and the two
contexts alternate when both can issue. A command goes out only when the
camera's 64-word read FIFO has room for its 16 words, counting words in
flight. Each camera's FIFO drains into its replay crossing through an output
register and one spare register, and ``out_last`` marks word W/4 · H − 1.
The FIFO pops while the spare is empty, and the crossing's ``out_ready``
moves only the two registers. The crossing's FIFO is placed far from the
engine, so this keeps its ready off the read pointer and its valid off the
FIFO's output queue.

A word that comes back with ``read_error`` becomes the camera's error word
(``out_last`` and ``out_error`` high, data zero). The context then issues
nothing more, drops the rest of its words and takes a new request once its
last command has returned. A request is taken when its camera's context is
free, so a second request for a busy camera holds the request port.

Patch engine
------------

A patch of 32 lines of 8 or 9 words touches at most two tile columns and two
tile rows, and each of those tiles is one visit: the patch lines in that tile
go out as back-to-back commands of 1 to 9 words to one row. Visits run in the
order top left, top right, bottom left, bottom right. Each camera has a
1,024-word buffer of two halves, addressed by half, line (5 bits) and word (4
bits). Returning words are written to their place, and a half drains in line
order once its patch has fully returned, so the crossing always sees words
``floor(x0/4)`` to ``floor((x0+31)/4)`` of each line in order, with
``out_last`` on word 255 or 287.

One patch is fetched at a time. A request is taken only when its camera has
a free half, so a camera whose two halves both wait to drain holds up the
request port. Three setup cycles per patch work out the visit sizes. An error
on any word of a patch replaces the whole patch with one error word.

The engine offers a patch line at most every third cycle (a grant clears
``cmd_valid``, the next line is loaded a cycle later, and the arbiter takes
it a cycle after that). A line of one or two words is transferred faster
than that, so the row does not always stay open until the next line comes.
In runs of the unit test that fetch patches at a single x0 modulo 64 (the
patch-credit run record of 2026-12-21), such lines cost about 2.3 (one word)
and 1.7 (two words) cycles more than their words, and the bus-cycle budget
allows 3. A patch at an x0 of 36 modulo 64 (columns of 7 and 1 words) took
390 busy cycles where one inside a single tile column took 285.

Core reset
----------

A core reset leaves the memory side running, but the core has forgotten
every request it made, so the engines flush what they hold for it. The flush
starts at ``core_in_reset`` and lasts until the core is out of reset and
nothing of the old requests is left. Until then neither engine takes a
request. The replay engine can still offer a word in the first cycle of
``core_in_reset``, and the patch engine, which registers it, in the first
two. Such a word goes into the crossing, whose own flush loses it.

The replay engine ends both contexts as it does after a read error, but
without the error word. A command already in its output register still goes
out. Words that come back are dropped. The read FIFOs, the output registers
and the room counters are held clear from ``core_in_reset`` to the end of the
flush, which comes once both contexts are free. The clear acts on registers
only, so the words toward the crossing pass no gate of the flush.

The patch engine withdraws the line on offer, stops issuing, empties both
buffers and returns to idle. It counts its commands from grant to last word,
and the flush ends when none is left, because a word of the old patch would
otherwise be written into the next one. The patch credit needs nothing, since
it is charged only for commands that the arbiter grants.

The slot table releases the core's slots at once, so a capture writer may
write a slot that an engine still reads in the flush. Those words are
dropped.

Resets
------

Every register with control meaning is cleared by ``rst_n`` (``rst_mem_n``),
asynchronously apart from the registers that the SDRAM I/O registers sample.
Those are cleared synchronously, at every edge at which ``rst_n`` is low:

.. list-table::
   :header-rows: 1

   * - Register
     - Stage
     - Value in reset
   * - ``command`` (``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``)
     - output register
     - NOP
   * - ``sdram_ba``, ``sdram_a``
     - output register
     - 0
   * - ``sdram_dq_oe``
     - output register
     - 0
   * - ``sdram_dqm``
     - issue register
     - 0xF

Their outputs therefore change only at clock edges, and the I/O registers
take a whole command or the whole NOP at every edge. The top level asserts
``rst_mem_n`` at a ``clk_mem`` edge for the board and soft resets, so the
command in the output register at that edge goes out whole one edge later,
with its data and masks, and the pins show NOP from the second edge in reset.
The issue register and everything before it are still cleared
asynchronously, which the synchronous clear hides from the pins. A loss of
PLL lock asserts ``rst_mem_n`` between edges, and the clock itself is not
trusted then, so a command can still be cut.
``sdram_dq_out`` has no reset, since it matters only while ``sdram_dq_oe`` is
high.

While ``rst_n`` is low, and in the cycle after it, every ``cmd_ready``,
``write_ready``, request ready and output valid is low. Requests that came
through a crossing are completed on the far side of that crossing, as
Lapwing interface says, and nothing is owed inside the domain. A read-capture
reset is seen two to three cycles late through the synchronizer. Every read
word returned from three cycles before that view rises to three cycles after
it falls carries the error flag, and reads taken in the first two or three
cycles after the capture reset ends still complete with the error flag.
Writes and refresh go on.

SDRAM model
-----------

``tb/models/sdram_model.sv`` is a behavioral 8M × 32 part at CL3 and burst
length 1 with the assumed timing above. Cycle rules count its clock edges.
The pins follow the part's nanosecond figures of the clock and reset plan: a
READ taken at edge n drives DQ from tLZ (1.0 ns) after edge n + CL − 1, the
word is valid from tAC (5.4 ns) after that edge to tOH (2.7 ns) after edge
n + CL, and DQ is released tHZ (5.4 ns) after edge n + CL unless the next
word follows. Outside the valid window DQ is X, and under Verilator, which
has no X, the complement of the word, so a capture at the wrong edge or too
close to a window edge returns wrong data. ``dq_out_valid`` marks the window
for the testbenches. Every violation is printed and counted in
``violations``, and a testbench fails on a non-zero count. It checks:

- the power-up sequence: 13,334 cycles of NOP, PRECHARGE ALL, two REFRESH
  commands, then LOAD MODE REGISTER with CL3 and burst length 1, and no
  ACTIVATE, READ or WRITE before it
- tRCD, tRP, tRAS, tRC, tRRD, tMRD and tRFC, tWR with tRP after a write with
  auto-precharge, and a row open longer than the tRAS maximum (16,000 cycles,
  120 µs)
- an ACTIVATE to an open bank, a READ or WRITE to a closed bank, and a
  REFRESH or mode register set with a bank open or precharging
- at most 2,083 cycles between refreshes
- setup (1.5 ns) and hold (0.8 ns) of CKE and the command pins at every
  edge, of address and byte masks at edges with a command, and of DQ at edges
  with a WRITE
- DQ driven by the part and the FPGA at the same time, at any moment, a WRITE
  less than CL + 2 cycles after a READ, a WRITE without data or with byte
  masks, a command with CKE low, and CKE low after power-up

A new initialization sequence with CKE high is accepted at any time: a
PRECHARGE ALL after at least 13,334 cycles without a command restarts the
sequence check, and the part then needs two REFRESH commands and the mode
register set again before an ACTIVATE. The refresh interval may run out only
in such a wait, and only if the refreshes were in time up to its start. A
late refresh is therefore reported at the next command, or once no command
has come for 13,334 + 2,083 cycles. The contents are kept. The input
``power_up`` stands for power cycling: it restarts the sequence check and
forgets the contents.

Auto-precharge is taken to start one cycle after a READ and tWR after a
WRITE, and a start before tRAS is a violation. Many parts delay it until tRAS
instead, so the model is the stricter of the two readings. A read of a word
not written since power-up returns 0xDEAD in the upper half and is counted.

The same file holds ``board_delay``, a transport delay for the board traces
between the FPGA pins and the model. Verilator takes the value of an
intra-assignment delay when the delay ends, so a plain ``q <= #d x`` is wrong
for any trace longer than the time between two changes of its input.

Measured in the unit testbench
------------------------------

``make unit-sdram`` runs 700,000 cycles (5.25 ms) under the worst priority
load of the bus-cycle budget. Capture runs at the sensor rate of an active
line on every line (1,280 of 1,480 pixel clocks at 74.25 MHz, both cameras),
and each writer sends one 16-word command as soon as 16 words wait, as the
capture writer does. The right sensor runs half a tile line behind the left,
so the two writers' visits do not pair up. Replay is drained at
12.5 M words/s per camera, host commands are offered on one cycle in eight so
that the host credit limits them, and patch requests are always waiting. From
cycle 300,000 to 400,000 the patch requests are single-visit patches of the
left camera in one tile and row, x0 = 65, 67, ... 95 at y0 = 32 over and over
(the keypoints (81, 48) to (111, 48)), drained at full rate. The test adds
three read-capture resets of 200 cycles, one memory reset and four core
resets, the last described under Core resets in the unit test. As on the
board, CKE stays high and the model keeps its power through the memory reset,
so the model checks the new initialization sequence.

On top of the data, protocol, reset and refresh checks, the test fails when:

- the busy cycles of the last 130 windows (133,120 cycles, 0.998 ms), summed
  at every window end, or their mean exceed 70%
- a port's busy cycles exceed the bus-cycle budget for its commands. A busy
  cycle is charged to the command at the head of the controller's queue in
  the cycle before. The budget is 21 cycles per capture visit, 20 per replay
  visit, words plus 5 per host command, and for the patch port its words
  plus 4 per visit start, 8 per patch and 3 per line of one or two words.
- a capture command waits more than 398 cycles from being offered to its
  first word being pulled
- a patch command is granted without ``patch_visit_start`` although it is not
  the next line, in the same row and columns, of the patch command granted
  just before it, with no other grant in between

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 30a99ff
     - Commit b29ea22
   * - Capture, each camera
     - 61.8 MB/s
     - 61.7 MB/s
   * - Replay, both cameras
     - 96.5 MB/s
     - 96.0 MB/s
   * - Host
     - 13.2 MB/s
     - 13.2 MB/s
   * - Patch
     - 62.4 MB/s, 297 patches
     - 67.2 MB/s, 314 patches
   * - Busy cycles, mean
     - 65.9%
     - 65.9%
   * - Busy cycles, busiest 1 ms
     - 68.7%
     - 68.7%
   * - Busy cycles, busiest 1,024-cycle window
     - 973
     - 947
   * - Command-bus slots with a command, busiest window
     - 889 of 1,024
     - 885 of 1,024
   * - Capture FIFO peak, left and right
     - 49 and 56 of 512 words
     - 84 and 94 of 512 words
   * - Longest capture wait, left and right
     - 242 and 292 cycles (292 in the patch chain)
     - not measured
   * - Longest interval between refreshes
     - 1,985 cycles (limit 2,083)
     - 1,981 cycles

Commit b29ea22 ran the test as it was then, with writers that sent four
visits back to back once 64 words waited. The mean includes the two
initializations, during which the bus is idle. The memory side as it was
before the credit, whose rule checked the busy cycles of a window only up to
the start of each patch visit, fails the bus-use check (84.4% in the busiest
1 ms), and so does a copy of the credit that leaves out the busy cycles of the
priority ports (99.1%).

.. list-table::
   :header-rows: 1

   * - Port (commit 30a99ff)
     - Commands
     - Busy cycles per command
     - Budget per command
   * - Capture left
     - 5,067
     - 20.49
     - 21.00
   * - Capture right
     - 5,066
     - 16.64
     - 21.00
   * - Replay
     - 7,928
     - 19.07
     - 20.00
   * - Host
     - 679
     - 29.30
     - 30.51
   * - Patch, per patch
     - 297
     - 332.7
     - 343.4

The left writer's visits pay the read-to-write turnaround, and the right
writer's often follow them without one. The patch port started 2,563 visits,
granted 10,665 later lines as continuations and sent 2,113 lines of one or
two words. With the budget's earlier figures (18 per capture visit, 17 per
replay visit and no allowance for short lines) the check fails for capture
left, replay and patch. With the continuation rule as it was before the visit
mark, the visit-start check fails six times in the patch chain (the first at
cycle 316,330, a command at 0x100603 taken as continuing 0x1007f3), while
the longest capture wait stays at 292 cycles. The old rule therefore let
visits bypass the credit, but it did not lengthen a capture wait in this
test, because the engine starts the next patch only after the last word of
the one before has returned. A waiting capture command is granted in that
gap, so a first line can only go ahead as a continuation when nothing else
waits. A copy of the arbiter that grants patch visit starts ahead of capture
fails the capture-wait check three times (485 cycles at most).

Under this load the patch port fetches about 59 patches per millisecond, so
1,120 patches would take 19 ms if the whole descriptor phase ran during a
replay. The schedule has none for its first 4.0 ms, and the full-length run
measures the real phase.

Core resets in the unit test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test raises ``core_in_reset`` four times while both cameras are being
replayed. We call the first cycle in which it is high R and the first cycle
in which it is low again F. Each reset starts at the first cycle from its
planned one in which both replay contexts are still issuing, both output
registers and both spares hold a word, each read FIFO holds at least eight
words, replay and patch commands are still owed words, and the crossing
stalls both cameras, so that R meets full registers. The 43-cycle resets are
the 16 ``clk_core`` cycles that the shell holds a reset, counted in
``clk_mem`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Planned from
     - Cycles high
     - Also in R
     - Replay ready from R, left and right
   * - 0
     - 60,000
     - 43
     -
     - high throughout; low in R, then high
   * - 1
     - 110,000
     - 43
     - a read word pushed into the replay engine, at least two patch words
       queued toward the crossing
     - low in R, then high; high throughout
   * - 2
     - 200,000
     - 300
     -
     - random, half the cycles
   * - 3
     - 480,000
     - 43
     - as reset 1
     - high throughout; high throughout

Patch ready is low in R and R + 1 and high after, and both return to their
usual random pattern at F. The core forgets every request at R. From R + 2
the test offers a short replay of slot 2 (2 to 4 tiles wide, 32 lines) and
holds it until it is taken, then one for the other camera, and the camera
that goes first alternates between resets. A patch request is offered and
held the same way.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - core reset flush, words
     - A replay word may be taken in R, since the crossing loses it in its own
       flush. From R + 1 a camera's ``replay_valid`` stays low until that
       camera's first request after R has been taken. The patch engine
       registers ``core_in_reset`` before it flushes, so a patch word may
       still be offered in R + 1, and ``patch_valid`` stays low from R + 2.
   * - core reset flush, requests
     - From R + 1, ``replay_req_ready`` is low while ``core_in_reset`` is
       high, while the replay engine holds a command, and while any granted
       replay command has not returned its last word. ``patch_req_ready``
       follows the same rule for patch commands.
   * - core reset flush, progress
     - Each reset found its starting state within 40,000 cycles of its plan
       and met it in R, and both request ports are ready again within 2,000
       cycles of F.
   * - first request after core reset
     - Each port's first ready cycle after R finds its request offered. The
       first replay of each camera and the first patch after the reset
       return every word in order, with ``last`` on the final word and no
       error, within 100,000 cycles of being taken.

Later replays and patches are judged by the ordinary data checks. With the
RTL of commit 6ccc6da the four resets met the state below, and the test
passed with every check.

.. list-table::
   :header-rows: 1

   * - Reset
     - R
     - Replay words held in R, left and right
     - Replay words taken in R
     - Replay words returned in the flush
     - Replay commands owed at F
     - First replay request taken
     - Patch commands owed in R
   * - 0
     - 60,619
     - 54, 50
     - 1
     - 16
     - 1
     - F + 6
     - 3
   * - 1
     - 111,764
     - 48, 50
     - 1
     - 28
     - 0
     - F + 2
     - 2
   * - 2
     - 200,142
     - 46, 58
     - 2
     - 16
     - 0
     - F + 2
     - 1
   * - 3
     - 482,092
     - 47, 54
     - 2
     - 25
     - 1
     - F + 7
     - 3

Every first patch request was taken in F + 2, and the patch engine offered a
word in R + 1 in resets 1 and 3. ``make unit-sdram-mutant``, part of
``make unit``, builds the test against six copies of the memory side with one
fault each and fails unless the core-reset checks fail on every copy.

.. list-table::
   :header-rows: 1

   * - Copy
     - First failure
     - Checks failed
   * - output register and spare not cleared
     - replay words of both cameras offered in R + 1 of reset 0
     - core reset flush, first request after core reset, replay data
   * - read FIFO clear tied low
     - old words offered 49 cycles into reset 0, after the flush had ended
     - core reset flush, first request after core reset, replay data
   * - clear taken from the registered flush only, a cycle late
     - replay words of both cameras offered in R + 1 of reset 0, eight such
       words in all
     - core reset flush
   * - request port ready from the registered ``core_in_reset`` alone
     - replay request port ready in R + 44 of reset 0 with a command owed
     - core reset flush, first request after core reset
   * - flush that never ends
     - replay request port not ready 2,000 cycles after reset 0
     - core reset flush, first request after core reset
   * - patch output queue not emptied
     - patch words offered from R + 2 in resets 1 and 3
     - core reset flush

The test does not cover a replay request taken in R itself, because both
contexts are busy at every reset, so the port is never ready then.

Out-of-context timing
---------------------

``make ooc-sdram`` places and routes ``lws_sdram`` alone at 177 MHz, a third
above ``clk_mem``, because the full device takes that margin back. We met it
by starting every wide decision from flops. Apart from the issue register
described under Controller, none of the changes below alters what is seen at
the ports.

- The controller keeps its timing checks (tRCD, tRAS, bank idle, tRRD, the
  read-to-write gap and the refresh wait) as flags registered from the
  counters' next values. The head command has its own copies of its bank's
  flags, so the column decision needs no bank multiplexer. The power-up
  sequencer's command flags are registered a cycle ahead as well.
- The arbiter picks the winner's fields with a balanced tree on the eligible
  flags, compares the row of an open-row continuation on its output register,
  and keeps the host credit less one, so that its sign bit alone gives the
  permission.
- The replay engine counts FIFO room with two wrapping counters, words issued
  and words released, whose difference is the reservation.
- The replay read FIFOs and the patch buffers use ``lw_ram_1r1w`` without the
  old-data promise, which removes the collision logic behind the EBR output.
  A word must therefore never be read in the cycle it is written. A read FIFO
  pushes only into reserved room, and the patch engine never fills the half
  that it drains. The ASIC RAM model stops a simulation that breaks this,
  but ``make unit-sdram`` builds with the FPGA cells, which do not check it.

.. list-table::
   :header-rows: 1

   * - ``syn/ooc.sh`` seed
     - LUT4
     - FF
     - EBR
     - Fmax (MHz)
   * - 1 (``make ooc-sdram``)
     - 2,142
     - 1,612
     - 6
     - 195.0
   * - 2
     - 2,142
     - 1,612
     - 6
     - 194.1
   * - 3
     - 2,142
     - 1,612
     - 6
     - 191.5

The worst path of every seed is an EBR clock-to-out into a landing flop of a
replay FIFO or a patch buffer (5.1 to 5.2 ns, 4.3 ns of it inside the EBR).

The synchronous clear of the pad-facing registers (commit 4eb466a) adds 7
LUT4 to ``lws_sdram``, which gave 193.8, 190.8 and 190.8 MHz on seeds 1 to 3
against 195.1, 194.4 and 191.1 MHz on the commit before, with the same EBR
path limiting every seed. The controller alone (``syn/ooc.sh`` with top
``lws_sdram_ctrl``) went from 331 to 344 LUT4 and from 216.6, 207.7 and
210.6 MHz to 248.5, 231.3 and 236.2 MHz (run record of 2026-12-22, memory
reset at a clock edge).
Paths between units, such as a port's command into the grant and the grant
back into the port, exist only in the full design and are timed there.
