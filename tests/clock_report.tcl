# Clock skew and insertion report

foreach name {PME_DB PME_SDC PME_VARS PME_CORNER PME_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock: FAIL, $name is not set"
    exit 1
  }
}
set db_file $::env(PME_DB)
set sdc_file $::env(PME_SDC)
source $::env(PME_VARS)
set corner $::env(PME_CORNER)
set skew_limit [expr {[info exists ::env(PME_SKEW_LIMIT)] ? $::env(PME_SKEW_LIMIT) : 60.0}]
set macro_limit [expr {[info exists ::env(PME_MACRO_LIMIT)] ? $::env(PME_MACRO_LIMIT) : 60.0}]
set spef_file [expr {[info exists ::env(PME_SPEF)] ? $::env(PME_SPEF) : ""}]
set failures {}

# Check the inputs before the long reads
set lib_variable [string toupper $corner]_LIB_FILES
if {$corner ni {slow fast} || ![info exists ::env($lib_variable)] || $::env($lib_variable) eq ""} {
  puts "clock: FAIL, no libraries for the corner '$corner' (slow or fast)"
  exit 1
}
foreach file [list $db_file $sdc_file {*}$::env($lib_variable)] {
  if {![file readable $file]} {
    puts "clock: FAIL, cannot read $file"
    exit 1
  }
}

# Load one corner, so that every arrival is that corner's
puts "clock: loading $db_file at the $corner corner"
foreach lib $::env($lib_variable) {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Measure the tree without the on-chip variation derate
# The derate is a timing margin, not part of the insertion delay, and the
# timing checks apply it themselves.
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

# Tell a routed database from a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Take the wires from the SPEF once routed, and estimate them before
# An estimate on a routed database would hide the real clock wires, so a
# routed database without its SPEF fails.
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    puts "clock: FAIL, cannot read $spef_file"
    exit 1
  }
  read_spef $spef_file
  set wire_source "SPEF $spef_file"
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "clock: FAIL, no annotation summary after reading $spef_file"
    exit 1
  }

  # Count the unannotated drivers whose pin drives nothing
  # A multi-output cell such as a full adder can leave one output open, and
  # the extraction writes no net for it.
  set dangling 0
  set listed 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> instance_name pin_name]} {
      continue
    }
    incr listed
    set instance [$block findInst [string map [list "\\" ""] $instance_name]]
    if {$instance eq "NULL"} {
      continue
    }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr dangling
    }
  }
  if {$listed < $unannotated} {
    puts "clock: FAIL, $unannotated unannotated drivers but only $listed listed"
    exit 1
  }
  puts "clock: SPEF leaves $unannotated drivers unannotated ($dangling drive nothing), $partial in part"
  if {$unannotated > $dangling || $partial > 0} {
    lappend failures "$spef_file does not match the database: $unannotated drivers unannotated, $partial in part"
  }
} elseif {$routed} {
  puts "clock: FAIL, $db_file is routed but no SPEF is given (PME_SPEF)"
  exit 1
} elseif {[$block getGCellGrid] ne "NULL"} {
  estimate_parasitics -global_routing
  set wire_source "the global route"
} else {
  estimate_parasitics -placement
  set wire_source "placement estimates"
}

# Sort the clock sinks into groups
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

# Tell an unused spare flop by its clock pin on the tie net of its group
proc unused_spare {inst iterm} {
  if {![regexp {^(spare_g[0-9]{3})_} [$inst getName] -> group] || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [$iterm getNet]
  if {[$net getName] ne "${group}_lo"} {
    return 0
  }
  foreach driver [$net getITerms] {
    set cell [$driver getInst]
    if {[$driver isOutputSignal] && [$cell getName] eq "${group}_tielo" &&
        [regexp {^TIELO} [[$cell getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

array set by_clock {}
set all {}
set macros {}
set unclocked {}
set spares 0
set gate_cache [dict create]
set leaf_arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
    set group macros
  } elseif {[regexp {^(SDFH|DFF|DLL|DHL|ICG)} [$master getName]]} {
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
  if {$group eq "registers" && [unused_spare $inst $iterm]} {
    incr spares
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
    } elseif {$gate ne "" && $gate ne "u_cfg_clock_gate.u_icg"} {
      set group gated
    } else {
      set group ungated
    }
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin_name]
  set arrival [get_property $pin arrival_max_rise]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" || [llength $clocks] == 0} {
    lappend unclocked [$inst getName]
    continue
  }
  set entry [list $arrival [$inst getName]]
  dict lappend leaf_arrivals [[$iterm getNet] getName] $entry
  foreach clock $clocks {
    lappend by_clock($clock,$group) $entry
  }
  if {$group in {ungated gated}} {
    lappend all $entry
  } elseif {$group eq "macros"} {
    lappend macros $entry
  }
}

# Print insertion and spread by group
file mkdir [file dirname $::env(PME_REPORT)]
set report [open $::env(PME_REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}
proc spread {values} {
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  return [list [llength $values] [lindex $values 0 0] [expr {$sum / [llength $values]}] [lindex $values end 0] \
    [lindex $values 0 1] [lindex $values end 1]]
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
say "clock: $corner corner, wires from $wire_source"
if {$spares > 0} {
  say "clock: $spares unused spare flops set apart"
}
say [format "%-8s %-9s %7s %9s %9s %9s %9s" clock group sinks "min ps" "mean ps" "max ps" "spread"]
foreach clock $clocks {
  foreach group {ungated gated gates macros} {
    if {[info exists by_clock($clock,$group)]} {
      lassign [spread $by_clock($clock,$group)] count low mean high
      say [format "%-8s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Print the sinks of the leaves that PME_LEAVES names
if {[info exists ::env(PME_LEAVES)]} {
  foreach leaf $::env(PME_LEAVES) {
    if {![dict exists $leaf_arrivals $leaf]} {
      lappend failures "no clocked sink on the leaf $leaf"
      continue
    }
    lassign [spread [dict get $leaf_arrivals $leaf]] count low mean high
    say [format "clock: leaf %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $leaf $count $low $high $mean]
  }
}

# Print one line per clock and sink kind for scripts
proc summary {corner clock kind values {extra ""}} {
  lassign [spread $values] count low mean high
  say [format "clock_report corner=%s clock=%s sinks=%s count=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f%s" \
    $corner $clock $kind $count $low $mean $high [expr {$high - $low}] $extra]
}
foreach clock $clocks {
  set registers {}
  foreach group {ungated gated} {
    if {[info exists by_clock($clock,$group)]} {
      lappend registers {*}$by_clock($clock,$group)
    }
  }
  if {[llength $registers] == 0} {
    lappend failures "clock $clock reaches no register"
    continue
  }
  summary $corner $clock registers $registers
  foreach kind {gates macros} {
    if {[info exists by_clock($clock,$kind)]} {
      summary $corner $clock $kind $by_clock($clock,$kind)
    }
  }
}

# Judge the tree
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks without a clock, such as [lindex $unclocked 0]"
}
if {[llength $all] == 0} {
  lappend failures "no register has a clock arrival"
} else {
  lassign [spread $all] count low register_mean high earliest latest
  set skew [expr {$high - $low}]
  summary $corner all registers $all [format " limit_ps=%.1f" $skew_limit]
  say [format "registers: insertion %.1f to %.1f ps, skew %.1f ps (limit %.1f)" $low $high $skew $skew_limit]
  say "  earliest $earliest, latest $latest"
  if {$high <= 0.0} {
    lappend failures "no clock tree: every register is clocked at time 0"
  }
  if {$skew > $skew_limit} {
    lappend failures [format "register skew %.1f ps over %.1f" $skew $skew_limit]
  }
  foreach value $macros {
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
set result [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
say "clock_report corner=$corner result=$result failures=[llength $failures]"
say $result
close $report
exit [expr {[llength $failures] == 0 ? 0 : 1}]
