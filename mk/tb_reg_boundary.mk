# Register boundary against the clock divider, both cell mappings

REG_BOUNDARY_SOURCES := rtl/core/lw_reg_boundary.sv tb/unit/reg_boundary/tb_reg_boundary.sv
REG_BOUNDARY_FLAGS := --binary --timing -Wno-fatal --top-module tb_reg_boundary

.PHONY: unit-reg-boundary unit-reg-boundary-mutant

unit-reg-boundary:
	@set -e; for cells in asic fpga; do \
	  dir=build/unit/reg_boundary/$$cells; mkdir -p $$dir; \
	  verilator $(REG_BOUNDARY_FLAGS) -Mdir $$dir -o tb \
	    rtl/cells/$$cells/lw_clock_divider.sv $(REG_BOUNDARY_SOURCES) > $$dir/build.log 2>&1; \
	  timeout 120 $$dir/tb | tee $$dir/run.log | grep -E "passed|FAIL"; \
	  grep -qE "^[1-9][0-9]* passed, 0 failed$$" $$dir/run.log; \
	done

# The boundary driven by the clock enable instead of the phase must lose
# requests in the ASIC mapping.
unit-reg-boundary-mutant:
	@dir=build/unit/reg_boundary/mutant; mkdir -p $$dir; \
	verilator $(REG_BOUNDARY_FLAGS) -DUSE_CLOCK_ENABLE_AS_PHASE -Mdir $$dir -o tb \
	  rtl/cells/asic/lw_clock_divider.sv $(REG_BOUNDARY_SOURCES) > $$dir/build.log 2>&1; \
	timeout 120 $$dir/tb > $$dir/run.log; \
	if grep -q "^FAIL random requests" $$dir/run.log; then echo "unit-reg-boundary-mutant: mutant caught, 1 passed, 0 failed"; \
	else echo "unit-reg-boundary-mutant: mutant not caught, 0 passed, 1 failed"; exit 1; fi
