# Hand-off views and reports

# Every view and report comes from one routed database, each in a session of
# its own, and everything that is timed has one corner loaded.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_DB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_DEF ?= $(dir $(HANDOFF_DB))6_final.def
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/pme
HANDOFF_THREADS ?= 4
HANDOFF_ARC_LIMIT ?= 10
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_TIMING_SCRIPT := flow/handoff_timing.tcl
HANDOFF_SIGNOFF_SCRIPT := flow/handoff_signoff.py
HANDOFF_CLOCK_SCRIPT := tests/clock_report.tcl
HANDOFF_VARS := $(HANDOFF_DIR)/work/vars.tcl
HANDOFF_MODES := func shift
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/work/model_$(1).sdc
HANDOFF_FUNC_MODELS := $(addprefix $(HANDOFF_DIR)/pme_,ss.lib ff.lib tt.lib)
HANDOFF_SHIFT_MODELS := $(addprefix $(HANDOFF_DIR)/pme_shift_,ss.lib ff.lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/pme,.gds .lef .v _physical.v _ss.spef _ff.spef .sdc _scan_chains.txt) \
  $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_INPUTS := $(HANDOFF_STAMPS)/handoff.sha $(HANDOFF_VARS)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss ff,\
  $(HANDOFF_REPORTS)/timing_$(mode)_$(corner).rpt $(HANDOFF_REPORTS)/ports_$(mode)_$(corner).rpt))
HANDOFF_REPORT_FILES := $(HANDOFF_REPORTS)/source.txt $(HANDOFF_TIMING) \
  $(addprefix $(HANDOFF_REPORTS)/,clocks_ss.rpt clocks_ff.rpt power.rpt ir.rpt)
HANDOFF_CHECKS := $(addprefix $(HANDOFF_REPORTS)/,view_check.rpt arcs_ss.rpt arcs_ff.rpt arcs_shift_ss.rpt arcs_shift_ff.rpt \
  abstract_keepout.rpt)
# Constraints of each mode; a design with constraints of its own sets SDC_FUNC
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = constraints/pme_shift.sdc
# An abstract that this one must equal, for a layout that takes another's slot
HANDOFF_ABSTRACT_FROM ?=
HANDOFF_CHECKS += $(if $(HANDOFF_ABSTRACT_FROM),$(HANDOFF_REPORTS)/abstract_check.rpt)
# A hand-off whose timing models these must match, for a metal-only change
HANDOFF_MODELS_FROM ?=
HANDOFF_MODELS = $(HANDOFF_FUNC_MODELS) $(HANDOFF_SHIFT_MODELS)
HANDOFF_MODELS_OLD = $(if $(HANDOFF_MODELS_FROM),$(addprefix $(HANDOFF_MODELS_FROM)/,$(notdir $(HANDOFF_MODELS))))
HANDOFF_CHECKS += $(if $(HANDOFF_MODELS_FROM),$(HANDOFF_REPORTS)/models_check.rpt)
# A spare list and its check, for a layout with spare cells; a layout changed
# by metal alone names its list of used spares, whose roles the spare list marks
HANDOFF_SPARES ?=
HANDOFF_SPARES_USED ?=
ifneq ($(HANDOFF_SPARES),)
HANDOFF_SPARE_LIST := $(HANDOFF_DIR)/pme_spares.csv
HANDOFF_VIEWS += $(HANDOFF_SPARE_LIST)
HANDOFF_CHECKS += $(HANDOFF_REPORTS)/spare_check.rpt
endif

# The stamps stay in the hand-off folder, so that the hand-offs of two layouts
# in one build folder do not rewrite each other's views.
$(eval $(call content_stamp,handoff,$(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SCRIPT),$(HANDOFF_DB),$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,handoff_timing,$(HANDOFF_TIMING_SCRIPT) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode))) /opt/signoff/sdc.tcl,$(HANDOFF_MODES),$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,handoff_clocks,$(HANDOFF_CLOCK_SCRIPT) $(SDC_FUNC),clocks,$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,handoff_check,$(HANDOFF_DEF),$(HANDOFF_DEF) $(HANDOFF_ARC_LIMIT),$(HANDOFF_STAMPS)))
$(eval $(call content_stamp,handoff_signoff,$(HANDOFF_SIGNOFF_SCRIPT) $(HANDOFF_DEF) $(addprefix $(HANDOFF_SIGNOFF)/,\
  report.json power/instances.tsv ir/VDD.voltage.csv ir/VSS.voltage.csv),$(HANDOFF_SIGNOFF),$(HANDOFF_STAMPS)))

# Arguments: log name. The caller puts PME_VIEW, PME_OUT and the rest in front.
handoff_run = PME_DB=$(HANDOFF_DB) PME_VARS=$(HANDOFF_VARS) PME_THREADS=$(HANDOFF_THREADS) \
  $(PNR_EXE) -exit $(HANDOFF_SCRIPT) 2>&1 | tee $(HANDOFF_DIR)/work/$(1).log | grep -E '^handoff:|Error|ERROR'

.PHONY: handoff handoff-excerpts

# The reports come ahead of the checks, so that a failed check leaves them all written.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORT_FILES) $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_REPORT_FILES) $(HANDOFF_CHECKS)

# Key the settings and constraints by content
$(eval $(call content_stamp,handoff_sources,$(LAYOUT_CONFIG) $(SDC_FUNC) $(HANDOFF_SDC_shift) /opt/signoff/sdc.tcl,\
  $(LAYOUT_VARIANT),$(HANDOFF_STAMPS)))

# Take the corner library lists from the platform
$(HANDOFF_VARS): $(HANDOFF_STAMPS)/handoff_sources.sha
	@mkdir -p $(@D)
	$(LAYOUT_MAKE) OBJECTS_DIR=$(abspath $(@D)) vars > /dev/null

# Drop the input drivers for the timing models
# The model would count the clock port's driver into every arc.
$(call HANDOFF_MODEL_SDC,func): $(HANDOFF_STAMPS)/handoff_sources.sha
	@mkdir -p $(@D)
	{ echo "# Written by flow/handoff.mk from $(SDC_FUNC) without set_driving_cell"; \
	  sed '/^[[:space:]]*set_driving_cell/d' $(SDC_FUNC); } > $@
	@if grep -n '^[[:space:]]*set_driving_cell' $@; then echo "handoff: $@ still sets a driving cell"; exit 1; fi

# Free scan_en in the shift model as well
# The tester switches scan_en between shift and capture, so the top must time
# it like any other input. test_mode stays held, since it is static for a test.
$(call HANDOFF_MODEL_SDC,shift): $(HANDOFF_STAMPS)/handoff_sources.sha
	@mkdir -p $(@D)
	{ echo "# Written by flow/handoff.mk from $(HANDOFF_SDC_shift) without set_driving_cell, and with"; \
	  echo "# scan_en free for the shift timing model"; \
	  sed -e '/^[[:space:]]*set_driving_cell/d' \
	    -e 's/^set_case_analysis 1 \[get_ports {test_mode scan_en}\]$$/set_case_analysis 1 [get_ports test_mode]/' \
	    $(HANDOFF_SDC_shift); } > $@
	@if grep -n '^[[:space:]]*set_driving_cell' $@; then echo "handoff: $@ still sets a driving cell"; exit 1; fi
	@if [ "$$(grep -c '^set_case_analysis' $@)" != 1 ] || ! grep -qx 'set_case_analysis 1 \[get_ports test_mode\]' $@; then \
	  echo "handoff: $@ does not hold test_mode alone"; exit 1; fi

$(HANDOFF_DIR)/pme.gds: $(HANDOFF_STAMPS)/handoff.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Copy the stitch record, each chain's flip-flops from scan_in to scan_out
$(HANDOFF_DIR)/pme_scan_chains.txt: $(HANDOFF_STAMPS)/handoff.sha
	@mkdir -p $(@D)
	cp $(dir $(HANDOFF_DB))scan_chains.txt $@

$(HANDOFF_DIR)/pme.lef: $(HANDOFF_INPUTS)
	PME_VIEW=lef PME_OUT=$@ $(call handoff_run,lef)

$(HANDOFF_DIR)/pme.v: $(HANDOFF_INPUTS)
	PME_VIEW=netlist PME_OUT=$@ $(call handoff_run,netlist)

$(HANDOFF_DIR)/pme_physical.v: $(HANDOFF_INPUTS)
	PME_VIEW=physical_netlist PME_OUT=$@ $(call handoff_run,physical_netlist)

$(HANDOFF_DIR)/pme.sdc: $(HANDOFF_INPUTS) $(HANDOFF_STAMPS)/handoff_sources.sha
	PME_VIEW=sdc PME_CORNER=ss PME_SDC=$(SDC_FUNC) PME_OUT=$@ $(call handoff_run,sdc)

$(HANDOFF_DIR)/pme_%.spef: $(HANDOFF_INPUTS)
	PME_VIEW=spef PME_CORNER=$* PME_OUT=$@ $(call handoff_run,spef_$*)

# Write a timing model of each mode and corner
$(HANDOFF_FUNC_MODELS): $(HANDOFF_DIR)/pme_%.lib: $(HANDOFF_INPUTS) $(call HANDOFF_MODEL_SDC,func)
	PME_VIEW=lib PME_CORNER=$* PME_LIBRARY=pme_$* PME_SDC=$(call HANDOFF_MODEL_SDC,func) PME_OUT=$@ \
	  $(call handoff_run,lib_$*)

$(HANDOFF_SHIFT_MODELS): $(HANDOFF_DIR)/pme_shift_%.lib: $(HANDOFF_INPUTS) $(call HANDOFF_MODEL_SDC,shift)
	PME_VIEW=lib PME_CORNER=$* PME_LIBRARY=pme_shift_$* PME_SDC=$(call HANDOFF_MODEL_SDC,shift) PME_OUT=$@ \
	  $(call handoff_run,lib_shift_$*)

# Name the database, the sign-off run and the commit behind the reports
$(HANDOFF_REPORTS)/source.txt: $(HANDOFF_STAMPS)/handoff.sha $(HANDOFF_STAMPS)/handoff_signoff.sha
	@mkdir -p $(@D)
	{ echo "database $(abspath $(HANDOFF_DB)) sha256 $$(sha256sum < $(HANDOFF_DB) | cut -c 1-16)"; \
	  echo "def $(abspath $(HANDOFF_DEF)) sha256 $$(sha256sum < $(HANDOFF_DEF) | cut -c 1-16)"; \
	  echo "signoff $(abspath $(HANDOFF_SIGNOFF))"; \
	  echo "commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- flow constraints tests/clock_report.tcl \
	    | grep -q . && echo ' with local changes')"; \
	} > $@
	@cat $@

# Time each mode, setup at SS and hold at FF
# The stem is MODE_CORNER. One session writes the timing and the port report.
$(HANDOFF_REPORTS)/timing_%.rpt $(HANDOFF_REPORTS)/ports_%.rpt: $(HANDOFF_STAMPS)/handoff_timing.sha \
  $(HANDOFF_INPUTS) $(HANDOFF_DIR)/pme_ss.spef $(HANDOFF_DIR)/pme_ff.spef
	@mkdir -p $(@D)
	PME_MODE=$(word 1,$(subst _, ,$*)) PME_CORNER=$(word 2,$(subst _, ,$*)) \
	  PME_SDC=$(HANDOFF_SDC_$(word 1,$(subst _, ,$*))) PME_SPEF=$(HANDOFF_DIR)/pme_$(word 2,$(subst _, ,$*)).spef \
	  PME_REPORT=$(HANDOFF_REPORTS)/timing_$*.rpt PME_PORTS=$(HANDOFF_REPORTS)/ports_$*.rpt \
	  PME_WORK=$(HANDOFF_DIR)/work PME_DB=$(HANDOFF_DB) PME_VARS=$(HANDOFF_VARS) PME_THREADS=$(HANDOFF_THREADS) \
	  $(PNR_EXE) -exit $(HANDOFF_TIMING_SCRIPT) 2>&1 | tee $(HANDOFF_DIR)/work/timing_$*.log | grep -E '^handoff:|Error|ERROR'

# Report clock insertion and skew at each corner
# The script judges the tree too. It writes into the work folder, so that a
# failing tree leaves its report there and no report in the hand-off.
$(HANDOFF_REPORTS)/clocks_%.rpt: $(HANDOFF_STAMPS)/handoff_clocks.sha $(HANDOFF_INPUTS) $(HANDOFF_DIR)/pme_%.spef
	@mkdir -p $(@D)
	@rm -f $@
	PME_CORNER=$(if $(filter ss,$*),slow,fast) PME_SDC=$(SDC_FUNC) PME_SPEF=$(HANDOFF_DIR)/pme_$*.spef \
	  PME_REPORT=$(HANDOFF_DIR)/work/clocks_$*.rpt PME_DB=$(HANDOFF_DB) PME_VARS=$(HANDOFF_VARS) \
	  $(PNR_EXE) -exit $(HANDOFF_CLOCK_SCRIPT) 2>&1 | tee $(HANDOFF_DIR)/work/clocks_$*.log | grep -E '^clock:|FAIL|Error|ERROR'
	cp $(HANDOFF_DIR)/work/clocks_$*.rpt $@

# Take power and supply drop from the sign-off run
$(HANDOFF_REPORTS)/power.rpt $(HANDOFF_REPORTS)/ir.rpt &: $(HANDOFF_STAMPS)/handoff_signoff.sha
	@mkdir -p $(@D)
	python3 $(HANDOFF_SIGNOFF_SCRIPT) --run $(HANDOFF_SIGNOFF) --def $(HANDOFF_DEF) \
	  --power $(HANDOFF_REPORTS)/power.rpt --ir $(HANDOFF_REPORTS)/ir.rpt

# Check each view against its source
# A check's report enters the hand-off only once the check has passed.
$(HANDOFF_REPORTS)/view_check.rpt: $(HANDOFF_VIEWS) $(HANDOFF_STAMPS)/handoff_check.sha
	@mkdir -p $(@D)
	@rm -f $@
	PME_VIEW=check PME_LEF=$(HANDOFF_DIR)/pme.lef PME_DEF=$(HANDOFF_DEF) PME_LIB_SS=$(HANDOFF_DIR)/pme_ss.lib \
	  PME_LIB_FF=$(HANDOFF_DIR)/pme_ff.lib PME_LIB_TT=$(HANDOFF_DIR)/pme_tt.lib \
	  PME_LIB_SHIFT_SS=$(HANDOFF_DIR)/pme_shift_ss.lib PME_LIB_SHIFT_FF=$(HANDOFF_DIR)/pme_shift_ff.lib \
	  PME_NETLIST=$(HANDOFF_DIR)/pme.v \
	  PME_PHYSICAL_NETLIST=$(HANDOFF_DIR)/pme_physical.v PME_REPORT=$(HANDOFF_DIR)/work/view_check.rpt \
	  $(call handoff_run,check)
	cp $(HANDOFF_DIR)/work/view_check.rpt $@

# Compare each model with the block's own timing in its mode
# The stem is the model's name after pme_, and its mode is shift or func.
$(addprefix $(HANDOFF_REPORTS)/arcs_,ss.rpt ff.rpt shift_ss.rpt shift_ff.rpt): $(HANDOFF_REPORTS)/arcs_%.rpt: \
  $(HANDOFF_INPUTS) $(HANDOFF_STAMPS)/handoff_check.sha $(HANDOFF_DIR)/pme_%.lib \
  $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_MODEL_SDC,$(mode))) $(HANDOFF_DIR)/pme_ss.spef $(HANDOFF_DIR)/pme_ff.spef
	@mkdir -p $(@D)
	@rm -f $@
	PME_VIEW=arcs PME_MODE=$(if $(filter shift_%,$*),shift,func) PME_CORNER=$(lastword $(subst _, ,$*)) \
	  PME_SDC=$(call HANDOFF_MODEL_SDC,$(if $(filter shift_%,$*),shift,func)) PME_LIB=$(HANDOFF_DIR)/pme_$*.lib \
	  PME_SPEF=$(HANDOFF_DIR)/pme_$(lastword $(subst _, ,$*)).spef PME_REPORT=$(HANDOFF_DIR)/work/arcs_$*.rpt \
	  PME_ARC_LIMIT=$(HANDOFF_ARC_LIMIT) $(call handoff_run,arcs_$*)
	cp $(HANDOFF_DIR)/work/arcs_$*.rpt $@

# Compare the abstract with the one whose slot this layout takes
$(HANDOFF_REPORTS)/abstract_check.rpt: $(HANDOFF_DIR)/pme.lef $(HANDOFF_ABSTRACT_FROM) tests/check_abstract.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 tests/check_abstract.py --lef $(HANDOFF_DIR)/pme.lef --reference $(HANDOFF_ABSTRACT_FROM) \
	  --report $(HANDOFF_DIR)/work/abstract_check.rpt
	cp $(HANDOFF_DIR)/work/abstract_check.rpt $@

# Check the abstract over the sensor's keep-out against the routed DEF
$(HANDOFF_REPORTS)/abstract_keepout.rpt: $(HANDOFF_DIR)/pme.lef $(HANDOFF_STAMPS)/handoff_check.sha $(HANDOFF_VARS) \
  tests/check_abstract_keepout.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 tests/check_abstract_keepout.py --lef $(HANDOFF_DIR)/pme.lef --def $(HANDOFF_DEF) --vars $(HANDOFF_VARS) \
	  --report $(HANDOFF_DIR)/work/abstract_keepout.rpt
	cp $(HANDOFF_DIR)/work/abstract_keepout.rpt $@

# Run the keep-out check on faulty copies of the abstract
# Each case must fail on exactly the checks listed, and the unchanged copy must pass.
HANDOFF_FAULT_DIR = $(HANDOFF_DIR)/work/abstract_faults
handoff_fault_none :=
handoff_fault_bloat := keep-out landing M8 path
handoff_fault_lower := keep-out path
handoff_fault_landing := landing path
handoff_fault_m8-solid := M8 path
handoff_fault_m8-missing := M8
handoff_fault_outline := outline
HANDOFF_FAULT_CASES := none bloat lower landing m8-solid m8-missing outline
handoff_fault_check = python3 tests/check_abstract_keepout.py --def $(HANDOFF_DEF) --vars $(HANDOFF_VARS)

define handoff_fault_run
$(handoff_fault_check) --lef $(HANDOFF_DIR)/pme.lef --write-fault $(1) --out $(HANDOFF_FAULT_DIR)/$(1).lef \
  > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1 || { echo "abstract faults: $(1) was not written"; bad=$$((bad + 1)); }; \
$(handoff_fault_check) --lef $(HANDOFF_FAULT_DIR)/$(1).lef --report $(HANDOFF_FAULT_DIR)/$(1).rpt \
  >> $(HANDOFF_FAULT_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
failed=$$(awk '$$1 == "check" && $$3 == "FAIL" {print $$2}' $(HANDOFF_FAULT_DIR)/$(1).rpt 2>/dev/null | xargs); \
verdict=$$(tail -n 1 $(HANDOFF_FAULT_DIR)/$(1).rpt 2>/dev/null); \
if [ "$$failed" = "$(strip $(handoff_fault_$(1)))" ] && [ $$status = $(if $(handoff_fault_$(1)),1,0) ] && \
  [ "$$verdict" = $(if $(handoff_fault_$(1)),FAIL,PASS) ]; then \
  echo "abstract faults: $(1) $(if $(handoff_fault_$(1)),fails on $$failed,passes)"; \
else echo "abstract faults: $(1) must $(if $(handoff_fault_$(1)),fail on $(strip $(handoff_fault_$(1))),pass), \
  not '$$failed' (exit $$status, $$verdict)"; bad=$$((bad + 1)); fi
endef

.PHONY: handoff-abstract-fault
handoff-abstract-fault: $(HANDOFF_DIR)/pme.lef $(HANDOFF_VARS) $(HANDOFF_STAMPS)/handoff_check.sha
	@rm -rf $(HANDOFF_FAULT_DIR)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@bad=0; $(foreach case,$(HANDOFF_FAULT_CASES),$(call handoff_fault_run,$(case));) \
	  if [ $$bad = 0 ]; then echo "abstract faults: PASS"; \
	  else echo "abstract faults: FAIL, $$bad of $(words $(HANDOFF_FAULT_CASES)) cases"; exit 1; fi

# Compare every timing model with the same model of the layout that this one changes
# The stamp runs the check again when the reference folder or the limit changes.
$(eval $(call content_stamp,handoff_models,tests/compare_models.py,$(HANDOFF_MODELS_FROM) $(HANDOFF_ARC_LIMIT),$(HANDOFF_STAMPS)))
$(HANDOFF_REPORTS)/models_check.rpt: $(HANDOFF_MODELS) $(HANDOFF_MODELS_OLD) $(HANDOFF_STAMPS)/handoff_models.sha
	@mkdir -p $(@D) $(HANDOFF_DIR)/work
	@rm -f $@
	python3 tests/compare_models.py --old $(HANDOFF_MODELS_OLD) --new $(HANDOFF_MODELS) \
	  --limit-ps $(HANDOFF_ARC_LIMIT) --report $(HANDOFF_DIR)/work/models_check.rpt
	cp $(HANDOFF_DIR)/work/models_check.rpt $@

ifneq ($(HANDOFF_SPARES),)
HANDOFF_SPARE_USED_ARGS := $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED))

# Write the spare list from the routed DEF
$(HANDOFF_SPARE_LIST): $(HANDOFF_STAMPS)/handoff_check.sha $(HANDOFF_SPARES_USED)
	@mkdir -p $(@D)
	python3 tests/check_spares.py --routed $(HANDOFF_DEF) --write-list $@ $(HANDOFF_SPARE_USED_ARGS)

# Compare the spare list with the DEF, both ways
$(HANDOFF_REPORTS)/spare_check.rpt: $(HANDOFF_SPARE_LIST) $(HANDOFF_STAMPS)/handoff_check.sha tests/check_spares.py \
  $(HANDOFF_SPARES_USED)
	@mkdir -p $(@D) $(HANDOFF_DIR)/work
	@rm -f $@
	python3 tests/check_spares.py --routed $(HANDOFF_DEF) --check-list $(HANDOFF_SPARE_LIST) \
	  $(HANDOFF_SPARE_USED_ARGS) --report $(HANDOFF_DIR)/work/spare_check.rpt
	cp $(HANDOFF_DIR)/work/spare_check.rpt $@
endif

# Write the excerpts of the run record from the reports
# A failed check is recorded as failed from its report in the work folder.
# The ECO's excerpts go to their own record:
#   make handoff-excerpts LAYOUT_VARIANT=eco1 HANDOFF_DIR=build/handoff_eco1 \
#     HANDOFF_SIGNOFF=build/signoff/pme_eco1 HANDOFF_EXCERPTS=runs/handoff_reports_eco1.rst
HANDOFF_EXCERPTS ?= runs/handoff_reports.rst
handoff-excerpts: $(HANDOFF_REPORT_FILES)
	-$(MAKE) -k --no-print-directory $(HANDOFF_CHECKS)
	python3 flow/handoff_excerpts.py --reports $(HANDOFF_REPORTS) --work $(HANDOFF_DIR)/work \
	  --out $(HANDOFF_EXCERPTS)
