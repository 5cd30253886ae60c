# Murphi models of the frame-slot handoff (rumur), run outside CI

MURPHI_DIR := formal/murphi
MURPHI_BUILD := build/murphi

.PHONY: model model-mutants

model:
	python3 $(MURPHI_DIR)/murphi_run.py models --build $(MURPHI_BUILD)

model-mutants:
	python3 $(MURPHI_DIR)/murphi_run.py mutants --build $(MURPHI_BUILD)/mutants
