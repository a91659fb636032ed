# Spare cell groups

# The flow sources this hook inside a procedure, so the names that the
# procedures below share are declared global.
global block db dbu kinds tie_low_master tie_high_master clear rows row_height taken
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(PME_SPARE_PITCH) * $dbu)}]
set channel_pitch [expr {round($::env(PME_SPARE_CHANNEL_PITCH) * $dbu)}]
set halo [expr {round($::env(PME_SPARE_HALO) * $dbu)}]
set pin_strip [expr {round($::env(PME_SPARE_PIN_STRIP) * $dbu)}]

# Kinds of a group: name, master, cells in a full group, cells in a channel group
set kinds {
  {inv   INVx2_ASAP7_75t_L   2 1}
  {buf   BUFx2_ASAP7_75t_L   2 1}
  {nand  NAND2x1_ASAP7_75t_L 2 1}
  {nor   NOR2x1_ASAP7_75t_L  2 1}
  {ao    AO21x1_ASAP7_75t_L  1 1}
  {oa    OA21x2_ASAP7_75t_L  1 1}
  {xor   XOR2x1_ASAP7_75t_L  1 1}
  {xnor  XNOR2x1_ASAP7_75t_L 1 1}
  {sel   AO22x1_ASAP7_75t_L  1 1}
  {sdf   SDFHx1_ASAP7_75t_L  2 1}
}
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]

# Areas kept clear: macros with their halo, the pin side of each macro, blockages
set clear {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]

  # Widen the side that holds the pins
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_x [lindex [$iterm getAvgXY] 1]
      break
    }
  }
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - $pin_strip}]
  } else {
    set x1 [expr {[$box xMax] + $pin_strip}]
  }
  lappend clear [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend clear [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
      return 1
    }
  }
  return 0
}

# Rows by their y, and the fixed cells on each
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Find the start of a free run of the given width in a row, from x on
proc free_start {row x width} {
  global taken
  lassign $row y row_x0 row_x1 orient site
  set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
  if {$x < $row_x0} {
    set x $row_x0
  }
  set moved 1
  while {$moved} {
    set moved 0
    if {[info exists taken($y)]} {
      foreach span $taken($y) {
        lassign $span a b
        if {$x < $b && $x + $width > $a} {
          set x [expr {$row_x0 + (($b - $row_x0 + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > $row_x1} {
    return -1
  }
  return $x
}

# Pick the two rows of a group at y and check that the group fits there
proc group_rows {y x width} {
  global rows row_height clear
  set x0 [expr {$x - $width}]
  set x1 [expr {$x + $width}]
  set low {}
  set high {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_x0 > $x0 || $row_x1 < $x1} {
      continue
    }
    if {$row_y <= $y && $y < $row_y + $row_height} {
      set low $row
    }
  }
  if {$low eq {}} {
    return {}
  }
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y == [lindex $low 0] + $row_height && $row_x0 <= $x0 && $row_x1 >= $x1} {
      set high $row
    }
  }
  if {$high eq {}} {
    return {}
  }
  if {[overlaps $x0 [lindex $low 0] $x1 [expr {[lindex $high 0] + $row_height}] $clear]} {
    return {}
  }
  return [list $low $high]
}

# Width of a group in one of its two rows
proc group_width {column} {
  global kinds db tie_low_master tie_high_master
  set total 0
  foreach kind $kinds {
    set master [$db findMaster [lindex $kind 1]]
    incr total [expr {[lindex $kind $column] * [$master getWidth]}]
  }
  incr total [expr {[$tie_low_master getWidth] + [$tie_high_master getWidth]}]
  return [expr {$total / 2}]
}

# Look for the nearest spot where a group fits, around a point of the pattern
proc find_spot {x y width reach} {
  global dbu
  set step [expr {round(0.54 * $dbu)}]
  for {set radius 0} {$radius <= $reach} {incr radius $step} {
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      set dy [expr {$radius - abs($dx)}]
      foreach sy [lsort -unique [list $dy [expr {-$dy}]]] {
        set rows [group_rows [expr {$y + $sy}] [expr {$x + $dx}] $width]
        if {$rows ne {}} {
          return [list [expr {$x + $dx}] $rows]
        }
      }
    }
  }
  return {}
}

# Points of the pattern: a square grid over the core, then each channel's centre line
set spots {}
set full_width [group_width 2]
set small_width [group_width 3]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set spot [find_spot $x $y $full_width [expr {$pitch / 2}]]
    if {$spot ne {}} {
      lappend spots [list 2 {*}$spot]
    }
  }
}
foreach channel $::env(PME_SPARE_CHANNELS) {
  lassign [split $channel :] cx0 cx1 cy0 cy1
  set x [expr {round(($cx0 + $cx1) / 2.0 * $dbu)}]
  for {set y [expr {round($cy0 * $dbu) + $channel_pitch / 2}]} {$y < round($cy1 * $dbu)} {incr y $channel_pitch} {
    set spot [find_spot $x $y $small_width [expr {$channel_pitch / 4}]]
    if {$spot eq {}} {
      error "Spares: no room for a channel group near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lappend spots [list 3 {*}$spot]
  }
}

# Place a cell at the next free site of a row, fixed and kept from repair
proc put {name master row x_var} {
  global block taken
  upvar $x_var x
  set width [$master getWidth]
  set start [free_start $row $x $width]
  if {$start < 0} {
    error "Spares: no room for $name in the row at [lindex $row 0]"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [lindex $row 3]
  $inst setLocation $start [lindex $row 0]
  $inst setPlacementStatus FIRM
  lappend taken([lindex $row 0]) [list $start [expr {$start + $width}]]
  set x [expr {$start + $width}]
  return $inst
}

# Build each group: the ties first, then the kinds over two rows
set group 0
set cells 0
set area 0
set flops 0
foreach spot $spots {
  lassign $spot column x group_rows
  set prefix [format spare_g%03d $group]
  set width [expr {$column == 2 ? $full_width : $small_width}]
  set row [lindex $group_rows 0]
  set next [expr {$x - $width / 2}]
  set low [put ${prefix}_tielo $tie_low_master $row next]
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  [$low findITerm L] connect $tie_net
  put ${prefix}_tiehi $tie_high_master $row next
  set members {}
  foreach kind $kinds {
    lassign $kind name master_name
    set master [$db findMaster $master_name]
    for {set i 0} {$i < [lindex $kind $column]} {incr i} {
      lappend members [list ${prefix}_$name$i $master]
    }
  }
  set half 0
  foreach member $members {
    lassign $member name master
    if {$half == 0 && $next - ($x - $width / 2) >= $width} {
      set row [lindex $group_rows 1]
      set next [expr {$x - $width / 2}]
      set half 1
    }
    set inst [put $name $master $row next]

    # Tie every input low, the flops' clock, scan input and enable included
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
  incr cells [expr {[llength $members] + 2}]
  incr group
}
global_connect

# Keep repair, sizing and buffering off the spare gates and their tie nets
# The flags go on last, since a do-not-touch cell or net takes no new connection.
# The flops stay free, because the tree builder stops at a do-not-touch flop;
# their clock pins are on the tie net, which the tree never reaches.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set area [expr {$area / double($dbu) / $dbu}]
puts [format "Spares: %d groups, %d cells (%d flip-flops), %.1f um2" $group $cells $flops $area]
