# Base revision 1.1: the STATUS.IDLE fix as a functional ECO on the base's routed database
# make applies eco/idle.patch to a copy of the sources under IDLE_BUILD/src and synthesizes the
# copy with the base script. The ECO stage then has the base's final database take on the new
# netlist, and the base's own finishing stage writes the final database and GDS.

IDLE_BUILD ?= $(BUILD)/idle
IDLE_SRC = $(IDLE_BUILD)/src
IDLE_FLOW = $(IDLE_BUILD)/flow
IDLE_PATCH ?= eco/idle.patch
IDLE_BASE = $(FLOW_BUILD)/7_final.odb
IDLE_HANDOFF = $(BUILD)/handoff/shingle_pg_idle
IDLE_RTL = $(IDLE_SRC)/rtl/shingle_pg_pkg.sv $$(ls $(IDLE_SRC)/rtl/*.sv | grep -v /shingle_pg_pkg.sv | tr '\n' ' ')

# Runs make on the copy's flow folder. The ECO stage writes its routed database, which make
# never builds there from placement on.
IDLE_MAKE = rtl="$(IDLE_RTL)"; \
  $(MAKE) --no-print-directory FLOW_BUILD=$(IDLE_FLOW) FLOW_RTL="$$rtl" BENCH_RTL="$$rtl" \
  SCAN_BUILD=$(IDLE_BUILD)/scan XCHECK_BUILD=$(IDLE_BUILD)/xcheck -o $(IDLE_FLOW)/6_route.odb -o $(IDLE_FLOW)/6_route.key

.PHONY: idle-src idle-synth idle-eco idle-final idle-gds

# Patched copy of the sources
$(IDLE_BUILD)/src.key: flow_keys
	mkdir -p $(IDLE_BUILD)
	@$(call flow_key,$(IDLE_PATCH) $$(find $(MOD_COPY) -type f | sort),$(MOD_COPY))

$(IDLE_SRC)/.patched: $(IDLE_BUILD)/src.key
	rm -rf $(IDLE_SRC)
	mkdir -p $(IDLE_SRC)
	cp -r $(MOD_COPY) $(IDLE_SRC)/
	patch -s -p1 -d $(IDLE_SRC) < $(IDLE_PATCH)
	touch $@

$(IDLE_BUILD)/design.json: $(IDLE_SRC)/.patched eco/design_json.py
	$(PYTHON) eco/design_json.py --root $(IDLE_SRC) $(IDLE_SRC)/design.json > $@

idle-src: $(IDLE_SRC)/.patched $(IDLE_BUILD)/design.json

idle-synth: idle-src
	$(IDLE_MAKE) synth

ifneq ($(FLOW_BUILD),$(IDLE_FLOW))

# ECO netlist
# Scan flops as in the base flow, every base flop in its base chain and order; the ECO stage
# moves each new flop to the chain of its nearest neighbour once it is placed.
$(IDLE_FLOW)/eco_netlist.key: $(IDLE_BASE) flow_keys | idle-synth
	@$(call flow_key,$(IDLE_BASE) $(IDLE_FLOW)/synth/$(FLOW_TOP).v eco/scan_chains.tcl eco/eco_netlist.tcl flow/scan.tcl flow/setup.tcl,)

$(IDLE_FLOW)/eco_netlist.v: $(IDLE_FLOW)/eco_netlist.key
	FLOW_INPUT=$(IDLE_BASE) ECO_CHAINS=$(IDLE_FLOW)/base_chains.txt $(PNR_CMD) -log $(IDLE_FLOW)/base_chains.log \
	  eco/scan_chains.tcl > /dev/null
	FLOW_INPUT=$(IDLE_FLOW)/synth/$(FLOW_TOP).v ECO_CHAINS=$(IDLE_FLOW)/base_chains.txt ECO_NETLIST=$@ \
	  $(PNR_CMD) -log $(IDLE_FLOW)/eco_netlist.log eco/eco_netlist.tcl > /dev/null
	grep -E '^eco' $(IDLE_FLOW)/eco_netlist.log

# ECO stage, in the place of the copy's detailed routing
$(IDLE_FLOW)/6_route.key: $(IDLE_FLOW)/eco_netlist.v flow_keys
	@$(call flow_key,$(IDLE_FLOW)/eco_netlist.key $(IDLE_FLOW)/eco_netlist.v flow/setup.tcl flow/modes.tcl eco/idle_eco.tcl $(ECO_UPDATE),)

$(IDLE_FLOW)/6_route.odb: $(IDLE_FLOW)/6_route.key
	FLOW_INPUT=$(IDLE_BASE) FLOW_BUILD=$(IDLE_FLOW) ECO_NETLIST=$(IDLE_FLOW)/eco_netlist.v ECO_UPDATE=$(ECO_UPDATE) \
	  ECO_BASE_DEF=$(FLOW_BUILD)/final/$(FLOW_TOP).def $(PNR_ROUTE_CMD) -log $(IDLE_FLOW)/6_route.log eco/idle_eco.tcl > /dev/null
	grep -E '^eco' $(IDLE_FLOW)/6_route.log

idle-eco: $(IDLE_FLOW)/6_route.odb

endif

idle-final: idle-eco
	$(IDLE_MAKE) final

idle-gds: idle-eco
	$(IDLE_MAKE) gds

# The project's own checks on revision 1.1
.PHONY: check-function-idle idle-signoff-run idle-clock-checks idle-check-floorplan idle-check-route idle-scan idle-xcheck \
  idle-equivalence idle-supply-check idle-handoff idle-check-handoff

check-function-idle: idle-src
	signoff run signoff/shingle_pg_idle.toml --only $(CHECK_FUNCTION) --out $(BUILD)/signoff_function_idle

idle-signoff-run: idle-gds
	signoff run signoff/shingle_pg_idle.toml $(SIGNOFF_ARGS)

idle-clock-checks: idle-final
	$(IDLE_MAKE) clock_checks

# The floorplan rules on the final layout, since the ECO has no placement stage of its own
idle-check-floorplan: idle-final
	mkdir -p $(IDLE_FLOW)/reports
	$(FLOORPLAN_CHECK) $(FLOORPLAN_UTILIZATION) --netlist $(IDLE_FLOW)/synth/$(FLOW_TOP).v $(IDLE_FLOW)/final/$(FLOW_TOP).def \
	  > $(IDLE_FLOW)/reports/check_floorplan.txt; status=$$?; cat $(IDLE_FLOW)/reports/check_floorplan.txt; exit $$status

idle-check-route: idle-final
	$(IDLE_MAKE) check_route

idle-scan: idle-final
	$(IDLE_MAKE) scan_check

idle-xcheck: idle-src
	$(IDLE_MAKE) xcheck

idle-equivalence: idle-final
	$(IDLE_MAKE) equivalence

idle-supply-check: idle-final
	$(PYTHON) scripts/check_supply.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(IDLE_FLOW)/final/$(FLOW_TOP).def

# Nets whose pins or wires differ from the base's, for the run record
.PHONY: idle-route-diff
idle-route-diff: idle-final
	mkdir -p $(IDLE_FLOW)/reports
	$(PYTHON) scripts/route_diff.py $(FLOW_BUILD)/final/$(FLOW_TOP).def $(IDLE_FLOW)/final/$(FLOW_TOP).def > $(IDLE_FLOW)/reports/route_diff.txt
	grep -v '^pins\|^new' $(IDLE_FLOW)/reports/route_diff.txt

idle-handoff: idle-gds
	$(IDLE_MAKE) -o $(IDLE_FLOW)/final/$(FLOW_TOP).gds -o $(IDLE_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(IDLE_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/shingle_pg_idle/report.json

idle-check-handoff:
	$(IDLE_MAKE) check_handoff HANDOFF_DIR=$(IDLE_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/shingle_pg_idle/report.json

# The bench case of the fix must fail on the base RTL: the patched bench runs idle on rtl/
.PHONY: test_idle_case
test_idle_case: idle-src
	(cd $(IDLE_SRC) && $(MAKE) --no-print-directory -f tb/bench.mk bench BUILD=$(abspath $(IDLE_BUILD))/unfixed BENCH_RUNS=idle \
	  BENCH_RTL="$(abspath rtl/shingle_pg_pkg.sv) $(abspath $(filter-out rtl/shingle_pg_pkg.sv,$(sort $(wildcard rtl/*.sv))))") \
	  > $(IDLE_BUILD)/unfixed.log 2>&1; status=$$?; \
	  grep -hE '^BENCH (ERROR|FAIL|PASS)' $(IDLE_BUILD)/unfixed/bench/runs/idle.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'expected IDLE clear' $(IDLE_BUILD)/unfixed/bench/runs/idle.log; then \
	    echo "expected the idle case to fail on the base RTL, got exit $$status"; exit 1; fi
