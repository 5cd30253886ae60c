# Camera loss and rejoin at the top level

# Short cases for CI: 128x64 frames, with the trigger period and start
# interval scaled so that a pair cycle (15,000 cycles, 300 us) still holds
# replay, the descriptor phase and matching, and each stop lasts two cycles.
# At 12,000 cycles the three pairings of a pair took most of the cycle, and
# admission slipped by a trigger now and then without any loss.
LOSS_SHORT := $(SHORT_FRAMES) +start_interval=15000 +frame_period=10000 +loss_stop_us=600 +pairs=1000 \
  +time_limit_us=40000
comma := ,
loss_list = $(subst $(eval) ,$(comma),$(foreach point,$(2),$(1):$(point)))

$(eval $(call top_case,loss-a,--width 128 --height 64 --frames 4 --seed 8,\
  $(LOSS_SHORT) +loss=$(call loss_list,L,midline replay descriptors matching between)))
$(eval $(call top_case,loss-b,--width 128 --height 64 --frames 4 --seed 9,\
  $(LOSS_SHORT) +loss=$(call loss_list,L,admission framestart lastline midline:resume)$(comma)R:midline))
$(eval $(call top_case,loss-c,--width 128 --height 64 --frames 4 --seed 10,\
  $(LOSS_SHORT) +loss=$(call loss_list,R,descriptors pair1 pair2)$(comma)L:s1))
# The memory reset of S1 empties the result ring and may cut the record that
# the host was reading.
TOP_COMPARE_loss-c := --ring-loss --ring-cuts 1

TOP_SHORT_CASES += loss-a loss-b loss-c

# Full size with register defaults, outside CI: the eight points of the left
# camera with 50 ms stops, in three runs
LOSS_FULL := +loss_stop_us=50000 +pairs=1000 +time_limit_us=900000
$(eval $(call top_case,loss-full-a,--width 1280 --height 800 --frames 4 --seed 11,\
  $(LOSS_FULL) +loss=$(call loss_list,L,midline replay descriptors matching)))
$(eval $(call top_case,loss-full-b,--width 1280 --height 800 --frames 4 --seed 12,\
  $(LOSS_FULL) +loss=$(call loss_list,L,between admission)))
$(eval $(call top_case,loss-full-c,--width 1280 --height 800 --frames 4 --seed 13,\
  $(LOSS_FULL) +loss=$(call loss_list,L,framestart lastline)))

# The right camera at two points, lost for exactly one and two pairs, and
# scenario S1
$(eval $(call top_case,loss-full-d,--width 1280 --height 800 --frames 4 --seed 14,\
  $(LOSS_FULL) +loss=$(call loss_list,R,midline descriptors)))
$(eval $(call top_case,loss-full-e,--width 1280 --height 800 --frames 4 --seed 15,\
  $(LOSS_FULL) +loss=$(call loss_list,R,pair1 pair2)))
$(eval $(call top_case,loss-full-f,--width 1280 --height 800 --frames 4 --seed 16,\
  $(LOSS_FULL) +loss=L:s1))
TOP_COMPARE_loss-full-f := --ring-loss --ring-cuts 1

TOP_LOSS_CASES := loss-full-a loss-full-b loss-full-c loss-full-d loss-full-e loss-full-f
TOP_LOSS_JOBS ?= 3

.PHONY: top-loss
top-loss: $(TOP_TB_DIR)/tb_top
	@rm -f $(foreach case,$(TOP_LOSS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(MAKE) --no-print-directory -j$(TOP_LOSS_JOBS) TOP_TIMEOUT=10800 \
	  $(foreach case,$(TOP_LOSS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)
	@$(call top_summary,$(foreach case,$(TOP_LOSS_CASES),$(TOP_TB_DIR)/$(case)/compare.log)); \
	echo "top-loss: $$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0
