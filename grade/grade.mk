# 1.2 GHz grade of release 1.1 (release 1.2)

# The grade is a new implementation of the 1.1 sources (the 1.0 sources with the
# match limit patch, as the ECO applies it) at its own period, with its own
# constraints, layout settings and sign-off configuration. The 1.0 and ECO
# files are read, never changed.
GRADE_NAME := g1200
GRADE_DIR := $(BUILD)/$(GRADE_NAME)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_PERIOD_NS := 0.833
GRADE_SDC := constraints/pme_$(GRADE_NAME)_func.sdc
GRADE_SDC_SHIFT := constraints/pme_shift.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/pme.v
GRADE_CONFIG := signoff/pme_$(GRADE_NAME).toml
GRADE_LAYOUT_CONFIG := $(abspath flow/config_$(GRADE_NAME).mk)
GRADE_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(GRADE_NAME)
GRADE_REPORTS := $(LAYOUT_WORK)/reports/asap7/pme/$(GRADE_NAME)
# Own limit of the clock report at the grade's period (specification, Release
# 1.2), for the registers' spread and for each macro against the register mean
GRADE_SKEW_LIMIT_PS := 55
# The 1.1 layout whose pins the grade keeps
GRADE_PIN_DEF ?= $(ECO_RESULTS)/6_final.def

# Layout, check and hand-off targets of flow/, run on the grade's settings; the
# floorplan check holds the pins to the 1.1 DEF and the hand-off the abstract to 1.1's
GRADE_VARS = LAYOUT_CONFIG=$(GRADE_LAYOUT_CONFIG) SDC_FUNC=$(GRADE_SDC) LAYOUT_PINS_FROM=$(GRADE_PIN_DEF) \
  PME_PIN_DEF=$(abspath $(GRADE_PIN_DEF)) PME_SKEW_LIMIT=$(GRADE_SKEW_LIMIT_PS) PME_MACRO_LIMIT=$(GRADE_SKEW_LIMIT_PS) \
  HANDOFF_ABSTRACT_FROM=$(BUILD)/handoff_$(ECO_NAME)/pme.lef
GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(GRADE_NAME) $(GRADE_VARS)

.PHONY: grade-design grade-synth grade-floorplan grade-place grade-cts grade-grt grade-layout grade-def \
  grade-check grade-clock grade-hold grade-paths grade-early grade-bench-signoff grade-picture grade-handoff

# Design description: the 1.1 sources at the grade's period
$(eval $(call content_stamp,grade_design_$(GRADE_NAME),grade/design.py $(ECO_DESIGN),$(GRADE_PERIOD_NS) $(GRADE_SDC)))
$(BUILD)/stamps/grade_design_$(GRADE_NAME).sha: $(ECO_DESIGN)

$(GRADE_DESIGN): $(BUILD)/stamps/grade_design_$(GRADE_NAME).sha
	@mkdir -p $(@D)
	python3 grade/design.py --design $(ECO_DESIGN) --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_$(GRADE_NAME).mk --sdc $(GRADE_SDC) --out $@

grade-design: $(GRADE_DESIGN)

# Synthesis of the 1.1 sources against the grade's constraints
$(eval $(call content_stamp,grade_synth_$(GRADE_NAME),$(ECO_RTL_FILES) $(GRADE_SDC) /opt/signoff/sdc.tcl \
  $(TOOLS_DIR)/synth.tcl,$(RTL_FILES)))
$(BUILD)/stamps/grade_synth_$(GRADE_NAME).sha: $(ECO_DESIGN)

$(GRADE_NETLIST): $(BUILD)/stamps/grade_synth_$(GRADE_NAME).sha $(ECO_DESIGN)
	@mkdir -p $(GRADE_SYNTH_DIR)
	@echo "grade: synthesis of $(words $(RTL_FILES)) RTL files of release 1.1 against $(GRADE_SDC)"
	@$(call synthesize,$(GRADE_SYNTH_DIR),$(GRADE_SDC),$(ECO_RTL_FILES))
	@python3 tests/check_vt_mix.py $(GRADE_NETLIST)

grade-synth: $(GRADE_NETLIST) $(GRADE_DESIGN)

# Layout stages; the pins come from the routed 1.1 DEF
$(GRADE_PIN_DEF):
	@echo "grade: $@ is missing, run make eco first"; exit 1

grade-floorplan: grade-synth
	$(GRADE_LAYOUT) layout-floorplan

grade-place: grade-synth $(GRADE_PIN_DEF)
	$(GRADE_LAYOUT) layout-place

grade-cts: grade-place
	$(GRADE_LAYOUT) layout-cts

grade-grt: grade-cts
	$(GRADE_LAYOUT) layout-grt

grade-layout: grade-synth $(GRADE_PIN_DEF)
	$(GRADE_LAYOUT) layout

# DEF and netlist of a stage (LAYOUT_STAGE, the placed one by default)
grade-def:
	$(GRADE_LAYOUT) layout-def

# Floorplan and scan targets, clock report, hold buffers and unit paths of a stage
grade-check:
	$(GRADE_LAYOUT) layout-check

grade-clock:
	$(GRADE_LAYOUT) layout-clock

grade-hold:
	$(GRADE_LAYOUT) layout-hold

grade-paths:
	$(GRADE_LAYOUT) layout-paths

# Sign-off's early checks on the placed grade
grade-early: grade-def
	signoff run $(GRADE_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out $(BUILD)/signoff/pme_$(GRADE_NAME)_early

# Sign-off groups of the grade that need only the sources
grade-bench-signoff: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/pme_$(GRADE_NAME)_bench

# Hand-off views, reports and checks of the routed grade, after its sign-off run
grade-handoff:
	$(GRADE_LAYOUT) handoff HANDOFF_DIR=$(BUILD)/handoff_$(GRADE_NAME) HANDOFF_SIGNOFF=$(BUILD)/signoff/pme_$(GRADE_NAME)

# Placed or routed picture of a stage
grade-picture:
	$(GRADE_LAYOUT) layout-picture
