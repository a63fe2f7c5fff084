# Hand-off views
# GDS, LEF abstract and netlist of the routed block, and a Liberty model, its parasitics and plain
# constraints of each mode for each corner, each corner in a session of its own. The Liberty models
# are written from a copy of the functional constraints without the ports' driving cells.
HANDOFF_DIR ?= $(BUILD)/handoff/$(FLOW_TOP)
HANDOFF_DB ?= $(FLOW_BUILD)/7_final.odb
HANDOFF_NETLIST ?= $(FLOW_BUILD)/final/$(FLOW_TOP).v
HANDOFF_GDS ?= $(FLOW_BUILD)/final/$(FLOW_TOP).gds
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES ?= func shift
HANDOFF_SDC_func ?= $(SDC_FUNC)
HANDOFF_SDC_shift ?= $(SDC_SHIFT)
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(FLOW_TOP)/report.json
HANDOFF_SPEF ?= $(FLOW_BUILD)/7_final

# The hand-off constraints are written and checked in the plain timer, which reads what the chip
# gets: the netlist, the kit's Liberty and the parasitics.
STA_EXE ?= sta
STA_CMD = $(STA_EXE) -no_init -no_splash -exit -threads $(THREADS)

# Shell lines that set libs to the kit's libraries of the corner in $$corner
handoff_corner_libs = case $$corner in slow*) libs="$(call corner_libs,slow)"; spef=$(HANDOFF_SPEF)_slow.spef;; \
  fast*) libs="$(call corner_libs,fast)"; spef=$(HANDOFF_SPEF)_fast.spef;; *) libs="$(call corner_libs,typ)"; spef=$(HANDOFF_SPEF).spef;; esac

.PHONY: handoff handoff-revision check_handoff test_check_handoff

# Every revision, each in a folder of its own
handoff:
	$(MAKE) --no-print-directory handoff-revision
	$(MOD_MAKE) -o $(MOD_FLOW)/final/$(FLOW_TOP).gds -o $(MOD_FLOW)/final/$(FLOW_TOP).v handoff-revision \
	  HANDOFF_DIR=$(MOD_HANDOFF) HANDOFF_SIGNOFF_REPORT=$(BUILD)/signoff/shingle_pg_modulate/report.json
	$(MAKE) --no-print-directory idle-handoff
	$(MAKE) --no-print-directory metal-handoff
	$(MAKE) --no-print-directory fast-handoff
	$(MAKE) --no-print-directory single-handoff
	$(MAKE) --no-print-directory status-handoff

handoff-revision: $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_DB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(FLOW_TOP).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(FLOW_TOP).v
	sed '/^set_driving_cell /d' $(HANDOFF_SDC_func) > $(HANDOFF_DIR)/model.sdc
	HANDOFF_VIEW=lef HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_CMD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -20 $(HANDOFF_DIR)/lef.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_corner_libs); \
	  HANDOFF_VIEW=corner HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc HANDOFF_SPEF=$$spef HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(PNR_CMD) scripts/handoff_views.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.lib && test -s $(HANDOFF_DIR)/$(FLOW_TOP)_$$corner.spef || exit 1; \
	done
	test -s $(HANDOFF_DIR)/$(FLOW_TOP).lef
	rm $(HANDOFF_DIR)/model.sdc
	for pair in $(foreach mode,$(HANDOFF_MODES),$(mode)=$(HANDOFF_SDC_$(mode))); do \
	  mode=$${pair%%=*}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(handoff_corner_libs); \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$${pair#*=} HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DIR=$(HANDOFF_DIR) \
	      $(STA_CMD) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$${mode}_$${corner}_sdc.log 2>&1 \
	      || { tail -20 $(HANDOFF_DIR)/$${mode}_$${corner}_sdc.log; exit 1; }; \
	    test -s $(HANDOFF_DIR)/$(FLOW_TOP)_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF_DIR)

# Check of the hand-off constraints
# Each mode at each corner in a fresh timer session with no sign-off helper: the netlist, the kit's
# Liberty, the hand-off parasitics and the plain SDC only. Any error or warning on reading, any
# unconstrained endpoint, or a slack that differs from the project's constraints on the same
# netlist and parasitics fails the target. The sign-off's figures are printed beside ours.
CHECK_HANDOFF_LOG = $(HANDOFF_DIR)/check

# Runs the check of mode $(1) at the corners $(2) on SDC files $(3)CORNER.sdc, logs into $(4).MODE.CORNER.log
define check_handoff_sdc
	mkdir -p $(CHECK_HANDOFF_LOG)
	status=0; for corner in $(2); do \
	  $(handoff_corner_libs); \
	  CHECK_DIR=$(HANDOFF_DIR) CHECK_MODE=$(1) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SDC=$(3)$$corner.sdc \
	    CHECK_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_REPORT) $(STA_CMD) scripts/check_handoff_sdc.tcl > $(4).$(1).$$corner.log 2>&1; \
	  code=$$?; grep -hE '^(PASS|FAIL|SIGNOFF) ' $(4).$(1).$$corner.log || echo "FAIL check_handoff $(1) $$corner: no verdict"; \
	  if [ $$code -ne 0 ] || grep -q '^FAIL ' $(4).$(1).$$corner.log; then status=1; fi; \
	done; exit $$status
endef

check_handoff:
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  $(MAKE) --no-print-directory check_handoff_mode HANDOFF_MODE=$$mode || status=1; \
	done; \
	grep -h '^FIGURE ' $(CHECK_HANDOFF_LOG)/check.*.log; \
	exit $$status

.PHONY: check_handoff_mode
check_handoff_mode:
	$(call check_handoff_sdc,$(HANDOFF_MODE),$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(FLOW_TOP)_$(HANDOFF_MODE)_,$(CHECK_HANDOFF_LOG)/check)

# The check must fail on constraints that still need the helper (the project's own file) and on
# constraints that name a port the block lacks, each with exit 1 and its own failing key.
HANDOFF_BAD_CORNER = $(firstword $(HANDOFF_CORNERS))

test_check_handoff:
	mkdir -p $(CHECK_HANDOFF_LOG)
	cp $(HANDOFF_SDC_func) $(CHECK_HANDOFF_LOG)/helper_$(HANDOFF_BAD_CORNER).sdc
	sed 's/\[get_ports {span_ready}\]/[get_ports {span_ready_missing}]/' $(HANDOFF_DIR)/$(FLOW_TOP)_func_$(HANDOFF_BAD_CORNER).sdc \
	  > $(CHECK_HANDOFF_LOG)/missing_port_$(HANDOFF_BAD_CORNER).sdc
	grep -q span_ready_missing $(CHECK_HANDOFF_LOG)/missing_port_$(HANDOFF_BAD_CORNER).sdc
	for case in helper:handoff_sdc_form missing_port:handoff_sdc_read; do \
	  name=$${case%%:*}; key=$${case#*:}; \
	  $(MAKE) --no-print-directory -s check_handoff_bad BAD_NAME=$$name > $(CHECK_HANDOFF_LOG)/bad_$$name.txt 2>&1; \
	  code=$$?; cat $(CHECK_HANDOFF_LOG)/bad_$$name.txt; \
	  if [ $$code -eq 0 ]; then echo "the check passed the bad constraints $$name"; exit 1; fi; \
	  grep -q "^FAIL $$key " $(CHECK_HANDOFF_LOG)/bad_$$name.txt || { echo "no $$key failure on $$name"; exit 1; }; \
	done

.PHONY: check_handoff_bad
check_handoff_bad:
	$(call check_handoff_sdc,func,$(HANDOFF_BAD_CORNER),$(CHECK_HANDOFF_LOG)/$(BAD_NAME)_,$(CHECK_HANDOFF_LOG)/bad_$(BAD_NAME))
