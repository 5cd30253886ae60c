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

# Memory sides whose core-reset flush is broken, each of which the unit test
# must fail on its core-reset checks: the output registers left uncleared,
# the read FIFO clear tied low, the clear taken from the registered flush
# only (one cycle late), a request port ready once the reset ends although
# commands are still owed, a flush that never ends, and the patch output
# queue left full. Each sed must change its line, so a rewritten line fails
# here instead of passing.
SDRAM_MUTANT_DIR := $(BUILD)/sdram/mutant
SDRAM_MUTANTS := replay-output replay-fifo replay-late replay-ready replay-hang patch-queue
sdram_mutant_file_replay-output := lws_replay_engine.sv
sdram_mutant_sed_replay-output := /end else if (clearing) begin/{n;s/out_full <= 1'b0;/out_full <= out_full;/;n;s/spare_full <= 1'b0;/spare_full <= spare_full;/}
sdram_mutant_file_replay-fifo := lws_replay_engine.sv
sdram_mutant_sed_replay-fifo := s/\.clear(clearing),/.clear(1'b0),/
sdram_mutant_file_replay-late := lws_replay_engine.sv
sdram_mutant_sed_replay-late := s/assign clearing = core_in_reset || flushing;/assign clearing = flushing;/
sdram_mutant_file_replay-ready := lws_replay_engine.sv
sdram_mutant_sed_replay-ready := s/else alive <= !core_in_reset && !flushing;/else alive <= !core_in_reset;/
sdram_mutant_file_replay-hang := lws_replay_engine.sv
sdram_mutant_sed_replay-hang := s/flushing <= core_in_reset || (flushing && !drained);/flushing <= core_in_reset || flushing;/
sdram_mutant_file_patch-queue := lws_patch_engine.sv
sdram_mutant_sed_patch-queue := s/queued <= flushing ? 2'd0 : queued - 2'(pop) + 2'(landed);/queued <= queued - 2'(pop) + 2'(landed);/

.PHONY: unit-sdram-mutant $(addprefix unit-sdram-mutant-,$(SDRAM_MUTANTS))

unit: unit-sdram-mutant

unit-sdram-mutant: $(addprefix unit-sdram-mutant-,$(SDRAM_MUTANTS))
	@echo "unit-sdram-mutant: $(words $(SDRAM_MUTANTS)) passed, 0 failed"

$(addprefix unit-sdram-mutant-,$(SDRAM_MUTANTS)): unit-sdram-mutant-%:
	@rm -rf $(SDRAM_MUTANT_DIR)/$*; mkdir -p $(SDRAM_MUTANT_DIR)/$*
	@sed "$(sdram_mutant_sed_$*)" rtl/shell/$(sdram_mutant_file_$*) > $(SDRAM_MUTANT_DIR)/$*/$(sdram_mutant_file_$*)
	@! cmp -s rtl/shell/$(sdram_mutant_file_$*) $(SDRAM_MUTANT_DIR)/$*/$(sdram_mutant_file_$*) \
	  || { echo "unit-sdram-mutant-$*: line not found in $(sdram_mutant_file_$*)"; exit 1; }
	@verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sdram \
	  -Mdir $(SDRAM_MUTANT_DIR)/$*/obj -o ../tb_sdram $(call SDRAM_CELLS,fpga) \
	  $(filter-out rtl/shell/$(sdram_mutant_file_$*),$(SDRAM_SOURCES)) $(SDRAM_MUTANT_DIR)/$*/$(sdram_mutant_file_$*) \
	  tb/models/sdram_model.sv tb/unit/sdram/tb_sdram.sv > $(SDRAM_MUTANT_DIR)/$*/build.log 2>&1 \
	  || { echo "unit-sdram-mutant-$*: build failed, see $(SDRAM_MUTANT_DIR)/$*/build.log"; exit 1; }
	@timeout 80 $(SDRAM_MUTANT_DIR)/$*/tb_sdram > $(SDRAM_MUTANT_DIR)/$*/run.log 2>&1; \
	  if grep -Eq "^check (core reset flush|first request after core reset): FAILED" $(SDRAM_MUTANT_DIR)/$*/run.log; \
	  then echo "unit-sdram-mutant-$*: caught, $$(grep -E '^check (core reset flush|first request after core reset): FAILED' $(SDRAM_MUTANT_DIR)/$*/run.log | tr '\n' ' ')"; \
	  else echo "unit-sdram-mutant-$*: not caught, 0 passed, 1 failed"; exit 1; fi
