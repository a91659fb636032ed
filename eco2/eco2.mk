# Limit-hit flag by metal alone (release 1.4)

# The 1.1 sources with the limit-hit patch applied after the match limit patch,
# on a copy in the build folder; rtl/, tb/ and the 1.1 patch stay as they are
ECO2_NAME := eco2
ECO2_DIR := $(BUILD)/$(ECO2_NAME)
ECO2_SOURCES := $(ECO2_DIR)/src
ECO2_PATCH := eco/limit_hit.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/pme.v
ECO2_CONFIG := signoff/pme_$(ECO2_NAME).toml
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCES)/,$(RTL_FILES))

.PHONY: eco2-sources eco2-synth eco2-model eco2-bench-signoff

# Copy the sources and apply both patches
ECO2_SOURCE_FILES := $(ECO_PATCH) $(ECO2_PATCH) eco/design.py grade/design.py $(shell find $(ECO_COPIED) -type f | sort)
$(eval $(call content_stamp,eco2_sources,$(ECO2_SOURCE_FILES),$(ECO_COPIED) $(GRADE_PERIOD_NS) $(GRADE_SDC)))

$(ECO2_DESIGN): $(BUILD)/stamps/eco2_sources.sha
	@rm -rf $(ECO2_SOURCES)
	@mkdir -p $(ECO2_SOURCES)
	cp -r $(ECO_COPIED) $(ECO2_SOURCES)/
	patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO2_SOURCES) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	python3 eco/design.py --sources $(ECO2_SOURCES) --out $(ECO2_DIR)/design_1.4.json
	python3 grade/design.py --design $(ECO2_DIR)/design_1.4.json --period-ns $(GRADE_PERIOD_NS) \
	  --flow-config flow/config_$(SPARE_NAME).mk --sdc $(GRADE_SDC) --out $@

eco2-sources: $(ECO2_DESIGN)

# Resynthesis of the 1.4 sources with the grade's settings, the reference of the change
$(eval $(call content_stamp,eco2_synth,$(ECO2_SOURCE_FILES) $(GRADE_SDC) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl,$(RTL_FILES)))
$(BUILD)/stamps/eco2_synth.sha: $(ECO2_DESIGN)

$(ECO2_NETLIST): $(BUILD)/stamps/eco2_synth.sha $(ECO2_DESIGN)
	@mkdir -p $(ECO2_SYNTH_DIR)
	@echo "eco2: synthesis of $(words $(RTL_FILES)) RTL files of release 1.4 against $(GRADE_SDC)"
	@$(call synthesize,$(ECO2_SYNTH_DIR),$(GRADE_SDC),$(ECO2_RTL_FILES))
	@python3 tests/check_vt_mix.py $(ECO2_NETLIST)

eco2-synth: $(ECO2_NETLIST)

# Reference model tests and case files of the 1.4 sources
eco2-model: $(ECO2_DESIGN)
	@cd $(ECO2_SOURCES) && for test in tests/model/test_*.py; do echo "eco2 model: $$test"; python3 $$test || exit 1; done
	cd $(ECO2_SOURCES) && python3 -m model.cases --check

# Sign-off groups that need only the sources
eco2-bench-signoff: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/pme_$(ECO2_NAME)_bench

# The change on the routed 1.3 base
ECO2_BASE := $(SPARE_RESULTS)
ECO2_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(ECO2_NAME)
ECO2_REPORTS := $(LAYOUT_WORK)/reports/asap7/pme/$(ECO2_NAME)
ECO2_LOGS := $(LAYOUT_WORK)/logs/asap7/pme/$(ECO2_NAME)
ECO2_EDIT_DIR := $(ECO2_DIR)/edit
# Own reach limit of a spare (specification, Release 1.3: spare cells) and the
# length of the chains that take the flop, so that the 16 chains keep 749 to 750
ECO2_REACH_UM := 35
ECO2_CHAIN_LENGTH := 749
ECO2_LAYOUT_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(ECO2_NAME) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)

.PHONY: eco2-edit eco2-edit-check eco2-edit-fault

# Pick the spares and connect them on a copy of the routed base, and write the
# changed netlist, the used spares and the chains
$(eval $(call content_stamp,eco2_edit,eco2/edit.tcl eco2/connect.tcl $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/scan_chains.txt,$(ECO2_REACH_UM) $(ECO2_CHAIN_LENGTH)))
$(BUILD)/stamps/eco2_edit.sha: $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/scan_chains.txt

$(ECO2_EDIT_DIR)/pme.v: $(BUILD)/stamps/eco2_edit.sha
	@rm -rf $(ECO2_EDIT_DIR)
	@mkdir -p $(ECO2_EDIT_DIR) $(ECO2_LOGS)
	PME_START_DB=$(ECO2_BASE)/6_final.odb PME_START_CHAINS=$(ECO2_BASE)/scan_chains.txt \
	  PME_END_DB=$(ECO2_EDIT_DIR)/edit.odb PME_END_NETLIST=$(ECO2_EDIT_DIR)/pme.v.new \
	  PME_END_CHAINS=$(ECO2_EDIT_DIR)/scan_chains.txt PME_USED_LIST=$(ECO2_EDIT_DIR)/used_spares.csv \
	  PME_EDIT_REPORT=$(ECO2_EDIT_DIR)/edit.rpt PME_REACH=$(ECO2_REACH_UM) PME_CHAIN_LENGTH=$(ECO2_CHAIN_LENGTH) \
	  PME_ECO2_DIR=$(abspath eco2) $(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath eco2/edit.tcl) RUN_LOG_NAME_STEM=6_0_edit
	mv $@.new $@

eco2-edit: $(ECO2_EDIT_DIR)/pme.v

# The spare flop and the synthesis's name of the register it holds (CELL=REGISTER)
eco2_rename = $(shell awk -F, '$$3 == "limit-hit register" {print $$1}' $(1) 2>/dev/null)=$(shell \
  grep -o 'u_axil_slave\.limit_hit_q[^ ]*' $(ECO2_NETLIST) 2>/dev/null)
ECO2_RENAME = $(call eco2_rename,$(ECO2_USED))

# Prove the changed base netlist equal to the resynthesis, before any wire is
# drawn, with the spare flop compared as the register that it holds
$(ECO2_EDIT_DIR)/check/PASS: $(ECO2_EDIT_DIR)/pme.v $(ECO2_NETLIST)
	@rm -f $@
	ECO_CHECK_RENAME='$(call eco2_rename,$(ECO2_EDIT_DIR)/used_spares.csv)' \
	  $(eco_check) $(ECO2_NETLIST) $(ECO2_EDIT_DIR)/pme.v $(ECO2_EDIT_DIR)/check
	touch $@

eco2-edit-check: $(ECO2_EDIT_DIR)/check/PASS

# The same proof on a copy whose read gate has lost its STATUS select (A1 on
# the flag, so every register read would show the flag in bit 6); it must fail
eco2-edit-fault: $(ECO2_EDIT_DIR)/pme.v $(ECO2_NETLIST)
	gate=$$(awk -F, '$$3 == "STATUS bit 6 read term" {print $$1}' $(ECO2_EDIT_DIR)/used_spares.csv); \
	  perl -0pe "s/($$gate \(\.A1\()[^)]*\)/\$${1}eco2_limit_hit_n)/" $(ECO2_EDIT_DIR)/pme.v > $(ECO2_EDIT_DIR)/fault.v; \
	  ! cmp -s $(ECO2_EDIT_DIR)/pme.v $(ECO2_EDIT_DIR)/fault.v; \
	  status=0; ECO_CHECK_RENAME='$(call eco2_rename,$(ECO2_EDIT_DIR)/used_spares.csv)' $(eco_check) $(ECO2_NETLIST) $(ECO2_EDIT_DIR)/fault.v \
	    $(ECO2_EDIT_DIR)/fault_check || status=$$?; \
	  test $$status = 1 && echo "eco2: the proof fails on the read gate without its select, as it must"

# The stage: the same connections on a copy of the routed base, the touched
# nets routed again by metal alone, then the flow's final report and GDS merge.
# It starts only once the changed netlist is proved.
.PHONY: eco2-layout eco2-def
$(eval $(call content_stamp,eco2_layout,eco2/stage.tcl eco2/connect.tcl $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef \
  $(ECO2_BASE)/scan_chains.txt $(SPARE_LAYOUT_CONFIG) $(GRADE_SDC),$(LAYOUT_THREADS) $(ECO2_REACH_UM) $(ECO2_CHAIN_LENGTH) \
  $(PNR_METAL_ROUTE_ARGS)))
$(BUILD)/stamps/eco2_layout.sha: $(ECO2_BASE)/6_final.odb $(ECO2_BASE)/6_final.spef $(ECO2_BASE)/scan_chains.txt

$(ECO2_RESULTS)/6_final.gds: $(BUILD)/stamps/eco2_layout.sha | $(ECO2_EDIT_DIR)/check/PASS
	@rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(LAYOUT_WORK)/keys/asap7/pme/$(ECO2_NAME)
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	PME_START_DB=$(ECO2_BASE)/6_final.odb PME_END_DB=$(ECO2_RESULTS)/6_1_fill.odb \
	  PME_START_CHAINS=$(ECO2_BASE)/scan_chains.txt PME_END_CHAINS=$(ECO2_RESULTS)/scan_chains.txt \
	  PME_USED_LIST=$(ECO2_RESULTS)/used_spares.csv PME_EDIT_REPORT=$(ECO2_REPORTS)/eco2.rpt \
	  PME_REACH=$(ECO2_REACH_UM) PME_CHAIN_LENGTH=$(ECO2_CHAIN_LENGTH) PME_ECO2_DIR=$(abspath eco2) \
	  PME_SDC=$(abspath $(GRADE_SDC)) PME_SPEF=$(ECO2_BASE)/6_final.spef PME_ROUTE_ARGS="$(PNR_METAL_ROUTE_ARGS)" \
	  $(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath eco2/stage.tcl) RUN_LOG_NAME_STEM=6_0_eco2
	test -s $(ECO2_RESULTS)/6_1_fill.odb
	cmp $(ECO2_RESULTS)/used_spares.csv $(ECO2_EDIT_DIR)/used_spares.csv
	cmp $(ECO2_RESULTS)/scan_chains.txt $(ECO2_EDIT_DIR)/scan_chains.txt
	cp $(ECO2_BASE)/6_1_fill.sdc $(ECO2_BASE)/5_route.sdc $(ECO2_BASE)/power_sources.toml $(ECO2_RESULTS)/
	$(ECO2_LAYOUT_MAKE) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory LAYOUT_VARIANT=$(ECO2_NAME) $(SPARE_VARS) layout-def LAYOUT_STAGE=6_final

eco2-layout: $(ECO2_RESULTS)/6_final.gds

eco2-def:
	$(MAKE) --no-print-directory LAYOUT_VARIANT=$(ECO2_NAME) $(SPARE_VARS) layout-def LAYOUT_STAGE=$(or $(LAYOUT_STAGE),6_final)

# Settings of the change's checks and hand-off: the base's, with the abstract
# and the timing models held to the 1.3 hand-off and the used spares listed
ECO2_BASE_HANDOFF := $(BUILD)/handoff_$(SPARE_NAME)
ECO2_HANDOFF := $(BUILD)/handoff_$(ECO2_NAME)
ECO2_SIGNOFF := $(BUILD)/signoff/pme_$(ECO2_NAME)
ECO2_USED := $(ECO2_RESULTS)/used_spares.csv
ECO2_VARS = $(filter-out HANDOFF_ABSTRACT_FROM=%,$(SPARE_VARS)) HANDOFF_ABSTRACT_FROM=$(ECO2_BASE_HANDOFF)/pme.lef \
  HANDOFF_MODELS_FROM=$(ECO2_BASE_HANDOFF) HANDOFF_SPARES=1 HANDOFF_SPARES_USED=$(abspath $(ECO2_USED))
ECO2_LAYOUT = $(MAKE) --no-print-directory LAYOUT_VARIANT=$(ECO2_NAME) $(ECO2_VARS)

.PHONY: eco2-signoff eco2-handoff eco2-check eco2-clock eco2-hold eco2-spare-check eco2-spare-faults eco2-masks \
  eco2-base-views

eco2-signoff:
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF) $(ECO2_SIGNOFF_ARGS)

# The 1.3 views that the change's hand-off compares with: its abstract and its timing models
ECO2_BASE_VIEWS := $(ECO2_BASE_HANDOFF)/pme.lef $(addprefix $(ECO2_BASE_HANDOFF)/,$(notdir $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)))
eco2-base-views:
	$(SPARE_LAYOUT) $(ECO2_BASE_VIEWS) HANDOFF_DIR=$(ECO2_BASE_HANDOFF) HANDOFF_SIGNOFF=$(BUILD)/signoff/pme_$(SPARE_NAME) HANDOFF_SPARES=1

eco2-handoff:
	$(ECO2_LAYOUT) handoff HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_SIGNOFF=$(ECO2_SIGNOFF)

eco2-check:
	$(ECO2_LAYOUT) layout-check LAYOUT_STAGE=6_final

# Clock report with the used flop's leaf, on the change and on the base
ECO2_LEAF = $(shell grep -o 'CLK=[^;,]*' $(ECO2_USED) 2>/dev/null | cut -d= -f2)
eco2-clock:
	test -n "$(ECO2_LEAF)"
	PME_LEAVES=$(ECO2_LEAF) $(ECO2_LAYOUT) layout-clock LAYOUT_STAGE=6_final
	PME_LEAVES=$(ECO2_LEAF) $(SPARE_LAYOUT) layout-clock LAYOUT_STAGE=6_final

eco2-hold:
	$(ECO2_LAYOUT) layout-hold LAYOUT_STAGE=6_final

# Own spare check of the changed layout: the used spares as listed, every
# other spare and every cell as on the base, and the reach that is left
eco2-spare-check:
	python3 tests/check_spares.py --routed $(ECO2_RESULTS)/6_final.def --used $(ECO2_USED) --base $(ECO2_BASE)/6_final.def

# Mask list: the layers whose shapes changed between the 1.3 and 1.4 GDS
eco2-masks:
	$(MAKE) --no-print-directory eco2-masks-check ECO2_MASK_BEFORE=$(ECO2_BASE)/6_final.gds \
	  ECO2_MASK_AFTER=$(ECO2_RESULTS)/6_final.gds ECO2_MASK_REPORT=$(ECO2_REPORTS)/masks.rpt \
	  ECO2_MASK_ARGS="--changes $(ECO2_REPORTS)/masks_changes.txt"

# Slack at the changed pins in each mode, on the base and after the change,
# from the metal-only trial's slack script
ECO2_MODES := func=$(GRADE_SDC) shift=$(GRADE_SDC_SHIFT)
eco2_slack = for mode in $(ECO2_MODES); do \
  name=$${mode%%=*}; \
  PME_DB=$(1) PME_SPEF=$(2) PME_MODE=$$name PME_SDC=$(abspath .)/$${mode\#*=} PME_SLACK=$(3)_$$name.txt \
    PME_TRIAL_SLAVE=u_axil_slave. $(4) \
    $(ECO2_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath spare/trial_slack.tcl) RUN_LOG_NAME_STEM=$(notdir $(3))_$$name || exit 1; \
  test -s $(3)_$$name.txt || exit 1; \
  done

.PHONY: eco2-slack
$(ECO2_REPORTS)/slack.rpt: $(ECO2_RESULTS)/6_final.gds
	@rm -f $@.new
	@echo "eco2: slack at the changed pins (mode, pin, base setup and hold, 1.4 setup and hold, ps)"
	@$(call eco2_slack,$(ECO2_BASE)/6_final.odb,$(ECO2_BASE)/6_final.spef,$(ECO2_REPORTS)/slack_base)
	@$(call eco2_slack,$(ECO2_RESULTS)/6_final.odb,$(ECO2_RESULTS)/6_final.spef,$(ECO2_REPORTS)/slack_eco2,\
	  PME_SLACK_BEFORE=$(ECO2_REPORTS)/slack_base_$$name.txt PME_TRIAL_REPORT=$(ECO2_REPORTS)/eco2.rpt PME_SLACK_COMPARE=$@.new)
	mv $@.new $@

eco2-slack: $(ECO2_REPORTS)/slack.rpt

# ECO note for integration, in the change's hand-off
.PHONY: eco2-note
eco2-note: $(ECO2_REPORTS)/slack.rpt
	@mkdir -p $(ECO2_HANDOFF)
	python3 eco2/note.py --used $(ECO2_USED) --stage-report $(ECO2_REPORTS)/eco2.rpt --masks $(ECO2_REPORTS)/masks.rpt \
	  --slack $(ECO2_REPORTS)/slack.rpt --signoff $(ECO2_SIGNOFF) --out $(ECO2_HANDOFF)/pme_eco_note.rst

# Design rule check windows that hold changed wires, and the runs that checked
# them: the change's sign-off run and its further draws (--seed) on the same layout
ECO2_DRC_RUNS ?= $(ECO2_SIGNOFF) $(wildcard $(ECO2_SIGNOFF)_drc*)
.PHONY: eco2-drc-windows
eco2-drc-windows:
	$(or $(PYTHON_EXE),python3) eco2/drc_windows.py --changes $(ECO2_REPORTS)/masks_changes.txt \
	  --def $(ECO2_RESULTS)/6_final.def --runs $(ECO2_DRC_RUNS) --out $(ECO2_REPORTS)/drc_windows.rpt

# The 1.4 bench on the 1.1 RTL, a check of the bench: each run that holds
# LIMIT_HIT checks must fail on its first such check, and every other run pass
ECO2_OLD_RUNS := registers core_reset cfg_reset
.PHONY: eco2-bench-on-1.1
eco2-bench-on-1.1: $(ECO2_DESIGN) $(ECO_DESIGN)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [f.replace(sys.argv[2], sys.argv[3]) for f in d["files"]]; json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	  $(ECO2_DESIGN) $(ECO2_SOURCES)/rtl/ $(ECO_SOURCES)/rtl/ $(ECO2_DIR)/design_rtl_1.1.json
	signoff run signoff/pme_eco2_bench_1.1.toml --only design,bench --out $(BUILD)/signoff/pme_eco2_bench_1.1 \
	  > $(ECO2_DIR)/bench_on_1.1.log 2>&1 || true
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); items = r["checks"]["bench"]["items"]; \
	  failed = sorted(i["name"].split("=", 1)[1] for i in items if i["status"] != "pass" and i["name"].startswith("run/")); \
	  [print("eco2 bench on 1.1:", i["name"], i["status"], i.get("text", "")[:160]) for i in items if i["status"] != "pass"]; \
	  expected = sorted(sys.argv[2:]); print("eco2 bench on 1.1: runs failed", failed, "expected", expected); \
	  sys.exit(0 if failed == expected else 1)' $(BUILD)/signoff/pme_eco2_bench_1.1/report.json $(ECO2_OLD_RUNS)
	@echo "eco2 bench on 1.1: PASS, the LIMIT_HIT runs fail on the 1.1 RTL"

# Sign-off slack of each mode and corner on the base and after the change,
# from the two sign-off runs; moves of more than 2 ps are marked
.PHONY: eco2-signoff-slack
eco2-signoff-slack:
	python3 eco2/slack_compare.py --before $(BUILD)/signoff/pme_$(SPARE_NAME)/report.json \
	  --after $(ECO2_SIGNOFF)/report.json --out $(ECO2_SIGNOFF)_slack.rpt

# Registers that sign-off's port budgets of clk count from, in each mode and
# corner, on the base and after the change (from its effective constraints)
.PHONY: eco2-reference
eco2-reference:
	@for run in $(BUILD)/signoff/pme_$(SPARE_NAME) $(ECO2_SIGNOFF); do \
	  for sdc in $$run/timing/*/*/effective.sdc; do \
	    test -s $$sdc || { echo "eco2-reference: no effective constraints in $$run"; exit 1; }; \
	    ref=$$(grep -o -- '-clock \[get_clocks {clk}\].*-reference_pin \[get_pins {[^}]*}\]' $$sdc | sed 's/.*get_pins {\([^}]*\)}.*/\1/' | sort -u); \
	    test -n "$$ref" || { echo "eco2-reference: no reference pin of clk in $$sdc"; exit 1; }; \
	    echo "reference: $$(basename $$run) $$(basename $$(dirname $$(dirname $$sdc)))/$$(basename $$(dirname $$sdc)) $$ref"; \
	  done; \
	done
