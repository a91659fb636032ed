# Hand-off timing reports

set mode $::env(PME_MODE)
set corner $::env(PME_CORNER)
set check [dict get {ss max ff min} $corner]
set check_name [dict get {max setup min hold} $check]
set timing_report $::env(PME_REPORT)
set port_report $::env(PME_PORTS)
puts "handoff: $check_name of mode $mode at [string toupper $corner]"

# Stop on an input that is missing
foreach file [list $::env(PME_VARS) $::env(PME_DB) $::env(PME_SPEF) $::env(PME_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    puts "handoff: FAIL cannot read $file"
    exit 1
  }
}

# Load one corner, the routed database and its parasitics
source $::env(PME_VARS)
set lib_list [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_list) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PME_DB)
set_thread_count $::env(PME_THREADS)
read_spef $::env(PME_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(PME_SDC)
set_propagated_clock [all_clocks]

# Group the paths by their ends
# Paths into clock-gate enables stay in the group of their clock, because a
# gate is not a register.
group_path -name reg2reg -from [all_registers] -to [all_registers]
group_path -name in2reg -from [all_inputs] -to [all_registers]
group_path -name reg2out -from [all_registers] -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc write_lines {path lines {access a}} {
  set file [open $path $access]
  puts $file [join $lines \n]
  close $file
}

proc summary_table {title rows} {
  set lines [list $title [format "%-14s %9s %8s %10s %12s" {} endpoints failing "worst ps" "total neg ps"]]
  foreach {name row} $rows {
    lassign $row count failing worst total
    lappend lines [format "%-14s %9d %8d %10.1f %12.1f" $name $count $failing $worst $total]
  }
  lappend lines ""
  return $lines
}

set header [list \
  "pme $check_name at [string toupper $corner], mode $mode" \
  "database    $::env(PME_DB)" \
  "parasitics  $::env(PME_SPEF)" \
  "constraints $::env(PME_SDC)" \
  "Times are in ps. Worst is the least slack, total negative the sum of the negative slacks." \
  ""]

# Sum up the endpoints by group and by capture clock
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
set endpoint_slack [dict create]
set endpoint_clock [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set group [sta::PathEnd_path_group_name $end]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0 $slack 0.0]
  }
  lassign [dict get $groups $group] count failing worst total
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set groups $group [list $count $failing [expr {min($worst, $slack)}] $total]

  set pin [get_full_name [get_property $end endpoint]]
  if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
    dict set endpoint_slack $pin $slack
    set clock [get_property $end endpoint_clock]
    dict set endpoint_clock $pin [expr {$clock eq "" ? "none" : [get_name $clock]}]
  }
}
set clocks [dict create]
dict for {pin slack} $endpoint_slack {
  set clock [dict get $endpoint_clock $pin]
  if {![dict exists $clocks $clock]} {
    dict set clocks $clock [list 0 0 $slack 0.0]
  }
  lassign [dict get $clocks $clock] count failing worst total
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set clocks $clock [list $count $failing [expr {min($worst, $slack)}] $total]
}
set lines $header
lappend lines {*}[summary_table "Endpoints by capture clock" $clocks]
lappend lines {*}[summary_table "Endpoints by path group" $groups]
lappend lines "Clock latency and skew" ""
write_lines $timing_report $lines w
dict for {clock row} $clocks {
  puts [format "handoff: %s %s worst %.1f ps, total negative %.1f ps, %d of %d endpoints failing" \
    $check_name $clock [lindex $row 2] [lindex $row 3] [lindex $row 1] [lindex $row 0]]
}

# Report latency and skew of each clock
tee -file $timing_report -append -quiet {report_clock_latency -digits 1}
tee -file $timing_report -append -quiet "report_clock_skew -$check_name -digits 1"

# Print the worst paths of every group
write_lines $timing_report [list "" "Worst paths, five a group" ""]
report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
puts "handoff: wrote $timing_report"

# Take the port budgets from the constraints as the timer holds them
set constraints [file join $::env(PME_WORK) ${mode}_${corner}.sdc]
write_sdc $constraints
set budgets [dict create]
set file [open $constraints]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\].* -(min|max) .*\[get_ports \{(.*)\}\]$} \
      $line -> kind delay clock limit ports] && $limit eq $check} {
    foreach port $ports {
      dict set budgets $port [list $clock $delay]
    }
  }
}
close $file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Time each port against its budget
# The pin time is what a timing model of the block would give for the port:
# the setup or hold time at an input, and the clock-to-output delay at an
# output, both from the clock edge at the clk pin. Arrivals along a path
# count from its launching edge.
set rows {}
set interfaces [dict create]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$port in $clock_ports} {
    lappend rows [format "%-22s %-6s %-8s %8s %9s %9s  %s" $port $direction clock - - - "clock source"]
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side [get_ports $port] -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst ne "" && $slack >= [lindex $worst 0]} {
      continue
    }
    set far [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    set pin_time -
    set steps [get_property $end points]
    set clocked [expr {![sta::PathEnd_is_path_delay $end] && [get_property $end endpoint_clock] ne ""}]
    if {$clocked && $direction eq "input"} {
      foreach step $steps {
        if {[get_full_name [get_property $step pin]] eq $port} {
          set data [expr {[get_property [lindex $steps end] arrival] - [get_property $step arrival]}]
          set capture [ps [sta::PathEnd_target_clk_delay $end]]
          set margin [ps [sta::PathEnd_margin $end]]
          set pin_time [expr {$check eq "max" ? $data - $capture + $margin : $capture + $margin - $data}]
        }
      }
    } elseif {$clocked && ![get_property [get_property $end startpoint] is_port]} {
      set pin_time [get_property [lindex $steps end] arrival]
    }
    set worst [list $slack $far $pin_time]
  }
  lassign {- -} clock delay
  if {[dict exists $budgets $port]} {
    lassign [dict get $budgets $port] clock delay
    set delay [format %.1f $delay]
  }
  if {$worst eq ""} {
    lappend rows [format "%-22s %-6s %-8s %8s %9s %9s  %s" $port $direction $clock $delay - - "no timed path"]
    continue
  }
  lassign $worst slack far pin_time
  set pin_time [expr {$pin_time eq "-" ? "-" : [format %.1f $pin_time]}]
  lappend rows [format "%-22s %-6s %-8s %8s %9s %9.1f  %s" $port $direction $clock $delay $pin_time $slack $far]

  # Keep the worst port of each bus
  set interface [regsub {\[\d+\]$} $port {}]
  set count 1
  if {[dict exists $interfaces $interface]} {
    set count [expr {[lindex [dict get $interfaces $interface] 0] + 1}]
    if {[lindex [dict get $interfaces $interface] 4] <= $slack} {
      dict set interfaces $interface [lreplace [dict get $interfaces $interface] 0 0 $count]
      continue
    }
  }
  dict set interfaces $interface [list $count $direction $delay $pin_time $slack]
}

# Write the port report, worst of each bus first
set lines [list \
  "pme ports against their budgets, $check_name at [string toupper $corner], mode $mode" \
  "database    $::env(PME_DB)" \
  "parasitics  $::env(PME_SPEF)" \
  "constraints $::env(PME_SDC)" \
  "Times are in ps. The budget is the [dict get {max maximum min minimum} $check] input or output delay that the constraints give the port." \
  "The pin time is the [dict get {max setup min hold} $check] time at an input and the clock-to-output delay at an output, from the clock edge at clk." \
  "" \
  "Worst port of each bus" \
  [format "%-22s %5s %-6s %8s %9s %9s" bus ports dir budget "pin time" slack]]
dict for {interface row} $interfaces {
  lappend lines [format "%-22s %5d %-6s %8s %9s %9.1f" $interface {*}$row]
}
lappend lines "" "Every port" [format "%-22s %-6s %-8s %8s %9s %9s  %s" port dir clock budget "pin time" slack \
  "worst path's other end"]
lappend lines {*}$rows
write_lines $port_report $lines w
puts "handoff: wrote $port_report, [dict size $budgets] ports with a budget"
