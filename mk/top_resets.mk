# Resets at the top level that need the testbench to time them: the board
# reset around the edge at which the I/O registers take a command, and the
# read-capture reset ending just as the bridge's own host read goes out

$(eval $(call top_case,reset-cut-a,--width 128 --height 64 --frames 4 --seed 13,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=8 +time_limit_us=60000 \
  +resets=memcut-write-before$(comma)memcut-write-after$(comma)memcut-write-mid$(comma)memcut-read-before$(comma)memcut-read-after$(comma)memcut-read-mid$(comma)mem))
$(eval $(call top_case,reset-cut-b,--width 128 --height 64 --frames 4 --seed 14,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=8 +time_limit_us=60000 \
  +resets=memcut-activate-before$(comma)memcut-activate-after$(comma)memcut-activate-mid$(comma)memcut-refresh-before$(comma)memcut-refresh-after$(comma)memcut-refresh-mid$(comma)mem))
$(eval $(call top_case,reset-memrd-host,--width 128 --height 64 --frames 4 --seed 15,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +resets=memrd$(comma)memrd-host +reset_after=1 +pairs=6 \
  +time_limit_us=40000))
TOP_COMPARE_reset-cut-a := --ring-loss
TOP_COMPARE_reset-cut-b := --ring-loss

# The cut cases assert the board reset at three phases around the edge that
# would take each command, then a soft reset through CONTROL. They run in
# top-resets only, because each takes longer than a CI case should.
TOP_SHORT_CASES += reset-memrd-host
TOP_RESET_CASES += reset-cut-a reset-cut-b reset-memrd-host

# Core resets with a replay or patch read in flight: five points in the
# replay of an admitted pair, and three at patch requests of the memory side
# with admissions far enough apart that no replay runs then. Oscillator
# stops of 2, 7 and 20 us take the PLL out of lock, which resets every
# domain and empties the ring.
$(eval $(call top_case,reset-core-replay,--width 128 --height 64 --frames 4 --seed 16,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=7 +time_limit_us=40000 \
  +resets=core-replay-5$(comma)core-replay-30$(comma)core-replay-60$(comma)core-replay-90$(comma)core-replay-120))
$(eval $(call top_case,reset-core-patch,--width 128 --height 64 --frames 4 --seed 17,\
  $(SHORT_FRAMES) +start_interval=20000 +frame_period=12000 +reset_after=1 +pairs=5 +time_limit_us=40000 \
  +resets=core-patch-5$(comma)core-patch-10$(comma)core-patch-15))
$(eval $(call top_case,reset-osc,--width 128 --height 64 --frames 4 --seed 18,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=5 +time_limit_us=40000 \
  +resets=osc-2$(comma)osc-7$(comma)osc-20))
TOP_COMPARE_reset-osc := --ring-loss

TOP_SHORT_CASES += reset-core-replay reset-core-patch reset-osc
TOP_RESET_CASES += reset-core-replay reset-core-patch reset-osc

# A memory reset after every patch word of an admitted pair has arrived and
# before the pair's read request, 10, 90 and 170 core cycles after the last
# word. The pair keeps its record, and only younger pairs are aborted.
$(eval $(call top_case,reset-mem-patched,--width 128 --height 64 --frames 4 --seed 19,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=6 +time_limit_us=40000 \
  +resets=mem-patched-10$(comma)mem-patched-90$(comma)mem-patched-170))
TOP_COMPARE_reset-mem-patched := --ring-loss

TOP_SHORT_CASES += reset-mem-patched
TOP_RESET_CASES += reset-mem-patched

# Memory resets in the descriptor phase of a pair, with the source forced at
# a chosen clk_core edge: the core sees the reset with a patch request waiting
# at its port (port-K), while a sampler offers one (offer-K), or with words of
# a patch owed (words-K-W).
$(eval $(call top_case,reset-mem-patch,--width 128 --height 64 --frames 4 --seed 40,\
  $(SHORT_FRAMES) +start_interval=50000 +frame_period=12000 +pairs=99 +time_limit_us=15000 \
  +memresets=port-1$(comma)offer-3$(comma)words-2-0$(comma)words-5-100$(comma)port-8$(comma)words-10-250))
TOP_RESET_CASES += reset-mem-patch

# Core resets in the middle of a frame of a left sensor that streams with
# 20, then 4 pixel clocks of vertical blanking. Each core-frame step is a
# first core reset and then the measured one, both by the reset source, and
# every record must come from the two frames of one trigger.
$(eval $(call top_case,reset-core-frame,--width 128 --height 64 --frames 4 --seed 20,\
  $(SHORT_FRAMES) +start_interval=0 +frame_period=12000 +reset_after=1 +pairs=5 +time_limit_us=40000 \
  +left_free_run=20 +pair_frames +resets=core-frame-20$(comma)core-frame-4))

TOP_SHORT_CASES += reset-core-frame
TOP_RESET_CASES += reset-core-frame

# Memory resets while a pair whose frames gave no candidate has ended its
# replay and waits behind the samplers of an older pair that has every patch
# word, 10, 90 and 170 core cycles into that span. Odd triggers send flat
# frames, and the trigger period and start interval are both the replay time
# plus 1,500 cycles. Neither pair is aborted. The host is held while the span
# is sought, so the reset wipes unread records and may cut one.
$(eval $(call top_case,reset-mem-empty,--width 128 --height 64 --frames 4 --seed 884 \
  --flat L:1 --flat R:1 --flat L:3 --flat R:3,\
  $(SHORT_FRAMES) +start_interval=9692 +frame_period=9692 +pairs=99 +time_limit_us=15000 \
  +memresets=waiting-10$(comma)waiting-90$(comma)waiting-170))
TOP_COMPARE_reset-mem-empty := --ring-loss --ring-cuts 3

TOP_SHORT_CASES += reset-mem-empty
TOP_RESET_CASES += reset-mem-empty
