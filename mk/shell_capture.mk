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
