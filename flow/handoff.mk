# Hand-off views
# GDS, LEF abstract, netlist and constraints of the routed block, and a Liberty model with its
# parasitics for each corner, each corner in a session of its own. The Liberty models are written
# from a copy of the functional constraints without the ports' driving cells.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff
handoff: $(FLOW_BUILD)/final/$(FLOW_TOP).gds $(FLOW_BUILD)/final/$(FLOW_TOP).v $(FLOW_BUILD)/7_final.odb
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/final/$(FLOW_TOP).gds $(FLOW_BUILD)/final/$(FLOW_TOP).v $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_DIR)/
	sed '/^set_driving_cell /d' $(SDC_FUNC) > $(HANDOFF_DIR)/model.sdc
	HANDOFF_VIEW=lef HANDOFF_DB=$(FLOW_BUILD)/7_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_CMD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow*) libs="$(call corner_libs,slow)";; fast*) libs="$(call corner_libs,fast)";; *) libs="$(call corner_libs,typ)";; esac; \
	  HANDOFF_VIEW=corner HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DB=$(FLOW_BUILD)/7_final.odb \
	    HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc HANDOFF_RULES=$(CHECK_RULES) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(PNR_CMD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.lib && test -s $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.spef || exit 1; \
	done
	test -s $(HANDOFF_DIR)/$(FLOW_TOP).lef
	rm $(HANDOFF_DIR)/model.sdc
	ls -l $(HANDOFF_DIR)
