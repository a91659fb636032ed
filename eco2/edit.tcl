# Limit-hit flag on the routed base, netlist only

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PME_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(PME_EDIT_REPORT) w]

proc note {text} {
  puts "eco2: $text"
  puts $::report "note $text"
  flush $::report
}

source $::env(PME_ECO2_DIR)/connect.tcl
close $report

write_db $::env(PME_END_DB)
write_verilog $::env(PME_END_NETLIST)
