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
