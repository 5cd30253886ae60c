Clock and reset plan
====================

Lapwing has eight clocks. One PLL turns the 25 MHz board oscillator into the
core clock and three memory clocks, and the two sensors and the USB FIFO bridge
bring their own clocks in on dedicated clock pins. The core's clock gates and
its divide-by-two register clock are clock enables in the FPGA, so the whole
core is one timed domain at 50 MHz.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``clk_osc``
     - pin ``osc_clk`` (C25, ``URC_GPLL0T_IN``)
     - 25 MHz
     - PLL reference only
   * - ``clk_core``
     - PLL ``CLKOP``
     - 50 MHz
     - ``lw_core``, core halves of the crossings, trace capture
   * - ``clk_mem``
     - PLL ``CLKOS``
     - 133.33 MHz
     - SDRAM controller and arbiter, capture writers, replay and patch
       engines, result DMA, memory halves of the crossings
   * - ``clk_mem_rd``
     - PLL ``CLKOS2``, 135° after ``clk_mem``
     - 133.33 MHz
     - SDRAM read-data capture registers only
   * - ``clk_sdram``
     - PLL ``CLKOS3``, 255° after ``clk_mem``
     - 133.33 MHz
     - the ``ODDRX1F`` that drives ``sdram_clk``, nothing else
   * - ``clk_pix_l``
     - pin ``cam_l_pclk`` (N6, ``PCLKT7_0``)
     - up to 74.25 MHz
     - left capture front end
   * - ``clk_pix_r``
     - pin ``cam_r_pclk`` (H2, ``PCLKT6_0``)
     - up to 74.25 MHz
     - right capture front end
   * - ``clk_usb``
     - pin ``usb_clkout`` (D13, ``PCLKT1_0``)
     - 60 MHz
     - host link layer, packet parser, link registers

The register block of the core runs on ``clk_core`` divided by two through
``lw_clock_divider``. In the FPGA that is a clock enable on ``clk_core`` and
the register paths are timed as single-cycle 50 MHz paths, which is
conservative. The clock gates in front of the score pipelines, the samplers
and the similarity array map to clock enables in the same way.

PLL settings
~~~~~~~~~~~~

The EHXPLLL at the upper-right corner (``EHXPLL_UR``) is fed from the
oscillator pin next to it. With feedback from ``CLKOP`` the VCO runs at
``25 MHz / CLKI_DIV × CLKFB_DIV × CLKOP_DIV``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - phase detector at 25 MHz (allowed 3.125 to 400 MHz)
   * - ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 2, ``CLKOP``
     - VCO = 25 × 2 × 16 = 800 MHz (allowed 400 to 800 MHz)
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``, ``CLKOP_FPHASE``
     - 16, 15, 0
     - ``clk_core`` 50 MHz
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``, ``CLKOS_FPHASE``
     - 6, 5, 0
     - ``clk_mem`` 133.333 MHz
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``, ``CLKOS2_FPHASE``
     - 6, 7, 2
     - ``clk_mem_rd`` 133.333 MHz, 135° (2.8125 ns) after ``clk_mem``
   * - ``CLKOS3_DIV``, ``CLKOS3_CPHASE``, ``CLKOS3_FPHASE``
     - 6, 9, 2
     - ``clk_sdram`` 133.333 MHz, 255° (5.3125 ns) after ``clk_mem``
   * - ``PLLRST_ENA``, ``STDBY_ENABLE``, ``DPHASE_SOURCE``
     - ``DISABLED``
     - static settings, no PLL reset

A divider's zero phase is ``CPHASE = DIV − 1``. Each further ``CPHASE`` step
delays that output by one VCO period (1.25 ns, 60° of 133.33 MHz), and each
``FPHASE`` step by an eighth of it (156 ps, 7.5°). ``CLKOS2`` is two coarse
and two fine steps behind ``CLKOS`` (2.8125 ns), and ``CLKOS3`` four coarse
and two fine steps (5.3125 ns). The two phases are derived below. Both 50 MHz
and 133.33 MHz divide a VCO of 400 or 800 MHz. We take 800 MHz because its
phase step is half as coarse.

SDRAM interface timing
~~~~~~~~~~~~~~~~~~~~~~

Command, address and byte masks leave from output registers in the I/O cells
on ``clk_mem``. The DQ output and enable registers cannot go there, because an
ECP5 I/O cell has one clock for its input, output and tristate registers and
the capture register on ``clk_mem_rd`` takes it. They are fabric flops on
``clk_mem`` placed next to the pads, so write data reaches its output buffer
through extra routing. ``sdram_clk`` leaves through an ``ODDRX1F`` with
D0 = 1 and D1 = 0 on its own clock, ``clk_sdram``, so it rises 5.3125 ns after
the ``clk_mem`` edge that launches a command, and the SDRAM takes the command
at that edge.

Every figure below is assumed, and the release must check them against the
data sheet of the part and the board.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Clock edge to a pad through an I/O-cell register or the ``ODDRX1F``
     - 3.0 to 4.5 ns, and pads of one bank within 0.5 ns of each other for
       edges at the same time
   * - Skew between two outputs of the PLL, at their I/O cells
     - ±0.3 ns
   * - Extra delay of a DQ pad over an I/O-cell register (fabric flop clock
       to output and routing to the I/O cell)
     - 0.5 to 2.5 ns
   * - Board trace, each way
     - 0.3 to 0.6 ns
   * - Board trace mismatch between ``sdram_clk`` and any other SDRAM line
     - ±0.3 ns
   * - SDRAM input setup (tIS, tDS) and hold (tIH, tDH)
     - 1.5 ns, 0.8 ns
   * - SDRAM access time tAC at CL3, and output hold tOH
     - 5.4 ns maximum, 2.7 ns minimum
   * - SDRAM output turn-on after its clock edge, tLZ
     - 1.0 ns minimum
   * - SDRAM output turn-off after its clock edge, tHZ
     - 5.4 ns maximum
   * - Pad-to-register data delay minus clock insertion at the input register
     - −0.5 to +0.5 ns

The SDRAM clock phase
.....................

Let s be the arrival of a signal at the SDRAM minus the arrival of an SDRAM
clock edge launched at the same moment through the same kind of cell. It lies
between −0.8 and +0.8 ns for command and address (0.5 ns between pads and
0.3 ns of trace mismatch), and between −0.3 and +3.3 ns for write data. The
edge that takes the signal is launched φ = 5.3125 ns later, give or take the
0.3 ns between the two PLL outputs. Setup needs φ − 0.3 − s ≥ 1.5 ns, and
hold at the edge before it, one period earlier, needs s − (φ + 0.3 − 7.5) ≥
0.8 ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Command and address
     - Write data
   * - Setup at the edge φ later
     - 5.31 − 0.3 − 0.8 − 1.5 = 2.71 ns margin
     - 5.31 − 0.3 − 3.3 − 1.5 = 0.21 ns margin
   * - Hold at the edge 7.5 − φ earlier
     - −0.8 + 7.5 − 5.31 − 0.3 − 0.8 = 0.29 ns margin
     - −0.3 + 7.5 − 5.31 − 0.3 − 0.8 = 0.79 ns margin

Write data setup asks for φ ≥ 5.1 ns and command hold for φ ≤ 5.6 ns. We take
the fine step nearest the middle of that window. Before this phase the clock
left at the ``clk_mem`` edge itself (φ = 0), the part took each command at the
edge that left with it, and hold failed by 1.6 ns for command and address and
1.1 ns for write data. The window is narrow because write data comes from
fabric flops. The release reads the routed delay from every DQ output and
enable flop to its I/O cell and checks it against the 2.5 ns above.

Read-capture phase
..................

A READ that the SDRAM takes at its clock edge n drives DQ from tAC after edge
n + CL − 1 and holds it until tOH after edge n + CL, which is the data-sheet
meaning of CL. We put the capture edge in the middle of the window in which
the word is valid at the FPGA pad. Let k = n + CL − 1. Counted from the
``clk_sdram`` edge that launches SDRAM edge k, the word is valid at the pad
from 4.5 + 0.6 + 5.4 + 0.6 = 11.1 ns. It stays until edge k + 1 plus tOH, at
7.5 + 3.0 + 0.3 + 2.7 + 0.3 = 13.8 ns. After 0.3 ns of PLL skew and the
±0.5 ns of the input path on each side, the capture edge must fall between
11.9 and 13.0 ns. ``clk_mem_rd`` at 2.8125 ns puts it at 2 × 7.5 + 2.8125 −
5.3125 = 12.5 ns, with 0.6 ns of margin before and 0.5 ns after.

The captured word is then taken into ``clk_mem`` at the next ``clk_mem``
edge, 4.69 ns later. That retiming path must have a routed delay, clock to
output plus routing to the setup point, under 4.4 ns, which leaves 0.3 ns for
the skew between the two clocks. The retiming flops are still placed next to
the I/O cells of ``sdram_dq``.

As a count of ``clk_mem`` edges: a READ that enters the controller's command
register at edge c reaches the pad at c + 1, and the SDRAM takes it at the
edge that ``clk_sdram`` launches 5.3 ns later (n). Edge k = n + 2 is launched
5.3 ns after edge c + 3, so the capture edge comes 2.8 ns after edge c + 5 and
the retiming register takes the word at edge c + 6. The controller's
``READ_LATENCY`` is therefore 6.

Read to write
.............

The controller puts a WRITE at least CL + 2 = 5 cycles after a READ on its
outputs (cycles c and c + 5). The SDRAM lets go of DQ at most tHZ after edge
n + CL. That edge leaves ``clk_sdram`` 5.3 ns after ``clk_mem`` edge c + 4 and
reaches the SDRAM at most 0.3 + 4.5 + 0.6 ns later, so the bus is released by
16.1 ns after c + 4 at the SDRAM and 16.7 ns at the FPGA pads, that is 1.1
and 1.7 ns after edge c + 6. The write data leaves its fabric flops at edge
c + 6 and reaches the pads 3.5 ns and the SDRAM 3.8 ns after it at the
earliest. The bus is clear by 1.8 ns at the pads and 2.7 ns at the SDRAM. A
gap of CL + 1 would overlap the two drivers by up to 5.7 ns. In the other
direction the FPGA releases DQ a whole cycle after a WRITE, long before the
SDRAM starts to drive tLZ after edge n + CL − 1 of a following READ.

Clock enable and memory resets
..............................

``sdram_cke`` comes from an I/O-cell register whose input is tied high and
which only ``rst_sdram_power_n`` clears (PLL lock and ``board_reset_n``). CKE
is therefore low while the clocks start, as the power-up sequence asks, and
high from 16 ``clk_mem`` cycles after lock. A memory-domain reset leaves it
high. The controller then issues NOP for 100 µs and runs PRECHARGE ALL, two
REFRESH and LOAD MODE REGISTER again, which are ordinary commands that the
part accepts in its idle state. Taking CKE low at an arbitrary moment would
instead enter power-down or clock suspend in the middle of an access, which
the data sheet allows only with no access in progress. Refresh stops for the
reset and the 100 µs wait, about 13,400 cycles. The memory domain relies on
no SDRAM contents across its reset, because its slot table and result ring
start empty.

Resets
------

Every domain has its own active-low reset. Each is asserted asynchronously and
released through a synchronizer in its own clock, which also holds it for 16
cycles of that clock after the last source has gone away. A domain whose clock
has stopped therefore stays in reset until the clock returns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Clock of release
     - What it clears
   * - ``rst_core_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` core bit
     - ``clk_core``
     - ``lw_core``, trace capture, core halves of the crossings
   * - ``rst_mem_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` mem bit
     - ``clk_mem``
     - SDRAM controller (it re-runs initialization), arbiter, capture
       writers, slot table, replay and patch engines, result DMA and the ring
       registers, memory halves of the crossings
   * - ``rst_mem_rd_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` read-capture bit
     - ``clk_mem_rd``
     - SDRAM read-data capture registers
   * - ``rst_sdram_power_n``
     - PLL not locked, ``board_reset_n``
     - ``clk_mem``
     - the ``sdram_cke`` output register only
   * - ``rst_pix_l_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` left pixel bit
     - ``clk_pix_l``
     - the left front end, monitor toggle included
   * - ``hold_pix_l_n``
     - ``rst_pix_l_n``, ``camera_lost[0]``
     - ``clk_pix_l``
     - the left front end except its monitor toggle
   * - ``rst_pix_r_n``, ``hold_pix_r_n``
     - as left, with ``camera_lost[1]``
     - ``clk_pix_r``
     - the right front end, as left
   * - ``rst_usb_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` USB bit
     - ``clk_usb``
     - link layer, parser, link registers, USB halves of the crossings

The PLL lock input and ``board_reset_n`` are asynchronous and enter each
reset synchronizer directly. A soft-reset bit of ``CONTROL`` leaves the core
as a one-cycle ``soft_reset_request`` pulse. The shell stretches it to 16
``clk_core`` cycles in logic that only the PLL lock and ``board_reset_n``
clear, so the core reset bit also resets the core cleanly, and then uses it as
an asynchronous source of the target reset. The monitor toggle of a camera is
outside the loss hold because the core would otherwise never see a returning
clock.

While either side of a crossing is in reset, the crossing flushes both sides
and shows not ready on both. An asynchronous FIFO does this with a flush
request flop on each side that its own reset sets and that stays set until
the partner acknowledges it, so a reset of any length reaches even a much
slower partner. The specification gives the handshake under FIFO flush, and
the crossing table below bounds its paths. Other logic that must know a
partner's reset (the slot table, the host bridge, the result formatter) takes
the partner's reset level through ``lw_sync_cell``, and the core gets the same
levels on ``domain_in_reset``. What each domain's reset means to the others is
specified in the specification's reset section.

Clock crossings
---------------

nextpnr does not honour false paths. It reports every path between two clocks
as a cross-domain path without a constraint. Every crossing is therefore listed here
with a bound on its routed delay, and the crossing check reads those delays
from the routed timing report. A Gray-coded pointer bit must arrive within one
period of its launching clock, because only then is at most one bit in flight
at any destination edge. A single-bit level or toggle must arrive within one
period of its destination clock, which keeps the synchronizer latency that the
timestamp budget counts. A bus that crosses with a handshake must settle
within one destination period, since it is held from before the request
toggle is launched.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
   * - ``clk_pix_l``, ``clk_pix_r``
     - ``clk_mem``
     - capture words
     - 512-word asynchronous FIFO, write pointer in Gray code
     - 13.4 ns (write pointer)
   * - ``clk_mem``
     - ``clk_pix_l``, ``clk_pix_r``
     - capture FIFO read pointer
     - Gray code
     - 7.5 ns
   * - ``clk_pix_l``, ``clk_pix_r``
     - ``clk_mem``
     - capture FIFO flush request and acknowledge
     - two-flop synchronizers
     - 7.5 ns
   * - ``clk_mem``
     - ``clk_pix_l``, ``clk_pix_r``
     - capture FIFO flush request and acknowledge
     - two-flop synchronizers
     - 13.4 ns
   * - ``clk_pix_l``, ``clk_pix_r``
     - ``clk_core``
     - ``frame_start``, ``monitor_toggle``, the loss hold ``hold_pix_n``
     - toggle synchronizer, two-flop level synchronizers
     - 20 ns
   * - ``clk_core``
     - ``clk_mem``
     - ``trigger_index``, frame size
     - bus with request toggle and acknowledge
     - 7.5 ns (bus and toggle), 20 ns (acknowledge)
   * - ``clk_core``
     - ``clk_mem``
     - slot requests, replay and patch requests, result words
     - asynchronous FIFOs
     - 20 ns (write pointers), 7.5 ns (read pointers)
   * - ``clk_mem``
     - ``clk_core``
     - frame events and slot responses (one ordered FIFO), replay data,
       patch data
     - asynchronous FIFOs, one per camera for replay and patch data
     - 7.5 ns (write pointers), 20 ns (read pointers)
   * - ``clk_usb``
     - ``clk_core``
     - register and trace commands
     - asynchronous FIFO
     - 16.6 ns (write pointer), 20 ns (read pointer)
   * - ``clk_core``
     - ``clk_usb``
     - register responses, trace data
     - asynchronous FIFOs
     - 20 ns (write pointers), 16.6 ns (read pointers)
   * - ``clk_usb``
     - ``clk_mem``
     - host SDRAM and ring commands and write data
     - asynchronous FIFOs
     - 16.6 ns (write pointers), 7.5 ns (read pointers)
   * - ``clk_mem``
     - ``clk_usb``
     - host read data, ring words, responses
     - asynchronous FIFOs
     - 7.5 ns (write pointers), 16.6 ns (read pointers)
   * - ``clk_mem_rd``
     - ``clk_mem``
     - read data
     - same frequency, fixed 135° phase, retimed at the next ``clk_mem`` edge
     - 4.4 ns
   * - asynchronous
     - ``clk_core``
     - ``imu_sync``
     - ``lw_sync_cell`` inside the core
     - none, the pin is asynchronous
   * - asynchronous
     - ``clk_usb``
     - sensor ``scl`` and ``sda`` levels
     - ``lw_sync_cell``
     - none
   * - every domain
     - every partner domain
     - reset-active levels, ``domain_in_reset``
     - ``lw_sync_cell``
     - one destination period
   * - ``clk_core``
     - pixel, memory and USB resets
     - stretched soft-reset requests, ``camera_lost``
     - asynchronous assertion, release through the target's synchronizer
     - none on assertion

The frame boundaries of a camera do not cross as events. The pixel side
writes them as flag bits of the capture FIFO words (first word, line end, end
marker, fault), so the writer sees them in order with the pixels, and no
toggle goes from a pixel clock to ``clk_mem``. Every other asynchronous FIFO
has a flush request and acknowledge pair in each direction like the capture
FIFO, bounded by one period of the receiving clock.

Where a FIFO keeps its data in an EBR, the data path between the two ports is
inside the block RAM and only the pointers cross in the fabric. A FIFO in
distributed RAM has its write-to-read data paths bounded like its write
pointer.

Constraints
-----------

``constraints/lapwing.lpf`` constrains the four clock pins with
``FREQUENCY PORT`` and the three PLL outputs with ``FREQUENCY NET``. The pixel
clocks are constrained at their maximum. The memory clocks are written as
133.334 MHz, just above the real 133.333 MHz, to keep rounding from loosening
the period. The nets ``clk_core``, ``clk_mem`` and ``clk_mem_rd`` must keep
these names in ``lapwing_top``, because nextpnr ignores a constraint on a net
that does not exist, with only a warning. ``clk_sdram`` clocks only the
``ODDRX1F`` of ``sdram_clk``, whose inputs are constants, so it has no timed
path and needs no constraint of its own.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Period
   * - ``FREQUENCY PORT "osc_clk" 25 MHz``
     - 40.0 ns
   * - ``FREQUENCY PORT "cam_l_pclk" 74.25 MHz``, same for ``cam_r_pclk``
     - 13.47 ns
   * - ``FREQUENCY PORT "usb_clkout" 60 MHz``
     - 16.67 ns
   * - ``FREQUENCY NET "clk_core" 50 MHz``
     - 20.0 ns
   * - ``FREQUENCY NET "clk_mem" 133.334 MHz``, same for ``clk_mem_rd``
     - 7.5 ns

nextpnr would derive the PLL output constraints from the input constraint and
the divider settings, but it derives none for a net that already has an
explicit one. It acts only on ``FREQUENCY``, ``LOCATE``, ``IOBUF`` and
``SYSCONFIG`` and skips other LPF commands without a message. The LPF holds
no input or output delay constraint. The external interfaces are budgeted by
hand instead. ``scripts/check_pins.py`` places a stub with every pin through
nextpnr and fails on any warning, which catches a constraint on a missing net.
Its comparison of the pin table with the ports of ``lapwing_top`` catches a
misspelt port.
