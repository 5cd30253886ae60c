# Capture writers and slot table together, locks around the writers' events

SLOT_PAIR_DIR := $(BUILD)/unit/slot_pair
SLOT_PAIR_TB := tb/unit/slot_pair/tb_slot_pair.sv
SLOT_PAIR_RTL := rtl/shell/lws_slot_choice.sv rtl/shell/lws_capture_writer.sv rtl/shell/lws_slot_table.sv
SLOT_PAIR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
  --top-module tb_slot_pair

.PHONY: unit-slot-pair unit-slot-pair-mutant

unit: unit-slot-pair

unit-slot-pair:
	@rm -rf $(SLOT_PAIR_DIR)/pair; mkdir -p $(SLOT_PAIR_DIR)/pair
	@verilator $(SLOT_PAIR_FLAGS) -Mdir $(SLOT_PAIR_DIR)/pair/obj -o ../tb $(SLOT_PAIR_RTL) $(SLOT_PAIR_TB) \
	  > $(SLOT_PAIR_DIR)/pair/build.log 2>&1 \
	  || { echo "unit-slot-pair: build failed, see $(SLOT_PAIR_DIR)/pair/build.log"; exit 1; }
	@timeout 60 $(SLOT_PAIR_DIR)/pair/tb > $(SLOT_PAIR_DIR)/pair/run.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check |race coverage|calibration|admitted mark|  )" $(SLOT_PAIR_DIR)/pair/run.log; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(SLOT_PAIR_DIR)/pair/run.log | tail -n 1); \
	  echo "$${result:-unit-slot-pair: no result line, exit status $$status}"; \
	  ! grep -m 3 "%Error" $(SLOT_PAIR_DIR)/pair/run.log \
	  && [ $$status -eq 0 ] && echo "$$result" | grep -qE "^[1-9][0-9]* passed, 0 failed$$"

# Each copy changes one file by sed, which must match, and the testbench must
# fail with the named checks among its failures.
#   early-view: the table shows the real lock bits only, so a writer can take
#     or free a named slot in the cycle after the compare.
#   ignores-lock: the writer does not look at the lock again in Start, so a
#     lock compared in the cycle of its choice does not send it round.
#   admitted-view: a grant marks a slot admitted only while the table sees it
#     complete, which it does not in the writer's back-off cycle.
SLOT_PAIR_MUTANTS := early-view ignores-lock admitted-view
pair_file_early-view := rtl/shell/lws_slot_table.sv
pair_mutant_early-view := s/slot_locked <= locked_next | (core_in_reset ? '0 : pending);/slot_locked <= locked_next;/
pair_checks_early-view := locked slot written|locked slot complete|choice|back-off
pair_file_ignores-lock := rtl/shell/lws_capture_writer.sv
pair_mutant_ignores-lock := s/slot_chosen && slot_locked\[slot\]/slot_chosen \&\& 1'b0/g; \
  s/slot_chosen && !slot_locked\[slot\]/slot_chosen/g; \
  s/slot_writing <= slot_writing & ~slot_locked;/slot_writing <= slot_writing;/
pair_checks_ignores-lock := locked slot written|back-off
pair_file_admitted-view := rtl/shell/lws_slot_table.sv
pair_mutant_admitted-view := s/admitted\[c\]\[s\] <= 1'b1;/admitted[c][s] <= slot_complete[c][s];/
pair_checks_admitted-view := admitted mark|protocol error

SLOT_PAIR_MUTANT_TARGETS := $(foreach name,$(SLOT_PAIR_MUTANTS),slot-pair-mutant-$(name))
.PHONY: $(SLOT_PAIR_MUTANT_TARGETS)

unit-slot-pair-mutant: $(SLOT_PAIR_MUTANT_TARGETS)
	@echo "unit-slot-pair-mutant: $(words $(SLOT_PAIR_MUTANTS)) copies caught"

$(SLOT_PAIR_MUTANT_TARGETS): slot-pair-mutant-%:
	@dir=$(SLOT_PAIR_DIR)/mutant-$*; rm -rf $$dir; mkdir -p $$dir; \
	original=$(pair_file_$*); copy=$$dir/$$(basename $$original); \
	sed "$(pair_mutant_$*)" $$original > $$copy; \
	! cmp -s $$original $$copy || { echo "unit-slot-pair-mutant $*: line not found in $$original"; exit 1; }; \
	sources="$(SLOT_PAIR_RTL)"; \
	verilator $(SLOT_PAIR_FLAGS) -Mdir $$dir/obj -o ../tb $${sources/$$original/$$copy} $(SLOT_PAIR_TB) \
	  > $$dir/build.log 2>&1 || { echo "unit-slot-pair-mutant $*: build failed, see $$dir/build.log"; exit 1; }; \
	timeout 60 $$dir/tb > $$dir/run.log 2>&1; status=$$?; \
	result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log | tail -n 1); \
	echo "$$result" | grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" && [ $$status -eq 0 ] \
	  || { echo "unit-slot-pair-mutant $*: not caught ($$result, exit status $$status)"; exit 1; }; \
	missing=0; checks='$(pair_checks_$*)'; IFS='|'; for check in $$checks; do \
	  line=$$(grep -E "^check $$check: [0-9]+ errors$$" $$dir/run.log) \
	    || { echo "unit-slot-pair-mutant $*: check '$$check' did not fail"; missing=1; continue; }; \
	  echo "unit-slot-pair-mutant $*: $$line"; \
	  grep -m 1 -F ", $$check: " $$dir/run.log; \
	done; \
	[ $$missing -eq 0 ] && echo "unit-slot-pair-mutant $*: caught, $$result"
