# Synthesis of a metal change's new logic onto the spare cells' types, included by eco/metal.mk
# SPARE_RTL holds the module SPARE_TOP, SPARE_TYPES lists the masters that synthesis may use, and
# SPARE_NETLIST in SPARE_DIR is the gate netlist that the ECO stage reads. SPARE_PERIOD, if given,
# times the logic from its inputs to its output (tools/spare_synth.tcl).

SPARE_SYNTH_SCRIPT ?= tools/spare_synth.tcl

$(SPARE_DIR)/spare.key: flow_keys
	mkdir -p $(SPARE_DIR)
	@$(call flow_key,$(SPARE_RTL) $(SPARE_SYNTH_SCRIPT) $(SLOW_LIB),$(SPARE_TOP) $(SPARE_TYPES) $(SPARE_PERIOD))

$(SPARE_NETLIST): $(SPARE_DIR)/spare.key
	SPARE_TYPES="$(SPARE_TYPES)" SPARE_TOP=$(SPARE_TOP) SPARE_RTL="$(SPARE_RTL)" SPARE_PERIOD=$(SPARE_PERIOD) \
	  SPARE_REPORTS=$(SPARE_DIR) SPARE_NETLIST=$@ SLOW_LIB=$(SLOW_LIB) \
	  $(SYNTH_EXE) $(SPARE_SYNTH_SCRIPT) > $(SPARE_DIR)/spare_synth.log 2>&1 || { tail -20 $(SPARE_DIR)/spare_synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SPARE_DIR)/spare_synth.log
	grep -E '^ +[0-9]+ +[0-9.]+ +sg13g2_' $(SPARE_DIR)/cells.rpt
