# Single-lane derivative shingle_pg_single: the metal revision's function with one lane, in an
# outline of its own. make applies the metal revision's patches and eco/single.patch to a copy of
# the sources under SINGLE_BUILD/src, and its design description sets the lane count.

SINGLE_BUILD ?= $(BUILD)/single
SINGLE_SRC = $(SINGLE_BUILD)/src
SINGLE_FLOW = $(SINGLE_BUILD)/flow
SINGLE_LANES ?= 1
SINGLE_DEFINES = SHINGLE_PG_LANES=$(SINGLE_LANES)
SINGLE_PATCHES = $(METAL_PATCHES) eco/single.patch
SINGLE_SDC_FUNC ?= $(SINGLE_BUILD)/func.sdc
SINGLE_SDC_SHIFT ?= constraints/shift.sdc
SINGLE_SIGNOFF = signoff/shingle_pg_single.toml
SINGLE_SIGNOFF_OUT ?= $(BUILD)/signoff/shingle_pg_single
SINGLE_SIGNOFF_VARS = -D build=$(SINGLE_BUILD) -D flow=$(SINGLE_FLOW)

# Stage settings of the derivative
SINGLE_FLOW_SETTINGS ?= $(MOD_FLOW_SETTINGS) FLOORPLAN_CELL_AREA=683976 FLOORPLAN_ASPECT=3.0 \
  SPARE_LANE_ROWS="219 352 486" CLOCK_BALANCE=0.05 BANK_EARLY=0.5

SINGLE_RTL = $(SINGLE_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(SINGLE_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')
SINGLE_FLOW_MAKE = rtl="$(SINGLE_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(SINGLE_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" SYNTH_DEFINES="$(SINGLE_DEFINES)" \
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
