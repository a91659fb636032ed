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
set_thread_count $::env(PME_THREADS)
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
if {$view eq "arcs"} {
  read_spef $::env(PME_SPEF)
}

# Read the constraints on the built tree
if {$view in {lib sdc arcs}} {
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
  write_timing_model -library_name $::env(PME_LIBRARY) -cell_name pme $output
}

# Find the bump landings
# Each landing is a 16 um square over a bump, in the checkerboard of the
# floorplan, and holds three or four M9 straps of its own net. The landing in
# the sensor's keep-out gets no pin.
if {$view eq "lef"} {
  set pitch [expr {round($::env(PME_BUMP_PITCH) * $dbu)}]
  set first [expr {round($::env(PME_BUMP_FIRST) * $dbu)}]
  set half [expr {round($::env(PME_BUMP_LANDING) * $dbu / 2)}]
  set keepout [expr {round($::env(PME_KEEPOUT_SIZE) * $dbu)}]
  array set landings {VDD {} VSS {}}
  set sensor {}
  for {set i 0} {[set x [expr {$first + $i * $pitch}]] + $half <= [$die xMax]} {incr i} {
    for {set j 0} {[set y [expr {$first + $j * $pitch}]] + $half <= [$die yMax]} {incr j} {
      if {$x > [$die xMax] - $keepout && $y > [$die yMax] - $keepout} {
        set sensor [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        continue
      }
      lappend landings([expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]) \
        [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
  }
}

# Clip a rectangle to a window, empty where they do not overlap
proc clip_box {box window} {
  lassign $box left bottom right top
  lassign $window window_left window_bottom window_right window_top
  set clipped [list [expr {max($left, $window_left)}] [expr {max($bottom, $window_bottom)}] \
    [expr {min($right, $window_right)}] [expr {min($top, $window_top)}]]
  if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
    return $clipped
  }
  return {}
}

# Find the keep-out and the metal drawn over it
# The keep-out is the layout's own routing obstruction, one rectangle on each
# of M1 to M7. The M8 and M9 shapes over it are read before the pins replace
# the straps, and every net's special wires and vias count.
if {$view eq "lef"} {
  set lower_layers {M1 M2 M3 M4 M5 M6 M7}
  set keepout_layers {}
  set keepout_rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $lower_layers} {
      lappend keepout_layers [[$box getTechLayer] getName]
      lappend keepout_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $keepout_layers] ne $lower_layers || [llength [lsort -unique $keepout_rects]] != 1} {
    puts "handoff: FAIL the keep-out is not one rectangle on each of M1 to M7 ($keepout_layers)"
    exit 1
  }
  set keepout_rect [lindex $keepout_rects 0]
  if {$sensor eq {} || [clip_box $sensor $keepout_rect] ne $sensor} {
    puts "handoff: FAIL the sensor's landing ($sensor) is not inside the keep-out ($keepout_rect)"
    exit 1
  }

  array set drawn {M8 {} M9 {}}
  array set windows [list M8 $keepout_rect M9 $sensor]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach shape $shapes {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {M8 M9}} {
            continue
          }
          set piece [clip_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $windows($layer)]
          if {$piece ne {}} {
            lappend drawn($layer) $piece
          }
        }
      }
    }
  }

  # Drop the via pads that lie inside a strap
  foreach layer {M8 M9} {
    set pieces [lsort -unique $drawn($layer)]
    set drawn($layer) [lmap piece $pieces {
      set inside 0
      foreach other $pieces {
        if {$other ne $piece && [clip_box $piece $other] eq $piece} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      set piece
    }]
  }
  puts [format "handoff: keep-out %s, %d M8 shapes drawn over it, %d M9 shapes in the sensor's landing" \
    [lmap value $keepout_rect {expr {$value / double($dbu)}}] [llength $drawn(M8)] [llength $drawn(M9)]]
}

# Keep the straps inside the landings as the supply pins
# The abstract would otherwise carry the whole grid as pin shapes.
if {$view eq "lef"} {
  set m9 [[[ord::get_db] getTech] findLayer M9]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pieces {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        foreach landing $landings($net_name) {
          lassign $landing left bottom right top
          set piece [list [expr {max($left, [$box xMin])}] [expr {max($bottom, [$box yMin])}] \
            [expr {min($right, [$box xMax])}] [expr {min($top, [$box yMax])}]]
          if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} {
            lappend pieces $piece
          }
        }
      }
    }
    if {[llength $pieces] == 0} {
      puts "handoff: FAIL no $net_name strap crosses a landing"
      exit 1
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
      odb::dbSBox_create $swire $m9 {*}$piece STRIPE
    }
    puts "handoff: $net_name pins on [llength $pieces] straps in [llength $landings($net_name)] landings"
  }
  write_abstract_lef -bloat_occupied_layers $output
}

# Format rectangles as obstruction lines
proc rect_lines {rects dbu} {
  lmap rect $rects {format "     RECT  %g %g %g %g ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]}
}

# Open the keep-out and the sensor's landing
# The writer blocked every layer over the whole outline, M9 over the pins too,
# and dropped M8 with the straps. The implants and M1 to M7 are blocked outside
# the keep-out, M8 over the rest of the block and M9 outside the landings. Over
# the keep-out M8 is blocked where the straps are drawn, and in the sensor's
# landing M9 is blocked only where metal is drawn, so that the sensor's bump
# can be brought down between the straps.
if {$view eq "lef"} {
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  lassign $keepout_rect keepout_left keepout_bottom keepout_right keepout_top
  set outside_keepout {}
  foreach piece [list \
    [list [$die xMin] [$die yMin] [$die xMax] $keepout_bottom] \
    [list [$die xMin] $keepout_top [$die xMax] [$die yMax]] \
    [list [$die xMin] $keepout_bottom $keepout_left $keepout_top] \
    [list $keepout_right $keepout_bottom [$die xMax] $keepout_top]] {
    if {[clip_box $piece $die_rect] ne {}} {
      lappend outside_keepout $piece
    }
  }

  set holes [concat $landings(VDD) $landings(VSS) [list $sensor]]
  set edges [list [$die xMin] [$die xMax]]
  foreach landing $holes {
    lappend edges [lindex $landing 0] [lindex $landing 2]
  }
  set edges [lsort -integer -unique $edges]
  set m9_rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach landing $holes {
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
  set upper_obstructions [concat [list "    LAYER M8 ;"] [rect_lines [concat $outside_keepout $drawn(M8)] $dbu] \
    [list "    LAYER M9 ;"] [rect_lines [concat $m9_rects $drawn(M9)] $dbu]]

  # Replace the writer's obstructions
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
      lappend kept {*}$upper_obstructions
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^    LAYER (\S+) ;} $line -> layer]} {
      set skip 1
      if {$layer ni {M8 M9}} {
        lappend kept $line {*}[rect_lines $outside_keepout $dbu]
        continue
      }
    }
    if {!($in_obstruction && $skip)} {
      lappend kept $line
    }
  }
  set file [open $output w]
  puts $file [join $kept \n]
  close $file
  puts "handoff: every layer below M9 blocked outside the keep-out by [llength $outside_keepout] rectangles each"
  puts "handoff: M9 blocked by [llength $m9_rects] rectangles around the landings"
}

# Read the tables of a timing model
proc read_timing_view {path} {
  set file [open $path]
  set templates [dict create scalar {}]
  set pins {}
  set pin_caps [dict create]
  set arcs {}
  set template ""
  set pin ""
  set arc ""
  set table ""
  set values ""
  while {[gets $file line] >= 0} {
    if {$values ne ""} {
      append values $line
    } elseif {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set templates $template {}
    } elseif {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set template ""
      lappend pins $pin
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.e+]+);} $line -> capacitance]} {
      dict set pin_caps $pin $capacitance
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      if {$arc ne ""} {
        lappend arcs $arc
      }
      set arc [dict create pin $pin related "" type "" early 0 tables {}]
      set table ""
    } elseif {[regexp {^\s*related_pin : "(\w+)"} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
      dict set arc early 1
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table name]} {
      if {$arc ne "" && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
        dict set arc tables $table [dict get $templates $name]
      } else {
        set table ""
      }
    } elseif {[regexp {^\s*(variable_[12]) : (\w+)} $line -> key variable]} {
      dict set templates $template $key $variable
    } elseif {[regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key index]} {
      if {$template ne ""} {
        dict set templates $template $key [split $index ,]
      } elseif {$table ne ""} {
        dict set arc tables $table $key [split $index ,]
      }
    } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
      set values $line
    }
    if {$values ne "" && [string match {*);*} $values]} {
      dict set arc tables $table values [lmap row [regexp -all -inline {"[^"]*"} $values] {
        split [string trim $row \"] ,
      }]
      set values ""
    }
  }
  close $file
  if {$arc ne ""} {
    lappend arcs $arc
  }
  return [dict create pins $pins pin_caps $pin_caps arcs $arcs]
}

# Find the two neighbours of a value in an index and the fraction between them
proc bracket {index value} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} {
    return {0 0 0.0}
  }
  set low 0
  while {$low < $last - 1 && $value > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set high [expr {$low + 1}]
  list $low $high [expr {($value - [lindex $index $low]) / double([lindex $index $high] - [lindex $index $low])}]
}

# Interpolate a table at a point of its variables
proc table_lookup {table point} {
  set values [dict get $table values]
  if {![dict exists $table variable_1]} {
    return [lindex $values 0 0]
  }
  lassign [bracket [dict get $table index_1] [dict get $point [dict get $table variable_1]]] i0 i1 fi
  if {![dict exists $table variable_2]} {
    set row [lindex $values 0]
    return [expr {[lindex $row $i0] + $fi * ([lindex $row $i1] - [lindex $row $i0])}]
  }
  lassign [bracket [dict get $table index_2] [dict get $point [dict get $table variable_2]]] j0 j1 fj
  set near [expr {[lindex $values $i0 $j0] + $fj * ([lindex $values $i0 $j1] - [lindex $values $i0 $j0])}]
  set far [expr {[lindex $values $i1 $j0] + $fj * ([lindex $values $i1 $j1] - [lindex $values $i1 $j0])}]
  expr {$near + $fi * ($far - $near)}
}

# Write a line to the report and the log
proc say {text} {
  puts $::report_file $text
  puts "handoff: $text"
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

if {$view in {check arcs}} {
  set report_file [open $::env(PME_REPORT) w]
  set failures {}
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
}

# Read the abstract's pins
if {$view eq "check"} {
  say "View checks of $::env(PME_DB)"
  set file [open $::env(PME_LEF)]
  set lef_pins [dict create]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set lef_pins $pin [dict create direction "" rects {}]
    } elseif {[regexp {^  (END \S+|OBS)$} $line]} {
      set pin ""
    } elseif {[regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set lef_size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s+DIRECTION (\w+) ;} $line -> direction]} {
      dict set lef_pins $pin direction $direction
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> left bottom right top]} {
      set rects [dict get $lef_pins $pin rects]
      lappend rects [list $layer {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]]
      dict set lef_pins $pin rects $rects
    }
  }
  close $file
}

# Read the pins and the M9 straps of the DEF
# A DEF wire is a path. Its rectangle is taken half the width either side of
# the centre line, without end extensions.
if {$view eq "check"} {
  set file [open $::env(PME_DEF)]
  set def_pins [dict create]
  array set straps {VDD {} VSS {}}
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(PINS|SPECIALNETS) } $line -> section]} {
      continue
    } elseif {[regexp {^END (PINS|SPECIALNETS)} $line]} {
      set section ""
      continue
    } elseif {[regexp {^NETS } $line]} {
      break
    } elseif {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> left bottom right top]} {
      set def_die [list $left $bottom $right $top]
    }
    if {$section eq "PINS"} {
      append statement " " [string trim $line]
      if {![string match {*;} $line]} {
        continue
      }
      if {![regexp {^ - (\S+) .*\+ DIRECTION (\w+).*\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\w+)} \
          $statement -> pin direction layer left bottom right top status x y orient]} {
        lappend failures "DEF pin statement not understood: [string range $statement 0 80]"
      } elseif {$orient ne "N"} {
        lappend failures "DEF pin $pin has orientation $orient, which the check does not handle"
      } else {
        dict set def_pins $pin [dict create direction $direction \
          rect [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]]
      }
      set statement ""
    } elseif {$section eq "SPECIALNETS"} {
      if {[regexp {^\s+- (\S+)} $line -> net]} {
        continue
      }
      if {[regexp {(?:ROUTED|NEW) M9 (\d+) .*\( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> width x0 y0 x1 y1]} {
        set x1 [expr {$x1 eq "*" ? $x0 : $x1}]
        set y1 [expr {$y1 eq "*" ? $y0 : $y1}]
        set half [expr {$width / 2}]
        if {$x0 == $x1} {
          lappend straps($net) [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
        } else {
          lappend straps($net) [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
        }
      }
    }
  }
  close $file
  say "DEF: [dict size $def_pins] pins, [llength $straps(VDD)] VDD and [llength $straps(VSS)] VSS straps on M9"
}

# Compare the abstract with the DEF
# Every signal pin must have the DEF's layer, shape, direction and side. Every
# supply shape must lie on a strap of its own net and touch none of the other.
if {$view eq "check"} {
  lassign $def_die die_left die_bottom die_right die_top
  if {$lef_size ne [list [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]} {
    lappend failures "LEF size $lef_size differs from the DEF's die"
  }
  set sides [dict create]
  set compared 0
  dict for {pin def_pin} $def_pins {
    if {![dict exists $lef_pins $pin]} {
      lappend failures "LEF lacks pin $pin"
      continue
    }
    set rects [dict get $lef_pins $pin rects]
    lassign [dict get $def_pin rect] layer left bottom right top
    set equal 1
    if {$rects ne [list [dict get $def_pin rect]]} {
      lappend failures "LEF pin $pin is $rects, DEF pin is [dict get $def_pin rect]"
      set equal 0
    }
    if {[dict get $lef_pins $pin direction] ne [dict get $def_pin direction]} {
      lappend failures "LEF pin $pin is [dict get $lef_pins $pin direction], DEF pin is [dict get $def_pin direction]"
      set equal 0
    }
    set side [expr {$left == $die_left ? "west" : $right == $die_right ? "east" : \
      $bottom == $die_bottom ? "south" : $top == $die_top ? "north" : "inside"}]
    if {$side eq "inside"} {
      lappend failures "pin $pin does not touch the die's edge"
    }
    dict incr sides "$side $layer"
    incr compared $equal
  }
  dict for {pin lef_pin} $lef_pins {
    if {![dict exists $def_pins $pin] && $pin ni {VDD VSS}} {
      lappend failures "LEF pin $pin is not in the DEF"
    }
  }
  foreach port $ports {
    if {![dict exists $def_pins $port]} {
      lappend failures "DEF lacks port $port of the database"
    }
  }
  say "LEF: $compared of [dict size $def_pins] signal pins equal to the DEF's in layer, shape and direction"
  dict for {key count} $sides {
    say "  $count pins on the [lindex $key 0] edge on [lindex $key 1]"
  }

  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set rects [expr {[dict exists $lef_pins $net] ? [dict get $lef_pins $net rects] : {}}]
    if {[llength $rects] == 0} {
      lappend failures "LEF pin $net has no shape"
    }
    set stray 0
    foreach rect $rects {
      lassign $rect layer left bottom right top
      set on_own 0
      foreach strap $straps($net) {
        lassign $strap strap_left strap_bottom strap_right strap_top
        if {$layer eq "M9" && $left >= $strap_left && $right <= $strap_right && $bottom >= $strap_bottom && $top <= $strap_top} {
          set on_own 1
          break
        }
      }
      foreach strap $straps($other) {
        lassign $strap strap_left strap_bottom strap_right strap_top
        if {$left < $strap_right && $right > $strap_left && $bottom < $strap_top && $top > $strap_bottom} {
          set on_own 0
        }
      }
      if {!$on_own} {
        incr stray
      }
    }
    if {$stray > 0} {
      lappend failures "$stray of the LEF's $net shapes are not on a $net strap of the DEF alone"
    }
    say "LEF: $net has [llength $rects] shapes, [expr {[llength $rects] - $stray}] of them on its own M9 straps in the DEF"
  }
}

# Hold the timing views to the ports and the corners
# The figure compared is the late clock-to-output of m_axis_tdata at the
# lightest load and sharpest clock, the largest over the bus. The FF figure is
# a little over half the SS one, and a fast view above 80% of the slow one
# carries slow delays.
if {$view eq "check"} {
  foreach name {ss tt ff shift_ss shift_ff} {
    set model [read_timing_view $::env(PME_LIB_[string toupper $name])]
    set missing {}
    foreach port $ports {
      if {$port ni [dict get $model pins]} {
        lappend missing $port
      }
    }
    if {[llength $missing] > 0} {
      lappend failures "$name timing view lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
    set delay($name) 0.0
    foreach arc [dict get $model arcs] {
      if {[string match m_axis_tdata* [dict get $arc pin]] && [dict get $arc type] eq "rising_edge" && ![dict get $arc early]} {
        foreach table {cell_rise cell_fall} {
          set delay($name) [expr {max($delay($name), [lindex [dict get $arc tables $table values] 0 0])}]
        }
      }
    }
    if {$delay($name) <= 0.0} {
      lappend failures "$name timing view has no clock-to-output on m_axis_tdata"
    }
    say [format "Liberty %s: %d pins, m_axis_tdata clock-to-output %.1f ps" $name \
      [llength [dict get $model pins]] $delay($name)]
  }
  foreach {fast slow} {ff ss shift_ff shift_ss} {
    if {$delay($fast) > 0.8 * $delay($slow)} {
      lappend failures [format "%s clock-to-output %.1f ps is not under 80%% of the %s %.1f ps" \
        $fast $delay($fast) $slow $delay($slow)]
    }
  }
  if {!($delay(ff) < $delay(tt) && $delay(tt) < $delay(ss))} {
    lappend failures "typical clock-to-output does not lie between the fast and the slow"
  }
}

# Hold the netlists to the database
# The netlist for timing leaves out taps, fill and decap, as the netlist view
# does. Nets count the port bits with the wires.
if {$view eq "check"} {
  set logical [dict create]
  set physical_count 0
  foreach inst [$block getInsts] {
    incr physical_count
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict set logical [string map {\\ {}} [$inst getName]] $master
    }
  }
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr signal_nets
    }
  }
  foreach {kind path} [list timing $::env(PME_NETLIST) physical $::env(PME_PHYSICAL_NETLIST)] {
    set file [open $path]
    set instances [dict create]
    set nets 0
    set supplies 0
    while {[gets $file line] >= 0} {
      if {[regexp {^ (\w+) (\\\S+ |\S+) \(} $line -> master name]} {
        dict set instances [string trim [string trimleft $name \\]] $master
      } elseif {[regexp {^ wire (VDD|VSS);} $line]} {
        incr supplies
      } elseif {[regexp {^ wire } $line]} {
        incr nets
      } elseif {[regexp {^ (?:input|output|inout) (?:\[(\d+):(\d+)\] )?} $line -> high low]} {
        incr nets [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
      }
    }
    close $file
    if {$kind eq "timing"} {
      set differ 0
      set example ""
      dict for {name master} $logical {
        if {![dict exists $instances $name] || [dict get $instances $name] ne $master} {
          incr differ
          set example $name
        }
      }
      if {$differ > 0 || [dict size $instances] != [dict size $logical]} {
        lappend failures "timing netlist has [dict size $instances] instances for the database's [dict size $logical],\
          $differ missing or of another cell, such as $example"
      }
      say "Netlist: [dict size $instances] instances for the database's [dict size $logical],\
        $differ of them missing or of another cell"
    } else {
      if {[dict size $instances] != $physical_count || $supplies != 2} {
        lappend failures "physical netlist has [dict size $instances] instances for $physical_count\
          and $supplies supply nets"
      }
      say "Physical netlist: [dict size $instances] instances for $physical_count, VDD and VSS declared"
    }
    if {$nets != $signal_nets} {
      lappend failures "$kind netlist has $nets nets for the database's $signal_nets"
    }
    say "  $nets signal nets for the database's $signal_nets"
  }
}

# Compare the timing model with the block's own timing
# Paths are timed on the hand-off SPEF with the model's constraints, so ports
# have ideal drivers as in the model. The model leaves out the clock
# uncertainty, and its clock-to-output arcs leave out the derates, so the
# flat figures do too. Reset inputs under set_max_delay and latch ends have
# no counterpart arc and are skipped. Arrivals along a path count from its
# launching edge, which is not always that of the path's end.
if {$view eq "arcs"} {
  set limit $::env(PME_ARC_LIMIT)
  set model [read_timing_view $::env(PME_LIB)]
  set mode $::env(PME_MODE)
  say "Timing model $::env(PME_LIB) of mode $mode against $::env(PME_DB) at [string toupper $corner], limit $limit ps"

  set constraints [file rootname $::env(PME_REPORT)].sdc
  write_sdc $constraints
  set loads [dict create]
  set file [open $constraints]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.*)\}\]$} $line -> load names]} {
      foreach port $names {
        dict set loads $port $load
      }
    }
  }
  close $file

  set rows {}
  set skipped {}
  foreach phase {inputs outputs} {
    if {$phase eq "outputs"} {
      unset_timing_derate
    }
    foreach arc [dict get $model arcs] {
      set port [dict get $arc pin]
      set type [dict get $arc type]

      if {$phase eq "inputs" && $type in {setup_rising hold_rising}} {
        set check [expr {$type eq "setup_rising" ? "max" : "min"}]
        set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set point {related_pin_transition 0 constrained_pin_transition 0}
        set edges {rise rise_constraint fall fall_constraint}
      } elseif {$phase eq "outputs" && $type eq "rising_edge"} {
        set check [expr {[dict get $arc early] ? "min" : "max"}]
        set kind [expr {[dict get $arc early] ? "early out" : "late out"}]
        # Count the model's own pin capacitance into the net, as a timer does
        # The tables start at that capacitance, so the external load alone
        # would fall below their first index.
        set pin_cap [expr {[dict exists $model pin_caps $port] ? [dict get $model pin_caps $port] : 0}]
        set point [dict create input_net_transition 0 total_output_net_capacitance \
          [expr {([dict exists $loads $port] ? [dict get $loads $port] : 0) + $pin_cap}]]
        set edges {rise cell_rise fall cell_fall}
      } else {
        continue
      }
      foreach {edge table} $edges {
        set flat ""
        if {$phase eq "inputs"} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $check \
            -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -to [get_ports $port] -path_delay ${check}_$edge \
            -group_path_count 1 -endpoint_path_count 1]
        }
        foreach end $ends {
          set end_clock [get_property $end endpoint_clock]
          if {[sta::PathEnd_is_path_delay $end] || [sta::PathEnd_is_latch_check $end] || $end_clock eq ""} {
            continue
          }
          if {$phase eq "inputs"} {
            set value ""
            set steps [get_property $end points]
            foreach step $steps {
              if {[get_full_name [get_property $step pin]] eq $port} {
                set data [expr {[get_property [lindex $steps end] arrival] - [get_property $step arrival]}]
                set capture [ps [sta::PathEnd_target_clk_delay $end]]
                set margin [ps [sta::PathEnd_margin $end]]
                set value [expr {$check eq "max" ? $data - $capture + $margin : $capture + $margin - $data}]
              }
            }
            set worse [expr {$value ne "" && ($flat eq "" || $value > $flat)}]
          } else {
            if {[get_property [get_property $end startpoint] is_port]} {
              continue
            }
            set steps [get_property $end points]
            set value [get_property [lindex $steps end] arrival]
            set net_delay [expr {$value - [get_property [lindex $steps end-1] arrival]}]
            set worse [expr {$flat eq "" || ($check eq "max" ? $value > $flat : $value < $flat)}]
          }
          if {$worse} {
            set flat $value
            set last_net [expr {$phase eq "inputs" ? "-" : [format %.1f $net_delay]}]
          }
        }
        if {$flat eq ""} {
          lappend skipped "$port $kind $edge"
          continue
        }
        set expected [table_lookup [dict get $arc tables $table] $point]
        lappend rows [list $kind $port $edge $expected $flat [expr {$flat - $expected}] $last_net]
      }
    }
  }

  # Sum up by kind, then list every arc with the largest difference first
  foreach kind {setup hold {late out} {early out}} {
    set largest {0.0 -}
    set count 0
    set over 0
    foreach row $rows {
      if {[lindex $row 0] ne $kind} {
        continue
      }
      incr count
      set difference [lindex $row 5]
      if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "[lindex $row 1] [lindex $row 2]"]
      }
      if {abs($difference) > $limit} {
        incr over
      }
    }
    say [format "%-9s %4d arcs, largest difference %+7.1f ps at %s, %d over the limit" $kind $count {*}$largest $over]
    if {$over > 0} {
      lappend failures "$over $kind arcs differ from the flat timing by more than $limit ps"
    }
  }
  say "[llength $skipped] arcs skipped with no clocked path: [lrange $skipped 0 5]"

  # Require every arc of the scan ports
  # scan_en has arcs only in the shift model, whose constraints leave it free.
  set scan_kinds [dict create scan_in {setup hold} scan_out {{late out} {early out}}]
  if {$mode eq "shift"} {
    dict set scan_kinds scan_en {setup hold}
  }
  set compared [dict create]
  foreach row $rows {
    dict set compared [lrange $row 0 2] [lindex $row 5]
  }
  set wanted 0
  set missing {}
  set largest {0.0 -}
  foreach port $ports {
    set bus [regsub {\[\d+\]$} $port {}]
    if {![dict exists $scan_kinds $bus]} {
      continue
    }
    foreach kind [dict get $scan_kinds $bus] {
      foreach edge {rise fall} {
        incr wanted
        if {![dict exists $compared [list $kind $port $edge]]} {
          lappend missing "$port $kind $edge"
          continue
        }
        set difference [dict get $compared [list $kind $port $edge]]
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference "$port $kind $edge"]
        }
      }
    }
  }
  say [format "scan      %4d of %d arcs of %s, largest difference %+7.1f ps at %s" \
    [expr {$wanted - [llength $missing]}] $wanted [join [dict keys $scan_kinds] ", "] {*}$largest]
  if {[llength $missing] > 0 || $wanted == 0} {
    lappend failures "[llength $missing] scan arcs not compared, such as [lrange $missing 0 2]"
  }
  puts $report_file ""
  puts $report_file "The port net is the delay from the output's driver to the pin in the flat timing."
  puts $report_file [format "%-9s %-22s %-4s %9s %9s %9s %9s" kind port edge "model ps" "flat ps" "diff ps" "port net"]
  foreach row [lsort -real -decreasing -index 5 [lmap row $rows {lreplace $row 5 5 [expr {abs([lindex $row 5])}]}]] {
    lassign $row kind port edge expected flat - last_net
    puts $report_file [format "%-9s %-22s %-4s %9.1f %9.1f %+9.1f %9s" $kind $port $edge $expected $flat \
      [expr {$flat - $expected}] $last_net]
  }
}

# Give the verdict of a check
if {$view in {check arcs}} {
  foreach failure $failures {
    say "FAIL $failure"
  }
  say [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
  close $report_file
  exit [expr {[llength $failures] == 0 ? 0 : 1}]
}
puts "handoff: wrote $output"
