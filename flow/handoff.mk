# Hand-off views

# Every view comes from one routed database, each in a session of its own,
# and the timing views with one corner loaded.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_DB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_SCRIPT := flow/handoff.tcl
HANDOFF_VARS := $(HANDOFF_DIR)/work/vars.tcl
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/work/pme_model.sdc
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/pme,.gds .lef _ss.lib _ff.lib _tt.lib .v _physical.v _ss.spef _ff.spef .sdc)
HANDOFF_INPUTS := $(BUILD)/stamps/handoff.sha $(HANDOFF_VARS)

$(eval $(call content_stamp,handoff,$(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SCRIPT),$(HANDOFF_DB)))

# Arguments: log name. The caller puts PME_VIEW, PME_OUT and the rest in front.
handoff_run = PME_DB=$(HANDOFF_DB) PME_VARS=$(HANDOFF_VARS) $(PNR_EXE) -exit $(HANDOFF_SCRIPT) 2>&1 \
  | tee $(HANDOFF_DIR)/work/$(1).log | grep -E '^handoff:|Error|ERROR'

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	PME_VIEW=check PME_LEF=$(HANDOFF_DIR)/pme.lef PME_LIB_SS=$(HANDOFF_DIR)/pme_ss.lib \
	  PME_LIB_FF=$(HANDOFF_DIR)/pme_ff.lib PME_LIB_TT=$(HANDOFF_DIR)/pme_tt.lib $(call handoff_run,check)
	@ls -l $(HANDOFF_VIEWS)

# Take the corner library lists from the platform
$(HANDOFF_VARS): $(LAYOUT_CONFIG)
	@mkdir -p $(@D)
	$(LAYOUT_MAKE) OBJECTS_DIR=$(abspath $(@D)) vars > /dev/null

# Drop the input drivers for the timing models
# The model would count the clock port's driver into every arc.
$(HANDOFF_MODEL_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "handoff: $@ still sets a driving cell"; exit 1; fi

$(HANDOFF_DIR)/pme.gds: $(BUILD)/stamps/handoff.sha
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/pme.lef: $(HANDOFF_INPUTS)
	PME_VIEW=lef PME_OUT=$@ $(call handoff_run,lef)

$(HANDOFF_DIR)/pme.v: $(HANDOFF_INPUTS)
	PME_VIEW=netlist PME_OUT=$@ $(call handoff_run,netlist)

$(HANDOFF_DIR)/pme_physical.v: $(HANDOFF_INPUTS)
	PME_VIEW=physical_netlist PME_OUT=$@ $(call handoff_run,physical_netlist)

$(HANDOFF_DIR)/pme.sdc: $(HANDOFF_INPUTS) $(SDC_FUNC)
	PME_VIEW=sdc PME_CORNER=ss PME_SDC=$(SDC_FUNC) PME_OUT=$@ $(call handoff_run,sdc)

$(HANDOFF_DIR)/pme_%.spef: $(HANDOFF_INPUTS)
	PME_VIEW=spef PME_CORNER=$* PME_OUT=$@ $(call handoff_run,spef_$*)

$(HANDOFF_DIR)/pme_%.lib: $(HANDOFF_INPUTS) $(HANDOFF_MODEL_SDC)
	PME_VIEW=lib PME_CORNER=$* PME_SDC=$(HANDOFF_MODEL_SDC) PME_OUT=$@ $(call handoff_run,lib_$*)
