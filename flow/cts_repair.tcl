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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# List the buffers one level above the leaves
set parents {}
set parent_names {}
foreach leaf $leaves {
  set parent [driver_of [[[lindex $leaf 0] findITerm A] getNet]]
  if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]] || [$parent getName] in $parent_names} {
    continue
  }
  lappend parent_names [$parent getName]
  set box [$parent getBBox]
  lappend parents [list $parent [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each memory a twin of the nearest buffer above the leaves
# The twin hangs on the same net beside that buffer and drives the wire to the
# macro itself, so neither the pin nor the wire loads the buffer's siblings.
# A twin of a leaf buffer clocked the memories 7 to 20 ps after the registers
# beside them at FF, and up to 48 ps after the registers that feed them once
# the derates were counted, which cost 2,400 hold buffers on the memory inputs.
# One level up takes a buffer stage off the memory clock.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm old_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [expr {[llength $parents] > 0 ? $parents : $leaves}] {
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

  # Raise a twin of a weak buffer to the floor drive, where one is set
  # A twin of a two-fold leaf buffer took 120 ps to drive a memory's clock pin.
  if {[info exists ::env(PME_MACRO_TWIN_FLOOR)] && $::env(PME_MACRO_TWIN_FLOOR) ne ""} {
    regexp {^BUFx([0-9]+)} $::env(PME_MACRO_TWIN_FLOOR) -> floor
    if {[regexp {^BUFx([0-9]+)} [$master getName] -> drive] && $drive < $floor} {
      set stronger [[ord::get_db] findMaster \
        [regsub {^BUFx[0-9]+f?_} [$master getName] $::env(PME_MACRO_TWIN_FLOOR)_]]
      if {$stronger eq "NULL"} {
        error "Clock tree: no $::env(PME_MACRO_TWIN_FLOOR) twin for [$master getName]"
      }
      set master $stronger
    }
  }
  set tap [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Put the twin on the buffer, for legal placement to move beside it
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "Clock tree: %s/%s on %s beside %s, %.1f um from the pin, fed from %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}] [$tap getName]]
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

# Lockup latches and scan_out drivers are do-not-touch since the stitch.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc move_beside {inst other} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation {*}[$other getLocation]
  $inst setDoNotTouch $kept
}

# List a clock net and the nets above it, up to the port
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend path [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Order the flops of one domain by leaf net, from a given point
proc leaf_order {block members x y} {
  set groups [dict create]
  set paths [dict create]
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    set box [$inst getBBox]
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $paths [$net getName]]} {
      dict set paths [$net getName] [clock_path $net]
    }
    dict lappend groups [$net getName] \
      [list $member [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Walk through the leaf groups, flop by flop
  # The next group is the one that shares the most of the clock path with the
  # current one, the nearest of these. Flops on sibling leaves differ only in
  # the leaf buffers, so the link between them rarely needs hold buffers.
  set order {}
  set current {}
  while {[dict size $groups] > 0} {
    set best ""
    dict for {net items} $groups {
      set level 0
      foreach ancestor $current {
        if {[lsearch -exact [dict get $paths $net] $ancestor] >= 0} {
          break
        }
        incr level
      }
      foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best eq "" || $level < $best_level || ($level == $best_level && $distance < $best_distance)} {
          set best $net
          set best_level $level
          set best_distance $distance
        }
      }
    }
    set items [dict get $groups $best]
    dict unset groups $best
    set current [dict get $paths $best]
    while {[llength $items] > 0} {
      set nearest 0
      set nearest_distance -1
      for {set i 0} {$i < [llength $items]} {incr i} {
        lassign [lindex $items $i] - item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      lassign [lindex $items $nearest] member x y
      lappend order $member
      set items [lreplace $items $nearest $nearest]
    }
  }
  return [list $order $x $y]
}

proc leaf_links {block order} {
  set links 0
  set previous ""
  foreach member $order {
    set net [[[$block findInst [lindex $member 0]] findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr links
    }
    set previous $net
  }
  return $links
}

# Stitch each scan chain again along the clock leaves
# The chains were ordered by location before the tree existed, so most
# neighbours hang on different leaves, and each such link took hold buffers
# for the skew and the derate of the two branches. Each chain keeps its flops
# and domains. Within a domain the chain now takes all flops of one leaf net
# before it moves on to another leaf.
set record_file $::env(RESULTS_DIR)/scan_chains.txt
set record [open $record_file]
set chain_flops [dict create]
set chain_lockups [dict create]
set chain ""
while {[gets $record line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "chain"} {
    set chain [lindex $fields 1]
    dict lappend chain_flops $chain [list [lindex $fields 2] [lindex $fields 3]]
  } elseif {[lindex $fields 0] eq "lockup"} {
    dict set chain_lockups $chain [lindex $fields 1]
  }
}
close $record

set record [open $record_file w]
set old_links 0
set new_links 0
set stale_nets {}
dict for {chain members} $chain_flops {
  # Order each domain of the chain by leaf, from the chain's first flop on
  set box [[$block findInst [lindex $members 0 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set segments {}
  foreach member $members {
    if {[llength $segments] == 0 || [lindex $member 1] ne [lindex $segments end end 1]} {
      lappend segments [list $member]
    } else {
      lset segments end [concat [lindex $segments end] [list $member]]
    }
  }
  set order {}
  foreach segment $segments {
    lassign [leaf_order $block $segment $x $y] part x y
    lappend order {*}$part
  }

  # Keep the reset release stages off the chain end
  set end [expr {[llength $order] - 1}]
  for {set i $end} {$i > 0 && [regexp {rst_stage_n|reset_sync} [lindex $order $i 0]]} {incr i -1} {}
  if {$i != $end} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  incr old_links [leaf_links $block $members]
  incr new_links [leaf_links $block $order]

  # Find the chain's scan input net and the cell that drives scan_out
  # Walk back from the port through buffers that drive nothing else.
  set head_net [[[$block findInst [lindex $members 0 0]] findITerm SI] getNet]
  set out_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {1} {
    set input_net [[$out_driver findITerm A] getNet]
    set source [driver_of $input_net]
    if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]] || [llength [$input_net getITerms]] != 2} {
      break
    }
    set out_driver $source
  }

  # Wire the chain in its new order
  set previous_net $head_net
  set previous_domain [lindex $order 0 1]
  foreach member $order {
    lassign $member name domain
    set inst [$block findInst $name]
    if {$domain ne $previous_domain} {
      set latch [$block findInst [dict get $chain_lockups $chain]]
      lappend stale_nets [[[$latch findITerm D] getNet] getName]
      reconnect [$latch findITerm D] $previous_net
      reconnect [$latch findITerm CLK] [[$previous_inst findITerm CLK] getNet]
      move_beside $latch $previous_inst
      set previous_net [[$latch findITerm Q] getNet]
      puts $record "lockup [$latch getName] $previous_domain $domain"
    }
    set scan_in [$inst findITerm SI]
    lappend stale_nets [[$scan_in getNet] getName]
    reconnect $scan_in $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_inst $inst
    puts $record "chain $chain $name $domain"
  }
  # Drive scan_out from the new last flop, its port buffer staying at the pin
  lappend stale_nets [[[$out_driver findITerm A] getNet] getName]
  reconnect [$out_driver findITerm A] $previous_net
}
close $record
puts "Scan reorder: links across leaves $old_links before, $new_links after"

# Remove the buffers and inverters left without loads
# Placement repair had put some of them between a flop and the next scan
# input, and the new order no longer uses them.
set removed 0
set stale_nets [lsort -unique $stale_nets]
while {[llength $stale_nets] > 0} {
  set net [$block findNet [lindex $stale_nets 0]]
  set stale_nets [lrange $stale_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend stale_nets [$input getName]
  }
}
puts "Scan reorder: $removed buffers and inverters without loads removed"

# Read the constraints again now that the tree is built
# The port budgets count from the mean clock arrival, which the SDC works out
# only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PME_CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_timing.tcl

# Repair setup at both corners, and leave hold to the global route
# The placement estimate prices the memories' clock wires as signal wires, so
# their clock looked up to 60 ps later than after global routing, and hold
# repair here put about 600 buffers on memory inputs that the routed layout
# does not need.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
