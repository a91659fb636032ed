# Slack at the ECO's endpoints

source $::env(PME_VARS)
set corner $::env(PME_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PME_DB)
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PME_SPEF)
set_thread_count 4

# Report each listed register's worst setup and hold slack at its data pin
set check [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(PME_REPORT) w]
set points [open $::env(PME_POINTS)]
set found 0
while {[gets $points line] >= 0} {
  lassign [split $line /] name pin
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin]
  if {[llength $pins] == 0} {
    puts $out "$name\t$pin\t-"
    continue
  }
  set path [find_timing_paths -to $pins -path_delay $check -group_path_count 1]
  if {[llength $path] == 0} {
    puts $out "$name\t$pin\tuntimed"
    continue
  }
  puts $out [format "%s\t%s\t%.1f" $name $pin [get_property [lindex $path 0] slack]]
  incr found
}
close $points
close $out
puts "endpoints: $found endpoints timed at the $corner corner, in $::env(PME_REPORT)"
