# Equivalence of the routed netlist with the RTL, included by the top Makefile after the flow

EQCHECK_EXE ?= eqcheck
REFERENCE_CMD ?= gatesyn ref
EQCHECK_DIR ?= $(FLOW_BUILD)/eqcheck
EQCHECK_NETLIST ?= $(FLOW_BUILD)/final/$(FLOW_TOP).v
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_BUDGET ?= 3600
EQCHECK_REMOVED_PORTS ?= scan_out

# The reference has no x of its own, so an x may not stand for any value
EQCHECK_GOLDEN_X ?= free

.PHONY: equivalence

# Reference without the scan outputs, which the RTL ties low and the layout stitches
$(EQCHECK_DIR)/in/reference.v: $(FLOW_RTL) tools/equivalence.mk
	mkdir -p $(@D)
	$(REFERENCE_CMD) --top $(FLOW_TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) $(addprefix -D ,$(SYNTH_DEFINES)) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --findings $(@D)/findings.txt -o $@ $(FLOW_RTL) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# Job of the checker from template $(1) in folder $(2)
eqcheck_job = sed -e 's|@TOP@|$(FLOW_TOP)|g' -e 's|@CELL_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
  -e 's|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' \
  $(1) > $(2)/job.yaml

# The checker in the real folder $(1), with its last lines and its exit
eqcheck_run = cd "$$(cd $(1) && pwd -P)" && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
  code=$$?; tail -n 8 run.log; echo "equivalence check$(2): exit $$code"; exit $$code

# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/. Only exit 0 is a pass.
# EQUIVALENCE_VIA_SYNTH 1 proves the routed netlist in two steps, the RTL against the synthesized
# netlist with synthesis's stages as hints, then that netlist against the routed one. The final
# revisions' routed netlists left thousands of points open against the RTL in one step, while
# each step passes in about a minute, and both steps make the same claim, so the chain makes it
# for the routed netlist.
EQUIVALENCE_VIA_SYNTH ?= 0
# EQUIVALENCE_SPARE_PREFIX names the spare cells of a metal change whose flops hold registers: in the
# routed step each such flop takes the name of the synthesized register that its output net names
# (tools/pair_registers.py), since the checker pairs registers by instance name.
EQUIVALENCE_SPARE_PREFIX ?=
EQCHECK_FIRST = $(if $(filter 1,$(EQUIVALENCE_VIA_SYNTH)),$(FLOW_BUILD)/synth/$(FLOW_TOP).v,$(EQCHECK_NETLIST))

equivalence: $(EQCHECK_DIR)/in/reference.v $(EQCHECK_NETLIST) $(FLOW_BUILD)/synth/$(FLOW_TOP).v
	rm -rf $(EQCHECK_DIR)/in/stages $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/routed
	cp -r $(FLOW_BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	$(PYTHON) tools/remove_ports.py $(EQCHECK_REMOVED_PORTS) < $(EQCHECK_FIRST) > $(EQCHECK_DIR)/in/netlist.v
	$(call eqcheck_job,tools/eqcheck.yaml.in,$(EQCHECK_DIR))
	@($(call eqcheck_run,$(EQCHECK_DIR),$(if $(filter 1,$(EQUIVALENCE_VIA_SYNTH)), of the synthesized netlist)))
ifeq ($(EQUIVALENCE_VIA_SYNTH),1)
	mkdir -p $(EQCHECK_DIR)/routed/in
	cp $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_DIR)/routed/in/golden.v
	cp $(EQCHECK_DIR)/in/reference.v.boxes $(EQCHECK_DIR)/routed/in/
	$(PYTHON) tools/remove_ports.py $(EQCHECK_REMOVED_PORTS) < $(EQCHECK_NETLIST) \
	  $(if $(EQUIVALENCE_SPARE_PREFIX),| $(PYTHON) tools/pair_registers.py $(EQCHECK_DIR)/in/netlist.v '$(EQUIVALENCE_SPARE_PREFIX)') \
	  > $(EQCHECK_DIR)/routed/in/netlist.v
	$(call eqcheck_job,tools/eqcheck_netlists.yaml.in,$(EQCHECK_DIR)/routed)
	@($(call eqcheck_run,$(EQCHECK_DIR)/routed, of the routed netlist against the synthesized one))
endif

# Final revision with and without its clock gates
# Each unit that eco/power.patch gates is synthesized from the final revision's copy and proved
# equal to the same unit in a copy that takes every patch of that revision except
# eco/power.patch. The checker takes each of the kit's clock gates as the enable of the registers
# behind it, so the registers that the patch gates must load exactly when the unpatched RTL
# loads them. The unit's inputs are free after its reset. The whole design in one run gave no
# answer, so the units are proved one by one. The patch's changes to shingle_pg and paint_lane
# only carry scan_en to the units and are not proved here.
POWER_EQ_DIR ?= $(BUILD)/power_equivalence
POWER_EQ_BUDGET ?= 600
POWER_EQ_GATES_PATCH ?= eco/power.patch
POWER_EQ_UNITS ?= config_divider fill_convert miss_queue read_tracker ring_node span_walker tag_lookup tag_store

# Each unit's files beside its own, clock and resets (both domains' resets held together)
POWER_EQ_FILES_ring_node := revision_tie.sv
POWER_EQ_FILES_span_walker := walker_start.sv walker_reduce.sv walker_step.sv
POWER_EQ_CLOCK_ring_node := ring_clk
POWER_EQ_RESET_config_divider := rst_n: 0, rst_both: 1
POWER_EQ_RESET_fill_convert := rst_timed_n: 0
POWER_EQ_RESET_miss_queue := rst_timed_n: 0, rst_both: 1
POWER_EQ_RESET_read_tracker := rst_timed_n: 0, rst_both: 1
POWER_EQ_RESET_ring_node := rst_ring_n: 0, rst_ring_sync_n: 0
POWER_EQ_RESET_span_walker := rst_n: 0
POWER_EQ_RESET_tag_lookup := rst_n: 0
POWER_EQ_RESET_tag_store := rst_timed_n: 0

# The planted fault: the ring node's output register clocked whenever a message is offered,
# where it must load only when one is accepted. The difference must show on its port.
POWER_EQ_PLANTED_UNIT ?= ring_node
POWER_EQ_PLANTED_EDIT ?= s/^    \.enable(accept),$$/    .enable(ring_in_valid),/
POWER_EQ_PLANTED_PORT ?= ring_out_data

.PHONY: power-equivalence test_power_equivalence power-equivalence-top

power_eq_comma := ,

# Sources of unit $(2) in the folder $(1)
power_eq_files = $(addprefix $(1)/,shingle_pg_pkg.sv $(POWER_EQ_FILES_$(2)) $(2).sv)

# Job of the checker in folder $(1): top $(2), clocks $(3), constants $(4), resets $(5) held $(6) cycles
power_eq_job = sed -e 's|@TOP@|$(2)|g' -e 's|@CELL_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
    -e "s|@CLOCKS@|$(3)|" -e 's|@CONSTANTS@|$(4)|' -e 's|@RESET@|$(5)|' -e 's|@RESET_CYCLES@|$(6)|' \
    -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(POWER_EQ_BUDGET)|' tools/power_eqcheck.yaml.in > $(1)/job.yaml

# The checker in the real folder $(1), leaving its exit in the shell variable code
power_eq_run = folder=$$(cd $(1) && pwd -P) || exit 5; \
  start=$$(date +%s); (cd $$folder && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1); code=$$?; \
  echo "$(2): exit $$code after $$(( $$(date +%s) - start )) s, $$(grep -o 'Verdict: [A-Z-]*' $$folder/run.log)"

# Unit $(3) of the sources in $(1) against the unpatched copy, in folder $(2). The unpatched unit
# gets the scan_en input that the patch adds, unread, so that the ports match.
power_eq_unit = rm -rf $(2) && mkdir -p $(2)/golden $(2)/check/in && \
  cp $(call power_eq_files,$(POWER_EQ_DIR)/without/rtl,$(3)) $(2)/golden/ && \
  sed -i '0,/^\( *input  *logic  *\)\(ring_\)\{0,1\}clk,$$/s//&\n\1scan_en,/' $(2)/golden/$(3).sv && \
  grep -c 'input  *logic  *scan_en,' $(2)/golden/$(3).sv | grep -qx 1 && \
  $(REFERENCE_CMD) --top $(3) --lib $(SLOW_LIB) -o $(2)/check/in/reference.v \
    $(call power_eq_files,$(2)/golden,$(3)) > $(2)/reference.log 2>&1 && \
  $(SYNTH_EXE) --top $(3) --lib $(SLOW_LIB) --threads $(SYNTH_THREADS) --same-polarity --stages $(2)/check/in/stages \
    -o $(2)/check/in/netlist.v $(call power_eq_files,$(1),$(3)) $(1)/clock_gate.sv > $(2)/synth.log 2>&1 && \
  $(call power_eq_job,$(2)/check,$(3),'$(or $(POWER_EQ_CLOCK_$(3)),clk)',scan_en: 0,$(POWER_EQ_RESET_$(3)),4) \
  || { echo "$(3): the inputs of the check could not be made, see $(2)"; exit 1; }; \
  $(call power_eq_run,$(2)/check,$(3))

# Copy of the final revision without the clock gates
$(POWER_EQ_DIR)/without.key: flow_keys
	mkdir -p $(@D)
	@$(call flow_key,$(filter-out $(POWER_EQ_GATES_PATCH),$(MOD_PATCHES)) $$(find $(MOD_COPY) -type f | sort),$(filter-out $(POWER_EQ_GATES_PATCH),$(MOD_PATCHES)))

$(POWER_EQ_DIR)/without/.patched: $(POWER_EQ_DIR)/without.key
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(MOD_COPY) $(@D)/
	for file in $(filter-out $(POWER_EQ_GATES_PATCH),$(MOD_PATCHES)); do patch -s -p1 -d $(@D) < $$file || exit 1; done
	touch $@

# Only exit 0 passes, for every unit
power-equivalence: $(POWER_EQ_DIR)/without/.patched modulate-src
	@failed=0; \
	$(foreach unit,$(POWER_EQ_UNITS),( $(call power_eq_unit,$(MOD_SRC)/rtl,$(POWER_EQ_DIR)/units/$(unit),$(unit)); exit $$code ) || failed=1; ) \
	echo "power equivalence: $$([ $$failed = 0 ] && echo PASS || echo FAIL)"; exit $$failed

# The unit with one wrong enable must be found different (exit 1) on the planted port. Any
# other exit, a crash or no answer included, fails the test.
test_power_equivalence: $(POWER_EQ_DIR)/without/.patched modulate-src
	rm -rf $(POWER_EQ_DIR)/planted
	mkdir -p $(POWER_EQ_DIR)/planted
	cp -r $(MOD_SRC)/rtl $(POWER_EQ_DIR)/planted/rtl
	sed -i -e '$(POWER_EQ_PLANTED_EDIT)' $(POWER_EQ_DIR)/planted/rtl/$(POWER_EQ_PLANTED_UNIT).sv
	diff $(MOD_SRC)/rtl/$(POWER_EQ_PLANTED_UNIT).sv $(POWER_EQ_DIR)/planted/rtl/$(POWER_EQ_PLANTED_UNIT).sv \
	  | grep -c '^>' | grep -qx 1 || { echo "the planted edit must change exactly one line"; exit 1; }
	@$(call power_eq_unit,$(POWER_EQ_DIR)/planted/rtl,$(POWER_EQ_DIR)/planted/unit,$(POWER_EQ_PLANTED_UNIT)); \
	  if [ $$code -ne 1 ]; then echo "expected exit 1, a difference"; exit 1; fi; \
	  grep -q "Found difference for PO: $(POWER_EQ_PLANTED_PORT)\[" $(POWER_EQ_DIR)/planted/unit/check/run.log \
	    || { echo "expected the difference on $(POWER_EQ_PLANTED_PORT)"; exit 1; }; \
	  echo "power equivalence with a wrong enable: found different, as it must be"

# The whole final revision in one run: the synthesized netlist against the unpatched RTL.
# It gave no answer at release 1.2 (Shingle-PG verification, clock gates against enables), so it
# is kept for trials and is not part of the checks.
$(POWER_EQ_DIR)/top/check/in/reference.v: $(POWER_EQ_DIR)/without/.patched
	mkdir -p $(@D)
	$(REFERENCE_CMD) --top $(MOD_TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --findings $(@D)/../../findings.txt -o $@ \
	  $(POWER_EQ_DIR)/without/rtl/shingle_pg_pkg.sv $$(ls $(POWER_EQ_DIR)/without/rtl/*.sv | grep -v /shingle_pg_pkg.sv) \
	  > $(@D)/../../reference.log 2>&1 || { tail -20 $(@D)/../../reference.log; exit 1; }

power-equivalence-top: $(POWER_EQ_DIR)/top/check/in/reference.v modulate-synth
	rm -rf $(POWER_EQ_DIR)/top/check/in/stages $(POWER_EQ_DIR)/top/check/in/netlist.v $(POWER_EQ_DIR)/top/check/report.json
	cp $(MOD_FLOW)/synth/$(MOD_TOP).v $(POWER_EQ_DIR)/top/check/in/netlist.v
	cp -r $(MOD_FLOW)/synth/stages $(POWER_EQ_DIR)/top/check/in/stages
	@$(call power_eq_job,$(POWER_EQ_DIR)/top/check,$(MOD_TOP),'clk'$(power_eq_comma) 'ring_clk',scan_en: 0$(power_eq_comma) test_mode: 0,rst_n: 0$(power_eq_comma) ring_rst_n: 0,16)
	@$(call power_eq_run,$(POWER_EQ_DIR)/top/check,$(MOD_TOP)); exit $$code
