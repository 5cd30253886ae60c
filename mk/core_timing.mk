# Whole core out of context: one synthesis, three seeds placed and routed side by side

CORE_OOC_DIR := $(BUILD)/coretiming/ooc
CORE_OOC_SOURCES := rtl/core/lw_pkg.sv $(CELLS_FPGA) $(filter-out rtl/core/lw_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
CORE_OOC_MHZ ?= 67
CORE_OOC_SEEDS ?= 1 2 3

.PHONY: ooc-core

$(CORE_OOC_DIR)/lw_core.json: $(CORE_OOC_SOURCES) mk/core_timing.mk
	@mkdir -p $(CORE_OOC_DIR)
	yosys -q -l $(CORE_OOC_DIR)/yosys.log -p "read_slang -DSYNTHESIS --top lw_core $(CORE_OOC_SOURCES); \
	  synth_ecp5 -nowidelut -top lw_core -json $@.partial; \
	  tee -q -o $(CORE_OOC_DIR)/utilization.txt stat"
	mv $@.partial $@

# nextpnr runs with --timing-allow-fail so that every seed writes its report.
# The summary then fails unless every seed meets the target, and a seed
# without a report fails too. When routing is congested, router1 can keep
# ripping up the same few hundred arcs without end, so each seed is stopped
# after CORE_OOC_TIMEOUT seconds and then fails for want of a report.
CORE_OOC_TIMEOUT ?= 5400

ooc-core: $(CORE_OOC_DIR)/lw_core.json
	@for seed in $(CORE_OOC_SEEDS); do \
	  mkdir -p $(CORE_OOC_DIR)/seed$$seed; rm -f $(CORE_OOC_DIR)/seed$$seed/report.json; \
	  timeout $(CORE_OOC_TIMEOUT) nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $< \
	    --freq $(CORE_OOC_MHZ) --seed $$seed --placer static --timing-allow-fail \
	    --report $(CORE_OOC_DIR)/seed$$seed/report.json --log $(CORE_OOC_DIR)/seed$$seed/nextpnr.log \
	    > /dev/null 2>&1 & \
	done; wait
	@python3 scripts/core_paths.py --target $(CORE_OOC_MHZ) \
	  $(foreach seed,$(CORE_OOC_SEEDS),$(CORE_OOC_DIR)/seed$(seed)) > $(CORE_OOC_DIR)/summary.txt; \
	  status=$$?; cat $(CORE_OOC_DIR)/summary.txt; exit $$status
