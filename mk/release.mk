# Release checks, run outside CI from a clean checkout

RELEASE_DIR := $(BUILD)/release
RELEASE_SEED := $(strip $(shell cat syn/seed.txt))
RELEASE_OTHER_SEEDS := $(wordlist 1,3,$(filter-out $(RELEASE_SEED),1 2 3 4))
RELEASE_SEEDS := $(RELEASE_SEED) $(RELEASE_OTHER_SEEDS)
RELEASE_JOBS ?= 4
RELEASE_PNR_TIMEOUT ?= 5400
RELEASE_SYNTH := synth
RELEASE_NETLIST = $(TOP_DIR)/lapwing_top.json

RELEASE_PARTS := top-full top-rate pins pins-top release-pnr release-crossings release-interfaces release-timing \
  release-coverage release-netlist release-fourstate release-pack

.PHONY: release release-k560 release-pnr release-pnr-summary release-crossings release-interfaces release-timing \
  release-coverage release-netlist release-fourstate release-pack release-pnr-seeds

# Every part runs, whatever the one before it gave, and leaves its log and
# its status. The parts share the testbench, the model scenes and the
# synthesized netlist, which are built first, once. Then the chains below run
# side by side, each part of a chain after the one before it, because the
# routed seeds feed crossings, interfaces, timing and pack. The rate run is the
# longest chain, so the release takes about as long as it does.
RELEASE_CHAINS := top-rate top-full release-pnr,release-crossings,release-interfaces,release-timing,release-pack \
  release-coverage pins,pins-top,release-netlist,release-fourstate
RELEASE_PREREQUISITES = $(TOP_TB_DIR)/tb_top synth \
  $(foreach case,rate full $(RELEASE_COVERAGE_CASES) $(RELEASE_NETLIST_CASE),$(TOP_TB_DIR)/$(case)/model.txt)

release:
	@rm -rf $(RELEASE_DIR)/status $(RELEASE_DIR)/times.txt; mkdir -p $(RELEASE_DIR)/status
	@$(MAKE) --no-print-directory -j$(RELEASE_JOBS) $(RELEASE_PREREQUISITES) > $(RELEASE_DIR)/prerequisites.log 2>&1 \
	  || { echo "FAIL prerequisites (log $(RELEASE_DIR)/prerequisites.log)"; tail -5 $(RELEASE_DIR)/prerequisites.log; }
	@-$(MAKE) --no-print-directory -j$(words $(RELEASE_CHAINS)) $(foreach chain,$(RELEASE_CHAINS),release-chain-$(chain))
	@passed=0; failed=0; \
	for part in $(RELEASE_PARTS); do \
	  status=$$(cat $(RELEASE_DIR)/status/$$part 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then \
	    passed=$$((passed + 1)); echo "ok   $$part"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$part (status $$status, log $(RELEASE_DIR)/$$part.log)"; \
	    tail -5 $(RELEASE_DIR)/$$part.log 2>/dev/null; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The same release at K = 560 in its own folder: its full-size and rate runs,
# and the place-and-route chain on its netlist. Coverage, the netlist smoke
# test and the four-state run are those of K = 512.
release-k560:
	@$(MAKE) --no-print-directory release RELEASE_DIR=$(BUILD)/release-k560 RELEASE_SYNTH=synth-k560 \
	  RELEASE_NETLIST=$(TOP_K560_SYNTH_DIR)/lapwing_top.json \
	  RELEASE_PARTS="top-full-k560 top-rate-k560 release-pnr release-crossings release-interfaces release-timing release-pack" \
	  RELEASE_CHAINS="top-rate-k560 top-full-k560 release-pnr,release-crossings,release-interfaces,release-timing,release-pack" \
	  RELEASE_PREREQUISITES="$(TOP_K560_DIR)/tb_top synth-k560 $(TOP_K560_DIR)/rate/model.txt $(TOP_K560_DIR)/full/model.txt"

release-chain-%:
	@for part in $(subst $(comma), ,$*); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$part > $(RELEASE_DIR)/$$part.log 2>&1; \
	  echo $$? > $(RELEASE_DIR)/status/$$part; \
	  echo "$$part: status $$(cat $(RELEASE_DIR)/status/$$part), $$(( $$(date +%s) - start )) s" >> $(RELEASE_DIR)/times.txt; \
	done

# ------------------------------------------------------------------
# place and route on four seeds

RELEASE_PNR_DIR := $(RELEASE_DIR)/pnr

# nextpnr exits non-zero on a failed clock or hold path. Its status is kept,
# and the run goes on to the next seed, so that all four are reported. The
# netlist is the one that synth leaves, and the recipes name it only when they
# run because mk/top.mk is read after this file.
$(RELEASE_PNR_DIR)/seed%/status:
	@rm -rf $(@D); mkdir -p $(@D)
	timeout $(RELEASE_PNR_TIMEOUT) nextpnr-ecp5 $(TOP_DEVICE) --lpf constraints/lapwing.lpf --json $(RELEASE_NETLIST) \
	  --placer static --pre-place $(TOP_FLOORPLAN) --seed $* --report $(@D)/report.json \
	  --write $(@D)/routed.json --textcfg $(@D)/lapwing.config --log $(@D)/nextpnr.log \
	  > /dev/null 2>&1; echo $$? > $@

release-pnr-seeds: $(foreach seed,$(RELEASE_SEEDS),$(RELEASE_PNR_DIR)/seed$(seed)/status)

# The last Fmax line of each clock is the routed figure. nextpnr prints hold
# violations only when there are some, so a clean seed has no such line.
pnr_seed_summary = awk -v seed=$(1) -v status=$$(cat $(RELEASE_PNR_DIR)/seed$(1)/status 2>/dev/null || echo none) ' \
  /Max frequency for clock/ { \
    split($$0, part, "\047"); name = part[2]; gsub(/\$$glbnet\$$|\$$TRELLIS_IO_IN/, "", name); \
    split(part[3], field, /[ ():]+/); \
    if (!(name in fmax)) order[++count] = name; \
    fmax[name] = field[2]; verdict[name] = field[4]; target[name] = field[6] } \
  /[0-9]+ Hold\/min time violations/ { for (i = 1; i < NF; i++) if ($$(i + 1) == "Hold/min" && $$i > hold) hold = $$i } \
  /^ERROR:/ && !/Max frequency for clock/ && !/Hold\/min time violation/ { other++ } \
  END { \
    ok = (count > 0 && status == "0" && other == 0 && hold == 0); \
    for (i = 1; i <= count; i++) { name = order[i]; \
      printf "seed %s  %-12s %8.2f MHz  target %7.2f MHz  %s\n", seed, name, fmax[name], target[name], verdict[name]; \
      if (verdict[name] != "PASS") ok = 0 } \
    printf "seed %s  hold violations %d, other errors %d, nextpnr status %s, %s\n", seed, hold, other, status, \
      (count == 0 ? "no Fmax lines, not met" : (ok ? "met" : "not met")); \
    exit !ok }' $(RELEASE_PNR_DIR)/seed$(1)/nextpnr.log

release-pnr: $(RELEASE_SYNTH)
	@test -n "$(RELEASE_SEED)" || { echo "syn/seed.txt holds no seed"; echo "0 passed, 1 failed"; exit 1; }
	@rm -f $(foreach seed,$(RELEASE_SEEDS),$(RELEASE_PNR_DIR)/seed$(seed)/status)
	@$(MAKE) --no-print-directory -j$(RELEASE_JOBS) release-pnr-seeds
	@$(MAKE) --no-print-directory release-pnr-summary

# judges the runs that are there, without running them again
release-pnr-summary:
	@summary=$(RELEASE_PNR_DIR)/summary.txt; : > $$summary; others=0; committed=0; \
	$(call pnr_seed_summary,$(RELEASE_SEED)) >> $$summary 2>&1 && committed=1; \
	$(foreach seed,$(RELEASE_OTHER_SEEDS),$(call pnr_seed_summary,$(seed)) >> $$summary 2>&1 && others=$$((others + 1));) \
	echo "committed seed $(RELEASE_SEED): $$([ $$committed = 1 ] && echo met || echo not met)," \
	  "other seeds $(RELEASE_OTHER_SEEDS): $$others of 3 met" >> $$summary; \
	passed=$$((committed + (others > 0))); echo "$$passed passed, $$((2 - passed)) failed" >> $$summary; \
	cat $$summary; test $$passed -eq 2

# ------------------------------------------------------------------
# clock crossings in the routed design of the committed seed, and the pad
# registers that must sit in the I/O cells

RELEASE_ROUTED := $(RELEASE_PNR_DIR)/seed$(RELEASE_SEED)/routed.json

release-crossings:
	@test -f $(RELEASE_ROUTED) || $(MAKE) --no-print-directory release-pnr
	-python3 scripts/check_crossings.py --table crossings/table.csv --lpf constraints/lapwing.lpf \
	  --routed $(RELEASE_ROUTED) --report $(RELEASE_PNR_DIR)/seed$(RELEASE_SEED)/report.json \
	  --delays $(RELEASE_DIR)/route_delays.json --paths $(RELEASE_DIR)/crossing_paths.csv \
	  > $(RELEASE_DIR)/crossings.log 2>&1
	-python3 scripts/check_io_registers.py --routed $(RELEASE_ROUTED) --table constraints/io_registers.csv \
	  --list $(RELEASE_DIR)/io_registers.csv > $(RELEASE_DIR)/io_registers.log 2>&1
	@cat $(RELEASE_DIR)/crossings.log $(RELEASE_DIR)/io_registers.log | grep -v "passed, [0-9]* failed$$"
	@# A part without its result line counts as one failure.
	@passed=0; failed=0; \
	for log in crossings io_registers; do \
	  line=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(RELEASE_DIR)/$$log.log | tail -1); \
	  [ -n "$$line" ] || { echo "release-crossings: no result line from $$log"; line="0 1"; }; \
	  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ------------------------------------------------------------------
# SDRAM, sensor and USB FIFO budgets from the routed pad paths of the
# committed seed

release-interfaces:
	@test -f $(RELEASE_ROUTED) || $(MAKE) --no-print-directory release-pnr
	python3 scripts/pad_timing.py --routed $(RELEASE_ROUTED) --lpf constraints/lapwing.lpf \
	  --delays $(RELEASE_DIR)/route_delays.json --reuse-delays --assumed constraints/io_budget.csv \
	  --out $(RELEASE_DIR)/pad_timing.json

# ------------------------------------------------------------------
# setup and hold of every clock on the four seeds, with the hold margins of
# the pads, which nextpnr does not time

RELEASE_CLOCKS := clk_core,clk_mem,clk_pix_l,clk_pix_r,clk_usb

release-timing:
	@test -f $(RELEASE_DIR)/pad_timing.json || $(MAKE) --no-print-directory release-interfaces
	python3 scripts/timing_summary.py --clocks $(RELEASE_CLOCKS) --pads $(RELEASE_DIR)/pad_timing.json \
	  $(foreach seed,$(RELEASE_SEEDS),$(RELEASE_PNR_DIR)/seed$(seed))

# ------------------------------------------------------------------
# line coverage of the top-level testbench, short and full cases

RELEASE_COVERAGE_CASES := short tiny reset-mem full
RELEASE_COVERAGE_THRESHOLD ?= 90

release-coverage:
	@$(MAKE) --no-print-directory $(foreach case,$(RELEASE_COVERAGE_CASES),$(TOP_TB_DIR)/$(case)/model.txt)
	python3 scripts/coverage.py --out $(RELEASE_DIR)/coverage --threshold $(RELEASE_COVERAGE_THRESHOLD) \
	  --flags "$(TOP_TB_FLAGS)" --sources "$(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES)" \
	  $(foreach case,$(RELEASE_COVERAGE_CASES),--case $(case) $(TOP_TB_DIR)/$(case) "$(TOP_RUN_$(case))")

# ------------------------------------------------------------------
# four-state run of lw_core under Icarus

RELEASE_FOURSTATE_DIR := $(RELEASE_DIR)/fourstate
RELEASE_FOURSTATE_CYCLES ?= 20000

release-fourstate:
	@rm -rf $(RELEASE_FOURSTATE_DIR); mkdir -p $(RELEASE_FOURSTATE_DIR)
	python3 tb/fourstate/make_bench.py rtl/core/lw_core.sv $(RELEASE_FOURSTATE_DIR)/tb_fourstate.sv \
	  --cycles $(RELEASE_FOURSTATE_CYCLES)
	iverilog -g2012 -s tb_fourstate -o $(RELEASE_FOURSTATE_DIR)/tb_fourstate.vvp $(TOP_CORE_SOURCES) $(CELLS_FPGA) \
	  $(RELEASE_FOURSTATE_DIR)/tb_fourstate.sv > $(RELEASE_FOURSTATE_DIR)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(RELEASE_FOURSTATE_DIR)/build.log | head -20; echo "0 passed, 1 failed"; exit 1; }
	@timeout 1200 vvp -n $(RELEASE_FOURSTATE_DIR)/tb_fourstate.vvp > $(RELEASE_FOURSTATE_DIR)/run.log 2>&1; \
	  grep -E "^(FAIL|X on|note)" $(RELEASE_FOURSTATE_DIR)/run.log; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(RELEASE_FOURSTATE_DIR)/run.log | tail -1); \
	  echo "release-fourstate: $${line:-no result line, 0 passed, 1 failed}"; \
	  echo "$$line" | grep -q "^[1-9][0-9]* passed, 0 failed$$"

# ------------------------------------------------------------------
# bitstream of the committed seed

release-pack:
	@test -f $(RELEASE_PNR_DIR)/seed$(RELEASE_SEED)/lapwing.config || $(MAKE) --no-print-directory release-pnr
	@rm -f $(RELEASE_DIR)/lapwing.bit
	ecppack $(RELEASE_PNR_DIR)/seed$(RELEASE_SEED)/lapwing.config $(RELEASE_DIR)/lapwing.bit
	@test -s $(RELEASE_DIR)/lapwing.bit && echo "release-pack: $$(stat -c %s $(RELEASE_DIR)/lapwing.bit) bytes"

# ------------------------------------------------------------------
# smoke test of the synthesized netlist

RELEASE_NETLIST_DIR := $(RELEASE_DIR)/netlist
RELEASE_NETLIST_CASE := tiny
RELEASE_NETLIST_TIME_US ?= 24000
RELEASE_NETLIST_TIMEOUT ?= 3600
ECP5_SIM_DIR = $(shell yosys-config --datdir)/ecp5
NETLIST_CELL_TOPS := netlist_ram36 netlist_ram18 netlist_ram9 netlist_fifo
NETLIST_CELL_SOURCES := rtl/cells/fpga/lw_ram_1r1w.sv rtl/cells/fpga/lw_ram_2rw.sv rtl/cells/fpga/lw_sync_cell.sv \
  rtl/shell/lws_async_fifo.sv
NETLIST_SIM_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -I$(ECP5_SIM_DIR)

# The netlist is written from the same synthesis that is placed and routed,
# and simulated with the cell models that yosys ships, read where they are,
# behind the models of tb/netlist/ecp5_models.sv. Three parts each end with a
# result line: every cell type has a model with a body, the block-RAM modes
# of the design synthesized alone equal their RTL cycle by cycle, and the
# whole netlist returns its first record equal to the model's.
release-netlist: synth
	@$(MAKE) --no-print-directory $(TOP_TB_DIR)/$(RELEASE_NETLIST_CASE)/model.txt
	@rm -rf $(RELEASE_NETLIST_DIR); mkdir -p $(RELEASE_NETLIST_DIR)/cells
	@test -f $(ECP5_SIM_DIR)/cells_sim.v || { echo "no ECP5 cell models in $(ECP5_SIM_DIR)"; echo "0 passed, 1 failed"; exit 1; }
	yosys -q -p "read_json $(TOP_DIR)/lapwing_top.json; write_verilog -noattr $(RELEASE_NETLIST_DIR)/lapwing_top.v"
	-python3 tb/netlist/check_models.py $(RELEASE_NETLIST_DIR)/lapwing_top.v tb/netlist/ecp5_models.sv \
	  $(addprefix $(ECP5_SIM_DIR)/,cells_sim.v common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh) \
	  > $(RELEASE_NETLIST_DIR)/models.log 2>&1
	@grep -v "^pass" $(RELEASE_NETLIST_DIR)/models.log || true

	@# block-RAM modes alone
	-for top in $(NETLIST_CELL_TOPS); do \
	  yosys -q -l $(RELEASE_NETLIST_DIR)/cells/$$top.log -p "read_slang -DSYNTHESIS --top $$top \
	    $(NETLIST_CELL_SOURCES) tb/netlist/cell_wrappers.sv; synth_ecp5 -nowidelut -top $$top; \
	    write_verilog -noattr $(RELEASE_NETLIST_DIR)/cells/$$top.v" || exit 1; \
	done && verilator $(NETLIST_SIM_FLAGS) -j 2 --top-module tb_cells -Mdir $(RELEASE_NETLIST_DIR)/cells/obj -o ../tb_cells \
	  tb/netlist/ecp5_models.sv $(ECP5_SIM_DIR)/cells_sim.v $(foreach top,$(NETLIST_CELL_TOPS),$(RELEASE_NETLIST_DIR)/cells/$(top).v) \
	  $(NETLIST_CELL_SOURCES) tb/netlist/tb_cells.sv > $(RELEASE_NETLIST_DIR)/cells/build.log 2>&1 \
	  && timeout 300 $(RELEASE_NETLIST_DIR)/cells/tb_cells > $(RELEASE_NETLIST_DIR)/cells.log 2>&1
	@grep -E "^(FAIL|EBR)" $(RELEASE_NETLIST_DIR)/cells.log || true

	@# whole netlist, up to the first record
	@# Its model is about 150 MB of C++, so the construction code is compiled
	@# without optimization and the evaluation code at -O1, which keeps the
	@# build near eleven minutes on three cores. Two threads run it at about
	@# 17 us of simulated time per second, one at about 14.
	-verilator $(NETLIST_SIM_FLAGS) -j 3 -O1 --threads 2 --top-module tb_netlist \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(RELEASE_NETLIST_DIR)/obj -o ../tb_netlist \
	  tb/netlist/ecp5_models.sv $(ECP5_SIM_DIR)/cells_sim.v $(RELEASE_NETLIST_DIR)/lapwing_top.v \
	  tb/models/sensor_model.sv tb/models/sdram_model.sv tb/models/usb_host_model.sv tb/netlist/tb_netlist.sv \
	  > $(RELEASE_NETLIST_DIR)/build.log 2>&1 || tail -20 $(RELEASE_NETLIST_DIR)/build.log
	cp -r $(TOP_TB_DIR)/$(RELEASE_NETLIST_CASE) $(RELEASE_NETLIST_DIR)/case
	rm -f $(RELEASE_NETLIST_DIR)/case/ring.txt $(RELEASE_NETLIST_DIR)/case/headers.txt
	-timeout $(RELEASE_NETLIST_TIMEOUT) $(RELEASE_NETLIST_DIR)/tb_netlist +case=$(RELEASE_NETLIST_DIR)/case \
	  +time_limit_us=$(RELEASE_NETLIST_TIME_US) > $(RELEASE_NETLIST_DIR)/run.log 2>&1
	-python3 tb/top/compare_records.py $(RELEASE_NETLIST_DIR)/case/ring.txt $(RELEASE_NETLIST_DIR)/case/model.txt \
	  --lwmodel $(CMODEL_DIR)/lwmodel --testbench-log $(RELEASE_NETLIST_DIR)/run.log > $(RELEASE_NETLIST_DIR)/compare.log 2>&1
	@grep -E "^(FAIL|testbench:|SDRAM model:|EBR)" $(RELEASE_NETLIST_DIR)/run.log $(RELEASE_NETLIST_DIR)/compare.log | head -20

	@# A part without its result line counts as one failure.
	@passed=0; failed=0; \
	for log in models cells compare; do \
	  line=$$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $(RELEASE_NETLIST_DIR)/$$log.log 2>/dev/null | tail -1); \
	  [ -n "$$line" ] || { echo "release-netlist: no result line from the $$log part"; line="0 1"; }; \
	  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
