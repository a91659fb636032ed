# Setup repair after placement

# Repair setup before legal placement
# Timing-driven placement only sizes for slew, so the worst paths are mended
# here and the tree starts from a nearly met layout.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# Restore and keep the port buffers
source $::env(FLOW_DIR)/port_buffers.tcl
