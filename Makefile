# Corbina-PME build and checks

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CONFIG := signoff/pme.toml

include tools/tools.mk
-include flow/flow.mk

# sources, as the design description lists them
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES ?= $(call design_field,d["files"])
BENCH_TOP ?= $(call design_field,[d["bench"]["top"]])
BENCH_FILES ?= $(call design_field,d["bench"]["files"])
SIM_MODELS := $(wildcard tb/models/*.sv)
SDC_FUNC := constraints/pme_func.sdc

# content stamps
# build/stamps/NAME.sha, or NAME.sha in the folder given fourth, is rewritten only when the content
# of its inputs or its settings change, so a stage reruns on an edit and not on a checkout that
# only touches file dates.
define content_stamp
$(or $(4),$(BUILD)/stamps)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: released-sources help lint sim model cases cases-check synth equiv xcheck scan-shift bist-fault bist-fault-netlist early check-vt bench-signoff ci \
  signoff release final-checks base-final-checks eco-final-checks grade-final-checks spare-final-checks eco2-final-checks r15-final-checks FORCE

help:
	@echo "make lint | sim | model | cases | synth | equiv | xcheck | early | check-vt | ci | signoff | release | final-checks | handoff"

# lint
lint:
	@echo "lint: $(words $(RTL_FILES)) RTL files"
	@for file in rtl/*.sv; do \
	  case " $(RTL_FILES) " in *" $$file "*) ;; *) echo "lint: $$file is missing from design.json"; exit 1 ;; esac; \
	done
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Itb/models $(RTL_FILES) $(SIM_MODELS) --top-module pme
	@echo "lint: no errors"

# testbench runs, one for each plusargs entry of the design description
SIM_DIR := $(BUILD)/sim
SIM_PERIOD_NS := $(call design_field,[str(d["clocks"][0]["period_ns"])])

sim:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  echo "sim: $$name"; \
	  $(call simulate,$$log,$(BENCH_TOP),$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES),$$plusargs +period_ns=$(SIM_PERIOD_NS)) || true; \
	  if grep -q 'BENCH FAIL' $$log || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    echo "sim: $$name FAIL, see $$log"; tail -n 5 $$log; failed=1; \
	  else \
	    echo "sim: $$name PASS"; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed

# reference model
MODEL_TESTS ?= $(wildcard tests/model/test_*.py)
CASES_WRITE ?= python3 -m model.cases

model:
	@for test in $(MODEL_TESTS); do echo "model: $$test"; python3 $$test || exit 1; done

cases:
	$(CASES_WRITE)

cases-check:
	$(CASES_WRITE) --check

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pme.v

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FUNC) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl,$(RTL_FILES)))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files against $(SDC_FUNC)"
	@$(call synthesize,$(SYNTH_DIR),$(SDC_FUNC),$(RTL_FILES))
	@python3 tests/check_vt_mix.py $(SYNTH_NETLIST)

synth: $(SYNTH_NETLIST)

check-vt: $(SYNTH_NETLIST)
	python3 tests/check_vt_mix.py $(SYNTH_NETLIST)

# equivalence of a netlist with the RTL; the placed one in CI
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(BUILD)/equiv/$(basename $(notdir $(EQ_NETLIST)))

# A spare flop that holds a register is named in the environment's EQ_RENAME
# (CELL=REGISTER ...), not on make's command line, which would expand the $
# of the register's name
equiv: $(EQ_NETLIST)
	@$(call prove_equal,$(EQ_NETLIST),$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR)/stages)

# constraints and taps before routing, on a netlist or a placed DEF
EARLY_DB ?= $(SYNTH_NETLIST)

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB)

# sign-off groups that need only the sources
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)

# Sources of the recorded releases 1.0 and 1.1 (1.2 and 1.3 build from the 1.1
# sources). While they hold, CI runs their benches without the coverage and
# mutant draw, which make signoff and make release still run.
RELEASED_SOURCES := runs/released_sources.sha256
RELEASED_FILES = design.json $(shell find rtl tb -type f | sort) $(sort $(wildcard tests/cases/*.hex)) eco/match_limit.patch eco/design.py
released-sources:
	{ echo "# Written by make released-sources: sources and benches of releases 1.0 and 1.1"; \
	  sha256sum $(RELEASED_FILES); } > $(RELEASED_SOURCES)

# four-state check that no control output is unknown after reset
xcheck:
	$(xcheck_run)

# CI: sources, the flow through placement, equivalence, constraints and floorplan,
# and the flow of release 1.5 through placement with its early, floorplan and
# spare checks. CI builds no routed layout, so release 1.5 takes its pins from
# the placed 1.0 DEF, which holds the same pins as the routed 1.1 DEF (the ECO
# keeps every pin).
PLACED_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v

# scan chains of the placed netlist, shifted in the simulator
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= $(BUILD)/dft/scan_shift

scan-shift: $(SCAN_NETLIST)
	TEST_SIM=$(TEST_SIM) tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_DIR)

# memory BIST against injected faults, on the RTL and on a netlist, the synthesized one by default
BIST_NETLIST ?= $(SYNTH_NETLIST)
BIST_DIR ?= $(BUILD)/dft/bist_fault_netlist

bist-fault:
	TEST_SIM=$(TEST_SIM) tests/bist_fault/run.sh --out $(BUILD)/dft/bist_fault_rtl

bist-fault-netlist: $(BIST_NETLIST)
	TEST_SIM=$(TEST_SIM) tests/bist_fault/run.sh --netlist $(BIST_NETLIST) --out $(BIST_DIR)

ci:
	$(MAKE) lint
	$(MAKE) model
	@if sha256sum --quiet -c $(RELEASED_SOURCES); then checks=lock,design,bench; \
	  echo "ci: the sources of 1.0 and 1.1 are those released, so their benches run without coverage and mutants"; \
	else checks=lock,design,bench,coverage,mutants; echo "ci: the sources of 1.0 or 1.1 changed since their release"; fi; \
	$(MAKE) bench-signoff BENCH_CHECKS=$$checks && $(MAKE) eco-model && $(MAKE) eco-bench-signoff BENCH_CHECKS=$$checks
	$(MAKE) r15-model
	$(MAKE) r15-bench-signoff
	$(MAKE) r15-bench-on-1.4
	$(MAKE) xcheck
	$(MAKE) bist-fault
	$(MAKE) synth
	$(MAKE) layout-place
	$(MAKE) layout-def
	$(MAKE) scan-shift
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST)
	python3 tests/check_vt_mix.py $(PLACED_NETLIST)
	$(MAKE) early EARLY_DB=$(PLACED_DEF)
	$(MAKE) layout-check
	$(MAKE) r15-synth
	$(MAKE) r15-place GRADE_PIN_DEF=$(PLACED_DEF)
	$(MAKE) r15-def GRADE_PIN_DEF=$(PLACED_DEF)
	python3 tests/check_vt_mix.py $(R15_RESULTS)/3_place.v
	$(MAKE) r15-early GRADE_PIN_DEF=$(PLACED_DEF)
	$(MAKE) r15-check GRADE_PIN_DEF=$(PLACED_DEF)
	$(MAKE) r15-field-check GRADE_PIN_DEF=$(PLACED_DEF)
	$(MAKE) spare-used-faults-placed GRADE_PIN_DEF=$(PLACED_DEF) SPARE_RESULTS=$(R15_RESULTS)
	@echo "ci: PASS"

# sign-off
# make signoff builds from the sources to GDS, runs the whole sign-off on that
# layout and then the own checks on the routed netlist and DEF. Every step runs
# and leaves a row in one table, but nothing runs on a build that failed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?= --record -j $(SIGNOFF_JOBS)
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
STEPS_DIR ?= $(BUILD)/steps/$(LAYOUT_VARIANT)
STEPS_LANE ?=
STEPS_TABLE = $(STEPS_DIR)/steps$(STEPS_LANE).txt
STEPS_STOP = $(STEPS_DIR)/stopped$(STEPS_LANE)
SCAN_CHAINS := 16
BIST_MACROS := 10

# Steps call make through STEP_MAKE, so that make -n only prints them.
STEP_MAKE = $(MAKE) --no-print-directory

# Arguments: step, command, test of the step's log ($$log) after a zero exit, and
# "stop" for a build step that the later steps need.
run_step = @log=$(abspath $(STEPS_DIR))/$(1).log; start=$$(date +%s); result=FAIL; \
  if [ -e $(STEPS_STOP) ]; then log="not run, the build failed"; \
  else echo "steps: $(1), log in $$log"; if ( set -x; $(2) ) 2>&1 | tee $$log && $(3); then result=PASS; fi; fi; \
  $(if $(4),[ $$result = PASS ] || touch $(STEPS_STOP);) \
  printf '%-14s %-6s %8d  %s\n' $(1) $$result $$(( $$(date +%s) - start )) "$$log" >> $(STEPS_TABLE); \
  echo "steps: $(1) $$result"

start_steps = @rm -rf $(STEPS_DIR); mkdir -p $(STEPS_DIR); \
  printf '%-14s %-6s %8s  %s\n' step result seconds log > $(STEPS_TABLE)
start_lane = @mkdir -p $(STEPS_DIR); rm -f $(STEPS_STOP); : > $(STEPS_TABLE)

# Arguments: target name
print_steps = @echo; echo "$(1): steps of layout $(LAYOUT_VARIANT), kept in $(STEPS_TABLE)"; cat $(STEPS_TABLE); \
  if grep -q '^[^ ]* *FAIL ' $(STEPS_TABLE); then echo "$(1): FAIL"; exit 1; fi; echo "$(1): PASS"

# passing results of the own checks
signoff_passed = tail -n 1 $$log | grep -Eq '^SIGNOFF PASS( |$$)'
scan_passed = [ "$$(grep -c '^scan shift: chain .* PASS' $$log)" = $(SCAN_CHAINS) ] && grep -qx 'scan shift: PASS' $$log
bist_passed = grep -Eq '^bist fault: macros flagged $(BIST_MACROS) of $(BIST_MACROS) by register start, \
  $(BIST_MACROS) of $(BIST_MACROS) by pin start, [1-9][0-9]* clean runs passed' $$log && grep -qx 'bist fault: PASS' $$log
handoff_passed = [ "$$(tail -q -n 1 $(subst $(HANDOFF_DIR)/,$(1)/,$(HANDOFF_CHECKS)) $(addprefix $(1)/reports/,$(2)) | grep -cx PASS)" = \
  $(words $(HANDOFF_CHECKS) $(2)) ]

# Own checks of one design. Arguments: step prefix, routed netlist, layout
# variant, RTL files, synthesis stages, hand-off folder, sign-off run folder,
# the make variables of a design with settings of its own, the hand-off's
# reports of checks that such settings add, and the spare flops that hold
# registers (EQ_RENAME).
define own_checks
$(call run_step,$(1)equivalence,EQ_RENAME='$(10)' $(STEP_MAKE) equiv EQ_NETLIST=$(2) EQ_DIR=$(STEPS_DIR)/$(1)equiv RTL_FILES="$(4)" SYNTH_DIR=$(dir $(5)),grep -qx 'equivalence: PASS' $$log)
$(call run_step,$(1)scan-shift,$(STEP_MAKE) scan-shift SCAN_NETLIST=$(2) SCAN_DIR=$(STEPS_DIR)/$(1)scan_shift,$(scan_passed))
$(call run_step,$(1)bist-fault,$(STEP_MAKE) bist-fault-netlist BIST_NETLIST=$(2) BIST_DIR=$(STEPS_DIR)/$(1)bist_fault,$(bist_passed))
$(call run_step,$(1)xcheck,$(xcheck_run) $(4),grep -qx 'xcheck: PASS' $$log)
$(call run_step,$(1)vt-mix,python3 tests/check_vt_mix.py $(2),grep -q '^check_vt_mix: PASS' $$log)
$(call run_step,$(1)layout-check,$(STEP_MAKE) layout-check LAYOUT_VARIANT=$(3) LAYOUT_STAGE=6_final $(8),tail -n 1 $$log | grep -qx PASS)
$(call run_step,$(1)layout-clock,$(STEP_MAKE) layout-clock LAYOUT_VARIANT=$(3) LAYOUT_STAGE=6_final $(8),[ "$$(grep -cx PASS $$log)" = 2 ])
$(call run_step,$(1)handoff,$(STEP_MAKE) handoff LAYOUT_VARIANT=$(3) HANDOFF_DIR=$(6) HANDOFF_SIGNOFF=$(7) $(8),$(call handoff_passed,$(6),$(9)))
endef

# own checks of 1.0, of the ECO, of the grade and of the base with spares
base_checks = $(call own_checks,,$(FINAL_NETLIST),$(LAYOUT_VARIANT),$(RTL_FILES),$(SYNTH_DIR)/stages,$(BUILD)/handoff,$(BUILD)/signoff/pme)
eco_checks = $(call own_checks,eco-,$(ECO_RESULTS)/6_final.v,$(ECO_NAME),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR)/stages,$(BUILD)/handoff_$(ECO_NAME),$(BUILD)/signoff/pme_$(ECO_NAME))
grade_checks = $(call own_checks,grade-,$(GRADE_RESULTS)/6_final.v,$(GRADE_NAME),$(ECO_RTL_FILES),$(GRADE_SYNTH_DIR)/stages,$(BUILD)/handoff_$(GRADE_NAME),$(BUILD)/signoff/pme_$(GRADE_NAME),$(GRADE_VARS),abstract_check.rpt)
define spare_checks
$(call own_checks,spare-,$(SPARE_RESULTS)/6_final.v,$(SPARE_NAME),$(ECO_RTL_FILES),$(GRADE_SYNTH_DIR)/stages,$(BUILD)/handoff_$(SPARE_NAME),$(BUILD)/signoff/pme_$(SPARE_NAME),$(SPARE_VARS) HANDOFF_SPARES=1,abstract_check.rpt spare_check.rpt)
$(call run_step,spare-field,$(STEP_MAKE) spare-field-check SPARE_ROUTED=1,tail -n 1 $$log | grep -qx PASS)
endef

# own checks of the limit-hit change, whose hand-off also holds its abstract and
# timing models to 1.3's and marks the used spares
define eco2_checks
$(call own_checks,eco2-,$(ECO2_RESULTS)/6_final.v,$(ECO2_NAME),$(ECO2_RTL_FILES),$(ECO2_SYNTH_DIR)/stages,$(ECO2_HANDOFF),$(ECO2_SIGNOFF),$(ECO2_VARS),abstract_check.rpt spare_check.rpt models_check.rpt,$(ECO2_RENAME))
$(call run_step,eco2-hold,$(STEP_MAKE) eco2-hold,true)
$(call run_step,eco2-spares,$(STEP_MAKE) eco2-spare-check,tail -n 1 $$log | grep -qx PASS)
$(call run_step,eco2-masks,$(STEP_MAKE) eco2-masks,grep -q '^masks: PASS' $$log)
$(call run_step,eco2-slack,$(STEP_MAKE) eco2-slack,true)
$(call run_step,eco2-note,$(STEP_MAKE) eco2-note,test -s $(ECO2_HANDOFF)/pme_eco_note.rst)
endef

# own checks of release 1.5, whose hand-off holds its abstract to 1.1's and
# lists its spares, the spare field check on the routed layout, and the
# abstract's keep-out check on faulty copies of its abstract
define r15_checks
$(call own_checks,r15-,$(R15_RESULTS)/6_final.v,$(R15_NAME),$(R15_RTL_FILES),$(R15_SYNTH_DIR)/stages,$(R15_HANDOFF),$(R15_SIGNOFF),$(R15_VARS),abstract_check.rpt spare_check.rpt)
$(call run_step,r15-field,$(STEP_MAKE) r15-field-check R15_ROUTED=1,tail -n 1 $$log | grep -qx PASS)
$(call run_step,r15-abstract-faults,$(R15_LAYOUT) handoff-abstract-fault HANDOFF_DIR=$(R15_HANDOFF),grep -qx 'abstract faults: PASS' $$log)
endef

# make release is the same with the release bars, from a clean checkout and an
# empty build folder; FORCE_RELEASE=1 starts it anyway
release: SIGNOFF_MODE := --release

# A release compares its figures with runs/signoff.csv, which an earlier
# make signoff wrote, so it records nothing itself.
release: SIGNOFF_ARGS = -j $(SIGNOFF_JOBS)
signoff: SIGNOFF_ARGS = --record -j $(SIGNOFF_JOBS)

# Release 1.5 takes its pins and the abstract that its own must equal from
# the routed ECO, so 1.0, the ECO and the ECO's abstract are built first, then
# the 1.5 layout, its sign-off and its own checks. The layouts of 1.2 to 1.4
# are not built here (runs/release.rst names the commit that builds them).
ECO_ABSTRACT = $(BUILD)/handoff_$(ECO_NAME)/pme.lef

signoff release:
	@if [ $@ = release ] && [ "$(FORCE_RELEASE)" != 1 ]; then \
	  changes=$$(git status --porcelain 2>&1) || changes="not a git checkout"; \
	  if [ -n "$$changes" ]; then \
	    echo "release: the work tree is not a clean checkout (git status), set FORCE_RELEASE=1 to start anyway"; exit 1; fi; \
	  if [ -n "$$(ls -A $(BUILD)/ 2>/dev/null)" ]; then \
	    echo "release: $(BUILD)/ is not empty, set FORCE_RELEASE=1 to start anyway"; exit 1; fi; \
	fi
	$(start_steps)
	$(call run_step,synthesis,$(STEP_MAKE) synth,true,stop)
	$(call run_step,layout,$(STEP_MAKE) layout,test -s $(LAYOUT_RESULTS)/6_final.gds,stop)
	$(call run_step,eco,$(STEP_MAKE) eco,test -s $(ECO_RESULTS)/6_final.gds,stop)
	$(call run_step,eco-abstract,$(STEP_MAKE) $(ECO_ABSTRACT) LAYOUT_VARIANT=$(ECO_NAME) HANDOFF_DIR=$(BUILD)/handoff_$(ECO_NAME),test -s $(ECO_ABSTRACT),stop)
	$(call run_step,r15,$(STEP_MAKE) r15-layout,test -s $(R15_RESULTS)/6_final.gds,stop)
	$(call run_step,databases,sha256sum $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(R15_RESULTS)/6_final.odb $(R15_RESULTS)/6_final.def,true)
	$(call run_step,r15-signoff,signoff run $(R15_CONFIG) --out $(R15_SIGNOFF) $(SIGNOFF_MODE) $(SIGNOFF_ARGS),$(signoff_passed))
	$(r15_checks)
	$(call print_steps,$@)

# own checks of 1.0 and of the ECO alone, on their routed layouts and sign-off runs
base-final-checks: STEPS_DIR = $(BUILD)/steps/base_checks
base-final-checks:
	$(start_steps)
	$(base_checks)
	$(call print_steps,$@)

eco-final-checks: STEPS_DIR = $(BUILD)/steps/$(ECO_NAME)
eco-final-checks:
	$(start_steps)
	$(eco_checks)
	$(call print_steps,$@)

# own checks of the grade alone, on its routed layout and its sign-off run
grade-final-checks: STEPS_DIR = $(BUILD)/steps/$(GRADE_NAME)
grade-final-checks:
	$(start_steps)
	$(grade_checks)
	$(call print_steps,$@)

# own checks of the base with spares alone
spare-final-checks: STEPS_DIR = $(BUILD)/steps/$(SPARE_NAME)
spare-final-checks:
	$(start_steps)
	$(spare_checks)
	$(call print_steps,$@)

# own checks of the limit-hit change alone
eco2-final-checks: STEPS_DIR = $(BUILD)/steps/$(ECO2_NAME)
eco2-final-checks:
	$(start_steps)
	$(eco2_checks)
	$(call print_steps,$@)

# own checks of release 1.5 alone
r15-final-checks: STEPS_DIR = $(BUILD)/steps/$(R15_NAME)
r15-final-checks:
	$(start_steps)
	$(r15_checks)
	$(call print_steps,$@)

# own checks of the released layout alone, once it is built
final-checks:
	$(start_steps)
	$(r15_checks)
	$(call print_steps,$@)

include flow/handoff.mk
include flow/pictures.mk
include eco/eco.mk
include grade/grade.mk
include spare/spare.mk
include spare/trial.mk
include eco2/eco2.mk
include eco2/masks.mk
include r15/r15.mk
