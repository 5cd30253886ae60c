# Scheduler without the readout reason of a busy set: the unit testbench must fail it

SCHED_READOUT_MUTANT_DIR := $(BUILD)/unit/sched-readout-mutant

.PHONY: unit-sched-readout-mutant

unit: unit-sched-readout-mutant

# The copy leaves the readout reason out of the busy flags. Only the test with
# lists freed by the samplers can see it, because in the core a camera's next
# list waits for the formatter, which ends the readout first. The copy must
# fail that test through a readout of another frame, not only through the
# missing wait.
unit-sched-readout-mutant:
	@rm -rf $(SCHED_READOUT_MUTANT_DIR); mkdir -p $(SCHED_READOUT_MUTANT_DIR)
	@sed 's/assign set_busy = set_own | set_next | set_readout;/assign set_busy = set_own | set_next;/' \
	  rtl/core/lw_scheduler.sv > $(SCHED_READOUT_MUTANT_DIR)/lw_scheduler.sv
	@! cmp -s rtl/core/lw_scheduler.sv $(SCHED_READOUT_MUTANT_DIR)/lw_scheduler.sv \
	  || { echo "unit-sched-readout-mutant: busy line not found in lw_scheduler.sv"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	  --x-assign fast --top-module tb_scheduler -Mdir $(SCHED_READOUT_MUTANT_DIR)/obj -o ../tb -Itb/unit/sched \
	  rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_scheduler.sv,$(SCHED_SOURCES)) \
	  $(SCHED_READOUT_MUTANT_DIR)/lw_scheduler.sv tb/unit/sched/tb_scheduler.sv \
	  > $(SCHED_READOUT_MUTANT_DIR)/build.log 2>&1 \
	  || { echo "unit-sched-readout-mutant: build failed, see $(SCHED_READOUT_MUTANT_DIR)/build.log"; exit 1; }
	@timeout 60 $(SCHED_READOUT_MUTANT_DIR)/tb +only=22 > $(SCHED_READOUT_MUTANT_DIR)/run.log 2>&1; \
	  grep -m 3 "error" $(SCHED_READOUT_MUTANT_DIR)/run.log; \
	  if grep -q "^0 passed, 1 failed$$" $(SCHED_READOUT_MUTANT_DIR)/run.log && \
	    grep -q "descriptor readout of another frame" $(SCHED_READOUT_MUTANT_DIR)/run.log; \
	  then echo "unit-sched-readout-mutant: mutant caught, 1 passed, 0 failed"; \
	  else echo "unit-sched-readout-mutant: mutant not caught, 0 passed, 1 failed"; exit 1; fi
