# Scheduler mutants that the unit testbench must fail

SCHED_MUTANT_DIR := $(BUILD)/unit/sched-mutant

.PHONY: unit-sched-mutant

unit: unit-sched-mutant

# The copy takes frame events in the select and issue cycles. The sed must
# change the line, so a rewritten stall fails here instead of passing.
unit-sched-mutant:
	@rm -rf $(SCHED_MUTANT_DIR); mkdir -p $(SCHED_MUTANT_DIR)
	@sed 's/assign frame_event_ready = alive && !do_select && !select_valid;/assign frame_event_ready = alive;/' \
	  rtl/core/lw_scheduler.sv > $(SCHED_MUTANT_DIR)/lw_scheduler.sv
	@! cmp -s rtl/core/lw_scheduler.sv $(SCHED_MUTANT_DIR)/lw_scheduler.sv \
	  || { echo "unit-sched-mutant: stall line not found in lw_scheduler.sv"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	  --x-assign fast --top-module tb_scheduler -Mdir $(SCHED_MUTANT_DIR)/obj -o ../tb -Itb/unit/sched \
	  rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_scheduler.sv,$(SCHED_SOURCES)) $(SCHED_MUTANT_DIR)/lw_scheduler.sv \
	  tb/unit/sched/tb_scheduler.sv > $(SCHED_MUTANT_DIR)/build.log 2>&1 \
	  || { echo "unit-sched-mutant: build failed, see $(SCHED_MUTANT_DIR)/build.log"; exit 1; }
	@timeout 60 $(SCHED_MUTANT_DIR)/tb +only=23 > $(SCHED_MUTANT_DIR)/run.log 2>&1; \
	  if grep -q "^0 passed, 1 failed$$" $(SCHED_MUTANT_DIR)/run.log; then echo "unit-sched-mutant: mutant caught, 1 passed, 0 failed"; \
	  else echo "unit-sched-mutant: mutant not caught, 0 passed, 1 failed"; exit 1; fi

# Scheduler whose start interval runs from the grant instead of the select:
# test 28 must fail it.
SCHED_GRANT_MUTANT_DIR := $(BUILD)/unit/sched-mutant-grant

.PHONY: unit-sched-mutant-grant

unit: unit-sched-mutant-grant

unit-sched-mutant-grant:
	@rm -rf $(SCHED_GRANT_MUTANT_DIR); mkdir -p $(SCHED_GRANT_MUTANT_DIR)
	@sed "s/since_admission <= select_age;/since_admission <= '0;/" \
	  rtl/core/lw_scheduler.sv > $(SCHED_GRANT_MUTANT_DIR)/lw_scheduler.sv
	@! cmp -s rtl/core/lw_scheduler.sv $(SCHED_GRANT_MUTANT_DIR)/lw_scheduler.sv \
	  || { echo "unit-sched-mutant-grant: grant line not found in lw_scheduler.sv"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	  --x-assign fast --top-module tb_scheduler -Mdir $(SCHED_GRANT_MUTANT_DIR)/obj -o ../tb -Itb/unit/sched \
	  rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_scheduler.sv,$(SCHED_SOURCES)) \
	  $(SCHED_GRANT_MUTANT_DIR)/lw_scheduler.sv tb/unit/sched/tb_scheduler.sv > $(SCHED_GRANT_MUTANT_DIR)/build.log 2>&1 \
	  || { echo "unit-sched-mutant-grant: build failed, see $(SCHED_GRANT_MUTANT_DIR)/build.log"; exit 1; }
	@timeout 60 $(SCHED_GRANT_MUTANT_DIR)/tb +only=28 > $(SCHED_GRANT_MUTANT_DIR)/run.log 2>&1; \
	  if grep -q "^0 passed, 1 failed$$" $(SCHED_GRANT_MUTANT_DIR)/run.log; then echo "unit-sched-mutant-grant: mutant caught, 1 passed, 0 failed"; \
	  else echo "unit-sched-mutant-grant: mutant not caught, 0 passed, 1 failed"; exit 1; fi

# Scheduler that counts every list of a pair as owing patch reads, whatever
# its length: test 35 must fail it, because a pair without keypoints is then
# aborted by a memory reset.
SCHED_EMPTY_MUTANT_DIR := $(BUILD)/unit/sched-mutant-empty

.PHONY: unit-sched-mutant-empty

unit: unit-sched-mutant-empty

unit-sched-mutant-empty:
	@rm -rf $(SCHED_EMPTY_MUTANT_DIR); mkdir -p $(SCHED_EMPTY_MUTANT_DIR)
	@sed 's/lists_owed\[i\]\[c\] = rec_use\[i\]\[c\] && rec_replayed\[i\]\[c\] && !rec_empty\[i\]\[c\] &&/lists_owed[i][c] = rec_use[i][c] \&\&/' \
	  rtl/core/lw_scheduler.sv > $(SCHED_EMPTY_MUTANT_DIR)/lw_scheduler.sv
	@! cmp -s rtl/core/lw_scheduler.sv $(SCHED_EMPTY_MUTANT_DIR)/lw_scheduler.sv \
	  || { echo "unit-sched-mutant-empty: lists_owed line not found in lw_scheduler.sv"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	  --x-assign fast --top-module tb_scheduler -Mdir $(SCHED_EMPTY_MUTANT_DIR)/obj -o ../tb -Itb/unit/sched \
	  rtl/core/lw_pkg.sv $(filter-out rtl/core/lw_scheduler.sv,$(SCHED_SOURCES)) \
	  $(SCHED_EMPTY_MUTANT_DIR)/lw_scheduler.sv tb/unit/sched/tb_scheduler.sv > $(SCHED_EMPTY_MUTANT_DIR)/build.log 2>&1 \
	  || { echo "unit-sched-mutant-empty: build failed, see $(SCHED_EMPTY_MUTANT_DIR)/build.log"; exit 1; }
	@timeout 60 $(SCHED_EMPTY_MUTANT_DIR)/tb +only=35 > $(SCHED_EMPTY_MUTANT_DIR)/run.log 2>&1; \
	  if grep -q "^0 passed, 1 failed$$" $(SCHED_EMPTY_MUTANT_DIR)/run.log; then echo "unit-sched-mutant-empty: mutant caught, 1 passed, 0 failed"; \
	  else echo "unit-sched-mutant-empty: mutant not caught, 0 passed, 1 failed"; exit 1; fi
