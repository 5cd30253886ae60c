# Resets at the top level that need the testbench to time them: the memory
# reset across the edge at which the I/O registers take a command, and the
# read-capture reset ending just as the bridge's own host read goes out

$(eval $(call top_case,reset-cut-a,--width 128 --height 64 --frames 4 --seed 13,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memcut-write$(comma)memcut-read +reset_after=1 \
  +pairs=4 +time_limit_us=40000))
$(eval $(call top_case,reset-cut-b,--width 128 --height 64 --frames 4 --seed 14,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memcut-activate$(comma)memcut-refresh \
  +reset_after=1 +pairs=4 +time_limit_us=40000))
$(eval $(call top_case,reset-memrd-host,--width 128 --height 64 --frames 4 --seed 15,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memrd$(comma)memrd-host +reset_after=1 +pairs=6 \
  +time_limit_us=40000))
TOP_COMPARE_reset-cut-a := --ring-loss
TOP_COMPARE_reset-cut-b := --ring-loss

# Each cut case fails while some mix of pins that the reset can leave in the
# I/O registers is an illegal command, which the SDRAM model then sees too.
# They stay out of CI until the RTL or the specification settles that.
TOP_SHORT_CASES += reset-memrd-host
TOP_RESET_CASES += reset-cut-a reset-cut-b reset-memrd-host
