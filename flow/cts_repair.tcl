# Clock tree completion and timing repair

set block [ord::get_db_block]

# Follow a clock net up to the port, failing at a clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^ICG} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# List the leaf buffers of the ungated tree
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  if {[ungated $net]} {
    set box [$driver getBBox]
    lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Give each memory a twin of the nearest leaf buffer
# The twin hangs on the same parent net beside the leaf buffer and drives the
# wire to the macro, so the macro is clocked with the registers and neither the
# pin nor the wire loads the leaf's siblings.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm old_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $old_name]
    puts "Clock tree: no leaf for [[$iterm getInst] getName], back on $old_name"
    continue
  }
  # Drive a long wire to the pin with a strong twin of the same flavor
  set master [$best getMaster]
  if {$best_distance > 30 * $dbu} {
    set strong [[ord::get_db] findMaster [regsub {^BUFx[0-9]+f?_} [$master getName] BUFx12f_]]
    if {$strong ne "NULL"} {
      set master $strong
    }
  }
  set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Put the twin on the leaf buffer, for legal placement to move beside it
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "Clock tree: %s/%s on %s beside %s, %.1f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Put the trunk rule on the nets above the leaves
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set below {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      } else {
        set leaf 1
      }
    }
  }
  if {!$leaf} {
    lappend trunk $net
    lappend pending {*}$below
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock tree: trunk rule on [llength $trunk] nets"

# Read the constraints again now that the tree is built
# The port budgets count from the mean clock arrival, which the SDC works out
# only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PME_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_timing.tcl

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
