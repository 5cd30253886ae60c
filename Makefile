# Lapwing build and test entry points
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

CELLS_ASIC := $(sort $(wildcard rtl/cells/asic/*.sv))
CELLS_FPGA := $(sort $(wildcard rtl/cells/fpga/*.sv))
VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME

.PHONY: help lint lint-cells unit cmodel cmodel-test model top-short synth pack ci release

help:
	@echo "make ci          lint, model tests, unit tests, short top-level test, synthesis and pack"
	@echo "make model       Murphi models of the frame-slot handoff (rumur, outside CI)"
	@echo "make release     full-size runs outside CI"

include $(sort $(wildcard mk/*.mk))

LINT_UNITS := lint-cells lint-score lint-desc lint-topk lint-sdram lint-capture
UNIT_TESTS := unit-reg-boundary unit-reg-boundary-mutant unit-score unit-desc unit-sdram unit-capture

lint: $(LINT_UNITS)
	@echo "lint: clean"

unit: $(UNIT_TESTS)
	@echo "unit: all passed"

lint-cells:
	@for cell in $(CELLS_ASIC); do $(VERILATOR_LINT) $$cell || exit 1; done
	@for cell in $(CELLS_FPGA); do $(VERILATOR_LINT) $$cell || exit 1; done
	@echo "lint-cells: clean"

CI_STAGES := lint pins cmodel-test unit top-short top-short-k560 synth pack pins-top faults

# Every stage fails on its own, so reaching this recipe means all passed.
ci: $(CI_STAGES)
	@echo "ci: $(words $(CI_STAGES)) passed, 0 failed"

.PHONY: pins
pins:
	python3 scripts/gen_lpf.py --check
	python3 scripts/check_pins.py
