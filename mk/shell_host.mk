# Host bridge and trace capture: lint, unit test and out-of-context timing

HOST_TOP := lws_host_bridge
HOST_SOURCES := rtl/shell/lws_async_fifo.sv rtl/shell/lws_sync_fifo.sv rtl/shell/lws_io_in_reg.sv \
  rtl/shell/lws_io_out_reg.sv \
  rtl/shell/lws_usb_link.sv rtl/shell/lws_host_packets.sv rtl/shell/lws_host_core.sv \
  rtl/shell/lws_host_memory.sv rtl/shell/lws_result_dma.sv rtl/shell/lws_host_bridge.sv
TRACE_SOURCES := rtl/shell/lws_trace.sv
HOST_CELLS = $(addprefix rtl/cells/$(1)/,lw_ram_1r1w.sv lw_sync_cell.sv)
HOST_TB := tb/models/usb_host_model.sv tb/unit/host/host_port_stub.sv tb/unit/host/tb_host.sv
HOST_UNIT_DIR := $(BUILD)/host/unit
HOST_OOC_DIR := $(BUILD)/host/ooc

.PHONY: lint-host unit-host unit-host-seeds host-unit-build ooc-host

lint: lint-host
unit: unit-host

lint-host:
	$(VERILATOR_LINT) --top-module $(HOST_TOP) $(call HOST_CELLS,asic) $(HOST_SOURCES)
	$(VERILATOR_LINT) --top-module $(HOST_TOP) $(call HOST_CELLS,fpga) $(HOST_SOURCES)
	$(VERILATOR_LINT) --top-module lws_trace $(call HOST_CELLS,asic) $(TRACE_SOURCES)
	$(VERILATOR_LINT) --top-module lws_trace $(call HOST_CELLS,fpga) $(TRACE_SOURCES)
	@echo "lint-host: clean"

host-unit-build:
	rm -rf $(HOST_UNIT_DIR)
	mkdir -p $(dir $(HOST_UNIT_DIR))
	verilator --binary --timing --timescale 1ps/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  -Mdir $(HOST_UNIT_DIR) -o tb_host $(call HOST_CELLS,fpga) $(HOST_SOURCES) $(TRACE_SOURCES) \
	  $(HOST_TB) > $(HOST_UNIT_DIR).build.log 2>&1 \
	  || { tail -20 $(HOST_UNIT_DIR).build.log; echo "0 passed, 1 failed"; exit 1; }

# Every command kind, header and checksum errors, the packet time-out, the
# ring filled by the formatter, trace readout, and each reset alone in
# mid-traffic with an access right after it ends. Host stalls, port stalls,
# record lengths and data come from $urandom, so every Verilator seed is a
# different run. CI runs three seeds and unit-host-seeds runs twenty.
HOST_SEEDS := 1 2 3
HOST_SEEDS_LONG := $(shell seq 1 20)

unit-host: host-unit-build
	bash tb/unit/host/run_seeds.sh $(HOST_UNIT_DIR)/tb_host $(HOST_UNIT_DIR)/logs $(HOST_SEEDS)

unit-host-seeds: host-unit-build
	bash tb/unit/host/run_seeds.sh $(HOST_UNIT_DIR)/tb_host $(HOST_UNIT_DIR)/logs $(HOST_SEEDS_LONG)

# The USB side is timed at 80 MHz and the memory side at 177 MHz, a third above
# 60 and 133.33 MHz, and the core side at 67 MHz. The clocks are set by a
# script because --freq sets one clock only. Trace capture is timed on its own.
# HOST_OOC_SEED picks the placer seed, and seeds other than 1 go to a folder
# of their own so that several can run side by side.
HOST_OOC_SEED ?= 1
HOST_OOC_SUFFIX = $(if $(filter 1,$(HOST_OOC_SEED)),,_seed$(HOST_OOC_SEED))

ooc-host:
	@set -e; out=$(HOST_OOC_DIR)$(HOST_OOC_SUFFIX); mkdir -p $$out; \
	printf 'ctx.addClock("clk_usb", 80)\nctx.addClock("clk_mem", 177)\nctx.addClock("clk_core", 67)\n' > $$out/clocks.py; \
	yosys -q -l $$out/yosys.log -p "read_slang -DSYNTHESIS --top $(HOST_TOP) rtl/core/lw_pkg.sv syn/ooc_io_cells.sv \
	  $(call HOST_CELLS,fpga) $(HOST_SOURCES); \
	  synth_ecp5 -nowidelut -top $(HOST_TOP) -json $$out/$(HOST_TOP).json; \
	  tee -q -o $$out/utilization.txt stat"; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json $$out/$(HOST_TOP).json \
	  --pre-pack $$out/clocks.py --seed $(HOST_OOC_SEED) --placer static --report $$out/report.json \
	  --log $$out/nextpnr.log --timing-allow-fail > /dev/null 2>&1 || { echo "nextpnr failed, see $$out/nextpnr.log"; exit 1; }; \
	grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $$out/nextpnr.log | head -4; \
	grep "Max frequency" $$out/nextpnr.log | tail -3; \
	test $$(grep "Max frequency" $$out/nextpnr.log | tail -3 | grep -c PASS) -eq 3
	syn/ooc.sh $(BUILD)/host/ooc_trace$(HOST_OOC_SUFFIX) lws_trace 67 $(HOST_OOC_SEED) $(TRACE_SOURCES)
