# Top-level cases for timestamps, trace capture and the host bridge

PORTS_SCENE := --width 128 --height 64 --frames 4
PORTS_FRAMES := +stalls +drift +line_blank=16 +frame_period=12000

# Timestamps at +50 and -50 ppm against a 1 kHz sync, with the first sync
# edge after the first records (stale rule 1) and a sync source that stops
# (stale rule 2).
$(eval $(call top_case,ports-time-fast,$(PORTS_SCENE) --seed 11,\
  $(PORTS_FRAMES) +start_interval=0 +timestamps +osc_ppm=50 +sync_first_us=17400 +run_until_us=21000 +time_limit_us=22000))
TOP_COMPARE_ports-time-fast := --timestamps $(TOP_TB_DIR)/ports-time-fast/timestamps.txt --stale-rules 1
$(eval $(call top_case,ports-time-slow,$(PORTS_SCENE) --seed 12,\
  $(PORTS_FRAMES) +start_interval=0 +timestamps +osc_ppm=-50 +sync_stop_us=18200 +run_until_us=21000 +time_limit_us=22000))
TOP_COMPARE_ports-time-slow := --timestamps $(TOP_TB_DIR)/ports-time-slow/timestamps.txt --stale-rules 2

# Host commands and three trace captures against live capture and replay
$(eval $(call top_case,ports-host,$(PORTS_SCENE) --seed 13,\
  $(PORTS_FRAMES) +start_interval=20000 +host_checks +time_limit_us=30000))

TOP_SHORT_CASES += ports-time-fast ports-time-slow ports-host

# The same at the slowest sync rate of the specification, 10 Hz, outside CI.
# Frames before the second sync edge are stale (rule 1). The fast case then
# has one 102 ms interval, whose period marks the frames after it stale
# (rule 3), and the slow case stops the sync source after its third edge, so
# frames 200 ms after that edge are stale (rule 2).
PORTS_SLOW_SYNC := +stalls +drift +line_blank=16 +frame_period=100000 +start_interval=0 +timestamps \
  +sync_period_us=100000 +sync_first_us=5000
$(eval $(call top_case,ports-time10-fast,$(PORTS_SCENE) --seed 14,\
  $(PORTS_SLOW_SYNC) +osc_ppm=50 +sync_long_after=4 +sync_long_us=102000 +run_until_us=430000 \
  +time_limit_us=440000))
TOP_COMPARE_ports-time10-fast := --timestamps $(TOP_TB_DIR)/ports-time10-fast/timestamps.txt --stale-rules 1,3
$(eval $(call top_case,ports-time10-slow,$(PORTS_SCENE) --seed 15,\
  $(PORTS_SLOW_SYNC) +osc_ppm=-50 +sync_stop_us=206000 +run_until_us=425000 +time_limit_us=440000))
TOP_COMPARE_ports-time10-slow := --timestamps $(TOP_TB_DIR)/ports-time10-slow/timestamps.txt --stale-rules 1,2

TOP_PORTS_CASES := ports-time10-fast ports-time10-slow

.PHONY: top-ports

top-ports: $(TOP_TB_DIR)/tb_top
	@rm -f $(foreach case,$(TOP_PORTS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory -j2 TOP_TIMEOUT=5400 \
	  $(foreach case,$(TOP_PORTS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(call top_summary,$(foreach case,$(TOP_PORTS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)); \
	echo "top-ports: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
