Clock and reset plan
====================

Lapwing has seven clocks. One PLL turns the 25 MHz board oscillator into the
core clock, the memory clock and the SDRAM clock, and the two sensors and the
USB FIFO bridge bring their own clocks in on dedicated clock pins. The core's clock gates and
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
   * - ``clk_sdram``
     - PLL ``CLKOS3``, 157.5° after ``clk_mem``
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
   * - ``CLKOS2_ENABLE``
     - ``DISABLED``
     - unused
   * - ``CLKOS3_DIV``, ``CLKOS3_CPHASE``, ``CLKOS3_FPHASE``
     - 6, 7, 5
     - ``clk_sdram`` 133.333 MHz, 157.5° (3.28125 ns) after ``clk_mem``
   * - ``PLLRST_ENA``, ``STDBY_ENABLE``, ``DPHASE_SOURCE``
     - ``DISABLED``
     - static settings, no PLL reset

A divider's zero phase is ``CPHASE = DIV − 1``. Each further ``CPHASE`` step
delays that output by one VCO period (1.25 ns, 60° of 133.33 MHz), and each
``FPHASE`` step by an eighth of it (156 ps, 7.5°). ``CLKOS3`` is two coarse
and five fine steps behind ``CLKOS`` (3.28125 ns), a phase derived below. Both
50 MHz
and 133.33 MHz divide a VCO of 400 or 800 MHz. We take 800 MHz because its
phase step is half as coarse.

SDRAM interface timing
~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM pad register sits in the I/O cell of its pad. Command, address,
byte masks and CKE leave from output registers, each DQ pad has an output, a
tristate and an input register, and ``sdram_clk`` leaves through an
``ODDRX1F`` with D0 = 1 and D1 = 0 on ``clk_sdram``. An ECP5 I/O cell has one
clock, one clock enable and one set/reset line for all of its registers, and
nextpnr stops with "IOLOGIC has conflicting clocks" when two of them differ.
The DQ capture registers therefore run on the clock of the DQ output
registers, ``clk_mem``, and have no reset. The read-capture domain keeps its
name, ``clk_mem_rd``, and its reset, which the controller uses to mark reads
as errors, but its clock is ``clk_mem`` itself. The phase of ``clk_sdram`` is
then the only timing choice left.

Each DQ pad has its own enable register. nextpnr puts a flop into an I/O cell
only when its output drives that one pad and nothing else, and synthesis
would merge 32 equal enable flops into one, so they are instances of
``OFS1P3BX`` with a ``keep`` attribute behind ``lws_io_bidir``.

A pad path adds parts from nextpnr, from the timing database and from the
assumed figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Source
   * - Routing between fabric and I/O cells, I/O cell to buffer, clock pin to
       its global buffer
     - nextpnr, read from the routed design
   * - I/O register clock to output, setup and hold, I/O buffer delays
     - Trellis timing database of speed grade 8, least to greatest value
   * - Clock network from a PLL output or clock pin to a register, skew
       between two registers
     - assumed, because nextpnr gives global nets no delay and the database
       has no figure for them
   * - Board traces, SDRAM part
     - assumed

nextpnr times the I/O cell registers with fixed figures of its own (0.5 ns
clock to output, 0.1 ns setup, no hold) and does not time the buffers at all,
so the budget takes the database figures instead. The assumed figures are kept
in ``constraints/io_budget.csv``, from which ``scripts/pad_timing.py``
computes every margin below from a routed design.

.. list-table:: Assumed figures (``constraints/io_budget.csv``)
   :header-rows: 1

   * - Item
     - Assumed
   * - Clock network, PLL output or clock pin buffer to a register
     - 0.5 to 1.5 ns
   * - Skew between the clocks of two registers on PLL clocks
     - up to 0.3 ns
   * - Board trace, any SDRAM line
     - 0.3 to 0.6 ns
   * - SDRAM input setup (tIS, tDS) and hold (tIH, tDH)
     - 1.5 ns, 0.8 ns
   * - SDRAM access time tAC at CL3, and output hold tOH
     - 5.4 ns maximum, 2.7 ns minimum
   * - SDRAM output turn-on tLZ and turn-off tHZ after its clock edge
     - 1.0 ns minimum, 5.4 ns maximum

.. list-table:: SDRAM pad paths
   :header-rows: 1

   * - Path
     - Least
     - Greatest
     - Made of
   * - ``sdram_clk``, ``clk_sdram`` edge to pad
     - 2.66 ns
     - 3.04 ns
     - ``ODDRX1F`` 0.74 ns, routing 0.10 ns, LVCMOS33 output buffer 1.82 to
       2.19 ns
   * - command, address, DQM, CKE and DQ write data, ``clk_mem`` edge to pad
     - 2.94 ns
     - 3.31 ns
     - output register 1.02 ns, routing 0.10 ns, output buffer
   * - DQ enable, ``clk_mem`` edge to pad driven
     - 2.93 ns
     - 3.36 ns
     - tristate register 0.76 ns, routing 0.05 ns, buffer enable 2.11 to
       2.54 ns
   * - DQ pad to input register
     - 0.97 ns
     - 1.02 ns
     - input buffer 0.92 to 0.97 ns and routing 0.05 ns, with register
       setup 0.32 ns and hold 0.26 ns

These figures are the same on every seed, because the routing inside an I/O
cell is fixed. What placement changes is the fabric side, which nextpnr times
as ordinary ``clk_mem`` paths: the controller's registers into the output and
tristate registers, and the capture registers into the retiming register.
On seeds 1 and 2 of the tree of commit 3ba50fb the longest routing from the
controller's DQ flops into the output registers was 3.37 and 4.26 ns, and from
the capture registers to the retiming register 1.09 and 1.29 ns, both against
a ``clk_mem`` period of 7.5 ns. The set/reset inputs of the DQ I/O cells are
tied off, so the read-capture reset net that was the worst ``clk_mem_rd`` path
before (5.89 ns into the capture registers) is gone.

The SDRAM clock phase
.....................

Times count from the ``clk_mem`` edge that launches a signal, and the SDRAM
takes it at the clock edge that ``clk_sdram`` launches φ later. Let s be
0.3 ns, the skew between the clocks of the two I/O cells.

For command, address and write data, setup at the SDRAM needs φ + 2.66 + 0.3
− (3.31 + 0.6) − s ≥ 1.5, so φ ≥ 2.75 ns. Hold at the edge one period earlier
needs (2.94 + 0.3) − (φ − 7.5 + 3.04 + 0.6) − s ≥ 0.8, so φ ≤ 6.00 ns.

A READ that the SDRAM takes at its clock edge n drives DQ from tAC after edge
n + CL − 1 and holds it until tOH after edge n + CL, which is the data-sheet
meaning of CL. Let k = n + CL − 1. The word is taken at the ``clk_mem`` edge
two periods after the one that launched SDRAM edge k. It is at the input
register from φ + 3.04 + 0.6 + 5.4 + 0.6 + 1.02 at the latest, which must come
s + 0.32 before 15 ns, so φ ≤ 3.73 ns. It stays until φ + 2.66 + 0.3 + 7.5 +
2.7 + 0.3 + 0.97 at the earliest, which must come s + 0.26 after 15 ns, so
φ ≥ 1.13 ns.

φ must lie between 2.75 and 3.73 ns, and we take the fine step nearest the
middle, 3.28125 ns (157.5°).

.. list-table:: SDRAM margins at φ = 3.28 ns, seeds 1 and 2 of commit 3ba50fb
   :header-rows: 1

   * - Check
     - Margin
   * - Command and write data setup at the SDRAM
     - 0.53 ns
   * - Command and write data hold at the SDRAM
     - 2.72 ns
   * - Read data setup at the input register
     - 0.45 ns
   * - Read data hold at the input register
     - 2.15 ns
   * - Read to write, SDRAM released before the FPGA drives, at the FPGA pads
     - 4.71 ns
   * - Read to write, the same at the SDRAM pins
     - 5.61 ns
   * - Write to read, FPGA released before the SDRAM drives
     - 18.88 ns

Before this arrangement ``clk_sdram`` ran at 255°, the DQ output and enable
flops were fabric flops and the capture registers ran on a separate 135°
clock. Write data setup then had 0.21 ns of margin against an assumed 2.5 ns
from flop to I/O cell, and the release run routed 17 DQ output flops and the
merged enable flop 2.56 to 3.59 ns from their pads, up to 1.09 ns beyond the
assumed 2.5 ns, which that margin could not absorb.

As a count of ``clk_mem`` edges: a READ that enters the controller's command
register at edge c reaches the pad at c + 1, and the SDRAM takes it at the
edge that ``clk_sdram`` launches 3.28 ns later (n). Edge k = n + 2 is launched
3.28 ns after edge c + 3, so the word is taken at edge c + 5, and the
retiming register takes it at edge c + 6. The controller's ``READ_LATENCY``
is therefore 6.

The controller puts a WRITE at least CL + 2 = 5 cycles after a READ on its
outputs (cycles c and c + 5). The SDRAM lets go of DQ at most tHZ after edge
n + CL, which is launched 3.28 ns after edge c + 4, and the FPGA drives DQ
from 2.93 − s ns after edge c + 6, which leaves the margins above. A gap of
CL + 1 would let the two drivers overlap by up to 2.8 ns at the FPGA pads. In
the other direction the FPGA releases DQ one cycle after the last write word,
long before the SDRAM starts to drive tLZ after edge n + CL − 1 of a
following READ.

The top-level testbench models one corner of this budget at the SDRAM pins:
the clock 3.3 ns after its ``clk_sdram`` edge, the command 2.6 ns after its
``clk_mem`` edge, which is as early as the budget allows against that clock,
and write data at 3.95 + 0.6 ns, as late as it allows. ``+sdram_fast`` takes
the fastest pads and traces (clock 2.7 ns, command 2.9 ns, data 2.6 + 0.3 ns,
read data back in 0.3 ns).

Sensor interface timing
~~~~~~~~~~~~~~~~~~~~~~~

The front ends take D[9:2], FV and LV into input registers in the I/O cells
on the rising edge of the pixel clock, which enters on a PCLK pin and reaches
the registers through a global network. We assume a sensor mode that launches
its outputs on the falling edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Pixel clock period
     - 13.47 ns (74.25 MHz)
     - specification
   * - Pixel clock high time
     - 45 to 55% of the period
     - assumed
   * - Sensor output valid after the falling edge
     - 0.5 to 4.0 ns
     - assumed
   * - Board trace, any sensor line
     - 0.2 to 0.5 ns
     - assumed
   * - PCLK pin to the input registers
     - 1.90 to 2.99 ns
     - LVCMOS18 input buffer 1.15 to 1.24 ns (database), routing to the
       global buffer (routed), clock network (assumed)
   * - D, FV, LV pad to input register
     - 1.20 to 1.29 ns
     - input buffer (database) and routing 0.05 ns, with setup 0.32 ns and
       hold 0.26 ns

The data is launched on the falling edge and taken on the next rising edge,
so setup has the low time of the clock and hold the high time.

.. list-table:: Sensor margins, each camera, seeds 1 and 2
   :header-rows: 1

   * - Check
     - Margin
   * - Setup at the input register
     - 2.05 ns
   * - Hold at the input register
     - 4.21 ns

USB FIFO interface timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO chip drives ``usb_clkout``, and every USB pin passes one fabric
flop of the link layer on ``clk_usb``. None of them is in an I/O cell, so
their routing varies with placement. The chip is an assumed FT245-style
synchronous FIFO.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - CLKOUT period
     - 16.67 ns (60 MHz)
     - specification
   * - Chip outputs (D, RXF#, TXE#) valid after the rising CLKOUT edge
     - 1.0 to 7.15 ns
     - assumed
   * - Chip input setup and hold (D, RD#, WR#, OE#, SIWU#)
     - 7.5 ns, 0 ns
     - assumed
   * - Board trace, any USB line
     - 0.2 to 0.5 ns
     - assumed
   * - CLKOUT pin to the link registers
     - 1.67 to 2.72 ns
     - LVCMOS33 input buffer 0.92 to 0.97 ns (database), routing to the global
       buffer (routed), clock network (assumed)
   * - D, RXF#, TXE# pad to link register
     - 2.05 to 3.00 ns (seed 1), 2.07 to 3.05 ns (seed 2)
     - input buffer (database), routing
   * - Link register clock to D, RD#, WR#, OE#, SIWU# pads, and to D driven
     - 2.92 to 5.16 ns (seed 1), 3.20 to 4.97 ns (seed 2)
     - flop and LUT delays and output buffers (database), routing

.. list-table:: USB FIFO margins, seeds 1 and 2
   :header-rows: 1

   * - Check
     - Seed 1
     - Seed 2
   * - Input setup at the link registers
     - 7.89 ns
     - 7.84 ns
   * - Input hold at the link registers
     - −0.20 ns
     - −0.18 ns
   * - Output setup at the FIFO chip
     - 0.29 ns
     - 0.47 ns
   * - Output hold at the FIFO chip
     - 4.99 ns
     - 5.27 ns

Input hold is not met. CLKOUT reaches the link registers through the input
buffer and the global network up to 3.2 ns after it leaves the chip, and the
chip may change its outputs 1.0 ns after that edge, so the new byte can reach
a register before the clock edge that should still see the old one. The usual
cures are a fixed input delay on D, RXF# and TXE# (a ``DELAYG`` in the I/O
cell, whose delay then needs a figure of its own because the timing database
has none), or a PLL on CLKOUT whose feedback runs through the global network
and so cancels its delay. The second also helps output setup, which is thin
because the link's output flops are fabric flops up to 2.2 ns of routing from
their pads. Those flops cannot move into the I/O cells as they are, because
the link layer also reads them back. Both figures rest on the assumed clock
network delay and chip timing, so the chip's data sheet must be checked
first.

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
     - ``clk_mem_rd`` (``clk_mem``)
     - no register, the controller marks every read word taken in it as an
       error
   * - ``rst_sdram_power_n``
     - PLL not locked, ``board_reset_n``
     - ``clk_mem``
     - the ``sdram_cke`` output register only
   * - ``rst_pix_l_n``
     - PLL not locked, ``board_reset_n``, ``CONTROL`` left pixel bit
     - ``clk_pix_l``
     - the left front end, monitor toggle included
   * - ``hold_pix_l_n``
     - ``rst_pix_l_n`` directly, and ``camera_lost[0]`` through its own
       synchronizer
     - ``clk_pix_l``
     - the left front end except its monitor toggle, released in the same
       cycle as ``rst_pix_l_n`` after a pixel reset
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
``FREQUENCY PORT`` and two PLL outputs with ``FREQUENCY NET``. The pixel
clocks are constrained at their maximum. The memory clocks are written as
133.334 MHz, just above the real 133.333 MHz, to keep rounding from loosening
the period. The nets ``clk_core`` and ``clk_mem`` must keep these names in
``lapwing_top``, because nextpnr ignores a constraint on a net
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
   * - ``FREQUENCY NET "clk_mem" 133.334 MHz``
     - 7.5 ns

nextpnr would derive the PLL output constraints from the input constraint and
the divider settings, but it derives none for a net that already has an
explicit one. It acts only on ``FREQUENCY``, ``LOCATE``, ``IOBUF`` and
``SYSCONFIG`` and skips other LPF commands without a message. The LPF holds
no input or output delay constraint. The external interfaces are budgeted
from the routed design instead, as the interface timing sections above
describe. ``scripts/check_pins.py`` places a stub with every pin through
nextpnr and fails on any warning, which catches a constraint on a missing net.
Its comparison of the pin table with the ports of ``lapwing_top`` catches a
misspelt port.
