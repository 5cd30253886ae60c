# FPGA top level: lint, top-level testbench, synthesis, pack, place and route

TOP_DIR := $(BUILD)/top
TOP_SHELL_SOURCES := $(sort $(wildcard rtl/shell/*.sv))
TOP_CORE_SOURCES := rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
TOP_SOURCES := $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES)

# lw_core needs its frame scheduler. Until that exists the top level takes
# lws_stub_core in its place, and every target says so.
TOP_DEFINES := $(if $(wildcard rtl/core/lw_scheduler.sv),,-DLAPWING_CORE_STUB)
top_stub_note = $(if $(TOP_DEFINES),@echo "note: lw_scheduler is missing so lapwing_top uses lws_stub_core",@true)

TOP_SEED ?= 1
TOP_PNR_FLAGS ?=
TOP_DEVICE := --85k --package CABGA554 --speed 8

.PHONY: lint-top synth pack pnr utilization placement top-short top-full pins-top

lint: lint-top

lint-top:
	$(top_stub_note)
	@for cells in asic fpga; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME $(TOP_DEFINES) --top-module lapwing_top $(wildcard lint/*.vlt) \
	    $(TOP_CORE_SOURCES) $$(ls rtl/cells/$$cells/*.sv) $(TOP_SHELL_SOURCES) || exit 1; \
	done
	@echo "lint-top: clean"

# Whole design, flattened, for pack and place and route
$(TOP_DIR)/lapwing_top.json: $(TOP_SOURCES) syn/ecp5_cells.sv mk/top.mk
	@mkdir -p $(TOP_DIR)
	$(top_stub_note)
	yosys -q -l $(TOP_DIR)/synth.log -p "read_slang -DSYNTHESIS $(TOP_DEFINES) --top lapwing_top \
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
pnr: $(TOP_DIR)/lapwing_top.json
	@mkdir -p $(TOP_DIR)/seed$(TOP_SEED)
	nextpnr-ecp5 $(TOP_DEVICE) --lpf constraints/lapwing.lpf --json $< --placer static \
	  --seed $(TOP_SEED) $(TOP_PNR_FLAGS) --report $(TOP_DIR)/seed$(TOP_SEED)/report.json \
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
	$(top_stub_note)
	yosys -q -l $(TOP_DIR)/utilization.log -p "read_slang -DSYNTHESIS $(TOP_DEFINES) --keep-hierarchy --top lapwing_top \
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
TOP_TB_FLAGS := --binary --timing --timescale 1ps/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top $(TOP_DEFINES)

$(TOP_TB_DIR)/tb_top: $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) mk/top.mk
	@mkdir -p $(TOP_TB_DIR)
	$(top_stub_note)
	verilator $(TOP_TB_FLAGS) -Mdir $(TOP_TB_DIR)/obj -o ../tb_top \
	  $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) > $(TOP_TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TOP_TB_DIR)/build.log; echo "0 passed, 1 failed"; exit 1; }

# Scenes and model output for one case: $(1) name, $(2) lwscene options
define top_case
$(TOP_TB_DIR)/$(1)/model.txt: $(CMODEL_DIR)/lwscene $(CMODEL_DIR)/lwmodel tb/top/scene_hex.py
	rm -rf $(TOP_TB_DIR)/$(1); mkdir -p $(TOP_TB_DIR)/$(1)
	$(CMODEL_DIR)/lwscene --out $(TOP_TB_DIR)/$(1) $(2) > /dev/null
	python3 tb/top/scene_hex.py $(TOP_TB_DIR)/$(1)
	$(CMODEL_DIR)/lwmodel --descriptors --left $(TOP_TB_DIR)/$(1)/L%04d.pgm --right $(TOP_TB_DIR)/$(1)/R%04d.pgm \
	  --first 0 --count $$$$(sed -n 's/^frames //p' $(TOP_TB_DIR)/$(1)/truth.txt) > $$@.partial
	mv $$@.partial $$@
endef

TOP_SHORT_CASES := short tiny
TOP_FULL_CASES := full
$(eval $(call top_case,short,--width 256 --height 128 --frames 4 --seed 3))
$(eval $(call top_case,tiny,--width 128 --height 64 --frames 4 --seed 4))
$(eval $(call top_case,full,--width 1280 --height 800 --frames 4 --seed 5))

# Each run writes the ring words it read. The compare script decodes the
# records and checks them against the model, and a run without its result
# line counts as failed.
top_run = { timeout $(3) $(TOP_TB_DIR)/tb_top +case=$(TOP_TB_DIR)/$(1) $(2) > $(TOP_TB_DIR)/$(1)/run.log 2>&1; \
  tail -3 $(TOP_TB_DIR)/$(1)/run.log; \
  python3 tb/top/compare_records.py $(TOP_TB_DIR)/$(1)/ring.txt $(TOP_TB_DIR)/$(1)/model.txt --lwmodel $(CMODEL_DIR)/lwmodel \
    --testbench-log $(TOP_TB_DIR)/$(1)/run.log | tee $(TOP_TB_DIR)/$(1)/compare.log; }

# The decoder and comparison are checked first on model output encoded as
# ring words, clean and with one distance changed.
top-short: $(TOP_TB_DIR)/tb_top $(foreach case,$(TOP_SHORT_CASES),$(TOP_TB_DIR)/$(case)/model.txt)
	@passed=0; failed=0; \
	echo "== compare self-test"; \
	python3 tb/top/test_compare.py $(TOP_TB_DIR)/tiny/model.txt $(CMODEL_DIR)/lwmodel | tee $(TOP_TB_DIR)/compare_selftest.log; \
	line=$$(tail -1 $(TOP_TB_DIR)/compare_selftest.log | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
	[ -n "$$line" ] || line="0 1"; set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	for case in $(TOP_SHORT_CASES); do \
	  echo "== top-short $$case"; \
	  $(call top_run,$$case,+stalls +drift +zero_interval +pairs=3 +time_limit_us=40000,280); \
	  line=$$(tail -1 $(TOP_TB_DIR)/$$case/compare.log | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
	  [ -n "$$line" ] || line="0 1"; set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "top-short: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-full: $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/full/model.txt
	@$(call top_run,full,+pairs=3,3600); \
	tail -1 $(TOP_TB_DIR)/full/compare.log | grep -q "^[0-9]* passed, 0 failed$$"
