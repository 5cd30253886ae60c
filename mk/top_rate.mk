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

TOP_SHORT_CASES += rate-short

.PHONY: top-rate top-rate-short

top-rate-short: $(TOP_TB_DIR)/tb_top
	@rm -f $(TOP_TB_DIR)/rate-short/compare.log
	@$(MAKE) --no-print-directory $(TOP_TB_DIR)/rate-short/compare.log
	@cat $(TOP_TB_DIR)/rate-short/rate_summary.txt 2>/dev/null || echo "top-rate-short: no summary table"
	@$(call top_summary,$(TOP_TB_DIR)/rate-short/compare.log); \
	echo "top-rate-short: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# The run takes its own copy of the testbench, so that a rebuild for another
# target during the two hours does not touch the binary it runs.
top-rate: $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/rate/model.txt
	@rm -f $(TOP_TB_DIR)/rate/compare.log $(TOP_TB_DIR)/rate/rate_summary.txt
	cp $(TOP_TB_DIR)/tb_top $(TOP_TB_DIR)/rate/tb_top_rate
	-timeout $(RATE_TIMEOUT) $(TOP_TB_DIR)/rate/tb_top_rate +case=$(TOP_TB_DIR)/rate $(TOP_RUN_rate) \
	  > $(TOP_TB_DIR)/rate/run.log 2>&1
	-python3 tb/top/compare_records.py $(TOP_TB_DIR)/rate/ring.txt $(TOP_TB_DIR)/rate/model.txt \
	  --lwmodel $(CMODEL_DIR)/lwmodel --testbench-log $(TOP_TB_DIR)/rate/run.log \
	  --headers $(TOP_TB_DIR)/rate/headers.txt > $(TOP_TB_DIR)/rate/compare.log 2>&1
	@cat $(TOP_TB_DIR)/rate/rate_summary.txt 2>/dev/null || echo "top-rate: no summary table, the run did not finish"
	@$(call top_summary,$(TOP_TB_DIR)/rate/compare.log); \
	echo "top-rate: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
