# Memory-side slot table: lint and out-of-context timing at the memory clock

SLOT_TABLE_SOURCES := rtl/shell/lws_slot_table.sv

.PHONY: lint-integ ooc-integ

# The table uses no generic cell, so both mappings lint the same source.
lint-integ:
	verilator --lint-only -Wall --top-module lws_slot_table $(SLOT_TABLE_SOURCES)
	@echo "lint-integ: clean"

# 133.33 MHz with a third of margin
ooc-integ:
	syn/ooc.sh $(BUILD)/integ/ooc lws_slot_table 177 1 $(SLOT_TABLE_SOURCES)
