# Score pipeline unit testbench, with the ASIC and the FPGA cell models

TB_SCORE_DIR := $(BUILD)/tbsd/score
TB_SCORE_RTL := rtl/core/lw_pkg.sv rtl/core/lw_score_pipeline.sv
TB_SCORE_HARNESS := tb/unit/score/score_tb.cpp
TB_SCORE_SEED ?= 1
TB_SCORE_SCENES := $(TB_SCORE_DIR)/scenes
TB_SCORE_CI_SCENES := $(foreach size,128x64 1280x64 256x800,$(TB_SCORE_SCENES)/$(size)/L0001.pgm)
TB_SCORE_LONG_SCENES := $(TB_SCORE_SCENES)/1280x800/L0002.pgm

# verilator command for one build; $(1) build folder, $(2) RTL files
tb_score_verilate = verilator --cc --exe --build -j 2 --x-assign unique --x-initial unique --top-module lw_score_pipeline \
  -Mdir $(1) -o score_tb lint/score.vlt \
  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
  -LDFLAGS "$(CURDIR)/$(CMODEL_DIR)/liblapwing_model.a" \
  $(2) $(CURDIR)/$(TB_SCORE_HARNESS) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }

.PHONY: unit-score unit-score-asic unit-score-fpga unit-score-long unit-score-planted

unit: unit-score

$(TB_SCORE_DIR)/%/score_tb: $(TB_SCORE_HARNESS) $(TB_SCORE_RTL) rtl/cells/%/lw_ram_1r1w.sv \
  $(CMODEL_DIR)/liblapwing_model.a model/include/lapwing/model.hpp lint/score.vlt mk/tb_score.mk
	@mkdir -p $(TB_SCORE_DIR)
	$(call tb_score_verilate,$(TB_SCORE_DIR)/$*,rtl/core/lw_pkg.sv rtl/cells/$*/lw_ram_1r1w.sv rtl/core/lw_score_pipeline.sv)

# scene frames from the project's generator, two or three per size
$(TB_SCORE_SCENES)/%/L0001.pgm $(TB_SCORE_SCENES)/%/L0002.pgm: $(CMODEL_DIR)/lwscene
	rm -rf $(TB_SCORE_SCENES)/$*
	$(CMODEL_DIR)/lwscene --out $(TB_SCORE_SCENES)/$* --frames 3 --seed 7 \
	  --width $(word 1,$(subst x, ,$*)) --height $(word 2,$(subst x, ,$*)) > /dev/null

# Each run prints its own count. A run that stops without one counts as one failure.
tb_score_run = { $(TB_SCORE_DIR)/$(1)/score_tb --suite $(2) --seed $(TB_SCORE_SEED) --scenes $(TB_SCORE_SCENES) \
  | tee $(TB_SCORE_DIR)/$(1)-$(2).out; } ; \
  line=$$(tail -1 $(TB_SCORE_DIR)/$(1)-$(2).out | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
  if [ -z "$$line" ]; then line="0 1"; fi; \
  set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$2))

unit-score-asic unit-score-fpga: unit-score-%: $(TB_SCORE_DIR)/%/score_tb $(TB_SCORE_CI_SCENES)
	@passed=0; failed=0; echo "== score, $* cells"; $(call tb_score_run,$*,ci); \
	echo "unit-score-$*: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-score: $(TB_SCORE_DIR)/asic/score_tb $(TB_SCORE_DIR)/fpga/score_tb $(TB_SCORE_CI_SCENES)
	@passed=0; failed=0; \
	for cells in asic fpga; do echo "== score, $$cells cells"; $(call tb_score_run,$$cells,ci); done; \
	echo "unit-score: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

unit-score-long: $(TB_SCORE_DIR)/asic/score_tb $(TB_SCORE_DIR)/fpga/score_tb $(TB_SCORE_LONG_SCENES)
	@passed=0; failed=0; \
	for cells in asic fpga; do echo "== score long, $$cells cells"; $(call tb_score_run,$$cells,long); done; \
	echo "unit-score-long: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# Planted faults: each copy of the RTL carries one bug and must fail the CI
# suite. The target fails if a sed leaves the file unchanged or a bug escapes.
TB_SCORE_FAULTS := threshold tie-rule entry-row
tb_score_fault_threshold := s/(score\[26:0\] >= threshold)/(score[26:0] > threshold)/
tb_score_fault_tie-rule := s/keys_right\[KeyWidth +: KeyWidth\] <= center_key/keys_right[KeyWidth +: KeyWidth] < center_key/
tb_score_fault_entry-row := s/region_last_row <= height - YWidth'(CandidateMargin + 1)/region_last_row <= height - YWidth'(CandidateMargin)/

unit-score-planted: $(TB_SCORE_CI_SCENES) $(CMODEL_DIR)/liblapwing_model.a
	@caught=0; escaped=0; \
	for fault in $(TB_SCORE_FAULTS); do \
	  dir=$(TB_SCORE_DIR)/planted-$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    threshold) expression="$(tb_score_fault_threshold)";; \
	    tie-rule) expression="$(tb_score_fault_tie-rule)";; \
	    entry-row) expression="$(tb_score_fault_entry-row)";; \
	  esac; \
	  sed -e "$$expression" rtl/core/lw_score_pipeline.sv > $$dir/lw_score_pipeline.sv; \
	  if cmp -s rtl/core/lw_score_pipeline.sv $$dir/lw_score_pipeline.sv; then \
	    echo "planted $$fault: sed changed nothing"; escaped=$$((escaped + 1)); continue; fi; \
	  $(call tb_score_verilate,$$dir/obj,rtl/core/lw_pkg.sv rtl/cells/asic/lw_ram_1r1w.sv $$dir/lw_score_pipeline.sv); \
	  if $$dir/obj/score_tb --suite ci --seed $(TB_SCORE_SEED) --scenes $(TB_SCORE_SCENES) > $$dir/run.out 2>&1; then \
	    echo "planted $$fault: ESCAPED"; escaped=$$((escaped + 1)); \
	  else echo "planted $$fault: caught, $$(tail -1 $$dir/run.out)"; caught=$$((caught + 1)); fi; \
	done; \
	echo "unit-score-planted: $$caught passed, $$escaped failed"; test $$escaped -eq 0
