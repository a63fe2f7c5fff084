# Protocol models of the tile cache, checked with Rumur

SHELL := /bin/bash
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../../build/model
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16
MODELS = messages pipeline
FAULT_LIST ?= faults.tsv

.PHONY: all faults clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on the verifier's own summary line
$(BUILD)/%.log: $(BUILD)/%.bin FORCE
	$< > $@.run 2>&1 || { tail -n 40 $@.run; exit 1; }
	grep -q "No error found" $@.run || { tail -n 40 $@.run; exit 1; }
	mv $@.run $@
	@grep -E "states, .* rules fired" $@

# Each line of faults.tsv names a fault, the model it breaks, a sed script that injects it
# into a copy, and the message that the verifier's counterexample must give, as an extended
# regular expression. With several threads the verifier reports whichever error a thread meets
# first, so a fault that breaks two properties at the same depth lists both messages.
faults: | $(BUILD)
	@status=0; \
	while IFS=$$'\t' read -r -u 3 name model script message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  copy=$(BUILD)/fault_$$name; \
	  sed "$$script" $$model.m > $$copy.m; \
	  if cmp -s $$model.m $$copy.m; then echo "FAULT $$name: sed changed nothing"; status=1; continue; fi; \
	  if ! { $(RUMUR) $(RUMUR_FLAGS) --output $$copy.c $$copy.m > /dev/null && \
	         $(CC) $(CFLAGS) -o $$copy.bin $$copy.c -lpthread; }; then \
	    echo "FAULT $$name: build failed"; status=1; continue; fi; \
	  $$copy.bin > $$copy.log 2>&1 < /dev/null; \
	  if grep -q "No error found" $$copy.log; then echo "FAULT $$name: not detected"; status=1; \
	  elif grep -qE "$$message" $$copy.log; then echo "FAULT $$name: detected ($$message)"; \
	  else echo "FAULT $$name: other error"; grep -m1 -A2 "error trace for" $$copy.log; status=1; fi; \
	done 3< $(FAULT_LIST); \
	exit $$status

clean:
	rm -f $(MODELS:%=$(BUILD)/%.*) $(BUILD)/fault_*
