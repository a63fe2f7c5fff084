# Revision shingle_pg_modulate_status: STATUS.COLOUR_ERROR and revision 0x06 as a second change
# of the lower metal masks, on the metal revision's routed database
# make applies the metal revision's patches and eco/colour_status.patch with its bench part to a
# copy of the sources under STATUS_BUILD/src, for the bench and the equivalence check. The new
# logic of eco/colour_status.sv, three registers among it, is synthesized onto the spare cells'
# types and wired into free spares of the metal revision's final layout by the metal stage's
# scripts.

STATUS_BUILD ?= $(BUILD)/status
STATUS_SRC = $(STATUS_BUILD)/src
STATUS_FLOW = $(STATUS_BUILD)/flow
STATUS_WORK = $(STATUS_FLOW)/eco
STATUS_PATCHES ?= $(METAL_PATCHES) eco/colour_status.patch eco/colour_status_bench.patch
STATUS_BASE ?= $(METAL_FLOW)/7_final.odb
STATUS_BASE_DEF ?= $(METAL_FLOW)/final/$(MOD_TOP).def
STATUS_HANDOFF = $(BUILD)/handoff/shingle_pg_modulate_status
STATUS_SIGNOFF = signoff/shingle_pg_modulate_status.toml
STATUS_PENDING ?= $(PENDING)
STATUS_SIGNOFF_OUT ?= $(BUILD)/signoff/shingle_pg_modulate_status
STATUS_SIGNOFF_VARS = -D build=$(STATUS_BUILD) -D flow=$(STATUS_FLOW) -D start=$(STATUS_BASE_DEF)
STATUS_SDC_FUNC = $(STATUS_BUILD)/func.sdc
STATUS_RTL = $(STATUS_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(STATUS_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')

# Spares and their reach, as in the metal revision's stage
STATUS_REACH ?= $(METAL_REACH)
STATUS_REPEAT ?= $(METAL_REPEAT)
STATUS_LONG_NETS ?=
STATUS_FREE ?= $(METAL_FREE)
STATUS_TRIM ?= $(METAL_TRIM)
STATUS_TAP_REACH ?= $(METAL_TAP_REACH)
STATUS_ANNEAL ?= $(METAL_ANNEAL)
STATUS_REVISION ?= 0x06

STATUS_MAKE = rtl="$(STATUS_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(STATUS_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" SDC_FUNC=$(STATUS_SDC_FUNC) $(MOD_FLOW_SETTINGS) \
  SCAN_BUILD=$(STATUS_BUILD)/scan XCHECK_BUILD=$(STATUS_BUILD)/xcheck -o $(STATUS_FLOW)/6_route.odb -o $(STATUS_FLOW)/6_route.key

.PHONY: status-src status-synth status-spares status-eco status-final status-gds

# Patched copy of the sources
$(STATUS_BUILD)/src.key: flow_keys
	mkdir -p $(STATUS_BUILD)
	@$(call flow_key,$(STATUS_PATCHES) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(STATUS_SRC)/.patched: $(STATUS_BUILD)/src.key
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r $(MOD_COPY) $(STATUS_SRC)/
	for file in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SRC) < $$file || exit 1; done
	touch $@

$(STATUS_SDC_FUNC): constraints/func.sdc constraints/metal.sdc constraints/status.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(STATUS_BUILD)/design.json: $(STATUS_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(STATUS_SRC) $(STATUS_SRC)/design.json > $@

status-src: $(STATUS_SRC)/.patched $(STATUS_BUILD)/design.json $(STATUS_SDC_FUNC)

status-synth: status-src
	$(STATUS_MAKE) synth

.PHONY: check-function-status

check-function-status: status-src
	signoff run $(STATUS_SIGNOFF) --only $(CHECK_FUNCTION) $(STATUS_SIGNOFF_VARS) \
	  --out $(BUILD)/signoff_function_status

# New logic on the spares' types
# Synthesis maps the three registers to sg13g2_dfrbpq_1, the spare flop without its scan mux, and
# ties their reset pins high, so the stage takes sg13g2_sdfrbpq_1 spares for them and keeps their
# ties. The gate types are those of the metal revision's change.
STATUS_SPARE_DIR = $(STATUS_BUILD)/spare
STATUS_SPARE_TOP = colour_status
STATUS_SPARE_RTL = eco/colour_status.sv
STATUS_SPARE_NETLIST = $(STATUS_SPARE_DIR)/$(STATUS_SPARE_TOP).v
STATUS_SPARE_TYPES ?= sg13g2_dfrbpq_1 sg13g2_tiehi $(SPARE_TYPES)
STATUS_FLOP_MAP ?= sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
$(eval $(call spare_synth,$(STATUS_SPARE_DIR),$(STATUS_SPARE_TOP),$(STATUS_SPARE_RTL),$(STATUS_SPARE_TYPES),))

status-spares: $(STATUS_SPARE_NETLIST)

ifneq ($(FLOW_BUILD),$(STATUS_FLOW))

# ECO stage, in the place of the copy's detailed routing, with the metal revision's scripts
STATUS_ENV = ECO_WORK=$(STATUS_WORK) FLOW_BUILD=$(STATUS_FLOW) ECO_KEY=status_eco

$(STATUS_FLOW)/6_route.key: $(STATUS_SPARE_NETLIST) flow_keys
	mkdir -p $(STATUS_FLOW)
	@$(call flow_key,$(STATUS_BASE) $(STATUS_BASE_DEF) $(STATUS_SPARE_NETLIST) flow/setup.tcl flow/modes.tcl eco/metal_eco.tcl \
	  eco/spare_rule.tcl eco/colour_status_ports.tcl eco/metal_route.tcl eco/metal_splice.tcl eco/metal_check.tcl eco/metal_trace.py \
	  eco/spare_check.tcl constraints/metal.sdc $(STATUS_PENDING),$(METAL_SPARE_PREFIX) $(STATUS_REACH) $(STATUS_REPEAT) \
	  $(STATUS_LONG_NETS) $(STATUS_FREE) $(STATUS_TRIM) $(STATUS_TAP_REACH) $(STATUS_ANNEAL) $(STATUS_REVISION) $(STATUS_FLOP_MAP))

# The change and its route read the metal revision's constraints, since the verdict's register
# that constraints/status.sdc finds exists only once the change is made.
$(STATUS_FLOW)/6_route.odb: SDC_FUNC = $(METAL_SDC_FUNC)
$(STATUS_FLOW)/6_route.odb: $(STATUS_FLOW)/6_route.key $(STATUS_SDC_FUNC) $(METAL_SDC_FUNC)
	rm -rf $(STATUS_WORK)
	mkdir -p $(STATUS_WORK)
	: > $(STATUS_FLOW)/blocked_spares.txt
	for round in 1 2 3 4 5 6; do \
	  FLOW_INPUT=$(STATUS_BASE) $(STATUS_ENV) ECO_NETLIST=$(STATUS_SPARE_NETLIST) ECO_PORTS=eco/colour_status_ports.tcl \
	    ECO_SPARE_PREFIX=$(METAL_SPARE_PREFIX) ECO_FLOP_MAP='$(STATUS_FLOP_MAP)' ECO_REGISTER_PREFIX=u_config_sync. ECO_NET_PREFIX=status_ \
	    ECO_REACH=$(STATUS_REACH) ECO_REPEAT=$(STATUS_REPEAT) ECO_LONG_NETS='$(STATUS_LONG_NETS)' ECO_TRIM=$(STATUS_TRIM) \
	    ECO_TAP_REACH=$(STATUS_TAP_REACH) ECO_ANNEAL=$(STATUS_ANNEAL) ECO_BLOCKED=$(STATUS_FLOW)/blocked_spares.txt ECO_REVISION=$(STATUS_REVISION) \
	    ECO_REVISION_HIGH='$(METAL_REVISION_HIGH)' ECO_REVISION_LOW='$(METAL_REVISION_LOW)' \
	    $(PNR_CMD) -log $(STATUS_WORK)/change.log eco/metal_eco.tcl > /dev/null || { grep -E '^eco|^Error' $(STATUS_WORK)/change.log | tail -5; exit 1; }; \
	  $(STATUS_ENV) ECO_FREE=$(STATUS_FREE) $(PNR_ROUTE_CMD) -log $(STATUS_WORK)/route.log eco/metal_route.tcl > /dev/null && break; \
	  blocked=$$(sed -n 's/.*DRT-0073\] No access point for \([^ /]*\)\/.*/\1/p' $(STATUS_WORK)/route.log); \
	  if [ -z "$$blocked" ] || [ $$round = 6 ]; then grep -E '^eco|^Error|ERROR' $(STATUS_WORK)/route.log; exit 1; fi; \
	  echo "round $$round: no way into the outputs of $$blocked"; echo "$$blocked" >> $(STATUS_FLOW)/blocked_spares.txt; \
	done
	$(STATUS_ENV) $(PNR_CMD) -log $(STATUS_WORK)/splice.log eco/metal_splice.tcl > /dev/null
	FLOW_INPUT=$(STATUS_BASE) $(STATUS_ENV) $(PNR_CMD) -log $(STATUS_WORK)/spare_check.log eco/spare_check.tcl > /dev/null \
	  || { grep -hE '^eco|^Error' $(STATUS_WORK)/spare_check.log; exit 1; }
	grep -h '^eco' $(STATUS_WORK)/spare_check.log
	FLOW_INPUT=$(STATUS_WORK)/spliced.odb $(STATUS_ENV) SDC_FUNC=$(STATUS_SDC_FUNC) ECO_PENDING=$(STATUS_PENDING) $(PNR_CMD) -log $(STATUS_FLOW)/6_route.log \
	  eco/metal_check.tcl > /dev/null || { grep -hE '^eco: (FAIL|PENDING|PASS)|^Error' $(STATUS_FLOW)/6_route.log; rm -f $@; exit 1; }
	grep -hE '^eco' $(STATUS_WORK)/change.log $(STATUS_WORK)/route.log $(STATUS_WORK)/splice.log $(STATUS_FLOW)/6_route.log \
	  | grep -vE '^eco: (gate|net|spare buffer) |takes'
	$(PYTHON) eco/metal_trace.py $(STATUS_BASE_DEF) $(STATUS_FLOW)/6_route.def $(STATUS_WORK) > $(STATUS_FLOW)/reports/metal_trace.txt \
	  || { tail -n 12 $(STATUS_FLOW)/reports/metal_trace.txt; rm -f $@; exit 1; }
	tail -n 12 $(STATUS_FLOW)/reports/metal_trace.txt

status-eco: $(STATUS_FLOW)/6_route.odb

endif

status-final: status-eco status-src
	$(STATUS_MAKE) final

status-gds: status-eco status-src
	$(STATUS_MAKE) gds

# The spare check must fail on a starting layout in which a taken spare flop's output also
# drives a gate
.PHONY: test_spare_check

test_spare_check: status-eco
	rm -rf $(STATUS_BUILD)/spare_fault && mkdir -p $(STATUS_BUILD)/spare_fault
	FLOW_INPUT=$(STATUS_BASE) ECO_WORK=$(STATUS_WORK) FAULT_DB=$(STATUS_BUILD)/spare_fault/start.odb FLOW_BUILD=$(STATUS_BUILD)/spare_fault \
	  $(PNR_CMD) -log $(STATUS_BUILD)/spare_fault/fault.log tests/eco/spare_fault.tcl > /dev/null
	grep -h '^spare fault' $(STATUS_BUILD)/spare_fault/fault.log
	@if FLOW_INPUT=$(STATUS_BUILD)/spare_fault/start.odb ECO_WORK=$(STATUS_WORK) FLOW_BUILD=$(STATUS_BUILD)/spare_fault \
	  $(PNR_CMD) -log $(STATUS_BUILD)/spare_fault/check.log eco/spare_check.tcl > /dev/null; then \
	  echo "spare check passed a taken flop that drives a gate, expected FAIL"; exit 1; fi
	@grep -h '^eco: spare .* was not free' $(STATUS_BUILD)/spare_fault/check.log
	@echo "spare check with a taken flop that drives a gate: FAIL, as expected"

# The project's own checks on the status change
.PHONY: status-signoff-run status-frozen status-frozen-final status-check-floorplan status-clock-checks status-check-route status-early status-scan status-xcheck \
  status-equivalence status-supply-check status-handoff status-check-handoff status-routed-image test_status_sdc

status-signoff-run: status-gds status-synth
	signoff run $(STATUS_SIGNOFF) $(STATUS_SIGNOFF_VARS) --out $(STATUS_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The frozen layers, cells and pins against the metal revision
STATUS_FROZEN_OUT ?= $(BUILD)/signoff_frozen_status

status-frozen: status-gds
	signoff run $(STATUS_SIGNOFF) $(STATUS_SIGNOFF_VARS) --only frozen --out $(STATUS_FROZEN_OUT)

# Both metal changes on the final revision: the same frozen check against the final revision's
# final DEF, and the wire pieces that each mask gains and loses against it
STATUS_FROZEN_FINAL_OUT ?= $(BUILD)/signoff_frozen_status_final

status-frozen-final: status-gds
	signoff run $(STATUS_SIGNOFF) -D build=$(STATUS_BUILD) -D flow=$(STATUS_FLOW) -D start=$(MOD_FLOW)/final/$(MOD_TOP).def \
	  --only frozen --out $(STATUS_FROZEN_FINAL_OUT)
	$(PYTHON) scripts/route_diff.py --layers $(MOD_FLOW)/final/$(MOD_TOP).def $(STATUS_FLOW)/final/$(FLOW_TOP).def

# The sign-off's early checks of constraints and taps on the change's DEF before its route
STATUS_EARLY_OUT ?= $(BUILD)/signoff_early_status

status-early: status-eco
	signoff run $(STATUS_SIGNOFF) $(STATUS_SIGNOFF_VARS) --early $(STATUS_WORK)/patched.def --out $(STATUS_EARLY_OUT) -j $(THREADS)

# The floorplan rules on the final layout, with the spares that the metal changes took counted and
# the registers on spare flops found by their output nets
status-check-floorplan: status-final status-synth
	mkdir -p $(STATUS_FLOW)/reports
	$(FLOORPLAN_CHECK) --spare-reach 141 --netlist $(STATUS_FLOW)/synth/$(FLOW_TOP).v $(STATUS_FLOW)/final/$(FLOW_TOP).def \
	  > $(STATUS_FLOW)/reports/check_floorplan.txt; status=$$?; cat $(STATUS_FLOW)/reports/check_floorplan.txt; exit $$status

status-clock-checks: status-final
	$(STATUS_MAKE) clock_checks

status-check-route: status-final
	$(STATUS_MAKE) check_route

status-scan: status-final
	$(STATUS_MAKE) scan_check

status-xcheck: status-src
	$(STATUS_MAKE) xcheck

status-equivalence: status-final status-synth
	$(STATUS_MAKE) equivalence EQUIVALENCE_VIA_SYNTH=1 EQUIVALENCE_SPARE_PREFIX=$(METAL_SPARE_PREFIX)

# The grid and TopMetal1 against the metal revision, whose own check holds them to the final revision
status-supply-check: status-final
	$(PYTHON) scripts/check_supply.py $(STATUS_BASE_DEF) $(STATUS_FLOW)/final/$(FLOW_TOP).def

status-handoff: status-gds
	$(STATUS_MAKE) -o $(STATUS_FLOW)/final/$(FLOW_TOP).gds -o $(STATUS_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(STATUS_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(STATUS_SIGNOFF_OUT)/report.json

status-check-handoff:
	$(STATUS_MAKE) check_handoff HANDOFF_DIR=$(STATUS_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(STATUS_SIGNOFF_OUT)/report.json

# Picture of the routed status change
STATUS_ROUTED_IMAGE ?= $(STATUS_BUILD)/shingle_pg_modulate_status_routed.png

status-routed-image: status-final
	$(STATUS_MAKE) routed_image ROUTED_IMAGE=$(STATUS_ROUTED_IMAGE)

# The verdict's constraint must read the routed netlist and stop on one whose register output
# has another name
STATUS_SDC_TEST = $(STATUS_BUILD)/sdc_test

test_status_sdc: status-final
	mkdir -p $(STATUS_SDC_TEST)
	sed 's/\\u_config_sync\.colour_error /\\u_config_sync.colour_verdict /g' $(STATUS_FLOW)/final/$(FLOW_TOP).v > $(STATUS_SDC_TEST)/renamed.v
	! cmp -s $(STATUS_FLOW)/final/$(FLOW_TOP).v $(STATUS_SDC_TEST)/renamed.v
	SDC_NETLIST=$(STATUS_FLOW)/final/$(FLOW_TOP).v SDC_FILE=$(STATUS_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(STATUS_SDC_TEST)/own.log 2>&1; \
	  code=$$?; grep '^sdc:' $(STATUS_SDC_TEST)/own.log; [ $$code -eq 0 ] && grep -q '^sdc: read' $(STATUS_SDC_TEST)/own.log
	SDC_NETLIST=$(STATUS_SDC_TEST)/renamed.v SDC_FILE=$(STATUS_SDC_FUNC) $(PNR_CMD) tests/sdc/read_sdc.tcl > $(STATUS_SDC_TEST)/renamed.log 2>&1; \
	  code=$$?; grep '^sdc:' $(STATUS_SDC_TEST)/renamed.log; \
	  if [ $$code -ne 1 ] || ! grep -q 'colour_error is driven by 0 cells' $(STATUS_SDC_TEST)/renamed.log; then \
	    echo "expected the verdict's query to stop on the renamed net, got exit $$code"; exit 1; fi

# Continuous integration of the status change once the metal revision's layout is built: its
# proof and constraint test, its stage with the early sign-off and the spare check's own test,
# and the route, frozen-layer, supply and equivalence checks. Its function checks run with the
# other revisions' (SIDE_CHECKS).
STATUS_CI_CHECKS ?= status-multicycle-proof test_status_multicycle_proof status-early test_spare_check test_status_sdc \
  status-check-route status-frozen status-check-floorplan status-supply-check status-equivalence

.PHONY: status-checks
status-checks:
	scripts/run_checks.sh $(STATUS_CI_CHECKS)
