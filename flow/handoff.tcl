# Hand-off views

set view $::env(PME_VIEW)
set output [expr {[info exists ::env(PME_OUT)] ? $::env(PME_OUT) : ""}]
source $::env(PME_VARS)
puts "handoff: $view view from $::env(PME_DB)"

# Load one corner
# Each timing view is written in a session of its own. With several corners
# loaded, the fast view took the slow corner's clock-to-output.
if {[info exists ::env(PME_CORNER)]} {
  set corner $::env(PME_CORNER)
  set lib_list [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES} $corner]
  foreach lib [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  puts "handoff: $corner corner from $lib_list and the memory views"
}
read_db $::env(PME_DB)
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Netlists
# The physical netlist keeps taps, fill and decap and wires the supplies.
if {$view eq "netlist"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $output
}
if {$view eq "physical_netlist"} {
  write_verilog -include_pwr_gnd $output
}

# Extract the routed wires
# The platform has one set of extraction rules, so the corners share it.
if {$view eq "spef"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $output
}
if {$view in {lib sdc}} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Read the constraints on the built tree
if {$view in {lib sdc}} {
  set ::clock_tree_built 1
  read_sdc $::env(PME_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
}

# Write the constraints and the timing model
if {$view eq "sdc"} {
  write_sdc $output
}
if {$view eq "lib"} {
  write_timing_model -library_name pme_$corner -cell_name pme $output
}

# Keep only the M9 landings of each supply
# The abstract would otherwise carry the whole grid as pin shapes. The landings
# are the only squares on M9.
if {$view eq "lef"} {
  set m9 [[[ord::get_db] getTech] findLayer M9]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set landings($net_name) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set width [expr {[$box xMax] - [$box xMin]}]
        if {![$box isVia] && [$box getTechLayer] eq $m9 && $width == [$box yMax] - [$box yMin]} {
          lappend landings($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach landing $landings($net_name) {
      odb::dbSBox_create $swire $m9 {*}$landing STRIPE
    }
    puts "handoff: $net_name pins on [llength $landings($net_name)] M9 landings"
  }
  write_abstract_lef -bloat_occupied_layers $output
}

# Block M8 and M9 outside the landings
# The writer blocked M9 over the pins too, and dropped M8 with the straps.
if {$view eq "lef"} {
  set edges [list [$die xMin] [$die xMax]]
  foreach landing [concat $landings(VDD) $landings(VSS)] {
    lappend edges [lindex $landing 0] [lindex $landing 2]
  }
  set edges [lsort -integer -unique $edges]
  set m9_rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach landing [concat $landings(VDD) $landings(VSS)] {
      if {[lindex $landing 0] <= $left && [lindex $landing 2] >= $right} {
        lappend covered [list [lindex $landing 1] [lindex $landing 3]]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      if {[lindex $span 0] > $bottom} {
        lappend m9_rects [list $left $bottom $right [lindex $span 0]]
      }
      set bottom [expr {max($bottom, [lindex $span 1])}]
    }
    if {$bottom < [$die yMax]} {
      lappend m9_rects [list $left $bottom $right [$die yMax]]
    }
  }
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstructions [list "    LAYER M8 ;" \
    [format "     RECT  %g %g %g %g ;" {*}[lmap value $die_rect {expr {$value / double($dbu)}}]] \
    "    LAYER M9 ;"]
  foreach rect $m9_rects {
    lappend obstructions [format "     RECT  %g %g %g %g ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
  }

  set file [open $output]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $line eq "  END"} {
      lappend kept {*}$obstructions
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!($in_obstruction && $skip)} {
      lappend kept $line
    }
  }
  set file [open $output w]
  puts $file [join $kept \n]
  close $file
  puts "handoff: M9 blocked by [llength $m9_rects] rectangles around the landings"
}

# Hold every view to the ports and the corners
# The figure compared is the late clock-to-output of m_axis_tdata at the
# lightest load and sharpest clock, the largest over the bus. The early arcs
# are the ones marked with an sdf_cond.
if {$view eq "check"} {
  set failures {}
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]

  set file [open $::env(PME_LEF)]
  set pins [regexp -all -inline -line {^  PIN (\S+)$} [read $file]]
  close $file
  set pins [lsort [lmap {match name} $pins {set name}]]
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  if {[llength $missing] > 0} {
    lappend failures "LEF lacks [llength $missing] ports, such as [lindex $missing 0]"
  }
  foreach supply {VDD VSS} {
    if {$supply ni $pins} {
      lappend failures "LEF has no $supply pin"
    }
  }
  puts "handoff: LEF has [llength $pins] pins for [llength $ports] ports"

  foreach corner {ss tt ff} {
    set file [open $::env(PME_LIB_[string toupper $corner])]
    set lib_pins {}
    set pin ""
    set timing_type ""
    set early 0
    set table ""
    set delay($corner) 0.0
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        lappend lib_pins $pin
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set timing_type ""
        set early 0
        set table ""
      } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        set timing_type $type
      } elseif {[regexp {sdf_cond} $line]} {
        set early 1
      } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
        set table cell
      } elseif {$table eq "cell" && [regexp {values\("([-0-9.e]+)} $line -> value]} {
        if {[string match m_axis_tdata* $pin] && $timing_type eq "rising_edge" && !$early} {
          set delay($corner) [expr {max($delay($corner), $value)}]
        }
        set table ""
      }
    }
    close $file
    set missing {}
    foreach port $ports {
      if {$port ni $lib_pins} {
        lappend missing $port
      }
    }
    if {[llength $missing] > 0} {
      lappend failures "$corner timing view lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
    if {$delay($corner) <= 0.0} {
      lappend failures "$corner timing view has no clock-to-output on m_axis_tdata"
    }
    puts [format "handoff: %s m_axis_tdata clock-to-output %.1f ps, %d pins" $corner $delay($corner) \
      [llength $lib_pins]]
  }

  # Compare the corners
  # The FF clock-to-output is a little over half the SS one. A fast view above
  # 80% of the slow one carries slow delays.
  if {$delay(ff) > 0.8 * $delay(ss)} {
    lappend failures [format "fast clock-to-output %.1f ps is not under 80%% of the slow %.1f ps" \
      $delay(ff) $delay(ss)]
  }
  if {!($delay(ff) < $delay(tt) && $delay(tt) < $delay(ss))} {
    lappend failures "typical clock-to-output does not lie between the fast and the slow"
  }
  foreach failure $failures {
    puts "handoff: FAIL $failure"
  }
  puts "handoff: [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]"
  exit [expr {[llength $failures] == 0 ? 0 : 1}]
}
puts "handoff: wrote $output"
