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
	$(REFERENCE_CMD) --top $(FLOW_TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --findings $(@D)/findings.txt -o $@ $(FLOW_RTL) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# The checker refuses inputs in its working folder and paths through a link, so it runs in the
# real folder with its inputs in in/. Only exit 0 is a pass.
equivalence: $(EQCHECK_DIR)/in/reference.v $(EQCHECK_NETLIST) $(FLOW_BUILD)/synth/$(FLOW_TOP).v
	rm -rf $(EQCHECK_DIR)/in/stages $(EQCHECK_DIR)/in/netlist.v $(EQCHECK_DIR)/report.json
	cp -r $(FLOW_BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	$(PYTHON) tools/remove_ports.py $(EQCHECK_REMOVED_PORTS) < $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/netlist.v
	sed -e 's|@TOP@|$(FLOW_TOP)|g' -e 's|@CELL_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' \
	  -e 's|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' \
	  tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd "$$(cd $(EQCHECK_DIR) && pwd -P)" && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; \
	  code=$$?; tail -n 8 run.log; echo "equivalence check: exit $$code"; exit $$code
