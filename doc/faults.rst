Planted faults
==============

CI plants bugs in copies of the tree and fails unless our checks catch every
one of them. Each bug is a row of ``faults/table.csv``: one line of a
committed file, an operator from a fixed list, the exact text of the line
before and after, and the make target that must fail because of it.
``scripts/faults.py`` draws the rows, and ``make faults`` plants each row in
its own copy of the tree and runs its check there. The real tree is never
touched.

Drawing rows
------------

``make faults-draw N=3`` appends three rows. ``SEED=...`` fixes the random
seed, otherwise one is chosen and written into every new row. A draw only
adds rows, so the bytes of earlier rows never change. Faults come from the
committed version (``HEAD``) of the files below, each with the check that
must catch it.

.. list-table::
   :header-rows: 1

   * - Files
     - Check
     - Built before the check by
   * - ``rtl/core/lw_score_pipeline.sv``
     - ``unit-score``
     - both Verilator models of the testbench
   * - ``rtl/core/lw_descriptor_sampler.sv``
     - ``unit-desc``
     - both Verilator models of the testbench
   * - ``rtl/core/lw_reg_boundary.sv``
     - ``unit-reg-boundary unit-registers``
     - Verilator lint of the file
   * - ``rtl/core/lw_registers.sv``
     - ``unit-registers``
     - Verilator lint of the file
   * - ``rtl/shell/lws_sdram*.sv``, ``lws_tile_map.sv``, ``lws_read_fifo.sv``, ``lws_replay_engine.sv``,
       ``lws_patch_engine.sv``
     - ``unit-sdram``
     - Verilator lint of the file
   * - ``rtl/shell/lws_capture*.sv``, ``lws_async_fifo.sv``, ``lws_toggle_sync.sv``, ``lws_handshake_sync.sv``,
       ``lws_slot_choice.sv``
     - ``unit-capture``
     - Verilator lint of the file
   * - ``rtl/core/lw_topk.sv``, ``lw_topk_array.sv``
     - ``unit-topk``
     - both Verilator models of the CI suite (ASIC cells with K = 512, FPGA cells with K = 560)
   * - ``rtl/core/lw_matcher.sv``, ``lw_descriptor_store.sv``, ``lw_similarity_array.sv``,
       ``lw_row_reducer.sv``, ``lw_match_filter.sv``
     - ``unit-array``
     - both Verilator models of the CI suite (ASIC cells with K = 512, FPGA cells with K = 560)
   * - ``rtl/core/lw_scheduler.sv``, ``lw_frame_timer.sv``, ``lw_timestamps.sv``, ``lw_camera_monitor.sv``
     - ``unit-sched``
     - Verilator lint of the file
   * - ``rtl/shell/lws_host_*.sv``, ``lws_usb_link.sv``, ``lws_result_dma.sv``, ``lws_sync_fifo.sv``,
       ``lws_trace.sv``
     - ``unit-host``
     - Verilator lint of the file
   * - ``model/src/*.cpp``
     - ``cmodel-test``
     - ``make cmodel``
   * - ``constraints/pins.csv``
     - ``pins``
     - nothing (the LPF is regenerated instead)
   * - ``constraints/lapwing.lpf``, ``FREQUENCY`` lines only
     - ``pins``
     - nothing
   * - ``rtl/shell/lws_pll.sv``, the ``_DIV``, ``_CPHASE`` and ``_FPHASE`` parameters of ``EHXPLLL`` only
     - ``check-clocks``
     - nothing
   * - ``mk/top.mk``, the ``TOP_DEVICE`` line only
     - ``check-flow``
     - nothing

A group holds the unit's own sources that its test compiles, without the
package and the generic cells. A file that two tests compile goes to the one
that tests it directly (``lws_async_fifo.sv`` has its own testbench in
``unit-capture``, so it is not in the host group).

The last four groups are constraints and flow settings. If the table holds
no live row in any of them, the first new row is drawn there. The other rows go to the
groups that hold the fewest rows of the table, picked at random among equals,
so a group new to the table gets a row before any other group gets another
one. In a group we pick a file, then a line among those where some operator
applies, then an operator and a place on that line. Every line has the same chance whatever its number of
operators. Comments, strings, simulation-only code (``ifndef SYNTHESIS``,
system tasks and assertions), module parameters, declared widths and
part-select bounds are never drawn, because a change there is either
invisible to the hardware or a lint error. The PLL group is the exception:
its lines are the divider and phase values given to ``EHXPLLL``, because
those values are the clock settings.

A candidate is drawn again when it is already in the table, when its line
cannot be told from another line, or when the planted copy does not build.
The log of the draw lists every candidate that was thrown away and why.

.. list-table:: Operators
   :header-rows: 1

   * - Operator
     - Fault
   * - ``cmp-invert``
     - ``==`` and ``!=``, ``<`` and ``>=``, ``>`` and ``<=`` are exchanged
   * - ``cmp-strict``
     - ``<`` and ``<=``, ``>`` and ``>=`` are exchanged
   * - ``const-off-by-one``
     - a decimal constant gets one more or one less, within its declared width
   * - ``sum-drop-term``
     - the right-hand term of a sum is dropped
   * - ``cond-stuck-0``
     - the condition of an ``if`` becomes false
   * - ``sub-swap``
     - the operands of a subtraction are swapped
   * - ``reset-delete``
     - an assignment in a reset branch is deleted
   * - ``shift-by-one``
     - a constant shift amount gets one more or one less
   * - ``and-or-swap``
     - ``&&`` and ``||`` are exchanged
   * - ``freq-change``
     - a clock frequency is scaled by 0.9 or 1.1
   * - ``locate-move``
     - a pin moves to another free site of its bank
   * - ``iotype-change``
     - the I/O standard changes between LVCMOS18 and LVCMOS33
   * - ``line-drop``
     - a pin row is dropped

The list is fixed. A new operator can only be added at its end, so that
existing rows keep their meaning.

Planting a row
--------------

Every row gets a copy of the tracked files in ``build/faults/<id>/`` with an
empty ``build/`` of its own, so every build in it starts cold. The recorded
line is then looked up in the copy. An exact copy of it is accepted
anywhere in the file. A rewritten line must still be at least 80% similar to
the recorded text and sit among neighbours that are at least 50% similar to
the recorded ones. On a rewritten line the changed text is planted at its
occurrence nearest to the old place. For example, the row planted in
``init_count <= init_count - 1'b1;`` follows the line after it becomes
``init_count_next = init_count - 1'b1;`` one line higher. A pin row is only
followed by its port and bit. A file that is gone is searched for in the
other tracked files of the same type.

A row in ``constraints/pins.csv`` models a wrong edit of the pin table, not a
stale LPF. We therefore run ``scripts/gen_lpf.py`` in the copy after
planting. It refuses to write while its own checks fail, and then the stale
LPF is reported by ``make pins`` as well.

A row in ``constraints/lapwing.lpf`` models the opposite case, a clock
constraint edited by hand in the file that nextpnr reads. The LPF is not
regenerated, and ``make pins`` must report it as stale. Such a row is only
followed by its ``FREQUENCY PORT`` or ``FREQUENCY NET`` name.

``make pins`` also runs two checks of the clock and device settings.
``check-clocks`` (``scripts/check_clocks.py``) reads the PLL settings table
and the constraint list of the clock and reset plan. It compares every
listed ``EHXPLLL`` parameter with ``lws_pll.sv``, derives the phase detector
and VCO frequencies, each output's frequency and its phase from the dividers
(``CPHASE = DIV − 1`` is zero, a ``CPHASE`` step is one VCO period and an
``FPHASE`` step an eighth of one) and compares them with the plan and with
the ``FREQUENCY_PIN`` attributes, and compares every ``FREQUENCY`` line of the
LPF with the plan. A PLL net constraint may sit at most 0.01% above its
clock and never below it. ``check-flow`` (``scripts/check_flow.py``) decodes
the part number of the README (LFE5U-85F-8BG554 gives ``--85k --package
CABGA554 --speed 8``) and compares it with ``TOP_DEVICE`` as make expands it
and with every device option written in ``mk/``, ``syn/`` and ``scripts/``.
A PLL row is followed only by its parameter name, and a flow row only by the
``TOP_DEVICE`` line.

Judging
-------

For every make target named in the rows, ``make faults`` also runs the
target in an unplanted copy. A fault counts as caught only where that
baseline passes. Rows run side by side, ``FAULTS_JOBS`` at a time (4 by
default). Each prints one line, and the run ends with ``N passed, N failed``
over rows and baselines.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Meaning
     - Counts as
   * - caught
     - the planted copy builds and its check fails
     - passed
   * - missed
     - the planted copy builds and its check passes
     - failed
   * - does not build
     - the build before the check fails
     - failed
   * - anchor lost
     - the line is not found again, or its fault text is gone from it
     - failed
   * - unjudged
     - the check also fails without the fault
     - failed
   * - baseline fails
     - a check fails on the unplanted tree
     - failed

Rows marked ``equivalent`` or ``retired`` are listed but not run. The logs of
each row and baseline are in ``build/faults/<id>.log`` and
``build/faults/baseline-<target>.log``, and the outcomes in
``build/faults/results.csv``. ``make faults FAULTS_RECORD=1`` writes caught or
missed into the status column of the table. Nothing else in the table is
ever rewritten by the script.

A missed row is a gap in a test, and the test is fixed. If the fault can be
shown to change no output, its status becomes ``equivalent`` with the
argument in the note column, it stays in the table, and one more row is
drawn. A row is retired, with the reason in its note, only when the planted
copy no longer builds or the logic of its line has been deleted.

Current table
-------------

The sixteen rows below were drawn in five draws. F6 was shown equivalent after
the first run and F7 was drawn in its place. F8 to F11 (seed 3729415597) and
F12 to F15 (seed 3735893993) went to groups that had no row yet, so every
group now holds one. F15 was retired when the ``clk_mem_rd`` line left the
constraint file, because read capture moved onto ``clk_mem`` in the I/O
cells, and F16 (seed 2990001906) was drawn into the same group.

.. list-table::
   :header-rows: 1

   * - Row
     - Line
     - Operator
     - Check
     - Status
   * - F1
     - ``pins.csv``, ``cam_l_data[8]`` to LVCMOS33
     - ``iotype-change``
     - ``pins``
     - caught (one I/O type per bank)
   * - F2
     - ``lws_sdram_ctrl.sv``, ``init_count - 1'b1`` swapped
     - ``sub-swap``
     - ``unit-sdram``
     - caught
   * - F3
     - ``lw_registers.sv``, event counters' ``if (!rst_n)``
     - ``cond-stuck-0``
     - ``unit-registers``
     - caught
   * - F4
     - ``lw_reg_boundary.sv``, ``else if (clk_div_en)``
     - ``cond-stuck-0``
     - ``unit-reg-boundary unit-registers``
     - caught
   * - F5
     - ``lw_descriptor_sampler.sv``, ``RunDone = 2'd2`` to ``2'd1``
     - ``const-off-by-one``
     - ``unit-desc``
     - caught
   * - F6
     - ``lw_score_pipeline.sv``, reset value of ``threshold``
     - ``const-off-by-one``
     - ``unit-score``
     - equivalent
   * - F7
     - ``topk.cpp``, key order of the global list inverted
     - ``cmp-invert``
     - ``cmodel-test``
     - caught
   * - F8
     - ``lws_toggle_sync.sv``, ``else if (source_event)``
     - ``cond-stuck-0``
     - ``unit-capture``
     - caught
   * - F9
     - ``lw_topk_array.sv``, bank heads chosen by ``i % BankLength != 0``
     - ``cmp-invert``
     - ``unit-topk``
     - caught
   * - F10
     - ``lw_similarity_array.sv``, ``if (clk_en && chain_load)``
     - ``cond-stuck-0``
     - ``unit-array``
     - caught
   * - F11
     - ``lws_host_core.sv``, ``response_ready || abandoned`` to ``&&``
     - ``and-or-swap``
     - ``unit-host``
     - caught
   * - F12
     - ``mk/top.mk``, ``TOP_DEVICE`` with ``--speed 7``
     - ``const-off-by-one``
     - ``check-flow``
     - caught
   * - F13
     - ``lw_camera_monitor.sv``, ``if (toggle_edge)`` of the silence counter
     - ``cond-stuck-0``
     - ``unit-sched``
     - caught
   * - F14
     - ``lws_pll.sv``, ``CLKOS_CPHASE(5)`` to ``6``
     - ``const-off-by-one``
     - ``check-clocks``
     - caught
   * - F15
     - ``lapwing.lpf``, ``clk_mem_rd`` at 120.001 MHz
     - ``freq-change``
     - ``pins``
     - retired
   * - F16
     - ``lapwing.lpf``, ``cam_l_pclk`` at 66.825 MHz
     - ``freq-change``
     - ``pins``
     - caught

F6 changes a value that is never read. ``threshold`` is loaded in the same
branch as ``region_last_column``, which resets to zero and keeps every pixel
out of the candidate region until ``frame_start`` loads both.

F2 and F3 were not caught in the first run. F2 could not be judged because
``unit-sdram`` failed in a fresh tree, where its recipe wrote a log before
making the log's folder. F3 was a real gap, since the register testbench never reset the event
counters after they had counted. Both tests were fixed, and both rows are now
caught.

The last run of all fourteen live rows and their thirteen baselines (commit
b0c30fe) took 1,346 s with four jobs, on a machine that other runs kept at a
load of 17 to 35 on its 15 cores. The check of every row failed, but the
``unit-capture`` and ``unit-sched`` baselines ran past their own 90 s time-
outs in that load, so F8 and F13 could not be judged there (``23 passed, 4
failed``). A second run of F8 and F13 with their two baselines, with two jobs
at a lower load, caught both (285 s, ``4 passed, 0 failed``), and the statuses
in the table come from the two runs. The run before, of ten rows on a quieter
machine, took 436 s. The four new rows in constraints and flow settings take a
few seconds each, while F13 adds a ``unit-sched`` baseline and row of about
116 s each on a quiet machine, so the whole run is expected near its budget of
8 minutes. That has not been measured on a quiet machine. The slowest jobs
were F11 and the ``unit-host`` baseline (396 and 286 s) and the
``unit-capture`` baseline and F8 (360 and 353 s). F11 runs long because the
planted host testbench stops answering after its trace tests fail and is ended
by its 90 s time-out.
