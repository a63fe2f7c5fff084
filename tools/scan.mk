# Simulator command of the scan shift check, included by tests/scan/scan.mk
# The kit's cell models have zero delays in their timing blocks, so the netlist runs without them.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_CMD ?= poppy sim -nospecify --threads $(SCAN_SIM_THREADS)
