# Metal-only trial on the spare base (not released)

# One change by metal alone on a copy of the routed base: an inverter pair of
# one spare group is spliced into a net of the configuration slave, and a
# spare flop of another group is clocked from the nearest leaf of clk and
# stitched into a scan chain. Only the targets below build and judge it, and
# make signoff and make release leave it out.
TRIAL_NAME := $(SPARE_NAME)_trial
TRIAL_RESULTS := $(LAYOUT_WORK)/results/asap7/pme/$(TRIAL_NAME)
TRIAL_REPORTS := $(LAYOUT_WORK)/reports/asap7/pme/$(TRIAL_NAME)
TRIAL_LOGS := $(LAYOUT_WORK)/logs/asap7/pme/$(TRIAL_NAME)
TRIAL_KEYS := $(LAYOUT_WORK)/keys/asap7/pme/$(TRIAL_NAME)
TRIAL_CONFIG := signoff/pme_$(TRIAL_NAME).toml
TRIAL_SIGNOFF := $(BUILD)/signoff/pme_$(TRIAL_NAME)
TRIAL_CHECKS := frozen,equiv,rtl,slack,routing,drc,lvs,placement,parasitics
TRIAL_JOBS ?= 4

# Sign-off's modes, as mode=SDC
TRIAL_MODES := func=$(GRADE_SDC) shift=$(GRADE_SDC_SHIFT)
TRIAL_MODE_NAMES := $(foreach mode,$(TRIAL_MODES),$(firstword $(subst =, ,$(mode))))

# The spliced net lies in the configuration slave, with its driver and load
# within TRIAL_REACH_UM of the group's middle and at least these slacks (ps)
# in both modes
TRIAL_SLAVE := u_axil_slave.
TRIAL_REACH_UM ?= 20
TRIAL_SETUP_MIN_PS ?= 200
TRIAL_HOLD_MIN_PS ?= 20

# The flow's own rules run one at a time, as in the layout include
TRIAL_LAYOUT_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPARE_LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(TRIAL_NAME) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)

# Slack of the slave's and spares' inputs and of every scan input in each mode.
# Arguments: database, SPEF, stem of the slack files, more variables.
trial_slack = for mode in $(TRIAL_MODES); do \
  name=$${mode%%=*}; \
  PME_DB=$(1) PME_SPEF=$(2) PME_MODE=$$name PME_SDC=$(abspath .)/$${mode\#*=} PME_SLACK=$(3)_$$name.txt \
    PME_TRIAL_SLAVE=$(TRIAL_SLAVE) $(4) \
    $(TRIAL_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath spare/trial_slack.tcl) RUN_LOG_NAME_STEM=$(notdir $(3))_$$name || exit 1; \
  test -s $(3)_$$name.txt || exit 1; \
  done

.PHONY: spare-trial spare-trial-signoff

# Stage key, kept in the trial's own folder
TRIAL_STAMP := $(BUILD)/trial/$(TRIAL_NAME).sha
$(eval $(call content_stamp,$(TRIAL_NAME),spare/trial.tcl spare/trial_edits.tcl spare/trial_slack.tcl \
  $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef $(SPARE_RESULTS)/scan_chains.txt $(SPARE_LAYOUT_CONFIG) \
  $(GRADE_SDC) $(GRADE_SDC_SHIFT),$(LAYOUT_THREADS) $(TRIAL_SLAVE) $(TRIAL_REACH_UM) $(TRIAL_SETUP_MIN_PS) \
  $(TRIAL_HOLD_MIN_PS) $(PNR_METAL_ROUTE_ARGS),$(BUILD)/trial))
$(TRIAL_STAMP): $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef $(SPARE_RESULTS)/scan_chains.txt

$(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef $(SPARE_RESULTS)/6_final.def $(SPARE_RESULTS)/scan_chains.txt:
	@echo "spare trial: $@ is missing, run make spare-layout first"; exit 1

# Time the base, pick the spares and connect them on a copy of the routed
# database, route the touched nets, then the flow's final report and GDS merge
$(TRIAL_RESULTS)/6_final.gds: $(TRIAL_STAMP)
	@rm -rf $(TRIAL_RESULTS) $(TRIAL_REPORTS) $(TRIAL_LOGS) $(TRIAL_KEYS)
	@mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS)
	cp $(SPARE_RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_0_base.odb
	@echo "spare trial: slack of the base"
	@$(call trial_slack,$(TRIAL_RESULTS)/6_0_base.odb,$(SPARE_RESULTS)/6_final.spef,$(TRIAL_REPORTS)/slack_base)
	PME_START_DB=$(TRIAL_RESULTS)/6_0_base.odb PME_END_DB=$(TRIAL_RESULTS)/6_1_fill.odb \
	  PME_START_CHAINS=$(SPARE_RESULTS)/scan_chains.txt PME_END_CHAINS=$(TRIAL_RESULTS)/scan_chains.txt \
	  PME_TRIAL_REPORT=$(TRIAL_REPORTS)/trial.rpt PME_TRIAL_DIR=$(abspath spare) \
	  PME_SDC=$(abspath $(GRADE_SDC)) PME_SPEF=$(SPARE_RESULTS)/6_final.spef \
	  PME_TRIAL_SLACK="$(foreach mode,$(TRIAL_MODE_NAMES),$(mode)=$(TRIAL_REPORTS)/slack_base_$(mode).txt)" \
	  PME_TRIAL_SLAVE=$(TRIAL_SLAVE) PME_TRIAL_REACH=$(TRIAL_REACH_UM) \
	  PME_TRIAL_SETUP_MIN=$(TRIAL_SETUP_MIN_PS) PME_TRIAL_HOLD_MIN=$(TRIAL_HOLD_MIN_PS) \
	  PME_ROUTE_ARGS="$(PNR_METAL_ROUTE_ARGS)" \
	  $(TRIAL_LAYOUT_MAKE) run RUN_SCRIPT=$(abspath spare/trial.tcl) RUN_LOG_NAME_STEM=6_0_trial
	test -s $(TRIAL_RESULTS)/6_1_fill.odb
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/5_route.sdc $(SPARE_RESULTS)/power_sources.toml $(TRIAL_RESULTS)/
	$(TRIAL_LAYOUT_MAKE) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory LAYOUT_VARIANT=$(TRIAL_NAME) $(SPARE_VARS) layout-def LAYOUT_STAGE=6_final

# Slack of the trial against the base, and the nets whose wiring changed
$(TRIAL_REPORTS)/slack.rpt: $(TRIAL_RESULTS)/6_final.gds
	@rm -f $@.new
	@echo "spare trial: slack of the trial (mode, pin, base setup and hold, trial setup and hold, ps)"
	@$(call trial_slack,$(TRIAL_RESULTS)/6_final.odb,$(TRIAL_RESULTS)/6_final.spef,$(TRIAL_REPORTS)/slack_trial,\
	  PME_SLACK_BEFORE=$(TRIAL_REPORTS)/slack_base_$$name.txt PME_TRIAL_REPORT=$(TRIAL_REPORTS)/trial.rpt PME_SLACK_COMPARE=$@.new)
	mv $@.new $@

$(TRIAL_REPORTS)/wiring.rpt: $(TRIAL_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.def
	python3 spare/trial_diff.py --base $(SPARE_RESULTS)/6_final.def --trial $(TRIAL_RESULTS)/6_final.def \
	  --trial-report $(TRIAL_REPORTS)/trial.rpt --out $@

spare-trial: $(TRIAL_RESULTS)/6_final.gds $(TRIAL_REPORTS)/slack.rpt $(TRIAL_REPORTS)/wiring.rpt
	@grep -h '^note \(splice\|flop\|scan\|summary\)' $(TRIAL_REPORTS)/trial.rpt | sed 's/^note /spare trial: /'
	@cat $(TRIAL_REPORTS)/slack.rpt

# Sign-off of the trial in its own folder
spare-trial-signoff:
	signoff run $(TRIAL_CONFIG) --only $(TRIAL_CHECKS) -j $(TRIAL_JOBS) --out $(TRIAL_SIGNOFF)
