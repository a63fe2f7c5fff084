# Proofs that surviving mutants of the mutants check equal the design at their unit's ports, and
# that the faster grade's span input equals the metal revision's

FORMAL_DIR := $(BUILD)/formal
FORMAL_PYTHON ?= python3

# Every proof is made on the base's sources, on the final revision's patched copy and on the
# single-lane derivative's copy, whose top sets LANES to 1. The metal revision's and the faster
# grade's miss_queue.sv, shingle_pg_pkg.sv and clock_gate.sv are the final revision's byte for
# byte, with the same lane count, so the final revision's proof stands for them.
FORMAL_REVISIONS := base modulate single
FORMAL_SOURCES_base := $(abspath rtl)
FORMAL_SOURCES_modulate := $(abspath $(MOD_SRC)/rtl)
FORMAL_SOURCES_single := $(abspath $(SINGLE_SRC)/rtl)
FORMAL_PARAMETERS_single := LANES=1
FORMAL_CLAIMS_single := _single

# Mutants proved equal, and the mutants that the same proof must reject, by their numbers in
# the base's draw (the final revision's draw of release 1.2 has 93 as 92). The allocation gate
# with a wrong enable exists in the patched copies only.
FORMAL_PROVED_base := 93
FORMAL_PROVED_modulate := 93
FORMAL_PROVED_single := 93
FORMAL_DIFFERENT_base := 96
FORMAL_DIFFERENT_modulate := 96 allocation_enable
FORMAL_DIFFERENT_single := 96 allocation_enable

# Unit of each mutant
FORMAL_UNIT_93 := miss_queue
FORMAL_UNIT_96 := miss_queue
FORMAL_UNIT_allocation_enable := miss_queue

# Each unit's sources, the resets held in the first cycle, and the registers that may differ
# between the copies where nothing reads them. The claims file adds invariants that make
# the equality inductive; each is proved along with the outputs. A revision's claims file
# carries its suffix.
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
formal_claims = $(CURDIR)/tests/formal/$(formal_unit)$(FORMAL_CLAIMS_$(formal_revision)).claims
formal_miter = cd $(@D) && \
  MITER_TOP=$(formal_unit) MITER_PARAMETERS="$(FORMAL_PARAMETERS_$(formal_revision))" \
  MITER_DESIGN="$(addprefix $(FORMAL_SOURCES_$(formal_revision))/,$(FORMAL_FILES_$(formal_unit)))" \
  MITER_MUTANT="$(addprefix rtl/,$(FORMAL_FILES_$(formal_unit)))" \
  MITER_RESETS="$(FORMAL_RESETS_$(formal_unit))" \
  MITER_CELLS="$(FORMAL_CELLS)" MITER_CLOCK_GATE="$(FORMAL_CLOCK_GATE)"

.PHONY: mutant_proofs test_mutant_proofs

.PRECIOUS: $(FORMAL_DIR)/base/%/rtl/.done $(FORMAL_DIR)/modulate/%/rtl/.done $(FORMAL_DIR)/single/%/rtl/.done

$(FORMAL_DIR)/base/%/rtl/.done: tests/formal/mutate.py $(wildcard rtl/*.sv)
	$(FORMAL_PYTHON) tests/formal/mutate.py $* $(FORMAL_SOURCES_base) $(@D)
	touch $@

$(FORMAL_DIR)/modulate/%/rtl/.done: tests/formal/mutate.py $(MOD_SRC)/.patched
	$(FORMAL_PYTHON) tests/formal/mutate.py $* $(FORMAL_SOURCES_modulate) $(@D)
	touch $@

$(FORMAL_DIR)/single/%/rtl/.done: tests/formal/mutate.py $(SINGLE_SRC)/.patched
	$(FORMAL_PYTHON) tests/formal/mutate.py $* $(FORMAL_SOURCES_single) $(@D)
	touch $@

# Miter with the claims of the proof, and one with the outputs alone
$(FORMAL_DIR)/%/miter.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py $(wildcard tests/formal/*.claims)
	$(formal_miter) \
	  MITER_REGISTERS_EQUAL=1 MITER_REGISTERS_APART="$(FORMAL_APART_$(formal_unit))" \
	  MITER_INVARIANTS="$$(cat $(formal_claims))" \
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

# Span input of the faster grade against the metal revision's, from a reset with every input
# free. The module of each copy is renamed so that both can be read into one design. The design
# is built in folder $(1) with the grade's file from the source folder $(2).
SPAN_DIR := $(FORMAL_DIR)/span

define span_design
	rm -rf $(1) && mkdir -p $(1)
	sed 's/^module span_input (/module metal_span_input (/' $(METAL_SRC)/rtl/span_input.sv > $(1)/metal_span_input.sv
	sed 's/^module span_input (/module fast_span_input (/' $(2)/span_input.sv > $(1)/fast_span_input.sv
	grep -q '^module metal_span_input (' $(1)/metal_span_input.sv && grep -q '^module fast_span_input (' $(1)/fast_span_input.sv
	cd $(1) && yosys -q -l design.log -p "read_slang --top span_miter metal_span_input.sv fast_span_input.sv \
	  $(CURDIR)/tests/formal/span_miter.sv; hierarchy -top span_miter; proc; flatten; opt -purge; write_rtlil design.il" > /dev/null \
	  || { tail -n 20 $(1)/design.log; exit 1; }
	cp tests/formal/span.sby $(1)/
	cd $(1) && sby -f span.sby > sby.log 2>&1; true
endef

span_status = $$(cut -d' ' -f1 $(1)/span/status 2>/dev/null)

.PHONY: fast-span-proof test_fast_span_proof

# Only PASS counts; a counterexample, an error or a time-out fails
fast-span-proof: metal-src fast-src
	$(call span_design,$(SPAN_DIR)/proof,$(FAST_SRC)/rtl)
	@status=$(call span_status,$(SPAN_DIR)/proof); \
	echo "span input of the faster grade against the metal revision's: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(SPAN_DIR)/proof/sby.log | sed 's/.*: //'))"; \
	[ "$$status" = PASS ]

# span_ready falling a cycle late in the grade's copy must give a counterexample
test_fast_span_proof: metal-src fast-src
	$(FORMAL_PYTHON) tests/formal/mutate.py span_ready_late $(FAST_SRC)/rtl $(SPAN_DIR)/ready_late_rtl
	$(call span_design,$(SPAN_DIR)/ready_late,$(SPAN_DIR)/ready_late_rtl)
	@status=$(call span_status,$(SPAN_DIR)/ready_late); \
	echo "faster grade, span_ready a cycle late: $${status:-ERROR}, expected FAIL"; \
	grep -h "failed assertion" $(SPAN_DIR)/ready_late/sby.log | sed 's/^.*summary: */    /'; \
	[ "$$status" = FAIL ]
