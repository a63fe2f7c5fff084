# Scan shift through every chain of the routed netlist

SCAN_BUILD ?= $(BUILD)/scan
SCAN_DEF ?= $(FLOW_BUILD)/final/$(FLOW_TOP).def
SCAN_NETLIST = $(SCAN_BUILD)/$(FLOW_TOP).v
SCAN_CLOCKS ?= --clock clk=15 --clock ring_clk=1
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/$(SRAM_CELL).v

include tools/scan.mk

.PHONY: scan_check test_scan_check

$(SCAN_NETLIST): $(SCAN_DEF) tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_BUILD)
	SCAN_DEF=$< SCAN_NETLIST=$@ $(PNR_CMD) -log $(SCAN_BUILD)/netlist.log tests/scan/write_netlist.tcl > /dev/null

# Chains traced from scan_in[k] to scan_out[k]
$(SCAN_BUILD)/chains.hex: $(SCAN_NETLIST) tests/scan/scan_chains.py
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_CLOCKS) --hex $@ $< > $(SCAN_BUILD)/trace.txt; \
	  status=$$?; cat $(SCAN_BUILD)/trace.txt; exit $$status

# Shifts netlist $(1) with the chains of $(2), the log into $(3)
scan_shift = printf '%s\n' $(SCAN_MODELS) $(1) tests/scan/scan_tb.sv > $(3).f; \
  $(SCAN_SIM_CMD) -f $(3).f --top scan_tb +chains=$(2) > $(3) 2>&1

scan_check: $(SCAN_BUILD)/chains.hex tests/scan/scan_tb.sv
	@start=$$(date +%s); $(call scan_shift,$(SCAN_NETLIST),$<,$(SCAN_BUILD)/shift.log); status=$$?; \
	  grep -E '^chain|^SCAN|ERROR' $(SCAN_BUILD)/shift.log; echo "shift simulation $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_BUILD)/shift.log)" != "SCAN SHIFT PASS" ]; then \
	    echo "FAIL scan_check: see $(SCAN_BUILD)/shift.log"; exit 1; fi

# The check must fail on a broken chain. Exchanging the scan inputs of a flop on chain 3 and one
# on chain 7 must fail the trace, and shifting that netlist with the true chains must fail exactly
# those two. A flop of chain 5 with its scan enable tied low keeps the structure, so the trace
# passes and the shift must fail chain 5 alone.
test_scan_check: $(SCAN_BUILD)/chains.hex
	@cd tests/scan && $(PYTHON) break_chain.py $(abspath $(SCAN_NETLIST)) $(abspath $(SCAN_BUILD))/swap.v --swap 3:100 7:200
	@cd tests/scan && $(PYTHON) break_chain.py $(abspath $(SCAN_NETLIST)) $(abspath $(SCAN_BUILD))/enable.v --no-enable 5:300
	@$(PYTHON) tests/scan/scan_chains.py $(SCAN_CLOCKS) $(SCAN_BUILD)/swap.v > $(SCAN_BUILD)/swap_trace.txt; \
	  status=$$?; grep '^FAIL' $(SCAN_BUILD)/swap_trace.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL chain 3: ends on scan_out\[7\]' $(SCAN_BUILD)/swap_trace.txt; then \
	    echo "expected the trace to fail chain 3, got exit $$status"; exit 1; fi
	@$(PYTHON) tests/scan/scan_chains.py $(SCAN_CLOCKS) $(SCAN_BUILD)/enable.v > $(SCAN_BUILD)/enable_trace.txt || \
	  { echo "expected the trace to pass with a scan enable tied low"; exit 1; }
	@for fault in swap:3,7 enable:5; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  $(call scan_shift,$(SCAN_BUILD)/$$name.v,$<,$(SCAN_BUILD)/$${name}_shift.log); status=$$?; \
	  failed=$$(sed -n 's/.*chain \([0-9]*\): .* bits wrong.*/\1/p' $(SCAN_BUILD)/$${name}_shift.log | paste -sd, -); \
	  echo "$$name: shift exit $$status, failing chains $$failed"; \
	  if [ $$status -eq 0 ] || [ "$$failed" != "$$expected" ] || ! grep -q '^SCAN SHIFT FAIL' $(SCAN_BUILD)/$${name}_shift.log; then \
	    echo "expected chains $$expected to fail"; exit 1; fi; \
	done
