Score pipeline
==============

The score pipeline (``lw_score_pipeline``, one per camera) takes the replayed
pixel stream and hands top-k the candidates of the frame in raster order. The
arithmetic is exactly the one in the specification's sections Score pipeline
and Candidates. This section says how the RTL schedules it, which is what a
testbench needs to predict cycles.

Every register stage advances only on a step, a cycle with ``clk_en``,
``pixel_valid`` and ``pixel_ready`` all high. Nothing moves in any other cycle,
so bubbles on ``pixel_valid`` and a stalled ``cand_ready`` stretch time but
never change a result. The data of one pixel passes 15 register stages and
three line buffers (pixels, gradient products and score keys), and a candidate
leaves through a two-entry queue.

Ports
-----

All ports are on ``clk``. Inputs are sampled, and pulses last, for one cycle
with ``clk_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``frame_start``
     - in
     - 1
     - Pulse. Latches ``width``, ``height`` and ``min_score`` and starts a frame.
   * - ``width``, ``height``
     - in
     - 11, 10
     - Frame size in pixels. Only legal sizes are supported.
   * - ``min_score``
     - in
     - 27
     - Score threshold. The unit uses max(1, ``min_score``).
   * - ``pixel_valid``, ``pixel``, ``pixel_ready``
     - in, in, out
     - 1, 8, 1
     - Pixel stream in raster order. ``pixel_ready`` depends on registers only.
   * - ``cand_valid``, ``cand_x``, ``cand_y``, ``cand_key``, ``cand_ready``
     - out, out, out, out, in
     - 1, 11, 10, 16, 1
     - Candidate stream, driven from the head of the queue.
   * - ``frame_done``
     - out
     - 1
     - Pulse after the last candidate of the frame.
   * - ``busy``
     - out
     - 1
     - A frame is open, a candidate or ``frame_done`` is waiting, or ``frame_done`` is high.

Pipeline
--------

The table gives each stage's content and how far its data is behind the pixel
taken in the same step, counted in raster positions. A stage that is d
positions behind holds the data of raster index n − d after the step that
takes pixel n.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage content
     - Behind the input
   * - pixel, pixel line buffer read
     - 0
   * - 3 × 3 pixel window (gradient center)
     - W + 2
   * - scaled gradients, zero on the border
     - W + 3
   * - products, product line buffer read
     - W + 4
   * - vertical sums of three product rows
     - W + 5
   * - window sums (window center)
     - 2W + 7
   * - Sxx·Syy, Sxy², trace
     - 2W + 8
   * - det, trace²
     - 2W + 9
   * - score
     - 2W + 10
   * - threshold flag, bit length of the score
     - 2W + 11
   * - key, key line buffer read
     - 2W + 12
   * - 3 × 3 key window (suppression center)
     - 3W + 14
   * - eight neighbour compares
     - 3W + 15

The row offsets come from the line buffers. The column offsets wrap through the
end of the row, which is harmless because the window sums of column 0 and
column W−1 see the zero gradients of the border columns in the wrapped
position. Each stage that needs a position (the input, the gradient center, the
key stage and the suppression center) has its own raster counter, which
``frame_start`` sets to raster index −(d + 1) of the new frame.

So a candidate at (x, y) enters the queue in the step that takes pixel
(x + 16, y + 3), and ``cand_valid`` rises in the next cycle if the queue was
empty. Because x ≤ W−17, that pixel is always in the same row.

The six multipliers are written on 18-bit signed operands and each maps to one
MULT18X18D. Three form ax², ay² and ax·ay from 9-bit gradients. The others form
Sxx·Syy, Sxy² and trace², whose operands have 15, 15 and 16 significant bits.

Line buffers
------------

Each buffer is one ``lw_ram_1r1w`` of 1,280 words addressed by the column. In
every step it is read at the column of the stage that enters it and written at
the previous column, so a read never meets a write of the same word. A word
holds the two rows above the row that the stage is on, and the write shifts the
newer one down.

.. list-table::
   :header-rows: 1
   :widths: 14 10 50 26

   * - Buffer
     - Bits
     - Word at column x, for a stage on row y
     - ECP5 mapping
   * - pixels
     - 16
     - p(x, y−1) in 15:8, p(x, y−2) in 7:0
     - 2 EBR (2048 × 9)
   * - products
     - 62
     - row y−1 in 61:31, row y−2 in 30:0, each as xx (10 bits), yy (10 bits), xy (11 bits, signed) from the top
     - 6 EBR (512 × 36, 2 wide, 3 deep)
   * - keys
     - 33
     - key of row y−1 in 32:17, its threshold flag in 16, key of row y−2 in 15:0
     - 3 EBR (512 × 36, 3 deep)

The threshold flag (score ≥ max(1, ``min_score``)) is stored because
suppression decides row y−1 only when row y arrives. The specification counts
14 EBRs in the 2048 × 9 shape. Synthesis picks the 512 × 36 shape for the two
wide buffers and needs 11.

Throughput and stalls
---------------------

``pixel_ready`` is high when a frame is open, the queue holds at most one
candidate, and the pixel is not the first of a frame whose predecessor still
owes its ``frame_done``. At most one candidate enters the queue per step and
one leaves per cycle, so with ``cand_ready`` held high ``pixel_ready`` never
drops inside a frame. When ``cand_ready`` is low, the second queued candidate
drops ``pixel_ready`` and the pipeline freezes with every stage intact.
Candidate outputs hold while ``cand_valid`` is high and ``cand_ready`` is low.

A frame takes W·H steps. ``pixel_ready`` rises in the cycle after
``frame_start``, so frames sent back to back without bubbles take W·H + 1
cycles each. A 1280 × 800 frame therefore takes 1,024,001 cycles.

Frame boundaries
----------------

The last position of the candidate region, (W−17, H−17), is decided by the
step that takes pixel (W−1, H−14). ``frame_done`` is high in the second
enabled cycle after the later of that step and the last candidate transfer.
The remaining 13 rows are taken at full rate and produce no candidates. After
pixel (W−1, H−1), ``pixel_ready`` stays low until the next ``frame_start``,
which may come in the very next cycle.

Nothing is flushed between frames. Data of the old frame that is still in the
pipeline falls on negative rows of the new frame, and a candidate needs only
rows that the new frame has written. The first pixel of a frame is held while
the previous ``frame_done`` is outstanding, so no candidate of the new frame
can overtake it.

A ``frame_start`` while a frame is open abandons that frame. A pixel taken in
the same cycle belongs to the abandoned frame. Candidates already queued are
still delivered, and ``frame_done`` is given for the abandoned frame only if
pixel (W−1, H−14) had been taken. Reset empties the queue, clears a pending
``frame_done`` and closes the frame. The line buffers and datapath registers
have no reset and need none, for the same reason that no flush is needed.

Scores and keys equal the model's for the candidate region and its one-pixel
ring. Row 0 sums stale products left in the buffer and row H−1 is never
formed, and neither reaches a candidate.

Implementation figures
----------------------

Out-of-context runs of ``make ooc-score`` (yosys ``synth_ecp5 -nowidelut``,
nextpnr-ecp5 with the 67 MHz target) give the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Resource
     - Used
     - Estimate
   * - LUT4
     - 1,859
     - 4,500
   * - FF
     - 1,188
     -
   * - EBR
     - 11
     - 16
   * - MULT18X18D
     - 6
     - 8
   * - Fmax (seeds 1, 2, 3)
     - 106.6, 107.0, 112.3 MHz
     - 67 MHz

The worst paths run from the product buffer, through the LUT multiplexer that
joins its three 512-word blocks, into the vertical-sum adders (9.4 ns).
