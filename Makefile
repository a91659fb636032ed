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
# build/stamps/NAME.sha is rewritten only when the content of its inputs or its settings change,
# so a stage reruns on an edit and not on a checkout that only touches file dates.
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: help lint sim model cases cases-check synth equiv xcheck scan-shift bist-fault bist-fault-netlist early check-vt bench-signoff ci signoff FORCE

help:
	@echo "make lint | sim | model | cases | synth | equiv | xcheck | early | check-vt | ci | signoff | handoff"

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
	@for test in $(MODEL_TESTS); do echo "model: $$test"; python3 $$test; done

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

equiv: $(EQ_NETLIST)
	@$(call prove_equal,$(EQ_NETLIST),$(EQ_DIR),$(RTL_FILES),$(SYNTH_DIR)/stages)

# constraints and taps before routing, on a netlist or a placed DEF
EARLY_DB ?= $(SYNTH_NETLIST)

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB)

# sign-off groups that need only the sources
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# four-state check that no control output is unknown after reset
xcheck:
	$(xcheck_run)

# CI: sources, the flow through placement, equivalence, constraints and floorplan
PLACED_DEF ?= $(LAYOUT_RESULTS)/3_place.def
PLACED_NETLIST ?= $(LAYOUT_RESULTS)/3_place.v

# scan chains of the placed netlist, shifted in the simulator
SCAN_NETLIST ?= $(PLACED_NETLIST)

scan-shift: $(SCAN_NETLIST)
	TEST_SIM=$(TEST_SIM) tests/scan_shift/run.sh $(SCAN_NETLIST) $(BUILD)/dft/scan_shift

# memory BIST against injected faults, on the RTL and on the synthesized netlist
bist-fault:
	TEST_SIM=$(TEST_SIM) tests/bist_fault/run.sh --out $(BUILD)/dft/bist_fault_rtl

bist-fault-netlist: $(SYNTH_NETLIST)
	TEST_SIM=$(TEST_SIM) tests/bist_fault/run.sh --netlist $(SYNTH_NETLIST) --out $(BUILD)/dft/bist_fault_netlist

ci:
	$(MAKE) lint
	$(MAKE) model
	$(MAKE) bench-signoff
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
	@echo "ci: PASS"

# whole sign-off run, after the full layout
signoff:
	$(MAKE) synth
	$(MAKE) layout
	signoff run $(SIGNOFF_CONFIG)

include flow/handoff.mk
include flow/pictures.mk
