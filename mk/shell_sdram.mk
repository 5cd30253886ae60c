# SDRAM side of the shell: lint, unit test and out-of-context timing

SDRAM_TOP := lws_sdram
SDRAM_SOURCES := rtl/shell/lws_tile_map.sv rtl/shell/lws_read_fifo.sv \
  rtl/shell/lws_sdram_ctrl.sv rtl/shell/lws_patch_budget.sv rtl/shell/lws_sdram_arbiter.sv \
  rtl/shell/lws_replay_engine.sv rtl/shell/lws_patch_engine.sv rtl/shell/lws_sdram.sv
SDRAM_CELLS = $(addprefix rtl/cells/$(1)/,lw_ram_1r1w.sv lw_sync_cell.sv)
SDRAM_UNIT_DIR := $(BUILD)/sdram/unit

.PHONY: lint-sdram unit-sdram ooc-sdram

lint: lint-sdram
unit: unit-sdram

lint-sdram:
	$(VERILATOR_LINT) --top-module $(SDRAM_TOP) lint/sdram.vlt rtl/core/lw_pkg.sv $(call SDRAM_CELLS,asic) $(SDRAM_SOURCES)
	$(VERILATOR_LINT) --top-module $(SDRAM_TOP) lint/sdram.vlt rtl/core/lw_pkg.sv $(call SDRAM_CELLS,fpga) $(SDRAM_SOURCES)
	$(VERILATOR_LINT) --top-module sdram_model lint/sdram.vlt tb/models/sdram_model.sv
	@echo "lint-sdram: clean"

# random traffic on all five ports against the SDRAM model, in one process
unit-sdram:
	rm -rf $(SDRAM_UNIT_DIR)
	mkdir -p $(BUILD)/sdram
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram \
	  -Mdir $(SDRAM_UNIT_DIR) -o tb_sdram $(call SDRAM_CELLS,fpga) $(SDRAM_SOURCES) \
	  tb/models/sdram_model.sv tb/unit/sdram/tb_sdram.sv > $(SDRAM_UNIT_DIR).build.log 2>&1 \
	  || { tail -20 $(SDRAM_UNIT_DIR).build.log; echo "0 passed, 1 failed"; exit 1; }
	set -o pipefail; timeout 80 $(SDRAM_UNIT_DIR)/tb_sdram | tee $(SDRAM_UNIT_DIR).log \
	  || { grep -q "passed, [0-9]* failed" $(SDRAM_UNIT_DIR).log || echo "0 passed, 1 failed"; exit 1; }

ooc-sdram:
	syn/ooc.sh $(BUILD)/sdram/ooc $(SDRAM_TOP) 177 1 $(call SDRAM_CELLS,fpga) $(SDRAM_SOURCES)
