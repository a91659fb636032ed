# Repaired sources on the grade with spares (release 1.5)

# Release 1.5 is the grade's implementation with the spare field of release
# 1.3, laid out afresh from new sources: the 1.4 sources with the repairs patch
# applied after the match limit and limit-hit patches, on a copy in the build
# folder. The grade's, the base's and the change's files are read, never changed.
R15_NAME := r15
R15_DIR := $(BUILD)/$(R15_NAME)
R15_SOURCES := $(R15_DIR)/src
R15_PATCH ?= eco/repairs.patch
R15_DESIGN := $(R15_DIR)/design.json
R15_STAMPS := $(R15_DIR)/stamps
R15_SYNTH_DIR := $(R15_DIR)/synth
R15_NETLIST := $(R15_SYNTH_DIR)/pme.v
R15_CONFIG := signoff/pme_$(R15_NAME).toml
R15_SIGNOFF := $(BUILD)/signoff/pme_$(R15_NAME)
R15_HANDOFF := $(BUILD)/handoff_$(R15_NAME)
R15_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(R15_NAME)

R15_RTL_FILES = $(addprefix $(R15_SOURCES)/,$(RTL_FILES))

.PHONY: r15-sources r15-design r15-synth r15-model r15-bench-signoff

# Copy the sources and apply the three patches
R15_SOURCE_FILES := $(ECO_PATCH) $(ECO2_PATCH) $(R15_PATCH) eco/design.py grade/design.py \
  $(shell find $(ECO_COPIED) -type f | sort)
$(eval $(call content_stamp,r15_sources,$(R15_SOURCE_FILES),$(ECO_COPIED) $(GRADE_PERIOD_NS) $(GRADE_SDC) $(SPARE_NAME),$(R15_STAMPS)))
$(R15_STAMPS)/r15_sources.sha: $(R15_PATCH)

$(R15_PATCH):
	@echo "r15: $@ is missing"; exit 1

$(R15_DESIGN): $(R15_STAMPS)/r15_sources.sha
	@rm -rf $(R15_SOURCES)
	@mkdir -p $(R15_SOURCES)
	cp -r $(ECO_COPIED) $(R15_SOURCES)/
	patch -d $(R15_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(R15_SOURCES) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	patch -d $(R15_SOURCES) -p1 --no-backup-if-mismatch < $(R15_PATCH)
	python3 eco/design.py --sources $(R15_SOURCES) --out $(R15_DIR)/design_1.5.json
	python3 grade/design.py --design $(R15_DIR)/design_1.5.json --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_$(SPARE_NAME).mk --sdc $(GRADE_SDC) --out $@

r15-sources r15-design: $(R15_DESIGN)

# Synthesis of the 1.5 sources against the grade's constraints
$(eval $(call content_stamp,r15_synth,$(R15_SOURCE_FILES) $(GRADE_SDC) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl,$(GRADE_SDC),$(R15_STAMPS)))
$(R15_STAMPS)/r15_synth.sha: $(R15_DESIGN)

$(R15_NETLIST): $(R15_STAMPS)/r15_synth.sha $(R15_DESIGN)
	@mkdir -p $(R15_SYNTH_DIR)
	@echo "r15: synthesis of $(words $(R15_RTL_FILES)) RTL files of release 1.5 against $(GRADE_SDC)"
	@$(call synthesize,$(R15_SYNTH_DIR),$(GRADE_SDC),$(R15_RTL_FILES))
	@python3 tests/check_vt_mix.py $(R15_NETLIST)

r15-synth: $(R15_NETLIST) $(R15_DESIGN)

# Reference model tests and case files of the 1.5 sources
r15-model: $(R15_DESIGN)
	@cd $(R15_SOURCES) && for test in tests/model/test_*.py; do echo "r15 model: $$test"; python3 $$test || exit 1; done
	cd $(R15_SOURCES) && python3 -m model.cases --check

# Sign-off groups that need only the sources
r15-bench-signoff: $(R15_DESIGN)
	signoff run $(R15_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/pme_$(R15_NAME)_bench

# Layout, check and hand-off targets of flow/ on the base's settings with the
# 1.5 netlist. The pins come from the routed 1.1 DEF, and the hand-off holds
# the abstract to 1.1's and lists the spares.
# The netlist is passed as a make variable instead of a settings file of its
# own. The stage keys read it from the environment, so a changed netlist
# reruns the layout from synthesis.
R15_VARS = $(SPARE_VARS) SYNTH_NETLIST_FILES=$(abspath $(R15_NETLIST)) HANDOFF_SPARES=1
R15_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(R15_NAME) $(R15_VARS)

.PHONY: r15-floorplan r15-place r15-cts r15-grt r15-layout r15-def r15-check r15-clock r15-hold r15-paths \
  r15-early r15-picture r15-handoff r15-field-check r15-signoff

r15-floorplan: r15-synth
	$(R15_LAYOUT) layout-floorplan

r15-place: r15-synth $(GRADE_PIN_DEF)
	$(R15_LAYOUT) layout-place

r15-cts: r15-place
	$(R15_LAYOUT) layout-cts

r15-grt: r15-cts
	$(R15_LAYOUT) layout-grt

r15-layout: r15-synth $(GRADE_PIN_DEF)
	$(R15_LAYOUT) layout

# DEF and netlist of a stage (LAYOUT_STAGE, the placed one by default)
r15-def:
	$(R15_LAYOUT) layout-def

# Floorplan and scan targets, clock report, hold buffers and unit paths of a stage
r15-check:
	$(R15_LAYOUT) layout-check

r15-clock:
	$(R15_LAYOUT) layout-clock

r15-hold:
	$(R15_LAYOUT) layout-hold

r15-paths:
	$(R15_LAYOUT) layout-paths

# Sign-off's early checks on the placed layout
r15-early: r15-def
	signoff run $(R15_CONFIG) --early $(R15_RESULTS)/3_place.def --out $(BUILD)/signoff/pme_$(R15_NAME)_early

# Placed or routed picture of a stage
r15-picture:
	$(R15_LAYOUT) layout-picture

# Own spare check on the placed DEF, and on the routed one with R15_ROUTED=1
R15_ROUTED ?=
r15-field-check: r15-def
	python3 tests/check_spares.py --placed $(R15_RESULTS)/3_place.def \
	  $(if $(R15_ROUTED),--routed $(R15_RESULTS)/6_final.def)

r15-signoff:
	signoff run $(R15_CONFIG) -j $(SIGNOFF_JOBS) --out $(R15_SIGNOFF)

# Hand-off views, reports and checks of the routed layout, after its sign-off run
r15-handoff:
	$(R15_LAYOUT) handoff HANDOFF_DIR=$(R15_HANDOFF) HANDOFF_SIGNOFF=$(R15_SIGNOFF)

# The 1.5 bench on the 1.4 RTL, a check of the bench: each run that holds the
# new checks must fail, and every other run pass
# List the runs that hold the checks of the repairs here, as the bench names
# them. The check fails while the list is empty, because a bench whose new
# checks pass on the 1.4 RTL checks nothing new.
R15_OLD_RUNS := malformed registers bist cfg_reset
.PHONY: r15-bench-on-1.4
r15-bench-on-1.4: $(R15_DESIGN) $(ECO2_DESIGN)
	@test -n "$(strip $(R15_OLD_RUNS))" || { echo "r15 bench on 1.4: R15_OLD_RUNS lists no run"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	  $(R15_DESIGN) $(R15_SOURCES)/rtl/ $(ECO2_SOURCES)/rtl/ $(R15_DIR)/design_rtl_1.4.json
	signoff run signoff/pme_$(R15_NAME)_bench_1.4.toml --only design,bench --out $(BUILD)/signoff/pme_$(R15_NAME)_bench_1.4 \
	  > $(R15_DIR)/bench_on_1.4.log 2>&1 || true
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); items = r["checks"]["bench"]["items"]; \
	  failed = sorted(i["name"].split("=", 1)[1] for i in items if i["status"] != "pass" and i["name"].startswith("run/")); \
	  [print("r15 bench on 1.4:", i["name"], i["status"], i.get("text", "")[:160]) for i in items if i["status"] != "pass"]; \
	  expected = sorted(sys.argv[2:]); print("r15 bench on 1.4: runs failed", failed, "expected", expected); \
	  sys.exit(0 if failed == expected else 1)' $(BUILD)/signoff/pme_$(R15_NAME)_bench_1.4/report.json $(R15_OLD_RUNS)
	@echo "r15 bench on 1.4: PASS, the runs with the new checks fail on the 1.4 RTL"
