# Layout flow of the block, included by the top Makefile
# Each stage writes FLOW_BUILD/NN_stage.odb and .def. A stage's key holds the checksums of what it
# reads, so a stage runs again only when one of its inputs changed in content.

FLOW_TOP ?= shingle_pg
FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/shingle_pg_pkg.sv $(filter-out rtl/shingle_pg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_IMAGE ?= runs/shingle_pg_placed.png
PLACE_DENSITY ?= 0.65
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL ?= RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF ?= $(SRAM_DIR)/lef/$(SRAM_CELL).lef
SLOW_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
SRAM_FAST_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
SIGNOFF_SDC_DIR ?= /opt/signoff

# Cells
# The plain clock gate stays out, so that every gate has a test enable. The bus holder and the
# larger reset flop are barred as in the kit's own flow platform.
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CLOCK_GATE_CELL ?= sg13g2_slgcp_1
PYTHON ?= python3
RESET_PORTS ?= rst_n ring_rst_n

# Pins taken from a frozen layout, for a later revision (empty for the base)
FLOORPLAN_PINS ?=

export FLOW_TOP FLOW_BUILD PLACE_DENSITY SDC_FUNC SDC_SHIFT PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF SLOW_LIB FAST_LIB
export SRAM_CELL SRAM_SLOW_LIB SRAM_FAST_LIB SIGNOFF_SDC_DIR DONT_USE_CELLS CLOCK_GATE_CELL RESET_PORTS FLOORPLAN_PINS

# Settings of the stages, left empty for the base and revision 1.1, whose stages then take the
# defaults that built their releases
# REMOVE_SYNTH_BUFFERS: 1 takes synthesis's buffers out before placement
# TIE_FANOUT, TIE_SPAN: pins that one tie cell holds, and their extent in um
# CONTROL_TREES: nets whose buffer trees placement builds by zone before repair
# RECOVER_POWER, RECOVER_MARGIN: share of paths, and the setup slack they keep, for power recovery
# HOLD_MARGIN, ROUTE_HOLD_MARGIN: hold slack that repair aims at before and after detailed routing
# ROUTE_SETUP_MARGIN: setup slack that the repair on extracted wires aims at
# GATE_BALANCE: buffers ahead of each tap of the paint clock, in place of a clock gate's delay
# CLOCK_BALANCE: tolerance in ns to which buffers balance the clock groups behind the tree (flow/balance.tcl)
# BANK_EARLY: how far in ns the banks' clock leads the paint clock's groups, with CLOCK_BALANCE
# SYNTH_SETUP_UNCERTAINTY: the paint clock's setup uncertainty in ns for synthesis alone
# SYNTH_DEFINES: macros as NAME=VALUE that the RTL reads, such as the derivative's lane count
# FLOORPLAN_CELL_AREA, FLOORPLAN_ASPECT: cell area in um2 with scan flops that sizes the core, and its aspect
# SPEND_SLACK: 1 lets placement and setup repair give slack beyond their aim for area and power
# SPARE_CELLS: 1 places groups of spare cells for metal changes (flow/spares.tcl)
# SPARE_LANE_ROWS, SPARE_END_COLUMNS: y in um of the spare groups' rows in the middle band, and their
# columns in each end zone, where the outline differs from the base's
FLOORPLAN_SETTINGS = FLOORPLAN_CELL_AREA FLOORPLAN_ASPECT
PLACE_SETTINGS = REMOVE_SYNTH_BUFFERS TIE_FANOUT TIE_SPAN CONTROL_TREES RECOVER_POWER RECOVER_MARGIN SPEND_SLACK SPARE_CELLS SPARE_LANE_ROWS SPARE_END_COLUMNS
CLOCK_SETTINGS = HOLD_MARGIN RECOVER_POWER RECOVER_MARGIN GATE_BALANCE CLOCK_BALANCE BANK_EARLY
ROUTE_SETTINGS = ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN
export $(sort $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS)) SYNTH_SETUP_UNCERTAINTY SYNTH_DEFINES
settings_words = $(foreach name,$(1),$(if $($(name)),$(name)=$($(name))))

# Writes the key $@ from the checksums of files $(1) and the words $(2), touching it only on change
# The new key has a name of its own for each shell, so that steps that run side by side and share a
# copy of the sources don't take each other's file.
flow_key = { echo '$(2)'; sha256sum $(1); } > $@.$$$$.new && { cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@; }

.PHONY: synth floorplan pdn place clock groute route final gds routed_image image check_floorplan test_check_floorplan flow_keys
flow_keys:

$(FLOW_BUILD)/synth:
	mkdir -p $@

# Synthesis
$(FLOW_BUILD)/synth.key: flow_keys | $(FLOW_BUILD)/synth
	@$(call flow_key,$(FLOW_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT),$(FLOW_TOP) $(DONT_USE_CELLS) $(call settings_words,SYNTH_SETUP_UNCERTAINTY SYNTH_DEFINES))

$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth.key
	rm -rf $(FLOW_BUILD)/synth/stages
	RTL_FILES="$(FLOW_RTL)" TOP=$(FLOW_TOP) SYNTH_REPORTS=$(FLOW_BUILD)/synth SYNTH_STAGES=$(FLOW_BUILD)/synth/stages \
	  SYNTH_NETLIST=$@ $(SYNTH_CMD) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FLOW_BUILD)/synth/synth.log

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v

# Floorplan, with the scan flops
$(FLOW_BUILD)/1_floorplan.key: $(FLOW_BUILD)/synth/$(FLOW_TOP).v flow_keys
	@$(call flow_key,$< flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FUNC) $(FLOORPLAN_PINS),$(call settings_words,$(FLOORPLAN_SETTINGS)))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.key
	FLOW_INPUT=$(FLOW_BUILD)/synth/$(FLOW_TOP).v $(PNR_CMD) -log $(FLOW_BUILD)/1_floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(FLOW_BUILD)/1_floorplan.odb

# Power grid
$(FLOW_BUILD)/2_pdn.key: $(FLOW_BUILD)/1_floorplan.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/1_floorplan.key flow/setup.tcl flow/pdn.tcl,)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.key
	FLOW_INPUT=$(FLOW_BUILD)/1_floorplan.odb $(PNR_CMD) -log $(FLOW_BUILD)/2_pdn.log flow/pdn.tcl > /dev/null

pdn: $(FLOW_BUILD)/2_pdn.odb

# Placement, with the scan chains stitched after the first global placement
$(FLOW_BUILD)/3_place.key: $(FLOW_BUILD)/2_pdn.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/2_pdn.key flow/setup.tcl flow/place.tcl flow/scan.tcl flow/ties.tcl flow/control_trees.tcl $(if $(filter 1,$(SPARE_CELLS)),flow/spares.tcl),$(call settings_words,$(PLACE_SETTINGS)))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.key
	FLOW_INPUT=$(FLOW_BUILD)/2_pdn.odb $(PNR_CMD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl > /dev/null

place: $(FLOW_BUILD)/3_place.odb

# Clock trees, with setup and hold repair behind them
$(FLOW_BUILD)/4_cts.key: $(FLOW_BUILD)/3_place.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/3_place.key flow/setup.tcl flow/modes.tcl flow/clock.tcl $(if $(CLOCK_BALANCE),flow/balance.tcl) $(SDC_SHIFT),$(CTS_ARGS) $(call settings_words,$(CLOCK_SETTINGS)))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.key
	FLOW_INPUT=$(FLOW_BUILD)/3_place.odb $(PNR_CMD) -log $(FLOW_BUILD)/4_cts.log flow/clock.tcl > /dev/null

clock: $(FLOW_BUILD)/4_cts.odb

# Global routing and antenna diodes
$(FLOW_BUILD)/5_grt.key: $(FLOW_BUILD)/4_cts.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/4_cts.key flow/setup.tcl flow/modes.tcl flow/groute.tcl,$(call settings_words,HOLD_MARGIN))

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/5_grt.key
	FLOW_INPUT=$(FLOW_BUILD)/4_cts.odb $(PNR_CMD) -log $(FLOW_BUILD)/5_grt.log flow/groute.tcl > /dev/null

groute: $(FLOW_BUILD)/5_grt.odb

# Detailed routing
$(FLOW_BUILD)/6_route.key: $(FLOW_BUILD)/5_grt.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/5_grt.key flow/setup.tcl flow/modes.tcl flow/route.tcl,$(call settings_words,$(ROUTE_SETTINGS)))

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/6_route.key
	FLOW_INPUT=$(FLOW_BUILD)/5_grt.odb $(PNR_ROUTE_CMD) -log $(FLOW_BUILD)/6_route.log flow/route.tcl > /dev/null

route: $(FLOW_BUILD)/6_route.odb

# Fillers, the final database and DEF, with timing on extracted wires
$(FLOW_BUILD)/7_final.key: $(FLOW_BUILD)/6_route.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/6_route.key flow/setup.tcl flow/modes.tcl flow/finish.tcl,)

$(FLOW_BUILD)/7_final.odb: $(FLOW_BUILD)/7_final.key
	FLOW_INPUT=$(FLOW_BUILD)/6_route.odb $(PNR_CMD) -log $(FLOW_BUILD)/7_final.log flow/finish.tcl > /dev/null

final: $(FLOW_BUILD)/7_final.odb

$(FLOW_BUILD)/final/$(FLOW_TOP).v: $(FLOW_BUILD)/7_final.odb
	test -f $@

# Layout of the block with the cells' and banks' own layouts
GDS_SCRIPT ?= scripts/merge_gds.py
SC_GDS ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS ?= $(SRAM_DIR)/gds/$(SRAM_CELL).gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(FLOW_BUILD)/final/$(FLOW_TOP).gds: $(FLOW_BUILD)/7_final.odb $(GDS_SCRIPT)
	$(KLAYOUT_PYTHON) $(GDS_SCRIPT) --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) --map $(PLATFORM_DIR)/sg13g2.map \
	  --gds $(SC_GDS) --gds $(SRAM_GDS) --top $(FLOW_TOP) $(FLOW_BUILD)/final/$(FLOW_TOP).def $@

gds: $(FLOW_BUILD)/final/$(FLOW_TOP).gds

# Picture of the routed block, each unit in a colour of its own, with the banks and ports
ROUTED_IMAGE ?= runs/shingle_pg_routed.png

$(ROUTED_IMAGE): $(FLOW_BUILD)/7_final.odb scripts/draw_routed.py scripts/check_floorplan.py
	$(KLAYOUT_PYTHON) scripts/draw_routed.py --width 1600 --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) \
	  $(FLOW_BUILD)/final/$(FLOW_TOP).def $@

routed_image: $(ROUTED_IMAGE)

# Picture of the placed layout, each unit in a colour of its own
$(FLOW_IMAGE): $(FLOW_BUILD)/3_place.odb scripts/draw_placement.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/draw_placement.py --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) $(FLOW_BUILD)/3_place.def $@

image: $(FLOW_IMAGE)

# Floorplan rules on the placed layout
FLOORPLAN_UTILIZATION ?= --util-min 55 --util-max 65
# --spare-reach UM: spare groups must exist, with every row site within UM of a group's centre
FLOORPLAN_SPARES ?=
# FLOORPLAN_KEY=STEP: a rule may miss only where signoff/pending has a row STEP-RULE, such as
# fast-check-floorplan-utilization. Its miss is printed as 'PENDING STEP-RULE: figure', and
# every other rule still fails the check.
FLOORPLAN_KEY ?=
FLOORPLAN_LISTED = $(if $(FLOORPLAN_KEY),--key $(FLOORPLAN_KEY) --pending $(PENDING))
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF)

check_floorplan: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(FLOORPLAN_CHECK) $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_SPARES) $(FLOORPLAN_LISTED) --netlist $(FLOW_BUILD)/synth/$(FLOW_TOP).v \
	  $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/reports/check_floorplan.txt; status=$$?; cat $(FLOW_BUILD)/reports/check_floorplan.txt; exit $$status

# The rules must reject a floorplan that breaks them, each for its own reason: exit 1 (a rule
# failed, where 2 would be a check that could not run) and exactly the expected rules failing
FLOORPLAN_BAD = tests/cases/floorplan_bad

test_check_floorplan:
	mkdir -p $(FLOW_BUILD)
	$(FLOORPLAN_CHECK) --netlist $(FLOORPLAN_BAD)/netlist.v $(FLOORPLAN_BAD)/placed.def > $(FLOW_BUILD)/check_floorplan_bad.txt; \
	  status=$$?; if [ $$status -ne 1 ]; then cat $(FLOW_BUILD)/check_floorplan_bad.txt; echo "expected exit 1 from the check, got $$status"; exit 1; fi
	sed -n 's/^FAIL \([a-z]*\):.*/\1/p' $(FLOW_BUILD)/check_floorplan_bad.txt | sort -u | diff $(FLOORPLAN_BAD)/expected.txt -
	@echo "floorplan check on the bad case: exit 1, $$(grep -c '^FAIL ' $(FLOW_BUILD)/check_floorplan_bad.txt) findings in the expected rules" \
	  "($$(sed -n 's/^FAIL \([a-z]*\):.*/\1/p' $(FLOW_BUILD)/check_floorplan_bad.txt | sort -u | tr '\n' ' ' | sed 's/ $$//'));" \
	  "the list is in $(FLOW_BUILD)/check_floorplan_bad.txt"

# The check on a case's DEF and netlist, FLOORPLAN_CASE=DIR, as a step for the test below
FLOORPLAN_CASE ?= $(FLOORPLAN_BAD)

floorplan_case:
	$(FLOORPLAN_CHECK) $(FLOORPLAN_UTILIZATION) $(FLOORPLAN_LISTED) --netlist $(FLOORPLAN_CASE)/netlist.v $(FLOORPLAN_CASE)/placed.def

# A row of signoff/pending lets the rule that it names miss, and no other. Through run_checks.sh
# with the real list, the bad case must fail as the faster grade's check with only utilization
# listed, the case that misses utilization alone must be open there with its figure, and the
# same case must fail as the base's check, which no row names.
FLOORPLAN_UTILIZATION_ONLY = tests/cases/floorplan_utilization
FLOORPLAN_PENDING_TEST = $(FLOW_BUILD)/floorplan_pending
FLOORPLAN_EXPECT_BAD = FAIL exit 1 failed: halo layers orientation pins rotation scan listed: fast-check-floorplan-utilization 0.7%
FLOORPLAN_EXPECT_OPEN = OPEN exit 0 failed: listed: fast-check-floorplan-utilization 69.9%
FLOORPLAN_EXPECT_BASE = FAIL exit 1 failed: utilization listed:

# Runs the check on case $(1) as step $(2)'s and compares the verdict, the exit code, the failed
# rules and the listed misses with $(3)
define floorplan_pending_case
FLOORPLAN_CASE=$(1) FLOORPLAN_KEY=$(2) scripts/run_checks.sh floorplan_case > $(FLOORPLAN_PENDING_TEST)/$(notdir $(1))-$(2).log 2>&1; \
  code=$$?; log=$(FLOORPLAN_PENDING_TEST)/$(notdir $(1))-$(2).log; \
  found="$$(sed -n 's/^=== floorplan_case \([A-Z]*\) .*/\1/p' $$log) exit $$code failed:$$(sed -n 's/^FAIL \([a-z]*\):.*/ \1/p' $$log | sort -u | tr -d '\n')"; \
  found="$$found listed:$$(sed -n 's/^PENDING \([^ ]*\): \([0-9.]*%\).*/ \1 \2/p' $$log | tr -d '\n')"; \
  echo "$(notdir $(1)) as $(2): $$found"; \
  [ "$$found" = "$(strip $(3))" ] || { echo "expected $(strip $(3)); the run is in $$log"; exit 1; }
endef

.PHONY: floorplan_case test_floorplan_pending
test_floorplan_pending:
	mkdir -p $(FLOORPLAN_PENDING_TEST)
	@$(call floorplan_pending_case,$(FLOORPLAN_BAD),fast-check-floorplan,$(FLOORPLAN_EXPECT_BAD))
	@$(call floorplan_pending_case,$(FLOORPLAN_UTILIZATION_ONLY),fast-check-floorplan,$(FLOORPLAN_EXPECT_OPEN))
	@$(call floorplan_pending_case,$(FLOORPLAN_UTILIZATION_ONLY),check_floorplan,$(FLOORPLAN_EXPECT_BASE))

# Flow of continuous integration
# Synthesis to placement, the floorplan rules and their own test, then the sign-off's early checks
# of constraints and taps on the placed layout. Any failing step fails the target.
SIGNOFF_CONFIG ?= signoff/shingle_pg.toml
SIGNOFF_EARLY ?= build/signoff_early

.PHONY: ci_flow
ci_flow: check_floorplan test_check_floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(SIGNOFF_EARLY) -j $(THREADS)

# Clock checks on the final layout
# Insertion delay of the paint clock at every sink, banks included, against the specification's
# 3.0 ns, and the port registers against the mean arrival of their clock within the ports' 500 ps,
# each at every corner in a session of its own on the final stage's parasitics of that corner.
# Any corner over its limit fails the target.
TYP_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB ?= $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
CHECK_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
LATENCY_LIMIT ?= 3.0
SKEW_LIMIT ?= 0.5
corner_spef = $(FLOW_BUILD)/7_final$(if $(filter typ,$(1)),,_$(1)).spef
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIB) $(SRAM_SLOW_LIB),$(if $(filter fast,$(1)),$(FAST_LIB) $(SRAM_FAST_LIB),$(TYP_LIB) $(SRAM_TYP_LIB)))

# Runs script $(1) at every corner on database $(2), the verdicts into $(3); fails if any corner fails
define clock_check
	status=0; for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(call corner_libs,slow)";; fast) libs="$(call corner_libs,fast)";; *) libs="$(call corner_libs,typ)";; esac; \
	  CHECK_DB=$(2) CHECK_LIBS="$$libs" CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(FLOW_BUILD)/7_final$$(test $$corner = typ || echo _$$corner).spef \
	  CHECK_CLOCK=clk CHECK_CORNER=$$corner \
	  LATENCY_LIMIT=$(LATENCY_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) $(PNR_CMD) $(1) > $(3).$$corner.log 2>&1; \
	  code=$$?; grep -hE '^(PASS|FAIL|over) ' $(3).$$corner.log || echo "FAIL $(1) $$corner: no verdict"; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS ' $(3).$$corner.log; then status=1; fi; \
	done; exit $$status
endef

.PHONY: clock_checks clock_latency port_skew test_clock_checks
clock_latency: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(call clock_check,scripts/clock_latency.tcl,$<,$(FLOW_BUILD)/reports/clock_latency)

port_skew: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(call clock_check,scripts/port_skew.tcl,$<,$(FLOW_BUILD)/reports/port_skew)

# Slew at every pin of both clock trees, each mode at each corner, against the specification's
# 0.5 ns on clock paths
CLOCK_SLEW_LIMIT ?= 0.5
.PHONY: clock_slew
clock_slew: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	status=0; for mode in func shift; do for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(call corner_libs,slow)";; fast) libs="$(call corner_libs,fast)";; *) libs="$(call corner_libs,typ)";; esac; \
	  case $$mode in func) sdc=$(SDC_FUNC);; *) sdc=$(SDC_SHIFT);; esac; \
	  log=$(FLOW_BUILD)/reports/clock_slew.$$mode.$$corner.log; \
	  CHECK_DB=$< CHECK_LIBS="$$libs" CHECK_SDC=$$sdc CHECK_SPEF=$(FLOW_BUILD)/7_final$$(test $$corner = typ || echo _$$corner).spef \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(PNR_CMD) scripts/clock_slew.tcl > $$log 2>&1; \
	  code=$$?; grep -hE '^(PASS|FAIL|over) ' $$log || echo "FAIL clock_slew $$mode $$corner: no verdict"; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS ' $$log; then status=1; fi; \
	done; done; exit $$status

clock_checks: clock_latency port_skew clock_slew

# Each check must fail on a layout that breaks its limit. A limit below what the layout gives
# stands in for such a layout, and the check must answer with exit 1 (a miss, where 2 is a check
# that could not run).
test_clock_checks: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	for script in clock_latency port_skew; do \
	  CHECK_DB=$< CHECK_LIBS="$(call corner_libs,slow)" CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(call corner_spef,slow) CHECK_CLOCK=clk CHECK_CORNER=slow \
	  LATENCY_LIMIT=0.5 SKEW_LIMIT=0.05 $(PNR_CMD) scripts/$$script.tcl > $(FLOW_BUILD)/reports/$${script}_bad.log 2>&1; \
	  code=$$?; grep -hE '^(PASS|FAIL) ' $(FLOW_BUILD)/reports/$${script}_bad.log; \
	  if [ $$code -ne 1 ]; then echo "expected exit 1 from $$script, got $$code"; exit 1; fi; \
	  grep -qE '^FAIL .* [1-9][0-9]* over$$' $(FLOW_BUILD)/reports/$${script}_bad.log || { echo "no miss reported by $$script"; exit 1; }; \
	done
	CHECK_DB=$< CHECK_LIBS="$(call corner_libs,slow)" CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(call corner_spef,slow) CHECK_CORNER=slow \
	  CHECK_MODE=func SLEW_LIMIT=0.1 $(PNR_CMD) scripts/clock_slew.tcl > $(FLOW_BUILD)/reports/clock_slew_bad.log 2>&1; \
	  code=$$?; grep -hE '^(PASS|FAIL) ' $(FLOW_BUILD)/reports/clock_slew_bad.log; \
	  if [ $$code -ne 1 ]; then echo "expected exit 1 from clock_slew, got $$code"; exit 1; fi; \
	  grep -qE '^FAIL .* [1-9][0-9]* over$$' $(FLOW_BUILD)/reports/clock_slew_bad.log || { echo "no miss reported by clock_slew"; exit 1; }

# Flow of continuous integration through detailed routing
# The routed layout is checked for unconstrained endpoints, constraints that name nothing, illegal
# macros, open supplies, unrouted nets, the router's rule violations and negative slack. A failing
# key that signoff/pending lists is reported and does not fail the target.
PENDING ?= signoff/pending
CHECK_ROUTE_LOG = $(FLOW_BUILD)/reports/check_route.log

.PHONY: ci_route check_route
check_route: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	FLOW_INPUT=$< $(PNR_CMD) scripts/check_route.tcl > $(CHECK_ROUTE_LOG) 2>&1; \
	  code=$$?; \
	  unmatched=$$(grep -cE 'STA-(036[0-9])\].* not found|STA-0471\]' $(CHECK_ROUTE_LOG)); \
	  { grep -E '^(PASS|FAIL) ' $(CHECK_ROUTE_LOG); \
	    if [ "$$unmatched" -gt 0 ]; then echo "FAIL route_unmatched: $$unmatched constraints name objects that don't exist"; \
	    else echo "PASS route_unmatched: every constraint names existing objects"; fi; \
	  } > $(FLOW_BUILD)/reports/check_route.txt; \
	  status=0; \
	  while read -r verdict key rest; do \
	    key=$${key%:}; \
	    if [ "$$verdict" = FAIL ]; then \
	      if [ -f $(PENDING) ] && grep -qE "^$$key([[:space:]]|$$)" $(PENDING); then echo "PENDING $$key: $$rest"; \
	      else echo "FAIL $$key: $$rest"; status=1; fi; \
	    else echo "PASS $$key: $$rest"; fi; \
	  done < $(FLOW_BUILD)/reports/check_route.txt; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS route_hold\|^FAIL route_hold' $(FLOW_BUILD)/reports/check_route.txt; then \
	    echo "FAIL check_route: the check did not run to its end (exit $$code)"; status=1; fi; \
	  exit $$status

# ci_route goes on where ci_flow ends, and the top Makefile's check runs it after that.
ci_route: check_route clock_checks test_clock_checks

# Feed points of the supplies for the sign-off's drop analysis, where the chip's TopMetal2 straps
# cross the block's TopMetal1 stripes, as the integration notes assume
FEED_PITCH ?= 100
FEED_FIRST ?= 50
FEED_GAP ?= 20

.PHONY: feed_points
feed_points: $(FLOW_BUILD)/7_final.odb
	mkdir -p $(FLOW_BUILD)/reports
	FEED_DB=$< FEED_OUT=$(FLOW_BUILD)/reports/feed_points.toml FEED_PITCH=$(FEED_PITCH) FEED_FIRST=$(FEED_FIRST) FEED_GAP=$(FEED_GAP) \
	  $(PNR_CMD) scripts/feed_points.tcl
	@echo "feed points in $(FLOW_BUILD)/reports/feed_points.toml"

# Worst setup endpoint of each path class on a stage's database at the slow corner
PATHS_STAGE ?= 3_place
PATHS_COUNT ?= 20000

.PHONY: path_classes
path_classes: $(FLOW_BUILD)/$(PATHS_STAGE).odb
	mkdir -p $(FLOW_BUILD)/reports
	FLOW_INPUT=$< PATHS_OUT=$(FLOW_BUILD)/reports/$(PATHS_STAGE)_paths.tsv PATHS_COUNT=$(PATHS_COUNT) PYTHON=$(PYTHON) \
	  $(PNR_CMD) -log $(FLOW_BUILD)/reports/$(PATHS_STAGE)_paths.log scripts/path_classes.tcl > /dev/null
	$(PYTHON) scripts/path_classes.py $(FLOW_BUILD)/reports/$(PATHS_STAGE)_paths.tsv | tee $(FLOW_BUILD)/reports/$(PATHS_STAGE)_classes.rst
