# Slot table against a reference of the frame-slot handoff, and the broken copies it must catch

SLOT_TABLE_TB := tb/unit/slot_table/tb_slot_table.sv
SLOT_TABLE_DIR := $(BUILD)/unit/slot_table
SLOT_TABLE_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
  --top-module tb_slot_table

.PHONY: unit-slot-table unit-slot-table-mutant

unit: unit-slot-table

unit-slot-table:
	@rm -rf $(SLOT_TABLE_DIR)/table; mkdir -p $(SLOT_TABLE_DIR)/table
	@verilator $(SLOT_TABLE_FLAGS) -Mdir $(SLOT_TABLE_DIR)/table/obj -o ../tb rtl/shell/lws_slot_table.sv \
	  $(SLOT_TABLE_TB) > $(SLOT_TABLE_DIR)/table/build.log 2>&1 \
	  || { echo "unit-slot-table: build failed, see $(SLOT_TABLE_DIR)/table/build.log"; exit 1; }
	@timeout 120 $(SLOT_TABLE_DIR)/table/tb > $(SLOT_TABLE_DIR)/table/run.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check |race coverage|requests decided|random traffic|  )" $(SLOT_TABLE_DIR)/table/run.log; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(SLOT_TABLE_DIR)/table/run.log | tail -n 1); \
	  echo "$${result:-unit-slot-table: no result line, exit status $$status}"; \
	  [ $$status -eq 0 ] && echo "$$result" | grep -qE "^[1-9][0-9]* passed, 0 failed$$"

# Each copy changes one line by sed, which must match, and the testbench
# must fail with the named checks among its failures.
#   early-view: slot_locked shows the real lock bits only, as before the
#     two-stage decision, so a writer can take or free a slot in the cycle
#     after the compare.
#   trigger-compare: only the low byte of the trigger index is compared.
#   writing-shown: the early view also covers a slot that its writer is
#     filling at the compare.
SLOT_TABLE_MUTANTS := early-view trigger-compare writing-shown
mutant_early-view := s/slot_locked <= locked_next | (core_in_reset ? '0 : pending);/slot_locked <= locked_next;/
checks_early-view := lock view|locked slot written|locked slot complete
mutant_trigger-compare := s/slot_trigger\[c\]\[s\] == req_trigger/slot_trigger[c][s][7:0] == req_trigger[7:0]/
checks_trigger-compare := response
mutant_writing-shown := s/ && !slot_writing\[c\]\[s\];/;/
checks_writing-shown := lock view

SLOT_TABLE_MUTANT_TARGETS := $(foreach name,$(SLOT_TABLE_MUTANTS),slot-table-mutant-$(name))
.PHONY: $(SLOT_TABLE_MUTANT_TARGETS)

unit-slot-table-mutant: $(SLOT_TABLE_MUTANT_TARGETS)
	@echo "unit-slot-table-mutant: $(words $(SLOT_TABLE_MUTANTS)) copies caught"

$(SLOT_TABLE_MUTANT_TARGETS): slot-table-mutant-%:
	@dir=$(SLOT_TABLE_DIR)/mutant-$*; rm -rf $$dir; mkdir -p $$dir; \
	sed "$(mutant_$*)" rtl/shell/lws_slot_table.sv > $$dir/lws_slot_table.sv; \
	! cmp -s rtl/shell/lws_slot_table.sv $$dir/lws_slot_table.sv \
	  || { echo "unit-slot-table-mutant $*: line not found in lws_slot_table.sv"; exit 1; }; \
	verilator $(SLOT_TABLE_FLAGS) -Mdir $$dir/obj -o ../tb $$dir/lws_slot_table.sv $(SLOT_TABLE_TB) \
	  > $$dir/build.log 2>&1 || { echo "unit-slot-table-mutant $*: build failed, see $$dir/build.log"; exit 1; }; \
	timeout 120 $$dir/tb > $$dir/run.log 2>&1; status=$$?; \
	result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log | tail -n 1); \
	echo "$$result" | grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" && [ $$status -eq 0 ] \
	  || { echo "unit-slot-table-mutant $*: not caught ($$result, exit status $$status)"; exit 1; }; \
	missing=0; checks='$(checks_$*)'; IFS='|'; for check in $$checks; do \
	  line=$$(grep -E "^check $$check: [0-9]+ errors$$" $$dir/run.log) \
	    || { echo "unit-slot-table-mutant $*: check '$$check' did not fail"; missing=1; continue; }; \
	  echo "unit-slot-table-mutant $*: $$line"; \
	  grep -m 1 -F ", $$check: " $$dir/run.log; \
	done; \
	[ $$missing -eq 0 ] && echo "unit-slot-table-mutant $*: caught, $$result"
