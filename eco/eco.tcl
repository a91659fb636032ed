# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set threads $::env(NUM_CORES)
set_thread_count $threads
set report [open $::env(PME_ECO_REPORT) w]

proc slack {kind} {
  format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc physical {inst} {
  regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

# Time the start, with the sign-off SDC and the layout's own wires
proc load_timing {label} {
  set ::clock_tree_built 1
  read_sdc $::env(PME_SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/scan_timing.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

load_timing start
estimate_parasitics -global_routing
note "start: setup [slack max] ps, hold [slack min] ps (global route estimate)"

# Note the start
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
note "start: [dict size $start_cells] cells in $::env(PME_START_DB)"

# Take the fill out, so that new cells find free sites
remove_fillers

# Lock every cell of the start
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
note "locked [llength $locked] cells"
global_route -start_incremental

# Apply the edits of the cone script
set new_cells {}
set touched_nets [dict create]
array set new_clock {}
set test_enables {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# Rewire a pin, also on a cell that the flow marked do-not-touch
proc held_edit {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master source} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: can't create $name ($master)"
  }
  lappend ::new_cells $cell
}

proc eco_connect {inst pin net} {
  set cell [$::block findInst $inst]
  set iterm [$cell findITerm $pin]
  set target [find_net $net]
  held_edit $iterm $target
  touch $target
}

proc eco_reconnect {inst pin net} {
  set cell [$::block findInst $inst]
  set iterm [$cell findITerm $pin]
  touch [$iterm getNet]
  set target [find_net $net]
  held_edit $iterm $target
  touch $target
}

proc eco_drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "eco: output $port has no port buffer"
  }
  eco_reconnect [$driver getName] A $net
}

proc eco_clock {inst kind source} {
  set ::new_clock($inst) [list $kind $source]
}

proc eco_test_enable {inst} {
  lappend ::test_enables $inst
}

source $::env(PME_EDITS)
note "edits: [llength $new_cells] cells added"

# Sweep the logic that no longer drives anything
set removed {}
set pending [dict keys $touched_nets]
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live || [[$driver getMaster] isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset touched_nets $name
}
note "sweep: [llength $removed] cells removed"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked $inst
  }
}
foreach item $removed {
  puts $report "removed $item"
}

# Clock the new registers and gates from the nearest leaf of their tree
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return "gate [$driver getName]"
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return "cell [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

# A leaf net drives flops and no clock buffer
set leaf_nets [dict create]
foreach net [$block getNets] {
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^SDFH} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } elseif {[regexp {^(BUF|CKINV|INV|HB|ICG)} [$master getName]] || [$master isBlock]} {
      incr buffers
    }
  }
  if {$registers == 0 || $buffers > 0 || [driver_of $net] eq ""} {
    continue
  }
  dict lappend leaf_nets [clock_root $net] $net
}

# Start a new flop of a gated clock among the leaves of its gate, so that its
# clock wire is as short as its siblings'; the data wires are repaired later
foreach inst [array names new_clock] {
  lassign $new_clock($inst) kind source
  set root "$kind $source"
  if {$kind ne "gate" || ![dict exists $leaf_nets $root]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [dict get $leaf_nets $root] {
    lassign [center [driver_of $net]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set cell [$block findInst $inst]
  $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $cell setPlacementStatus PLACED
}

# Start each new cell at the middle of the cells it connects to
proc neighbours_center {cell} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $cell && [$inst getPlacementStatus] in {LOCKED PLACED}} {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set pass 0} {$pass < 8} {incr pass} {
  set waiting 0
  foreach cell $new_cells {
    if {[$cell getPlacementStatus] eq "PLACED"} {
      continue
    }
    set place [neighbours_center $cell]
    if {$place eq {}} {
      incr waiting
      continue
    }
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
  }
  if {$waiting == 0} {
    break
  }
}
foreach cell $new_cells {
  if {[$cell getPlacementStatus] ne "PLACED"} {
    error "eco: [$cell getName] connects to no placed cell"
  }
}

# Move a new clock gate to the middle of its flops
foreach cell $new_cells {
  if {![regexp {^ICG} [[$cell getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$cell findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [$load getPlacementStatus] eq "PLACED"} {
      lassign [center $load] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $cell setPlacementStatus PLACED
  }
}


# Flops go on the nearest leaf; a new clock gate goes one level higher, on the
# net that feeds the nearest leaf buffer, so that its flops see about the
# leaves' insertion delay, and is sized for its flops.
proc sinks_of {gate} {
  set net [[$gate findITerm GCLK] getNet]
  expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}
}

# Flops under new gates first, so that each gate is sized for its flops
set clock_order {}
foreach inst [lsort [array names new_clock]] {
  if {[lindex $new_clock($inst) 0] eq "net"} {
    set clock_order [linsert $clock_order 0 $inst]
  } else {
    lappend clock_order $inst
  }
}
# Group the new flops of each root and unit. A group of four or more gets a
# leaf buffer of its own, a twin of the nearest leaf's driver on the same parent
# net, so that the existing leaves keep their load and the group its insertion
# delay. Flops of a gated clock were placed among their gate's leaves for this.
proc nearest_leaf {root x y} {
  set best ""
  foreach net [dict get $::leaf_nets $root] {
    lassign [center [driver_of $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $::best_distance} {
      set best $net
      set ::best_distance $distance
    }
  }
  return $best
}

# The nearest 1.0 clock gate on the same root whose output drives buffers
# (buffered) or flops only
proc nearest_gate {root x y buffered} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL" || $gated eq "NULL" || [clock_root $clock] ne $root} {
      continue
    }
    set drives_buffers 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set drives_buffers 1
      }
    }
    if {$drives_buffers != $buffered} {
      continue
    }
    lassign [center $inst] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set groups [dict create]
set leaf_index 0
foreach inst $clock_order {
  lassign $new_clock($inst) kind source
  set cell [$block findInst $inst]
  set clock_pin [$cell findITerm CLK]
  if {$kind eq "net"} {
    $clock_pin connect [find_net $source]
    note "clock: $inst on the new gate net $source"
    continue
  }
  set root "$kind $source"
  if {![dict exists $leaf_nets $root]} {
    error "eco: no clock leaf under $root for $inst"
  }
  if {[regexp {^ICG} [[$cell getMaster] getName]]} {
    lassign [center $cell] x y
    set best [nearest_leaf $root $x $y]
    set leaf_master [[driver_of $best] getMaster]
    set parent [[[driver_of $best] findITerm A] getNet]
    set sinks [sinks_of $cell]
    set level "above leaf [$best getName]"
    set loads_split {}
    if {$sinks > 12} {
      # Split a large gate's flops over leaf buffers of their own, so that the
      # flops keep the leaves' slew
      set loads_split 1
      set gated [[$cell findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [concat [list $iterm] [center [$iterm getInst]]]
        }
      }
      set loads [lsort -integer -index 1 $loads]
      set parts [expr {($sinks + 11) / 12}]
      set part_size [expr {($sinks + $parts - 1) / $parts}]
      for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $loads [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
          incr sum_x [lindex $member 1]
          incr sum_y [lindex $member 2]
        }
        set name "$::env(PME_ECO_NAME)_clock_leaf_$leaf_index"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $net
        }
        touch $net
        incr leaf_index
      }
      set sinks $parts
    }
    set size [expr {$sinks > 16 ? 4 : ($sinks > 8 ? 3 : ($sinks > 1 ? 2 : 1))}]
    set master [$db findMaster [regsub {^ICGx[0-9]+} [[$cell getMaster] getName] ICGx$size]]
    if {$master ne "NULL" && $size > 1} {
      $cell swapMaster $master
    }
    # Hang the gate on the net, the leaf or one of the buffers above it, that
    # gives its flops the arrival of the flops on the nearest leaf, since a gate
    # and its new leaves delay the clock more than one leaf buffer does
    set target_pin ""
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal] && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        set target_pin "[[$iterm getInst] getName]/CLK"
        break
      }
    }
    set sink_pin ""
    set probe [[$cell findITerm GCLK] getNet]
    while {$sink_pin eq ""} {
      set next ""
      foreach iterm [$probe getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^SDFH} [[$load getMaster] getName]]} {
          set sink_pin "[$load getName]/CLK"
          break
        }
        set next [[$load findITerm Y] getNet]
      }
      if {$sink_pin eq "" && $next eq ""} {
        break
      }
      set probe $next
    }
    set candidates [list $parent]
    set net $parent
    for {set up 0} {$up < 3} {incr up} {
      set above [driver_of $net]
      if {$above eq "" || ![regexp {^BUF} [[$above getMaster] getName]]} {
        break
      }
      set net [[$above findITerm A] getNet]
      lappend candidates $net
    }
    set candidates [linsert $candidates 0 $best]
    set chosen $parent
    set chosen_error ""
    foreach candidate $candidates {
      $clock_pin connect $candidate
      estimate_parasitics -placement
      set target [get_property [get_pins [string map {[ \\[ ] \\]} $target_pin]] arrival_max_rise]
      set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $sink_pin]] arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      note [format "clock: %s on %s gives %.1f ps at its flops, %.1f ps at the leaf's" $inst [$candidate getName] $arrival $target]
      if {$chosen_error eq "" || $error < $chosen_error} {
        set chosen $candidate
        set chosen_error $error
      }
      $clock_pin disconnect
    }
    set parent $chosen
    set level "arrival within [format %.1f $chosen_error] ps of leaf [$best getName]"
    $clock_pin connect $parent
    touch $parent
    note [format "clock: %s (%d loads) on %s, %s" $inst $sinks [$parent getName] $level]
    continue
  }
  set unit [lindex [split [$cell getName] .] 0]
  dict lappend groups [list $root $unit] $cell
}

dict for {key cells} $groups {
  lassign $key root unit
  set kind [lindex $root 0]
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign [center $cell] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  set best [nearest_leaf $root $x $y]
  if {[llength $cells] < 4} {
    foreach cell $cells {
      [$cell findITerm CLK] connect $best
      note [format "clock: %s on leaf %s (%s), %.1f um away" [$cell getName] [$best getName] $root \
        [expr {$best_distance / double($dbu)}]]
    }
    touch $best
    continue
  }
  set twin [driver_of $best]
  set parent [[$twin findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$twin getMaster] "$::env(PME_ECO_NAME)_clock_leaf_$leaf_index"]
  set net [odb::dbNet_create $block "$::env(PME_ECO_NAME)_clock_leaf_${leaf_index}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach cell $cells {
    [$cell findITerm CLK] connect $net
  }
  touch $parent
  touch $net
  note [format "clock: %d flops of %s in %s on a new leaf %s (%s) beside %s" [llength $cells] $root $unit \
    [$buffer getName] [[$twin getMaster] getName] [$twin getName]]
  incr leaf_index
}

# Feed the test enables of new clock gates from the nearest gate leaf
proc nearest_net {pattern cell} {
  lassign [center $cell] x y
  set best ""
  foreach net [$::block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    lassign [center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

foreach inst $test_enables {
  set cell [$block findInst $inst]
  set net [nearest_net scan_en_gate_leaf_*_out $cell]
  [$cell findITerm SE] connect $net
  touch $net
  note "test enable: $inst on [$net getName]"
}

# Legalize the new cells around the locked ones
detailed_placement
check_placement -verbose
note "placement: [llength $new_cells] new cells legalized"

# Put the new flops into the scan chains
source $::env(PME_ECO_DIR)/scan_insert.tcl

# Repair the nets that changed, with every other net and every start cell held
# The derates are sign-off's, and the margins cover the difference between the
# router's wire estimate and the extracted wires.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set setup_margin $::env(PME_ECO_SETUP_MARGIN)
set hold_margin $::env(PME_ECO_HOLD_MARGIN)

proc hold_all {} {
  set ::held {}
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  foreach inst $::locked {
    if {[$inst isDoNotTouch] == 0} {
      $inst setDoNotTouch 1
      lappend ::held $inst
    }
  }
}

proc release_all {} {
  foreach inst $::held {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# Take the wires off every changed net, including those of new cells
proc clear_changed_wires {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Free the nets into the endpoints that miss a margin, so that repair can
# work there even where the endpoint's own net was not changed. A path between
# two 1.0 cells is freed only for a hold miss: 1.0 paths within the margin, or
# short of setup in this estimate, were timed by the 1.0 sign-off.
proc free_endpoints {} {
  set freed 0
  foreach check {max min} {
    set margin [expr {$check eq "max" ? $::setup_margin : $::hold_margin}]
    foreach path [find_timing_paths -path_delay $check -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set inst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
      set start [string map {[ \\[ ] \\]} [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]]
      set new_end [expr {![dict exists $::start_cells $inst] || ($start ne "" && ![dict exists $::start_cells $start])}]
      if {!$new_end && ($check eq "max" || [get_property $path slack] >= 0)} {
        continue
      }
      set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        touch $net
        incr freed
      }
    }
  }
  return $freed
}

proc worst_ends {} {
  foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 3 -endpoint_path_count 1] {
      note [format "  %s %.1f ps at %s" $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

proc repair {label} {
  set before [llength [$::block getInsts]]
  hold_all
  note "$label repair: [free_endpoints] held nets freed at endpoints that miss a margin"
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $::hold_margin
  release_all
  detailed_placement
  check_placement -verbose
  note "$label repair: [expr {[llength [$::block getInsts]] - $before}] cells added"
}

proc extracted_slack {label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_extracted.spef
  read_spef $::env(RESULTS_DIR)/eco_extracted.spef
  note "$label: setup [slack max] ps, hold [slack min] ps (extracted wires)"
  worst_ends
}

clear_changed_wires
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
note "after edits: setup [slack max] ps, hold [slack min] ps (global route estimate)"
repair first

# Move each new clock gate and new leaf buffer to the clock net whose arrival,
# plus the delay measured below it, lands its flops nearest the middle of the
# 1.0 registers' insertion range. The estimate before routing misses by up to
# 40 ps, so this runs on the extracted wires.
proc pin_arrival {name} {
  get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise
}

proc first_flop_below {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^SDFH} [[$load getMaster] getName]]} {
        return "[$load getName]/CLK"
      }
      if {[$load findITerm Y] ne "NULL"} {
        set next [[$load findITerm Y] getNet]
      } elseif {[$load findITerm GCLK] ne "NULL"} {
        set next [[$load findITerm GCLK] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc balance_clocks {} {
  set low ""
  set high ""
  foreach inst [$::block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || ![dict exists $::start_cells [$inst getName]]} {
      continue
    }
    set arrival [pin_arrival "[$inst getName]/CLK"]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  set target [expr {($low + $high) / 2.0}]
  note [format "clock balance: 1.0 registers from %.1f to %.1f ps, new ones aimed at %.1f ps" $low $high $target]
  set moved 0
  foreach cell [$::block getInsts] {
    if {[dict exists $::start_cells [$cell getName]]} {
      continue
    }
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set input [$cell findITerm CLK]
      set output [[$cell findITerm GCLK] getNet]
    } elseif {[regexp {_clock_leaf_} [$cell getName]] && [regexp {^BUF} $master]} {
      set input [$cell findITerm A]
      set output [[$cell findITerm Y] getNet]
      set feeder [driver_of [$input getNet]]
      if {$feeder ne "" && [regexp {^ICG} [[$feeder getMaster] getName]]} {
        continue
      }
    } else {
      continue
    }
    set sink [first_flop_below $output]
    set current [$input getNet]
    set current_driver [driver_of $current]
    if {$sink eq "" || $current_driver eq ""} {
      continue
    }
    set root [clock_root $current]
    set below [expr {[pin_arrival $sink] - [pin_arrival "[$current_driver getName]/[expr {[regexp {^ICG} [[$current_driver getMaster] getName]] ? "GCLK" : "Y"}]"]}]
    lassign [center $cell] x y
    set best $current
    set best_error [expr {abs([pin_arrival $sink] - $target)}]
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $output} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [regexp {^clock_macro_} [$net getName]]} {
        continue
      }
      lassign [center $driver] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 25 * $::dbu || [clock_root $net] ne $root} {
        continue
      }
      set error [expr {abs([pin_arrival "[$driver getName]/Y"] + $below - $target)}]
      if {$error + 5.0 < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $current} {
      touch $current
      held_edit $input $best
      touch $best
      incr moved
      note [format "clock balance: %s from %s to %s, %.1f ps from the aim" [$cell getName] \
        [$current getName] [$best getName] $best_error]
    } else {
      note [format "clock balance: %s stays on %s, %.1f ps from the aim" [$cell getName] [$current getName] $best_error]
    }
  }
  return $moved
}

# Route the changes, then repair on the extracted wires and route again
for {set round 1} {$round <= 3} {incr round} {
  clear_changed_wires
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1
  extracted_slack "route $round"
  set moved [expr {$round < 3 ? [balance_clocks] : 0}]
  if {$round == 3 || ($moved == 0 && [sta::worst_slack_cmd max] * 1e12 >= $setup_margin / 2.0
                      && [sta::worst_slack_cmd min] * 1e12 >= $hold_margin / 2.0)} {
    break
  }
  global_route -start_incremental
  repair "route $round"
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr rerouted
  }
}
note "nets rerouted: $rerouted"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count what changed
set added 0
set resized 0
set end_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set end_cells $name $master
  if {[physical $inst]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    puts $report "added $name $master"
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
    puts $report "resized $name [dict get $start_cells $name] $master"
  }
}
set gone 0
dict for {name master} $start_cells {
  if {![dict exists $end_cells $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr gone
  }
}
note "summary: $added cells added, $gone removed, $resized resized, $rerouted nets rerouted"
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "rerouted $name"
}
close $report

write_db $::env(PME_END_DB)
