# Worst paths by unit

set db_file $::env(PME_DB)
set sdc_file $::env(PME_SDC)
source $::env(PME_VARS)

# Load both corners and the saved stage
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $db_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 4
if {[info exists ::env(PME_SPEF)] && $::env(PME_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PME_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Propagate clocks once a tree stands
if {[regexp {^[4-6]_} [file tail $db_file]]} {
  set_propagated_clock [all_clocks]
}

# Name the unit of a pin by its first level
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name ./] 0]
}

close [open $::env(PME_REPORT) w]
proc say {text} {
  puts $text
  set file [open $::env(PME_REPORT) a]
  puts $file $text
  close $file
}

set slack_max [expr {[info exists ::env(PME_SLACK_MAX)] ? $::env(PME_SLACK_MAX) : 0}]
foreach {check corner} {max slow min fast} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
  say "$check paths at $corner: [llength $paths] endpoints with slack under $slack_max ps"

  # Count failing endpoints by start and end unit
  array unset count
  array unset worst
  array unset sample
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![info exists count($key)]} {
      set count($key) 0
      set worst($key) $slack
      set sample($key) $path
    }
    incr count($key)
  }
  say [format "  total slack of these %.1f ps" $total]

  set rows {}
  foreach key [array names count] {
    lappend rows [list $key $count($key) $worst($key)]
  }
  foreach row [lsort -real -index 2 $rows] {
    say [format "  %-48s %6d endpoints, worst %8.1f ps" {*}$row]
  }

  # Print the worst path of the five worst groups
  foreach row [lrange [lsort -real -index 2 $rows] 0 4] {
    set path $sample([lindex $row 0])
    say "\n  worst of [lindex $row 0]"
    report_checks -path_delay $check -scenes $corner -fields {fanout cap} \
      -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock >> $::env(PME_REPORT)
  }
}

# Summarize each corner
foreach corner {slow fast} {
  foreach check {max min} {
    set least ""
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    say [format "summary %-4s %-3s worst %8.1f ps, total negative %10.1f ps" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] $least $total]
  }
}
