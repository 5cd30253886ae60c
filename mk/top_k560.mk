# Top level at K = 560: testbench, full-size and rate runs, synthesis

# The K = 560 testbench has its own Verilator build, and every case takes
# its scene and model output from the K = 560 model.
TOP_K560_DIR := $(TOP_DIR)/tb-k560
TOP_K560_SYNTH_DIR := $(TOP_DIR)/k560

$(TOP_K560_DIR)/tb_top: $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) $(TOP_TB_CASE_FILES) \
  mk/top.mk mk/top_k560.mk
	@mkdir -p $(TOP_K560_DIR)
	verilator $(TOP_TB_FLAGS) -GK=560 -Mdir $(TOP_K560_DIR)/obj -o ../tb_top \
	  $(TOP_CORE_SOURCES) $(CELLS_FPGA) $(TOP_SHELL_SOURCES) $(TOP_TB_SOURCES) > $(TOP_K560_DIR)/build.log 2>&1 \
	  || { tail -30 $(TOP_K560_DIR)/build.log; echo "0 passed, 1 failed"; exit 1; }

# One case: $(1) name, $(2) lwscene options, $(3) testbench options. The
# testbench options are read when the recipe runs, so a case can take those
# of its K = 512 twin from a fragment included later.
define top_case_k560
TOP_K560_RUN_$(1) = $(3)

$(TOP_K560_DIR)/$(1)/model.txt: $(CMODEL_K560_DIR)/lwscene $(CMODEL_K560_DIR)/lwmodel tb/top/scene_hex.py mk/top_k560.mk
	rm -rf $(TOP_K560_DIR)/$(1); mkdir -p $(TOP_K560_DIR)/$(1)
	$(CMODEL_K560_DIR)/lwscene --out $(TOP_K560_DIR)/$(1) $(2) > /dev/null
	python3 tb/top/scene_hex.py $(TOP_K560_DIR)/$(1)
	$(CMODEL_K560_DIR)/lwmodel --descriptors --left $(TOP_K560_DIR)/$(1)/L%04d.pgm --right $(TOP_K560_DIR)/$(1)/R%04d.pgm \
	  --first 0 --count $$$$(sed -n 's/^frames //p' $(TOP_K560_DIR)/$(1)/truth.txt) > $$@.partial
	mv $$@.partial $$@

$(TOP_K560_DIR)/$(1)/compare.log: $(TOP_K560_DIR)/tb_top $(TOP_K560_DIR)/$(1)/model.txt
	rm -f $$@ $(TOP_K560_DIR)/$(1)/ring.txt
	-timeout $(TOP_TIMEOUT) $(TOP_K560_DIR)/tb_top +case=$(TOP_K560_DIR)/$(1) $$(TOP_K560_RUN_$(1)) \
	  > $(TOP_K560_DIR)/$(1)/run.log 2>&1
	-python3 tb/top/compare_records.py $(TOP_K560_DIR)/$(1)/ring.txt $(TOP_K560_DIR)/$(1)/model.txt \
	  --lwmodel $(CMODEL_K560_DIR)/lwmodel --testbench-log $(TOP_K560_DIR)/$(1)/run.log \
	  --headers $(TOP_K560_DIR)/$(1)/headers.txt > $$@.partial 2>&1
	mv $$@.partial $$@
endef

$(eval $(call top_case_k560,short,--width 256 --height 128 --frames 4 --seed 3,$$(TOP_RUN_short) +matching_cycles))
$(eval $(call top_case_k560,tiny,--width 128 --height 64 --frames 4 --seed 4,$$(TOP_RUN_tiny)))
$(eval $(call top_case_k560,rate-short,--width 128 --height 64 --frames 4 --seed 12,$$(TOP_RUN_rate-short)))
$(eval $(call top_case_k560,full,--width 1280 --height 800 --frames 4 --seed 5,$$(TOP_RUN_full) +matching_cycles))
$(eval $(call top_case_k560,rate,--width 1280 --height 800 --frames 8 --seed 11,$$(TOP_RUN_rate)))
$(eval $(call top_case_k560,rate-host-short,--width 128 --height 64 --frames 4 --seed 12,$$(TOP_RUN_rate-host-short)))
$(eval $(call top_case_k560,rate-host,--width 1280 --height 800 --frames 8 --seed 11,$$(TOP_RUN_rate-host)))

TOP_K560_SHORT_CASES := short tiny rate-short

.PHONY: top-short-k560 top-full-k560 top-rate-short-k560 top-rate-host-short-k560 top-rate-k560 top-rate-host-k560 \
  synth-k560 pnr-k560 utilization-k560

top-short-k560: $(TOP_K560_DIR)/tb_top
	@rm -f $(foreach case,$(TOP_K560_SHORT_CASES),$(TOP_K560_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory -j$(TOP_JOBS) $(foreach case,$(TOP_K560_SHORT_CASES),$(TOP_K560_DIR)/$(case)/compare.log)
	@cat $(TOP_K560_DIR)/rate-short/rate_summary.txt 2>/dev/null || echo "top-short-k560: no rate summary table"
	@$(call top_summary,$(foreach case,$(TOP_K560_SHORT_CASES),$(TOP_K560_DIR)/$(case)/compare.log)); \
	echo "top-short-k560: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-rate-short-k560: $(TOP_K560_DIR)/tb_top
	+@$(call rate_short_run,$(TOP_K560_DIR),rate-short,$@)

top-rate-host-short-k560: $(TOP_K560_DIR)/tb_top
	+@$(call rate_short_run,$(TOP_K560_DIR),rate-host-short,$@)

top-full-k560: $(TOP_K560_DIR)/tb_top
	@rm -f $(TOP_K560_DIR)/full/compare.log
	@$(MAKE) --no-print-directory TOP_TIMEOUT=3600 $(TOP_K560_DIR)/full/compare.log
	@grep "^matching: pair" $(TOP_K560_DIR)/full/run.log || true
	@$(call top_summary,$(TOP_K560_DIR)/full/compare.log); \
	echo "top-full-k560: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-rate-k560: $(TOP_K560_DIR)/tb_top $(TOP_K560_DIR)/rate/model.txt
	$(call rate_full_run,$(TOP_K560_DIR),rate,$(TOP_K560_RUN_rate),$(CMODEL_K560_DIR),$@)

top-rate-host-k560: $(TOP_K560_DIR)/tb_top $(TOP_K560_DIR)/rate-host/model.txt
	$(call rate_full_run,$(TOP_K560_DIR),rate-host,$(TOP_K560_RUN_rate-host),$(CMODEL_K560_DIR),$@)

# Whole design at K = 560, same flow as synth
$(TOP_K560_SYNTH_DIR)/lapwing_top.json: $(TOP_SOURCES) syn/ecp5_cells.sv mk/top.mk mk/top_k560.mk
	@mkdir -p $(TOP_K560_SYNTH_DIR)
	yosys -q -l $(TOP_K560_SYNTH_DIR)/synth.log -p "read_slang -DSYNTHESIS --top lapwing_top -GK=560 \
	  syn/ecp5_cells.sv $(TOP_SOURCES); \
	  synth_ecp5 -nowidelut -top lapwing_top -json $@.partial; \
	  tee -q -o $(TOP_K560_SYNTH_DIR)/synth_stat.txt stat"
	mv $@.partial $@

synth-k560: $(TOP_K560_SYNTH_DIR)/lapwing_top.json
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO)$$" \
	  $(TOP_K560_SYNTH_DIR)/synth_stat.txt

# One place and route of it, same options as pnr
pnr-k560: $(TOP_K560_SYNTH_DIR)/lapwing_top.json $(TOP_FLOORPLAN)
	@mkdir -p $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)
	nextpnr-ecp5 $(TOP_DEVICE) --lpf constraints/lapwing.lpf --json $< --placer static \
	  --pre-place $(TOP_FLOORPLAN) --seed $(TOP_SEED) $(TOP_PNR_FLAGS) \
	  --report $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)/report.json \
	  --write $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)/routed.json \
	  --log $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)/nextpnr.log > /dev/null 2>&1 \
	  || { grep -E "ERROR|FAIL" $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)/nextpnr.log | head -20; echo "pnr-k560: failed"; exit 1; }
	@grep "Max frequency" $(TOP_K560_SYNTH_DIR)/seed$(TOP_SEED)/nextpnr.log | tail -7

# Per-unit counts at K = 560, as utilization
utilization-k560: $(TOP_SOURCES) syn/ecp5_cells.sv
	@mkdir -p $(TOP_K560_SYNTH_DIR)
	yosys -q -l $(TOP_K560_SYNTH_DIR)/utilization.log -p "read_slang -DSYNTHESIS --keep-hierarchy --top lapwing_top -GK=560 \
	  syn/ecp5_cells.sv $(TOP_SOURCES); \
	  synth_ecp5 -nowidelut -noflatten -top lapwing_top -json $(TOP_K560_SYNTH_DIR)/hierarchy.json"
	python3 scripts/utilization.py $(TOP_K560_SYNTH_DIR)/hierarchy.json | tee $(TOP_K560_SYNTH_DIR)/utilization.txt
