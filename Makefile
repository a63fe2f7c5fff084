# Shingle-PG block build

TOP := shingle_pg
BUILD := build
PYTHON ?= python3

.PHONY: all model cases bench bench-sim synth floorplan place check signoff clean

all: place

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Expected pixels from the reference model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

clean:
	rm -rf $(BUILD)/*
