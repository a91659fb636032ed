# Limit-hit flag on the routed base, by metal alone

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)
set report [open $::env(PME_EDIT_REPORT) w]

proc note {text} {
  puts "eco2: $text"
  puts $::report "note $text"
  flush $::report
}

# Time the base for the router
# The functional mode with scan_en free has the router weigh the shift paths
# too. The extracted wires go in ahead of the constraints, which set port
# budgets against the clock arrivals they find.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PME_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_timing.tcl

# Note every cell of the base with its master and place, fill and taps included
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
note "start: [dict size $start_cells] cells, [llength [$block getNets]] nets in $::env(PME_START_DB)"

# Pick the spares and connect them
global_route -start_incremental
source $::env(PME_ECO2_DIR)/connect.tcl

# Take the wires off every net whose pins changed
set cleared 0
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
note "route: [dict size $touched_nets] nets touched, wires cleared on $cleared"

# Route the touched nets
# PME_ROUTE_ARGS has the router cure antennas with metal alone, since a diode
# or repeater would be a new cell.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -verbose 1 {*}$::env(PME_ROUTE_ARGS)
global_connect

# Count what changed in the cells
set added 0
set removed 0
set resized 0
set moved 0
set end_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    puts $report "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts $report "resized $name $master [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $report "moved $name"
  }
}
foreach name [dict keys $start_cells] {
  if {![dict exists $end_cells $name]} {
    incr removed
    puts $report "removed $name"
  }
}
note "summary: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $touched_nets] nets touched"

# The used spares and the ties of their groups keep their do-not-touch flags
foreach held [list $read_gate [$block findNet spare_g${flop_group}_lo] [$block findNet spare_g${read_group}_lo]] {
  if {![$held isDoNotTouch]} {
    error "eco2: [$held getName] lost its do-not-touch flag"
  }
}
close $report

write_db $::env(PME_END_DB)
