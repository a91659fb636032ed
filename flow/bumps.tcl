# Bump landings on M9

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set pitch [expr {round($::env(PME_BUMP_PITCH) * $dbu)}]
set first [expr {round($::env(PME_BUMP_FIRST) * $dbu)}]
set half [expr {round($::env(PME_BUMP_LANDING) * $dbu / 2)}]
set clearance [expr {round(1.0 * $dbu)}]
set keepout [expr {round($::env(PME_KEEPOUT_SIZE) * $dbu)}]

# List the bumps over the die, VDD first in a checkerboard
set landings {}
set sensor {}
for {set i 0} {[set x [expr {$first + $i * $pitch}]] + $half <= [$die xMax]} {incr i} {
  for {set j 0} {[set y [expr {$first + $j * $pitch}]] + $half <= [$die yMax]} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    if {$x > [$die xMax] - $keepout && $y > [$die yMax] - $keepout} {
      set sensor [list $x $y]
    } else {
      lappend landings [list $net $x $y]
    }
  }
}

# Return the rectangle of a landing grown by a margin
proc landing_box {x y half margin} {
  list [expr {$x - $half - $margin}] [expr {$y - $half - $margin}] \
    [expr {$x + $half + $margin}] [expr {$y + $half + $margin}]
}

proc overlaps {box xlo ylo xhi yhi} {
  lassign $box bxlo bylo bxhi byhi
  expr {$xlo < $bxhi && $xhi > $bxlo && $ylo < $byhi && $yhi > $bylo}
}

# Cut each net's M9 straps and V8 vias clear of foreign landings
# A strap of one net runs under the other net's landings and under the
# sensor's, so it is broken there with a micron of clearance.
set removed_vias 0
set cut_straps 0
foreach net {VDD VSS} {
  set zones {}
  foreach landing $landings {
    lassign $landing owner x y
    if {$owner ne $net} {
      lappend zones [landing_box $x $y $half $clearance]
    }
  }
  if {$sensor ne {}} {
    lappend zones [landing_box {*}$sensor $half $clearance]
  }

  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set xlo [$sbox xMin]
      set ylo [$sbox yMin]
      set xhi [$sbox xMax]
      set yhi [$sbox yMax]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne "M9"} {
          continue
        }
        foreach zone $zones {
          if {[overlaps $zone $xlo $ylo $xhi $yhi]} {
            odb::dbSBox_destroy $sbox
            incr removed_vias
            break
          }
        }
        continue
      }
      if {[$sbox getTechLayer] ne $m9} {
        continue
      }

      # Split a vertical strap into the pieces between zones
      set pieces [list [list $ylo $yhi]]
      foreach zone $zones {
        lassign $zone zxlo zylo zxhi zyhi
        if {$xlo >= $zxhi || $xhi <= $zxlo} {
          continue
        }
        set next {}
        foreach piece $pieces {
          lassign $piece plo phi
          if {$phi <= $zylo || $plo >= $zyhi} {
            lappend next $piece
            continue
          }
          if {$plo < $zylo} {
            lappend next [list $plo $zylo]
          }
          if {$phi > $zyhi} {
            lappend next [list $zyhi $phi]
          }
        }
        set pieces $next
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $ylo $yhi]} {
        continue
      }
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        odb::dbSBox_create $swire $m9 $xlo [lindex $piece 0] $xhi [lindex $piece 1] $shape
      }
      incr cut_straps
    }
  }
}

# Leave each landing as its own net's straps
# M9 may be at most 2 um wide, so a solid 16 um landing breaks the rules. The
# bump lands on the three or four straps of its net that cross the landing,
# with no metal of the other net within a micron of it.

# Keep routing off the sensor's landing
if {$sensor ne {}} {
  odb::dbObstruction_create $block $m9 {*}[landing_box {*}$sensor $half $clearance]
}
puts "Bumps: [llength $landings] landings, $cut_straps M9 straps cut, $removed_vias V8 vias removed"

# Feed points on the net's own straps under each landing
set points(VDD) {}
set points(VSS) {}
foreach landing $landings {
  lassign $landing net x y
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
        continue
      }
      set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {[$sbox xMax] - [$sbox xMin] >= 2 * $half || abs($center - $x) >= $half} {
        continue
      }
      foreach offset {-6 -2 2 6} {
        set point_y [expr {$y + $offset * $dbu}]
        if {$point_y >= [$sbox yMin] && $point_y <= [$sbox yMax]} {
          lappend points($net) [format {["M9", %.3f, %.3f]} \
            [expr {$center / double($dbu)}] [expr {$point_y / double($dbu)}]]
        }
      }
    }
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach net {VDD VSS} {
  set points($net) [lsort -unique $points($net)]
  puts $sources "sources.$net = \[\n  [join $points($net) ",\n  "]\n\]"
  puts "Bumps: [llength $points($net)] feed points on $net"
}
close $sources
