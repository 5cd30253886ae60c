# Top-level case of a descriptor set held by the formatter's readout alone

.PHONY: top-readout

# The scene and clocks of modes-ring, with RATIO_Q8 at 0 so that the pairings
# end without the formatter. The host steps the stalled formatter into a left
# descriptor readout with reads of 64 words and holds it there until both
# sets of that record have been busy through the readout reason alone for
# 10,000 cycles.
$(eval $(call top_case,readout,--width 256 --height 128 --frames 4 --seed 3,\
  $(SHORT_FRAMES) +readout +frame_period=26000 +start_interval=0 +ring_size=131072 +readout_hold=10000 \
  +readout_timeout_us=4000 +pairs=100 +time_limit_us=45000))
TOP_COMPARE_readout := --ratio-q8 0
$(TOP_TB_DIR)/readout/compare.log: TOP_TIMEOUT := 1800

top-readout: $(TOP_TB_DIR)/tb_top
	@rm -f $(TOP_TB_DIR)/readout/compare.log
	@$(MAKE) --no-print-directory $(TOP_TB_DIR)/readout/compare.log
	@$(call top_summary,$(TOP_TB_DIR)/readout/compare.log); \
	echo "top-readout: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
