# Four-state simulation of the RTL: no control output unknown after reset

XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) tests/xcheck/xcheck_tb.sv

include tools/xcheck.mk

.PHONY: xcheck test_xcheck

# Runs the bench with plusargs $(1), the log into $(2)
xcheck_run = mkdir -p $(XCHECK_BUILD); printf '%s\n' $(BENCH_DEFINES) $(XCHECK_SOURCES) > $(2).f; \
  $(XCHECK_SIM_CMD) -f $(2).f --top xcheck_tb $(1) > $(2) 2>&1

xcheck: $(XCHECK_SOURCES)
	@start=$$(date +%s); $(call xcheck_run,,$(XCHECK_BUILD)/xcheck.log); status=$$?; \
	  grep -E 'known from|row reads|STATUS|XCHECK|ERROR' $(XCHECK_BUILD)/xcheck.log; echo "simulation $$(($$(date +%s) - start)) s"; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(XCHECK_BUILD)/xcheck.log)" != "XCHECK PASS" ]; then \
	    echo "FAIL xcheck: see $(XCHECK_BUILD)/xcheck.log"; exit 1; fi

# Without any reset the registers keep their unknown start, so the check must report an unknown
# control output and fail
test_xcheck: $(XCHECK_SOURCES)
	@$(call xcheck_run,+no_reset,$(XCHECK_BUILD)/no_reset.log); status=$$?; \
	  grep -m 3 ' is [xz] at' $(XCHECK_BUILD)/no_reset.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'ERROR.* is x at' $(XCHECK_BUILD)/no_reset.log || \
	    ! grep -q '^XCHECK FAIL' $(XCHECK_BUILD)/no_reset.log; then \
	    echo "expected an unknown control output without reset, got exit $$status"; exit 1; fi; \
	  echo "no reset: exit $$status, unknown control outputs reported as expected"
