# 1.2 GHz grade with spare cells (release 1.3)

# The base for metal-only changes is the grade's synthesis laid out again with
# spare cell groups after global placement. It keeps the grade's constraints,
# pins and abstract; the grade's files are read, never changed.
SPARE_NAME := g1200s
SPARE_DIR := $(BUILD)/$(SPARE_NAME)
SPARE_DESIGN := $(SPARE_DIR)/design.json
SPARE_CONFIG := signoff/pme_$(SPARE_NAME).toml
SPARE_LAYOUT_CONFIG := $(abspath flow/config_$(SPARE_NAME).mk)
SPARE_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(SPARE_NAME)
SPARE_REPORTS := $(LAYOUT_WORK)/reports/asap7/pme/$(SPARE_NAME)

# The grade's variables with the base's own layout settings
SPARE_VARS = $(filter-out LAYOUT_CONFIG=%,$(GRADE_VARS)) LAYOUT_CONFIG=$(SPARE_LAYOUT_CONFIG)
SPARE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(SPARE_NAME) $(SPARE_VARS)

.PHONY: spare-design spare-floorplan spare-place spare-cts spare-grt spare-layout spare-def spare-check \
  spare-clock spare-hold spare-paths spare-early spare-picture spare-handoff spare-field-check

# Design description: the grade's, with the base's layout settings
$(eval $(call content_stamp,spare_design_$(SPARE_NAME),grade/design.py $(ECO_DESIGN),$(GRADE_PERIOD_NS) $(GRADE_SDC) $(SPARE_NAME)))
$(BUILD)/stamps/spare_design_$(SPARE_NAME).sha: $(ECO_DESIGN)

$(SPARE_DESIGN): $(BUILD)/stamps/spare_design_$(SPARE_NAME).sha
	@mkdir -p $(@D)
	python3 grade/design.py --design $(ECO_DESIGN) --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_$(SPARE_NAME).mk --sdc $(GRADE_SDC) --out $@

spare-design: $(SPARE_DESIGN)

# Layout stages on the grade's netlist, with the grade's pins
spare-floorplan: grade-synth $(SPARE_DESIGN)
	$(SPARE_LAYOUT) layout-floorplan

spare-place: grade-synth $(SPARE_DESIGN) $(GRADE_PIN_DEF)
	$(SPARE_LAYOUT) layout-place

spare-cts: spare-place
	$(SPARE_LAYOUT) layout-cts

spare-grt: spare-cts
	$(SPARE_LAYOUT) layout-grt

spare-layout: grade-synth $(SPARE_DESIGN) $(GRADE_PIN_DEF)
	$(SPARE_LAYOUT) layout

# DEF and netlist of a stage (LAYOUT_STAGE, the placed one by default)
spare-def:
	$(SPARE_LAYOUT) layout-def

# Floorplan and scan targets, clock report, hold buffers and unit paths of a stage
spare-check:
	$(SPARE_LAYOUT) layout-check

spare-clock:
	$(SPARE_LAYOUT) layout-clock

spare-hold:
	$(SPARE_LAYOUT) layout-hold

spare-paths:
	$(SPARE_LAYOUT) layout-paths

# Sign-off's early checks on the placed base
spare-early: spare-def
	signoff run $(SPARE_CONFIG) --early $(SPARE_RESULTS)/3_place.def --out $(BUILD)/signoff/pme_$(SPARE_NAME)_early

# Hand-off views, reports and checks of the routed base, after its sign-off run
spare-handoff:
	$(SPARE_LAYOUT) handoff HANDOFF_DIR=$(BUILD)/handoff_$(SPARE_NAME) HANDOFF_SIGNOFF=$(BUILD)/signoff/pme_$(SPARE_NAME)

# Placed or routed picture of a stage
spare-picture:
	$(SPARE_LAYOUT) layout-picture

# Own spare check on the placed DEF, and on the routed one with SPARE_ROUTED=1
SPARE_ROUTED ?=
spare-field-check: spare-def
	python3 tests/check_spares.py --placed $(SPARE_RESULTS)/3_place.def \
	  $(if $(SPARE_ROUTED),--routed $(SPARE_RESULTS)/6_final.def)

# Faulty copies of the placed base, each of which the spare check must fail for its own reason
SPARE_FAULT_DEF ?= $(SPARE_RESULTS)/3_place.def
SPARE_FAULT_DIR ?= $(BUILD)/spare_faults
# A layout with no spares at all: the placed 1.0 DEF
SPARE_FAULT_NONE ?= $(LAYOUT_RESULTS)/3_place.def
SPARE_FAULT_CASES := none removed floating reach moved clocked chained halo listed

# The items that each case must fail, as the check names them
spare_fault_none := placed groups, placed reach, placed tie inputs, placed open outputs, placed scan chains, \
  placed clock pins, placed keep-out and halo
spare_fault_removed := placed groups
spare_fault_floating := placed tie inputs
spare_fault_reach := placed reach
spare_fault_moved := place and master
spare_fault_clocked := placed tie inputs, placed clock pins
spare_fault_chained := placed tie inputs, placed scan chains
spare_fault_halo := placed keep-out and halo
spare_fault_listed := spare list

# Arguments: case. The moved copy stands in for the routed DEF, and is held to the list of the good one.
spare_fault_args = $(if $(filter none,$(1)),--placed $(SPARE_FAULT_NONE),\
  $(if $(filter moved,$(1)),--placed $(SPARE_FAULT_DEF) --routed $(SPARE_FAULT_DIR)/moved.def,\
  $(if $(filter listed,$(1)),--routed $(SPARE_FAULT_DIR)/moved.def --check-list $(SPARE_FAULT_DIR)/spares.csv,\
  --placed $(SPARE_FAULT_DIR)/$(1).def)))
define spare_fault_run
python3 tests/check_spares.py $(call spare_fault_args,$(1)) > $(SPARE_FAULT_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
  failed=$$(sed -n 's/^spares: [0-9]* items failed: //p' $(SPARE_FAULT_DIR)/$(1).log); \
  if [ $$status = 1 ] && [ "$$(tail -n 1 $(SPARE_FAULT_DIR)/$(1).log)" = FAIL ] && \
    [ "$$failed" = "$(strip $(spare_fault_$(1)))" ]; then echo "spare faults: $(1) fails on $$failed"; \
  else echo "spare faults: $(1) must fail on $(strip $(spare_fault_$(1))), not on '$$failed' (exit $$status)"; \
    bad=$$((bad + 1)); fi
endef

.PHONY: spare-faults
spare-faults: spare-def layout-def
	@mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/spare_faults.py --def $(SPARE_FAULT_DEF) --out $(SPARE_FAULT_DIR)
	python3 tests/check_spares.py --placed $(SPARE_FAULT_DEF) --write-list $(SPARE_FAULT_DIR)/spares.csv \
	  > $(SPARE_FAULT_DIR)/spares.log
	@bad=0; $(foreach case,$(SPARE_FAULT_CASES),$(call spare_fault_run,$(case));) \
	  if [ $$bad = 0 ]; then echo "spare faults: PASS"; else echo "spare faults: FAIL, $$bad of $(words $(SPARE_FAULT_CASES)) cases"; exit 1; fi

# Own spare check on a layout changed by metal alone, against the routed base
# and the change's list of used spares. The metal-only trial is the default.
SPARE_CHANGED_DEF ?= $(LAYOUT_WORK)/results/asap7/pme/$(SPARE_NAME)_trial/6_final.def
SPARE_USED ?= tests/cases/spares/trial_used.csv
SPARE_BASE_DEF ?= $(SPARE_RESULTS)/6_final.def
SPARE_USED_DIR ?= $(BUILD)/spare_used_faults
spare_used_check = python3 tests/check_spares.py --routed $(1) --base $(SPARE_BASE_DEF) --used $(SPARE_USED)

.PHONY: spare-used-check spare-used-faults spare-used-cases spare-used-faults-placed
spare-used-check:
	$(call spare_used_check,$(SPARE_CHANGED_DEF))

# Faulty copies of the changed layout: a used spare left off the list, and a
# listed spare tied off again. The clean layout must pass.
SPARE_USED_CASES := clean unlisted tied
spare_used_clean :=
spare_used_unlisted := unlisted spares
spare_used_tied := listed spares
spare_used_def = $(if $(filter clean,$(1)),$(SPARE_CHANGED_DEF),$(SPARE_USED_DIR)/$(1).def)

# Arguments: case
define spare_used_run
$(call spare_used_check,$(call spare_used_def,$(1))) > $(SPARE_USED_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
  failed=$$(sed -n 's/^spares: [0-9]* items failed: //p' $(SPARE_USED_DIR)/$(1).log); \
  if [ $$status = $(if $(spare_used_$(1)),1,0) ] && \
    [ "$$(tail -n 1 $(SPARE_USED_DIR)/$(1).log)" = $(if $(spare_used_$(1)),FAIL,PASS) ] && \
    [ "$$failed" = "$(strip $(spare_used_$(1)))" ]; then \
    echo "spare used faults: $(1) $(if $(spare_used_$(1)),fails on $$failed,passes)"; \
  else echo "spare used faults: $(1) must $(if $(spare_used_$(1)),fail on $(strip $(spare_used_$(1))),pass), \
    not fail on '$$failed' (exit $$status)"; bad=$$((bad + 1)); fi
endef

spare-used-faults:
	@mkdir -p $(SPARE_USED_DIR)
	python3 tests/spare_faults.py --changed $(SPARE_CHANGED_DEF) --used $(SPARE_USED) --out $(SPARE_USED_DIR)
	@$(MAKE) --no-print-directory spare-used-cases

# Run the cases on the copies in SPARE_USED_DIR
spare-used-cases:
	@bad=0; $(foreach case,$(SPARE_USED_CASES),$(call spare_used_run,$(case));) \
	  grep '^spares field' $(SPARE_USED_DIR)/clean.log; \
	  if [ $$bad = 0 ]; then echo "spare used faults: PASS"; \
	  else echo "spare used faults: FAIL, $$bad of $(words $(SPARE_USED_CASES)) cases"; exit 1; fi

# The same cases on the placed base, which CI lays out without routing it.
# The changed DEF is the placed base with the spares of a committed list wired
# in. Run make spare-def first, as CI does.
SPARE_PLACED_USED ?= tests/cases/spares/placed_used.csv
SPARE_PLACED_DIR ?= $(BUILD)/spare_used_faults_placed

spare-used-faults-placed:
	@rm -rf $(SPARE_PLACED_DIR)
	@mkdir -p $(SPARE_PLACED_DIR)
	python3 tests/spare_faults.py --base $(SPARE_RESULTS)/3_place.def --used $(SPARE_PLACED_USED) \
	  --out $(SPARE_PLACED_DIR)
	@$(MAKE) --no-print-directory spare-used-cases SPARE_CHANGED_DEF=$(SPARE_PLACED_DIR)/changed.def \
	  SPARE_BASE_DEF=$(SPARE_RESULTS)/3_place.def SPARE_USED=$(SPARE_PLACED_USED) SPARE_USED_DIR=$(SPARE_PLACED_DIR)

# Own checks on a copy of a stage whose first spare flop has its clock moved
# onto scan_en; the scan shift, floorplan and clock checks must each fail on it
SPARE_UNTIED_STAGE ?= 6_final
SPARE_UNTIED_DIR = $(abspath $(BUILD))/$(SPARE_NAME)_untied

.PHONY: spare-untied spare-untied-checks
spare-untied:
	$(SPARE_LAYOUT) spare-untied-checks

spare-untied-checks:
	rm -rf $(SPARE_UNTIED_DIR)
	python3 tests/spare_untied.py --out $(SPARE_UNTIED_DIR) \
	  $(LAYOUT_RESULTS)/$(SPARE_UNTIED_STAGE).v $(LAYOUT_RESULTS)/$(SPARE_UNTIED_STAGE).def
	PME_DB=$(LAYOUT_RESULTS)/$(SPARE_UNTIED_STAGE).odb PME_OUT_DB=$(SPARE_UNTIED_DIR)/$(SPARE_UNTIED_STAGE).odb \
	  $(PNR_EXE) -exit tests/spare_untied.tcl
	! SCAN_RECORD=$(LAYOUT_RESULTS)/scan_chains.txt TEST_SIM=$(TEST_SIM) tests/scan_shift/run.sh \
	  $(SPARE_UNTIED_DIR)/$(SPARE_UNTIED_STAGE).v $(SPARE_UNTIED_DIR)/scan_shift > $(SPARE_UNTIED_DIR)/scan_shift.log
	grep -x 'chains: 1 scan flops are on no traced chain' $(SPARE_UNTIED_DIR)/scan_shift.log
	! python3 tests/check_floorplan.py --def $(SPARE_UNTIED_DIR)/$(SPARE_UNTIED_STAGE).def --config $(LAYOUT_CONFIG) \
	  $(if $(LAYOUT_PINS_FROM),--pins-from $(LAYOUT_PINS_FROM)) > $(SPARE_UNTIED_DIR)/floorplan.log
	grep -x 'FAIL (full scan)' $(SPARE_UNTIED_DIR)/floorplan.log
	rm -f $(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.*
	$(LAYOUT_MAKE) vars > /dev/null
	! PME_VARS=$(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.tcl PME_CORNER=slow \
	  PME_DB=$(SPARE_UNTIED_DIR)/$(SPARE_UNTIED_STAGE).odb PME_SDC=$(SDC_FUNC) \
	  PME_REPORT=$(SPARE_UNTIED_DIR)/clock_slow.rpt PME_SPEF=$(wildcard $(LAYOUT_RESULTS)/$(SPARE_UNTIED_STAGE).spef) \
	  $(PNR_EXE) -exit tests/clock_report.tcl > $(SPARE_UNTIED_DIR)/clock.log
	grep -x 'FAIL 1 sinks without a clock, such as spare_g000_sdf0' $(SPARE_UNTIED_DIR)/clock_slow.rpt
	@echo "spare-untied: PASS, each check fails on the untied spare flop"
