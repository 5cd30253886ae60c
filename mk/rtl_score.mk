# Score pipeline: lint with both cell mappings, out-of-context timing

SCORE_TOP := lw_score_pipeline
SCORE_SOURCES := rtl/core/lw_score_pipeline.sv

.PHONY: lint-score ooc-score

lint-score:
	verilator --lint-only -Wall --top-module $(SCORE_TOP) lint/score.vlt \
	  rtl/core/lw_pkg.sv rtl/cells/asic/lw_ram_1r1w.sv $(SCORE_SOURCES)
	verilator --lint-only -Wall --top-module $(SCORE_TOP) lint/score.vlt \
	  rtl/core/lw_pkg.sv rtl/cells/fpga/lw_ram_1r1w.sv $(SCORE_SOURCES)

ooc-score:
	syn/ooc.sh build/score/ooc $(SCORE_TOP) 67 1 $(SCORE_SOURCES)
