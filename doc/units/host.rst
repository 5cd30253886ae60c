Host bridge and trace capture
=============================

The host bridge (``lws_host_bridge``) spans three clocks. On ``clk_usb`` the
link layer (``lws_usb_link``) moves bytes over the 245-style synchronous FIFO
and the packet unit (``lws_host_packets``) parses commands, answers the link
window itself and builds every response. On ``clk_core`` the core side
(``lws_host_core``) masters the core register bus and reaches trace capture.
On ``clk_mem`` the memory side (``lws_host_memory``) runs SDRAM and ring
accesses, and the result DMA (``lws_result_dma``) writes result records into
the ring. Both share the host/result DMA port of the arbiter. Trace capture
(``lws_trace``) is a separate unit on ``clk_core`` that the top level connects
to the bridge. Packets, registers, records and the trace record are defined in
Lapwing interface. This section gives what a verifier needs beyond that.

Ports
-----

Ports of ``lws_host_bridge`` that are not in Lapwing interface, Core ports and
Memory ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``usb_data_in``, ``usb_data_out``, ``usb_data_oe``
     - in, out, out
     - 8, 8, 1
     - ``usb_d`` split for the I/O cell. ``usb_data_out`` and every strobe come
       straight from a flop, and every input goes straight into one.
   * - ``usb_transmit_fault``
     - out
     - 1
     - sticky, a byte was accepted out of order (see the link layer), for
       testbench monitors
   * - ``sensor_reset_n``, ``sensor_scl_pull``, ``sensor_sda_pull``
     - out
     - 2 each
     - ``SENSOR_CONTROL`` fields, [0] left and [1] right. A pull bit high drives
       the open-drain pin low.
   * - ``sensor_scl``, ``sensor_sda``
     - in
     - 2 each
     - pin levels, synchronized inside
   * - ``trace_reg_*``, ``trace_read_*``
     - 
     -
     - register and readout port toward ``lws_trace``, below
   * - ``host_*``
     - 
     -
     - the host/result DMA port of the arbiter (``lws_sdram``)
   * - ``ring_full``
     - out
     - 1
     - ``RING_STATUS[1]``, on ``clk_mem``

``lws_trace`` has ``clk``, ``rst_n`` (the core reset) and ``trace_tap``, a
register port (``reg_valid``, ``reg_write``, ``reg_index`` = (offset −
0x400)/4, ``reg_write_data``, ``reg_read_data`` in the next cycle) and a
readout port (``read_start``, ``read_stop``, ``read_busy``, ``read_words`` =
4 + 4N, and the ``read_valid``/``read_ready`` word stream with
``read_last``).

Link layer
----------

Every pin goes through one flop, so the bridge sees ``usb_rxf_n`` and
``usb_txe_n`` one cycle late and its strobes reach the pins one cycle after
it decides. A byte has arrived when RD# and RXF# were both low at the same
rising edge, and the link keeps the RD# it drove to tell. The packet unit
loads the number of bytes it wants (1 while hunting, 4 for a header, then
length + 1), and RD# is asserted only while that count is not used up and an
8-byte receive buffer has room. Bytes of the next packet are therefore never
read before the current response has gone out.

A written byte counts when WR# and TXE# were both low at its edge. A refused
byte is sent again from an 8-byte replay buffer. Because the answer comes a
cycle after the next byte is already on the pins, the link relies on one
property of the FIFO chip: once TXE# rises it stays high for at least two
cycles, so the byte behind a refused one is refused too. We assume this of
the part (it empties its buffer in USB packets, many cycles apart), and the
host model keeps to it. ``usb_transmit_fault`` rises if it is ever broken.

The bus turns around with one idle cycle each way. OE# goes high a cycle
before the bridge drives D, and D is released a cycle before OE# goes low
again. After the last byte of each response has been accepted, SIWU# is low
for one cycle.

After ``rst_usb_n`` is released, the first edge samples RXF#, OE# is low from
that edge and RD# from the next, so a command that was waiting in the chip is
read at once.

Packet handling
---------------

The packet unit hunts for 0xA5 and reads the four header bytes. An unknown
opcode or a length that does not fit the opcode is answered after the header
with ``BAD_OPCODE`` or ``BAD_LENGTH``, and the unit hunts again from the next
byte. Otherwise it reads the payload and the check byte and then decides in
this order: ``BAD_CHECKSUM``, ``BAD_LENGTH`` (word count out of range, or a
``MEM_WRITE`` count that differs from (length − 6)/4), ``BAD_ADDRESS``, and
``RESET`` when the domain behind the command is in reset. A good command is
done in the link window or handed over through a crossing.

The time-out counts only cycles in which the unit waits for a byte of the
current packet. When it reaches 65,536, the packet is dropped in the next
cycle without a response, ``LINK_ERRORS[31:16]`` counts it and the unit hunts
again. ``LINK_ERRORS[15:0]`` counts every response whose status is not
``OK``.

``MEM_WRITE`` data is passed to the memory side as it arrives, four bytes to a
word, after the count and address have been checked. A commit entry follows
a good check byte and an abort entry a bad one or a time-out, so nothing is
written unless the whole packet was good.

Crossings inside the bridge
---------------------------

.. list-table::
   :header-rows: 1

   * - From → to
     - FIFO
     - Entry
   * - usb → core
     - 16 × 45 bits
     - [44:43] kind (0 core register, 1 trace register, 2 trace read), [42]
       write, [41:32] offset in the window, [31:0] write data
   * - core → usb, mem → usb
     - 16 × 34 and 512 × 34 bits
     - [33] header, [32] error, [31:0] word. A header word holds the byte
       count in [31:16] and the status in [7:0].
   * - usb → mem
     - 16 × 34 bits
     - [33:32] kind (0 command, 1 word, 2 commit, 3 abort). A command holds the
       operation in [31:28] (0 read, 1 write, 2 ring read, 3 and 4 ring
       register read and write), the count in [27:12] and the register in
       [2:0], and is followed by one word: the word address or the write data.

Every command that crosses gets exactly one header entry back, followed by
its payload words. The USB side watches both crossings of each partner. A
flush of either, or the partner's reset seen through ``lw_sync_cell``, after
the first entry has gone out means the command or its answer is lost. Before
the header it is answered ``RESET``. A one-word answer (register read,
one-word ``MEM_READ``) is sent only once its word has arrived, so it too is
answered ``RESET`` if the partner goes. Once a longer payload has started,
missing words are sent as zeros and the check byte is inverted. The host must
treat a response with a bad check byte like ``RESET``. A read error flag on
any SDRAM word has the same effect.

The far sides watch the same flushes. A flush during a command (USB reset)
drops its answer. A register access already on the core bus completes first,
and a ``MEM_WRITE`` stops at the next visit boundary.

Memory side
-----------

``MEM_READ``, ``MEM_WRITE`` and ``RING_READ`` run in visits of at most 64 words
that never cross a 2 KB boundary. A read visit is issued only when the
512-entry answer FIFO has room for all its words, counting words still in
flight. ``MEM_WRITE`` words are held in a 256-word buffer until the commit, and
its response follows the ``write_done`` of the last visit. ``RING_READ`` takes
min(maximum, words in the ring) from the ring pointers, sends that count in
its header and reads from ``RING_BASE`` + ``RING_READ``, wrapping at the ring
end. ``RING_READ`` advances only when every word came back without an error.

The memory side and the result DMA share the arbiter port through one command
register, so the arbiter's combinational ready sees flops only. A command is
taken from one requester at a time, alternating when both wait, and only one
write may be outstanding until its ``write_done``. The choice between the two
requesters is registered in the cycle before the take, and the engine's own
request is registered as well, so a visit reaches the port at least three
cycles after its conditions hold.

Write data never waits on the arbiter's pull. After a write is taken, its words
are moved from the owner's buffer (the 256-word write buffer or the DMA's visit
buffer) into two staging registers at up to one word per cycle, and
``host_write_data`` is the older staged word. The pull (``write_ready``) only
turns the output pointer and the staged count. The command is offered
(``host_cmd_valid``) in the cycle in which the first word is staged, so
``host_write_valid`` is already high when the command is accepted, and a pull
in every cycle from the cycle after acceptance is served. ``write_done`` is
routed by the registered owner of the write.

Command entries from the USB side pass through one register that is loaded
only while empty, so the engine takes at most one entry every other cycle
(66 M entries/s at 133.33 MHz, far above the 15 M words/s that the USB link
can deliver).

Result DMA
----------

Result words cross in a 512 × 33 FIFO and gather in a 64-word visit buffer.
A visit ends at 64 words, at a 2 KB boundary (the ring end is one, since base
and size are 4 KB multiples), at the word before ``RING_READ``, or with the
record's last word. ``RING_WRITE`` moves to the end of a visit only when that
visit holds a last word. After each visit the DMA spends six cycles settling
its registered free-space and limit arithmetic, and four after a discard or
an applied base and size pair.

Words leave the crossing through one register that is loaded only while
empty, so the visit buffer takes at most one word every other cycle
(66 M words/s). That is above the core's 50 M words/s, so the crossing never
backs up because of it. The room and full tests of the visit are registered
from the buffer count and the visit limit of the cycle before, which is exact
because no push can follow a push. A visit can therefore close one cycle after
its last word has been pushed, or end a few words short of the limit when the
free space grows in the same cycle. Neither changes what is written.

The ring is full when the DMA has a word waiting and the free space is zero,
which keeps one word free. ``RING_STATUS[1]`` shows that state two cycles
after it arises, and ``RING_OVERFLOWS`` counts each entry into it. The FIFO then fills and
``result_ready`` goes low.

A flush of the result crossing (core reset) during a record rolls the working
offset back to ``RING_WRITE`` after the visit in flight, so the cut record is
never published. Note that whole records still in the crossing are lost as
well, and the host sees a gap in the sequence numbers. A memory reset clears
the ring registers and pointers.

Base and size writes are checked against the newest value of the other
register, pending or applied, and a refused write answers ``BAD_ADDRESS``.
Both registers read back that newest value. A pending pair is applied when the
ring is empty, no record is in progress or waiting in the crossing, and no
``RING_READ`` is running.

Trace capture
-------------

The selected group is registered once and compared with the armed value and
mask in the next stage, so the first sample stored is the tap two cycles after
the arm write. Writes to ``TRACE_SELECT``, the value, the mask and
``TRACE_PRE`` only take effect at the next arm. An arm while armed restarts the
capture. Force and stop are ignored unless the trace is armed. Status bit 0
(armed) is high while samples are being stored and falls when done rises.
The forced bit is set when a force made the trigger and the sample did not
match.

T is the position of the trigger sample in the record. It equals min(P,
samples stored before the trigger) whenever the capture ends by itself. After
a stop that follows the trigger, the record still starts at the oldest sample
held, so T can exceed P. For example, with P = 100, a trigger after 3,000
samples and a stop 50 samples later, the record holds samples 1,002 to 3,049
and T = 1,998.

The readout fetches one sample per four words from the 2,048 × 108 buffer
(twelve EBRs) and runs only while nothing is being stored.

Decisions
---------

These points are not settled by Lapwing interface and are fixed here.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Offset inside a window with no register
     - reads zero, a write is ignored, status ``OK``. ``BAD_ADDRESS`` is only
       for offsets outside the four windows or not a multiple of 4.
   * - Write to a read-only register of the trace, ring or link window
     - ignored, status ``OK``
   * - Payload lost after the header has gone out
     - zeros and an inverted check byte (above)
   * - Core reset with records in the result crossing
     - whole records may be lost, never part of one
   * - ``TXE#`` behaviour
     - high for at least two cycles once it rises (assumed)

Verification
------------

``make unit-host`` runs ``tb/unit/host/tb_host.sv`` under Verilator against
``tb/models/usb_host_model.sv``, a register-block stand-in, a record source and
a stand-in for the arbiter port (``tb/unit/host/host_port_stub.sv``), which
executes commands in order and checks length, the 2 KB rule, command
stability and write data at each pull. The host model stalls RXF# and TXE# at
random and checks bus contention and the strobe rules. The test covers every
command kind, header and checksum errors, the time-out, 30 records through
the ring, a 128 KB ring filled by 400 records, three trace captures, and each
reset alone in mid-traffic with commands around its release.

Stalls, record lengths, data and register offsets are drawn with
``$urandom``, so each Verilator seed (``+verilator+seed+N``) is a different
run, and the log starts with the seed. ``make unit-host`` runs seeds 1, 2 and
3 (about 70 s with the build), and ``make unit-host-seeds`` runs seeds 1 to 20
outside CI. Each seed ends with 68 passed, 0 failed, and the target prints
the sum.

The reset checks do not rely on a random reset landing in the right place.
Each one places its reset against the traffic it cuts:

.. list-table::
   :header-rows: 1

   * - Check
     - Reset
     - Pass condition
   * - core reset in mid-traffic loses no answer
     - core reset starting 0 to 118 USB cycles after a ``REG_READ`` is sent,
       in steps of two (60 reads)
     - every read answered. ``OK`` only with the reset value and a bus access
       that the register block completed. ``RESET`` whenever the reset
       began between the bus taking the read and its response pulse, and
       only if the reset began before the response was complete
   * - register access during a core reset answered ``RESET``
     - a read sent while the core is held in reset, a read held on the bus
       (``reg_req_ready`` kept low), and a read taken but not yet answered
     - all three answered ``RESET``
   * - USB reset in mid-response, then recovery
     - USB reset 1 and 6 cycles after the last byte of a 256-word
       ``MEM_READ`` was taken, and after 1, 6, 7, 100, 600 and 1,030 of its
       1,031 response bytes
     - after each, the host's recovery succeeds, a register read returns its
       reset value and a 256-word ``MEM_READ`` returns the right words with a
       good check byte
   * - core reset publishes only whole records
     - core reset 8, 16, 24 and 40 memory cycles after a visit of a 300-word
       record was written, so that the visit buffer holds words of the cut
       record
     - the ring holds whole records only, with the two records after the
       reset present

The random register writes use offsets from 0x80 up, because later checks
read the reset values of 0x00, 0x10 and 0x40. A ``MEM_READ`` answered ``OK``
during the memory reset test must also carry the right words.

Out-of-context results
----------------------

``make ooc-host`` places and routes the bridge alone with ``clk_usb`` at
80 MHz, ``clk_mem`` at 177 MHz and ``clk_core`` at 67 MHz, and trace capture
alone at 67 MHz. ``HOST_OOC_SEED`` selects the placer seed (1 unless given).
The bridge has no pads out of context, so its USB input delays become wires
and its I/O-cell registers fabric flops. The requirements table estimates
2,500 LUTs and 4 EBRs for the bridge and 3,000 LUTs and 12 EBRs for trace
capture. The bridge figures below are from seeds 1, 2 and 3 on commit 53ac3f9
(run record "Host bridge clk_mem margin out of context").

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - EBR
     - ``clk_usb`` (MHz)
     - ``clk_core`` (MHz)
     - ``clk_mem`` (MHz)
   * - ``lws_host_bridge``
     - 4,816
     - 3,083
     - 4
     - 116.8, 113.3, 117.8
     - 233.5, 220.4, 213.4
     - 187.6, 189.2, 181.8
   * - ``lws_trace``
     - 1,135
     - 1,031
     - 12
     - 
     - 206.5
     - 

The LUT4 figure of the bridge counts carry cells and distributed RAM as well.
About 1,000 of its LUTs are carry chains and 86 are the RAM of the three
16-entry crossings. The bridge is 2,316 LUTs over the estimate.

The worst ``clk_mem`` paths on seeds 1 and 2 are EBR reads into their landing
registers, the write buffer's and the visit buffer's (5.33 and 5.28 ns, of
which 4.10 and 4.26 ns is the EBR clock-to-output). These put a ceiling of
about 189 MHz on the bridge whatever its logic. On seed 3 the path runs from
``abandoned`` through seven LUTs into the settle window (5.50 ns, 3.85 ns of
it routing). The result DMA's registered apply verdict, with the two 23-bit
compares of ``ring_empty`` in its cone, is six to eight LUTs deep depending
on how synthesis maps it. At eight it missed on all three seeds (164.96 to
173.46 MHz), so the margin is small and can move with an unrelated edit of
the bridge.

The bridge reached these figures by the changes below, each taken from the
routed critical paths. The last one matters most at the margin: without it
the same flow gave 161.3 MHz on seed 1, and a netlist that differed only by
three unused LUTs gave 191.2 MHz, so one seed says little until that path is
gone.

.. list-table::
   :header-rows: 1

   * - Path (before)
     - Change
   * - arbiter pull → visit-buffer pop → output-register enables
     - two staging registers filled from flops, the pull turns a pointer
   * - engine state → take → command, address and counter enables
     - engine request and owner choice registered, one-hot engine state
   * - result crossing valid and flush → visit-buffer push
     - one entry register, registered room and gather flags
   * - ring pointers → 23-bit compares → apply enables
     - apply verdict registered, the live check is only the crossing's valid
   * - issue and return counts → adder and compare → ``returns_done``
     - words in flight kept as one counter
   * - EBR read data → queue multiplexer in ``lws_sync_fifo``
     - landing register behind the RAM, four output registers
   * - crossing write → pointer increment → level subtract in
       ``lws_async_fifo``
     - next pointer, its Gray code and both levels formed from registers
   * - DMA state and discard → visit-buffer clear → RAM read and count
       enables
     - clear registered, applied in the first settle cycle after the discard
