# Slack of the trial's pins in one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PME_DB)
set_thread_count $::env(NUM_CORES)
set mode $::env(PME_MODE)

# Time the layout as sign-off does
# The extracted wires go in at both corners ahead of the mode's constraints,
# which set port budgets against the clock arrivals they find when read.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PME_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return -
  }
  format %.1f $value
}

proc worst {kind} {
  format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Write the slack of the inputs of the configuration slave and the spares and
# of every scan input, under the names that odb gives them
set out [open $::env(PME_SLACK) w]
puts $out "mode $mode"
puts $out "worst setup [worst max] hold [worst min]"
set pins [concat [get_pins -quiet -filter "direction == input" $::env(PME_TRIAL_SLAVE)*/*] \
  [get_pins -quiet -filter "direction == input" spare_g*/*] [get_pins -quiet */SI]]
set written [dict create]
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $written $name]} {
    continue
  }
  dict set written $name 1
  puts $out "pin $name [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]"
}
close $out
puts "slack: $mode, worst setup [worst max] ps, hold [worst min] ps, [dict size $written] pins in $::env(PME_SLACK)"

# Compare the trial's pins with the base
# Lines are split on spaces, not read as lists, so that the escaped brackets
# of odb's names stay in them.
if {[info exists ::env(PME_SLACK_BEFORE)]} {
  array set before {}
  set file [open $::env(PME_SLACK_BEFORE)]
  while {[gets $file line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "pin"} {
      set before([lindex $fields 1]) [lrange $fields 2 3]
    } elseif {[lindex $fields 0] eq "worst"} {
      set before(worst) [list [lindex $fields 2] [lindex $fields 4]]
    }
  }
  close $file
  set watch {}
  set file [open $::env(PME_TRIAL_REPORT)]
  while {[gets $file line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "watch"} {
      lappend watch [lindex $fields 1]
    }
  }
  close $file
  if {[llength $watch] == 0} {
    error "slack: no watched pins in $::env(PME_TRIAL_REPORT)"
  }
  set out [open $::env(PME_SLACK_COMPARE) a]
  set line [format "%-6s %-60s %9s %9s %9s %9s" $mode worst {*}$before(worst) [worst max] [worst min]]
  puts $line
  puts $out $line
  foreach name $watch {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slack: no pin $name in $::env(PME_DB)"
    }
    set was [expr {[info exists before($name)] ? $before($name) : {- -}}]
    set line [format "%-6s %-60s %9s %9s %9s %9s" $mode $name {*}$was \
      [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]]
    puts $line
    puts $out $line
  }
  close $out
}
