# Proofs that surviving mutants of the mutants check equal the design at their unit's ports

FORMAL_DIR := $(BUILD)/formal
FORMAL_PYTHON ?= python3

# Mutants proved equal, and the observable mutant that the same proof must reject
FORMAL_PROVED := 93
FORMAL_DIFFERENT := 96

# Unit of each mutant
FORMAL_UNIT_93 := miss_queue
FORMAL_UNIT_96 := miss_queue

# Each unit's sources, the resets held in the first cycle, and the registers that may differ
# between the copies where nothing reads them. The claims file adds invariants that make
# the equality inductive; each is proved along with the outputs.
FORMAL_FILES_miss_queue := shingle_pg_pkg.sv miss_queue.sv
FORMAL_RESETS_miss_queue := rst_timed_n
FORMAL_APART_miss_queue := entry_seq

.PHONY: mutant_proofs test_mutant_proofs

.PRECIOUS: $(FORMAL_DIR)/%/rtl/.done

$(FORMAL_DIR)/%/rtl/.done: tests/formal/mutate.py $(wildcard rtl/*.sv)
	$(FORMAL_PYTHON) tests/formal/mutate.py $* rtl $(@D)
	touch $@

# Miter with the claims of the proof, and one with the outputs alone
$(FORMAL_DIR)/%/miter.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py $(wildcard tests/formal/*.claims)
	cd $(@D) && \
	  MITER_TOP=$(FORMAL_UNIT_$*) \
	  MITER_DESIGN="$(addprefix $(CURDIR)/rtl/,$(FORMAL_FILES_$(FORMAL_UNIT_$*)))" \
	  MITER_MUTANT="$(addprefix rtl/,$(FORMAL_FILES_$(FORMAL_UNIT_$*)))" \
	  MITER_RESETS="$(FORMAL_RESETS_$(FORMAL_UNIT_$*))" \
	  MITER_REGISTERS_EQUAL=1 MITER_REGISTERS_APART="$(FORMAL_APART_$(FORMAL_UNIT_$*))" \
	  MITER_INVARIANTS="$$(cat $(CURDIR)/tests/formal/$(FORMAL_UNIT_$*).claims)" \
	  MITER_OUT=miter.il yosys -q -y $(CURDIR)/tests/formal/mutant_miter.py > miter.log 2>&1 \
	  || { tail -n 20 miter.log; exit 1; }

$(FORMAL_DIR)/%/outputs.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py
	cd $(@D) && \
	  MITER_TOP=$(FORMAL_UNIT_$*) \
	  MITER_DESIGN="$(addprefix $(CURDIR)/rtl/,$(FORMAL_FILES_$(FORMAL_UNIT_$*)))" \
	  MITER_MUTANT="$(addprefix rtl/,$(FORMAL_FILES_$(FORMAL_UNIT_$*)))" \
	  MITER_RESETS="$(FORMAL_RESETS_$(FORMAL_UNIT_$*))" \
	  MITER_OUT=outputs.il yosys -q -y $(CURDIR)/tests/formal/mutant_miter.py > outputs.log 2>&1 \
	  || { tail -n 20 outputs.log; exit 1; }

# Only a proof that ends PASS counts; a counterexample, an error or a time-out fails
mutant_proofs: $(foreach mutant,$(FORMAL_PROVED),$(FORMAL_DIR)/$(mutant)/miter.il)
	@failed=0; \
	for mutant in $(FORMAL_PROVED); do \
	  cp tests/formal/prove.sby $(FORMAL_DIR)/$$mutant/; \
	  (cd $(FORMAL_DIR)/$$mutant && sby -f prove.sby > prove.log 2>&1); \
	  status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$mutant/prove/status 2>/dev/null); \
	  echo "mutant $$mutant: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(FORMAL_DIR)/$$mutant/prove.log | sed 's/.*: //'))"; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	exit $$failed

# The observable mutant must fail the same proof, and its outputs must differ within 12 cycles
test_mutant_proofs: $(foreach mutant,$(FORMAL_DIFFERENT),$(FORMAL_DIR)/$(mutant)/miter.il $(FORMAL_DIR)/$(mutant)/outputs.il)
	@failed=0; \
	for mutant in $(FORMAL_DIFFERENT); do \
	  cp tests/formal/prove.sby tests/formal/differ.sby $(FORMAL_DIR)/$$mutant/; \
	  (cd $(FORMAL_DIR)/$$mutant && sby -f prove.sby > prove.log 2>&1; sby -f differ.sby > differ.log 2>&1); \
	  proof=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$mutant/prove/status 2>/dev/null); \
	  outputs=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$mutant/differ/status 2>/dev/null); \
	  echo "mutant $$mutant: proof $${proof:-ERROR}, outputs $${outputs:-ERROR}"; \
	  grep -h "failed assertion" $(FORMAL_DIR)/$$mutant/prove.log $(FORMAL_DIR)/$$mutant/differ.log | sed 's/^.*summary: */    /'; \
	  [ "$$proof" = FAIL ] && [ "$$outputs" = FAIL ] || failed=1; \
	done; \
	exit $$failed
