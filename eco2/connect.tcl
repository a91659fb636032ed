# Limit-hit flag from spare cells

set reach [expr {round($::env(PME_REACH) * $dbu)}]
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name in the base"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $inst_name in the base"
  }
  return [$inst findITerm $pin]
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance $point [center [$iterm getInst]]]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Rewire a pin, with the do-not-touch flags of its cell and both nets cleared
# for the edit and set again after it, since odb refuses a connection on a
# held cell or net
proc held_edit {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
    touch $old
  }
  set kept_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  touch $net
}

# Nets of the base that the change joins
# Found in the base netlist's cone of the STATUS read and of the dropped
# counter; the equivalence proof of the changed netlist checks the choice.
# The counter's load term is low in a cycle that clears the counter, so it is
# the flag's next state on the counter's gated clock.
set load_term_names {net4426 u_axil_slave._0629_}
set status_select_n [find_net u_axil_slave._0746_]
set read_term [find_net u_axil_slave._0889_]
set read_pin [find_pin u_axil_slave._2580_ C2]
set gate [$block findInst u_axil_slave.u_dropped_gate.u_icg]
if {[$read_pin getNet] ne $read_term || [llength [$read_term getITerms]] != 2} {
  error "eco2: u_axil_slave._2580_/C2 is not the one load of [$read_term getName]"
}
set gated_root [[$gate findITerm GCLK] getNet]
note "base: load term [join $load_term_names {, }], STATUS select [$status_select_n getName],\
  read term [$read_term getName] at [pin_name $read_pin], gated clock [$gated_root getName]"

# Leaves of the dropped counter's gated clock: nets of its tree that clock flops
set leaves {}
set queue [list $gated_root]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $net $flops]
  }
}
if {[llength $leaves] == 0} {
  error "eco2: no leaf of [$gated_root getName]"
}
foreach item $leaves {
  lassign $item net flops
  note "clock: leaf [$net getName], $flops flops"
}

# Scan enable leaves
set enables {}
foreach net [$block getNets] {
  if {[string match scan_en_leaf_*_out [$net getName]]} {
    lappend enables $net
  }
}

# Read the chains of the base
set chain_lines {}
set order {}
set length [dict create]
set file [open $::env(PME_START_CHAINS)]
while {[gets $file line] >= 0} {
  lappend chain_lines $line
  lassign [split $line] kind chain name domain
  if {$kind eq "chain"} {
    lappend order [list $chain $name $domain]
    dict incr length $chain
  }
}
close $file

# Links A -> B of two clk flops on a chain of PME_CHAIN_LENGTH, where B.SI sits on A.QN's own net
set links {}
for {set i 1} {$i < [llength $order]} {incr i} {
  lassign [lindex $order [expr {$i - 1}]] chain_a name_a domain_a
  lassign [lindex $order $i] chain_b name_b domain_b
  if {$chain_a ne $chain_b || $domain_a ne "clk" || $domain_b ne "clk"
      || [dict get $length $chain_a] != $::env(PME_CHAIN_LENGTH)} {
    continue
  }
  set inst_a [$block findInst [string map {\\ {}} $name_a]]
  set inst_b [$block findInst [string map {\\ {}} $name_b]]
  if {$inst_a eq "NULL" || $inst_b eq "NULL"} {
    error "eco2: chain record names $name_a or $name_b, which the base lacks"
  }
  set qn [[$inst_a findITerm QN] getNet]
  if {$qn eq "NULL" || [[$inst_b findITerm SI] getNet] ne $qn} {
    continue
  }
  lappend links [list $chain_a $inst_a [center $inst_a] $inst_b [center $inst_b]]
}
note "scan: [llength $links] direct links between clk flops on chains of $::env(PME_CHAIN_LENGTH)"

# Free spares by group and kind
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]{3})_([a-z]+)([0-9]+)$} [$inst getName] -> group kind index]} {
    dict lappend groups $group $kind $inst
  }
}

proc group_cells {group kind} {
  set cells {}
  foreach {cell_kind inst} [dict get $::groups $group] {
    if {$cell_kind eq $kind} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

# Candidate flops: the first free spare flop of each group, with its wire to
# a leaf of the gated clock, the load term, a scan enable leaf and a chain
# link, each within reach
set load_terms [lmap name $load_term_names {find_net $name}]
set read_cell [$read_pin getInst]

proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set d [net_distance $net $point]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $net $d]
    }
  }
  return $best
}

set flops {}
dict for {group members} $groups {
  set cells [group_cells $group sdf]
  if {[llength $cells] == 0} {
    continue
  }
  set flop [lindex $cells 0]
  set point [center $flop]
  set leaf [nearest_net [lmap item $leaves {lindex $item 0}] $point]
  set term [nearest_net $load_terms $point]
  set enable [nearest_net $enables $point]
  set link ""
  foreach item $links {
    lassign $item chain_a inst_a place_a inst_b place_b
    set d [expr {max([distance $place_a $point], [distance $point $place_b])}]
    if {$link eq "" || $d < [lindex $link 0]} {
      set link [list $d $chain_a $inst_a $inst_b]
    }
  }
  if {[expr {max([lindex $leaf 1], [lindex $term 1], [lindex $enable 1], [lindex $link 0])}] > $reach} {
    continue
  }
  set score [expr {[lindex $leaf 1] + [lindex $term 1] + [lindex $enable 1] + [lindex $link 0]}]
  lappend flops [list $score $group $flop $leaf $term $enable $link]
}

# Candidate read gates: the free OA21 of each group, with its wire to the
# STATUS select, the read term and its load, each within reach
set gates {}
dict for {group members} $groups {
  set cells [group_cells $group oa]
  if {[llength $cells] == 0} {
    continue
  }
  set gate_cell [lindex $cells 0]
  set point [center $gate_cell]
  set to_select [net_distance $status_select_n $point]
  set to_term [net_distance $read_term $point]
  set to_load [distance $point [center $read_cell]]
  if {max($to_select, $to_term, $to_load) > $reach} {
    continue
  }
  lappend gates [list [expr {$to_select + $to_term + $to_load}] $group $gate_cell $to_select $to_term $to_load]
}
note "spares: [llength $flops] flops and [llength $gates] OA21 cells within [microns $reach] um of their nets"

# Pick the pair with the least wire, the flop's output to the gate included
# and within reach; a pair from one group pays a reach, so that a group loses
# two kinds only where no other pair is in reach
set best ""
foreach candidate_flop $flops {
  foreach candidate_gate $gates {
    set flop [lindex $candidate_flop 2]
    set gate_cell [lindex $candidate_gate 2]
    set between [distance [center $flop] [center $gate_cell]]
    if {$between > $reach} {
      continue
    }
    set same [expr {[lindex $candidate_flop 1] eq [lindex $candidate_gate 1]}]
    set score [expr {[lindex $candidate_flop 0] + [lindex $candidate_gate 0] + $between + ($same ? $reach : 0)}]
    puts $report "pair [$flop getName] [$gate_cell getName] [microns $score] um"
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $candidate_flop $candidate_gate $between]
    }
  }
}
if {$best eq ""} {
  error "eco2: no spare flop and OA21 within [microns $reach] um of their nets and of each other"
}
lassign $best score candidate_flop candidate_gate between
lassign $candidate_flop flop_score flop_group flop leaf term enable link
lassign $leaf leaf_net leaf_distance
lassign $term term_net term_distance
lassign $enable enable_net enable_distance
lassign $link link_distance chain inst_a inst_b
lassign $candidate_gate gate_score read_group read_gate to_select to_term to_load
set flop_name [$flop getName]
set read_name [$read_gate getName]
note "flop: $flop_name, group $flop_group, at ([microns [lindex [center $flop] 0]], [microns [lindex [center $flop] 1]])"
note "flop: clock leaf [$leaf_net getName] [microns $leaf_distance] um, load term [$term_net getName] [microns $term_distance] um,\
  scan enable [$enable_net getName] [microns $enable_distance] um"
note "flop: chain $chain between [$inst_a getName] and [$inst_b getName], farther link [microns $link_distance] um"
note "read gate: $read_name, group $read_group, at ([microns [lindex [center $read_gate] 0]], [microns [lindex [center $read_gate] 1]]),\
  STATUS select [microns $to_select] um, read term [microns $to_term] um, load [microns $to_load] um, flop [microns $between] um"

set start_nets [llength [$block getNets]]

# Connect the flop: D on the load term, clock from the leaf, on the chain after A
held_edit [$flop findITerm D] $term_net
held_edit [$flop findITerm CLK] $leaf_net
held_edit [$flop findITerm SE] $enable_net
held_edit [$flop findITerm SI] [[$inst_a findITerm QN] getNet]
set flag [odb::dbNet_create $block eco2_limit_hit_n]
held_edit [$flop findITerm QN] $flag
held_edit [$inst_b findITerm SI] $flag

# Connect the read gate in front of the read term's load
held_edit [$read_gate findITerm A1] $status_select_n
held_edit [$read_gate findITerm A2] $flag
held_edit [$read_gate findITerm B] $read_term
set status_term [odb::dbNet_create $block eco2_status_6_n]
held_edit [$read_gate findITerm Y] $status_term
held_edit $read_pin $status_term
note "connect: [$read_gate getName] drives [pin_name $read_pin] on [$status_term getName], [$read_term getName] kept as its B input"


# Used spares for the spare check, every pin with its net
set used [open $::env(PME_USED_LIST) w]
puts $used "instance,master,role,connections"
foreach {cell role} [list $flop "limit-hit register" $read_gate "STATUS bit 6 read term"] {
  set pins {}
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$cell getITerms]] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  puts $used "[$cell getName],[[$cell getMaster] getName],$role,[join $pins {;}]"
}
close $used

# Write the chains with the flop after A
set file [open $::env(PME_END_CHAINS) w]
set name_a [$inst_a getName]
foreach line $chain_lines {
  puts $file $line
  lassign [split $line] kind chain_of name
  if {$kind eq "chain" && [string map {\\ {}} $name] eq [string map {\\ {}} $name_a]} {
    puts $file "chain $chain_of $flop_name clk"
  }
}
close $file
set chain_length 0
set file [open $::env(PME_END_CHAINS)]
while {[gets $file line] >= 0} {
  lassign [split $line] kind chain_of
  if {$kind eq "chain" && $chain_of eq $chain} {
    incr chain_length
  }
}
close $file
if {$chain_length != [dict get $length $chain] + 1} {
  error "eco2: the chain record of chain $chain has $chain_length flops, expected [expr {[dict get $length $chain] + 1}]"
}
note "scan: chain $chain has $chain_length flops (was [dict get $length $chain])"

# Pins whose slack the timing after the change compares with the base
foreach pin [list [pin_name $read_pin] $read_name/A1 $read_name/A2 $read_name/B $flop_name/D $flop_name/SI $flop_name/SE \
    "[$inst_b getName]/SI"] {
  puts $report "watch $pin"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "touched $name"
}
foreach cell [list $flop $read_gate] {
  puts $report "used [$cell getName] [[$cell getMaster] getName]"
}
note "connect: [dict size $touched_nets] nets touched, [expr {[llength [$block getNets]] - $start_nets}] nets added"
