# Shingle-PG block build

TOP := shingle_pg
BUILD := build
PYTHON ?= python3

.PHONY: all model cases bench bench-sim synth floorplan place check check-function signoff signoff-run clean

all: place

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Expected pixels from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Continuous integration
SIGNOFF_CONFIG ?= signoff/shingle_pg.toml
CHECK_FUNCTION ?= lock,design,bench,coverage,mutants

check-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CHECK_FUNCTION) --out $(BUILD)/signoff_function

check:
	scripts/run_checks.sh check-function ci_flow ci_route equivalence

# Sign-off of the block from a clean checkout, with the project's own checks
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG)

signoff:
	scripts/run_checks.sh signoff-run clock_checks test_clock_checks scan_check test_scan_check xcheck test_xcheck

clean:
	rm -rf $(BUILD)/*
