# Spare picks and connections of the metal-only trial

set reach [expr {round($::env(PME_TRIAL_REACH) * $dbu)}]
set setup_floor $::env(PME_TRIAL_SETUP_MIN)
set hold_floor $::env(PME_TRIAL_HOLD_MIN)
set slave_prefix $::env(PME_TRIAL_SLAVE)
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

# Read the base slack of each mode (ps, "-" where unconstrained)
# Lines are split on spaces, not read as lists, so that the escaped brackets
# of odb's names stay in them.
set modes {}
array set base_setup {}
array set base_hold {}
foreach item $::env(PME_TRIAL_SLACK) {
  lassign [split $item =] mode path
  lappend modes $mode
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign [split $line] kind pin setup hold
    if {$kind eq "pin"} {
      set base_setup($mode,$pin) $setup
      set base_hold($mode,$pin) $hold
    }
  }
  close $file
}

proc base_slack {pin} {
  set text {}
  foreach mode $::modes {
    set setup [expr {[info exists ::base_setup($mode,$pin)] ? $::base_setup($mode,$pin) : "-"}]
    set hold [expr {[info exists ::base_hold($mode,$pin)] ? $::base_hold($mode,$pin) : "-"}]
    lappend text "$mode setup $setup hold $hold"
  }
  join $text ", "
}

# A pin has margin when it is timed in every mode with slack to spare
proc has_margin {pin} {
  foreach mode $::modes {
    if {![info exists ::base_setup($mode,$pin)]} {
      return 0
    }
    set setup $::base_setup($mode,$pin)
    set hold $::base_hold($mode,$pin)
    if {$setup eq "-" || $hold eq "-" || $setup < $::setup_floor || $hold < $::hold_floor} {
      return 0
    }
  }
  return 1
}

# Collect the groups and their places
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]{3})_([a-z]+[0-9]*)$} [$inst getName] -> group member]} {
    dict set groups $group $member $inst
  }
}
set group_center [dict create]
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  dict for {member inst} $members {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set group_center $group [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}
note "spares: [dict size $groups] groups"

# Pick the net for the inverter pair
# A candidate has one driver and one load in the configuration slave, both
# within reach of a group with two free inverters, and margin in every mode.
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]
      || [llength [$net getITerms]] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  if {![string match $slave_prefix* [[$driver getInst] getName]] || ![string match $slave_prefix* [[$load getInst] getName]]
      || [[$load getMTerm] getName] in {CLK SE SI}} {
    continue
  }
  if {![has_margin [pin_name $load]]} {
    continue
  }
  set from [center [$driver getInst]]
  set to [center [$load getInst]]
  dict for {group members} $groups {
    if {![dict exists $members inv1]} {
      continue
    }
    set middle [dict get $group_center $group]
    set near_driver [distance $from $middle]
    set near_load [distance $middle $to]
    if {$near_driver > $reach || $near_load > $reach} {
      continue
    }
    set score [expr {$near_driver + $near_load}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $driver $load $group $near_driver $near_load]
    }
  }
}
if {$best eq ""} {
  error "trial: no net of $slave_prefix with margin within [microns $reach] um of a group with two inverters"
}
lassign $best score splice_net splice_driver splice_load splice_group near_driver near_load
set splice_name [$splice_net getName]
set load_pin [pin_name $splice_load]
note "splice: net $splice_name from [pin_name $splice_driver] to $load_pin"
note "splice: group $splice_group, [microns $near_driver] um from the driver, [microns $near_load] um from the load"
note "splice: base slack at $load_pin, [base_slack $load_pin] (ps)"

# Read the chains of the base
set chain_lines {}
set order {}
set file [open $::env(PME_START_CHAINS)]
while {[gets $file line] >= 0} {
  lappend chain_lines $line
  lassign [split $line] kind chain name domain
  if {$kind eq "chain"} {
    lappend order [list $chain $name $domain]
  }
}
close $file

# Find the leaves of the core clock: nets of a clock buffer that only clock flops
proc clock_domain {net} {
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
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  if {$flops > 0 && $others == 0 && [clock_domain $net] eq "clk"} {
    lappend leaves $net
  }
}
set enables {}
foreach net [$block getNets] {
  if {[string match scan_en_leaf_*_out [$net getName]]} {
    lappend enables $net
  }
}
note "clock: [llength $leaves] leaves of clk, [llength $enables] scan enable leaves"

# Find the net with a pin nearest to a point
proc pin_points {nets} {
  set points {}
  foreach net $nets {
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [center [$iterm getInst]]
    }
    lappend points [list $net $places]
  }
  return $points
}

proc nearest {points point} {
  set best ""
  foreach item $points {
    lassign $item net places
    foreach place $places {
      set d [distance $point $place]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $net $d]
      }
    }
  }
  return $best
}

set leaf_points [pin_points $leaves]
set enable_points [pin_points $enables]
set links {}
for {set i 1} {$i < [llength $order]} {incr i} {
  lassign [lindex $order [expr {$i - 1}]] chain_a name_a domain_a
  lassign [lindex $order $i] chain_b name_b domain_b
  if {$chain_a ne $chain_b || $domain_a ne "clk" || $domain_b ne "clk"} {
    continue
  }
  set inst_a [$block findInst $name_a]
  set inst_b [$block findInst $name_b]
  set qn [[$inst_a findITerm QN] getNet]
  if {$qn eq "NULL" || [[$inst_b findITerm SI] getNet] ne $qn} {
    continue
  }
  lappend links [list $chain_a $inst_a [center $inst_a] $inst_b [center $inst_b]]
}
note "scan: [llength $links] direct links between clk flops"

# Pick the flop group and the chain link it joins
# The first flop of each other group is measured to its nearest clock leaf, its
# nearest scan enable leaf and its nearest link A -> B of two clk flops in a
# chain, where B.SI sits on A.QN's own net. The group with the least wire to
# all three is taken.
set best ""
dict for {group members} $groups {
  if {$group eq $splice_group || ![dict exists $members sdf0]} {
    continue
  }
  set flop [dict get $members sdf0]
  set point [center $flop]
  lassign [nearest $leaf_points $point] leaf leaf_distance
  lassign [nearest $enable_points $point] enable enable_distance
  set link ""
  foreach item $links {
    lassign $item chain_a inst_a place_a inst_b place_b
    set d [expr {[distance $place_a $point] + [distance $point $place_b]}]
    if {$link eq "" || $d < [lindex $link 0]} {
      set link [list $d $chain_a $inst_a $inst_b]
    }
  }
  if {$link eq ""} {
    continue
  }
  set score [expr {$leaf_distance + $enable_distance + [lindex $link 0]}]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $group $flop $leaf $leaf_distance $enable $enable_distance {*}$link]
  }
}
if {$best eq ""} {
  error "trial: no spare flop with a clock leaf, an enable leaf and a direct chain link"
}
lassign $best score flop_group flop leaf leaf_distance enable enable_distance link_distance chain inst_a inst_b
set flop_name [$flop getName]
set name_a [$inst_a getName]
set name_b [$inst_b getName]
note "flop: $flop_name, group $flop_group, chain $chain between $name_a and $name_b ([microns $link_distance] um by both links)"
note "flop: clock leaf [$leaf getName] ([microns $leaf_distance] um, [llength [$leaf getITerms]] pins), scan enable [$enable getName] ([microns $enable_distance] um)"
note "flop: base slack at $name_b/SI, [base_slack $name_b/SI] (ps)"

# Splice the inverter pair: driver -> inv0 -> inv1 -> load
set inv0 [dict get $groups $splice_group inv0]
set inv1 [dict get $groups $splice_group inv1]
set prefix spare_g$splice_group
held_edit [$inv0 findITerm A] $splice_net
set middle [odb::dbNet_create $block ${prefix}_inv0_y]
held_edit [$inv0 findITerm Y] $middle
held_edit [$inv1 findITerm A] $middle
set output [odb::dbNet_create $block ${prefix}_inv1_y]
held_edit [$inv1 findITerm Y] $output
held_edit $splice_load $output
note "splice: [$inv0 getName] and [$inv1 getName] between [pin_name $splice_driver] and $load_pin, on ${prefix}_inv0_y and ${prefix}_inv1_y"

# Clock the flop and put it on the chain: A.QN -> flop.SI, flop.QN -> B.SI
held_edit [$flop findITerm CLK] $leaf
held_edit [$flop findITerm SE] $enable
held_edit [$flop findITerm SI] [[$inst_a findITerm QN] getNet]
set flop_output [odb::dbNet_create $block ${flop_name}_qn]
held_edit [$flop findITerm QN] $flop_output
held_edit [$inst_b findITerm SI] $flop_output
note "flop: $flop_name on [$leaf getName] and [$enable getName], D on [[[$flop findITerm D] getNet] getName]"

# Write the chains with the flop after A
set file [open $::env(PME_END_CHAINS) w]
foreach line $chain_lines {
  puts $file $line
  lassign [split $line] kind chain_of name
  if {$kind eq "chain" && $name eq $name_a} {
    puts $file "chain $chain_of $flop_name clk"
  }
}
close $file
set length 0
foreach item $order {
  if {[lindex $item 0] eq $chain} {
    incr length
  }
}
note "scan: chain $chain has [expr {$length + 1}] flops (was $length)"

# Pins whose slack the after run compares with the base
set watch [list $load_pin [$inv0 getName]/A [$inv1 getName]/A $flop_name/SI $flop_name/SE $name_b/SI]
foreach pin $watch {
  puts $report "watch $pin"
}
foreach cell [list $inv0 $inv1 $flop] {
  puts $report "cell [$cell getName] [[$cell getMaster] getName] do_not_touch [$cell isDoNotTouch]"
}
foreach tie [list spare_g${splice_group}_lo spare_g${flop_group}_lo] {
  puts $report "tie $tie do_not_touch [[$block findNet $tie] isDoNotTouch]"
}
