# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster INVx1_ASAP7_75t_R]
set swapped 0
set inverted 0
set kept {}

# Collect the flops first, since the loop below replaces instances
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFH(QN?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> output drive vt]} {
    lappend flops [list $inst $output $drive $vt]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    # Only the reset synchronizers may keep a flop without a scan twin
    if {![regexp {^u_(core|cfg)_reset_sync[./]} [$inst getName]]} {
      error "Scan swap: [$inst getName] ($master) has no scan twin"
    }
    lappend kept [$inst getName]
  }
}

foreach flop $flops {
  lassign $flop inst output drive vt
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  }

  # Note the nets on the old flop
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set out_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  # Put the scan flop in its place under the same name
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock_net
  if {$out_net ne "NULL"} {
    [$scan findITerm QN] connect $out_net
  }

  # Invert the data of a flop whose output was Q, since SDFH gives QN only
  if {$output eq "Q"} {
    set inverted_net [odb::dbNet_create $block "${name}_d_n"]
    set inv [odb::dbInst_create $block $inverter "${name}_d_inv"]
    [$inv findITerm A] connect $data_net
    [$inv findITerm Y] connect $inverted_net
    [$scan findITerm D] connect $inverted_net
    incr inverted
  } else {
    [$scan findITerm D] connect $data_net
  }
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $inverted of them behind an inverter"
puts "Scan swap: [llength $kept] synchronizer stages kept: [join [lsort $kept] {, }]"
if {[llength $kept] != 4} {
  error "Scan swap: expected four reset synchronizer stages, found [llength $kept]"
}
