# Fixed pins of the 1.2 GHz grade
# Every signal pin takes the layer and rectangle that it has in the routed DEF of
# release 1.1 (PME_PIN_DEF), and is fixed before I/O placement, so that the
# grade keeps the 1.1 abstract whatever its cells and macros do.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set def_path $::env(PME_PIN_DEF)
if {![file exists $def_path]} {
  error "Pins: $def_path is missing; release 1.1 must be built first"
}

# Read the PINS section of the DEF
set handle [open $def_path]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
  error "Pins: no UNITS in $def_path"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
  error "Pins: no PINS section in $def_path"
}
set scale [expr {double($dbu) / $def_dbu}]

set fixed 0
set seen [dict create]
foreach entry [split [string map {";\n" "\x01"} $pin_text] "\x01"] {
  if {![regexp {^\s*- (\S+) } $entry -> name]} {
    continue
  }
  if {![regexp {\+ USE (\S+)} $entry -> use]} {
    error "Pins: no USE for pin $name in $def_path"
  }
  if {$use ne "SIGNAL" && $use ne "CLOCK"} {
    continue
  }
  set pattern {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)}
  if {![regexp $pattern $entry -> layer_name x1 y1 x2 y2 x y orient]} {
    error "Pins: pin $name in $def_path has no single placed rectangle"
  }
  if {$orient ne "N"} {
    error "Pins: pin $name in $def_path has orientation $orient, only N is read"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Pins: pin $name of $def_path is not a port of the netlist"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "Pins: no layer $layer_name for pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
  $bpin setPlacementStatus FIRM
  dict set seen $name 1
  incr fixed
}

# Every signal port of the netlist must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $seen [$bterm getName]]} {
    error "Pins: port [$bterm getName] has no pin in $def_path"
  }
}
puts "Pins: $fixed signal pins fixed where $def_path has them ($pin_count pins in its PINS section)"
