Release checks
==============

CI keeps to what fits in twenty minutes. The full-size work that a release
needs runs outside it, from a clean checkout, under ``make release``. The
target first builds what the parts share (the top-level testbench, the model
scenes and the synthesized netlist), then runs the parts in five chains side
by side: the rate run, the full-size run, place and route followed by the
checks of the routed design and the pack, coverage, and the pin, netlist and
four-state checks. Every part runs, even after one of them has failed, keeps
its output in ``build/release/<part>.log`` and its exit status in
``build/release/status/<part>``, and the target ends with one line
``N passed, N failed`` over the parts. ``build/release/times.txt`` gives each
part's wall time. Each part is also a make target of its own and ends the
same way. The rate run is the longest chain, so a release takes about three
hours.

.. list-table::
   :header-rows: 1

   * - Target
     - What it shows
     - It fails when
   * - ``top-full``
     - 1280 × 800 pairs through the top-level testbench, every record equal to
       the model's
     - any record differs or is missing
   * - ``top-rate``
     - 62 triggers at 1280 × 800 and 60 frames/s: every admission interval,
       the dropped-pair count, port rates, bus use per pair cycle and per
       1 ms window, the descriptor phase and the array's busy fraction, with
       every record equal to the model's (about 2.6 hours)
     - a figure is outside its bound, a record differs, or the run does not
       finish
   * - ``pins``, ``pins-top``
     - every port of ``lapwing_top`` has its site and I/O standard, and the
       constraints apply to nets that exist
     - see Pin and bank plan
   * - ``release-pnr``
     - place and route on four seeds, each clock and hold met
     - the committed seed misses a clock or a hold path, or all three others do
   * - ``release-crossings``
     - every clock crossing is in the crossing table, ends in a synchronizer
       and meets its bound in the routed design, and every pad register of
       ``constraints/io_registers.csv`` sits in its pad's I/O cell
     - a crossing is unlisted, unsynchronized or too slow, a table row
       matches nothing, or a pad register is missing from its I/O cell or on
       another clock
   * - ``release-interfaces``
     - the SDRAM, sensor and USB FIFO budgets of the clock and reset plan,
       computed from the routed pad paths of the committed seed
     - any margin is negative, or a pad path or figure is missing
   * - ``release-timing``
     - setup Fmax of every clock on the four seeds, the hold violations that
       nextpnr reports, and the hold margins of the pads
     - a clock misses setup on a seed, nextpnr reports a hold violation, a
       pad hold margin is negative, or a log, report or section is missing
   * - ``release-coverage``
     - line coverage of the RTL by the top-level testbench
     - the total is below 90%
   * - ``release-netlist``
     - the synthesized netlist runs one short pair and returns a record equal
       to the model's
     - the record is missing or differs
   * - ``release-fourstate``
     - no control output of ``lw_core`` is unknown after reset
     - any control output is X or Z in any cycle after reset
   * - ``release-pack``
     - the routed design of the committed seed packs into a bitstream
     - ``ecppack`` fails or writes nothing

A check that cannot run counts as failed. A missing tool, report, section or
result line, a crash and a time-out all fail their part.

Place and route
---------------

The committed seed is the number in ``syn/seed.txt``. The three others are
the first three of 1 to 4 that differ from it. All four run side by side
(``RELEASE_JOBS``, 4 by default) on the netlist that ``make synth`` leaves,
with the device, package, speed grade, placer and constraint file of the CI
flow. No option that lets timing fail or leaves a port unconstrained is
given.

nextpnr exits non-zero on a failed clock or hold path. That status is kept
and the other seeds run on, so all four are reported. A seed that runs past
``RELEASE_PNR_TIMEOUT`` (90 minutes) is stopped and fails. The summary
(``build/release/pnr/summary.txt``) lists each seed's final Fmax per clock
against its target, the hold violations and the nextpnr status. A seed is met
when every clock passes, there is no hold violation, no other error and the
status is zero. nextpnr prints its hold-violation count only when it is above
zero, so a clean seed has no such line and counts as zero. The part passes
when the committed seed is met and at least one other seed is met.

Clock crossings
---------------

``scripts/check_crossings.py`` reads the routed netlist (``--write``) and the
timing report (``--report``) of the committed seed. It finds every path that
starts at a register on one clock and ends at a register on another, through
any number of LUTs. Registers are the
slice flops, the distributed-RAM cells (on their write clock), the block-RAM
ports and the I/O registers. Paths from a pin are not register paths, and the
asynchronous inputs (``imu_sync``, the sensor ``scl`` and ``sda``) are covered
by the synchronizers named in the clock and reset plan.

Each path must match a row of ``crossings/table.csv``. A row gives the two
clocks, the kind of crossing, glob patterns on the launching and capturing
cell or net names, and the bound on the routed delay. The first matching row
takes the path. The kind sets what the end of the path must be.

.. list-table::
   :header-rows: 1

   * - Kind
     - The path must end on
   * - ``sync``
     - the data input of a flop of an ``lw_sync_cell`` instance (the flop's
       source location in the netlist is ``lw_sync_cell.sv``)
   * - ``memory``
     - a register named by the row, and start at a distributed RAM (a FIFO
       read)
   * - ``handshake``
     - a register named by the row, for a bus that is held stable from before
       its request toggle is launched
   * - ``reset``
     - the asynchronous reset input of a flop of ``lws_reset_sync`` or
       ``lw_sync_cell``, for a reset that is asserted asynchronously and
       released through the target's synchronizer

The routed delay of a path is the clock-to-output time of its launching
register, plus the routing of every net on the path to the pin it enters, plus
the delay of every LUT on the way. The routing comes from nextpnr itself. The
script loads the routed netlist into nextpnr with ``--run`` and a short Python
script that writes the routed delay of every arc from a net's driver to each
of its sinks (``build/release/route_delays.json``). The report's own net
section (``--detailed-timing-report``) is no source for it, because it holds
arrival times, and only for about 28,000 of the design's nets. Cell delays are
not in the routed netlist, so each LUT arc is charged the largest delay that
the report's critical paths show for that arc, or the largest LUT delay of all
when the arc does not appear there. Clock-to-output times come from the same
paths, per cell type. nextpnr has no write-clock arc on a distributed-RAM
output, so we charge its read the largest clock-to-output time plus the
largest LUT delay. That figure is assumed. The setup time of the capturing
register is not included, as in the bounds of the clock and reset plan.

Synthesis often names a cell after the logic that it feeds, so a pattern is
matched against the cell name, the names of its output net and its source
locations, written ``src:file:line`` (for example
``src:rtl/shell/lws_reset_sync.sv*``).

The part also fails when a row matches no path, so a renamed signal cannot
leave a stale row behind. ``--paths`` writes every crossing path found with its
row and delay to ``build/release/crossing_paths.csv``.

Pad registers
~~~~~~~~~~~~~

``scripts/check_io_registers.py`` reads the routed netlist of the committed
seed and ``constraints/io_registers.csv``, which names for each port (or a
range of its bits) the registers that must sit in the pad's I/O cell and the
clock of that cell. nextpnr packs a flop into an I/O cell only when the flop
is an I/O register primitive (``IFS1P3DX``, ``OFS1P3DX``, ``OFS1P3BX`` and
their kin, which synthesis marks ``syn_useioff``) and drives that one pad and
nothing else, or takes its data from that pad alone. The script finds the I/O
cell at the site of each pad and reads what the packer left there. An output
register shows as the buffer's output taken from the cell (``DATAMUX_OREG =
IOLDO``), a tristate register as ``TRIMUX_TSREG = IOLTO``, an input register
as ``FF.INREGMODE = FF`` with ``INFF`` connected, and the ``ODDRX1F`` as mode
``IDDRX1_ODDRX1``. It also fails a pad that a fabric flop drives directly.
``--list`` writes every checked pad with its site, I/O cell, registers and
clock to ``build/release/io_registers.csv``.

Interface budgets and hold
--------------------------

``scripts/pad_timing.py`` computes the SDRAM, sensor and USB FIFO margins of
the clock and reset plan from the routed netlist of the committed seed. Each
pad path adds the routed delays that nextpnr gives (read with the same
``--run`` script as the crossing check), the I/O register and buffer delays of
the Trellis timing database for speed grade 8, and the assumed figures of
``constraints/io_budget.csv``. The phase of ``clk_sdram`` is read from the
PLL's parameters in the netlist. Every margin is printed, and the part fails
on a negative one. The pad delays and margins go to
``build/release/pad_timing.json``.

``scripts/timing_summary.py`` reads the log and report of each of the four
seeds. It takes the routed Fmax of every clock from the last block of the log,
checks it against the report's ``fmax`` section, and counts the hold
violations that nextpnr lists. What nextpnr does not check for hold is
covered elsewhere, and the part says so in its output.

.. list-table::
   :header-rows: 1

   * - Hold of
     - Checked by
   * - paths inside one clock
     - nextpnr, with the global clock networks taken as having no delay, so
       clock skew is not in it
   * - paths between two clocks
     - not needed, because each crossing ends in a synchronizer or a FIFO
       whose pointers are bounded by the crossing check
   * - pad paths (SDRAM, sensors, USB FIFO)
     - ``pad_timing.py``, whose hold margins this part reads again and fails
       on when negative or missing

Coverage
--------

``scripts/coverage.py`` builds the top-level testbench with the options of
``make top-short`` plus ``--coverage-line``, runs the short, tiny, memory-reset
and full cases two at a time, each in a copy of its scene folder, and merges
their coverage files with ``verilator_coverage``. It counts the instrumented
lines of every file under ``rtl/core``, ``rtl/shell`` and ``rtl/cells``, prints
them per file and in total (``build/release/coverage/summary.txt``), and fails
below the threshold (``RELEASE_COVERAGE_THRESHOLD``, 90). A run that ends
without a coverage file fails too.

Netlist smoke test
------------------

The top-level testbench reaches into ``lapwing_top`` for its checks and cannot
take a flat netlist, so the netlist runs in a reduced harness,
``tb/netlist/tb_netlist.sv``. It drives only the pins, with the sensor, SDRAM
and USB host models and the board delays of the top-level testbench. The one
exception is the drive of the two bidirectional buses, which is read from the
pad flops (``sdram_data.pad_out``, ``sdram_data.pad_release``,
``usb_data_pads.pad_release``) because Verilator does not resolve a
high-impedance state. The harness reads the ID register, programs the 128 × 64
tiny case and reads the ring until the first record has come.
``tb/top/compare_records.py`` then compares that record with the model.

The netlist is the JSON of ``make synth`` written out as Verilog by yosys. It
is simulated with the ECP5 cell models that yosys installs, read from
``yosys-config --datdir`` at run time. yosys ships ``EHXPLLL``, ``ODDRX1F``
and ``MULT18X18D`` only as black boxes, so ``tb/netlist/ecp5_models.sv``
models them: the PLL from its divider and phase settings, the output DDR cell,
and the multiplier in its unregistered mode, the only one that synthesis uses.
The same file replaces the library's ``TRELLIS_IO``, whose test of ``T``
against Z makes Verilator reject the pad as a tristate port. It is read first,
and Verilator keeps the first of two modules with one name.

Four-state run
--------------

Icarus cannot elaborate ``lapwing_top`` as it stands, because
``lws_slot_table`` indexes its per-slot arrays with loop variables in a way
that Icarus 13 rejects as a non-constant select. The run therefore takes
``lw_core`` with the FPGA cell mappings. ``tb/fourstate/make_bench.py`` writes
the testbench from the port list of ``lw_core``. Every flop and RAM starts as
X, as Icarus gives it. Reset is held for 8 cycles with every input at zero.
The inputs stay at zero for 200 more cycles and are then driven with random
values (valid 30% and ready 70% of the cycles), 20,000 cycles in all. On every
falling clock edge after reset each output is tested with ``(^value) ===
1'bx``, which is also true for Z and avoids the ``$isunknown`` fault of Icarus
13 on concatenations. Outputs whose names mark a transfer or a request
(``valid``, ``ready``, ``request``, ``last``, ``trigger``, ``camera_lost``,
``pair_admitted``, ``register_phase``) are control outputs and fail the run.
Unknown data outputs are listed only.

Bitstream
---------

``release-pack`` runs ``ecppack`` on the routed configuration of the committed
seed. It does not depend on timing, so a seed that misses a clock still packs.

Not checked here
----------------

The rates at full length are the job of ``top-full`` and its records. It
compares every record with the model but does not measure the admission
interval or the bus use per port, so the 40 pairs per second are not shown by
this target yet. The interface budgets rest on the assumed figures of
``constraints/io_budget.csv``, and on a clock network delay that neither
nextpnr nor the timing database gives.

Each check seen to fail
-----------------------

Every check was run once on an input that it must reject. None of these
inputs is kept in the tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``release-pnr``
     - the real routed seeds, and a log with a hold-violation line added
     - the failed ``clk_mem`` fails the committed seed and the others, and
       the added line counts as 3 violations on its seed
   * - ``release-crossings``
     - the crossing table without the row of the capture write pointers
     - 20 unlisted crossings, ``27 passed, 1 failed``
   * - ``release-crossings``
     - the bound of that row cut from 13.4 to 1.0 ns
     - its 20 paths (1.11 to 1.33 ns) exceed it, ``28 passed, 1 failed``
   * - ``check_crossings.py``
     - a small two-clock design with one flop sampled directly in the other
       domain, first unlisted and then listed as ``sync``
     - an unlisted crossing, then "does not end on the data input of an
       lw_sync_cell flop"
   * - ``check_crossings.py``
     - a report without its critical paths, and a table row of an unknown kind
     - each stops with ``0 passed, 1 failed``
   * - ``release-fourstate``
     - ``lw_result_formatter`` with the reset of ``result_valid`` deleted
     - ``result_valid`` unknown in 203 of 20,000 cycles,
       ``17 passed, 1 failed``
   * - ``release-pack``
     - the committed seed's configuration cut to its first 1,000,000 bytes
     - ``ecppack`` aborts and the target fails
   * - ``release-coverage``
     - the threshold raised to 95% on the coverage files of the last run
     - 90.9% is below it, ``4 passed, 1 failed``
   * - ``release-netlist``
     - an empty ring file compared with the tiny case
     - "at least one record compared" fails, ``0 passed, 1 failed``
   * - ``check_io_registers.py``
     - the routed netlist of seed 1 (commit 3ba50fb) with the output register
       of ``sdram_dq[5]`` taken out of its I/O cell, and a small design with
       one output flop in the fabric
     - "no output register in its I/O cell", ``17 passed, 1 failed``, and
       the fabric flop named as driving its pad
   * - ``pad_timing.py``
     - the budget table with tAC raised from 5.4 to 6.0 ns, and with the tHZ
       row deleted
     - read setup at −0.15 ns fails, and "budget table has no figure
       sdram_thz", ``0 passed, 1 failed``
   * - ``timing_summary.py``
     - the seed 1 log with two hold violations added, a log cut before its
       routed Fmax lines, and a missing pad result
     - each fails its run or its pad line

Last run
--------

The parts were run on commit ``7b916ce`` with the integration work of that
moment on top (17 changed and 15 new files, among them the frame scheduler
and the memory-side slot table), copied once so that every part saw the same
sources. ``top-full``, ``pins`` and ``pins-top`` were not run as part of it.
Synthesis gave 26,684 LUT4, 4,138 CCU2C, 27,635 flops, 127 DP16KD, 113
TRELLIS_DPR16X4 and 81 MULT18X18D.

.. list-table::
   :header-rows: 1

   * - Clock (target)
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk_core`` (50 MHz)
     - 59.32
     - 60.18
     - 59.29
     - 58.87
   * - ``clk_mem`` (133.35 MHz)
     - 92.47
     - 86.99
     - 87.84
     - 88.75
   * - ``clk_mem_rd`` (133.35 MHz)
     - 149.08
     - 141.36
     - 138.01
     - 136.05
   * - ``clk_pix_l`` (74.25 MHz)
     - 114.73
     - 127.73
     - 119.96
     - 142.31
   * - ``clk_pix_r`` (74.25 MHz)
     - 99.71
     - 97.11
     - 103.17
     - 101.14
   * - ``clk_usb`` (60 MHz)
     - 94.02
     - 88.62
     - 89.38
     - 90.79

``clk_mem`` fails on every seed, so ``release-pnr`` fails (``0 passed, 2
failed``). No seed has a hold violation. The worst ``clk_mem`` path of the
committed seed runs from the host bridge's ring-register write through the
carry chain of the ring-address compare into ``ring_advance``
(``lws_host_memory``), about 10.8 ns. The seeds took 24 to 57 minutes each,
four side by side.

``release-crossings`` found 655 crossing paths in the committed seed. Every
one is listed and synchronized, and all 28 rows meet their bounds (the
closest is the read-data retiming, 1.53 ns against 2.2 ns). The DQ flop check
fails. 17 of the 32 ``sdram_data.pad_out`` flops reach their pads in 2.56 to
3.59 ns, above the 2.5 ns that the output budget assumes. The 32 enable flops
were merged by synthesis into one, ``sdram_data.pad_release[0]``, which drives
all 32 pads and reaches 18 of them in 2.67 to 3.16 ns.

``release-coverage`` measured 90.9% (3,891 of 4,279 lines) over the short,
tiny, memory-reset and full cases, so it passes. The files below 75% are
``lws_trace`` (47.8%), ``lws_host_packets`` (65.3%), ``lw_camera_monitor``
(71.4%), ``lws_host_core`` (72.3%) and ``lw_registers`` (74.5%). Every one of
these runs failed its own DQ contention check (``DQ driven by the SDRAM and
the FPGA``), which the coverage figure does not depend on.

``release-netlist`` fails. The netlist model built in about 9 minutes on
three cores and runs at about 20 µs of simulated time per second. Through the
netlist the PLL locked, the ID register read back ``LWKP`` over the USB FIFO,
every register write of the core window was answered and both sensors sent
their frames, but no record reached the ring in 24 ms of simulated time. A
5 ms rerun shows why. The SDRAM model saw 570 refreshes and not one activate,
read or write, so the captured frames never reached the memory. The cause is
not traced yet. The block-RAM model of the library in the 36-bit mode that
the capture FIFOs use, and the pixel-side input registers, are the first
suspects.

``release-fourstate`` passed 18 of 18 control outputs over 20,000 cycles. The
data outputs ``patch_req_camera``, ``patch_req_slot``, ``patch_req_x0``,
``patch_req_y0`` and ``trace_tap`` stay unknown in every cycle, because no
patch request and no trace sample was made. ``release-pack`` wrote a
2,222,111-byte bitstream.
