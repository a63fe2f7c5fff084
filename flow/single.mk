# Single-lane derivative shingle_pg_single: the metal revision's function with one lane, in an
# outline of its own. make applies the metal revision's patches and eco/single.patch to a copy of
# the sources under SINGLE_BUILD/src, and its design description sets the lane count.

SINGLE_BUILD ?= $(BUILD)/single
SINGLE_SRC = $(SINGLE_BUILD)/src
SINGLE_FLOW = $(SINGLE_BUILD)/flow
SINGLE_LANES ?= 1
SINGLE_DEFINES = SHINGLE_PG_LANES=$(SINGLE_LANES)
# The RTL of the derivative after the metal revision's, and the bench's expected ID
SINGLE_PATCHES = $(METAL_PATCHES) eco/single.patch eco/single_id.patch
SINGLE_SDC_FUNC ?= $(SINGLE_BUILD)/func.sdc
SINGLE_SDC_SHIFT ?= constraints/shift.sdc
SINGLE_SIGNOFF = signoff/shingle_pg_single.toml
SINGLE_SIGNOFF_OUT ?= $(BUILD)/signoff/shingle_pg_single
SINGLE_SIGNOFF_VARS = -D build=$(SINGLE_BUILD) -D flow=$(SINGLE_FLOW)

# Stage settings of the derivative
SINGLE_FLOW_SETTINGS ?= $(MOD_FLOW_SETTINGS) FLOORPLAN_CELL_AREA=683976 FLOORPLAN_ASPECT=3.0 \
  SPARE_LANE_ROWS="219 352 486" SPARE_END_COLUMNS=4 CLOCK_BALANCE=0.05 BANK_EARLY=0.5

SINGLE_RTL = $(SINGLE_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(SINGLE_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')
SINGLE_FLOW_MAKE = rtl="$(SINGLE_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(SINGLE_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" SYNTH_DEFINES="$(SINGLE_DEFINES)" \
  BENCH_DEFINES="+define+FUNCTIONAL $(addprefix +define+,$(SINGLE_DEFINES))" \
  SDC_FUNC=$(SINGLE_SDC_FUNC) SDC_SHIFT=$(SINGLE_SDC_SHIFT) $(SINGLE_FLOW_SETTINGS) \
  SCAN_BUILD=$(SINGLE_BUILD)/scan XCHECK_BUILD=$(SINGLE_BUILD)/xcheck
# For the checks, which take the final database as built
SINGLE_MAKE = $(SINGLE_FLOW_MAKE) -o $(SINGLE_FLOW)/7_final.odb

.PHONY: single-src single-synth single-floorplan single-place single-clock single-groute single-route single-final single-gds

# Patched copy of the sources
$(SINGLE_BUILD)/src.key: flow_keys
	mkdir -p $(SINGLE_BUILD)
	@$(call flow_key,$(SINGLE_PATCHES) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(SINGLE_SRC)/.patched: $(SINGLE_BUILD)/src.key
	rm -rf $(SINGLE_SRC)
	mkdir -p $(SINGLE_SRC)
	cp -r $(MOD_COPY) $(SINGLE_SRC)/
	for file in $(SINGLE_PATCHES); do patch -s -p1 -d $(SINGLE_SRC) < $$file || exit 1; done
	touch $@

$(SINGLE_BUILD)/design.json: $(SINGLE_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(SINGLE_SRC) $(addprefix --define ,$(SINGLE_DEFINES)) $(SINGLE_SRC)/design.json > $@

# Functional constraints, the base's and the colour check's two-cycle path
$(SINGLE_SDC_FUNC): constraints/func.sdc constraints/single.sdc
	mkdir -p $(@D)
	cat $^ > $@

single-src: $(SINGLE_SRC)/.patched $(SINGLE_BUILD)/design.json $(SINGLE_SDC_FUNC)

single-synth: single-src
	$(SINGLE_FLOW_MAKE) synth

single-floorplan: single-src
	$(SINGLE_FLOW_MAKE) floorplan

single-place: single-src
	$(SINGLE_FLOW_MAKE) place

single-clock: single-src
	$(SINGLE_FLOW_MAKE) clock

single-groute: single-src
	$(SINGLE_FLOW_MAKE) groute

single-route: single-src
	$(SINGLE_FLOW_MAKE) route

single-final: single-src
	$(SINGLE_FLOW_MAKE) final

single-gds: single-src
	$(SINGLE_FLOW_MAKE) gds

# Cells and cell area by unit of the derivative's synthesis beside the metal revision's
.PHONY: single-synth-units
single-synth-units: single-synth metal-synth
	$(PYTHON) scripts/synth_units.py --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --label metal --label single \
	  $(METAL_FLOW)/synth/$(FLOW_TOP).v $(SINGLE_FLOW)/synth/$(FLOW_TOP).v

# Worst setup endpoint of each path class, PATHS_STAGE=3_place by default
.PHONY: single-path-classes
single-path-classes: single-src
	$(SINGLE_MAKE) -o $(SINGLE_FLOW)/$(PATHS_STAGE).odb path_classes

# Function checks of the derivative's copy
SINGLE_FUNCTION_OUT ?= $(BUILD)/signoff_function_single

.PHONY: check-function-single
check-function-single: single-src
	signoff run $(SINGLE_SIGNOFF) --only $(CHECK_FUNCTION) $(SINGLE_SIGNOFF_VARS) --out $(SINGLE_FUNCTION_OUT)

# The project's own checks on the derivative's layout and sources
.PHONY: single-signoff-run single-clock-checks single-check-floorplan single-check-route single-early single-scan \
  single-xcheck single-equivalence single-handoff single-check-handoff single-routed-image

single-signoff-run: single-gds single-synth
	signoff run $(SINGLE_SIGNOFF) $(SINGLE_SIGNOFF_VARS) --out $(SINGLE_SIGNOFF_OUT) $(SIGNOFF_ARGS)

single-clock-checks: single-final
	$(SINGLE_MAKE) clock_checks test_clock_checks

# Utilization with and without the spares, and every row site within reach of a spare group
single-check-floorplan: single-place
	$(SINGLE_MAKE) -o $(SINGLE_FLOW)/3_place.odb check_floorplan FLOORPLAN_SPARES="--spare-reach 141"

single-check-route: single-final
	$(SINGLE_MAKE) check_route

# The sign-off's early checks of constraints and taps on the placed layout
SINGLE_EARLY_OUT ?= $(BUILD)/signoff_early_single

single-early: single-place
	signoff run $(SINGLE_SIGNOFF) $(SINGLE_SIGNOFF_VARS) --early $(SINGLE_FLOW)/3_place.def --out $(SINGLE_EARLY_OUT) -j $(THREADS)

single-scan: single-final
	$(SINGLE_MAKE) scan_check

single-xcheck: single-src
	$(SINGLE_MAKE) xcheck

single-equivalence: single-final
	$(SINGLE_MAKE) equivalence EQUIVALENCE_VIA_SYNTH=1

SINGLE_HANDOFF = $(BUILD)/handoff/shingle_pg_single

single-handoff: single-gds
	$(SINGLE_MAKE) -o $(SINGLE_FLOW)/final/$(FLOW_TOP).gds -o $(SINGLE_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(SINGLE_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(SINGLE_SIGNOFF_OUT)/report.json

single-check-handoff:
	$(SINGLE_MAKE) check_handoff HANDOFF_DIR=$(SINGLE_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(SINGLE_SIGNOFF_OUT)/report.json

SINGLE_ROUTED_IMAGE ?= runs/shingle_pg_single_routed.png

single-routed-image: single-final
	$(SINGLE_MAKE) routed_image ROUTED_IMAGE=$(SINGLE_ROUTED_IMAGE)

# The register queries of constraints/single.sdc must stop on a netlist in which one colour
# register has another name, and read the derivative's own netlist
SINGLE_SDC_TEST = $(SINGLE_BUILD)/sdc_test

.PHONY: test_single_sdc
test_single_sdc: single-synth
	mkdir -p $(SINGLE_SDC_TEST)
	sed 's/u_config_sync\.cfg\[7\]\$$_/u_config_sync.colour_seven$$_/g' $(SINGLE_FLOW)/synth/$(FLOW_TOP).v > $(SINGLE_SDC_TEST)/renamed.v
	! cmp -s $(SINGLE_FLOW)/synth/$(FLOW_TOP).v $(SINGLE_SDC_TEST)/renamed.v
	SDC_NETLIST=$(SINGLE_FLOW)/synth/$(FLOW_TOP).v SDC_FILE=$(SINGLE_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(SINGLE_SDC_TEST)/own.log 2>&1; \
	  code=$$?; grep '^sdc:' $(SINGLE_SDC_TEST)/own.log; [ $$code -eq 0 ] && grep -q '^sdc: read' $(SINGLE_SDC_TEST)/own.log
	SDC_NETLIST=$(SINGLE_SDC_TEST)/renamed.v SDC_FILE=$(SINGLE_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(SINGLE_SDC_TEST)/renamed.log 2>&1; \
	  code=$$?; grep '^sdc:' $(SINGLE_SDC_TEST)/renamed.log; \
	  if [ $$code -ne 1 ] || ! grep -q 'matched 31 registers, planned 32' $(SINGLE_SDC_TEST)/renamed.log; then \
	    echo "expected the colour register query to stop on the renamed register, got exit $$code"; exit 1; fi

# Continuous integration of the derivative, as one step that runs beside the others from the
# start, since its layout needs nothing of the base's: its function checks, proof and constraint
# test, and its layout through detailed routing with the early sign-off and the floorplan, route,
# clock and equivalence checks
SINGLE_CHECKS ?= check-function-single single-multicycle-proof test_single_multicycle_proof test_single_sdc single-early \
  single-check-floorplan single-check-route single-clock-checks single-equivalence

.PHONY: single-checks
single-checks:
	scripts/run_checks.sh $(SINGLE_CHECKS)

# Feed points of the derivative's own stripes for the sign-off's drop analysis
# (signoff/shingle_pg_single.feeds.toml takes the lines that this writes)
.PHONY: single-feed-points
single-feed-points: single-final
	$(SINGLE_MAKE) feed_points
