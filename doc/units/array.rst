Descriptor store and similarity array
=====================================

The matcher (``lw_matcher``) holds the four descriptor sets and matches one
pairing at a time. The store (``lw_descriptor_store``) keeps descriptor ``j``
in bank ``j mod 64``, so one read of all 64 banks gives element ``k`` of 64
consecutive B descriptors. The array (``lw_similarity_array``) walks the
B side in blocks of 64. For each block it takes every A descriptor in turn
and spends 64 cycles on it, one element per cycle. Lane ``p`` multiplies
element ``k`` of B descriptor ``64·block + p`` by element ``k`` of the A
descriptor, which is read from one bank and broadcast to all lanes. The 64
dot products of a row then shift out, one per cycle, to the row reducer
(``lw_row_reducer``) while the next row accumulates. After the last row the
match filter (``lw_match_filter``) reads the reduced rows back in ascending
A and streams the matches.

The unit follows the matching rules of the specification exactly, including
ties, zero flags and the MAX code, so a testbench can compare its match
stream with the model's ``match_sets`` record for record.

Ports
-----

All ports are on ``clk`` and ``rst_n``, and nothing moves in a cycle with
``clk_en`` low. Every cycle count below is in enabled cycles. Ports marked
*added* are not in the phase 1 port list.

================================== ===== ===== =====================================================
Port                               Dir   Bits  Meaning
================================== ===== ===== =====================================================
``left_desc_write_valid``          in    1     left sampler byte
``left_desc_write_index``          in    10    descriptor ``j``
``left_desc_write_element``        in    6     element ``k``
``left_desc_write_byte``           in    8     two's complement byte
``left_desc_write_zero``           in    1     zero flag of descriptor ``j``
``left_desc_write_slot``           in    1     slot, so the set is ``{0, slot}``
``left_desc_write_ready``          out   1
``right_desc_write_*``             ...         the same for the right sampler, set ``{1, slot}``
``pair_start``                     in    1     start a pairing, taken when ``pair_busy`` is low
``set_a``, ``set_b``               in    2     A and B set numbers
``count_a``, ``count_b``           in    10    descriptors on each side, 0 to K
``ratio_q8``                       in    8     R of the ratio test
``pair_busy``                      out   1     from the cycle after ``pair_start`` to ``pair_done``
``pair_done``                      out   1     one-cycle pulse, the pairing is over
``match_valid``                    out   1     match record
``match_a``, ``match_b``           out   10    indices
``match_d1``, ``match_d2``         out   22    D1 and D2
``match_last``                     out   1     high with the last match of the pairing
``match_ready``                    in    1
``read_req_valid``                 in    1     descriptor readout request
``read_set``                       in    2     set
``read_index``                     in    10    descriptor
``read_req_ready``                 out   1     high while no readout is in progress
``read_data_valid``                out   1     one beat of eight bytes
``read_data``                      out   64    elements ``8m`` to ``8m + 7`` of beat ``m``, element ``8m`` in bits 7:0
``read_data_zero``                 out   1     *added*, zero flag of the descriptor, valid with ``read_data_last``
``read_data_last``                 out   1     *added*, high on beat 7
``read_data_ready``                in    1     *added*, the beat is taken when valid and ready are high
================================== ===== ===== =====================================================

The write ports have the sampler's fields plus the slot. Their ready output
depends on valid and on the bank of the request in the same cycle. The two
write readies and ``read_req_ready`` are low during reset and in the first
cycle after it.

Descriptor store
----------------

Each bank is an ``lw_ram_2rw`` of 2,048 words of 9 bits. Element ``k`` of
descriptor ``j`` of set ``s`` is word ``256·(j / 64) + 64·s + k`` of bank
``j mod 64``, with the byte in bits 7:0 and the zero flag written with it in
bit 8. A descriptor counts as zero when any of its 64 flags is set. The
sampler writes the same flag on all 64 bytes, so the two readings agree, and
every element of descriptors 0 to ``count − 1`` must have been written before
a pairing reads the set.

Port B of every bank reads the same word for the lanes. Port A carries, in
this order of priority:

#. the broadcast read, only in bank ``a mod 64`` of the A descriptor being
   multiplied,
#. one sampler write, with left and right taking turns when both wait,
#. one readout read, when no write is waiting.

Writes and readout reads go through one request register, so the store takes
at most one of them per cycle in total. A write to the bank that the
broadcast holds waits. The broadcast stays on one bank for 64 cycles, or for
the whole pairing when ``count_a = 1``, so a write can wait that long.

A readout returns eight beats. The store reads the eight bytes of a beat from
one bank, one per cycle, and starts the next beat only after the previous
one has moved to the output register. A beat takes 14 cycles and a
descriptor 113 cycles from the request to its last beat, with
``read_data_ready`` high and no write or broadcast in the way. Readout may
run during matching.

The scheduler must keep every write out of ``set_a`` and ``set_b`` while
``pair_busy`` is high. The store never checks this, and with that rule a port
A write and a port B read never meet on one word.

Array pipeline
--------------

Cycle numbers count from the cycle in which the sequencer issues element
``k`` of A descriptor ``a`` in block ``block``.

===== ==============================================================================
Cycle Stage
===== ==============================================================================
0     sequencer issues ``(block, a, k)``, broadcast request to the store
1, 2  store request register and per-bank decode (copies per group of 8 banks)
3     port A data; the lane read of element ``k`` is issued
4     8-to-1 select within each group of banks, each group with its own copy of the low bank bits
5     broadcast byte from the 8-to-1 select across groups, lane bytes from port B
6     operand registers: one copy of the A byte per group of 8 lanes, one B byte per lane
7     product register (8 × 8 signed, one MULT18X18D per lane)
8     accumulator; after ``k = 63`` it holds the dot product
9     after ``k = 63`` the chain is loaded, and lane ``p`` reaches the reducer in cycle ``9 + p``
===== ==============================================================================

The sequencer never pauses inside a pairing. Rows follow each other
without gaps, and the chain is reloaded exactly when its previous row has
shifted out.

Row and column reduction
------------------------

The reducer turns each dot product into D (one register stage) and updates
two RAMs in the next cycle.

The row RAM (``lw_ram_1r1w``, ``64·ceil(K/64)`` words of 55 bits) holds, per
A, ``{zero_a, b1, D2, D1}``. A row starts from ``D1 = D2 = MAX, b1 = 0`` in
block 0 and from the stored word in later blocks. Lane ``p`` updates it when
B descriptor ``64·block + p`` is below ``count_b`` and has no zero flag. A
distance below D1 moves D1 to D2 and becomes D1 with its index, and a
distance below D2 only replaces D2. Lanes arrive in ascending B, so the lower
index keeps a tie. The word is written in the cycle that handles lane 63.
With ``count_a = 1`` the next block reads the row in the cycle it is written,
so the reducer takes its own registers instead of the RAM.

The column RAM (same depth, 32 bits) holds ``{a1, D}`` per B. Every row of a
valid A compares its distance with the stored one and writes when it is
strictly lower or when it is the first valid A of the block. A's rows arrive
in ascending order, so ties keep the lowest A. Zero-flagged A rows change
nothing.

Final pass and match stream
---------------------------

Once the last row has been written, the filter reads the row RAM
for ``a = 0 .. count_a − 1``, one per cycle. For an A with no zero flag and
``D1 ≠ MAX`` it reads ``a1(b1)`` from the column RAM, and it forms ``R·D2``
in three adder stages. The record is a match when ``a1(b1) = a`` and
``D1·256 < R·D2``.

The filter holds each match back until the next one is found or the pass
ends, so ``match_last`` can be set on the final match. ``pair_done`` is a
one-cycle pulse in the cycle after the last match has been taken, or, when
there is no match, right after the pass has drained. With ``count_a = 0``
or ``count_b = 0`` no row is run and ``pair_done`` comes in the cycle after
``pair_start``. The whole filter stalls while the held match and the output
register are both full, so back-pressure on ``match_ready`` only adds cycles.

Cycle count
-----------

With ``match_ready`` high, ``pair_done`` is high ``N`` cycles after the cycle
in which ``pair_start`` is taken, where::

    N = 64 · count_a · ceil(count_b / 64) + count_a + 80 + (1 if any match)
    N = 1                                                 when count_a = 0 or count_b = 0

Zero-flagged descriptors do not shorten a pairing. At K = 512 a full pairing
takes 262,737 cycles, and three take 788,211 cycles (15.8 ms at 50 MHz). At
K = 560 a full pairing takes 323,201 cycles and three take 969,603 cycles
(19.4 ms). The overhead of 593 or 641 cycles per pairing is the filter pass
and the pipeline depth.

Block 8 at K = 560
------------------

With K = 560, block 8 holds descriptors 512 to 559 and does not fit the
2,048-word banks. The parameter K selects this layout, which needs K − 512 to
be a multiple of four and at most 64.

- Twelve overflow RAMs (``lw_ram_1r1w``, 256 words of 36 bits) feed lanes 0
  to 47. RAM ``q`` holds descriptors ``512 + 4q`` to ``512 + 4q + 3`` side by
  side, word ``64·s + k``, byte ``i`` in bits ``9i + 8 : 9i``. Lanes 48 to
  63 see zero bytes in block 8, and those B indices are never valid.
- A copy RAM (``lw_ram_1r1w``, 12,288 words of 9 bits, six EBRs) holds the
  same descriptors one byte per word, at ``256·(j − 512) + 64·s + k``. It
  serves the broadcast for ``a ≥ 512``, the merge described next and readout
  of ``j ≥ 512``, in that order of priority.

The RAM cells have no byte enables, so a sampler byte for ``j ≥ 512`` goes
through a merge engine. The byte is written into the copy, the four bytes of
its 36-bit word are read back from the copy, and the whole word is written
to the overflow RAM. The engine takes one such byte every 8 cycles while the
copy is free, and the write port shows not-ready while the engine is busy.
During the broadcast of rows ``a ≥ 512`` the copy is busy, so a block-8 write
can wait up to 3,072 cycles. The 6,144 block-8 bytes of a pair need about
49,000 cycles (1 ms) of the descriptor phase.

Resources and timing
--------------------

The store banks need one DP16KD each. The FPGA mapping of ``lw_ram_2rw``
promises old data for a read on one port during a write to the same word on
the other. Yosys can only emulate that, and it doubles every bank. The store
never makes such an access, so we also ran the unit with the wrapper's memory
marked ``no_rw_check``, in a copy outside the repository. The table gives
seed 1 out of context at 67 MHz (``make ooc-array`` for the first column).

==================== ============= ============= ============= ===========
Resource             K = 512       K = 512,      K = 560,      estimate,
                     wrapper as is no_rw_check   no_rw_check   K = 512
==================== ============= ============= ============= ===========
LUT4                 10,405        7,622         8,736         15,800
TRELLIS_FF           8,126         6,510         6,854
EBR (DP16KD)         131           67            88            72
MULT18X18D           64            64            64            64
Fmax                 92.9 MHz      96.9 MHz      98.0 MHz
==================== ============= ============= ============= ===========

The estimate at K = 560 adds 18 EBRs for block 8, 90 in all. With the
wrapper as is, K = 560 takes 11,522 LUT4 and 152 EBRs and reaches 90.9 MHz.
Seeds 2 and 3 of the ``no_rw_check`` run at K = 512 reach 97.2 and
98.2 MHz. In every run the worst path starts at the row RAM output and goes
through the start-of-row select and the 22-bit compares of the row reducer
into its state registers or the row RAM write data (about 10 ns, 6 ns of it
logic, including 4.3 ns clock-to-output of the EBR). The target period is
14.9 ns.
