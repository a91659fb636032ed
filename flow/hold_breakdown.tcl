# Hold buffer breakdown

set db_file $::env(PME_DB)
set sdc_file $::env(PME_SDC)
source $::env(PME_VARS)
set corner [expr {[info exists ::env(PME_CORNER)] ? $::env(PME_CORNER) : "fast"}]
set margin [expr {[info exists ::env(PME_MARGIN)] ? $::env(PME_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# Load one corner and the saved stage
puts "hold: loading $db_file at the $corner corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scan_timing.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as the tree step does
set_wire_rc -clock -layer M5
set_thread_count 4
if {[info exists ::env(PME_SPEF)] && $::env(PME_SPEF) ne ""} {
  read_spef $::env(PME_SPEF)
  puts "hold: wires from $::env(PME_SPEF)"
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
  estimate_parasitics -global_routing
  puts "hold: wires from the global route"
} else {
  estimate_parasitics -placement
  puts "hold: wires estimated from placement"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_hold {inst} {
  return [expr {$inst ne "" && [regexp {^hold[0-9]+$} [$inst getName]]}]
}

# Collect the hold buffers and group them in chains
# A chain starts at a hold buffer whose input is driven by another cell and
# takes in every hold buffer that it feeds, directly or through others.
set heads {}
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr hold_count
  set master [$inst getMaster]
  set area($inst) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set hold_area [expr {$hold_area + $area($inst)}]
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || ![is_hold [driver_of $input]]} {
    lappend heads $inst
  }
}
puts [format "hold: %d hold buffers, %.1f um2, in %d chains" $hold_count $hold_area [llength $heads]]

# Count the standard cells, taps and fill aside
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^CORE} [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set chain_members [dict create]
foreach head $heads {
  set members {}
  set pending [list $head]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend members $inst
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  dict set chain_members $head $members
}

# Name the instance of a pin, or port for a top-level pin
proc instance_name {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc is_macro {inst_name} {
  if {$inst_name eq ""} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Read the fields of one check from the timer's JSON report
# The report is read with regular expressions, because the router's Tcl has
# no JSON package. Points come back as lists of pin and arrival.
proc read_check {text} {
  set check [dict create]
  foreach key {startpoint endpoint source_clock target_clock} {
    if {[regexp "\"$key\": \"(\[^\"\]*)\"" $text -> value]} {
      dict set check $key $value
    }
  }
  foreach key {crpr slack} {
    if {[regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
      dict set check $key $value
    }
  }
  foreach {key next} {source_clock_path source_path source_path target_clock target_clock_path data_arrival_time} {
    set first [string first "\"$key\": \[" $text]
    set last [string first "\"$next\"" $text [expr {$first + 1}]]
    if {$first < 0 || $last < 0} {
      continue
    }
    set points {}
    foreach {-> pin arrival} [regexp -all -inline {"pin": "([^"]*)"[^\}]*?"arrival": ([-0-9.e+]+)} \
        [string range $text $first $last]] {
      lappend points $pin $arrival
    }
    dict set check $key $points
  }
  return $check
}

# Sort a path into its class
proc path_class {start end source_clock target_clock} {
  set start_inst [instance_name $start]
  set end_inst [instance_name $end]
  if {$start_inst eq "" || $end_inst eq ""} {
    return ports
  }
  if {[is_macro $end_inst]} {
    return "into macros"
  }
  if {[is_macro $start_inst]} {
    return "out of macros"
  }
  if {[regexp {/SI$} $end] || [regexp {^scan_lockup_} $end_inst] || [regexp {^scan_lockup_} $start_inst]} {
    return "scan shift"
  }
  if {$source_clock ne $target_clock} {
    return "clk and cfg_clk"
  }
  return "functional $source_clock"
}

# Time the worst hold path through each chain
# The buffers' own delay, wires between them included, is taken off the
# arrival, which gives the slack that the path had without them. Skew is the
# capture clock's arrival less the launch clock's, after the pessimism credit,
# so it holds the 5% derate on the branches that the two clocks do not share.
set table_file ""
if {[info exists ::env(PME_TABLE)] && $::env(PME_TABLE) ne ""} {
  set table_file [open $::env(PME_TABLE) w]
  puts $table_file "head\tbuffers\tarea_um2\tclass\tcause\tslack_ps\tbuffer_delay_ps\tslack_without_ps\tskew_ps\tlaunch_ps\tcapture_ps\tstart\tend"
}
set classes {ports "into macros" "out of macros" "scan shift" "clk and cfg_clk" "functional clk" "functional cfg_clk" untimed}
set causes {"leaf skew" "macro clock tap" "skew and margin" "repair margin" "short path" "met without buffers"}
set done 0
foreach head $heads {
  set members [dict get $chain_members $head]
  set chain_area 0.0
  foreach inst $members {
    set chain_area [expr {$chain_area + $area($inst)}]
  }
  sta::redirect_string_begin
  report_checks -path_delay min -through [get_pins [$head getName]/A] -format json
  set text [sta::redirect_string_end]
  if {![regexp {"type": "check"} $text]} {
    set class untimed
    set cause untimed
    set row [list [$head getName] [llength $members] [format %.3f $chain_area] $class $cause "" "" "" "" "" "" "" ""]
  } else {
    set check [read_check $text]
    set slack [expr {[dict get $check slack] * 1e12}]
    set start [dict get $check startpoint]
    set end [dict get $check endpoint]
    set source_clock [expr {[dict exists $check source_clock] ? [dict get $check source_clock] : ""}]
    set target_clock [expr {[dict exists $check target_clock] ? [dict get $check target_clock] : ""}]

    # Add up the delay of the hold buffers on the path
    set buffer_delay 0.0
    set segment_start ""
    set points [dict get $check source_path]
    foreach {pin arrival} $points {next_pin -} [lrange $points 2 end] {
      if {[regexp {^hold[0-9]+/A$} $pin] && $segment_start eq ""} {
        set segment_start $arrival
      } elseif {[regexp {^hold[0-9]+/Y$} $pin] && ![regexp {^hold[0-9]+/A$} $next_pin]} {
        set buffer_delay [expr {$buffer_delay + ($arrival - $segment_start) * 1e12}]
        set segment_start ""
      }
    }
    set slack_without [expr {$slack - $buffer_delay}]

    # Measure the skew between launch and capture
    set launch ""
    set capture ""
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
      set launch [expr {[lindex [dict get $check source_clock_path] end] * 1e12}]
    }
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]] > 0} {
      set capture [expr {[lindex [dict get $check target_clock_path] end] * 1e12}]
    }
    set skew 0.0
    if {$launch ne "" && $capture ne ""} {
      set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] * 1e12 : 0.0}]
      set skew [expr {$capture + $crpr - $launch}]
    }

    set class [path_class $start $end $source_clock $target_clock]
    set macro [expr {[is_macro [instance_name $start]] || [is_macro [instance_name $end]]}]
    if {$slack_without >= $margin} {
      set cause "met without buffers"
    } elseif {$skew > 0 && $slack_without + $skew >= $margin} {
      set cause [expr {$macro ? "macro clock tap" : "leaf skew"}]
    } elseif {$slack_without >= 0} {
      set cause "repair margin"
    } elseif {$skew > 0 && $slack_without + $skew >= 0} {
      set cause "skew and margin"
    } else {
      set cause "short path"
    }
    set row [list [$head getName] [llength $members] [format %.3f $chain_area] $class $cause \
      [format %.1f $slack] [format %.1f $buffer_delay] [format %.1f $slack_without] [format %.1f $skew] \
      [expr {$launch eq "" ? "" : [format %.1f $launch]}] [expr {$capture eq "" ? "" : [format %.1f $capture]}] $start $end]
    dict lappend skews $class $skew
  }
  if {$table_file ne ""} {
    puts $table_file [join $row \t]
  }
  dict incr buffer_count [list $class $cause] [llength $members]
  dict incr chain_count [list $class $cause]
  if {$cause ne "untimed" && $slack_without >= 0} {
    dict incr met_count [list $class $cause] [llength $members]
  }
  set key [list $class $cause]
  set area_sum($key) [expr {[info exists area_sum($key)] ? $area_sum($key) + $chain_area : $chain_area}]
  incr done
  if {$done % 1000 == 0} {
    puts "hold: $done of [llength $heads] chains timed"
  }
}
if {$table_file ne ""} {
  close $table_file
}

# Check every scan link against the clock leaves
# A link is the wire from a flop's output to the next scan input, through any
# buffers on it. Flops on one leaf net share their whole clock path.
set links 0
set same_leaf 0
set buffered_links 0
set buffered_same_leaf 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set net [$scan_in getNet]
  set source [driver_of $net]
  set buffered 0
  while {$source ne "" && [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
    set buffered [expr {$buffered || [is_hold $source]}]
    set net [[$source findITerm A] getNet]
    set source [driver_of $net]
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  incr links
  set shared [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  incr same_leaf $shared
  if {$buffered} {
    incr buffered_links
    incr buffered_same_leaf $shared
  }
}

# Write the report
set report [open $::env(PME_REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say "Hold buffers of $db_file at the $corner corner, margin $margin ps"
say [format "%d hold buffers, %.1f um2, in %d chains" $hold_count $hold_area [llength $heads]]
say [format "%d standard cells, %.1f um2, taps and fill aside" $cell_count $cell_area]
say ""
set met_count [expr {[info exists met_count] ? $met_count : [dict create]}]
proc met_of {key} {
  global met_count
  return [expr {[dict exists $met_count $key] ? [dict get $met_count $key] : 0}]
}
say "Buffers under 'met 0 ps' are on paths that met hold at 0 ps without them."
say ""
say [format "%-20s %-20s %7s %8s %10s %8s" class cause chains buffers "area um2" "met 0 ps"]
foreach class $classes {
  foreach cause [concat $causes untimed] {
    set key [list $class $cause]
    if {![dict exists $chain_count $key]} {
      continue
    }
    say [format "%-20s %-20s %7d %8d %10.1f %8d" $class $cause [dict get $chain_count $key] \
      [dict get $buffer_count $key] $area_sum($key) [met_of $key]]
  }
}

# Add up by class and by cause
say ""
foreach {title index names} [list class 0 $classes cause 1 [concat $causes untimed]] {
  say [format "%-20s %7s %8s %10s %8s" $title chains buffers "area um2" "met 0 ps"]
  foreach name $names {
    set chains 0
    set buffers 0
    set met 0
    set area_total 0.0
    dict for {key count} $chain_count {
      if {[lindex $key $index] eq $name} {
        incr chains $count
        incr buffers [dict get $buffer_count $key]
        incr met [met_of $key]
        set area_total [expr {$area_total + $area_sum($key)}]
      }
    }
    if {$chains > 0} {
      say [format "%-20s %7d %8d %10.1f %8d" $name $chains $buffers $area_total $met]
    }
  }
  say ""
}

# Give the skew seen by each class
if {[info exists skews]} {
  say [format "%-20s %9s %9s %9s" class "mean skew" "max skew" "over 0"]
  foreach class $classes {
    if {![dict exists $skews $class]} {
      continue
    }
    set values [dict get $skews $class]
    set positive 0
    set sum 0.0
    set most [lindex $values 0]
    foreach value $values {
      incr positive [expr {$value > 0}]
      set sum [expr {$sum + $value}]
      set most [expr {max($most, $value)}]
    }
    say [format "%-20s %9.1f %9.1f %9d" $class [expr {$sum / [llength $values]}] $most $positive]
  }
  say ""
}
say "scan links: $links, $same_leaf with both flops on one clock leaf net"
say "scan links with hold buffers: $buffered_links, $buffered_same_leaf of them on one leaf net"
foreach {check name} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  say [format "worst %s slack at %s: %.2f ps" $name $corner [get_property $worst slack]]
}
close $report
