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

export FLOW_TOP FLOW_BUILD PLACE_DENSITY SDC_FUNC SDC_SHIFT PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF SLOW_LIB FAST_LIB
export SRAM_CELL SRAM_SLOW_LIB SRAM_FAST_LIB SIGNOFF_SDC_DIR DONT_USE_CELLS CLOCK_GATE_CELL RESET_PORTS

# Writes the key $@ from the checksums of files $(1) and the words $(2), touching it only on change
flow_key = { echo '$(2)'; sha256sum $(1); } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: synth floorplan pdn place clock groute image check_floorplan test_check_floorplan flow_keys
flow_keys:

$(FLOW_BUILD)/synth:
	mkdir -p $@

# Synthesis
$(FLOW_BUILD)/synth.key: flow_keys | $(FLOW_BUILD)/synth
	@$(call flow_key,$(FLOW_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT),$(FLOW_TOP) $(DONT_USE_CELLS))

$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth.key
	RTL_FILES="$(FLOW_RTL)" TOP=$(FLOW_TOP) SYNTH_REPORTS=$(FLOW_BUILD)/synth \
	  SYNTH_NETLIST=$@ $(SYNTH_CMD) > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(FLOW_BUILD)/synth/synth.log

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v

# Floorplan, with the scan flops
$(FLOW_BUILD)/1_floorplan.key: $(FLOW_BUILD)/synth/$(FLOW_TOP).v flow_keys
	@$(call flow_key,$< flow/setup.tcl flow/floorplan.tcl flow/scan.tcl $(SDC_FUNC),)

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
	@$(call flow_key,$(FLOW_BUILD)/2_pdn.key flow/setup.tcl flow/place.tcl flow/scan.tcl,)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.key
	FLOW_INPUT=$(FLOW_BUILD)/2_pdn.odb $(PNR_CMD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl > /dev/null

place: $(FLOW_BUILD)/3_place.odb

# Clock trees, with setup and hold repair behind them
$(FLOW_BUILD)/4_cts.key: $(FLOW_BUILD)/3_place.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/3_place.key flow/setup.tcl flow/clock.tcl,$(CTS_ARGS))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.key
	FLOW_INPUT=$(FLOW_BUILD)/3_place.odb $(PNR_CMD) -log $(FLOW_BUILD)/4_cts.log flow/clock.tcl > /dev/null

clock: $(FLOW_BUILD)/4_cts.odb

# Global routing, to judge congestion; no detailed routing yet
$(FLOW_BUILD)/5_grt.key: $(FLOW_BUILD)/4_cts.odb flow_keys
	@$(call flow_key,$(FLOW_BUILD)/4_cts.key flow/setup.tcl flow/groute.tcl,)

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/5_grt.key
	FLOW_INPUT=$(FLOW_BUILD)/4_cts.odb $(PNR_CMD) -log $(FLOW_BUILD)/5_grt.log flow/groute.tcl > /dev/null

groute: $(FLOW_BUILD)/5_grt.odb

# Picture of the placed layout, each unit in a colour of its own
$(FLOW_IMAGE): $(FLOW_BUILD)/3_place.odb scripts/draw_placement.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/draw_placement.py --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) $(FLOW_BUILD)/3_place.def $@

image: $(FLOW_IMAGE)

# Floorplan rules on the placed layout
FLOORPLAN_UTILIZATION ?= --util-min 55 --util-max 65
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF)

check_floorplan: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(FLOORPLAN_CHECK) $(FLOORPLAN_UTILIZATION) --netlist $(FLOW_BUILD)/synth/$(FLOW_TOP).v $(FLOW_BUILD)/3_place.def \
	  > $(FLOW_BUILD)/reports/check_floorplan.txt; status=$$?; cat $(FLOW_BUILD)/reports/check_floorplan.txt; exit $$status

# The rules must reject a floorplan that breaks them, each for its own reason: exit 1 (a rule
# failed, where 2 would be a check that could not run) and exactly the expected rules failing
FLOORPLAN_BAD = tests/cases/floorplan_bad

test_check_floorplan:
	mkdir -p $(FLOW_BUILD)
	$(FLOORPLAN_CHECK) --netlist $(FLOORPLAN_BAD)/netlist.v $(FLOORPLAN_BAD)/placed.def > $(FLOW_BUILD)/check_floorplan_bad.txt; \
	  status=$$?; cat $(FLOW_BUILD)/check_floorplan_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "expected exit 1 from the check, got $$status"; exit 1; fi
	sed -n 's/^FAIL \([a-z]*\):.*/\1/p' $(FLOW_BUILD)/check_floorplan_bad.txt | sort -u | diff $(FLOORPLAN_BAD)/expected.txt -

# Flow of continuous integration
# Synthesis to placement, the floorplan rules and their own test, then the sign-off's early checks
# of constraints and taps on the placed layout. Any failing step fails the target.
SIGNOFF_CONFIG ?= signoff/shingle_pg.toml
SIGNOFF_EARLY ?= build/signoff_early

.PHONY: ci_flow
ci_flow: check_floorplan test_check_floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(SIGNOFF_EARLY) -j $(THREADS)
