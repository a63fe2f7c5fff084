# Faster grade shingle_pg_fast: the metal revision's function with the paint clock at 174.24 MHz
# make applies the metal revision's patches, eco/fast.patch and the bench's expected ID
# (eco/fast_id.patch) to a copy of the sources under FAST_BUILD/src, synthesizes the copy with the
# base script against constraints/fast.sdc and places it anew in the base's outline, pins and grid.
# Keys hold the checksums of what each stage reads, as in the base flow.

FAST_BUILD ?= $(BUILD)/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_FLOW = $(FAST_BUILD)/flow
# The RTL of the grade after the metal revision's, and the bench's one change, the expected ID
FAST_RTL_PATCHES ?= eco/fast.patch
FAST_TB_PATCHES ?= eco/fast_id.patch
FAST_PATCHES = $(METAL_PATCHES) $(FAST_RTL_PATCHES) $(FAST_TB_PATCHES)
FAST_SDC_FUNC ?= constraints/fast.sdc
FAST_SDC_SHIFT ?= constraints/fast_shift.sdc
FAST_HANDOFF = $(BUILD)/handoff/shingle_pg_fast
FAST_SIGNOFF = signoff/shingle_pg_fast.toml
FAST_SIGNOFF_OUT ?= $(BUILD)/signoff/shingle_pg_fast
FAST_SIGNOFF_VARS = -D build=$(FAST_BUILD) -D flow=$(FAST_FLOW)

# Stage settings of the grade: the final revision's spare cells and recovery, the clock groups
# balanced against the taps and the banks clocked 0.5 ns ahead of them (run 042), and 1 ns more
# setup uncertainty for synthesis alone, which otherwise leaves every arithmetic path at zero
# slack (run 043)
FAST_FLOW_SETTINGS ?= $(MOD_FLOW_SETTINGS) CLOCK_BALANCE=0.05 BANK_EARLY=0.5 SYNTH_SETUP_UNCERTAINTY=1.19

# Every pin goes where the base's final layout has it. The base is taken as built where its DEF
# exists, so that a change of the flow's scripts for this grade doesn't lay the base out again.
FAST_PINS = $(FAST_BUILD)/base_pins.tcl
FAST_BASE_DEF = $(FLOW_BUILD)/final/$(FLOW_TOP).def
FAST_BASE = $(if $(wildcard $(FAST_BASE_DEF)),$(FAST_BASE_DEF),$(FLOW_BUILD)/7_final.odb)

FAST_RTL = $(FAST_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(FAST_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')
FAST_FLOW_MAKE = rtl="$(FAST_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(FAST_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) \
  FLOORPLAN_PINS=$(FAST_PINS) $(FAST_FLOW_SETTINGS) SCAN_BUILD=$(FAST_BUILD)/scan XCHECK_BUILD=$(FAST_BUILD)/xcheck
# For the checks, which take the final database as built
FAST_MAKE = $(FAST_FLOW_MAKE) -o $(FAST_FLOW)/7_final.odb

.PHONY: fast-src fast-synth fast-place fast-clock fast-groute fast-route fast-final fast-gds fast-trial

# Patched copy of the sources
$(FAST_BUILD)/src.key: flow_keys
	mkdir -p $(FAST_BUILD)
	@$(call flow_key,$(FAST_PATCHES) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(FAST_SRC)/.patched: $(FAST_BUILD)/src.key
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(MOD_COPY) $(FAST_SRC)/
	for file in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$file || exit 1; done
	touch $@

$(FAST_BUILD)/design.json: $(FAST_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(FAST_SRC) $(FAST_SRC)/design.json > $@

fast-src: $(FAST_SRC)/.patched $(FAST_BUILD)/design.json

fast-synth: fast-src
	$(FAST_FLOW_MAKE) synth

$(FAST_PINS): $(FAST_BASE) eco/base_pins.py
	mkdir -p $(@D)
	$(PYTHON) eco/base_pins.py $(FAST_BASE_DEF) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Layout, placed anew
fast-place: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) place

fast-clock: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) clock

fast-groute: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) groute

fast-route: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) route

fast-final: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) final

fast-gds: fast-src $(FAST_PINS)
	$(FAST_FLOW_MAKE) gds

# Trial of the metal revision's RTL at the new clock, before any change for speed: its own copy
# without the grade's patches, through the clock trees
FAST_TRIAL_BUILD ?= $(BUILD)/fast_trial

fast-trial:
	$(MAKE) --no-print-directory fast-clock FAST_BUILD=$(FAST_TRIAL_BUILD) FAST_RTL_PATCHES= FAST_TB_PATCHES=

# Worst setup endpoint of each path class, PATHS_STAGE=3_place by default
.PHONY: fast-path-classes fast-trial-path-classes
fast-path-classes: fast-src
	$(FAST_MAKE) -o $(FAST_FLOW)/$(PATHS_STAGE).odb path_classes

fast-trial-path-classes:
	$(MAKE) --no-print-directory fast-path-classes FAST_BUILD=$(FAST_TRIAL_BUILD) FAST_RTL_PATCHES= FAST_TB_PATCHES=

# Function checks of the grade's copy
FAST_FUNCTION_OUT ?= $(BUILD)/signoff_function_fast

.PHONY: check-function-fast
check-function-fast: fast-src
	signoff run $(FAST_SIGNOFF) --only $(CHECK_FUNCTION) $(FAST_SIGNOFF_VARS) --out $(FAST_FUNCTION_OUT)

# The project's own checks on the grade's layout and sources
.PHONY: fast-signoff-run fast-clock-checks fast-check-floorplan fast-check-route fast-early fast-scan fast-xcheck \
  fast-equivalence fast-supply-check fast-handoff fast-check-handoff fast-routed-image

fast-signoff-run: fast-gds fast-synth
	signoff run $(FAST_SIGNOFF) $(FAST_SIGNOFF_VARS) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_ARGS)

fast-clock-checks: fast-final
	$(FAST_MAKE) clock_checks

# Utilization with and without the spares, and every row site within reach of a spare group. A
# rule may miss only where signoff/pending has a row fast-check-floorplan-RULE.
fast-check-floorplan: fast-place
	$(FAST_MAKE) -o $(FAST_FLOW)/3_place.odb check_floorplan FLOORPLAN_SPARES="--spare-reach 141" FLOORPLAN_KEY=$@

fast-check-route: fast-final
	$(FAST_MAKE) check_route

# The sign-off's early checks of constraints and taps on the placed layout
FAST_EARLY_OUT ?= $(BUILD)/signoff_early_fast

fast-early: fast-place
	signoff run $(FAST_SIGNOFF) $(FAST_SIGNOFF_VARS) --early $(FAST_FLOW)/3_place.def --out $(FAST_EARLY_OUT) -j $(THREADS)

fast-scan: fast-final
	$(FAST_MAKE) scan_check

fast-xcheck: fast-src
	$(FAST_MAKE) xcheck

fast-equivalence: fast-final
	$(FAST_MAKE) equivalence EQUIVALENCE_VIA_SYNTH=1

# The grid and TopMetal1 against the base
fast-supply-check: fast-final
	$(PYTHON) scripts/check_supply.py $(FAST_BASE_DEF) $(FAST_FLOW)/final/$(FLOW_TOP).def

fast-handoff: fast-gds
	$(FAST_MAKE) -o $(FAST_FLOW)/final/$(FLOW_TOP).gds -o $(FAST_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(FAST_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(FAST_SIGNOFF_OUT)/report.json

fast-check-handoff:
	$(FAST_MAKE) check_handoff HANDOFF_DIR=$(FAST_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(FAST_SIGNOFF_OUT)/report.json

FAST_ROUTED_IMAGE ?= runs/shingle_pg_fast_routed.png

fast-routed-image: fast-final
	$(FAST_MAKE) routed_image ROUTED_IMAGE=$(FAST_ROUTED_IMAGE)

# The register queries of constraints/fast.sdc must stop on a netlist in which one colour register
# has another name, and read the grade's own netlist
FAST_SDC_TEST = $(FAST_BUILD)/sdc_test

.PHONY: test_fast_sdc
test_fast_sdc: fast-synth
	mkdir -p $(FAST_SDC_TEST)
	sed 's/u_config_sync\.cfg\[7\]\$$_/u_config_sync.colour_seven$$_/g' $(FAST_FLOW)/synth/$(FLOW_TOP).v > $(FAST_SDC_TEST)/renamed.v
	! cmp -s $(FAST_FLOW)/synth/$(FLOW_TOP).v $(FAST_SDC_TEST)/renamed.v
	SDC_NETLIST=$(FAST_FLOW)/synth/$(FLOW_TOP).v SDC_FILE=$(FAST_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(FAST_SDC_TEST)/own.log 2>&1; \
	  code=$$?; grep '^sdc:' $(FAST_SDC_TEST)/own.log; [ $$code -eq 0 ] && grep -q '^sdc: read' $(FAST_SDC_TEST)/own.log
	SDC_NETLIST=$(FAST_SDC_TEST)/renamed.v SDC_FILE=$(FAST_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(FAST_SDC_TEST)/renamed.log 2>&1; \
	  code=$$?; grep '^sdc:' $(FAST_SDC_TEST)/renamed.log; \
	  if [ $$code -ne 1 ] || ! grep -q 'matched 31 registers, planned 32' $(FAST_SDC_TEST)/renamed.log; then \
	    echo "expected the colour register query to stop on the renamed register, got exit $$code"; exit 1; fi

# Continuous integration of the grade, as one step that runs beside the others once the base's
# layout is built: its function checks, proofs and constraint test, and its layout through
# detailed routing with the early sign-off and the floorplan, route, clock, equivalence and
# supply-wire checks
FAST_CHECKS ?= check-function-fast fast-multicycle-proof test_fast_multicycle_proof fast-span-proof test_fast_span_proof \
  test_fast_sdc fast-early \
  fast-check-floorplan fast-check-route fast-clock-checks fast-equivalence fast-supply-check

.PHONY: fast-checks
fast-checks:
	scripts/run_checks.sh $(FAST_CHECKS)
