# lw_core held in reset at power-up and in mid-run, once per cell mapping

CORE_RESET_DIR := $(BUILD)/unit/core

.PHONY: unit-core-reset

unit: unit-core-reset

unit-core-reset:
	@status=0; for cells in asic fpga; do \
	  dir=$(CORE_RESET_DIR)/$$cells; rm -rf $$dir; mkdir -p $$dir; \
	  python3 tb/unit/core/make_reset_bench.py rtl/core/lw_core.sv $$dir/tb_core_reset.sv || exit 1; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	    --top-module tb_core_reset -Mdir $$dir -o tb rtl/core/lw_pkg.sv rtl/cells/$$cells/*.sv \
	    $(CORE_SOURCES) $$dir/tb_core_reset.sv > $$dir/build.log 2>&1 \
	    || { echo "unit-core-reset $$cells: build failed, see $$dir/build.log"; exit 1; }; \
	  timeout 120 $$dir/tb > $$dir/run.log 2>&1; \
	  grep -E "^(FAIL|ok )" $$dir/run.log; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log | tail -1); \
	  echo "unit-core-reset $$cells: $${line:-no result line, 0 passed, 1 failed}"; \
	  echo "$$line" | grep -q "^[1-9][0-9]* passed, 0 failed$$" || status=1; \
	done; exit $$status
