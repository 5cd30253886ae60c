Descriptor sampler
==================

The descriptor sampler (``lw_descriptor_sampler``, one per camera) turns the
held keypoint list into descriptors. After the scheduler grants it a free
descriptor set, it walks the list in index order. For each keypoint it
requests the 32 × 32 patch, folds the patch words into the 64 cell sums as
they arrive, normalizes them and writes the 64 bytes to the descriptor store.
When the last byte of the last descriptor has been taken it pulses
``desc_done`` and releases the list.

We do not keep the patch itself. Each word is split at the cell boundary and
added into eight row accumulators, and every finished cell sum goes to one of
two cell-sum buffers. Patch ``j + 1`` streams into one buffer while the
normalizer works on patch ``j`` in the other, so fetch and arithmetic overlap
as the architecture asks, with one small RAM instead of a patch RAM.

Ports
-----

All ports are on ``clk`` with ``clk_en``. Every cycle count below is in
enabled cycles. Ports marked *added* are not in the phase 1 port list.

=========================== ===== ===== ==============================================================
Port                        Dir   Bits  Meaning
=========================== ===== ===== ==============================================================
``list_valid``              in    1     top-k holds a finished list
``list_count``              in    10    number of keypoints, sampled at the set grant
``list_read_en``            out   1     read keypoint ``list_read_index``
``list_read_index``         out   10    keypoint index ``j``
``list_x``, ``list_y``      in    11,10 keypoint, valid two cycles after ``list_read_en``
``list_key``                in    16    not used
``list_release``            out   1     one-cycle pulse, the list is no longer needed
``set_request``             out   1     *added*, a set is wanted for the held list
``set_grant``               in    1     the scheduler has allocated a free set
``busy``                    out   1     *added*, high from the grant until ``desc_done``
``patch_req_valid``         out   1     patch request
``patch_req_x0``            out   11    ``x − 16``
``patch_req_y0``            out   10    ``y − 16``
``patch_req_ready``         in    1
``patch_data_valid``        in    1     patch word
``patch_data``              in    32    four pixels, pixel ``4m`` in bits 7:0
``patch_data_ready``        out   1
``desc_write_valid``        out   1     one descriptor byte
``desc_write_index``        out   10    keypoint index ``j``
``desc_write_element``      out   6     element ``c``
``desc_write_byte``         out   8     ``d_c``, two's complement
``desc_write_zero``         out   1     zero flag of descriptor ``j``
``desc_write_ready``        in    1
``desc_write_pending``      out   1     *added*, a byte enters the write register at the next step
``desc_done``               out   1     one-cycle pulse with ``list_release``
``desc_count``              out   10    ``list_count`` latched at the grant, held until the next grant
=========================== ===== ===== ==============================================================

Handshakes
----------

``set_request`` and ``set_grant`` form a valid/ready pair. The sampler raises
``set_request`` in the cycle after it first sees ``list_valid`` while idle, and
holds it until a cycle in which ``set_grant`` is high. That cycle is the
allocation. ``list_count`` is latched in it, and the sampler starts work in the
next cycle. ``set_grant`` may stay high, because each list is requested
exactly once. A list with ``list_count = 0`` is granted too and gives
``desc_done`` with ``desc_count = 0`` in the cycle after the grant, without any
patch request or write. The scheduler therefore sees one grant and one
``desc_done`` per list.

Top-k drives ``list_x`` and ``list_y`` from its own output register, two
cycles after ``list_read_en``. The sampler waits one cycle in ``FetchList``
and subtracts the margin as the entry arrives, in ``FetchOrigin``.
``patch_req_valid`` therefore rises three cycles after ``list_read_en``.

At most one patch request is outstanding. The next request is made only after
the last word of the previous patch has been taken and the buffer that it will
fill is free. Data words are accepted only after their request has been
accepted. A patch has exactly 32 lines of ``w`` words (``w = 8`` when
``x0 mod 4 = 0``, else 9), and ``patch_data_ready`` stays low outside the
data phase of a patch.

Descriptors are written in index order, each in element order 0 to 63, one
byte per transfer. ``desc_write_zero`` is the same on all 64 transfers of a
descriptor. When the last write of the last descriptor has been accepted,
``desc_done`` and ``list_release`` are high together for one cycle two cycles
later. The sampler looks at ``list_valid`` again in the cycle after
``list_release``, so by then top-k must show either no list or the next one.

The sampler never drops a transfer on its own. Every output valid is held
until accepted, and ``patch_data_ready`` is held throughout a data phase.

Cell accumulation
-----------------

With ``a = x0 mod 4``, byte ``b`` of word ``m`` of a line is patch column
``4m + b − a``. Bytes with ``b ≥ a`` belong to cell column ``m`` and bytes with
``b < a`` to cell column ``m − 1``. The lower part of word 0 and the upper part
of word 8 lie outside the patch and are dropped. For example, a keypoint at
``x = 23`` gives ``x0 = 7`` and ``a = 3``. Word 0 holds image columns 4 to 7,
and only byte 3 (column 7) is used, in cell column 0. Word 1 adds bytes 0 to 2
to cell column 0 and byte 3 to cell column 1. Word 8 adds bytes 0 to 2
(columns 36 to 38) to cell column 7.

The fetch path has three registered stages: the split sums of the word, the
row accumulators with the running patch total ``T``, and the cell-sum RAM
write. A cell is written on the last line of its cell row, with the word that
completes it. ``T`` is stored with the buffer as the last word passes. The
normalizer starts on a buffer four cycles after its last word is taken.

The cell sums live in one ``lw_ram_1r1w`` of 128 × 12 bits.

=========================== =================================================
Address bits                Content
=========================== =================================================
6                           buffer, ``j mod 2`` counted from the grant
5:3                         cell row ``r``
2:0                         cell column ``q``
=========================== =================================================

Normalization
-------------

The normalizer reads the 64 sums of a buffer twice through one pipeline.

================ ============================================================
Stage            Work
================ ============================================================
read             cell-sum RAM read of ``S_c``
centre           ``u_c = (64·S_c − T) >>> 4``
product          first pass ``u_c·u_c``, second pass ``u_c·r_low`` and ``u_c·r_high``
scaled           first pass ``N2 += u_c²``, second pass ``u_c·r_high·2^14 + u_c·r_low``
output           ``+ 2^19``, ``>>> 20``, clamp to ±127, write register
================ ============================================================

Between the passes, ``n = isqrt(N2)`` is found by a restoring square root of
two radicand bits per cycle (18 cycles) and ``r = floor(127·2^20 / n)`` by a
restoring divide of one quotient bit per cycle (27 cycles). If ``n = 0`` the
divide is skipped and ``r = 0``, so the second pass writes 64 zero bytes with
the zero flag set. The reciprocal is split as ``r = r_high·2^14 + r_low`` with
``r_low`` 14 bits, so both products fit one 18 × 18 signed multiplier each.
The first pass shares the ``r_low`` multiplier, and the unit uses two
multipliers in all. The clamp is kept although it never acts.

The whole pipeline stalls while ``desc_write_valid`` is high and
``desc_write_ready`` is low. The buffer is freed as soon as the last read of
the second pass is issued.

Cycle counts
------------

With ``patch_req_ready``, ``patch_data_valid`` and ``desc_write_ready`` high
whenever they are sampled, keypoint ``j`` occupies the fetch for
``F_j = 4 + 32·w_j`` cycles (260 or 292). The normalizer takes 184 cycles per
keypoint, 157 for a flat patch. That is less than ``F_j``, so the fetch sets the
rate and the normalizer never holds up the next patch. For a list of ``N ≥ 1``
keypoints, ``desc_done`` is asserted ``ΣF_j + 187`` cycles after the grant
cycle, or ``ΣF_j + 160`` when the last patch is flat. Every cycle that the
memory takes between a request and its first word, and every gap in the data,
adds one cycle. At K = 512 and full rate a list takes 133,307 to 149,691
cycles (2.7 to 3.0 ms), well inside the descriptor phase, whose length the
patch port's SDRAM share sets.

Reset
-----

Reset clears the list, fetch and normalizer state. While ``rst_n`` is low
``set_request``, ``list_read_en``, ``list_release``, ``busy``,
``patch_req_valid``, ``patch_data_ready``, ``desc_write_valid`` and
``desc_done`` are low. After reset the sampler starts again from the set
request, so a list that was interrupted is sampled from keypoint 0 once it is
granted again. The cell sums, row accumulators and ``T`` need no reset,
because the first word of each cell row restarts its accumulator and the
first word of a patch restarts ``T``.

Implementation
--------------

Out-of-context results on the LFE5U-85F (``make ooc-desc``, 67 MHz target):

========================= ============= ==========
Figure                    Result        Estimate
========================= ============= ==========
LUT4                      1,355         3,000
FF                        620
EBR                       1             4
MULT18X18D                2             4
Fmax, seeds 1, 2, 3       129.8, 138.0, 127.0 MHz
========================= ============= ==========

The worst path on all three seeds is the rounding add and clamp from
``scaled`` to ``desc_write_byte`` (7.3 to 7.9 ns). The small ``T`` store per
buffer is placed in distributed RAM (five ``TRELLIS_DPR16X4``). These figures
are from the sampler with its own list entry register, which it no longer
needs now that top-k registers its list output.
