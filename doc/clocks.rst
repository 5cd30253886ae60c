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

The FIFO chip drives ``usb_clkout``, which reaches ``clk_usb`` through its
PCLK pin and a global network. Every other USB pin is registered in its own
I/O cell on ``clk_usb``. D, RXF# and TXE# pass the cell's input delay line
into an input register, and D, RD#, WR#, OE# and SIWU# leave from an output
register, with a tristate register on each D pad. The link layer reads RD#,
WR# and OE# back, so it keeps fabric copies that take the same inputs as the
I/O-cell registers, and the pins behave exactly as they did with fabric flops.
Each I/O-cell register is a primitive with ``keep``, one per pad, like the
SDRAM DQ registers. The chip is an assumed FT245-style synchronous FIFO.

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
   * - CLKOUT pin to the I/O registers
     - 1.67 to 2.72 ns
     - LVCMOS33 input buffer 0.92 to 0.97 ns (database), routing to the global
       buffer (routed), clock network (assumed)
   * - D, RXF#, TXE# pad to input register, without the delay line
     - 0.97 to 1.02 ns
     - input buffer (database) and routing, with register setup 0.32 ns and
       hold 0.26 ns
   * - One tap of the input delay line
     - 15 to 40 ps
     - assumed
   * - ``clk_usb`` edge to the D, RD#, WR#, OE# and SIWU# pads, and to D
       driven
     - 2.93 to 3.36 ns
     - output or tristate register, routing and LVCMOS33 buffer (database,
       routed)

Input hold
..........

Times count from a rising CLKOUT edge at the chip. The byte that the chip
launches at that edge leaves 1.0 ns after it at the earliest and reaches the
input register at 1.0 + 0.2 + 0.97 + d, where d is the delay line. The same
edge reaches the register at up to 2.72 + 0.5 = 3.22 ns, and the register
needs its input held 0.26 ns after that. Hold therefore needs d ≥ 3.22 +
0.26 − 2.17 = 1.31 ns. The byte must also be in place 0.32 ns before the next
edge, which reaches the register 16.67 + 1.87 ns after this one at the
earliest, and it arrives by 7.15 + 0.5 + 1.02 + d, so setup needs
d ≤ 9.55 ns.

Before this arrangement the inputs went to fabric flops 2.05 to 3.05 ns from
their pads, and hold was short by 0.20 ns on seed 1. We compared three fixes
on these numbers.

- Input registers in the I/O cells alone. The pad path drops to 0.97 to
  1.02 ns and placement no longer moves it, but hold falls to −1.31 ns,
  because the fabric routing had been the only delay on the data side.
- A PLL on CLKOUT with its feedback through the global network. It cancels
  at most the network delay of 0.5 to 1.5 ns, and CLKOUT would have to move
  to a PLL input pin, since D13 is a PCLK pin only (the spare PLL of the top
  edge is at the upper-left corner, fed from ``ULC_GPLL1T_IN`` in bank 0).
  The Trellis database has no figure for the PLL's phase error, nextpnr does
  not model the compensation, and the PLL would drop ``clk_usb`` and hold its
  domain in reset whenever the chip stops CLKOUT.
- The input delay line of the I/O cell (``DELAYG``) in front of an input
  register. nextpnr packs a ``DELAYG`` whose input comes from a pad and whose
  output feeds that pad's input register into the pad's I/O cell, and with
  ``DEL_MODE = "USER_DEFINED"`` it writes ``DEL_VALUE`` into the cell's
  7-bit delay setting (0 to 127 taps). Every input path is then fixed in the
  silicon.

We take the third. The Trellis database has no figure for the delay line
either. The vendor's simulation model of ``DELAYG`` steps 25 ps a tap, and we
assume 15 to 40 ps because no characterized figure is at hand, so the
device's data sheet must confirm it. Setup has far more room than hold, and
the link uses all 127 taps (``INPUT_DELAY_TAPS`` of ``lws_usb_link``). The
line then adds 1.91 to 5.08 ns, which leaves 0.60 ns of hold and 4.47 ns
of setup. Hold stays met down to 10.3 ps a tap and setup up to 75 ps a tap.
The delay of the line at zero taps is unknown and left out, which can only
add to hold, and setup can take up to 4.47 ns of it.

Output setup
............

With the output and tristate registers in the I/O cells, a pin changes
2.93 to 3.36 ns after its ``clk_usb`` edge on both seeds, because the routing
inside an I/O cell is fixed, against 2.92 to 5.16 ns from the fabric flops
before (seed 1). The chip takes the value at the next CLKOUT
edge, so setup needs 16.67 − 7.5 − (3.22 + 3.36 + 0.5) ≥ 0, which leaves
2.09 ns. The register inputs come from the link logic through the fabric
and are timed by nextpnr as ordinary ``clk_usb`` paths.

.. list-table:: USB FIFO margins
   :header-rows: 1

   * - Check
     - Fabric flops, seeds 1 / 2 of commit 3ba50fb
     - I/O cells, seed 1 of commit 17b3b32
     - I/O cells, seed 2 of commit 17b3b32
   * - Input setup at the input registers
     - 7.89 / 7.84 ns
     - 4.47 ns
     - 4.47 ns
   * - Input hold at the input registers
     - −0.20 / −0.18 ns
     - 0.60 ns
     - 0.60 ns
   * - Output setup at the FIFO chip
     - 0.29 / 0.47 ns
     - 2.09 ns
     - 2.09 ns
   * - Output hold at the FIFO chip
     - 4.99 / 5.27 ns
     - 5.00 ns
     - 5.00 ns

Every margin rests on the assumed clock network delay, chip timing and tap
delay, so the chip's data sheet and the device's must be checked first. The
RTL simulation models the I/O-cell registers as plain flops and the delay
line not at all, so the top-level testbench checks the protocol, not this
budget.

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

The command, bank, address, byte-mask and DQ output-enable registers of the
SDRAM I/O cells have no reset. What they take must therefore never be a mix of
a command and reset values, which could be a READ to a closed bank or an
ACTIVATE to an open one. Two rules keep the mix off the pins. The board and
soft memory resets assert ``rst_mem_n`` at a ``clk_mem`` edge (see Resets),
and the controller clears the registers that the I/O cells sample
synchronously, to NOP, bank and address 0, output enable off and every byte
masked. Those registers therefore change only at clock edges, and the I/O
registers take at every edge either a whole command of the controller's
ordinary stream or the whole NOP. For example, a WRITE in the controller's
output register at the edge where ``rst_mem_n`` falls goes out whole with its
data at the next edge, and NOPs follow until the re-initialization. A loss of
PLL lock still asserts ``rst_mem_n`` at once and can cut a command, because
the clocks cannot be trusted then. The loss of lock and the board reset also
take CKE low at once through ``rst_sdram_power_n``, and the part then sees
the power-up sequence again.

Resets
------

Every domain has its own active-low reset. Each is asserted asynchronously and
released through a synchronizer in its own clock, which also holds it for 16
cycles of that clock after the last source has gone away. A domain whose clock
has stopped therefore stays in reset until the clock returns. The memory reset
is the one exception on assertion: only the loss of PLL lock asserts it
asynchronously. ``board_reset_n`` and the stretched memory soft-reset bit
first pass a two-flop synchronizer in ``clk_mem`` (``lw_sync_cell``, cleared
by the PLL lock) and then assert ``rst_mem_n`` at a ``clk_mem`` edge, two to
three cycles after the source. Release is the same as in every other domain.
``lws_reset_sync`` marks such sources with its ``SYNC_ASSERT`` parameter,
which is zero for every other reset.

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
     - PLL not locked, ``board_reset_n`` and ``CONTROL`` mem bit (both
       asserting at a ``clk_mem`` edge)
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
reset synchronizer directly, apart from ``board_reset_n`` at the memory
reset. A soft-reset bit of ``CONTROL`` leaves the core as a one-cycle
``soft_reset_request`` pulse. The shell stretches it to 16 ``clk_core``
cycles in logic that only the PLL lock and ``board_reset_n`` clear, so the
core reset bit also resets the core cleanly, and then uses it as an
asynchronous source of the target reset, or a synchronous one for the memory
reset. A board reset must be held low for the minimum of ``board_reset_n``
in the interface's pin table to reach the memory domain, because a shorter
pulse can pass the synchronizer unseen. The monitor toggle of a camera is outside the loss hold
because the core would otherwise never see a returning clock.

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
   * - asynchronous
     - ``clk_mem``
     - ``board_reset_n`` into the memory reset
     - ``lw_sync_cell`` in ``lws_reset_sync``, synchronous assertion
     - none, the pin is asynchronous
   * - ``clk_core``
     - ``clk_mem``
     - stretched memory soft-reset bit
     - ``lw_sync_cell`` in ``lws_reset_sync``, synchronous assertion
     - 7.5 ns
   * - every domain
     - every partner domain
     - reset-active levels, ``domain_in_reset``
     - ``lw_sync_cell``
     - one destination period
   * - ``clk_core``
     - pixel, read-capture and USB resets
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
