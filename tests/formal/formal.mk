# Proofs that surviving mutants of the mutants check equal the design at their unit's ports

FORMAL_DIR := $(BUILD)/formal
FORMAL_PYTHON ?= python3

# Every proof is made on the base's sources and on the final revision's patched copy
FORMAL_REVISIONS := base modulate
FORMAL_SOURCES_base := $(abspath rtl)
FORMAL_SOURCES_modulate := $(abspath $(MOD_SRC)/rtl)

# Mutants proved equal, and the mutants that the same proof must reject, by their numbers in
# the base's draw (the final revision's draw of release 1.2 has 93 as 92). The allocation gate
# with a wrong enable exists in the final revision only.
FORMAL_PROVED_base := 93
FORMAL_PROVED_modulate := 93
FORMAL_DIFFERENT_base := 96
FORMAL_DIFFERENT_modulate := 96 allocation_enable

# Unit of each mutant
FORMAL_UNIT_93 := miss_queue
FORMAL_UNIT_96 := miss_queue
FORMAL_UNIT_allocation_enable := miss_queue

# Each unit's sources, the resets held in the first cycle, and the registers that may differ
# between the copies where nothing reads them. The claims file adds invariants that make
# the equality inductive; each is proved along with the outputs.
FORMAL_FILES_miss_queue := shingle_pg_pkg.sv clock_gate.sv miss_queue.sv
FORMAL_RESETS_miss_queue := rst_timed_n
FORMAL_APART_miss_queue := entry_seq

# The kit's clock gate and its pins (clock, enables, gated clock), taken as an enable
FORMAL_CELLS := $(SLOW_LIB)
FORMAL_CLOCK_GATE := $(CLOCK_GATE_CELL) CLK GATE SCE GCLK

# A folder's stem is REVISION/MUTANT
formal_revision = $(patsubst %/,%,$(dir $*))
formal_mutant = $(notdir $*)
formal_unit = $(FORMAL_UNIT_$(formal_mutant))
formal_miter = cd $(@D) && \
  MITER_TOP=$(formal_unit) \
  MITER_DESIGN="$(addprefix $(FORMAL_SOURCES_$(formal_revision))/,$(FORMAL_FILES_$(formal_unit)))" \
  MITER_MUTANT="$(addprefix rtl/,$(FORMAL_FILES_$(formal_unit)))" \
  MITER_RESETS="$(FORMAL_RESETS_$(formal_unit))" \
  MITER_CELLS="$(FORMAL_CELLS)" MITER_CLOCK_GATE="$(FORMAL_CLOCK_GATE)"

.PHONY: mutant_proofs test_mutant_proofs

.PRECIOUS: $(FORMAL_DIR)/base/%/rtl/.done $(FORMAL_DIR)/modulate/%/rtl/.done

$(FORMAL_DIR)/base/%/rtl/.done: tests/formal/mutate.py $(wildcard rtl/*.sv)
	$(FORMAL_PYTHON) tests/formal/mutate.py $* $(FORMAL_SOURCES_base) $(@D)
	touch $@

$(FORMAL_DIR)/modulate/%/rtl/.done: tests/formal/mutate.py $(MOD_SRC)/.patched
	$(FORMAL_PYTHON) tests/formal/mutate.py $* $(FORMAL_SOURCES_modulate) $(@D)
	touch $@

# Miter with the claims of the proof, and one with the outputs alone
$(FORMAL_DIR)/%/miter.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py $(wildcard tests/formal/*.claims)
	$(formal_miter) \
	  MITER_REGISTERS_EQUAL=1 MITER_REGISTERS_APART="$(FORMAL_APART_$(formal_unit))" \
	  MITER_INVARIANTS="$$(cat $(CURDIR)/tests/formal/$(formal_unit).claims)" \
	  MITER_OUT=miter.il yosys -q -y $(CURDIR)/tests/formal/mutant_miter.py > miter.log 2>&1 \
	  || { tail -n 20 miter.log; exit 1; }

$(FORMAL_DIR)/%/outputs.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py
	$(formal_miter) \
	  MITER_OUT=outputs.il yosys -q -y $(CURDIR)/tests/formal/mutant_miter.py > outputs.log 2>&1 \
	  || { tail -n 20 outputs.log; exit 1; }

# Folders of the proofs, REVISION/MUTANT
FORMAL_PROVED_STEMS := $(foreach revision,$(FORMAL_REVISIONS),$(addprefix $(revision)/,$(FORMAL_PROVED_$(revision))))
FORMAL_DIFFERENT_STEMS := $(foreach revision,$(FORMAL_REVISIONS),$(addprefix $(revision)/,$(FORMAL_DIFFERENT_$(revision))))

# Only a proof that ends PASS counts; a counterexample, an error or a time-out fails
mutant_proofs: $(foreach stem,$(FORMAL_PROVED_STEMS),$(FORMAL_DIR)/$(stem)/miter.il)
	@failed=0; \
	for stem in $(FORMAL_PROVED_STEMS); do \
	  folder=$(FORMAL_DIR)/$$stem; \
	  cp tests/formal/prove.sby $$folder/; \
	  (cd $$folder && sby -f prove.sby > prove.log 2>&1); \
	  status=$$(cut -d' ' -f1 $$folder/prove/status 2>/dev/null); \
	  echo "$${stem%/*} mutant $${stem#*/}: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $$folder/prove.log | sed 's/.*: //'))"; \
	  grep -h "clock gates taken" $$folder/miter.log | sed 's/^/    /'; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	exit $$failed

# Each observable mutant must fail the same proof, and its outputs must differ within 12 cycles
test_mutant_proofs: $(foreach stem,$(FORMAL_DIFFERENT_STEMS),$(FORMAL_DIR)/$(stem)/miter.il $(FORMAL_DIR)/$(stem)/outputs.il)
	@failed=0; \
	for stem in $(FORMAL_DIFFERENT_STEMS); do \
	  folder=$(FORMAL_DIR)/$$stem; \
	  cp tests/formal/prove.sby tests/formal/differ.sby $$folder/; \
	  (cd $$folder && sby -f prove.sby > prove.log 2>&1; sby -f differ.sby > differ.log 2>&1); \
	  proof=$$(cut -d' ' -f1 $$folder/prove/status 2>/dev/null); \
	  outputs=$$(cut -d' ' -f1 $$folder/differ/status 2>/dev/null); \
	  echo "$${stem%/*} mutant $${stem#*/}: proof $${proof:-ERROR}, outputs $${outputs:-ERROR}"; \
	  grep -h "failed assertion" $$folder/prove.log $$folder/differ.log | sed 's/^.*summary: */    /'; \
	  [ "$$proof" = FAIL ] && [ "$$outputs" = FAIL ] || failed=1; \
	done; \
	exit $$failed
