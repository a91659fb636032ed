# Core outline from area

# Free the scan enable
source $::env(FLOW_DIR)/scan_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

# Sum cell, flop and macro area
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x} [$master getName]]} {
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}
set netlist_estimate [expr {($cell_area + $scan_growth) * $::env(PME_REPAIR_GROWTH)}]
puts [format "Floorplan: netlist %.0f um2 of cells, %d flops (+%.0f um2 for scan), %.0f um2 of macros" \
  $cell_area $flop_count $scan_growth $macro_area]

# Take the frozen cell area where one is given
if {[info exists ::env(PME_CELL_AREA)] && $::env(PME_CELL_AREA) ne ""} {
  set cell_estimate $::env(PME_CELL_AREA)
  puts [format "Floorplan: cell area fixed at %.0f um2 (netlist estimate %.0f um2)" $cell_estimate $netlist_estimate]
} else {
  set cell_estimate $netlist_estimate
  puts [format "Floorplan: cell area %.0f um2 after scan and repair growth" $cell_estimate]
}

# Solve for the core, with taps at 25 um in every row
set utilization $::env(PME_UTILIZATION)
set aspect $::env(PME_ASPECT)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_estimate + $macro_area) / $utilization}]
for {set i 0} {$i < 3} {incr i} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$width / $aspect}]
  set taps [expr {($height / $row_height) * ($width / 25.0 + 2)}]
  set core_area [expr {($cell_estimate + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap the height to whole M4 tracks and rows, keeping 3:2
set grid 2.16
set height [expr {round(sqrt($core_area / $aspect) / $grid) * $grid}]
set width [expr {$height * $aspect}]
set margin $::env(PME_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.1f%%" \
  $width $height $die_width $die_height \
  [expr {100.0 * ($cell_estimate + $macro_area + $taps * $tap_area) / ($width * $height)}]]
