# Planted faults: draw new rows into faults/table.csv, or judge every row

FAULTS_TABLE := faults/table.csv
FAULTS_DIR ?= $(BUILD)/faults
FAULTS_JOBS ?= 4

.PHONY: faults faults-draw

faults:
	python3 scripts/faults.py --table $(FAULTS_TABLE) --work $(FAULTS_DIR) run --jobs $(FAULTS_JOBS) $(if $(FAULTS_RECORD),--record)

# make faults-draw N=3 [SEED=...]
faults-draw:
	@test -n "$(N)" || { echo "faults-draw: give the number of rows, for example N=3"; exit 1; }
	python3 scripts/faults.py --table $(FAULTS_TABLE) --work $(FAULTS_DIR) draw --count $(N) $(if $(SEED),--seed $(SEED))
