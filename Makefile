# Shingle-PG block build

TOP := shingle_pg
BUILD := build
PYTHON ?= python3

.PHONY: all model cases bench bench-sim synth floorplan place check check-function check-function-modulate signoff signoff-run clean

all: place

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include eco/eco.mk
include eco/idle.mk
include eco/metal.mk
include eco/status.mk
include eco/fast.mk
include flow/single.mk
include flow/breakdown.mk
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include tests/formal/formal.mk
include tests/formal/multicycle.mk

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

check-function-modulate: modulate-src
	signoff run signoff/shingle_pg_modulate.toml --only $(CHECK_FUNCTION) --out $(BUILD)/signoff_function_modulate

# The later revisions' layouts run through detailed routing too, the metal change through its stage, with their own checks.
# Every patched copy is made first, so that the steps that run beside the others find their sources built. The
# derivative's checks start at once, the faster grade's once the base's layout is built, and revision 1.1's and the metal
# revision's function checks then too.
SIDE_CHECKS ?= check-function-idle check-function-metal check-function-status

.PHONY: sources side-checks disk_space test_disk_space

# The free space that make check needs under build/: a clean run leaves about 19 GB there, and a
# full disk fails steps at random. The check fails when less is free, and its own test sees it
# fail against a need that no disk meets.
CHECK_DISK_GB ?= 24

disk_space:
	@mkdir -p $(BUILD)
	@free=$$(df -Pk $(BUILD)/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	  if [ -z "$$free" ]; then echo "disk: free space under $(BUILD)/ could not be read"; exit 1; fi; \
	  if [ "$$free" -lt $(CHECK_DISK_GB) ]; then \
	    echo "disk: $$free GB free under $(BUILD)/, below the $(CHECK_DISK_GB) GB that make check needs"; exit 1; fi; \
	  echo "disk: $$free GB free under $(BUILD)/, at least $(CHECK_DISK_GB) GB needed"

test_disk_space:
	@if $(MAKE) --no-print-directory disk_space CHECK_DISK_GB=1000000000; then \
	  echo "disk check passed a need of 1,000,000,000 GB, expected a failure"; exit 1; fi
	@echo "disk check with a need of 1,000,000,000 GB: failed, as expected"

sources: modulate-src idle-src metal-src fast-src single-src status-src

side-checks:
	scripts/run_checks.sh $(SIDE_CHECKS)

check:
	scripts/run_checks.sh disk_space test_disk_space test_floorplan_pending sources bg:single-checks ci_flow ci_route bg:fast-checks bg:side-checks check-function \
	  check-function-modulate mutant_proofs test_mutant_proofs power-equivalence test_power_equivalence metal-multicycle-proof \
	  test_metal_multicycle_proof equivalence modulate-check-floorplan modulate-check-route modulate-equivalence supply_check \
	  test_supply_check idle-check-route idle-equivalence wait:side-checks metal-check-route bg:status-checks metal-equivalence \
	  metal-supply-check wait:fast-checks wait:single-checks wait:status-checks

# Sign-off of all seven designs from a clean checkout, with the project's own checks and hand-off
BASE_CHECKS = signoff-run clock_checks test_clock_checks scan_check test_scan_check xcheck test_xcheck
MODULATE_CHECKS = modulate-signoff-run modulate-clock-checks modulate-check-floorplan modulate-scan modulate-xcheck \
  modulate-equivalence supply_check test_supply_check
IDLE_CHECKS = idle-signoff-run idle-clock-checks idle-check-floorplan idle-scan idle-xcheck idle-equivalence idle-supply-check
METAL_CHECKS = metal-signoff-run metal-clock-checks metal-scan metal-xcheck metal-equivalence metal-supply-check \
  metal-multicycle-proof test_metal_multicycle_proof
FAST_CHECKS_SIGNOFF = fast-signoff-run fast-clock-checks fast-check-floorplan test_floorplan_pending fast-scan fast-xcheck fast-equivalence \
  fast-supply-check fast-multicycle-proof test_fast_multicycle_proof fast-span-proof test_fast_span_proof test_fast_sdc
STATUS_CHECKS_SIGNOFF = status-signoff-run status-clock-checks status-check-floorplan status-scan status-xcheck status-equivalence status-supply-check \
  status-multicycle-proof test_status_multicycle_proof test_spare_check test_status_sdc status-frozen-final
SINGLE_CHECKS_SIGNOFF = single-signoff-run single-clock-checks single-check-floorplan single-scan single-xcheck \
  single-equivalence single-multicycle-proof test_single_multicycle_proof test_single_sdc survivor-proofs \
  test_survivor_proofs lookup-proof test_lookup_proof phase-proof test_phase_proof
HANDOFF_CHECKS = handoff check_handoff test_check_handoff modulate-check-handoff idle-check-handoff metal-check-handoff \
  fast-check-handoff single-check-handoff status-check-handoff

# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

signoff:
	scripts/run_checks.sh $(BASE_CHECKS) $(MODULATE_CHECKS) $(IDLE_CHECKS) $(METAL_CHECKS) $(FAST_CHECKS_SIGNOFF) \
	  $(SINGLE_CHECKS_SIGNOFF) $(STATUS_CHECKS_SIGNOFF) $(HANDOFF_CHECKS)

clean:
	rm -rf $(BUILD)/*
