# Clock skew and insertion report

set db_file $::env(PME_DB)
set sdc_file $::env(PME_SDC)
source $::env(PME_VARS)
set corner $::env(PME_CORNER)
set skew_limit [expr {[info exists ::env(PME_SKEW_LIMIT)] ? $::env(PME_SKEW_LIMIT) : 60.0}]
set macro_limit [expr {[info exists ::env(PME_MACRO_LIMIT)] ? $::env(PME_MACRO_LIMIT) : 60.0}]
set failures {}

# Load one corner, so that every arrival is that corner's
puts "clock: loading $db_file at the $corner corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PME_SPEF)] && $::env(PME_SPEF) ne ""} {
  read_spef $::env(PME_SPEF)
  puts "clock: wires from $::env(PME_SPEF)"
} elseif {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
  estimate_parasitics -global_routing
  puts "clock: wires from the global route"
} else {
  estimate_parasitics -placement
  puts "clock: wires estimated from placement"
}

# Sort the clock sinks into groups
set block [ord::get_db_block]
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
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
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return undriven
    }
    set net [$input getNet]
  }
  return undriven
}

array set arrivals {}
set unclocked {}
set gate_cache [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
    set group macros
  } elseif {[regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]]} {
    set pin_name CLK
    set group registers
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
    continue
  }
  if {$group eq "registers"} {
    set net [$iterm getNet]
    if {![dict exists $gate_cache [$net getName]]} {
      dict set gate_cache [$net getName] [behind_gate $net]
    }
    set gate [dict get $gate_cache [$net getName]]
    if {[regexp {^ICG} [$master getName]]} {
      set group gates
    } elseif {$gate eq "undriven"} {
      lappend unclocked [$inst getName]
      continue
    } elseif {$gate eq "u_cfg_clock_gate.u_icg"} {
      set group cfg_clk
    } elseif {$gate ne ""} {
      set group gated
    } else {
      set group ungated
    }
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend arrivals($group) [list $arrival [$inst getName]]
}

# Print insertion and spread by group
set report [open $::env(PME_REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
say [format "%-10s %7s %9s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps" "spread"]
set all {}
foreach group {ungated gated gates cfg_clk macros} {
  if {![info exists arrivals($group)]} {
    continue
  }
  set values [lsort -real -index 0 $arrivals($group)]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  set low [lindex $values 0 0]
  set high [lindex $values end 0]
  set mean($group) [expr {$sum / [llength $values]}]
  say [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $low $mean($group) $high \
    [expr {$high - $low}]]
  if {$group in {ungated gated cfg_clk}} {
    lappend all {*}$values
  }
}

# Judge the tree
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks without a clock, such as [lindex $unclocked 0]"
}
if {[llength $all] == 0} {
  lappend failures "no register has a clock arrival"
} else {
  set all [lsort -real -index 0 $all]
  set skew [expr {[lindex $all end 0] - [lindex $all 0 0]}]
  say [format "registers: insertion %.1f to %.1f ps, skew %.1f ps (limit %.1f)" \
    [lindex $all 0 0] [lindex $all end 0] $skew $skew_limit]
  say "  earliest [lindex $all 0 1], latest [lindex $all end 1]"
  if {[lindex $all end 0] <= 0.0} {
    lappend failures "no clock tree: every register is clocked at time 0"
  }
  if {$skew > $skew_limit} {
    lappend failures [format "register skew %.1f ps over %.1f" $skew $skew_limit]
  }
  set register_mean [expr {[tcl::mathop::+ {*}[lmap value $all {lindex $value 0}]] / [llength $all]}]
  if {![info exists arrivals(macros)]} {
    set arrivals(macros) {}
  }
  foreach value $arrivals(macros) {
    lassign $value arrival name
    set offset [expr {$arrival - $register_mean}]
    say [format "macro %-48s %7.1f ps, %+6.1f from the register mean" $name $arrival $offset]
    if {abs($offset) > $macro_limit} {
      lappend failures [format "%s clocked %+.1f ps from the registers" $name $offset]
    }
  }
}
foreach failure $failures {
  say "FAIL $failure"
}
say [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $report
exit [expr {[llength $failures] == 0 ? 0 : 1}]
