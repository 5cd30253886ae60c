Pin and bank plan
=================

Lapwing uses 113 of the 259 I/O of the LFE5U-85F in the CABGA554 package. The
two sensors run at 1.8 V and sit on the left edge, in banks 7 and 6. The SDRAM
and the oscillator are at 3.3 V on the right edge, in banks 2 and 3, next to
the upper-right PLL. The USB FIFO bridge, the board reset and the LEDs are at
3.3 V on the top edge, in banks 1 and 0. Banks 4 and 8 are unused by the
design.

The pin table ``constraints/pins.csv`` has one row per port bit and is the
only place where a site is chosen. ``scripts/gen_lpf.py`` checks it against
the Trellis device database and writes ``constraints/lapwing.lpf`` from it.
``scripts/check_pins.py`` then places a stub with every pin through nextpnr,
packs it, and compares the table with the ports of ``lapwing_top``.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Content
     - Used
     - Bonded
   * - 7
     - left, upper half
     - 1.8 V
     - left sensor
     - 17
     - 32
   * - 6
     - left, lower half
     - 1.8 V
     - right sensor, inertial sync
     - 18
     - 48
   * - 2
     - right, upper half
     - 3.3 V
     - oscillator, SDRAM clock, command and address
     - 22
     - 32
   * - 3
     - right, lower half
     - 3.3 V
     - SDRAM data and byte masks
     - 36
     - 48
   * - 1
     - top, right half
     - 3.3 V
     - USB FIFO bridge
     - 15
     - 40
   * - 0
     - top, left half
     - 3.3 V
     - board reset, LEDs
     - 5
     - 32
   * - 4
     - bottom
     -
     - unused
     - 0
     - 14
   * - 8
     - bottom, configuration
     -
     - unused by the design
     - 0
     - 13

The 1.8 V banks and the 3.3 V banks never share an edge, so the board can
supply each edge from one rail. Every pin of a bank uses the bank's I/O
standard. ``scripts/gen_lpf.py`` refuses a table that mixes them, as nextpnr
would.

Clock pins
----------

Every clock input is on a dedicated clock pin, and every name that the
architecture asks for exists in the database under that name.

.. list-table::
   :header-rows: 1

   * - Port
     - Site
     - Function in the database
     - Bank
   * - ``cam_l_pclk``
     - N6
     - ``PCLKT7_0``
     - 7
   * - ``cam_r_pclk``
     - H2
     - ``PCLKT6_0``
     - 6
   * - ``usb_clkout``
     - D13
     - ``PCLKT1_0``
     - 1
   * - ``osc_clk``
     - C25
     - ``URC_GPLL0T_IN``
     - 2

The complement pins of the pixel clocks (N5, H1) carry data bit 0 of their
sensor. C26 (``URC_GPLL0C_IN``) is left unused next to the oscillator.

Sites
-----

Each bus sits in one stretch of its edge, close to its clock pin. Bits are
listed from bit 0 upward. Die rows count down the left and right edges from
the top, and columns count along the top edge from the left.

.. list-table::
   :header-rows: 1

   * - Port
     - Sites
     - Die position
   * - ``cam_l_pclk``, ``cam_l_fv``, ``cam_l_lv``
     - N6, J6, H6
     - left edge, rows 35 to 44
   * - ``cam_l_data[9:0]``
     - N5, L4, K4, M4, M6, J4, K5, L5, H4, K6
     - left edge, rows 38 to 44
   * - ``cam_l_trigger``, ``cam_l_reset_n``
     - F5, H5
     - left edge, row 35
   * - ``cam_l_scl``, ``cam_l_sda``
     - F2, F1
     - left edge, row 20
   * - ``cam_r_pclk``, ``cam_r_fv``, ``cam_r_lv``
     - H2, L1, N1
     - left edge, rows 47 to 56
   * - ``cam_r_data[9:0]``
     - H1, J3, H3, K2, J1, K3, L3, L2, M1, K1
     - left edge, rows 47 to 53
   * - ``cam_r_trigger``, ``cam_r_reset_n``, ``imu_sync``
     - N3, N2, M3
     - left edge, row 56
   * - ``cam_r_scl``, ``cam_r_sda``
     - P4, P5
     - left edge, row 71
   * - ``osc_clk``
     - C25
     - right edge, row 11
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``
     - N21, N22, L23, K23
     - right edge, row 44
   * - ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``
     - M23, M21, J23, K22
     - right edge, row 41
   * - ``sdram_a[12:0]``
     - L22, H23, K21, J21, H21, H22, F23, F22, F24, E23, F26, F25, D26
     - right edge, rows 17 to 38
   * - ``sdram_dqm[0]``, ``sdram_dq[7:0]``
     - H24, then J24, H25, H26, K25, J26, K24, L24, L25
     - right edge, rows 47 to 53
   * - ``sdram_dqm[1]``, ``sdram_dq[15:8]``
     - M26, then K26, L26, N26, N25, N24, M24, P23, P22
     - right edge, rows 53 to 71
   * - ``sdram_dqm[2]``, ``sdram_dq[23:16]``
     - P21, then N23, R23, T22, R21, T23, V23, U22, U21
     - right edge, rows 71 to 77
   * - ``sdram_dqm[3]``, ``sdram_dq[31:24]``
     - U23, then W23, V21, W22, W21, T24, U24, R24, P24
     - right edge, rows 77 to 83
   * - ``usb_clkout``
     - D13
     - top edge, column 71
   * - ``usb_d[7:0]``
     - D14, E13, E14, C13, C14, B13, B14, A14
     - top edge, columns 69 to 78
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``,
       ``usb_oe_n``, ``usb_siwu_n``
     - A15, D16, E16, B16, C16, A16
     - top edge, columns 78 to 85
   * - ``board_reset_n``
     - A11
     - top edge, column 58
   * - ``led[3:0]``
     - A10, B10, C10, D10
     - top edge, columns 54 to 58

Each SDRAM byte lane keeps its mask with its eight data bits. The gap between
rows 56 and 71 has no bonded pins on this package, and lane 1 is still compact
on the board. The command and address pins sit between the oscillator and the
data, where the SDRAM controller should be placed. Every SDRAM output
register, the 32 DQ enable registers and the DQ capture registers sit in the
I/O cells of their pads on ``clk_mem``, and ``sdram_clk`` leaves through the
``ODDRX1F`` of its own I/O cell. Only the read retiming register is a fabric
flop, with a whole ``clk_mem`` period to reach it. Every USB FIFO pin
except CLKOUT has its registers in its I/O cell on ``clk_usb`` as well, and
D, RXF# and TXE# pass the cell's input delay line first. The release checks the packing of every pad register and of
the USB input delays in the routed design (Release checks, Clock crossings
and pad registers).

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Pins
     - I/O standard
     - Drive, slew
     - Pull
     - Reason
   * - sensor pixel clock, data, FV, LV
     - LVCMOS18
     -
     - down
     - An unplugged cable reads as a stopped pixel clock and an idle frame
       valid, which the camera-loss logic expects, instead of noise.
   * - sensor trigger and reset
     - LVCMOS18
     - default, slow
     - none
     - Slow edges are enough and keep crosstalk into the pixel bus low.
   * - sensor ``scl``, ``sda``
     - LVCMOS18, open drain
     - default, slow
     - up
     - I²C. The board pull-ups (assumed) set the rise time, and the weak
       internal pull-up only keeps the line high with no sensor attached.
   * - ``imu_sync``
     - LVCMOS18
     -
     - down
     - No edge is seen while nothing is connected.
   * - ``osc_clk``
     - LVCMOS33
     -
     - none
     - driven by the oscillator
   * - SDRAM outputs and ``sdram_dq``
     - LVCMOS33
     - 8 mA, fast
     - none
     - 133 MHz with one load per line
   * - ``usb_d`` and the USB strobes
     - LVCMOS33
     - 8 mA, fast
     - none
     - 60 MHz
   * - ``usb_rxf_n``, ``usb_txe_n``
     - LVCMOS33
     -
     - up
     - A missing bridge reads as no data and no space.
   * - ``board_reset_n``
     - LVCMOS33
     -
     - up
     - not in reset when the button is open
   * - ``led``
     - LVCMOS33
     - 8 mA, slow
     - none
     -

The Trellis database cannot set the drive strength of a 1.8 V pin, and
nextpnr warns if asked to. The 1.8 V outputs keep the default drive. A
board with long sensor cables should check the edge rates with that default.

Checks
------

``scripts/gen_lpf.py`` fails, writes no LPF and prints the offending pins
when any of these is broken:

- the table parses, with legal values in every column
- each port's bits run from 0 without gaps, with one direction
- every site exists in CABGA554 and is used once
- the bank column matches the database, and each port family is in its
  planned bank (left sensor 7, right sensor and ``imu_sync`` 6, oscillator 2,
  SDRAM 2 or 3, USB, reset and LEDs 0 or 1)
- every pin of a bank has the bank's planned I/O standard
- every clock input is on a ``PCLKT`` pin or a PLL input pin, and any pin
  function the table names matches the database
- drive is set only on 3.3 V outputs, and every output has a slew rate

With ``--check`` it compares the committed LPF with what the table gives
instead of writing it. ``scripts/check_pins.py`` adds the checks that need the
tools: the stub synthesizes, nextpnr places and routes it with the LPF and
without a warning, every clock constraint is applied, every pad lands on its
planned site, the PLL lands at ``EHXPLL_UR``, and ecppack packs the result.
Given the yosys JSON of the real top level (``--netlist``), it also checks that
the ports of ``lapwing_top`` and the table agree in name, width and direction.
Both scripts end with a line ``N passed, N failed`` and exit non-zero on any
failure.
