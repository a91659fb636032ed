# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(PME_SCAN_CHAINS)
set group_size 24

# Trace a clock net back to its port or to the configuration clock gate
proc clock_domain {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock domain
array set domain_of_net {}
array set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![info exists domain_of_net($net_name)]} {
    set domain_of_net($net_name) [clock_domain $clock_net]
  }
  lappend flops($domain_of_net($net_name)) [concat [list $inst] [center $inst]]
}
set total 0
foreach domain [lsort [array names flops]] {
  puts "Scan stitch: [llength $flops($domain)] flops on $domain"
  incr total [llength $flops($domain)]
}

# Order each domain in columns, up one and down the next
# The configuration domain goes first, so at most one chain changes domain.
set column_size [expr {max(1, $total / ($chain_count * 4))}]
set order {}
foreach domain [lsort [array names flops]] {
  set sorted [lsort -integer -index 1 $flops($domain)]
  set column 0
  for {set start 0} {$start < [llength $sorted]} {incr start $column_size} {
    set slice [lrange $sorted $start [expr {$start + $column_size - 1}]]
    if {$column % 2 == 0} {
      set slice [lsort -integer -index 2 $slice]
    } else {
      set slice [lsort -integer -decreasing -index 2 $slice]
    }
    foreach item $slice {
      lappend order [list [lindex $item 0] $domain]
    }
    incr column
  }
}

# Find or make the net on an output pin
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a new scan cell where its loads are
# Placement's buffer removal would take the scan cells out again, so they are
# marked do-not-touch.
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set scan_enable [port_net $block scan_en]
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set members [lrange $order $first $last]

  # Stitch from scan_in through every flop
  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_domain [lindex $members 0 1]
  set previous_inst ""
  foreach member $members {
    lassign $member inst domain
    if {$domain ne $previous_domain} {
      # Hold the last bit of the old domain for half a cycle, since the
      # two clocks are skewed in shift
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      place_at $latch {*}[center $previous_inst]
      set previous $latched
      incr lockups
      puts $chains "lockup scan_lockup_$chain $previous_domain $domain"
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] "[$inst getName]_qn"]
    set previous_domain $domain
    set previous_inst $inst
    puts $chains "chain $chain [$inst getName] $domain"
  }

  # Drive scan_out from the last flop
  set out_net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    place_at $driver {*}[center $previous_inst]
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block $leaf_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_at $buffer {*}[center $previous_inst]
  }

  # Build the scan enable tree, a trunk buffer per chain and a leaf per group
  set trunk [odb::dbInst_create $block $trunk_master "scan_en_trunk_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_$chain"]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  for {set start 0} {$start < [llength $members]} {incr start $group_size} {
    set group [lrange $members $start [expr {$start + $group_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_leaf_${chain}_$start"]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_$start"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set inst [lindex $member 0]
      [$inst findITerm SE] connect $leaf_net
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_at $leaf $x $y
    incr trunk_x $x
    incr trunk_y $y
  }
  set leaves [expr {([llength $members] + $group_size - 1) / $group_size}]
  place_at $trunk [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]
  puts "Scan stitch: chain $chain has [llength $members] flops, ends on [$previous_inst getName]"
}
close $chains

# Remove the tie cell that held scan_out low, now that nothing reads it
foreach inst [$block getInsts] {
  if {[regexp {^TIELO} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
puts "Scan stitch: $chain_count chains of [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] flops, $lockups lockup latches"
