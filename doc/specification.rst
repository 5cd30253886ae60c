Lapwing subsystem specification
===============================

Lapwing takes frame pairs from two global-shutter cameras, finds up to K
keypoints per camera (K = 512, or 560 as a build option), computes a 64-element
signed 8-bit descriptor for each and matches three pairings of descriptor sets.
This document defines every result bit by bit. The bit-exact model implements
it, and the testbenches check the RTL and the model against it. Where a rule
is subtle we give a worked example, and the model's unit tests use the same
numbers.

In the formulas, ``>>>`` is an arithmetic shift right (it rounds toward minus
infinity), ``>>`` shifts a value that is never negative, and ``floor`` and
``isqrt`` are exact integer operations. Pixels are the upper 8 bits of the
10-bit sensor samples.


Frame size
----------

The frame size is held in two registers, width/64 and height/32. A value
written outside 2 to 20 (width) or 2 to 25 (height) is clamped to the nearest
limit, so the legal sizes are W = 128, 192, ..., 1280 and H = 64, 96, ..., 800.
The reset value is 1280 × 800. Pixel p(x, y) has 0 ≤ x < W and 0 ≤ y < H, and
frames are streamed in raster order.

The size is taken into the memory domain between frames and stored with every
frame slot. Each slot is replayed at its own size, and the record header
reports it.


Score pipeline
--------------

Gradients
~~~~~~~~~

The gradient filter is a 3 × 3 Sobel operator. It is evaluated only for
1 ≤ x ≤ W−2 and 1 ≤ y ≤ H−2. Both gradients are zero on the border rows and
columns, so no pixel outside the frame is ever read::

    gx = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
    gy = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)
    ax = gx >>> 2
    ay = gy >>> 2

Products, window sums and score
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    pxx = (ax * ax) >> 6
    pyy = (ay * ay) >> 6
    pxy = (ax * ay) >>> 6

    Sxx, Syy, Sxy = sums of pxx, pyy, pxy over the 3 x 3 neighbourhood
                    (a product outside the frame counts as 0)

    det   = Sxx * Syy - Sxy * Sxy
    trace = Sxx + Syy
    score = det - ((trace * trace) >> 4)

This is the Harris response with k = 1/16. The scaling is chosen so that the
window sums stay below 16 bits. The ranges below follow by interval arithmetic
and set the word widths of the RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - gx, gy
     - −1,020 to 1,020
     - 11-bit signed
   * - ax, ay
     - −255 to 255
     - 9-bit signed
   * - pxx, pyy
     - 0 to 1,016
     - 10-bit unsigned
   * - pxy
     - −1,017 to 1,016
     - 11-bit signed
   * - Sxx, Syy
     - 0 to 9,144
     - 14-bit unsigned
   * - Sxy
     - −9,153 to 9,144
     - 15-bit signed
   * - trace
     - 0 to 18,288
     - 15-bit unsigned
   * - det
     - −83,777,409 to 83,612,736
     - 28-bit signed
   * - score
     - −104,680,593 to 83,612,736
     - 28-bit signed
   * - key
     - 0 to 34,815
     - 16-bit unsigned

The interval bound on the score is loose, because det and the trace term
cannot reach their extremes together. The largest score that any sums in range
can give is 62,709,552 (Sxy = 0 and Sxx = Syy = 9,144), so the key never
exceeds 32,499 in practice. The RTL keeps the interval widths all the same.

Multipliers and line buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every multiplication has operands of at most 18 bits, so each maps to exactly
one MULT18X18D. Without the shifts, the window sums would be 24 to 25 bits and
each Harris product would need several multipliers.

.. list-table::
   :header-rows: 1

   * - Product
     - Operands
     - MULT18X18D
   * - ax·ax, ay·ay, ax·ay
     - 9 × 9 signed
     - 3
   * - Sxx·Syy, Sxy·Sxy
     - 15 × 15 signed
     - 2
   * - trace·trace
     - 16 × 16 signed (value never negative)
     - 1
   * - Total per camera
     -
     - 6 (estimate 8)

The pipeline needs two stored lines at three points. The gradients at row y
need pixel rows y−1 to y+1, the window sums need product rows y−1 to y+1, and
suppression needs key rows y−1 to y+1. A 1,280-entry line fits the 2048 × 9
shape of one EBR per 9 bits of width.

.. list-table::
   :header-rows: 1

   * - Line buffer
     - Lines
     - Bits per entry
     - EBRs
   * - Pixels
     - 2
     - 8
     - 2
   * - Products (10 + 10 + 11)
     - 2
     - 31
     - 8
   * - Keys
     - 2
     - 16
     - 4
   * - Total per camera
     -
     -
     - 14 (estimate 16)

Score key
~~~~~~~~~

Top-k and suppression compare a 16-bit key instead of the 28-bit score. The
key is a float with a 12-bit mantissa, exact below 4,096 and monotone
non-decreasing in the score::

    key = 0                                          if score <= 0
    key = score                                      if 1 <= score < 4096
    key = ((L - 11) << 11) | ((score >> (L - 12)) & 2047)   otherwise

where L is the bit length of the score (13 to 27). For example, scores 4,096,
8,191 and 8,192 give keys 4,096, 6,143 and 6,144.

We chose 16 bits because the insertion array of top-k dominates its cost. Each
of the 32 entries has a magnitude comparator of about one LUT per key bit and
a load multiplexer of about one LUT per stored bit (key plus 11-bit x and
10-bit y, the hold case riding on the clock enable). With the 16-bit key that
is 32 × (16 + 37) ≈ 1,700 LUTs per camera before control. The raw 28-bit score
would cost 32 × (28 + 49) ≈ 2,460 LUTs, and a full-precision 48-bit score
about 3,740, both over the 2,500-LUT estimate for the unit. Two scores that
differ by less than one part in 2,048 may share a key, and the raster-order
tie rule then decides between them.

Score example
~~~~~~~~~~~~~

Take a 128 × 64 frame that is 0 everywhere except the bottom-right quadrant
(x ≥ 64, y ≥ 32), which is 22. The sums at (64, 32) use the products at
x = 63 to 65 and y = 31 to 33, and those use the pixels at x = 62 to 66 and
y = 30 to 34.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y
     - gx (x = 63, 64, 65)
     - gy
     - ax
     - ay
     - pxx
     - pyy
     - pxy
   * - 31
     - 22, 22, 0
     - 22, 66, 88
     - 5, 5, 0
     - 5, 16, 22
     - 0, 0, 0
     - 0, 4, 7
     - 0, 1, 0
   * - 32
     - 66, 66, 0
     - 22, 66, 88
     - 16, 16, 0
     - 5, 16, 22
     - 4, 4, 0
     - 0, 4, 7
     - 1, 4, 0
   * - 33
     - 88, 88, 0
     - 0, 0, 0
     - 22, 22, 0
     - 0, 0, 0
     - 7, 7, 0
     - 0, 0, 0
     - 0, 0, 0

So Sxx = 22, Syy = 22 and Sxy = 6. Then det = 484 − 36 = 448, trace = 44,
(44 · 44) >> 4 = 121 and the score is 327, which is also the key. The keys of
the eight neighbours are 12, 84, 19, 84, 233, 19, 233 and 227 in raster order,
so (64, 32) is a candidate at the default minimum score of 256.

With the quadrant at 200 instead, the same pixel has Sxx = Syy = 2,030,
Sxy = 624, det = 3,731,524, (4,060 · 4,060) >> 4 = 1,030,225 and a score of
2,701,299. Its bit length is 22, so the key is
``(11 << 11) | ((2701299 >> 10) & 2047)`` = 22,528 + 589 = 23,117.

Weakest contrast detected
~~~~~~~~~~~~~~~~~~~~~~~~~

The products vanish when ``|a| < 8``, that is when ``|g| < 32``. An ideal straight
edge of contrast c has ``|gx| <= 4c``, so a corner below c = 8 has no response at
all. The table gives the smallest contrast at which an ideal corner (one bright
quadrant of level c on a dark background, corner at (64, 32) of a 128 × 64
frame) gives a candidate. Every larger contrast up to 255 is detected as
well, and no other candidate appears in the frame. The top-left case differs
because the gradients there are negative and ``>>>`` rounds them away from
zero.

.. list-table::
   :header-rows: 1

   * - Bright quadrant
     - min_score 256
     - min_score 1
   * - Top left (x < 64, y < 32)
     - 21 (score 264 at (63, 31))
     - 8 (score 3 at (62, 30))
   * - Top right
     - 22 (score 263 at (64, 31))
     - 8 (score 2 at (65, 30))
   * - Bottom left
     - 22 (score 263 at (63, 32))
     - 8 (score 2 at (62, 33))
   * - Bottom right
     - 22 (score 327 at (64, 32))
     - 8 (score 3 at (64, 32))

A contrast of 22 is about 9% of full scale. The minimum score trades noise
rejection against contrast, and setting it to 1 brings the limit down to the
8 that the scaling allows.


Candidates
----------

A keypoint must be at least the patch radius (16) from every frame edge, so
the candidate region is 16 ≤ x ≤ W−17 and 16 ≤ y ≤ H−17. Scores and keys are
needed only there and in its one-pixel ring, so the border rule of the
gradients never reaches a candidate. The last pixel row that affects a
candidate is row H−14, and the pipeline needs no flush after it.

A pixel p of the candidate region is a candidate if its score is at least
max(1, min_score) and, for each of its eight neighbours n, either
key(n) < key(p), or key(n) = key(p) and n comes after p in raster order.
Among equal keys the first in raster order wins. For example, if (40, 20) and
(41, 20) both have key 500 and every other neighbour is lower, (40, 20) is a
candidate and (41, 20) is not. If (41, 19) also had key 500, it would win over
both, because it comes first. The minimum score is a 27-bit register with a
reset value of 256.

Candidates leave the pipeline in raster order as (x, y, key), with 11, 10 and
16 bits.


Tiled top-k
-----------

The frame is divided into 8 × 4 tiles of tw = W/8 by th = H/4 pixels, and
pixel (x, y) is in tile (x / tw, y / th), numbered 8·(y / th) + x / tw. Every
legal size divides exactly.

.. list-table::
   :header-rows: 1

   * - Width register
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - W
     - 128
     - 192
     - 256
     - 320
     - 384
     - 448
     - 512
     - 576
     - 640
     - 704
     - 768
     - 832
     - 896
     - 960
     - 1024
     - 1088
     - 1152
     - 1216
     - 1280
   * - tw
     - 16
     - 24
     - 32
     - 40
     - 48
     - 56
     - 64
     - 72
     - 80
     - 88
     - 96
     - 104
     - 112
     - 120
     - 128
     - 136
     - 144
     - 152
     - 160

.. list-table::
   :header-rows: 1

   * - Height register
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
   * - H
     - 64
     - 96
     - 128
     - 160
     - 192
     - 224
     - 256
     - 288
     - 320
     - 352
     - 384
     - 416
     - 448
     - 480
     - 512
     - 544
     - 576
     - 608
     - 640
     - 672
     - 704
     - 736
     - 768
     - 800
   * - th
     - 16
     - 24
     - 32
     - 40
     - 48
     - 56
     - 64
     - 72
     - 80
     - 88
     - 96
     - 104
     - 112
     - 120
     - 128
     - 136
     - 144
     - 152
     - 160
     - 168
     - 176
     - 184
     - 192
     - 200

At width register 2 the outer tile columns (x < 16 and x ≥ 112) hold no
candidate, and at height register 2 the same is true of the outer tile rows.
For every other size, all 32 tiles can hold candidates. Note that at the
smallest width a tile is only 16 pixels wide, so the parked lists of a tile
row must be swapped within 16 pixel cycles or the pipeline must be stalled
through its pixel-ready signal.

Each tile keeps a list of its best 32 candidates, ordered by key descending
and then by raster position ascending. A new candidate is inserted after every
entry whose key is greater than or equal to its own. When the list already
holds 32 entries, the entry that would be 33rd is dropped, which may be the
new candidate itself. Because candidates arrive in raster order, this gives
the stated order.

After the frame, the global list is the best K of all tile-list entries, in
the same order (key descending, then y·W + x ascending). Keypoint index j is
the position in that list, and the list length is n = min(K, number of
entries). A candidate that fell out of its tile list never reaches the global
list, even if its key beats entries of other tiles. K is at most 1,023.

For example, in a 256 × 64 frame (tw = 32, th = 16) let tile 9 hold keys 900
at (40, 17), 700 at (38, 18) and 700 at (50, 19). A candidate of key 700 at
(35, 21) is inserted as the fourth entry, after both entries of key 700. If
(20, 21) in tile 8 also has key 700, the global order of the key-700 entries
is (38, 18), (50, 19), (20, 21), (35, 21).


Descriptor
----------

Definition
~~~~~~~~~~

The patch of a keypoint (x, y) is rows y−16 to y+15 and columns x−16 to x+15
of the stored frame, with patch pixel P(i, j) = p(x−16+j, y−16+i) for i and j
in 0 to 31. Cell c = 8r + q (r, q in 0 to 7) is the 4 × 4 block of rows 4r to
4r+3 and columns 4q to 4q+3::

    S_c  = sum of P over cell c                   0 .. 4080
    T    = sum of S_c over all 64 cells           0 .. 261120
    v_c  = 64 * S_c - T                           19-bit signed
    u_c  = v_c >>> 4                              -16320 .. 16320
    N2   = sum of u_c * u_c                       35-bit unsigned
    n    = isqrt(N2)                              17-bit
    r    = floor(127 * 2^20 / n)                  27-bit unsigned, when n > 0
    d_c  = clamp((u_c * r + 2^19) >>> 20, -127, 127)

Element c of the descriptor is d_c. The rounding adds one half and rounds
toward minus infinity, so −8.5 becomes −8. Because ``|u_c| <= n``, ``|u_c * r|`` never
exceeds 127 · 2^20 and the clamp never acts, but the RTL keeps it. The square
root and the reciprocal must be exact floors, however they are computed. The
product u_c · r is 15 × 27 bits, so it is formed from two partial products
(r split into its upper 13 and lower 14 bits) to keep each multiplier within
18 × 18.

A patch is flat when n = 0, which happens exactly when all 64 cell sums are
equal (a uniform patch is one case). A flat patch gives an all-zero descriptor
with the zero flag set. The flag is stored with the descriptor, and a
descriptor with the flag never takes part in matching. A patch that is not
flat always has some ``|d_c| >= 16``, so "all elements zero" and "zero flag set"
mean the same thing, and the model checks this.

The samplers read the patch through their patch ports as 32 lines of 32-bit
words, four pixels a word with pixel 4m in bits 7:0. Line l is image row
y−16+l and covers words floor((x−16)/4) to floor((x+15)/4), which is 8 words
when x−16 is a multiple of 4 and 9 otherwise. Lines come in order and words in
ascending x.

Descriptor example
~~~~~~~~~~~~~~~~~~

Take a 128 × 64 frame that is 200 in the top-left quadrant (x < 64, y < 32)
and 0 elsewhere. Its keypoint is (63, 31) with key 23,117, so the patch covers
x = 47 to 78 and y = 15 to 46. Patch pixels with i ≤ 16 and j ≤ 16 are 200,
and the cells fall into four classes. T = 57,800.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - S_c
     - v_c
     - u_c
     - d_c
   * - r ≤ 3 and q ≤ 3
     - 16
     - 3,200
     - 147,000
     - 9,187
     - 27
   * - r = 4 and q ≤ 3, or r ≤ 3 and q = 4
     - 8
     - 800
     - −6,600
     - −413
     - −1
   * - r = 4 and q = 4
     - 1
     - 200
     - −45,000
     - −2,813
     - −8
   * - All others
     - 39
     - 0
     - −57,800
     - −3,613
     - −11

Then N2 = 1,868,790,016, n = 43,229 and r = 3,080. For the first class,
9,187 · 3,080 + 2^19 = 28,820,248, and shifting by 20 gives 27 (27.49 before
the shift). For the last class, −3,613 · 3,080 + 2^19 = −10,603,752 gives −11.
The sum of squares of the descriptor is 16,455, close to 127² = 16,129.


Matching
--------

Similarity and distance
~~~~~~~~~~~~~~~~~~~~~~~

For two descriptors a and b, dot(a, b) is the sum over c of a_c · b_c, a
21-bit signed value. The squared distance of unit vectors is 2 − 2s, so with a
norm of 127 we use::

    D(a, b) = max(0, 2 * 127^2 - 2 * dot(a, b)) = max(0, 32258 - 2 * dot(a, b))

D is a 22-bit unsigned value (at most 2,096,770 for any 8-bit inputs). Its
missing-value code is MAX = 2^22 − 1 = 4,194,303, which is above every real
distance. D can be zero for two near-identical descriptors, because rounding
may give a norm slightly above 127.

Pairings
~~~~~~~~

A pair runs three pairings in this order.

.. list-table::
   :header-rows: 1

   * - Pairing
     - A side
     - B side
   * - LL
     - current left
     - previous left
   * - RR
     - current right
     - previous right
   * - LR
     - current left
     - current right

In a pairing only descriptors without the zero flag take part, on both sides.
For each valid a::

    D1(a) = min over valid b of D(a, b)
    b1(a) = lowest valid index b with D(a, b) = D1(a)
    D2(a) = min over valid b != b1(a) of D(a, b)

so D2 = D1 when the minimum is tied. For each valid b, a1(b) is the lowest
valid index a attaining the minimum of D(a, b) over valid a. Then a and b1(a)
match when all of these hold:

- b1(a) exists,
- a1(b1(a)) = a (mutual nearest neighbours),
- D1 · 256 < R · D2, where R (0 to 255) is the ratio² register in Q8 with a
  reset value of 164 (ratio 0.8).

Both sides of the ratio test fit 30 bits. Matches of a pairing are listed in
ascending a as (a, b, D1, D2).

The degenerate cases follow from these rules.

- With no valid b, b1(a) does not exist and nothing matches.
- With one valid b, D2 = MAX. Because 256 · 2,096,770 < 128 · MAX, the ratio
  test then passes for every R ≥ 128, and the match depends on mutuality
  alone.
- A tie D1 = D2 always fails the ratio test, including D1 = D2 = 0.
- R = 0 disables matching.
- With no keypoints on a side, the pairing still runs and is reported with
  zero matches. A pairing is skipped (and reported as skipped) only when a
  camera has no frame in the pair or no previous frame.

Matching example
~~~~~~~~~~~~~~~~

Let s be the descriptor whose elements 0 to 31 are 16 and 32 to 63 are −16,
and write s{i..j} for s with the signs of elements i to j inverted (two
ranges may be given). Two such
descriptors that differ in h signs have dot = 256 · (64 − 2h) and
D = max(0, 1,024h − 510).

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Value
   * - b0
     - s
   * - b1
     - s{0..23}
   * - b2
     - s{24..39}
   * - a0
     - s
   * - a1
     - s{0..13, 24..33}
   * - a2
     - s{24..36, 40..53}
   * - a3
     - all zero, zero flag set

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - D(a, b)
     - b0
     - b1
     - b2
     - b1(a)
     - D1
     - D2
     - Mutual
     - Ratio test
   * - a0
     - 0
     - 24,066
     - 15,874
     - 0
     - 0
     - 15,874
     - yes
     - passes
   * - a1
     - 24,066
     - 19,970
     - 19,970
     - 1
     - 19,970
     - 19,970
     - yes
     - fails
   * - a2
     - 27,138
     - 51,714
     - 16,898
     - 2
     - 16,898
     - 27,138
     - no
     - passes

D(a0, b0) is clamped from −510 to 0. The column minima give a1(b0) = a0,
a1(b1) = a1 and a1(b2) = a0 (15,874 against 16,898). a1 has a tie, so b1 is
its nearest neighbour by the lower index and the ratio test fails
(5,112,320 is not below 3,275,080). a2 passes the ratio test
(4,325,888 < 4,450,632) but b2 prefers a0. a3 takes no part. The only match
is (0, 0, 0, 15,874). If B held only b0, the matches would be
(0, 0, 0, 4,194,303), because b0 prefers a0.


Pairs and stages
----------------

Pair formation and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame timer in the core (period register, reset value 833,333 cycles,
60 Hz) drives the trigger outputs of both sensors in the same cycle and
numbers each trigger. The memory side receives every trigger index through a
handshake and tags the next frame start of each camera with the latest index
it has received. A pair is a left and a right frame with the same trigger
index and the same size, both younger than the age limit (Frame age, below).
Each frame start must follow the latest trigger by at most the pairing window
(a register). A pair outside the window is still
admitted, and its header flags it. While one camera is lost, the newest frame
of the other forms a single-camera pair on its own.

The scheduler keeps the last two complete frames of each camera. A complete
pair is one unconsumed frame of each camera with the same trigger index and
size, so a pair stays admissible after the earlier camera's next frame
completes, until a newer complete pair exists. For example, with the left
sensor starting 40 pixel clocks after each trigger and the right one 2 ms
after it, the left frame of trigger n+1 completes about 2 ms before the right
frame of trigger n+1, and an admission that falls due in those 2 ms takes the
pair of trigger n. Admitting a pair consumes its frames and every older frame
of its cameras, so pairs are admitted in trigger order.

The frame scheduler selects the newest complete pair when all of these hold:

- run is set and the memory domain is not in reset,
- no other pair is waiting for its lock or being replayed,
- fewer than two pairs hold slots,
- fewer than two replayed lists per camera wait for their sampler,
- a pair record and a slot-message entry are free,
- the score pipelines of the cameras in the pair are idle and top-k can
  start a frame,
- the start interval (register, reset value 1,250,000 cycles, 25.0 ms) has
  elapsed since the select of the previous admitted pair.

It then requests the lock of the pair's slots, and the pair is admitted when
the lock is granted. A refused lock counts as a dropped pair. The start
interval is counted from the cycle in which the scheduler selected the pair
whose lock was then granted, so the lock round trip does not add to it, and a
refused lock does not restart it. A complete pair
that stops being the newest complete pair without being admitted is dropped
and counted at that moment, and its frames are consumed. This happens when a
newer pair becomes complete, when one of its frames leaves the two-frame
table, when its frames age out (Frame age, below), and when a lost camera
rejoins with a frame that cannot complete the waiting single-camera pair.
Every ready pair is therefore either admitted or counted, exactly once. A
reset clears the frame table without counting.

The older frame of a camera lasts until the writer reuses its slot. When the
trigger delays of the two sensors differ by more than the trigger period minus
the frame readout time, and an admitted pair holds the third slot of the
earlier camera, the writer reuses the older frame before the later camera's
next frame completes. No pair can then be admitted for the rest of the delay
difference. Frame-slot handoff derives this case. Sequence numbers count admitted
pairs from 0 after a core reset. A pair takes its number at the grant, and an
aborted pair (below) gives its number back.

The three frame slots per camera, their locks and the events between the
memory side and the scheduler are specified in Frame-slot handoff. In short,
a slot is locked at admission and stays locked through replay and the patch
reads of the descriptor phase. The writer never chooses a locked slot. A pair
that has been admitted always finishes from SDRAM, whatever happens to its
cameras afterwards.

Frame age
~~~~~~~~~

The trigger index is 16 bits wide and wraps after 65,536 triggers, which is
18.2 minutes at 60 Hz and 1.31 s at the shortest trigger period of 1,000
cycles. A frame stays in the table until newer frames of its camera push it
out, and a camera that stops streaming with its pixel clock running stays
joined, so its last frame can sit in the table for any length of time. Equal
indices alone therefore do not make a pair. In every cycle the scheduler
subtracts the trigger index of each table entry, and of a frame event as it
is taken, from the frame timer's index, modulo 65,536. A frame whose
difference is 32,768 (2\ :sup:`15`) or more in one cycle is marked consumed
and is not selected in any later cycle. Because the check never pauses, a
frame is consumed when the index has moved 32,768 past its own, and the index
comes round to the frame's own value only 32,768 triggers after that. Two
unconsumed frames with the same index therefore always belong to the same
trigger. The memory side compares the index again when it decides a lock,
but a lock leaves a few cycles after its select, so that compare needs no age
of its own.

The limit is set by the width of the index, and the table needs far less.
A frame is tagged with the latest trigger before its start, so it is at most
about one trigger old when it starts and about R/T triggers old when it
completes, with readout time R and trigger period T. The later camera's
frame of the same trigger completes less than one trigger period after the
earlier one (Frame-slot handoff, How long the older frame lasts). While both
sensors deliver frames, the pair stays admissible until the pair of the next
trigger that both sensors take is complete, one frame interval F later, and
after that a newer pair is admitted in its place. The start interval and a
stalled pipeline do not add to this, because newer pairs keep replacing the
waiting one. The oldest frame that running sensors can bring to an admission
is therefore about (R + F) / T + 2 triggers old.

.. list-table::
   :header-rows: 1

   * - Trigger period T
     - Readout R
     - Frame interval F
     - Oldest admitted frame
     - Limit over need
   * - 833,333 cycles (60 Hz)
     - 16 ms
     - 16.7 ms
     - 4 triggers
     - 8,192
   * - 1,000 cycles (20 µs)
     - 16 ms
     - 16 ms
     - 1,602 triggers
     - 20

A frame event must also arrive younger than the limit to be recognised as
young. It arrives about R/T triggers after its trigger (800 at the shortest
period), and an event that is already 32,768 triggers old enters the table
consumed. Half the index range gives the same margin on both sides.

A frame ages out only when its camera stops delivering frames while the frame
timer runs. A complete pair can then wait for admission while ``run`` is 0,
while the start interval has not elapsed or while the host holds the
pipeline. It is aged out 32,768 triggers after its trigger (9.1 minutes at
60 Hz, 0.66 s at the shortest period). At that moment it stops being the
chosen pair and is counted once in ``DROPPED_PAIRS``, as any complete pair
that is passed over. An aged frame that belonged to no complete pair is
counted nowhere, as any frame that leaves the table unpaired. The aged frame
stays in the table as a consumed entry until newer frames of its camera push
it out, and ``STATUS`` does not change, since the camera stays joined while
its pixel clock is present. A ``START_INTERVAL`` longer than 32,768 trigger
periods can therefore lose the last pair of stopped sensors, never a pair of
running ones. While the timer is stopped (``FRAME_PERIOD`` 0) the index does
not move and no frame ages.

Frames across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset restarts the trigger index at 0, but the memory side goes on
capturing, so a frame that was in progress at the reset carries an index of
the old numbering. The age check removes such a frame only when its index is
ahead of the new one, so a left frame tagged 2 could pair with the right
camera's new frame of trigger 2. We therefore drop these frames on the memory
side, which sees the core reset through a synchronizer:

- A capture writer that is writing a frame when it sees the core reset
  discards that frame, whatever the state of its writes.
- The trigger-index handshake can hand over a word mixed of the old and the
  reset value as the reset starts. A writer therefore starts no frame from
  the core reset until it has taken an index sent after the reset, one
  handshake round trip after the core's first cycle. A frame whose first
  word comes earlier is discarded.

Both rules hold whatever the sensor's vertical blanking and however late a
frame's event reaches the core. While a writer sees the core in reset it
offers no frame event, and it turns the event that it holds into a discard,
as the memory crossing does with the one in its event register, so no
complete-frame event from before the reset reaches the core. These discard
events are counted in ``DISCARDED_LEFT`` or ``DISCARDED_RIGHT`` after the
reset, and only an event already in the crossing's FIFO is lost with its
flush.

The scheduler keeps a rule of its own as well. It takes a camera's complete
frames only once it has seen a frame start of that camera since the reset,
and the frame-start crossing ignores edges in its first four cycles after the
reset. A complete-frame event that arrives before that frame start is taken
and ignored, as for a lost camera, and is counted nowhere. Such a frame never
enters the table, so ``DROPPED_PAIRS`` does not see it either.

A core reset therefore costs each camera the frame in progress, any frame
that starts during the reset or in the first few cycles after it, and the
pair of the last trigger before the reset when both its frames were in
progress. As at any other time, a frame takes the index current when its
first word reaches the writer, so a frame that a sensor starts after the
reset on a trigger from before it is numbered as a frame of the new trigger
sequence.

Stage handoffs
~~~~~~~~~~~~~~

The stages of a pair are replay with scoring and tile lists, global top-k,
the descriptor phase, matching and the result record. Each stage hands its
output to the next and does not start a new pair until that handoff has been
taken, so a slow stage holds up admission instead of corrupting a result.
Top-k has two list buffers and works on the next frame while a finished list
is held. The sampler and the result formatter both read the held list, and it
is released only when both have finished with it: the sampler after its last
descriptor (``desc_done``), the formatter after the keypoint section of the
record. The formatter reads a list only after its sampler has finished, and
the scheduler hands a record to the formatter only after the samplers of
every present camera have finished. When no buffer is free at the end of a
frame, top-k holds its candidate input until one is released.

With descriptor output on, the formatter reads the descriptors of a record
from the store, camera by camera, and ends the readout of each present
camera's set with one done signal for that set. A set that was not read out
(an absent camera, or output off at admission) has no readout reason to
clear.

An admitted pair whose replay or patch data completes with the error flag
(see Resets) is aborted, and so is every younger pair in flight, because
their previous frames and sequence numbers follow from it. An aborted pair
still flows through its stages so that every unit ends normally. Its replay
is filled with zeros after the error word, its patches are answered with
zeros inside the core, its lists are released without a keypoint read, and
its descriptors are thrown away with the set. The sequence number, each
camera's set pointer and each camera's previous frame are rolled back to
what they were before the oldest aborted pair, its slots are released, and
no record is produced for it. The aborted-pair counter counts every aborted
pair.

Descriptor sets
~~~~~~~~~~~~~~~

The descriptor store holds four sets, L0, L1, R0 and R1 (set number
{camera, slot}, with camera 1 for right). Each camera has its own slot
pointer. The pointer flips only when that camera delivers a frame into a pair,
and the sampler of that camera writes the set it points to. The previous frame
of a camera is its last processed frame, whichever pair it came from, and the
record reports that frame's sequence number. A camera with no previous frame
(after a core reset) skips its temporal pairing. For such a camera, and for a
camera absent from the pair, the record's previous sequence number is
0xFFFF_FFFF and the model's text output prints ``-``.

A set is busy from the moment it is granted to its sampler until all of its
readers are done:

- the pairings of its own pair,
- the next temporal pairing of its camera, which reads it as previous,
- the result formatter's descriptor readout for its pair, when descriptor
  output was on at admission.

A sampler waits for a free set, and a set freed in one cycle can be granted
in the next at the earliest. No write ever lands in a busy set, and the
top-level testbench asserts this.

Because the pointers are per camera, a camera that misses pairs resumes
without waiting on a set that nothing will free. Take the right camera lost
for pair 11 after it wrote R0 in pair 10. The table shows the two cases of
rejoining at pair 12 (one pair missed) and at pair 13 (two pairs missed).
The pair in parentheses is the frame that a set holds.

.. list-table::
   :header-rows: 1

   * - Pair
     - Left writes
     - Right writes
     - LL (A against B)
     - RR (A against B)
     - LR
   * - 10
     - L0
     - R0
     - L0 against L1 (9)
     - R0 against R1 (9)
     - L0, R0
   * - 11, right lost
     - L1
     - nothing
     - L1 against L0 (10)
     - skipped
     - skipped
   * - 12, right rejoins
     - L0
     - R1
     - L0 against L1 (11)
     - R1 against R0 (10)
     - L0, R1
   * - 12, right still lost
     - L0
     - nothing
     - L0 against L1 (11)
     - skipped
     - skipped
   * - 13, right rejoins
     - L1
     - R1
     - L1 against L0 (12)
     - R1 against R0 (10)
     - L1, R1

In both cases the right camera's previous frame is pair 10, and the record
reports sequence number 10 for it. R0 stays busy until the next RR reads it,
whenever that comes, while R1 (pair 9) was freed by the RR of pair 10, so the
right sampler always finds its set free. A single pointer for both cameras,
flipping every pair, would send the right sampler of pair 12 to R0. R0 is busy
until the RR that reads it as previous, and that is the RR of pair 12 itself,
so the sampler would wait forever and the core would hang.

The result formatter as a reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The formatter emits records in sequence order and reads the descriptors of a
record from the store. The set stays busy until that readout has ended, not
just until the pairings have ended. If the host stops reading until the result
ring is full, the formatter stalls in the middle of, say, the descriptors of
pair 20 (L0 and R0). Pair 21 is described into L1 and R1 and matched, and its
record waits behind pair 20. Pair 22 is replayed, but top-k holds its lists
behind those of pair 21 (whose keypoints the formatter has not read), so its
samplers wait for their lists. Top-k cannot start another frame, and
admission stops while complete pairs are dropped and counted. The slots of
pair 22 stay locked until its descriptor phase ends. When the host reads the
ring again, the readout of pair 20 ends, pair 22 proceeds, and records 20, 21
and 22 each equal the model's output for their frames.

The list rule alone therefore keeps the samplers of pair 22 off L0 and R0
until record 20 has ended, because top-k presents a camera's next list only
after the formatter has read the keypoints of the list before it. The readout
term of the busy condition is a second guard. It holds the sets should a list
ever be released before the formatter has read it, and the scheduler unit
testbench releases lists in that way to show it.


Rates and schedule
------------------

Replay runs at one pixel per clock per camera, so a full frame takes
1,024,000 cycles (20.48 ms) while the sensors deliver a pair every 16.67 ms.
The core cannot take every pair. The start interval of 1,250,000 cycles
(25.0 ms) is 1.5 frame periods. At least one new pair completes in every
25 ms, so the scheduler admits a pair every 25.0 ms, which is two pairs of
every three. That gives 40 pairs per second with 4.5 ms (18%) of slack for
replay stalls, and 20 pairs per second are dropped and counted.

Admission interval
~~~~~~~~~~~~~~~~~~

While the start interval is what holds admission, the selects of admitted
pairs are exactly one start interval apart. Each pair is admitted one lock
round trip after its select, so two admissions in a row are spaced by the
start interval plus the difference of their two round trips. A run of n
such intervals adds up to n start intervals plus the difference between the
round trips of its last and its first pair, so the average is
exactly the start interval, 40.000 pairs per second at the reset value.

The lock round trip is counted in ``clk_core`` cycles from the select to the
cycle in which the scheduler takes the grant. With nothing else on the two
message paths it runs through the steps below. Times count from the core
edge that writes the lock into the slot request FIFO.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
     - Done after the FIFO write
   * - Select, issue, request port, FIFO write
     - ``clk_core``
     - 4
     - 0
   * - First memory edge after the write pointer changes
     - ``clk_mem``
     - up to 1
     - up to 7.5 ns
   * - Second synchronizer flop, non-empty flag, RAM read, output register
     - ``clk_mem``
     - 4 more
     - up to 37.5 ns
   * - Slot table: request seen with its tags compared, request taken, grant
       registered
     - ``clk_mem``
     - 3
     - up to 60 ns
   * - Grant written into the frame-event channel
     - ``clk_mem``
     - 1
     - up to 67.5 ns
   * - First core edge after the channel's write pointer changes
     - ``clk_core``
     - 1
     - 80 ns
   * - Second synchronizer flop, non-empty flag, RAM read, output register,
       channel queue
     - ``clk_core``
     - 5
     - 180 ns, the grant is taken in the cycle that starts here

The grant is written into the channel 60 to 67.5 ns after the FIFO write,
whatever the phase of the two clocks, so the core takes the channel's
pointer at the edge 80 ns after the write and the grant 9 cycles after the
write.
The round trip is then 13 cycles. This is what simulation shows, since there
pointers arrive at once and no synchronizer goes metastable.

In the device the crossing can add up to three cycles. The request pointer
may take up to 20 ns to reach its synchronizer and the channel's pointer up
to 7.5 ns (the bounds of the crossing table in Clock and reset plan), and
each synchronizer can resolve one edge late. The grant then reaches the
channel less than 95 ns after the FIFO write, and the core takes its pointer
at most 140 ns after the write instead of 80 ns.

Traffic of the other pair in flight and of the cameras adds the rest. The
lock waits one core cycle behind a read or release of the other slot-message
entry that goes to the request port in the same cycle, since releases and
reads go first, and only one such message can be pending. Behind a read, the
slot table holds the lock until the read end has left its output register,
which costs up to three memory cycles. On the way back, the grant can follow
up to three words in the channel (that read end and one frame event per
camera), and the core takes one word per cycle. The lock then reaches the
FIFO one cycle late, the core takes the channel's pointer at most 160 ns
after that write, and the grant comes at most three cycles behind the other
words, 21 cycles after the select.

=============================== ================
Message paths                   Round trip
=============================== ================
idle, in simulation             13
idle, in the device             13 to 16
with traffic, in the device     13 to 21
=============================== ================

An admission interval therefore lies within the start interval plus or minus
8 cycles (160 ns) whenever the start interval is what holds admission. It is
longer only when another admission condition holds the select. Before the
previous pair's record has ended, the record, list and set conditions wait on
the formatter, so a host that stops reading the ring holds admission for as
long as it stops. Once that record has ended, only the score pipelines can
still hold the select, and top-k cannot, because the formatter starts a record
only after top-k has written the pair's lists and returned to idle. A pipeline
raises ``frame_done`` when 13 rows of the frame are still to come and stays
busy until they have streamed in, so the select follows the end of the record
by at most 13·W cycles (2,496 at W = 192), plus any replay stall in those
rows. An error
word that aborts a pair lowers ``slot_rsp_ready`` for a cycle and can delay
a grant beyond these figures. The run record "Admission interval" gives the
round trips and intervals measured in the top-level cases.

Stage schedule
~~~~~~~~~~~~~~

The table gives the schedule from admission at 1280 × 800 with the typical
host load of the SDRAM budget below. With the host port at its cap, the
descriptor phase grows to 16.9 ms (K = 512) and 19.4 ms (K = 560).

.. list-table::
   :header-rows: 1

   * - Stage
     - K = 512 (ms)
     - K = 560 (ms)
   * - Replay, score, suppression, tile lists
     - 0 to 20.5
     - 0 to 20.5
   * - Global top-k (allotted)
     - 20.5 to 21.0
     - 20.5 to 21.0
   * - Descriptor phase (1,024 or 1,120 patches)
     - 21.0 to 35.6
     - 21.0 to 37.8
   * - LL (K · ⌈K/64⌉ · 64 cycles)
     - 35.6 to 40.9
     - 37.8 to 44.2
   * - RR
     - 40.9 to 46.1
     - 44.2 to 50.7
   * - LR
     - 46.1 to 51.3
     - 50.7 to 57.1
   * - Next pair's descriptor phase wants the sets of this pair's previous
       frames
     - 46.0
     - 46.0

Matching takes 786,432 cycles (15.7 ms) at K = 512 and 967,680 cycles
(19.4 ms) at K = 560, both within the 25 ms of a pair. The tight loop is the
reuse of a set. The descriptor phase of pair N+1 writes the sets that were
previous for pair N, so it needs RR of pair N to have ended. With the costs of
the bus-cycle budget, RR ends 0.1 ms after that point at K = 512 and 4.7 ms
after it at K = 560 (2.4 and 7.3 ms with the host port at its cap). The
schedule therefore does not fit at K = 560, and at K = 512 it fits only below
the typical host load.

The busy flags, not this margin, keep the results exact. A late RR delays the
next descriptor phase, which then runs during a replay at the lower patch
share, and admission waits while two pairs hold slots. We worked the schedule
pair by pair under these rules. At K = 512 with typical host load admissions
still settle every 25.0 ms, with each descriptor phase ending 49.5 ms after
its admission. With the host at its cap they settle every 25.33 ms
(39.5 pairs/s). At K = 560 they settle every 26.17 ms (38.2 pairs/s), and
every 26.77 ms (37.4 pairs/s) with the host at its cap, below the 40 pairs/s
of the requirements.

These figures take every capture and replay visit as a lone one. When the two
cameras' visits run back to back they average about 19 and 18.5 cycles, and
then K = 512 keeps 3.8 ms of margin while K = 560 holds 40 pairs/s with
typical host load and 39.6 pairs/s with the host at its cap. The full-length
run at K = 560 admitted every pair 25.0 ms after the one before, with
descriptor phases of at most 10.7 ms, so in practice the schedule follows
the second case.


SDRAM
-----

Address map
~~~~~~~~~~~

The assumed part is a 256 Mbit SDR SDRAM organized as 8M × 32, with 4 banks of
4,096 rows of 512 columns, CL3 at 133.33 MHz. A row holds 2 KB. A linear byte
address A (25 bits) is the concatenation {row[11:0], bank[1:0], column[8:0],
byte[1:0]}, so consecutive 2 KB blocks fall in consecutive banks.

Frames are stored as tiles of 64 pixels by 32 lines, one tile per row. Pixel
(x, y) of camera c (0 left, 1 right) in slot s (0 to 2) is at::

    tx = x >> 6          ty = y >> 5
    bank   = ((tx + c) & 1) + 2 * (ty & 1)
    row    = 256 * (3c + s) + 16 * (ty >> 1) + (tx >> 1)
    column = 16 * (y & 31) + ((x & 63) >> 2)
    byte   = x & 3

A full frame is 20 × 25 tiles (1,000 KB). The row field of a slot never
exceeds 256·(3c + s) + 201. A patch touches at most four tiles, whose banks
differ in both bits, so it opens at most one row per bank. A line write
alternates between two banks, and the left and right streams, which run in
step, are always in different banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (every bank)
     - Byte addresses
     - Size
   * - Frame slots, slot index 3c + s
     - 0 to 1,535
     - 0x000_0000 to 0x0BF_FFFF
     - 12 MB (6 MB used)
   * - Result ring (reset values of base and size)
     - 1,536 to 2,559
     - 0x0C0_0000 to 0x13F_FFFF
     - 8 MB
   * - Host scratch
     - 2,560 to 4,095
     - 0x140_0000 to 0x1FF_FFFF
     - 12 MB

The host may read any address, which lets it fetch stored frames. A host write
below byte address 0x0C0_0000 (word address 0x30_0000) is refused. The host
bridge answers it with ``BAD_ADDRESS``, and the arbiter also refuses it on its
own, completing it with the error flag without an SDRAM command. The ring base
and size registers must place the ring at or above 0x0C0_0000.

Bus-cycle budget
~~~~~~~~~~~~~~~~

The budget is counted in command-bus cycles at 133.33 MHz. Byte rates
understate the load because row misses, CAS latency and turnarounds take
cycles that carry no data. The timing figures below are assumed for the part
and must be checked against its data sheet.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Cycles (assumed)
   * - CL
     - 3
   * - tRCD, tRP
     - 3, 3
   * - tRAS, tRC
     - 6, 9
   * - tWR, tRRD
     - 2, 2
   * - tRFC
     - 10
   * - Refresh interval (4,096 per 64 ms)
     - at most 2,083

The controller runs with burst length 1, so every word costs one column
command. The last column command of each command carries auto-precharge,
unless the next command in the controller's queue continues the same row, in
which case the row stays open and the next command needs no activate. Only
the lines of one patch visit continue a row in this way. The controller looks
one command ahead and issues the next activate while the current one is still
transferring. When the next command is in another bank, its tRCD and the
precharge of the previous row are hidden and the visit costs one activate
cycle on top of its words. A WRITE follows a READ by at least CL + 2 = 5
command cycles, four of them idle, so the SDRAM has let go of DQ before the
FPGA drives it (the clock and reset plan checks this at the pins).

Refresh is timed from the last REFRESH. At 1,856 cycles it is due, and the
host and patch ports are no longer granted. At 1,920 cycles it is urgent, and
no port is granted until it has gone out. The REFRESH waits for an empty
command queue and for every bank to be idle, which takes at most about 110
cycles after the urgent point (a 64-word host visit, two capture visits and
the bank timing), so refreshes stay less than 2,083 cycles apart. All rows
are closed by auto-precharge, so no PRECHARGE ALL is needed.

We count these costs:

- A capture visit is one 16-word tile line, and the writer sends each one on
  its own as soon as 16 words wait. Behind a replay read it costs its words,
  an activate and the four idle cycles of the read-to-write turnaround,
  21 cycles. From an empty queue it costs 20, the activate latency taking the
  place of the turnaround, and only right behind the other camera's visit 17.
  We budget 21 cycles.
- A replay visit is one tile line of 16 reads. Behind another visit it costs
  17 cycles, and from an empty queue 20, because its activate latency is then
  not hidden. Reads need no turnaround after writes on the command bus. We
  budget 20 cycles.
- A patch is 32 lines of at most 9 words in at most four visits. We budget
  288 reads, 4 activates, one bank conflict (8 cycles) and up to 3 cycles of
  activate latency on each visit too short to hide it, 312 cycles. A line of
  one or two words costs up to 3 cycles more, because the engine offers a
  line only every third cycle and the row does not always stay open until the
  next one comes. One patch in eight has a column of one-word lines and one in
  eight a column of two-word lines, so a patch costs 336 cycles on average
  and 408 at most.
- A host or result visit is 64 words, an activate and a turnaround, 69 cycles.
  A record with descriptors is at most about 99 KB at K = 560 (its format is
  in Lapwing interface). It is written once and read once, so we budget
  8 MB/s for both directions.
- A refresh blocks the bus for at most 16 cycles (the last precharge, tRP,
  refresh, tRFC), at most once every 1,856 cycles.

The sensor timing is assumed as 1,480 pixel clocks per line and 836 lines per
frame at 74.25 MHz (60.01 Hz), which puts 128.4 MB/s of capture into every
1 ms window of active lines against an average of 122.9 MB/s.

.. list-table::
   :header-rows: 1

   * - Port
     - Load
     - Average, K = 512
     - Average, K = 560
     - Worst 1 ms window
   * - Capture, left and right
     - 1.92 M visits/s (2.01 M in active lines)
     - 40.32 M (30.2%)
     - 40.32 M (30.2%)
     - 31.6%
   * - Replay, left and right
     - 1.28 M visits/s (1.56 M while replaying)
     - 25.60 M (19.2%)
     - 25.60 M (19.2%)
     - 23.4%
   * - Host and result
     - 8 MB/s
     - 2.16 M (1.6%)
     - 2.16 M (1.6%)
     - 1.6%, cap 3.1%
   * - Patch
     - 40,960 or 44,800 patches/s
     - 13.76 M (10.3%)
     - 15.05 M (11.3%)
     - what the credit leaves, 11.2% while replaying
   * - Refresh
     - at most 71,839/s
     - 1.15 M (0.9%)
     - 1.15 M (0.9%)
     - 0.9%
   * - Total
     -
     - 82.99 M (62.2%)
     - 84.28 M (63.2%)
     - at most 69.4%

Without bank overlap, every visit would show tRP + tRCD + tWR as 8 dead cycles,
which would add about 18 points to both averages. The overlap removes those
cycles, and the camera term in the bank number is what lets the two capture
streams and the two replay streams overlap each other.

Capture and replay are served by priority, in that order, and refresh
overrides the other ports as described above. The host port comes next. It
spends a credit of its words plus 5 per command, the credit gains 32 at the
end of every 1,024-cycle window up to 32, and a command may start while the
credit is positive, so the host averages at most 32 cycles a window (one
window can see up to 69).

The patch port is served last and has a credit of its own, counted in bus
cycles. A busy cycle is one in which the controller has a command queued or
a refresh in progress. The patch credit gains 11/16 of a cycle in every
cycle, and it stops growing at 320 cycles, counting the reserved cycles below
as credit. A patch command that starts a visit is granted only if the credit
covers the visit's words plus 4 (the activate and up to three cycles of
activate latency). Each patch command then spends its words from the credit,
the first of a visit also the 4, and reserves as many cycles from its grant
on. Every busy cycle outside a reservation is taken from the credit as well,
whichever port causes it. The later lines of a visit continue its row and go
ahead of every port. The patch engine marks the first command of every visit,
so the first line of a new visit never counts as a continuation, even when it
opens the row that the visit before it used. When a priority command comes
between two lines, the rest of the visit starts again under the same rule.

This bounds the busy cycles of every interval. Take D, the credit plus the
reserved cycles. D gains at most 11/16 of a cycle in a cycle and loses one in
every busy cycle, so an interval of T cycles holds at most 11/16 · T plus the
fall of D across it. D never exceeds 320 cycles. It goes below zero only
through busy cycles outside a reservation, and no visit starts while the
credit is short of the visit's cost, so the lowest it can reach is the
priority work that can be waiting when the last visit starts, and the part of
that visit that its charge leaves out.

.. list-table::
   :header-rows: 1

   * - Work that can be waiting
     - Cycles
   * - Capture, per camera the visit offered and 55 words (below), 10 visits
       of 21 cycles
     - 210
   * - Replay, per camera four 16-word commands within its 64-word FIFO,
       8 visits of 20 cycles
     - 160
   * - Host, one visit
     - 69
   * - Refresh
     - 16
   * - Patch, a bank conflict and 32 short lines that its charge leaves out
     - 104
   * - Total, rounded up
     - 560

Inside an active line the priority ports average 662 cycles per 1,024
(capture 374, replay 240, a refresh 16, host 32), which is 65% against the
credit's 68.75%, so this backlog cannot build up further. The registers
between a grant and its charge add at most 4 cycles. A 1 ms window of
133,333 cycles therefore holds at most 91,667 + 320 + 560 + 4 = 92,551 busy
cycles, 69.4% against the 70% of the requirements, and a 25 ms pair cycle at
most 68.8%. The rule does not bound a 1,024-cycle window, which one patch
visit and the priority work queued behind it can fill. It never delays a
priority port.

The patch port gets what the credit leaves after the priority ports of the
worst 1 ms window in the table: 34.7% between replays and 11.2% while
replaying (33.2% and 9.7% with the host at its cap). The descriptor phase
starts 21.0 ms after admission, 4.0 ms before the next replay. 1,024 patches
of 336 cycles (2.58 ms of bus time) then take 14.6 ms and 1,120 patches
16.8 ms, or 16.9 and 19.4 ms with the host at its cap. These are the
descriptor phases of the schedule above. The SDRAM unit test measures the
busy cycles per command of every port under the worst priority load and fails
when a port costs more than this budget. The full-length runs measure the
descriptor phase and the busy cycles of every 1 ms window.
The full-length rate run of commit e4e35d6 (patch credit without the
corrected capture and replay charges), cut short after 16 pairs at K = 512,
kept every 1 ms window at or below 68.7% and measured descriptor phases of
7.4 to 9.8 ms, below the worst case above because capture and replay did not
run at their worst rates throughout.

A capture command waits at most for one patch visit (292 cycles), a refresh,
a visit of the other camera and a replay visit, 349 cycles. A patch visit
never starts while a capture command waits, and only later lines of a visit
that has already started go ahead of it. The capture FIFO (512 words) is held
to a limit of 398 cycles (3.0 µs), which is 55 words at 74.25 MHz on top of
the writer's 16-word threshold.


Camera loss and rejoin
----------------------

Each capture front end toggles a monitor signal every 16 pixel clocks. The
core counts core cycles since the last toggle edge it has seen through its
synchronizer, and a camera is lost after 64 cycles (1.28 µs) without one. At
74.25 MHz an edge arrives every 215 ns. Any pixel clock above 13 MHz keeps the
edges inside the limit, so only a stopped or very slow clock is taken as a
loss. After a core reset a camera counts as present, so a camera whose pixel
clock does not run is reported lost, and counted, 64 cycles later.

When a camera is lost, its front end is held in reset, its FIFO is flushed and
the slot it was writing is discarded. The toggle generator is not held,
because otherwise a returning clock could never be seen. A pair admitted
before the loss finishes from SDRAM. Later admissions are single-camera
pairs, in which the lost camera is marked absent and its temporal pairing and
LR are skipped. The other camera goes on unchanged.

The camera is present again after four toggle edges, each within 64 core
cycles of the last. The hold then releases, capture waits for the next frame
start, and the first complete frame of the expected size rejoins the camera.
If the clock returns just after a frame start, that frame is discarded and
the next one completes at most 16.67 + 15.95 ms later with the assumed sensor
timing, so the camera rejoins within two frame periods. We assume that the
sensor keeps its configuration across the loss or that the host restores it,
and the two-frame bound runs from the moment the sensor delivers frames of the
expected size again.


Timestamps
----------

A free-running 32-bit counter on the core clock (20 ns) is latched at every
rising edge of the inertial-sync input and at every frame start of each
camera. Each sync edge counts the sync index up by one and, from the second
edge on, loads the sync period, the cycles between the last two edges. At its
frame start each camera latches the sync index, the cycles since the latest
sync edge, the sync period and the stale flag, and the frame carries these
into its pair. The core keeps the latches of each camera's last two frame
starts, each with the trigger index current at it, and a frame takes those of
the newest start with its own trigger index. A frame timestamp is reported as the sync index and the cycles
since that edge, per camera. The record carries one sync period, the one
latched at the left frame start, or at the right one when the left camera is
absent. The host rescales the cycles since sync into sync periods with it and
so cancels the oscillator tolerance (assumed ±50 ppm). Without rescaling,
50 ppm over the 20 ms of a 50 Hz sync is 1.0 µs on its own and 1.11 µs with
the synchronizers, so the host must rescale.

We assume the slowest sync rate is 10 Hz (100 ms). Inertial sensors commonly
give their sync pulse far more often, and the budget below holds up to that
interval. The timestamp is marked stale when fewer than two sync edges have
been seen since the core reset, when the cycles since sync exceed twice the
sync period, or when the sync period exceeds 5,050,000 cycles (101 ms). The
flag is evaluated one cycle late, and each camera's record bit is the flag
latched at its frame start.

.. list-table::
   :header-rows: 1

   * - Error source
     - Bound
   * - Synchronizers and edge detection of sync and frame start (2 to 3 core
       cycles, plus 3 pixel clocks for frame start)
     - 100 ns
   * - Counter quantization
     - 20 ns
   * - Rescaling, ±2 cycles on the interval applied to up to two intervals
     - 80 ns
   * - Oscillator drift between the measured interval and the frame, assumed
       at most 1 ppm over 202 ms
     - 202 ns
   * - Total
     - 402 ns, against 1 µs

The sensor's delay from trigger or exposure to frame start is fixed for a
sensor mode, and the host corrects it.


Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously in its own clock. The shell holds every reset for at least 16
cycles of its clock. The sources are PLL lock and the board reset, which reset
every domain, and one soft-reset bit per domain. The memory reset is asserted
at a ``clk_mem`` edge by the board reset and its soft-reset bit, two to three
cycles after the source, and asynchronously only by the loss of PLL lock (see
SDRAM pins in a memory reset below). A board reset shorter than the minimum
of ``board_reset_n`` in the interface's pin table may miss the memory domain.
These rules hold for
every domain:

- While a domain is in reset, every port into its logic shows not ready and
  every output from it shows no valid. No port accepts a transfer while the
  logic behind it is in reset.
- Every crossing between two domains flushes both of its sides while either
  side is in reset. Data in the crossing is lost. The side that was not reset
  learns of it within three of its own cycles (see FIFO flush below).
- A request toward a domain in reset, or outstanding when it enters reset,
  completes with the error flag, so no requester waits for a domain in reset.
- A transfer offered in the first cycle after a reset ends is either accepted
  and completed normally or held off by ready. It is never accepted and lost.
  The one exception is the read-capture reset, below, after which a read can
  be accepted and completed with the error flag.

.. list-table::
   :header-rows: 1

   * - Domain reset alone
     - What it clears
     - What the other domains see
   * - Core (``clk_core``)
     - Every core unit, the register block (registers return to their reset
       values), the timestamp counter and sync latch, the frame timer, and
       trace capture. Afterwards neither camera has a previous frame,
       sequence numbers restart at 0 and timestamps are stale until two sync
       edges.
     - Memory side: the core's replay and patch requests are flushed and the
       slots it held are released (Frame-slot handoff). Each capture writer
       discards the frame it is writing (Frames across a core reset). The
       triggers stop, so no new frame starts. The result crossing is flushed. A record that was
       cut short is never published, because the ring write pointer moves
       only at the end of a record, and whole records still in the crossing
       are lost too, so the host may miss the last records before the reset.
       Host: register and trace accesses complete with the error flag.
   * - Memory (``clk_mem``)
     - SDRAM controller (it re-runs the SDRAM initialization), arbiter,
       replay and patch engines, capture writers, slot table, result DMA with
       the ring pointers, and the memory side of the host port. SDRAM
       contents are not relied on, so every slot and the ring are empty
       afterwards.
     - Pixel: the capture FIFOs are flushed and each frame in progress is
       discarded and counted. The SDRAM initialization lasts about 100 µs,
       longer than a capture FIFO holds (about 32 µs of a full-size frame),
       so a frame that starts during it is discarded and counted too. The
       first frame of each camera after power-up is lost in this way. Core: replay and patch requests complete with
       the error flag. Every pair that still holds its slots and has patch
       reads to do is aborted, with every younger pair in flight, and a pair
       whose patch reads had all arrived still produces its record. Result
       words not yet in SDRAM are lost, and the formatter drops the rest of
       that record and counts it in ``DROPPED_RECORDS``. Host: SDRAM and ring
       accesses complete with the error flag.
   * - Memory read capture (``clk_mem_rd``)
     - No register. The capture registers in the DQ I/O cells have no reset,
       and the controller marks what they hold as an error.
     - No visit that the memory side grants while it sees the capture path
       in reset issues a read. Reads of a visit granted before the memory
       side saw the reset can still reach the SDRAM. Reads already issued,
       reads taken during the reset and reads taken in the
       first two or three ``clk_mem`` cycles after it (the memory side sees
       the reset through a synchronizer) complete with the error flag. The
       consequences are as for a memory reset: an aborted pair, or a
       ``RESET`` or bad-check response to the host. Writes and refresh
       continue.
   * - Pixel, left or right (``clk_pix_l``, ``clk_pix_r``)
     - That camera's front end, including its monitor toggle.
     - Memory side: the FIFO is flushed and the frame in progress is
       discarded and counted. Core: the toggles pause for at most 32 pixel
       clocks, which stays under the loss limit for pixel clocks above
       27 MHz. At slower clocks the camera may be reported lost and then
       rejoins as above. The other camera is not affected.
   * - USB (``clk_usb``)
     - Link layer, packet parser, response builder, the USB side of the
       register-bus master and the trace readout path.
     - Core: a register access already handed over completes and its
       response is discarded. Memory side: host requests not yet issued are
       dropped, and a write burst is issued whole or not at all. The result
       DMA keeps writing the ring. Host: a packet in transit is lost.

SDRAM pins in a memory reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM I/O registers take at every ``clk_mem`` edge either a whole command
of the controller's ordinary stream or the whole NOP, never a mix of a command
and reset values. The controller's registers that those I/O registers sample
(command, bank, address, DQ output enable and byte masks) have no
asynchronous reset. At every ``clk_mem`` edge at which ``rst_mem_n`` is low
they take NOP, bank and address 0, output enable off and every byte masked.
The command that the controller launches at the edge where the memory reset
is asserted is therefore a whole command, and it reaches the pins one edge
later with its write data, if any. NOPs follow, and then the controller
initializes the part again (NOP for 100 µs, PRECHARGE ALL, two REFRESH, LOAD
MODE REGISTER). CKE stays high through a
soft memory reset. The board reset and the loss of PLL lock also take CKE
low at once, as at power-up. A loss of lock asserts the memory reset
asynchronously and can still cut a command, because the clocks cannot be
trusted then.

The top-level testbench applies each reset alone in mid-traffic and offers a
transfer in the first cycle after it ends.


Clock-domain rules
------------------

Divided clock and phase
~~~~~~~~~~~~~~~~~~~~~~~

The register block runs on the core clock divided by two through
``lw_clock_divider``. Its ``phase`` output is high in the fast cycle that ends
with a rising edge of the divided clock, and it pulses identically in the ASIC
and FPGA mappings. Boundary logic between the full-rate core and the register
block uses ``phase`` and never ``clk_en``. A request from the full-rate side
is held until a cycle with ``phase`` high, and the full-rate side acts on an
output of the register block only in such a cycle, so each event is taken
exactly once.

The clock enable differs between the mappings. In the FPGA it equals
``phase``, but in the ASIC it is tied high because the flops see the divided
clock itself. Suppose the dropped-pair pulse of the frame scheduler (one fast
cycle) were held for the counter only until ``clk_en``. The FPGA would count
every drop, while the ASIC would lose every pulse that falls in a cycle with
``phase`` low, about half of them. The prototype would hide the fault.

Gray-coded pointers
~~~~~~~~~~~~~~~~~~~

Every asynchronous FIFO passes its pointers in Gray code through two-flop
synchronizers. The routed delay of each pointer bit, from its launching flop
to the first synchronizer flop, must be less than one period of the launching
(source) clock. A bound of one destination period is not enough. nextpnr does
not honour false paths, so the crossing check reads these delays from the
routed timing report. The clock and reset plan lists every crossing with its
bound.

For example, the patch FIFO is written at 133 MHz and read at 50 MHz. Its
write pointer steps 7, 8, 9 at 7.5 ns intervals, which in Gray code is 0100,
1100, 1101. Bit 3 changes at 0 ns and bit 0 at 7.5 ns. If bit 3 took 12 ns to
arrive and bit 0 took 1 ns, the skew would be well under the 20 ns read
period. Yet a read edge at 10 ns would see bit 3 old and bit 0 new, 0101,
which is 6. The pointer appears to step back from 7 to 6, a value it never
held, and a reader that checks the fill level before a burst would compute
6 − 7 and read entries that were never written. With every bit under 7.5 ns,
at most one bit is in flight at any edge and the reader sees either the old
or the new value.

FIFO flush
~~~~~~~~~~

Every asynchronous FIFO flushes through a request and acknowledge pair in
each direction. A reset of either side sets that side's request flop
asynchronously, and the flop stays set until the partner has acknowledged it,
so a reset of any length is seen even by a much slower partner. Each side
holds its pointer at zero, with its ready or valid low, until its own request
has been acknowledged, and a side that sees the partner's request clears its
pointer and acknowledges. The request reaches the partner through a two-flop
synchronizer, so the side that was not reset may accept words for up to
three of its own cycles after the partner's reset began. Those words are lost
with the flush, as the reset rules allow, and the side then shows not ready
until the flush has completed.
