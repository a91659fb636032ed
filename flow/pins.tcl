# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort ports into edge groups
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[regexp {^(s_axis_|s_axil_|clk$|rst_n$|cfg_phase$)} $name]} {
    lappend west $name
  } elseif {[regexp {^m_axis_} $name]} {
    lappend east $name
  } elseif {[regexp {^(scan_|test_mode$|mbist_)} $name]} {
    lappend south $name
  } else {
    error "Pins: no edge for port $name"
  }
}

# Keep east pins below the pattern table, clear of its M4 obstruction
set east_top [expr {[[$block getDieArea] yMax] - $::env(PME_KEEPOUT_SIZE) * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_match_reporter[./]} [$inst getName]]} {
    set east_top [expr {min($east_top, [[$inst getBBox] yMin] - 2 * $dbu)}]
  }
}
set east_bottom [[$block getCoreArea] yMin]

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east \
  -region [format "right:%.3f-%.3f" [expr {$east_bottom / double($dbu)}] [expr {$east_top / double($dbu)}]]
set_io_pin_constraint -pin_names $south -region bottom:*
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south"
