# FPGA top level: lint, top-level testbench, synthesis, pack, place and route

TOP_DIR := $(BUILD)/top
TOP_SHELL_SOURCES := $(sort $(wildcard rtl/shell/*.sv))
TOP_CORE_SOURCES := rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
TOP_SOURCES := $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES)

TOP_SEED ?= 1
TOP_PNR_FLAGS ?=
TOP_DEVICE := --85k --package CABGA554 --speed 8
TOP_FLOORPLAN := constraints/floorplan.py

.PHONY: lint-top synth pack pnr utilization placement top-short top-resets top-full pins-top

lint: lint-top

lint-top:
	@for cells in asic fpga; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module lapwing_top $(wildcard lint/*.vlt) \
	    $(TOP_CORE_SOURCES) $$(ls rtl/cells/$$cells/*.sv) $(TOP_SHELL_SOURCES) || exit 1; \
	done
	@echo "lint-top: clean"

# Whole design, flattened, for pack and place and route
$(TOP_DIR)/lapwing_top.json: $(TOP_SOURCES) syn/ecp5_cells.sv mk/top.mk
	@mkdir -p $(TOP_DIR)
	yosys -q -l $(TOP_DIR)/synth.log -p "read_slang -DSYNTHESIS --top lapwing_top \
	  syn/ecp5_cells.sv $(TOP_SOURCES); \
	  synth_ecp5 -nowidelut -top lapwing_top -json $@.partial; \
	  tee -q -o $(TOP_DIR)/synth_stat.txt stat"
	mv $@.partial $@

synth: $(TOP_DIR)/lapwing_top.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO)$$" $(TOP_DIR)/synth_stat.txt

# Packing fails on any error, and a warning is printed for the reader.
pack: $(TOP_DIR)/lapwing_top.json
	nextpnr-ecp5 $(TOP_DEVICE) --lpf constraints/lapwing.lpf --json $< --pack-only \
	  --log $(TOP_DIR)/pack.log > /dev/null 2>&1 || { grep -E "ERROR" $(TOP_DIR)/pack.log; echo "pack: failed"; exit 1; }
	@! grep -q "^ERROR" $(TOP_DIR)/pack.log
	@grep "^Warning" $(TOP_DIR)/pack.log || true
	@echo "pack: done, log in $(TOP_DIR)/pack.log"

# Full placement and routing on one seed. The release runs it without
# TOP_PNR_FLAGS, so a timing failure fails the target.
pnr: $(TOP_DIR)/lapwing_top.json $(TOP_FLOORPLAN)
	@mkdir -p $(TOP_DIR)/seed$(TOP_SEED)
	nextpnr-ecp5 $(TOP_DEVICE) --lpf constraints/lapwing.lpf --json $< --placer static \
	  --pre-place $(TOP_FLOORPLAN) --seed $(TOP_SEED) $(TOP_PNR_FLAGS) --report $(TOP_DIR)/seed$(TOP_SEED)/report.json \
	  --write $(TOP_DIR)/seed$(TOP_SEED)/routed.json --textcfg $(TOP_DIR)/seed$(TOP_SEED)/lapwing.config \
	  --log $(TOP_DIR)/seed$(TOP_SEED)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL" $(TOP_DIR)/seed$(TOP_SEED)/nextpnr.log | head -20; echo "pnr: failed"; exit 1; }
	@grep "Max frequency" $(TOP_DIR)/seed$(TOP_SEED)/nextpnr.log | tail -7
	ecppack $(TOP_DIR)/seed$(TOP_SEED)/lapwing.config $(TOP_DIR)/seed$(TOP_SEED)/lapwing.bit
	python3 scripts/placement_png.py $(TOP_DIR)/seed$(TOP_SEED)/routed.json $(TOP_DIR)/seed$(TOP_SEED)/placement.png

placement: $(TOP_DIR)/seed$(TOP_SEED)/routed.json
	python3 scripts/placement_png.py $< $(TOP_DIR)/seed$(TOP_SEED)/placement.png

# Per-unit counts from a synthesis that keeps the hierarchy
utilization: $(TOP_SOURCES) syn/ecp5_cells.sv
	@mkdir -p $(TOP_DIR)
	yosys -q -l $(TOP_DIR)/utilization.log -p "read_slang -DSYNTHESIS --keep-hierarchy --top lapwing_top \
	  syn/ecp5_cells.sv $(TOP_SOURCES); \
	  synth_ecp5 -nowidelut -noflatten -top lapwing_top -json $(TOP_DIR)/hierarchy.json"
	python3 scripts/utilization.py $(TOP_DIR)/hierarchy.json | tee $(TOP_DIR)/utilization.txt

pins-top: $(TOP_DIR)/lapwing_top.json
	python3 scripts/check_pins.py --work $(TOP_DIR)/pins --netlist $<

# ------------------------------------------------------------------
# top-level testbench

TOP_TB_DIR := $(TOP_DIR)/tb
TOP_TB_SOURCES := tb/models/sensor_model.sv tb/models/sdram_model.sv tb/models/usb_host_model.sv \
  tb/top/tb_top.sv
TOP_TB_CASE_FILES := $(wildcard tb/top/case_*.svh)
# The model is compiled at -O3 with link-time optimization instead of
# Verilator's default -Os: most of the run goes to the timing scheduler's
# trigger loops, which then inline across files. The rate-short case runs in
# half the time with the same log and ring contents.
TOP_TB_CXX_OPT := -MAKEFLAGS OPT_FAST=-O3 -MAKEFLAGS OPT_GLOBAL=-O3 -CFLAGS -flto -LDFLAGS -flto=auto -LDFLAGS -O3
TOP_TB_FLAGS := --binary --timing --timescale 1ps/1ps -j 2 -O2 $(TOP_TB_CXX_OPT) -Itb/top -Wno-fatal -Wno-lint \
  -Wno-style --top-module tb_top

$(TOP_TB_DIR)/tb_top: $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) $(TOP_TB_CASE_FILES) \
  mk/top.mk
	@mkdir -p $(TOP_TB_DIR)
	verilator $(TOP_TB_FLAGS) -Mdir $(TOP_TB_DIR)/obj -o ../tb_top \
	  $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) > $(TOP_TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TOP_TB_DIR)/build.log; echo "0 passed, 1 failed"; exit 1; }

# Scene and model output for one case: $(1) name, $(2) lwscene options,
# $(3) testbench options. Short frames take a trigger period a little above
# the sensor's frame time (16 pixel clocks of line blanking), which the frame
# period register and the sensor model allow.
define top_case
TOP_RUN_$(1) := $(3)

$(TOP_TB_DIR)/$(1)/model.txt: $(CMODEL_DIR)/lwscene $(CMODEL_DIR)/lwmodel tb/top/scene_hex.py mk/top.mk
	rm -rf $(TOP_TB_DIR)/$(1); mkdir -p $(TOP_TB_DIR)/$(1)
	$(CMODEL_DIR)/lwscene --out $(TOP_TB_DIR)/$(1) $(2) > /dev/null
	python3 tb/top/scene_hex.py $(TOP_TB_DIR)/$(1)
	$(CMODEL_DIR)/lwmodel --descriptors --left $(TOP_TB_DIR)/$(1)/L%04d.pgm --right $(TOP_TB_DIR)/$(1)/R%04d.pgm \
	  --first 0 --count $$$$(sed -n 's/^frames //p' $(TOP_TB_DIR)/$(1)/truth.txt) > $$@.partial
	mv $$@.partial $$@

# The run always leaves compare.log, whose last line is the case's result.
$(TOP_TB_DIR)/$(1)/compare.log: $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/$(1)/model.txt
	rm -f $$@ $(TOP_TB_DIR)/$(1)/ring.txt
	-timeout $$(TOP_TIMEOUT) $(TOP_TB_DIR)/tb_top +case=$(TOP_TB_DIR)/$(1) $$(TOP_RUN_$(1)) \
	  > $(TOP_TB_DIR)/$(1)/run.log 2>&1
	-python3 tb/top/compare_records.py $(TOP_TB_DIR)/$(1)/ring.txt $(TOP_TB_DIR)/$(1)/model.txt \
	  --lwmodel $(CMODEL_DIR)/lwmodel --testbench-log $(TOP_TB_DIR)/$(1)/run.log \
	  --headers $(TOP_TB_DIR)/$(1)/headers.txt $$(TOP_COMPARE_$(1)) > $$@.partial 2>&1
	mv $$@.partial $$@
endef

SHORT_FRAMES := +stalls +drift +line_blank=16
TOP_TIMEOUT ?= 600
TOP_JOBS ?= 6

$(eval $(call top_case,short,--width 256 --height 128 --frames 4 --seed 3,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=40000 +pairs=3 +time_limit_us=80000))
$(eval $(call top_case,tiny,--width 128 --height 64 --frames 4 --seed 4,\
  $(SHORT_FRAMES) +start_interval=20000 +frame_period=12000 +pairs=3 +time_limit_us=40000))
comma := ,

# Resets in CI: the memory reset asserted in the middle of a clk_mem cycle,
# then the USB reset, and in a second run the read-capture, pixel and core
# resets one after another (the read-capture one without a first-cycle
# transfer, which reset-memrd-host has). top-resets runs each domain alone.
$(eval $(call top_case,reset-mem-usb,--width 128 --height 64 --frames 4 --seed 6,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memasync$(comma)usb +reset_after=1 +pairs=4 \
  +time_limit_us=40000))
$(eval $(call top_case,reset-chain,--width 128 --height 64 --frames 4 --seed 8,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memrd$(comma)pixl$(comma)pixr$(comma)core +reset_after=1 +pairs=6 \
  +time_limit_us=40000))
$(foreach domain,core mem memrd pixl pixr usb,$(eval $(call top_case,reset-$(domain),\
  --width 128 --height 64 --frames 4 --seed 7,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=$(domain) +reset_after=1 +pairs=3 +time_limit_us=40000)))
# A memory reset empties the result ring, so records not yet read are lost.
TOP_COMPARE_reset-mem-usb := --ring-loss
TOP_COMPARE_reset-mem := --ring-loss
$(eval $(call top_case,full,--width 1280 --height 800 --frames 4 --seed 5,+pairs=3 +time_limit_us=200000))

# Fragments included after this one (mk/top_*.mk) add their cases to these
# lists, so the lists are read only inside recipes.
TOP_SHORT_CASES := short tiny reset-mem-usb reset-chain
TOP_RESET_CASES := reset-core reset-mem reset-memrd reset-pixl reset-pixr reset-usb

# Sums the last line of every compare log, and a missing log or line fails.
top_summary = passed=0; failed=0; \
  for log in $(1); do \
    echo "== $$log"; grep -E "^(FAIL|testbench:)|passed, [0-9]+ failed$$" $$log 2>/dev/null | tail -12; \
    line=$$(tail -1 $$log 2>/dev/null | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
    [ -n "$$line" ] || line="0 1"; set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
  done

# The decoder and comparison are checked first on model output encoded as
# ring words, clean and with one distance changed.
top-short: $(TOP_TB_DIR)/tb_top
	@rm -f $(foreach case,$(TOP_SHORT_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory $(TOP_TB_DIR)/tiny/model.txt
	@python3 tb/top/test_compare.py $(TOP_TB_DIR)/tiny/model.txt $(CMODEL_DIR)/lwmodel > $(TOP_TB_DIR)/compare_selftest.log
	@$(MAKE) --no-print-directory -j$(TOP_JOBS) $(foreach case,$(TOP_SHORT_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(call top_summary,$(TOP_TB_DIR)/compare_selftest.log $(foreach case,$(TOP_SHORT_CASES),$(TOP_TB_DIR)/$(case)/compare.log)); \
	echo "top-short: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-resets: $(TOP_TB_DIR)/tb_top
	@rm -f $(foreach case,$(TOP_RESET_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory -j$(TOP_JOBS) $(foreach case,$(TOP_RESET_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(call top_summary,$(foreach case,$(TOP_RESET_CASES),$(TOP_TB_DIR)/$(case)/compare.log)); \
	echo "top-resets: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-full: $(TOP_TB_DIR)/tb_top
	@rm -f $(TOP_TB_DIR)/full/compare.log
	@$(MAKE) --no-print-directory TOP_TIMEOUT=3600 $(TOP_TB_DIR)/full/compare.log
	@$(call top_summary,$(TOP_TB_DIR)/full/compare.log); \
	echo "top-full: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
