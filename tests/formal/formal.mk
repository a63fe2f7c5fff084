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

# Units of the derivative's survivors of release 1.5, by their numbers in its draw. At one
# lane the top wires lane 0's output FIFO straight to pix_valid, pix_mask and pix_data, so 13
# and 94 are proved at that FIFO, with every push carrying lane 0's pixel, which the pixel
# proofs below show. Bank 3's output of 24 reaches the ports only through the gather stage and a confirmed
# group, so 24 is proved at the lane with the decision loop, up to the filter's input register.
FORMAL_UNIT_13 := pixel_output
FORMAL_UNIT_94 := pixel_output
FORMAL_UNIT_24 := lane_loop
FORMAL_UNIT_entry_pixel_low := pixel_output
FORMAL_UNIT_head_pixel_low := pixel_output
FORMAL_UNIT_bank_read_off := lane_loop

FORMAL_FILES_pixel_output := shingle_pg_pkg.sv clock_gate.sv pixel_output.sv
FORMAL_RESETS_pixel_output := rst_n
FORMAL_PARAMETERS_pixel_output := DEPTH=8
FORMAL_FILES_lane_loop := shingle_pg_pkg.sv clock_gate.sv coord_unit.sv tag_lookup.sv bank_sram.sv \
  quad_gather.sv paint_lane.sv group_control.sv
FORMAL_HARNESS_lane_loop := $(CURDIR)/tests/formal/lane_loop.sv
FORMAL_RESETS_lane_loop := rst_n
FORMAL_PARAMETERS_lane_loop :=
FORMAL_APART_lane_loop := u_lane.g_bank[3].u_bank.u_sram.output u_lane.u_gather.captured[3] \
  u_lane.u_gather.quad_t00 u_lane.u_gather.quad_t10 u_lane.u_gather.quad_t01 u_lane.u_gather.quad_t11

# Proof of each unit. The FIFO's proof is PDR on the outputs alone, because its entries need an
# invariant over the pointers that no claim of a single register states.
FORMAL_PROOF_miss_queue := prove
FORMAL_PROOF_pixel_output := outputs_pdr
FORMAL_PROOF_lane_loop := prove_deep

# The kit's clock gate and its pins (clock, enables, gated clock), taken as an enable, and the
# SRAM and its pins (clock, A_MEN, A_WEN, A_REN, address, data in, data out)
FORMAL_CELLS := $(SLOW_LIB) $(SRAM_SLOW_LIB)
FORMAL_CLOCK_GATE := $(CLOCK_GATE_CELL) CLK GATE SCE GCLK
FORMAL_SRAM := $(SRAM_CELL) A_CLK A_MEN A_WEN A_REN A_ADDR A_DIN A_DOUT

# A folder's stem is REVISION/MUTANT
formal_revision = $(patsubst %/,%,$(dir $*))
formal_mutant = $(notdir $*)
formal_unit = $(FORMAL_UNIT_$(formal_mutant))
formal_claims = $(CURDIR)/tests/formal/$(formal_unit)$(FORMAL_CLAIMS_$(formal_revision)).claims
formal_assumptions = $(wildcard $(CURDIR)/tests/formal/$(formal_unit).assumptions)
formal_parameters = $(if $(filter undefined,$(origin FORMAL_PARAMETERS_$(formal_unit))),$(FORMAL_PARAMETERS_$(formal_revision)),$(FORMAL_PARAMETERS_$(formal_unit)))
formal_miter = cd $(@D) && \
  MITER_TOP=$(formal_unit) MITER_PARAMETERS="$(formal_parameters)" \
  MITER_DESIGN="$(addprefix $(FORMAL_SOURCES_$(formal_revision))/,$(FORMAL_FILES_$(formal_unit))) $(FORMAL_HARNESS_$(formal_unit))" \
  MITER_MUTANT="$(addprefix rtl/,$(FORMAL_FILES_$(formal_unit))) $(FORMAL_HARNESS_$(formal_unit))" \
  MITER_RESETS="$(FORMAL_RESETS_$(formal_unit))" \
  MITER_ASSUMPTIONS="$(if $(formal_assumptions),$$(cat $(formal_assumptions)))" \
  MITER_CELLS="$(FORMAL_CELLS)" MITER_CLOCK_GATE="$(FORMAL_CLOCK_GATE)" MITER_SRAM="$(FORMAL_SRAM)"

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
$(FORMAL_DIR)/%/miter.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py tests/formal/clock_gates.py \
  $(wildcard tests/formal/*.claims tests/formal/*.assumptions tests/formal/lane_loop.sv)
	$(formal_miter) \
	  MITER_REGISTERS_EQUAL=1 MITER_REGISTERS_APART="$(FORMAL_APART_$(formal_unit))" \
	  MITER_INVARIANTS="$(if $(wildcard $(formal_claims)),$$(cat $(formal_claims)))" \
	  MITER_OUT=miter.il yosys -q -y $(CURDIR)/tests/formal/mutant_miter.py > miter.log 2>&1 \
	  || { tail -n 20 miter.log; exit 1; }

$(FORMAL_DIR)/%/outputs.il: $(FORMAL_DIR)/%/rtl/.done tests/formal/mutant_miter.py tests/formal/clock_gates.py \
  $(wildcard tests/formal/*.assumptions tests/formal/lane_loop.sv)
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

# The derivative's survivors 13, 94 and 24 against its RTL at one lane, and the observable faults
# beside them that the same proofs must reject
SURVIVOR_PROVED := 13 94 24
SURVIVOR_DIFFERENT := entry_pixel_low head_pixel_low bank_read_off
survivor_runs = $(foreach mutant,$(1),single/$(mutant):$(FORMAL_PROOF_$(FORMAL_UNIT_$(mutant))))

# The FIFO proofs take every push of lane 0 as carrying its pixel. Two proofs at one lane back
# that: the walker sets lane 0's bit in every group it sends, and the lane, the filter and the
# modulate stage push only groups with that bit while their input has it. Harness $(1) is built
# in folder $(2) from the source folder $(3).
PIXEL_DIR := $(FORMAL_DIR)/pixel
PIXEL_FILES := shingle_pg_pkg.sv clock_gate.sv span_walker.sv walker_start.sv walker_reduce.sv walker_step.sv \
  group_broadcast.sv coord_unit.sv tag_lookup.sv bank_sram.sv quad_gather.sv paint_lane.sv group_control.sv \
  bilinear_filter.sv pixel_modulate.sv
PIXEL_HARNESSES := walker_pixel lane_pixel

harness_tools = HARNESS_CELLS="$(FORMAL_CELLS)" HARNESS_CLOCK_GATE="$(FORMAL_CLOCK_GATE)" HARNESS_OUT=design.il

define pixel_run
	rm -rf $(2) && mkdir -p $(2)
	cd $(2) && HARNESS_TOP=$(1) HARNESS_LANES=1 \
	  HARNESS_FILES="$(addprefix $(abspath $(3))/,$(PIXEL_FILES)) $(CURDIR)/tests/formal/lane_loop.sv $(CURDIR)/tests/formal/pixel_harness.sv" \
	  $(harness_tools) yosys -q -y $(CURDIR)/tests/formal/harness_design.py > design.log 2>&1 \
	  || { tail -n 20 design.log; exit 1; }
	cp tests/formal/pixel.sby $(2)/
	cd $(2) && sby -f pixel.sby > pixel.log 2>&1; true
endef

pixel_report = status=$$(cut -d' ' -f1 $(1)/pixel/status 2>/dev/null); \
  time=$$(grep -h 'Elapsed clock' $(1)/pixel.log | sed 's/.*: //')

.PHONY: survivor-proofs test_survivor_proofs

# Only a proof that ends PASS counts; a counterexample, an error or a time-out fails
survivor-proofs: single-src $(foreach mutant,$(SURVIVOR_PROVED),$(FORMAL_DIR)/single/$(mutant)/miter.il $(FORMAL_DIR)/single/$(mutant)/outputs.il)
	$(call pixel_run,walker_pixel,$(PIXEL_DIR)/walker_pixel,$(FORMAL_SOURCES_single))
	$(call pixel_run,lane_pixel,$(PIXEL_DIR)/lane_pixel,$(FORMAL_SOURCES_single))
	@failed=0; \
	for run in $(call survivor_runs,$(SURVIVOR_PROVED)); do \
	  stem=$${run%:*}; proof=$${run#*:}; folder=$(FORMAL_DIR)/$$stem; \
	  cp tests/formal/$$proof.sby $$folder/; \
	  (cd $$folder && sby -f $$proof.sby > $$proof.log 2>&1); \
	  status=$$(cut -d' ' -f1 $$folder/$$proof/status 2>/dev/null); \
	  echo "single mutant $${stem#*/} ($$proof): $${status:-ERROR} ($$(grep -h 'Elapsed clock' $$folder/$$proof.log | sed 's/.*: //'))"; \
	  grep -h "^miter:\|SRAMs taken" $$folder/miter.log | sed 's/^/    /'; \
	  [ "$$status" = PASS ] || failed=1; \
	done; \
	$(foreach harness,$(PIXEL_HARNESSES),$(call pixel_report,$(PIXEL_DIR)/$(harness)); \
	echo "lane 0's pixel bit, $(harness): $${status:-ERROR} ($$time)"; \
	[ "$$status" = PASS ] || failed=1; ) \
	exit $$failed

# Each observable fault must fail the same proof, and its outputs must differ within 12 cycles
test_survivor_proofs: single-src $(foreach mutant,$(SURVIVOR_DIFFERENT),$(FORMAL_DIR)/single/$(mutant)/miter.il $(FORMAL_DIR)/single/$(mutant)/outputs.il)
	$(FORMAL_PYTHON) tests/formal/mutate.py first_pixel_off $(FORMAL_SOURCES_single) $(PIXEL_DIR)/first_pixel_off_rtl
	$(call pixel_run,walker_pixel,$(PIXEL_DIR)/first_pixel_off,$(PIXEL_DIR)/first_pixel_off_rtl)
	$(FORMAL_PYTHON) tests/formal/mutate.py replay_pixel_low $(FORMAL_SOURCES_single) $(PIXEL_DIR)/replay_pixel_low_rtl
	$(call pixel_run,lane_pixel,$(PIXEL_DIR)/replay_pixel_low,$(PIXEL_DIR)/replay_pixel_low_rtl)
	@failed=0; \
	for run in $(call survivor_runs,$(SURVIVOR_DIFFERENT)); do \
	  stem=$${run%:*}; proof=$${run#*:}; folder=$(FORMAL_DIR)/$$stem; \
	  cp tests/formal/$$proof.sby tests/formal/differ.sby $$folder/; \
	  (cd $$folder && sby -f $$proof.sby > $$proof.log 2>&1; sby -f differ.sby > differ.log 2>&1); \
	  status=$$(cut -d' ' -f1 $$folder/$$proof/status 2>/dev/null); \
	  outputs=$$(cut -d' ' -f1 $$folder/differ/status 2>/dev/null); \
	  echo "single $${stem#*/} ($$proof): proof $${status:-ERROR}, outputs $${outputs:-ERROR}"; \
	  grep -h "failed assertion" $$folder/$$proof.log $$folder/differ.log | sed 's/^.*summary: */    /'; \
	  [ "$$status" = FAIL ] && [ "$$outputs" = FAIL ] || failed=1; \
	done; \
	for fault in first_pixel_off replay_pixel_low; do \
	  $(call pixel_report,$(PIXEL_DIR)/$$fault); \
	  echo "lane 0's pixel bit, $$fault: $${status:-ERROR} ($$time), expected FAIL"; \
	  grep -h "failed assertion" $(PIXEL_DIR)/$$fault/pixel.log | sed 's/^.*summary: */    /'; \
	  [ "$$status" = FAIL ] || failed=1; \
	done; \
	exit $$failed

# Every lane's lookup against the tags that the tag store broadcasts, at three lanes on the final
# revision's copy and at one lane on the derivative's. The design of $(1) is built in folder $(2)
# from the source folder $(3) with macros $(4), and SBY runs task $(5).
LOOKUP_DIR := $(FORMAL_DIR)/lookup
LOOKUP_REVISIONS := modulate single
LOOKUP_LANES_modulate := 3
LOOKUP_LANES_single := 1
LOOKUP_FILES := shingle_pg_pkg.sv clock_gate.sv tag_store.sv fill_bus.sv tag_lookup.sv

define lookup_run
	rm -rf $(2) && mkdir -p $(2)
	cd $(2) && HARNESS_TOP=lookup_harness HARNESS_LANES=$(LOOKUP_LANES_$(1)) HARNESS_DEFINES="$(4)" \
	  HARNESS_FILES="$(addprefix $(abspath $(3))/,$(LOOKUP_FILES)) $(CURDIR)/tests/formal/lookup_harness.sv" \
	  $(harness_tools) yosys -q -y $(CURDIR)/tests/formal/harness_design.py > design.log 2>&1 \
	  || { tail -n 20 design.log; exit 1; }
	cp tests/formal/lookup.sby $(2)/
	cd $(2) && sby -f lookup.sby $(5) > $(5).log 2>&1; true
endef

lookup_report = dir=$(LOOKUP_DIR)/$${run%%:*}$(1); lanes=$${run\#*:}; \
  status=$$(cut -d' ' -f1 $$dir/lookup_$(2)/status 2>/dev/null); \
  time=$$(grep -h 'Elapsed clock' $$dir/$(2).log | sed 's/.*: //')

.PHONY: lookup-proof test_lookup_proof

# The claim by k-induction, and the case of finding G-2 reached by cover; only PASS counts
lookup-proof: modulate-src single-src
	$(call lookup_run,modulate,$(LOOKUP_DIR)/modulate,$(FORMAL_SOURCES_modulate),,induction)
	$(call lookup_run,modulate,$(LOOKUP_DIR)/modulate_cover,$(FORMAL_SOURCES_modulate),,cover)
	$(call lookup_run,single,$(LOOKUP_DIR)/single,$(FORMAL_SOURCES_single),,induction)
	$(call lookup_run,single,$(LOOKUP_DIR)/single_cover,$(FORMAL_SOURCES_single),,cover)
	@failed=0; \
	for run in modulate:3 single:1; do \
	  $(call lookup_report,,induction); proof=$$status; proof_time=$$time; \
	  $(call lookup_report,_cover,cover); \
	  echo "lookup of the $${run%%:*} copy, LANES=$$lanes: proof $${proof:-ERROR} ($$proof_time), cover $${status:-ERROR} ($$time)"; \
	  grep -h "reached cover" $$dir/cover.log | sed 's/^.*summary: */    /'; \
	  [ "$$proof" = PASS ] && [ "$$status" = PASS ] || failed=1; \
	done; \
	exit $$failed

# Planted faults must fail the lookup's own claims, checked without the claims that make the proof
# inductive, at both lane counts. Each fault names the claim that must fail: masks a cycle late a
# hit claim, each fault of the bank side the bank claim it breaks, and the fault of the report
# the report's claim.
LOOKUP_FAULTS := mask_late address_copy_slot row_phase_low_bit fill_pair_swapped read_phase_group ok_without_last
LOOKUP_CLAIM_mask_late := \.\(slot\|tile\)_check
LOOKUP_CLAIM_address_copy_slot := hit_slot_check
LOOKUP_CLAIM_row_phase_low_bit := bank_check
LOOKUP_CLAIM_fill_pair_swapped := fill_check
LOOKUP_CLAIM_read_phase_group := select_check
LOOKUP_CLAIM_ok_without_last := ok_check
LOOKUP_TEXT_mask_late := masks a cycle late
LOOKUP_TEXT_address_copy_slot := bank address slot from the copy alone
LOOKUP_TEXT_row_phase_low_bit := bank row on the column's phase bit
LOOKUP_TEXT_fill_pair_swapped := fill on the other bank pair
LOOKUP_TEXT_read_phase_group := read description on the group's phase
LOOKUP_TEXT_ok_without_last := lane_ok waiting for the last phase on every pass

# Fault $(2) planted in the copy of revision $(1). The blank line ends the recipe line.
define lookup_fault
	$(FORMAL_PYTHON) tests/formal/mutate.py $(2) $(FORMAL_SOURCES_$(1)) $(LOOKUP_DIR)/$(1)_$(2)_rtl
	$(call lookup_run,$(1),$(LOOKUP_DIR)/$(1)_$(2),$(LOOKUP_DIR)/$(1)_$(2)_rtl,LOOKUP_ONLY,bmc)

endef

test_lookup_proof: modulate-src single-src
	$(foreach fault,$(LOOKUP_FAULTS),$(foreach revision,$(LOOKUP_REVISIONS),$(call lookup_fault,$(revision),$(fault))))
	@failed=0; \
	$(foreach fault,$(LOOKUP_FAULTS),for run in modulate:3 single:1; do \
	  $(call lookup_report,_$(fault),bmc); \
	  echo "lookup of the $${run%%:*} copy, LANES=$$lanes, $(LOOKUP_TEXT_$(fault)): $${status:-ERROR} ($$time), expected FAIL"; \
	  grep -h "failed assertion" $$dir/bmc.log | sed 's/^.*summary: */    /'; \
	  [ "$$status" = FAIL ] && grep -q "failed assertion .*$(LOOKUP_CLAIM_$(fault)) " $$dir/bmc.log || failed=1; \
	done; ) \
	exit $$failed

# Fold phases of S6 against every lane's split in S8, from the walker's last stage through the
# broadcast, the fold and the lookup, on the same copies and lane counts as the lookup. The base's
# units are the final revision's apart from the tag copy's clock gate. The design of $(1) is built
# in folder $(2) from the source folder $(3) with macros $(4), and SBY runs task $(5).
PHASE_DIR := $(FORMAL_DIR)/phase
PHASE_FILES := shingle_pg_pkg.sv clock_gate.sv walker_step.sv group_broadcast.sv coord_unit.sv tag_lookup.sv

define phase_run
	rm -rf $(2) && mkdir -p $(2)
	cd $(2) && HARNESS_TOP=phase_harness HARNESS_LANES=$(LOOKUP_LANES_$(1)) HARNESS_DEFINES="$(4)" \
	  HARNESS_FILES="$(addprefix $(abspath $(3))/,$(PHASE_FILES)) $(CURDIR)/tests/formal/phase_harness.sv" \
	  $(harness_tools) yosys -q -y $(CURDIR)/tests/formal/harness_design.py > design.log 2>&1 \
	  || { tail -n 20 design.log; exit 1; }
	cp tests/formal/phase.sby $(2)/
	cd $(2) && sby -f phase.sby $(5) > $(5).log 2>&1; true
endef

phase_report = dir=$(PHASE_DIR)/$${run%%:*}$(1); lanes=$${run\#*:}; \
  status=$$(cut -d' ' -f1 $$dir/phase_$(2)/status 2>/dev/null); \
  time=$$(grep -h 'Elapsed clock' $$dir/$(2).log | sed 's/.*: //')

.PHONY: phase-proof test_phase_proof

# The claims by k-induction, and a corner seam, a clamped lane at -1 and, with three lanes, a lane
# that splits x alone in four phases, reached by cover; only PASS counts
phase-proof: modulate-src single-src
	$(call phase_run,modulate,$(PHASE_DIR)/modulate,$(FORMAL_SOURCES_modulate),,induction)
	$(call phase_run,modulate,$(PHASE_DIR)/modulate_cover,$(FORMAL_SOURCES_modulate),,cover)
	$(call phase_run,single,$(PHASE_DIR)/single,$(FORMAL_SOURCES_single),,induction)
	$(call phase_run,single,$(PHASE_DIR)/single_cover,$(FORMAL_SOURCES_single),,cover)
	@failed=0; \
	for run in modulate:3 single:1; do \
	  $(call phase_report,,induction); proof=$$status; proof_time=$$time; \
	  $(call phase_report,_cover,cover); \
	  echo "fold phases of the $${run%%:*} copy, LANES=$$lanes: proof $${proof:-ERROR} ($$proof_time), cover $${status:-ERROR} ($$time)"; \
	  grep -h "reached cover" $$dir/cover.log | sed 's/^.*summary: */    /'; \
	  [ "$$proof" = PASS ] && [ "$$status" = PASS ] || failed=1; \
	done; \
	exit $$failed

# Planted faults must fail the proof's own claims without the claims that make it inductive, at
# both lane counts: a seam taken for an even width the split claim, and a corner seam sent in two
# phases the last-phase claim.
PHASE_FAULTS := seam_even_size corner_two_phases
PHASE_CLAIM_seam_even_size := split_check
PHASE_CLAIM_corner_two_phases := last_check
PHASE_TEXT_seam_even_size := seam taken for an even width
PHASE_TEXT_corner_two_phases := corner seam sent in two phases

# Fault $(2) planted in the copy of revision $(1). The blank line ends the recipe line.
define phase_fault
	$(FORMAL_PYTHON) tests/formal/mutate.py $(2) $(FORMAL_SOURCES_$(1)) $(PHASE_DIR)/$(1)_$(2)_rtl
	$(call phase_run,$(1),$(PHASE_DIR)/$(1)_$(2),$(PHASE_DIR)/$(1)_$(2)_rtl,PHASE_ONLY,bmc)

endef

test_phase_proof: modulate-src single-src
	$(foreach fault,$(PHASE_FAULTS),$(foreach revision,$(LOOKUP_REVISIONS),$(call phase_fault,$(revision),$(fault))))
	@failed=0; \
	$(foreach fault,$(PHASE_FAULTS),for run in modulate:3 single:1; do \
	  $(call phase_report,_$(fault),bmc); \
	  echo "fold phases of the $${run%%:*} copy, LANES=$$lanes, $(PHASE_TEXT_$(fault)): $${status:-ERROR} ($$time), expected FAIL"; \
	  grep -h "failed assertion" $$dir/bmc.log | sed 's/^.*summary: */    /'; \
	  [ "$$status" = FAIL ] && grep -q "failed assertion .*$(PHASE_CLAIM_$(fault)) " $$dir/bmc.log || failed=1; \
	done; ) \
	exit $$failed
