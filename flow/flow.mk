# Layout stages

LAYOUT_CONFIG  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
LAYOUT_WORK    ?= $(abspath build/layout)
LAYOUT_VARIANT ?= base
LAYOUT_THREADS ?= 4
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/pme/$(LAYOUT_VARIANT)
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/asap7/pme/$(LAYOUT_VARIANT)
LAYOUT_LOGS     = $(LAYOUT_WORK)/logs/asap7/pme/$(LAYOUT_VARIANT)
LAYOUT_KEYS     = $(LAYOUT_WORK)/keys/asap7/pme/$(LAYOUT_VARIANT)

# The router is named in the tools include as PNR_EXE; the picture needs the
# open viewer, which reads DEF only. The flow's own rules run one at a time,
# since some of its files are made as a side effect of another rule, and a
# make -j above would otherwise run them side by side.
LAYOUT_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Stage keys
# Each stage is keyed on the content of its inputs and on the key of the stage
# before. The flow's own rules go by file date, so a stage whose key matches is
# not handed to the flow at all, and its files are given the current time.
STAGE_KEY = python3 $(dir $(LAYOUT_CONFIG))stage_key.py --config $(LAYOUT_CONFIG) --flow-home $(FLOW_HOME) \
  --results $(LAYOUT_RESULTS) --logs $(LAYOUT_LOGS) --reports $(LAYOUT_REPORTS) --keys $(LAYOUT_KEYS) \
  --router=$(PNR_EXE)

# Arguments: stage, command that makes it, more options of the key script.
# The check exits 3 when the stage must run.
layout_stage = status=0; $(STAGE_KEY) $(3) check $(1) || status=$$?; \
  if [ $$status = 3 ]; then $(2); $(STAGE_KEY) $(3) store $(1); elif [ $$status != 0 ]; then exit $$status; fi

.PHONY: layout-synth layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout \
  layout-congestion layout-def layout-picture layout-check layout-sources layout-paths layout-clock \
  layout-hold

# Take the netlist into the flow
layout-synth:
	@$(call layout_stage,synth,$(LAYOUT_MAKE) synth)

# Floorplan, macros, taps, grid and scan swap
layout-floorplan: layout-synth
	@$(call layout_stage,floorplan,$(LAYOUT_MAKE) $(LAYOUT_KEEP) floorplan)

# Global placement, scan stitch, pins, repair and legal placement
layout-place: layout-floorplan
	@$(call layout_stage,place,$(LAYOUT_MAKE) $(LAYOUT_KEEP) place)

# Clock tree, its repair and legal placement
layout-cts: layout-place
	@$(call layout_stage,cts,$(LAYOUT_MAKE) $(LAYOUT_KEEP) cts)

# Global route, antenna repair and timing repair
layout-grt: layout-cts
	@$(call layout_stage,grt,$(LAYOUT_MAKE) $(LAYOUT_KEEP) grt)

# Detailed route and fill cells
layout-route: layout-grt
	@$(call layout_stage,route,$(LAYOUT_MAKE) $(LAYOUT_KEEP) route)

# Fill, final report and the GDS merge
layout-final: layout-route
	@$(call layout_stage,finish,$(LAYOUT_MAKE) $(LAYOUT_KEEP) finish)

# Every stage to GDS, and the DEF that sign-off reads
layout: layout-final
	$(MAKE) layout-def LAYOUT_STAGE=6_final

# Estimate congestion by a global route of the placed layout
layout-congestion:
	PME_DB=$(LAYOUT_RESULTS)/3_place.odb PME_CONGESTION=$(LAYOUT_REPORTS)/3_congestion.rpt \
	  $(PNR_EXE) -exit $(dir $(LAYOUT_CONFIG))congestion.tcl

# Write DEF and netlist of a stage for the open tools and the equivalence check
LAYOUT_STAGE ?= 3_place
LAYOUT_DEF_SCRIPT = $(dir $(LAYOUT_CONFIG))write_def.tcl
layout-def:
	@$(call layout_stage,$(LAYOUT_STAGE).def,PME_DB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb \
	  PME_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def PME_NETLIST=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).v \
	  $(PNR_EXE) -exit $(LAYOUT_DEF_SCRIPT),--script $(LAYOUT_DEF_SCRIPT))

# Draw the placed layout, and a copy in 16 colors for the documents
LAYOUT_PICTURE ?= $(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_small.png
layout-picture: layout-def
	QT_QPA_PLATFORM=offscreen PME_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
	  PME_PICTURE=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE).png \
	  openroad -no_init -exit $(dir $(LAYOUT_CONFIG))picture.tcl
	convert $(LAYOUT_REPORTS)/$(LAYOUT_STAGE).png -colors 16 $(LAYOUT_PICTURE)
	@echo "layout-picture: $(LAYOUT_PICTURE), $$(stat -c %s $(LAYOUT_PICTURE)) bytes"

# Hold the placed layout to the floorplan and scan targets, and its pins to
# those of LAYOUT_PINS_FROM where a layout takes another's slot
LAYOUT_PINS_FROM ?=
layout-check: layout-def
	python3 tests/check_floorplan.py --def $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
	  --config $(LAYOUT_CONFIG) $(if $(LAYOUT_PINS_FROM),--pins-from $(LAYOUT_PINS_FROM))

# Print the supply feed points for sign-off
layout-sources:
	cat $(LAYOUT_RESULTS)/power_sources.toml

# Group the failing or near paths of a stage by unit
SLACK_MAX ?= 0
layout-paths:
	rm -f $(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.*
	$(LAYOUT_MAKE) vars > /dev/null
	PME_VARS=$(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.tcl \
	  PME_DB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb PME_SDC=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).sdc \
	  PME_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_paths.rpt PME_SLACK_MAX=$(SLACK_MAX) \
	  PME_SPEF=$(wildcard $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).spef) \
	  $(PNR_EXE) -exit $(dir $(LAYOUT_CONFIG))unit_paths.tcl

# Report clock insertion and skew of a stage at both corners
layout-clock:
	rm -f $(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.*
	$(LAYOUT_MAKE) vars > /dev/null
	for corner in slow fast; do \
	  PME_VARS=$(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.tcl PME_CORNER=$$corner \
	    PME_DB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb PME_SDC=$(SDC_FUNC) \
	    PME_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_clock_$$corner.rpt \
	    PME_SPEF=$(wildcard $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).spef) \
	    $(PNR_EXE) -exit tests/clock_report.tcl || exit 1; \
	done

# Break the hold buffers of a stage down by class and cause
layout-hold:
	rm -f $(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.*
	$(LAYOUT_MAKE) vars > /dev/null
	PME_VARS=$(LAYOUT_WORK)/objects/asap7/pme/$(LAYOUT_VARIANT)/vars.tcl \
	  PME_DB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb PME_SDC=$(SDC_FUNC) \
	  PME_SPEF=$(wildcard $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).spef) \
	  PME_REPORT=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_hold.rpt \
	  PME_TABLE=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE)_hold.tsv \
	  $(PNR_EXE) -exit $(dir $(LAYOUT_CONFIG))hold_breakdown.tcl
