# Clock settings and device options against the documents, run with the pin checks

.PHONY: check-clocks check-flow

pins: check-clocks check-flow

# PLL parameters, PLL output frequencies and phases, and the LPF FREQUENCY
# lines against the clock and reset plan
check-clocks:
	python3 scripts/check_clocks.py

# the device options of every nextpnr run against the part number
check-flow:
	python3 scripts/check_flow.py --top-device "$(TOP_DEVICE)"
