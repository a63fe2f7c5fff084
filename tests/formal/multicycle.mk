# Proof of the two-cycle path of the colour check (constraints/metal.sdc, constraints/fast.sdc,
# constraints/status.sdc), on the sources of the metal revision, the faster grade, the single-lane
# derivative and the status revision

MULTICYCLE_DIR := $(BUILD)/multicycle
MULTICYCLE_FILES := shingle_pg_pkg.sv bit_sync.sv status_counters.sv clock_gate.sv reset_sync.sv

# The ring domain's registers become free inputs, so the proof holds for any clock ratio. The
# kit's mux in the reset synchronizer comes from its Liberty function. The design is built in
# folder $(1) from the sources under $(3), with $(2) as options of the check's generator.
define multicycle_design
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) tests/formal/colour_path.py $(3)/rtl/config_sync.sv $(1)/config_sync_check.sv $(2)
	cd $(1) && yosys -q -l design.log -p "read_liberty -ignore_miss_func $(SLOW_LIB); \
	  read_slang --top colour_path_top $(addprefix $(abspath $(3))/rtl/,$(MULTICYCLE_FILES)) config_sync_check.sv \
	  $(CURDIR)/tests/formal/colour_path_top.sv; hierarchy -top colour_path_top; proc; flatten; opt -purge; \
	  select -set ring w:ring_clk %co:+[CLK] t:\$$*dff* %i; cutpoint @ring; write_rtlil design.il" > /dev/null \
	  || { tail -n 20 $(1)/design.log; exit 1; }
	cp tests/formal/colour_path.sby $(1)/
	cd $(1) && sby -f colour_path.sby > sby.log 2>&1; true
endef

multicycle_status = $$(cut -d' ' -f1 $(1)/colour_path/status 2>/dev/null)

.PHONY: metal-multicycle-proof test_metal_multicycle_proof

# Only PASS counts; a counterexample, an error or a time-out fails
metal-multicycle-proof: metal-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/proof,,$(METAL_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/proof); \
	echo "colour check, two cycles: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(MULTICYCLE_DIR)/proof/sby.log | sed 's/.*: //'))"; \
	[ "$$status" = PASS ]

# The colour judged in APPLY_CHECK, on the cycle after its load, must give a counterexample
test_metal_multicycle_proof: metal-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/judged_in_check,--judge APPLY_CHECK,$(METAL_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/judged_in_check); \
	echo "colour judged in APPLY_CHECK: $${status:-ERROR}, expected FAIL"; \
	grep -h "failed assertion" $(MULTICYCLE_DIR)/judged_in_check/sby.log | sed 's/^.*summary: */    /'; \
	[ "$$status" = FAIL ]

# The same proof and its failing case on the faster grade's sources
.PHONY: fast-multicycle-proof test_fast_multicycle_proof

fast-multicycle-proof: fast-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/fast_proof,,$(FAST_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/fast_proof); \
	echo "colour check of the faster grade, two cycles: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(MULTICYCLE_DIR)/fast_proof/sby.log | sed 's/.*: //'))"; \
	[ "$$status" = PASS ]

test_fast_multicycle_proof: fast-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/fast_judged_in_check,--judge APPLY_CHECK,$(FAST_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/fast_judged_in_check); \
	echo "faster grade, colour judged in APPLY_CHECK: $${status:-ERROR}, expected FAIL"; \
	grep -h "failed assertion" $(MULTICYCLE_DIR)/fast_judged_in_check/sby.log | sed 's/^.*summary: */    /'; \
	[ "$$status" = FAIL ]

# The same proof and its failing case on the single-lane derivative's sources
.PHONY: single-multicycle-proof test_single_multicycle_proof

single-multicycle-proof: single-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/single_proof,,$(SINGLE_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/single_proof); \
	echo "colour check of the single-lane derivative, two cycles: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(MULTICYCLE_DIR)/single_proof/sby.log | sed 's/.*: //'))"; \
	[ "$$status" = PASS ]

test_single_multicycle_proof: single-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/single_judged_in_check,--judge APPLY_CHECK,$(SINGLE_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/single_judged_in_check); \
	echo "single-lane derivative, colour judged in APPLY_CHECK: $${status:-ERROR}, expected FAIL"; \
	grep -h "failed assertion" $(MULTICYCLE_DIR)/single_judged_in_check/sby.log | sed 's/^.*summary: */    /'; \
	[ "$$status" = FAIL ]

# The same proof on the status revision's sources, with the refused colour's register asserted too
.PHONY: status-multicycle-proof test_status_multicycle_proof

status-multicycle-proof: status-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/status_proof,--status,$(STATUS_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/status_proof); \
	echo "colour check and refused colour's register of the status revision, two cycles: $${status:-ERROR} ($$(grep -h 'Elapsed clock' $(MULTICYCLE_DIR)/status_proof/sby.log | sed 's/.*: //'))"; \
	[ "$$status" = PASS ]

# The refused colour's register taking the comparison in every cycle must give a counterexample
test_status_multicycle_proof: status-src
	$(call multicycle_design,$(MULTICYCLE_DIR)/status_load_always,--load-always,$(STATUS_SRC))
	@status=$(call multicycle_status,$(MULTICYCLE_DIR)/status_load_always); \
	echo "status revision, refused colour's register loaded in every cycle: $${status:-ERROR}, expected FAIL"; \
	grep -h "failed assertion" $(MULTICYCLE_DIR)/status_load_always/sby.log | sed 's/^.*summary: */    /'; \
	[ "$$status" = FAIL ]
