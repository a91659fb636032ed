# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, well above M5, where the tree
# is routed.
set_wire_rc -clock -layer M5

# Take the memories off the clock before the tree is built
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are hung on register leaves afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock"

# Define the trunk rule
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
