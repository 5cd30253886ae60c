# Capture front end and speed bridge: lint, unit tests and out-of-context timing

CAPTURE_TOP := lws_capture
CAPTURE_SOURCES := rtl/shell/lws_async_fifo.sv rtl/shell/lws_toggle_sync.sv \
  rtl/shell/lws_handshake_sync.sv rtl/shell/lws_capture_pixel.sv \
  rtl/shell/lws_slot_choice.sv rtl/shell/lws_capture_writer.sv rtl/shell/lws_capture.sv
CAPTURE_TB := tb/models/sensor_model.sv tb/unit/capture/capture_harness.sv \
  tb/unit/capture/tb_capture.sv
FIFO_TB := tb/unit/capture/tb_async_fifo.sv
CAPTURE_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2

.PHONY: lint-capture unit-capture ooc-capture

lint-capture:
	@for cells in asic fpga; do \
	  verilator --lint-only -Wall --top-module $(CAPTURE_TOP) lint/capture.vlt \
	    rtl/cells/$$cells/lw_sync_cell.sv $(CAPTURE_SOURCES) || exit 1; \
	  verilator --lint-only -Wall --top-module lws_async_fifo \
	    rtl/cells/$$cells/lw_sync_cell.sv rtl/shell/lws_async_fifo.sv || exit 1; \
	  verilator --lint-only -Wall --top-module lws_toggle_sync lint/capture.vlt \
	    rtl/cells/$$cells/lw_sync_cell.sv rtl/shell/lws_toggle_sync.sv || exit 1; \
	  verilator --lint-only -Wall --top-module lws_handshake_sync \
	    rtl/cells/$$cells/lw_sync_cell.sv rtl/shell/lws_handshake_sync.sv || exit 1; \
	done
	@echo "lint-capture: clean"

# Both testbenches use the FPGA cells, whose synchronizers match the ASIC model.
unit-capture:
	@set -e; dir=build/capture/unit; mkdir -p $$dir/fifo $$dir/capture; \
	verilator $(CAPTURE_SIM_FLAGS) --top-module tb_async_fifo -Mdir $$dir/fifo -o tb \
	  rtl/cells/fpga/lw_sync_cell.sv rtl/shell/lws_async_fifo.sv rtl/shell/lws_toggle_sync.sv \
	  $(FIFO_TB) > $$dir/fifo/build.log 2>&1 || { echo "unit-capture: FIFO testbench does not build"; echo "0 passed, 1 failed"; exit 1; }; \
	verilator $(CAPTURE_SIM_FLAGS) --top-module tb_capture -Mdir $$dir/capture -o tb \
	  rtl/cells/fpga/lw_sync_cell.sv $(CAPTURE_SOURCES) $(CAPTURE_TB) > $$dir/capture/build.log 2>&1 || { echo "unit-capture: capture testbench does not build"; echo "0 passed, 1 failed"; exit 1; }; \
	timeout 60 $$dir/fifo/tb > $$dir/fifo/run.log 2>&1 || true; \
	timeout 90 $$dir/capture/tb +workdir=$$dir/capture > $$dir/capture/run.log 2>&1 || true; \
	grep -E "^(pass|FAIL)" $$dir/fifo/run.log $$dir/capture/run.log || true; \
	awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	  END { if (n != 2) f++; print p " passed, " f " failed"; exit (f > 0) }' \
	  $$dir/fifo/run.log $$dir/capture/run.log

# The pixel side is timed at 99 MHz and the memory side at 177 MHz, a third above
# 74.25 and 133.33 MHz, so the clocks are set by a script instead of --freq.
ooc-capture:
	@set -e; out=build/capture/ooc; mkdir -p $$out; \
	printf 'ctx.addClock("clk_pix", 99)\nctx.addClock("clk_mem", 177)\nctx.addClock("clk_core", 67)\n' > $$out/clocks.py; \
	yosys -q -l $$out/yosys.log -p "read_slang -DSYNTHESIS --top $(CAPTURE_TOP) rtl/core/lw_pkg.sv \
	  rtl/cells/fpga/lw_sync_cell.sv $(CAPTURE_SOURCES); \
	  synth_ecp5 -nowidelut -top $(CAPTURE_TOP) -json $$out/$(CAPTURE_TOP).json; \
	  tee -q -o $$out/utilization.txt stat"; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $$out/$(CAPTURE_TOP).json \
	  --pre-pack $$out/clocks.py --seed 1 --placer static --report $$out/report.json \
	  --log $$out/nextpnr.log --timing-allow-fail > /dev/null 2>&1 || { echo "nextpnr failed, see $$out/nextpnr.log"; exit 1; }; \
	grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $$out/nextpnr.log | head -4; \
	grep "Max frequency" $$out/nextpnr.log | tail -3; \
	! grep "Max frequency" $$out/nextpnr.log | tail -3 | grep -q FAIL

# Capture writer against slot locks that land from three cycles before to
# three cycles after its slot choice, on both cameras

BACKOFF_DIR := $(BUILD)/capture/backoff
BACKOFF_TB := tb/unit/capture/backoff_bench.sv tb/unit/capture/tb_capture_backoff.sv
BACKOFF_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
  --top-module tb_capture_backoff

.PHONY: unit-capture-backoff unit-capture-backoff-mutant

unit: unit-capture-backoff

unit-capture-backoff:
	@rm -rf $(BACKOFF_DIR)/writer; mkdir -p $(BACKOFF_DIR)/writer
	@verilator $(BACKOFF_FLAGS) -Mdir $(BACKOFF_DIR)/writer/obj -o ../tb rtl/shell/lws_slot_choice.sv \
	  rtl/shell/lws_capture_writer.sv $(BACKOFF_TB) > $(BACKOFF_DIR)/writer/build.log 2>&1 \
	  || { echo "unit-capture-backoff: build failed, see $(BACKOFF_DIR)/writer/build.log"; exit 1; }
	@timeout 60 $(BACKOFF_DIR)/writer/tb > $(BACKOFF_DIR)/writer/run.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|check |back-off window|  )" $(BACKOFF_DIR)/writer/run.log; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(BACKOFF_DIR)/writer/run.log | tail -n 1); \
	  echo "$${result:-unit-capture-backoff: no result line, exit status $$status}"; \
	  [ $$status -eq 0 ] && echo "$$result" | grep -qE "^[1-9][0-9]* passed, 0 failed$$"

# Each copy changes one file by sed, which must match, and the testbench must
# fail with the named checks among its failures.
#   backoff: a slot that the writer backs off from loses its complete flag,
#     as the writer did before it kept the frame of such a slot.
#   ignores-lock: the writer does not look at the lock again in Start.
#   tags-overwritten: Start stores the new tags in a slot it backs off from.
#   choice-order: the newest frame ranks with the free slots.
#   older-lost: a completed frame does not make the newest one the older.
BACKOFF_MUTANTS := backoff ignores-lock tags-overwritten choice-order older-lost
file_backoff := rtl/shell/lws_capture_writer.sv
mutant_backoff := s/if (!kept\[s\]) complete\[s\] <= 1'b0;/if (!slot_complete[s]) complete[s] <= 1'b0;/
checks_backoff := locked slot complete
file_ignores-lock := rtl/shell/lws_capture_writer.sv
mutant_ignores-lock := s/slot_chosen && slot_locked\[slot\]/slot_chosen \&\& 1'b0/g; \
  s/slot_chosen && !slot_locked\[slot\]/slot_chosen/g; \
  s/slot_writing <= slot_writing & ~slot_locked;/slot_writing <= slot_writing;/
checks_ignores-lock := locked slot written|locked slot writing|locked slot tags
file_tags-overwritten := rtl/shell/lws_capture_writer.sv
mutant_tags-overwritten := s/if (state == Start && slot_chosen && !slot_locked\[slot\]) begin/if (state == Start \&\& slot_chosen) begin/
checks_tags-overwritten := locked slot tags|locked slot complete
file_choice-order := rtl/shell/lws_slot_choice.sv
mutant_choice-order := s/rank\[s\] = 2'd2;/rank[s] = 2'd0;/
checks_choice-order := frame slot
file_older-lost := rtl/shell/lws_capture_writer.sv
mutant_older-lost := s/previous_valid <= newest_valid;/previous_valid <= 1'b0;/
checks_older-lost := newest and older

BACKOFF_MUTANT_TARGETS := $(foreach name,$(BACKOFF_MUTANTS),capture-backoff-mutant-$(name))
.PHONY: $(BACKOFF_MUTANT_TARGETS)

unit-capture-backoff-mutant: $(BACKOFF_MUTANT_TARGETS)
	@echo "unit-capture-backoff-mutant: $(words $(BACKOFF_MUTANTS)) copies caught"

$(BACKOFF_MUTANT_TARGETS): capture-backoff-mutant-%:
	@dir=$(BACKOFF_DIR)/mutant-$*; rm -rf $$dir; mkdir -p $$dir; \
	original=$(file_$*); copy=$$dir/$$(basename $$original); \
	sed "$(mutant_$*)" $$original > $$copy; \
	! cmp -s $$original $$copy || { echo "unit-capture-backoff-mutant $*: line not found in $$original"; exit 1; }; \
	sources="rtl/shell/lws_slot_choice.sv rtl/shell/lws_capture_writer.sv"; \
	verilator $(BACKOFF_FLAGS) -Mdir $$dir/obj -o ../tb $${sources/$$original/$$copy} $(BACKOFF_TB) \
	  > $$dir/build.log 2>&1 || { echo "unit-capture-backoff-mutant $*: build failed, see $$dir/build.log"; exit 1; }; \
	timeout 60 $$dir/tb > $$dir/run.log 2>&1; status=$$?; \
	result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$dir/run.log | tail -n 1); \
	echo "$$result" | grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" && [ $$status -eq 0 ] \
	  || { echo "unit-capture-backoff-mutant $*: not caught ($$result, exit status $$status)"; exit 1; }; \
	missing=0; checks='$(checks_$*)'; IFS='|'; for check in $$checks; do \
	  line=$$(grep -m 1 -E "^check $$check: [0-9]+ errors \(camera [01]\)$$" $$dir/run.log) \
	    || { echo "unit-capture-backoff-mutant $*: check '$$check' did not fail"; missing=1; continue; }; \
	  echo "unit-capture-backoff-mutant $*: $$line"; \
	  grep -m 1 -F ", $$check: " $$dir/run.log; \
	done; \
	[ $$missing -eq 0 ] && echo "unit-capture-backoff-mutant $*: caught, $$result"
