# DEF and netlist export

read_db $::env(PME_DB)
write_def $::env(PME_DEF)
write_verilog $::env(PME_NETLIST)
puts "Wrote $::env(PME_DEF) and $::env(PME_NETLIST)"
