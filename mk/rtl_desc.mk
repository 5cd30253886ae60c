# Descriptor sampler: lint and out-of-context timing

DESC_TOP := lw_descriptor_sampler
DESC_SOURCES := rtl/core/lw_descriptor_sampler.sv

.PHONY: lint-desc ooc-desc

lint-desc:
	verilator --lint-only -Wall --top-module $(DESC_TOP) lint/desc.vlt \
	  rtl/core/lw_pkg.sv rtl/cells/asic/lw_ram_1r1w.sv $(DESC_SOURCES)
	verilator --lint-only -Wall --top-module $(DESC_TOP) lint/desc.vlt \
	  rtl/core/lw_pkg.sv rtl/cells/fpga/lw_ram_1r1w.sv $(DESC_SOURCES)

ooc-desc:
	syn/ooc.sh build/desc/ooc $(DESC_TOP) 67 1 $(DESC_SOURCES)
