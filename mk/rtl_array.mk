# Descriptor store and similarity array: lint and out-of-context timing

ARRAY_SOURCES := rtl/core/lw_descriptor_store.sv \
  rtl/core/lw_row_reducer.sv rtl/core/lw_match_filter.sv \
  rtl/core/lw_similarity_array.sv rtl/core/lw_matcher.sv
ARRAY_RAMS = $(addprefix rtl/cells/$(1)/,lw_ram_1r1w.sv lw_ram_2rw.sv)

.PHONY: lint-array ooc-array

lint: lint-array

# both cell mappings at K = 512, and the ASIC mapping at K = 560
lint-array:
	$(VERILATOR_LINT) --top-module lw_matcher lint/array.vlt rtl/core/lw_pkg.sv $(call ARRAY_RAMS,asic) $(ARRAY_SOURCES)
	$(VERILATOR_LINT) --top-module lw_matcher lint/array.vlt rtl/core/lw_pkg.sv $(call ARRAY_RAMS,fpga) $(ARRAY_SOURCES)
	$(VERILATOR_LINT) --top-module lw_matcher -GK=560 lint/array.vlt rtl/core/lw_pkg.sv $(call ARRAY_RAMS,asic) $(ARRAY_SOURCES)
	@echo "lint-array: clean"

ooc-array:
	syn/ooc.sh $(BUILD)/array/ooc lw_matcher 67 1 $(ARRAY_SOURCES)

