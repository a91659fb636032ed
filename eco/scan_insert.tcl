# Scan insertion of the new flops

# Trace a flop's clock to its port or to the configuration clock gate
proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    if {[regexp {^u_cfg_clock_gate[./]} [$driver getName]]} {
      return cfg_clk
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return unknown
}

# Rewire a scan input to a new source, keeping the hold buffers of its link
# A link runs from a flop's output through the buffers that hold repair put in;
# the first of them is moved to the new source, so the link keeps its delay.
proc reconnect_pin {iterm net} {
  if {[$iterm getNet] eq $net} {
    return 0
  }
  set link $iterm
  for {set depth 0} {$depth < 16 && [$link getNet] ne "NULL"} {incr depth} {
    set driver [driver_of [$link getNet]]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
        || [llength [[$link getNet] getITerms]] != 2} {
      break
    }
    set link [$driver findITerm A]
    if {[$link getNet] eq $net} {
      return 0
    }
  }
  set iterm $link
  touch [$iterm getNet]
  held_edit $iterm $net
  touch $net
  return 1
}

# Read the chains of the start
set chain_count 0
set order {}
set lockups [dict create]
set old_length [dict create]
set record [open $::env(PME_START_CHAINS)]
while {[gets $record line] >= 0} {
  lassign [split $line] kind chain_or_name name domain
  if {$kind eq "chain"} {
    lappend order [list $name $domain]
    dict incr old_length $chain_or_name
    set chain_count [expr {max($chain_count, $chain_or_name + 1)}]
    set last_chain $chain_or_name
  } elseif {$kind eq "lockup"} {
    dict set lockups [expr {[info exists last_chain] ? $last_chain : 0}] $chain_or_name
  }
}
close $record

# Note where each chain starts and ends in the start
set heads {}
set tails {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first_inst [$block findInst [lindex $order $first 0]]
  set head [[$first_inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $head]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [llength [$head getITerms]] != 2} {
      break
    }
    set head [[$driver findITerm A] getNet]
  }
  lappend heads $head
  set out_driver [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {1} {
    set input_net [[$out_driver findITerm A] getNet]
    set source [driver_of $input_net]
    if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]] || [llength [$input_net getITerms]] != 2} {
      break
    }
    set out_driver $source
  }
  lappend tails $out_driver
  incr first [dict get $old_length $chain]
}

# Give each chain a quota of new flops that brings it to its final length
# The configuration flops can only join chain 0's configuration section, so
# chain 0 takes them all and its surplus comes off chain 1's quota; the cut
# below then moves only the boundary between those two chains.
set new_flops {}
foreach cell $new_cells {
  if {[regexp {^SDFH} [[$cell getMaster] getName]]} {
    lappend new_flops [list $cell [scan_domain $cell]]
  }
}
set total [expr {[llength $order] + [llength $new_flops]}]
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set final [expr {(($chain + 1) * $total) / $chain_count - ($chain * $total) / $chain_count}]
  dict set quota $chain [expr {$final - [dict get $old_length $chain]}]
  foreach i [lrepeat [dict get $old_length $chain] 0] {
    lappend chain_of $chain
  }
}
set carry 0
foreach flop $new_flops {
  if {[lindex $flop 1] ne "clk"} {
    dict incr quota 0 -1
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set left [expr {[dict get $quota $chain] + $carry}]
  set carry [expr {min(0, $left)}]
  dict set quota $chain [expr {max(0, $left)}]
}

# Insert each new flop after the nearest flop of its clock domain in a chain
# that still has room
set inserted 0
foreach flop [lsort -index 1 $new_flops] {
  lassign $flop cell domain
  lassign [center $cell] x y
  set best -1
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i] name member_domain
    set chain [lindex $chain_of $i]
    if {$member_domain ne $domain || ($domain eq "clk" && [dict get $quota $chain] <= 0)} {
      continue
    }
    lassign [center [$block findInst $name]] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "eco: no scan flop on $domain with room for [$cell getName]"
  }
  set chain [lindex $chain_of $best]
  if {$domain eq "clk"} {
    dict incr quota $chain -1
  }
  set order [linsert $order [expr {$best + 1}] [list [$cell getName] $domain]]
  set chain_of [linsert $chain_of [expr {$best + 1}] $chain]
  set net [nearest_net scan_en_leaf_*_out $cell]
  [$cell findITerm SE] connect $net
  touch $net
  incr inserted
}

# Cut the order into chains again, each within one flop of the others
# A chain may not end on a reset release stage, as at the first stitch.
set total [llength $order]
set bounds {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set bound [expr {($chain * $total) / $chain_count}]
  while {[regexp {rst_stage_n|reset_sync} [lindex $order [expr {$bound - 1}] 0]]} {
    incr bound
  }
  lappend bounds $bound
}
lappend bounds $total

# Wire each chain in the new order
set record [open $::env(PME_END_CHAINS) w]
set rewired 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $bounds $chain] [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]]
  set previous_net [lindex $heads $chain]
  set previous_domain [lindex $members 0 1]
  set previous_inst ""
  foreach member $members {
    lassign $member name domain
    set inst [$block findInst $name]
    if {$domain ne $previous_domain} {
      if {![dict exists $lockups $chain]} {
        error "eco: chain $chain changes domain at $name and has no lockup latch"
      }
      set latch [$block findInst [dict get $lockups $chain]]
      incr rewired [reconnect_pin [$latch findITerm D] $previous_net]
      incr rewired [reconnect_pin [$latch findITerm CLK] [[$previous_inst findITerm CLK] getNet]]
      set previous_net [[$latch findITerm Q] getNet]
      puts $record "lockup [$latch getName] $previous_domain $domain"
    }
    incr rewired [reconnect_pin [$inst findITerm SI] $previous_net]
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "${name}_qn"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_domain $domain
    set previous_inst $inst
    puts $record "chain $chain $name $domain"
  }
  incr rewired [reconnect_pin [[lindex $tails $chain] findITerm A] $previous_net]
  note "scan: chain $chain has [llength $members] flops (was [dict get $old_length $chain]), ends on [$previous_inst getName]"
}
close $record
note "scan: $inserted new flops inserted, $rewired scan pins rewired"
