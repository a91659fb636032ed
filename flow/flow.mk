# Layout stages

LAYOUT_CONFIG  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk
LAYOUT_WORK    ?= $(abspath build/layout)
LAYOUT_VARIANT ?= base
LAYOUT_THREADS ?= 4
LAYOUT_RESULTS  = $(LAYOUT_WORK)/results/asap7/pme/$(LAYOUT_VARIANT)
LAYOUT_REPORTS  = $(LAYOUT_WORK)/reports/asap7/pme/$(LAYOUT_VARIANT)

# The router is named in the tools include as PNR_EXE; the picture needs the
# open viewer, which reads DEF only.
LAYOUT_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_CONFIG) \
  WORK_HOME=$(LAYOUT_WORK) FLOW_VARIANT=$(LAYOUT_VARIANT) NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(PNR_EXE)
LAYOUT_KEEP = -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-synth layout-floorplan layout-place layout-congestion layout-def layout-picture layout-check layout-sources

# Take the netlist into the flow
layout-synth:
	$(LAYOUT_MAKE) synth

# Floorplan, macros, taps, grid and scan swap
layout-floorplan: layout-synth
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) floorplan

# Global placement, scan stitch, pins, repair and legal placement
layout-place: layout-floorplan
	$(LAYOUT_MAKE) $(LAYOUT_KEEP) place

# Estimate congestion by a global route of the placed layout
layout-congestion:
	PME_DB=$(LAYOUT_RESULTS)/3_place.odb PME_CONGESTION=$(LAYOUT_REPORTS)/3_congestion.rpt \
	  $(PNR_EXE) -exit $(dir $(LAYOUT_CONFIG))congestion.tcl

# Write DEF and netlist of a stage for the open tools and the equivalence check
LAYOUT_STAGE ?= 3_place
layout-def:
	PME_DB=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).odb PME_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
	  PME_NETLIST=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).v \
	  $(PNR_EXE) -exit $(dir $(LAYOUT_CONFIG))write_def.tcl

# Draw the placed layout
layout-picture: layout-def
	QT_QPA_PLATFORM=offscreen PME_DEF=$(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
	  PME_PICTURE=$(LAYOUT_REPORTS)/$(LAYOUT_STAGE).png \
	  openroad -no_init -exit $(dir $(LAYOUT_CONFIG))picture.tcl

# Hold the placed layout to the floorplan and scan targets
layout-check: layout-def
	python3 tests/check_floorplan.py --def $(LAYOUT_RESULTS)/$(LAYOUT_STAGE).def \
	  --config $(LAYOUT_CONFIG)

# Print the supply feed points for sign-off
layout-sources:
	cat $(LAYOUT_RESULTS)/power_sources.toml
