# Layout settings for pme, 1.2 GHz grade with spare cells
# The grade's settings (flow/config_g1200.mk) with a spare cell step after global placement.

# Design
export DESIGN_NAME     = pme
export PLATFORM        = asap7
export PROJECT_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR        = $(PROJECT_DIR)/flow

# Synthesis hand-off
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/g1200/synth/pme.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/pme_g1200_func.sdc

# Libraries and macros
export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners
# The memories have one typical view, which both corners load.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline follows from the cell area, the macro area and the target
# utilization. PME_CELL_AREA pins the cell area (um2, after scan and repair).
# It was frozen at the first full pass (core 288.36 x 192.24 um). Left empty,
# the area is taken from the netlist.
export PME_CELL_AREA      ?= 9327
export PME_UTILIZATION    ?= 0.53
export PME_ASPECT         ?= 1.5
export PME_CORE_MARGIN    ?= 2.16
export PME_REPAIR_GROWTH  ?= 1.10
export PME_KEEPOUT_SIZE   ?= 40
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export PLACE_PINS_ARGS     = -min_distance 0.192 -min_distance_in_tracks

# Macros and keep-out
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Power grid
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/bumps.tcl
export PME_BUMP_PITCH     ?= 50
export PME_BUMP_FIRST     ?= 25
export PME_BUMP_LANDING   ?= 16

# Placement and scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL     = $(FLOW_DIR)/place_repair.tcl
# Every signal pin where release 1.1 has it, read from its routed DEF and
# fixed before I/O placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/grade/pins.tcl
export PME_PIN_DEF        ?= $(PROJECT_DIR)/build/layout/results/asap7/pme/eco1/6_final.def
export PME_SCAN_CHAINS    ?= 16

# Spare cells
# The groups go in after the last global placement and the scan stitch, fixed
# and do-not-touch, so that no later repair, sizing or legalization changes them.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/spare/spares.tcl
export PME_SPARE_PITCH    ?= 32
export PME_SPARE_CHANNEL_PITCH ?= 32
export PME_SPARE_HALO     ?= 3
export PME_SPARE_PIN_STRIP ?= 6
export PME_SPARE_CHANNELS ?= 85.41:130.41:2.16:170.74 197.01:217.01:2.16:86.16
export PLACE_DENSITY      ?= 0.55
export GPL_TIMING_DRIVEN  ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Clock tree
# The tree step's own repair is skipped, so that its hook repairs against the
# SDC read again after the tree (PME_CONSTRAINTS).
export PRE_CTS_TCL         = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PME_CONSTRAINTS     = $(SDC_FILE)
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                             -max_skew 40 -max_sink_slew 55
# Each memory's clock twin drives at least a BUFx4f: the spares shift the
# tree, and a twin copied from a two-fold buffer clocked the Huffman macro
# 56 ps after the register mean.
export PME_MACRO_TWIN_FLOOR ?= BUFx4f
export HOLD_SLACK_MARGIN  ?= 15
export SETUP_SLACK_MARGIN ?= 0

# Routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Reports
export SKIP_REPORT_METRICS ?= 0
