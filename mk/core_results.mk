# Register block, result formatter and core top: lint, register test, timing, core synthesis

RESULTS_CORE_UNITS := lw_score_pipeline lw_topk_array lw_topk lw_descriptor_sampler \
  lw_descriptor_store lw_row_reducer lw_match_filter lw_similarity_array lw_matcher
SCHEDULER_SOURCE ?= rtl/core/lw_frame_timer.sv rtl/core/lw_timestamps.sv rtl/core/lw_camera_monitor.sv rtl/core/lw_scheduler.sv
CORE_SOURCES := $(addprefix rtl/core/,$(addsuffix .sv,$(RESULTS_CORE_UNITS))) $(SCHEDULER_SOURCE) \
  rtl/core/lw_reg_boundary.sv rtl/core/lw_registers.sv rtl/core/lw_result_formatter.sv rtl/core/lw_core.sv
CORE_WAIVERS := lint/results.vlt lint/score.vlt lint/desc.vlt lint/topk.vlt lint/array.vlt lint/sched.vlt
RESULTS_LINT = verilator --lint-only -Wall lint/results.vlt rtl/core/lw_pkg.sv

.PHONY: lint-results unit-registers ooc-results synth-core

lint: lint-results

lint-results:
	@set -e; for cells in asic fpga; do \
	  $(RESULTS_LINT) rtl/cells/$$cells/lw_clock_divider.sv rtl/core/lw_reg_boundary.sv \
	    rtl/core/lw_registers.sv --top-module lw_registers; \
	  $(RESULTS_LINT) rtl/core/lw_result_formatter.sv --top-module lw_result_formatter; \
	  verilator --lint-only -Wall $(CORE_WAIVERS) rtl/core/lw_pkg.sv rtl/cells/$$cells/*.sv \
	    $(CORE_SOURCES) --top-module lw_core; \
	done
	@echo "lint-results: clean"

# register window through the boundary, once per cell mapping
REGISTERS_TB := rtl/core/lw_pkg.sv rtl/core/lw_reg_boundary.sv rtl/core/lw_registers.sv \
  tb/unit/registers/tb_registers.sv

unit: unit-registers

unit-registers:
	@set -e; for cells in asic fpga; do \
	  dir=$(BUILD)/unit/registers/$$cells; mkdir -p $$dir; \
	  verilator --binary --timing -Wno-fatal --build-jobs 2 -CFLAGS -O0 --top-module tb_registers -Mdir $$dir -o tb \
	    rtl/cells/$$cells/lw_clock_divider.sv $(REGISTERS_TB) > $$dir/build.log 2>&1 \
	    || { echo "unit-registers $$cells: build failed, see $$dir/build.log"; exit 1; }; \
	  timeout 90 $$dir/tb +cells=$$cells > $$dir/run.log 2>&1 || true; \
	  grep -E "FAIL|passed" $$dir/run.log || echo "unit-registers $$cells: no result line"; \
	  grep -q "^[0-9]* passed, 0 failed" $$dir/run.log; \
	done

ooc-results:
	syn/ooc.sh $(BUILD)/results/ooc lw_result_formatter 67 1 rtl/core/lw_result_formatter.sv

# lw_core with the FPGA cells, hierarchy kept so that every unit is counted on its own
synth-core:
	@mkdir -p $(BUILD)/results
	yosys -q -l $(BUILD)/results/synth_core.log -p " \
	  read_slang -DSYNTHESIS --keep-hierarchy --top lw_core rtl/core/lw_pkg.sv $(CELLS_FPGA) $(CORE_SOURCES); \
	  synth_ecp5 -nowidelut -noflatten -top lw_core; \
	  tee -q -o $(BUILD)/results/synth_core.txt stat"
	@grep -q "lw_core" $(BUILD)/results/synth_core.txt
	@echo "synth-core: cell counts in $(BUILD)/results/synth_core.txt"
