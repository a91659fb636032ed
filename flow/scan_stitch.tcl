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
# marked do-not-touch. The nets of new cells carry an _out suffix, because a
# net and a cell of one name clash in a Verilog netlist.
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set port_enable [port_net $block scan_en]

# Put one root buffer at the scan_en port
set root [odb::dbInst_create $block $trunk_master scan_en_root]
set scan_enable [odb::dbNet_create $block scan_en_root_out]
[$root findITerm A] connect $port_enable
[$root findITerm Y] connect $scan_enable
set gates {}
foreach iterm [$port_enable getITerms] {
  if {[$iterm getInst] ne $root} {
    lappend gates [concat [list $iterm] [center [$iterm getInst]]]
  }
}

# Feed the clock gates' test enables from leaves of their own
set gate_trunk [odb::dbInst_create $block $trunk_master scan_en_trunk_gates]
set gate_trunk_net [odb::dbNet_create $block scan_en_trunk_gates_out]
[$gate_trunk findITerm A] connect $scan_enable
[$gate_trunk findITerm Y] connect $gate_trunk_net
set gates [lsort -integer -index 1 $gates]
set sum_x 0
set sum_y 0
for {set start 0} {$start < [llength $gates]} {incr start $group_size} {
  set leaf [odb::dbInst_create $block $leaf_master "scan_en_gate_leaf_$start"]
  set leaf_net [odb::dbNet_create $block "scan_en_gate_leaf_${start}_out"]
  [$leaf findITerm A] connect $gate_trunk_net
  [$leaf findITerm Y] connect $leaf_net
  set group [lrange $gates $start [expr {$start + $group_size - 1}]]
  set group_x 0
  set group_y 0
  foreach gate $group {
    lassign $gate iterm x y
    $iterm disconnect
    $iterm connect $leaf_net
    incr group_x $x
    incr group_y $y
  }
  set group_x [expr {$group_x / [llength $group]}]
  set group_y [expr {$group_y / [llength $group]}]
  place_at $leaf $group_x $group_y
  incr sum_x $group_x
  incr sum_y $group_y
}
set leaves [expr {([llength $gates] + $group_size - 1) / $group_size}]
if {$leaves > 0} {
  place_at $gate_trunk [expr {$sum_x / $leaves}] [expr {$sum_y / $leaves}]
}
set trunk_places [list [center $gate_trunk]]
puts "Scan stitch: [llength $gates] clock gate enables on $leaves leaves"
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $total) / $chain_count}]
  set last [expr {(($chain + 1) * $total) / $chain_count - 1}]
  set members [lrange $order $first $last]

  # Keep the reset release stages off the chain ends
  # The first release stage takes its data from a synchronizer that test mode
  # bypasses, so a chain that ends there looks like an unsynchronized crossing.
  set end [expr {[llength $members] - 1}]
  for {set i $end} {$i > 0 && [regexp {rst_stage_n|reset_sync} [[lindex $members $i 0] getName]]} {incr i -1} {}
  if {$i != $end} {
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  }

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
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_${chain}_out"]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  for {set start 0} {$start < [llength $members]} {incr start $group_size} {
    set group [lrange $members $start [expr {$start + $group_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_leaf_${chain}_$start"]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_${start}_out"]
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
  lappend trunk_places [center $trunk]
  puts "Scan stitch: chain $chain has [llength $members] flops, ends on [$previous_inst getName]"
}
close $chains

# Put the root among its trunks
set sum_x 0
set sum_y 0
foreach place $trunk_places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
place_at $root [expr {$sum_x / [llength $trunk_places]}] [expr {$sum_y / [llength $trunk_places]}]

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
