# Full-length rate run of the top-level testbench, outside CI

# 1280x800 from both sensors at the register defaults (60 Hz trigger, 25 ms
# start interval), triggers stopped after 62 of them. The scene has eight
# frames, sent in turn, and the compare runs the model on the same history.
RATE_TRIGGERS ?= 62
RATE_TIMEOUT ?= 21600

$(eval $(call top_case,rate,--width 1280 --height 800 --frames 8 --seed 11,\
  +rate +rate_triggers=$(RATE_TRIGGERS) +pairs=1000 +time_limit_us=1500000))

# Short version: 128x64 frames, 12,000-cycle trigger period and a
# 20,000-cycle start interval (1.67 trigger periods). The triggers stop
# 500 us after the 14th, so 16 are counted. It simulates 6 ms, which took
# 74 s with the testbench already built, so it runs in CI.
$(eval $(call top_case,rate-short,--width 128 --height 64 --frames 4 --seed 12,\
  +drift +line_blank=16 +frame_period=12000 +start_interval=20000 +rate +rate_triggers=14 +rate_min_triggers=14 \
  +rate_pause_us=500 +rate_tail_us=1500 +pairs=1000 +time_limit_us=60000))

# Both again with the host port at its cap: 256-word MEM_READ commands one
# after another beside the ring reads, and a check that the port was charged
# at least 95% of its credit. The short one took 79 s.
RATE_HOST_LOAD := +host_load +host_cap

$(eval $(call top_case,rate-host,--width 1280 --height 800 --frames 8 --seed 11,$(TOP_RUN_rate) $(RATE_HOST_LOAD)))
$(eval $(call top_case,rate-host-short,--width 128 --height 64 --frames 4 --seed 12,\
  $(TOP_RUN_rate-short) $(RATE_HOST_LOAD)))

TOP_SHORT_CASES += rate-short rate-host-short

.PHONY: top-rate top-rate-host top-rate-short top-rate-host-short

# One short rate case: $(1) testbench directory, $(2) case, $(3) target
rate_short_run = rm -f $(1)/$(2)/compare.log; \
  $(MAKE) --no-print-directory $(1)/$(2)/compare.log; \
  cat $(1)/$(2)/rate_summary.txt 2>/dev/null || echo "$(3): no summary table"; \
  $(call top_summary,$(1)/$(2)/compare.log); \
  echo "$(3): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

top-rate-short: $(TOP_TB_DIR)/tb_top
	+@$(call rate_short_run,$(TOP_TB_DIR),rate-short,$@)

top-rate-host-short: $(TOP_TB_DIR)/tb_top
	+@$(call rate_short_run,$(TOP_TB_DIR),rate-host-short,$@)

# One full-length rate case: $(1) testbench directory, $(2) case, $(3) its
# testbench options, $(4) model directory, $(5) target. The run takes its own
# copy of the testbench, so that a rebuild for another target during the
# hours it runs does not touch the binary.
define rate_full_run
@rm -f $(1)/$(2)/compare.log $(1)/$(2)/rate_summary.txt
cp $(1)/tb_top $(1)/$(2)/tb_top_rate
-timeout $(RATE_TIMEOUT) $(1)/$(2)/tb_top_rate +case=$(1)/$(2) $(3) > $(1)/$(2)/run.log 2>&1
-python3 tb/top/compare_records.py $(1)/$(2)/ring.txt $(1)/$(2)/model.txt \
  --lwmodel $(4)/lwmodel --testbench-log $(1)/$(2)/run.log \
  --headers $(1)/$(2)/headers.txt > $(1)/$(2)/compare.log 2>&1
@cat $(1)/$(2)/rate_summary.txt 2>/dev/null || echo "$(5): no summary table, the run did not finish"
@$(call top_summary,$(1)/$(2)/compare.log); \
echo "$(5): $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
endef

top-rate: $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/rate/model.txt
	$(call rate_full_run,$(TOP_TB_DIR),rate,$(TOP_RUN_rate),$(CMODEL_DIR),$@)

top-rate-host: $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/rate-host/model.txt
	$(call rate_full_run,$(TOP_TB_DIR),rate-host,$(TOP_RUN_rate-host),$(CMODEL_DIR),$@)
