# Synthesis of a metal change's new logic onto the spare cells' types, included by eco/metal.mk
# $(call spare_synth,DIR,TOP,RTL,TYPES,PERIOD) gives the rules of DIR/TOP.v, the gate netlist that
# the ECO stage reads: RTL holds the module TOP, TYPES lists the masters that synthesis may use,
# and PERIOD, if given, times the logic from its inputs to its output (tools/spare_synth.tcl).

SPARE_SYNTH_SCRIPT ?= tools/spare_synth.tcl

define spare_synth
$(1)/spare.key: flow_keys
	mkdir -p $(1)
	@$$(call flow_key,$(3) $$(SPARE_SYNTH_SCRIPT) $$(SLOW_LIB),$(2) $(4) $(5))

$(1)/$(2).v: $(1)/spare.key
	SPARE_TYPES="$(4)" SPARE_TOP=$(2) SPARE_RTL="$(3)" SPARE_PERIOD=$(5) \
	  SPARE_REPORTS=$(1) SPARE_NETLIST=$$@ SLOW_LIB=$$(SLOW_LIB) \
	  $$(SYNTH_EXE) $$(SPARE_SYNTH_SCRIPT) > $(1)/spare_synth.log 2>&1 || { tail -20 $(1)/spare_synth.log; exit 1; }
	$$(SYNTH_SUMMARY) $(1)/spare_synth.log
	grep -E '^ +[0-9]+ +[0-9.]+ +sg13g2_' $(1)/cells.rpt
endef
