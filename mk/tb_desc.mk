# Descriptor sampler unit testbench, with the ASIC and the FPGA cell models

TB_DESC_DIR := $(BUILD)/tbsd/desc
TB_DESC_RTL := rtl/core/lw_pkg.sv rtl/core/lw_descriptor_sampler.sv
TB_DESC_HARNESS := tb/unit/desc/desc_tb.cpp
TB_DESC_SEED ?= 1
TB_DESC_SCENES := $(TB_DESC_DIR)/scenes
TB_DESC_CI_SCENES := $(foreach size,128x64 256x128,$(TB_DESC_SCENES)/$(size)/L0001.pgm)
TB_DESC_LONG_SCENES := $(TB_DESC_SCENES)/1280x800/L0001.pgm

# verilator command for one build; $(1) build folder, $(2) RTL files
tb_desc_verilate = verilator --cc --exe --build -j 2 --x-assign unique --x-initial unique --top-module lw_descriptor_sampler \
  -Mdir $(1) -o desc_tb lint/desc.vlt \
  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
  -LDFLAGS "$(CURDIR)/$(CMODEL_DIR)/liblapwing_model.a" \
  $(2) $(CURDIR)/$(TB_DESC_HARNESS) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }

.PHONY: unit-desc unit-desc-asic unit-desc-fpga unit-desc-long unit-desc-planted

unit: unit-desc

$(TB_DESC_DIR)/%/desc_tb: $(TB_DESC_HARNESS) $(TB_DESC_RTL) rtl/cells/%/lw_ram_1r1w.sv \
  $(CMODEL_DIR)/liblapwing_model.a model/include/lapwing/model.hpp lint/desc.vlt mk/tb_desc.mk
	@mkdir -p $(TB_DESC_DIR)
	$(call tb_desc_verilate,$(TB_DESC_DIR)/$*,rtl/core/lw_pkg.sv rtl/cells/$*/lw_ram_1r1w.sv rtl/core/lw_descriptor_sampler.sv)

# scene frames from the project's generator
$(TB_DESC_SCENES)/%/L0001.pgm: $(CMODEL_DIR)/lwscene
	rm -rf $(TB_DESC_SCENES)/$*
	$(CMODEL_DIR)/lwscene --out $(TB_DESC_SCENES)/$* --frames 2 --seed 5 \
	  --width $(word 1,$(subst x, ,$*)) --height $(word 2,$(subst x, ,$*)) > /dev/null

# Each run prints its own count. A run that stops without one counts as one failure.
tb_desc_run = { $(TB_DESC_DIR)/$(1)/desc_tb --suite $(2) --seed $(TB_DESC_SEED) --scenes $(TB_DESC_SCENES) \
  | tee $(TB_DESC_DIR)/$(1)-$(2).out; } ; \
  line=$$(tail -1 $(TB_DESC_DIR)/$(1)-$(2).out | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
  if [ -z "$$line" ]; then line="0 1"; fi; \
  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2))

unit-desc-asic unit-desc-fpga: unit-desc-%: $(TB_DESC_DIR)/%/desc_tb $(TB_DESC_CI_SCENES)
	@passed=0; failed=0; echo "== desc, $* cells"; $(call tb_desc_run,$*,ci); \
	echo "unit-desc-$*: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-desc: $(TB_DESC_DIR)/asic/desc_tb $(TB_DESC_DIR)/fpga/desc_tb $(TB_DESC_CI_SCENES)
	@passed=0; failed=0; \
	for cells in asic fpga; do echo "== desc, $$cells cells"; $(call tb_desc_run,$$cells,ci); done; \
	echo "unit-desc: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-desc-long: $(TB_DESC_DIR)/asic/desc_tb $(TB_DESC_DIR)/fpga/desc_tb $(TB_DESC_LONG_SCENES)
	@passed=0; failed=0; \
	for cells in asic fpga; do echo "== desc long, $$cells cells"; $(call tb_desc_run,$$cells,long); done; \
	echo "unit-desc-long: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# Planted faults: each copy of the RTL carries one bug and must fail the CI
# suite. The target fails if a sed leaves the file unchanged or a bug escapes.
TB_DESC_FAULTS := byte-split zero-flag rounding data-ready
tb_desc_fault_byte-split := s/if (2'(b) >= fetch_offset)/if (2'(b) > fetch_offset)/
tb_desc_fault_zero-flag := s/zero_flag <= !root_fits && (root == '0);/zero_flag <= 1'b0;/
tb_desc_fault_rounding := s/scaled + 43'sd524288/scaled + 43'sd262144/
tb_desc_fault_data-ready := s/assign patch_data_ready = (fetch_state == FetchData)/assign patch_data_ready = (fetch_state != FetchIdle)/

unit-desc-planted: $(TB_DESC_CI_SCENES) $(CMODEL_DIR)/liblapwing_model.a
	@caught=0; escaped=0; \
	for fault in $(TB_DESC_FAULTS); do \
	  dir=$(TB_DESC_DIR)/planted-$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    byte-split) expression="$(tb_desc_fault_byte-split)";; \
	    zero-flag) expression="$(tb_desc_fault_zero-flag)";; \
	    rounding) expression="$(tb_desc_fault_rounding)";; \
	    data-ready) expression="$(tb_desc_fault_data-ready)";; \
	  esac; \
	  sed -e "$$expression" rtl/core/lw_descriptor_sampler.sv > $$dir/lw_descriptor_sampler.sv; \
	  if cmp -s rtl/core/lw_descriptor_sampler.sv $$dir/lw_descriptor_sampler.sv; then \
	    echo "planted $$fault: sed changed nothing"; escaped=$$((escaped + 1)); continue; fi; \
	  $(call tb_desc_verilate,$$dir/obj,rtl/core/lw_pkg.sv rtl/cells/asic/lw_ram_1r1w.sv $$dir/lw_descriptor_sampler.sv); \
	  if $$dir/obj/desc_tb --suite ci --seed $(TB_DESC_SEED) --scenes $(TB_DESC_SCENES) > $$dir/run.out 2>&1; then \
	    echo "planted $$fault: ESCAPED"; escaped=$$((escaped + 1)); \
	  else echo "planted $$fault: caught, $$(tail -1 $$dir/run.out)"; caught=$$((caught + 1)); fi; \
	done; \
	echo "unit-desc-planted: $$caught passed, $$escaped failed"; test $$escaped -eq 0
