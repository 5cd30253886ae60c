# Tiled streaming top-k: lint and out-of-context timing

BUILD ?= build
VERILATOR_LINT ?= verilator --lint-only -Wall
TOPK_SOURCES := rtl/core/lw_topk_array.sv rtl/core/lw_topk.sv
TOPK_LINT = $(VERILATOR_LINT) --top-module lw_topk lint/topk.vlt rtl/core/lw_pkg.sv

.PHONY: lint-topk ooc-topk ooc-topk-k560

# both cell mappings at K = 512 and K = 560
lint-topk:
	$(TOPK_LINT) rtl/cells/asic/lw_ram_1r1w.sv $(TOPK_SOURCES)
	$(TOPK_LINT) rtl/cells/fpga/lw_ram_1r1w.sv $(TOPK_SOURCES)
	$(TOPK_LINT) -GK=560 rtl/cells/asic/lw_ram_1r1w.sv $(TOPK_SOURCES)
	$(TOPK_LINT) -GK=560 rtl/cells/fpga/lw_ram_1r1w.sv $(TOPK_SOURCES)
	@echo "lint-topk: clean"

ooc-topk:
	syn/ooc.sh $(BUILD)/topk/ooc lw_topk 67 1 $(TOPK_SOURCES)

ooc-topk-k560:
	syn/ooc.sh $(BUILD)/topk/ooc-k560 lw_topk 67 1 $(TOPK_SOURCES) -GK=560
