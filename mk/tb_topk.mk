# Tiled top-k unit testbench, ASIC and FPGA cell models, K = 512 and K = 560

TB_TOPK_DIR := $(BUILD)/tbta/topk
TB_TOPK_RTL := rtl/core/lw_pkg.sv rtl/core/lw_topk_array.sv rtl/core/lw_topk.sv
TB_TOPK_HARNESS := tb/unit/topk/topk_tb.cpp
TB_TOPK_SEED ?= 1
TB_TOPK_SCENES := $(TB_TOPK_DIR)/scenes
TB_TOPK_CI_SCENES := $(foreach size,128x64 256x128 1280x800,$(TB_TOPK_SCENES)/$(size)/L0000.pgm)
TB_TOPK_LONG_SCENES := $(TB_TOPK_CI_SCENES) $(TB_TOPK_SCENES)/640x480/L0000.pgm
TB_TOPK_BUILDS := asic-k512 fpga-k512 asic-k560 fpga-k560
# CI crosses the two cell mappings with the two K, to stay within its time.
TB_TOPK_CI_BUILDS := asic-k512 fpga-k560

# $(1) build folder, $(2) K, $(3) model library folder, $(4) RAM cell file, $(5) top-k sources
tb_topk_verilate = verilator --cc --exe --build -j 2 --x-assign unique --x-initial unique --top-module lw_topk -GK=$(2) \
  -Mdir $(1) -o topk_tb lint/topk.vlt \
  -CFLAGS "-std=c++17 -O2 -DLW_K=$(2) -I$(CURDIR)/model/include" \
  -LDFLAGS "$(CURDIR)/$(3)/liblapwing_model.a" \
  rtl/core/lw_pkg.sv $(4) $(5) $(CURDIR)/$(TB_TOPK_HARNESS) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }

tb_topk_k = $(patsubst k%,%,$(word 2,$(subst -, ,$(1))))
tb_topk_cells = $(word 1,$(subst -, ,$(1)))
tb_topk_model = $(if $(filter 560,$(call tb_topk_k,$(1))),$(CMODEL_K560_DIR),$(CMODEL_DIR))

.PHONY: unit-topk unit-topk-asic unit-topk-fpga unit-topk-long unit-topk-planted

unit: unit-topk

$(TB_TOPK_DIR)/%/topk_tb: $(TB_TOPK_HARNESS) $(TB_TOPK_RTL) rtl/cells/asic/lw_ram_1r1w.sv rtl/cells/fpga/lw_ram_1r1w.sv \
  $(CMODEL_DIR)/liblapwing_model.a $(CMODEL_K560_DIR)/liblapwing_model.a model/include/lapwing/model.hpp lint/topk.vlt mk/tb_topk.mk
	@mkdir -p $(TB_TOPK_DIR)
	$(call tb_topk_verilate,$(TB_TOPK_DIR)/$*,$(call tb_topk_k,$*),$(call tb_topk_model,$*),\
	  rtl/cells/$(call tb_topk_cells,$*)/lw_ram_1r1w.sv,rtl/core/lw_topk_array.sv rtl/core/lw_topk.sv)

$(TB_TOPK_SCENES)/%/L0000.pgm: $(CMODEL_DIR)/lwscene
	rm -rf $(TB_TOPK_SCENES)/$*
	$(CMODEL_DIR)/lwscene --out $(TB_TOPK_SCENES)/$* --frames 1 --seed 11 \
	  --width $(word 1,$(subst x, ,$*)) --height $(word 2,$(subst x, ,$*)) > /dev/null

# Each run prints its own count. A run that stops without one counts as one failure.
tb_topk_run = { $(TB_TOPK_DIR)/$(1)/topk_tb --suite $(2) --seed $(TB_TOPK_SEED) --scenes $(TB_TOPK_SCENES) \
  | tee $(TB_TOPK_DIR)/$(1)-$(2).out; } ; \
  line=$$(tail -1 $(TB_TOPK_DIR)/$(1)-$(2).out | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
  if [ -z "$$line" ]; then line="0 1"; fi; \
  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2))

unit-topk-asic unit-topk-fpga: unit-topk-%: $(TB_TOPK_DIR)/%-k512/topk_tb $(TB_TOPK_DIR)/%-k560/topk_tb $(TB_TOPK_CI_SCENES)
	@passed=0; failed=0; \
	for build in $*-k512 $*-k560; do echo "== topk, $$build"; $(call tb_topk_run,$$build,ci); done; \
	echo "unit-topk-$*: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-topk: $(foreach build,$(TB_TOPK_CI_BUILDS),$(TB_TOPK_DIR)/$(build)/topk_tb) $(TB_TOPK_CI_SCENES)
	@passed=0; failed=0; \
	for build in $(TB_TOPK_CI_BUILDS); do echo "== topk, $$build"; $(call tb_topk_run,$$build,ci); done; \
	echo "unit-topk: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-topk-long: $(foreach build,$(TB_TOPK_BUILDS),$(TB_TOPK_DIR)/$(build)/topk_tb) $(TB_TOPK_LONG_SCENES)
	@passed=0; failed=0; \
	for build in $(TB_TOPK_BUILDS); do echo "== topk long, $$build"; $(call tb_topk_run,$$build,long); done; \
	echo "unit-topk-long: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# Planted faults: each copy of the RTL carries one bug, and the CI suite (ASIC
# cells, K = 512) must fail a test with it that passes on the clean RTL, or stop
# without its count. The target fails if a sed changes nothing or a bug escapes.
TB_TOPK_FAULTS ?= tie-rule merge-order merge-count wait-buffer first-cycle
tb_topk_fault_tie-rule := lw_topk_array.sv|s/entry\[i\]\[31:16\] >= insert_entry\[31:16\]/entry[i][31:16] > insert_entry[31:16]/
tb_topk_fault_merge-order := lw_topk.sv|s/scan_position < best_position/scan_position > best_position/
tb_topk_fault_merge-count := lw_topk.sv|s/(merged) + 1 == K/(merged) + 2 == K/
tb_topk_fault_wait-buffer := lw_topk.sv|s/WaitBuffer: if (!buffer_full\[write_buffer\]) state <= Merge;/WaitBuffer: state <= Merge;/
tb_topk_fault_first-cycle := lw_topk.sv|s/assign start_ready = running \&\& state == Idle;/assign start_ready = state == Idle;/

unit-topk-planted: $(TB_TOPK_DIR)/asic-k512/topk_tb $(TB_TOPK_CI_SCENES) $(CMODEL_DIR)/liblapwing_model.a
	@caught=0; escaped=0; \
	$(TB_TOPK_DIR)/asic-k512/topk_tb --suite ci --seed $(TB_TOPK_SEED) --scenes $(TB_TOPK_SCENES) > $(TB_TOPK_DIR)/planted-baseline.out 2>&1; \
	awk '$$2 == "FAIL" {print $$1}' $(TB_TOPK_DIR)/planted-baseline.out | sort > $(TB_TOPK_DIR)/planted-baseline.fail; \
	echo "clean RTL: $$(tail -1 $(TB_TOPK_DIR)/planted-baseline.out), failing: $$(tr '\n' ' ' < $(TB_TOPK_DIR)/planted-baseline.fail)"; \
	for fault in $(TB_TOPK_FAULTS); do \
	  dir=$(TB_TOPK_DIR)/planted-$$fault; rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    tie-rule) spec='$(tb_topk_fault_tie-rule)';; \
	    merge-order) spec='$(tb_topk_fault_merge-order)';; \
	    merge-count) spec='$(tb_topk_fault_merge-count)';; \
	    wait-buffer) spec='$(tb_topk_fault_wait-buffer)';; \
	    first-cycle) spec='$(tb_topk_fault_first-cycle)';; \
	  esac; \
	  file=$${spec%%|*}; expression=$${spec#*|}; \
	  cp rtl/core/lw_topk_array.sv rtl/core/lw_topk.sv $$dir/; \
	  sed -e "$$expression" rtl/core/$$file > $$dir/$$file; \
	  if cmp -s rtl/core/$$file $$dir/$$file; then \
	    echo "planted $$fault: sed changed nothing"; escaped=$$((escaped + 1)); continue; fi; \
	  $(call tb_topk_verilate,$$dir/obj,512,$(CMODEL_DIR),rtl/cells/asic/lw_ram_1r1w.sv,$$dir/lw_topk_array.sv $$dir/lw_topk.sv); \
	  $$dir/obj/topk_tb --suite ci --seed $(TB_TOPK_SEED) --scenes $(TB_TOPK_SCENES) > $$dir/run.out 2>&1; \
	  awk '$$2 == "FAIL" {print $$1}' $$dir/run.out | sort > $$dir/run.fail; \
	  new=$$(comm -13 $(TB_TOPK_DIR)/planted-baseline.fail $$dir/run.fail | tr '\n' ' '); \
	  if [ -n "$$new" ] || ! tail -1 $$dir/run.out | grep -q '^[0-9]* passed, [0-9]* failed$$'; then \
	    echo "planted $$fault: caught by $${new:-a run without its count}"; caught=$$((caught + 1)); \
	  else echo "planted $$fault: ESCAPED"; escaped=$$((escaped + 1)); fi; \
	done; \
	echo "unit-topk-planted: $$caught passed, $$escaped failed"; test $$escaped -eq 0
