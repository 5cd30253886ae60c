# Frame scheduler: lint, unit test, out-of-context timing

SCHED_SOURCES := rtl/core/lw_frame_timer.sv rtl/core/lw_timestamps.sv rtl/core/lw_camera_monitor.sv \
  rtl/core/lw_scheduler.sv
SCHED_LINT = verilator --lint-only -Wall --top-module lw_scheduler lint/sched.vlt rtl/core/lw_pkg.sv

.PHONY: lint-sched unit-sched ooc-sched

lint: lint-sched
unit: unit-sched

lint-sched:
	$(SCHED_LINT) $(CELLS_ASIC) $(SCHED_SOURCES)
	$(SCHED_LINT) $(CELLS_FPGA) $(SCHED_SOURCES)
	@echo "lint-sched: clean"

unit-sched:
	@rm -rf $(BUILD)/unit/sched; mkdir -p $(BUILD)/unit/sched
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 -CFLAGS -O1 \
	  --x-assign fast --top-module tb_scheduler -Mdir $(BUILD)/unit/sched -o tb -Itb/unit/sched \
	  rtl/core/lw_pkg.sv $(SCHED_SOURCES) tb/unit/sched/tb_scheduler.sv \
	  > $(BUILD)/unit/sched/build.log 2>&1 \
	  || { echo "unit-sched: build failed, see $(BUILD)/unit/sched/build.log"; exit 1; }
	@cd $(BUILD)/unit/sched || exit 1; \
	  { timeout 300 ./tb +first=0 +last=24 > run_a.log 2>&1; echo $$? > status_a; } & \
	  { timeout 300 ./tb +first=25 +last=28 > run_b.log 2>&1; echo $$? > status_b; } & \
	  { timeout 300 ./tb +first=29 +last=35 > run_c.log 2>&1; echo $$? > status_c; } & wait; \
	  cat run_a.log run_b.log run_c.log > run.log; grep -E "^(FAIL|ok )" run.log; \
	  awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	    END { if (n != 3) f += 1; print p " passed, " f " failed"; exit f != 0 }' run.log && \
	  [ "$$(cat status_a status_b status_c)" = "$$(printf '0\n0\n0')" ]

ooc-sched:
	syn/ooc.sh $(BUILD)/sched/ooc lw_scheduler 67 1 $(SCHED_SOURCES)
