Floorplan
=========

Everything that runs on ``clk_mem`` is kept in one region on the right third
of the die, next to the SDRAM pins of banks 2 and 3 and the upper-right PLL
that makes the memory clocks. The rest of the design is placed freely. The
core fills the middle of the die, the sensor inputs are registered in the I/O
cells of the left edge, and the USB link layer stays at the top edge by its
pins.

Without the region, the capture writers were placed at the left of the die
beside their pixel halves, about 70 columns away from the arbiter (x = 35
against x = 105 in the second whole-image place and route, commit ae0a3dc).
Every single-cycle path between a writer and the rest of the memory side then
crossed the die at 133.33 MHz, and routing was three quarters of the worst
path. With the region, the memory side stays within the right third of the
die. The distance to the sensors is carried on the pixel side, where a path has a
full pixel period of 13.47 ns, and by the Gray pointers and flush levels of
the capture FIFOs, which the crossing table bounds.

In the runs so far the placer also moved both pixel halves of the capture
units into the region, next to their FIFO RAMs, although they are not
constrained. The only long pixel-domain path is then the one from the sensor
input registers in the left I/O cells to the pixel half.

Region
------

The LFE5U-85F fabric is 127 by 96 tiles in nextpnr coordinates, x from 0 at
the left edge to 126 at the right edge and y from 0 at the top to 95 at the
bottom. The SDRAM pins occupy the right edge from y = 17 (address) to
y = 83 (data), and the oscillator input is at y = 11.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Tiles
     - Derivation
   * - ``memory``
     - 84 to 125
     - 11 to 89
     - 3,318
     - the SDRAM pin rows with six rows of slack above and below, a third of
       the die width, column 126 left to the I/O cells

A tile holds eight LUTs and eight flip-flops, so the region has room for
26,544 of each. At commit 8b5c445 the script constrains 5,174 LUT cells,
5,161 flip-flops and 16 block RAMs to it, the memory side and the host
bridge's memory side together, so a fifth of the region is taken by what
belongs there. The placer puts core logic into the rest, about 6,900 cells in
the first floorplanned run (commit d8df2fa, seed 1).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells in the region
   * - SDRAM side (``sdram``): arbiter, controller, replay and patch engines
     - all
   * - slot table (``slot_table``)
     - all
   * - capture writers (``capture[c].front_end.u_writer``)
     - all
   * - capture FIFOs and size handshakes
     - the ``clk_mem`` side, including the FIFO RAM
   * - memory crossing (``memory_crossing``)
     - the ``clk_mem`` side of every FIFO, the event registers
   * - host bridge (``host``)
     - the ``clk_mem`` side, the host memory port and the result DMA

A cell of a split unit is in the region when it is clocked by ``clk_mem`` (a
block RAM counts when either port is), or when it is logic whose every output
goes to cells already in the region. Logic feeding both sides is left free.

How it is applied
-----------------

``constraints/floorplan.py`` runs in nextpnr before placement
(``--pre-place``). It creates the region with ``ctx.createRectangularRegion``
and ties each chosen cell to it with ``ctx.constrainCellToRegion``. Both
``make pnr`` and the release seeds pass it. The static placer that we use does
not see regions in its analytical solve, but its legaliser only accepts a
location inside the cell's region, so every constrained cell ends up there,
and the unconstrained cells connected to them follow through the wire-length
cost. The script stops the run if any of the units that belong wholly to the
region matches no cell, because a renamed instance would otherwise leave the
region without notice. It prints the number of constrained cells of each
type on standard output (``floorplan: N cells constrained to region
'memory'``), which ``make pnr`` discards.

Crossings across the die
------------------------

The paths that now cross the die are all between clock domains or inside the
pixel domain.

- The sensor inputs from their I/O registers into the pixel halves, or, where
  a pixel half stays at the left, its write into the FIFO RAM. Both are
  single-cycle paths at 74.25 MHz, 13.47 ns.
- The Gray pointers and flush levels of the capture FIFOs, bounded in the
  crossing table by one period of the launching clock for a pointer and of
  the destination clock for a level.
- The core halves of the memory crossing FIFOs, with the bounds of the same
  table.

The crossing check reads their routed delays from the routed design (Clock
and reset plan, Clock crossings).

Result
------

With the floorplan and the registered handshakes of the memory side,
``clk_mem`` meets 133.33 MHz in the whole image on the committed seed
without ``--timing-allow-fail``, at 145.79 MHz, and on seeds 2 and 3 at
149.12 and 148.13 MHz (Closing clk_mem in the whole image, runs 2 and 4,
commits e5244d5 and 8b5c445). The tree before these changes (commit
953a9b7), without the floorplan, reached 92.06 MHz on seed 1.
