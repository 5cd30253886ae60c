# Top-level cases of sensor start offsets, frame-size changes and a small result ring

.PHONY: top-modes

MODES_COMMA := ,

# Start offsets at short size, the full-size figures scaled by the trigger
# period of 12,000 cycles: a 60 Hz period is 833,333 cycles, so 8 ms of
# PAIR_WINDOW becomes 5,760 cycles, offsets of 0 to 16 ms become 0 to 230 us
# and the 25 ms start interval becomes 18,000 cycles.
# The 1 kHz sync starts 10 us after time zero, so the timestamps are stale
# only until 1.01 ms (the first two records) and the others are compared.
$(eval $(call top_case,modes-offset,--width 128 --height 64 --frames 4 --seed 11,\
  $(SHORT_FRAMES) +modes=offset +frame_period=12000 +start_interval=18000 +pair_window=5760 +delay_max_us=100 \
  +come_up_us=0$(MODES_COMMA)77$(MODES_COMMA)153$(MODES_COMMA)230 +admissions_per_phase=4 +sync_first_us=10 \
  +pairs=100 +time_limit_us=40000))
TOP_COMPARE_modes-offset := --sensor-log $(TOP_TB_DIR)/modes-offset/sensors.txt --pair-window 5760 \
  --start-differences 12

# Frame-size changes before, during and after a frame, and between the two
# cameras' starts of one frame. The frames of the other sizes come from the
# same scene seed, one folder per size.
MODES_SIZES := 192x64 128x96
$(eval $(call top_case,modes-size,--width 128 --height 64 --frames 4 --seed 12,\
  $(SHORT_FRAMES) +modes=size +frame_period=16000 +start_interval=20800 \
  +size_steps=before:192x64$(MODES_COMMA)during:128x96$(MODES_COMMA)split:128x64$(MODES_COMMA)after:192x64 +settle=2 +pairs=100 +time_limit_us=40000))
TOP_COMPARE_modes-size := --sensor-log $(TOP_TB_DIR)/modes-size/sensors.txt \
  $(foreach size,$(MODES_SIZES),--size-scene $(TOP_TB_DIR)/modes-size/$(size))

$(TOP_TB_DIR)/modes-size/sizes.done: $(TOP_TB_DIR)/modes-size/model.txt
	for size in $(MODES_SIZES); do \
	  $(CMODEL_DIR)/lwscene --out $(TOP_TB_DIR)/modes-size/$$size --width $${size%x*} --height $${size#*x} \
	    --frames 4 --seed 12 > /dev/null && python3 tb/top/scene_hex.py $(TOP_TB_DIR)/modes-size/$$size || exit 1; \
	done
	touch $@

$(TOP_TB_DIR)/modes-size/compare.log: $(TOP_TB_DIR)/modes-size/sizes.done

# The smallest ring the registers take (128 KB) holds about 13 records of
# this scene with descriptors.
$(eval $(call top_case,modes-ring,--width 256 --height 128 --frames 4 --seed 3,\
  $(SHORT_FRAMES) +modes=ring +frame_period=26000 +start_interval=0 +ring_size=131072 +ring_hold_us=1500 \
  +pairs=100 +time_limit_us=45000))

# The ring fills at about 23 ms of simulated time, which took 12.5 minutes at
# a machine load of 21.
$(TOP_TB_DIR)/modes-ring/compare.log: TOP_TIMEOUT := 1200

TOP_SHORT_CASES += modes-offset modes-size modes-ring

# Full size, outside CI: the right sensor comes up 0, 5.3, 10.7 and 16 ms after
# trigger 1, with the default registers.
MODES_FULL_OFFSETS := 0 5300 10700 16000
$(foreach offset,$(MODES_FULL_OFFSETS),$(eval $(call top_case,modes-full-$(offset),\
  --width 1280 --height 800 --frames 4 --seed 5,\
  +modes=offset +stalls +drift +line_blank=16 +delay_max_us=2000 +come_up_us=$(offset) +admissions_per_phase=3 \
  +pairs=100 +time_limit_us=260000)))
$(foreach offset,$(MODES_FULL_OFFSETS),$(eval \
  TOP_COMPARE_modes-full-$(offset) := --sensor-log $(TOP_TB_DIR)/modes-full-$(offset)/sensors.txt --pair-window 400000))
MODES_FULL_CASES := $(foreach offset,$(MODES_FULL_OFFSETS),modes-full-$(offset))

top-modes: $(TOP_TB_DIR)/tb_top
	@rm -f $(foreach case,$(MODES_FULL_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory -j2 TOP_TIMEOUT=3600 \
	  $(foreach case,$(MODES_FULL_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(call top_summary,$(foreach case,$(MODES_FULL_CASES),$(TOP_TB_DIR)/$(case)/compare.log)); \
	echo "top-modes: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
