# Untied spare flop for the clock report

foreach name {PME_DB PME_OUT_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare untied: FAIL, $name is not set"
    exit 1
  }
}
set flop_name [expr {[info exists ::env(PME_SPARE_FLOP)] ? $::env(PME_SPARE_FLOP) : "spare_g000_sdf0"}]
set pin_name [expr {[info exists ::env(PME_SPARE_PIN)] ? $::env(PME_SPARE_PIN) : "CLK"}]
set net_name [expr {[info exists ::env(PME_SPARE_NET)] ? $::env(PME_SPARE_NET) : "scan_en"}]

read_db $::env(PME_DB)
set block [ord::get_db_block]

# Find the pin on its tie net and the net that takes it
if {![regexp {^(spare_g[0-9]{3})_} $flop_name -> group]} {
  puts "spare untied: FAIL, $flop_name is not a spare cell"
  exit 1
}
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  puts "spare untied: FAIL, no instance $flop_name"
  exit 1
}
set iterm [$flop findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${group}_lo"} {
  puts "spare untied: FAIL, $flop_name/$pin_name is not on ${group}_lo"
  exit 1
}
set tie_net [$iterm getNet]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "spare untied: FAIL, no net $net_name"
  exit 1
}

# Move the pin
# A do-not-touch net or instance takes no new connection, so the flags are
# cleared for the move and set again after it.
set flags [list [$tie_net isDoNotTouch] [$net isDoNotTouch] [$flop isDoNotTouch]]
$tie_net setDoNotTouch 0
$net setDoNotTouch 0
$flop setDoNotTouch 0
$iterm disconnect
$iterm connect $net
$tie_net setDoNotTouch [lindex $flags 0]
$net setDoNotTouch [lindex $flags 1]
$flop setDoNotTouch [lindex $flags 2]

# Write the copy
file mkdir [file dirname $::env(PME_OUT_DB)]
write_db $::env(PME_OUT_DB)
puts "spare untied: $::env(PME_OUT_DB), $flop_name/$pin_name moved from ${group}_lo to $net_name"
