# Final revision: the modulate drop as an ECO on the base layout
# make applies eco/modulate.patch and eco/power.patch to a copy of the sources under
# MOD_BUILD/src, synthesizes the copy with the base script and places it again in the base's
# floorplan. Keys hold the checksums of what each stage reads, as in the base flow.

MOD_TOP ?= shingle_pg
MOD_BUILD ?= $(BUILD)/modulate
MOD_SRC = $(MOD_BUILD)/src
MOD_FLOW = $(MOD_BUILD)/flow
# The drop, then the clock gates of release 1.2 on registers that hold their values, then the ID's
# revision field from tie cells
MOD_PATCHES ?= eco/modulate.patch eco/power.patch eco/revision.patch
MOD_COPY = rtl tb model tests design.json
MOD_BASE_ROUTE = $(FLOW_BUILD)/6_route.odb
MOD_HANDOFF = $(BUILD)/handoff/shingle_pg_modulate
MOD_PINS = $(MOD_BUILD)/base_pins.tcl

# Recovery of area and power in the final revision's layout, release 1.2 (runs 033 and 034), and
# the spare cells for its metal changes
MOD_FLOW_SETTINGS ?= REMOVE_SYNTH_BUFFERS=1 TIE_FANOUT=8 TIE_SPAN=40 CONTROL_TREES="scan_en resets" \
  RECOVER_POWER=100 RECOVER_MARGIN=0.3 HOLD_MARGIN=0.06 ROUTE_HOLD_MARGIN=0.06 ROUTE_SETUP_MARGIN=0.25 GATE_BALANCE=2 SPARE_CELLS=1

# Runs make on the copy's flow folder; the final database is taken as built, never remade there
MOD_MAKE = rtl="$(MOD_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(MOD_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(MOD_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" FLOORPLAN_PINS=$(MOD_PINS) $(MOD_FLOW_SETTINGS) \
  SCAN_BUILD=$(MOD_BUILD)/scan XCHECK_BUILD=$(MOD_BUILD)/xcheck -o $(MOD_FLOW)/7_final.odb

.PHONY: modulate-src modulate-synth modulate-route modulate-final modulate-gds

# Patched copy of the sources
$(MOD_BUILD)/src.key: flow_keys
	mkdir -p $(MOD_BUILD)
	@$(call flow_key,$(MOD_PATCHES) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(MOD_SRC)/.patched: $(MOD_BUILD)/src.key
	rm -rf $(MOD_SRC)
	mkdir -p $(MOD_SRC)
	cp -r $(MOD_COPY) $(MOD_SRC)/
	for file in $(MOD_PATCHES); do patch -s -p1 -d $(MOD_SRC) < $$file || exit 1; done
	touch $@

# Design description of the copy for its sign-off, with paths from the project's root
$(MOD_BUILD)/design.json: $(MOD_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(MOD_SRC) $(MOD_SRC)/design.json > $@

modulate-src: $(MOD_SRC)/.patched $(MOD_BUILD)/design.json

# Synthesis of the copy with the base script
modulate-synth: modulate-src
	$(MOD_MAKE) synth

# Layout
# The drop does not fit the base layout as an incremental ECO (run 024): the lane bands are full,
# so the new cells spread over them and the stage's paths missed setup by 7 ns after three rounds
# of repair. The standard cells are therefore placed again with the base flow's scripts, which
# keep the outline, the banks, the pins and the grid, since the floorplan's outline comes from the
# cell area frozen with the base RTL and not from the netlist.
# Every pin goes where the base's final layout has it.
MOD_FLOW_MAKE = rtl="$(MOD_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(MOD_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(MOD_FLOW) FLOW_RTL="$$rtl" FLOORPLAN_PINS=$(MOD_PINS) $(MOD_FLOW_SETTINGS)

$(MOD_PINS): $(FLOW_BUILD)/7_final.odb eco/base_pins.py
	mkdir -p $(@D)
	$(PYTHON) eco/base_pins.py $(FLOW_BUILD)/final/$(FLOW_TOP).def > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

modulate-route: modulate-src $(MOD_PINS)
	$(MOD_FLOW_MAKE) route

modulate-final: modulate-src $(MOD_PINS)
	$(MOD_FLOW_MAKE) final

modulate-gds: modulate-src $(MOD_PINS)
	$(MOD_FLOW_MAKE) gds

# Picture of the routed final revision, with its spare groups
MOD_ROUTED_IMAGE ?= runs/shingle_pg_modulate_routed.png

.PHONY: modulate-routed-image
modulate-routed-image: modulate-final
	$(MOD_MAKE) routed_image ROUTED_IMAGE=$(MOD_ROUTED_IMAGE)

# The incremental ECO of run 024, kept to repeat that judgement: the base's routed database takes
# on the new netlist, stitched into the base's scan chains, and the changed nets are routed.
MOD_TRIAL = $(MOD_BUILD)/eco_trial

.PHONY: modulate-eco-trial
ifneq ($(FLOW_BUILD),$(MOD_FLOW))

$(MOD_TRIAL)/eco_netlist.v: $(MOD_BASE_ROUTE) eco/scan_chains.tcl eco/eco_netlist.tcl flow/scan.tcl | modulate-synth
	mkdir -p $(MOD_TRIAL)
	FLOW_INPUT=$(MOD_BASE_ROUTE) ECO_CHAINS=$(MOD_TRIAL)/base_chains.txt $(PNR_CMD) -log $(MOD_TRIAL)/base_chains.log eco/scan_chains.tcl > /dev/null
	FLOW_INPUT=$(MOD_FLOW)/synth/$(MOD_TOP).v ECO_CHAINS=$(MOD_TRIAL)/base_chains.txt ECO_NETLIST=$@ \
	  $(PNR_CMD) -log $(MOD_TRIAL)/eco_netlist.log eco/eco_netlist.tcl > /dev/null

modulate-eco-trial: $(MOD_TRIAL)/eco_netlist.v eco/eco_route.tcl
	FLOW_INPUT=$(MOD_BASE_ROUTE) FLOW_BUILD=$(MOD_TRIAL) ECO_NETLIST=$< ECO_UPDATE=$(ECO_UPDATE) \
	  $(PNR_ROUTE_CMD) -log $(MOD_TRIAL)/6_route.log eco/eco_route.tcl > /dev/null
	grep -E '^eco' $(MOD_TRIAL)/6_route.log

endif

# Supply wires of the final revision against the base, and the check's own test on a moved stripe
.PHONY: supply_check test_supply_check
supply_check: modulate-final
	$(PYTHON) scripts/check_supply.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(MOD_FLOW)/final/$(MOD_TOP).def

test_supply_check: $(FLOW_BUILD)/7_final.odb
	$(PYTHON) tests/supply/move_stripe.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(MOD_BUILD)/moved_stripe.def
	$(PYTHON) scripts/check_supply.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(MOD_BUILD)/moved_stripe.def \
	  > $(MOD_BUILD)/moved_stripe.txt; status=$$?; grep FAIL $(MOD_BUILD)/moved_stripe.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL VDD Metal5: .* 1 missing, 1 added' $(MOD_BUILD)/moved_stripe.txt; then \
	    echo "expected the supply check to fail on the moved Metal5 stripe, got exit $$status"; exit 1; fi

# The project's own checks on the final revision's layout and sources
.PHONY: modulate-signoff-run modulate-check-handoff modulate-check-floorplan modulate-clock-checks modulate-check-route modulate-scan modulate-xcheck modulate-equivalence
modulate-signoff-run: modulate-gds
	signoff run signoff/shingle_pg_modulate.toml $(SIGNOFF_ARGS)

modulate-clock-checks: modulate-final
	$(MOD_MAKE) clock_checks

# Every row site must have a spare group within 141 um, which the metal change's reach of 150 um
# then covers with some margin.
modulate-check-floorplan: modulate-final
	$(MOD_MAKE) check_floorplan FLOORPLAN_SPARES="--spare-reach 141"

modulate-check-route: modulate-final
	$(MOD_MAKE) check_route

modulate-scan: modulate-final
	$(MOD_MAKE) scan_check

modulate-xcheck: modulate-src
	$(MOD_MAKE) xcheck

modulate-equivalence: modulate-final
	$(MOD_MAKE) equivalence EQUIVALENCE_VIA_SYNTH=1

modulate-check-handoff:
	$(MOD_MAKE) check_handoff HANDOFF_DIR=$(MOD_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/shingle_pg_modulate/report.json
