# Revision shingle_pg_modulate_metal: the premultiplied colour check and revision 0x03 as a
# change of the lower metal masks alone, on the final revision's routed database
# make applies the final revision's patches and eco/premultiplied.patch to a copy of the sources
# under METAL_BUILD/src and synthesizes the copy with the base script, for the sign-off's
# equivalence check. The new logic of eco/premultiplied_check.sv is synthesized onto the spare
# cells' types alone, and the ECO stage wires it into free spares of the final layout and routes
# only the changed nets, every other wire held as it is.

METAL_BUILD ?= $(BUILD)/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_FLOW = $(METAL_BUILD)/flow
METAL_WORK = $(METAL_FLOW)/eco
METAL_PATCHES ?= $(MOD_PATCHES) eco/premultiplied.patch
METAL_BASE ?= $(MOD_FLOW)/7_final.odb
METAL_BASE_DEF ?= $(MOD_FLOW)/final/$(MOD_TOP).def
METAL_HANDOFF = $(BUILD)/handoff/shingle_pg_modulate_metal
METAL_SIGNOFF = signoff/shingle_pg_modulate_metal.toml
# Timing and limit misses of the ECO stage that signoff/pending names (metal_eco_setup,
# metal_eco_hold, metal_eco_limits) are reported and do not stop it
METAL_PENDING ?= $(PENDING)
METAL_SIGNOFF_OUT ?= $(BUILD)/signoff/shingle_pg_modulate_metal
METAL_SIGNOFF_VARS = -D build=$(METAL_BUILD) -D flow=$(METAL_FLOW) -D start=$(METAL_BASE_DEF)
# The colour check's two-cycle path (constraints/metal.sdc) joins the functional constraints
METAL_SDC_FUNC = $(METAL_BUILD)/func.sdc
METAL_RTL = $(METAL_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(METAL_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')

# Spares and their reach
# New gates go onto free spares within METAL_REACH um of what they connect to, and a new net
# whose loads lie further than METAL_REPEAT um from its driver gets spare buffers on the way.
# METAL_LONG_NETS join parts of the new logic that lie far apart and pull neither towards the other.
# The route holds every other net's wires but those of plain nets within METAL_FREE um of a
# changed pin, which may make way. A net that loses a pin but keeps wire above Metal4 loses only
# its lower wires within METAL_TRIM um of that pin. A port's new loads tap a net of its own
# polarity without wire above Metal4 within METAL_TAP_REACH um. Where those nets have no room for
# all of a port's loads, the loads go behind a spare buffer on such a net further away, or a spare
# inverter on one of the other polarity. METAL_ANNEAL moves per gate refine the choice of spares.
# New nets get a repeater every METAL_REPEAT um, and a timed net's first one a quarter of that from
# its driver, since a spare gate of size 1 that drives 400 um of wire rises in about 1.3 ns at the
# slow corner.
METAL_SPARE_PREFIX ?= spare_
METAL_REACH ?= 450
METAL_REPEAT ?= 400
METAL_LONG_NETS ?= colour_invalid
METAL_FREE ?= 5
METAL_TRIM ?= 25
METAL_TAP_REACH ?= 100
METAL_ANNEAL ?= 2000
METAL_REVISION ?= 0x03
METAL_REVISION_HIGH ?= u_ring_node.u_revision.g_bit[%d].u_high
METAL_REVISION_LOW ?= u_ring_node.u_revision.g_bit[%d].u_low

# Runs make on the copy's flow folder. The ECO stage writes its routed database, which make
# never builds there from placement on.
METAL_MAKE = rtl="$(METAL_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" SDC_FUNC=$(METAL_SDC_FUNC) $(MOD_FLOW_SETTINGS) \
  SCAN_BUILD=$(METAL_BUILD)/scan XCHECK_BUILD=$(METAL_BUILD)/xcheck -o $(METAL_FLOW)/6_route.odb -o $(METAL_FLOW)/6_route.key

.PHONY: metal-src metal-synth metal-spares metal-eco metal-final metal-gds

# Patched copy of the sources
$(METAL_BUILD)/src.key: flow_keys
	mkdir -p $(METAL_BUILD)
	@$(call flow_key,$(METAL_PATCHES) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(METAL_SRC)/.patched: $(METAL_BUILD)/src.key
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(MOD_COPY) $(METAL_SRC)/
	for file in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$file || exit 1; done
	touch $@

$(METAL_SDC_FUNC): constraints/func.sdc constraints/metal.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(METAL_BUILD)/design.json: $(METAL_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(METAL_SRC) $(METAL_SRC)/design.json > $@

metal-src: $(METAL_SRC)/.patched $(METAL_BUILD)/design.json $(METAL_SDC_FUNC)

metal-synth: metal-src
	$(METAL_MAKE) synth

# New logic on the spares' types
# Every gate type of the spare groups may be used. The colour registers lie at the east end, far
# from the large group beside the flag, so the comparison takes gates of the small groups there
# (each holds inv 3, nand2 2, nor2 2 and one of the other types).
SPARE_DIR = $(METAL_BUILD)/spare
SPARE_TOP = premultiplied_check
SPARE_RTL = eco/premultiplied_check.sv
SPARE_NETLIST = $(SPARE_DIR)/$(SPARE_TOP).v
SPARE_TYPES ?= sg13g2_xnor2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_mux2_1 sg13g2_inv_1 sg13g2_buf_4
SPARE_PERIOD ?=
include tools/spare_synth.mk
$(eval $(call spare_synth,$(SPARE_DIR),$(SPARE_TOP),$(SPARE_RTL),$(SPARE_TYPES),$(SPARE_PERIOD)))

metal-spares: $(SPARE_NETLIST)

ifneq ($(FLOW_BUILD),$(METAL_FLOW))

# ECO stage, in the place of the copy's detailed routing
# The change is made on the final database and written as DEF, the changed nets are routed in a
# session of their own with every other net held, their wiring is spliced into that DEF, and the
# result is checked and saved as the routed database.
METAL_ENV = ECO_WORK=$(METAL_WORK) FLOW_BUILD=$(METAL_FLOW)

$(METAL_FLOW)/6_route.key: $(SPARE_NETLIST) flow_keys
	mkdir -p $(METAL_FLOW)
	@$(call flow_key,$(METAL_BASE) $(METAL_BASE_DEF) $(SPARE_NETLIST) flow/setup.tcl flow/modes.tcl eco/metal_eco.tcl \
	  eco/spare_rule.tcl eco/premultiplied_ports.tcl eco/metal_route.tcl eco/metal_splice.tcl eco/metal_check.tcl eco/metal_trace.py constraints/metal.sdc $(METAL_PENDING),$(METAL_SPARE_PREFIX) $(METAL_REACH) $(METAL_REPEAT) $(METAL_LONG_NETS) $(METAL_FREE) $(METAL_TRIM) $(METAL_TAP_REACH) $(METAL_ANNEAL) $(METAL_REVISION))

$(METAL_FLOW)/6_route.odb: SDC_FUNC = $(METAL_SDC_FUNC)
$(METAL_FLOW)/6_route.odb: $(METAL_FLOW)/6_route.key $(METAL_SDC_FUNC)
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_WORK)
	: > $(METAL_FLOW)/blocked_spares.txt
	for round in 1 2 3 4 5 6; do \
	  FLOW_INPUT=$(METAL_BASE) $(METAL_ENV) ECO_NETLIST=$(SPARE_NETLIST) ECO_PORTS=eco/premultiplied_ports.tcl ECO_SPARE_PREFIX=$(METAL_SPARE_PREFIX) \
	    ECO_REACH=$(METAL_REACH) ECO_REPEAT=$(METAL_REPEAT) ECO_LONG_NETS='$(METAL_LONG_NETS)' ECO_TRIM=$(METAL_TRIM) \
	    ECO_TAP_REACH=$(METAL_TAP_REACH) ECO_ANNEAL=$(METAL_ANNEAL) ECO_BLOCKED=$(METAL_FLOW)/blocked_spares.txt ECO_REVISION=$(METAL_REVISION) \
	    ECO_REVISION_HIGH='$(METAL_REVISION_HIGH)' ECO_REVISION_LOW='$(METAL_REVISION_LOW)' \
	    $(PNR_CMD) -log $(METAL_WORK)/change.log eco/metal_eco.tcl > /dev/null || exit 1; \
	  $(METAL_ENV) ECO_FREE=$(METAL_FREE) $(PNR_ROUTE_CMD) -log $(METAL_WORK)/route.log eco/metal_route.tcl > /dev/null && break; \
	  blocked=$$(sed -n 's/.*DRT-0073\] No access point for \([^ /]*\)\/.*/\1/p' $(METAL_WORK)/route.log); \
	  if [ -z "$$blocked" ] || [ $$round = 6 ]; then grep -E '^eco|^Error|ERROR' $(METAL_WORK)/route.log; exit 1; fi; \
	  echo "round $$round: no way into the outputs of $$blocked"; echo "$$blocked" >> $(METAL_FLOW)/blocked_spares.txt; \
	done
	$(METAL_ENV) $(PNR_CMD) -log $(METAL_WORK)/splice.log eco/metal_splice.tcl > /dev/null
	FLOW_INPUT=$(METAL_WORK)/spliced.odb $(METAL_ENV) ECO_PENDING=$(METAL_PENDING) $(PNR_CMD) -log $(METAL_FLOW)/6_route.log \
	  eco/metal_check.tcl > /dev/null || { grep -hE '^eco: (FAIL|PENDING|PASS)|^Error' $(METAL_FLOW)/6_route.log; rm -f $@; exit 1; }
	grep -hE '^eco' $(METAL_WORK)/change.log $(METAL_WORK)/route.log $(METAL_WORK)/splice.log $(METAL_FLOW)/6_route.log \
	  | grep -vE '^eco: (gate|net|spare buffer) |takes'
	$(PYTHON) eco/metal_trace.py $(METAL_BASE_DEF) $(METAL_FLOW)/6_route.def $(METAL_WORK) > $(METAL_FLOW)/reports/metal_trace.txt \
	  || { tail -n 12 $(METAL_FLOW)/reports/metal_trace.txt; rm -f $@; exit 1; }
	tail -n 12 $(METAL_FLOW)/reports/metal_trace.txt

metal-eco: $(METAL_FLOW)/6_route.odb

endif

metal-final: metal-eco metal-src
	$(METAL_MAKE) final

metal-gds: metal-eco metal-src
	$(METAL_MAKE) gds

# The project's own checks on the metal change
.PHONY: check-function-metal metal-signoff-run metal-clock-checks metal-check-route metal-scan metal-xcheck \
  metal-equivalence metal-supply-check metal-handoff metal-check-handoff metal-routed-image

check-function-metal: metal-src
	signoff run $(METAL_SIGNOFF) --only $(CHECK_FUNCTION) $(METAL_SIGNOFF_VARS) \
	  --out $(BUILD)/signoff_function_metal

metal-signoff-run: metal-gds metal-synth
	signoff run $(METAL_SIGNOFF) $(METAL_SIGNOFF_VARS) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS)

metal-clock-checks: metal-final
	$(METAL_MAKE) clock_checks

metal-check-route: metal-final
	$(METAL_MAKE) check_route

metal-scan: metal-final
	$(METAL_MAKE) scan_check

metal-xcheck: metal-src
	$(METAL_MAKE) xcheck

metal-equivalence: metal-final metal-synth
	$(METAL_MAKE) equivalence EQUIVALENCE_VIA_SYNTH=1

# The grid and TopMetal1 against the final revision, whose own check holds them to the base
metal-supply-check: metal-final
	$(PYTHON) scripts/check_supply.py $(METAL_BASE_DEF) $(METAL_FLOW)/final/$(FLOW_TOP).def

metal-handoff: metal-gds
	$(METAL_MAKE) -o $(METAL_FLOW)/final/$(FLOW_TOP).gds -o $(METAL_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(METAL_SIGNOFF_OUT)/report.json

metal-check-handoff:
	$(METAL_MAKE) check_handoff HANDOFF_DIR=$(METAL_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(METAL_SIGNOFF_OUT)/report.json

# Picture of the routed metal change
METAL_ROUTED_IMAGE ?= $(METAL_BUILD)/shingle_pg_modulate_metal_routed.png

metal-routed-image: metal-final
	$(METAL_MAKE) routed_image ROUTED_IMAGE=$(METAL_ROUTED_IMAGE)
