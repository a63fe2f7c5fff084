# Placed cells, area and workload power of each revision by class and unit, included by the top Makefile
# The targets read a finished layout and its sign-off and build neither, so they fail where one
# is missing.

.PHONY: breakdown modulate-breakdown

# Breakdowns of flow folder $(1), with top $(2), and sign-off folder $(3), into $(1)/reports
define breakdown_reports
	@for input in $(1)/7_final.odb $(1)/synth/$(2).v $(1)/final/$(2).v $(3)/report.json $(3)/power/power.tcl \
	  $(3)/power/instances.tsv $(3)/activity/activity.tcl; do \
	  test -f $$input || { echo "breakdown: no $$input, so the layout or its sign-off has not run"; exit 1; }; \
	done
	mkdir -p $(1)/reports
	BREAKDOWN_DB=$(1)/7_final.odb BREAKDOWN_SYNTH=$(1)/synth/$(2).v BREAKDOWN_OUT=$(1)/reports/cell_breakdown.txt \
	  $(PNR_CMD) -log $(1)/reports/cell_breakdown.log scripts/cell_breakdown.tcl > /dev/null
	$(PYTHON) scripts/power_breakdown.py $(3) $(1)/final/$(2).v --out $(1)/reports/power_breakdown.txt
	cat $(1)/reports/cell_breakdown.txt $(1)/reports/power_breakdown.txt
endef

breakdown:
	$(call breakdown_reports,$(FLOW_BUILD),$(FLOW_TOP),$(BUILD)/signoff/shingle_pg)

modulate-breakdown:
	$(call breakdown_reports,$(MOD_FLOW),$(MOD_TOP),$(BUILD)/signoff/shingle_pg_modulate)

# Endpoints behind the hold repair's cells, by the clock branches of their launch and capture
.PHONY: hold-breakdown modulate-hold-breakdown
define hold_reports
	@for input in $(1)/7_final.odb $(1)/7_final_fast.spef; do \
	  test -f $$input || { echo "hold breakdown: no $$input, so the layout has not run"; exit 1; }; \
	done
	mkdir -p $(1)/reports
	FLOW_INPUT=$(1)/7_final.odb FLOW_BUILD=$(1) HOLD_SPEF=$(1)/7_final_fast.spef HOLD_REPORT=$(1)/reports/hold_endpoints.tsv \
	  $(PNR_CMD) -log $(1)/reports/hold_breakdown.log scripts/hold_breakdown.tcl > /dev/null
	grep '^hold_breakdown' $(1)/reports/hold_breakdown.log
endef

hold-breakdown:
	$(call hold_reports,$(FLOW_BUILD))

modulate-hold-breakdown:
	$(call hold_reports,$(MOD_FLOW))

.PHONY: fast-breakdown fast-hold-breakdown
fast-breakdown:
	$(call breakdown_reports,$(FAST_FLOW),$(FLOW_TOP),$(FAST_SIGNOFF_OUT))

fast-hold-breakdown:
	$(FAST_MAKE) --no-print-directory -o $(FAST_FLOW)/7_final.odb hold-breakdown
