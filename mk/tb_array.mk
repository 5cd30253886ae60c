# Matcher unit testbench, ASIC and FPGA cell models, K = 512 and K = 560

TB_ARRAY_DIR := $(BUILD)/tbta/array
TB_ARRAY_SOURCES := rtl/core/lw_descriptor_store.sv rtl/core/lw_row_reducer.sv \
  rtl/core/lw_match_filter.sv rtl/core/lw_similarity_array.sv rtl/core/lw_matcher.sv
TB_ARRAY_HARNESS := tb/unit/array/array_tb.cpp
TB_ARRAY_MONITOR := tb/unit/array/ram_monitor.sv
TB_ARRAY_SEED ?= 1
TB_ARRAY_SCENES := $(TB_ARRAY_DIR)/scenes
TB_ARRAY_CI_SCENES := $(foreach size,256x128 1280x800,$(TB_ARRAY_SCENES)/$(size)/L0001.pgm)
TB_ARRAY_BUILDS := asic-k512 fpga-k512 asic-k560 fpga-k560
# Each build takes about 25 s, so CI crosses the two cell mappings with the two K.
TB_ARRAY_CI_BUILDS := asic-k512 fpga-k560

# $(1) build folder, $(2) K, $(3) model library folder, $(4) cell mapping, $(5) matcher sources.
# The C++ is built with -O1, which saves a quarter of the build time and costs little at run time.
tb_array_verilate = verilator --cc --exe --build -j 2 --x-assign unique --x-initial unique --top-module lw_matcher -GK=$(2) \
  -Mdir $(1) -o array_tb lint/array.vlt \
  -CFLAGS "-std=c++17 -O1 -DLW_K=$(2) -I$(CURDIR)/model/include" \
  -LDFLAGS "$(CURDIR)/$(3)/liblapwing_model.a" \
  rtl/core/lw_pkg.sv rtl/cells/$(4)/lw_ram_1r1w.sv rtl/cells/$(4)/lw_ram_2rw.sv $(5) $(TB_ARRAY_MONITOR) \
  $(CURDIR)/$(TB_ARRAY_HARNESS) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }

tb_array_k = $(patsubst k%,%,$(word 2,$(subst -, ,$(1))))
tb_array_cells = $(word 1,$(subst -, ,$(1)))
tb_array_model = $(if $(filter 560,$(call tb_array_k,$(1))),$(CMODEL_K560_DIR),$(CMODEL_DIR))

.PHONY: unit-array unit-array-asic unit-array-fpga unit-array-long

unit: unit-array

$(TB_ARRAY_DIR)/%/array_tb: $(TB_ARRAY_HARNESS) $(TB_ARRAY_MONITOR) $(TB_ARRAY_SOURCES) rtl/core/lw_pkg.sv \
  $(wildcard rtl/cells/*/lw_ram_1r1w.sv rtl/cells/*/lw_ram_2rw.sv) \
  $(CMODEL_DIR)/liblapwing_model.a $(CMODEL_K560_DIR)/liblapwing_model.a model/include/lapwing/model.hpp lint/array.vlt mk/tb_array.mk
	@mkdir -p $(TB_ARRAY_DIR)
	$(call tb_array_verilate,$(TB_ARRAY_DIR)/$*,$(call tb_array_k,$*),$(call tb_array_model,$*),$(call tb_array_cells,$*),$(TB_ARRAY_SOURCES))

$(TB_ARRAY_SCENES)/%/L0001.pgm: $(CMODEL_DIR)/lwscene
	rm -rf $(TB_ARRAY_SCENES)/$*
	$(CMODEL_DIR)/lwscene --out $(TB_ARRAY_SCENES)/$* --frames 2 --seed 13 \
	  --width $(word 1,$(subst x, ,$*)) --height $(word 2,$(subst x, ,$*)) > /dev/null

# Each run prints its own count. A run that stops without one counts as one failure.
tb_array_run = { $(TB_ARRAY_DIR)/$(1)/array_tb --suite $(2) --seed $(TB_ARRAY_SEED) --scenes $(TB_ARRAY_SCENES) \
  | tee $(TB_ARRAY_DIR)/$(1)-$(2).out; } ; \
  line=$$(tail -1 $(TB_ARRAY_DIR)/$(1)-$(2).out | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
  if [ -z "$$line" ]; then line="0 1"; fi; \
  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2))

unit-array-asic unit-array-fpga: unit-array-%: $(TB_ARRAY_DIR)/%-k512/array_tb $(TB_ARRAY_DIR)/%-k560/array_tb $(TB_ARRAY_CI_SCENES)
	@passed=0; failed=0; \
	for build in $*-k512 $*-k560; do echo "== array, $$build"; $(call tb_array_run,$$build,ci); done; \
	echo "unit-array-$*: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-array: $(foreach build,$(TB_ARRAY_CI_BUILDS),$(TB_ARRAY_DIR)/$(build)/array_tb) $(TB_ARRAY_CI_SCENES)
	@passed=0; failed=0; \
	for build in $(TB_ARRAY_CI_BUILDS); do echo "== array, $$build"; $(call tb_array_run,$$build,ci); done; \
	echo "unit-array: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-array-long: $(foreach build,$(TB_ARRAY_BUILDS),$(TB_ARRAY_DIR)/$(build)/array_tb) $(TB_ARRAY_CI_SCENES)
	@passed=0; failed=0; \
	for build in $(TB_ARRAY_BUILDS); do echo "== array long, $$build"; $(call tb_array_run,$$build,long); done; \
	echo "unit-array-long: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# Planted faults: each copy of the RTL carries one bug, and the CI suite (ASIC
# cells, the K given) must fail a test with it that passes on the clean RTL, or
# stop without its count. The target fails if a sed changes nothing or a bug
# escapes.
TB_ARRAY_FAULTS ?= second-best column-tie ratio readout-last bank-conflict first-cycle block-eight
tb_array_fault_second-best := 512|lw_row_reducer.sv|s/next_second = below_best ? current_best :/next_second = below_best ? distance :/
tb_array_fault_column-tie := 512|lw_row_reducer.sv|s/(!seen_in_block || distance < column_best)/(!seen_in_block || distance <= column_best)/
tb_array_fault_ratio := 512|lw_match_filter.sv|s/({test_d1, 8.d0} < test_scaled_d2)/({test_d1, 8'd0} <= test_scaled_d2)/
tb_array_fault_readout-last := 512|lw_descriptor_store.sv|s/read_data_last <= (beat_count == 3.d7)/read_data_last <= (beat_count == 3'd6)/
tb_array_fault_bank-conflict := 512|lw_descriptor_store.sv|s/assign left_ok = running \&\& left_desc_write_valid \&\& !left_conflict;/assign left_ok = running \&\& left_desc_write_valid;/
tb_array_fault_first-cycle := 512|lw_descriptor_store.sv|s/assign right_ok = running \&\& /assign right_ok = /
tb_array_fault_block-eight := 560|lw_descriptor_store.sv|s/lane_overflow_request <= lane_read_en \&\& (lane_block == 4.d8)/lane_overflow_request <= lane_read_en \&\& (lane_block == 4'd7)/

.PHONY: unit-array-planted

unit-array-planted: $(TB_ARRAY_DIR)/asic-k512/array_tb $(TB_ARRAY_DIR)/asic-k560/array_tb $(TB_ARRAY_CI_SCENES)
	@caught=0; escaped=0; \
	for k in 512 560; do \
	  $(TB_ARRAY_DIR)/asic-k$$k/array_tb --suite ci --seed $(TB_ARRAY_SEED) --scenes $(TB_ARRAY_SCENES) > $(TB_ARRAY_DIR)/planted-baseline-k$$k.out 2>&1; \
	  awk '$$2 == "FAIL" {print $$1}' $(TB_ARRAY_DIR)/planted-baseline-k$$k.out | sort > $(TB_ARRAY_DIR)/planted-baseline-k$$k.fail; \
	  echo "clean RTL, K = $$k: $$(tail -1 $(TB_ARRAY_DIR)/planted-baseline-k$$k.out)"; \
	done; \
	for fault in $(TB_ARRAY_FAULTS); do \
	  dir=$(TB_ARRAY_DIR)/planted-$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    second-best) spec="$(tb_array_fault_second-best)";; \
	    column-tie) spec="$(tb_array_fault_column-tie)";; \
	    ratio) spec="$(tb_array_fault_ratio)";; \
	    readout-last) spec="$(tb_array_fault_readout-last)";; \
	    bank-conflict) spec="$(tb_array_fault_bank-conflict)";; \
	    first-cycle) spec="$(tb_array_fault_first-cycle)";; \
	    block-eight) spec="$(tb_array_fault_block-eight)";; \
	  esac; \
	  k=$${spec%%|*}; rest=$${spec#*|}; file=$${rest%%|*}; expression=$${rest#*|}; \
	  cp $(TB_ARRAY_SOURCES) $$dir/; \
	  sed -e "$$expression" rtl/core/$$file > $$dir/$$file; \
	  if cmp -s rtl/core/$$file $$dir/$$file; then \
	    echo "planted $$fault: sed changed nothing"; escaped=$$((escaped + 1)); continue; fi; \
	  model=$(CMODEL_DIR); if [ $$k = 560 ]; then model=$(CMODEL_K560_DIR); fi; \
	  $(call tb_array_verilate,$$dir/obj,$$k,$$model,asic,$(addprefix $$dir/,$(notdir $(TB_ARRAY_SOURCES)))); \
	  $$dir/obj/array_tb --suite ci --seed $(TB_ARRAY_SEED) --scenes $(TB_ARRAY_SCENES) > $$dir/run.out 2>&1; \
	  awk '$$2 == "FAIL" {print $$1}' $$dir/run.out | sort > $$dir/run.fail; \
	  new=$$(comm -13 $(TB_ARRAY_DIR)/planted-baseline-k$$k.fail $$dir/run.fail | tr '\n' ' '); \
	  if [ -n "$$new" ] || ! tail -1 $$dir/run.out | grep -q '^[0-9]* passed, [0-9]* failed$$'; then \
	    echo "planted $$fault (K = $$k): caught by $${new:-a run without its count}"; caught=$$((caught + 1)); \
	  else echo "planted $$fault (K = $$k): ESCAPED"; escaped=$$((escaped + 1)); fi; \
	done; \
	echo "unit-array-planted: $$caught passed, $$escaped failed"; test $$escaped -eq 0
