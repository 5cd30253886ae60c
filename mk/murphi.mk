# Murphi models of the frame-slot handoff (rumur), run outside CI

MURPHI_DIR := formal/murphi
MURPHI_BUILD := build/murphi
# Each run is one thread, so MURPHI_JOBS runs share the machine at a time.
MURPHI_JOBS ?= 1

.PHONY: model model-mutants

model:
	python3 $(MURPHI_DIR)/murphi_run.py models --build $(MURPHI_BUILD) --jobs $(MURPHI_JOBS)

model-mutants:
	python3 $(MURPHI_DIR)/murphi_run.py mutants --build $(MURPHI_BUILD)/mutants --jobs $(MURPHI_JOBS)
