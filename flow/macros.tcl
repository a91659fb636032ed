# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set core_ylo [expr {[$core yMin] / double($dbu)}]
set core_xhi [expr {[$core xMax] / double($dbu)}]
set core_yhi [expr {[$core yMax] / double($dbu)}]
set die_yhi [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Collect macros of one unit, in name order
proc unit_macros {block unit master count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "Macros: expected $count $master under $unit, found [llength $found]"
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

set window [unit_macros $block u_window fakeram7_256x256 4]
set automaton [unit_macros $block u_scanner fakeram7_256x256 2]
set bitmap [unit_macros $block u_mark_bitmap fakeram_256x64 2]
set pattern [unit_macros $block u_match_reporter fakeram_256x64 1]
set huffman [unit_macros $block u_inflate fakeram_256x64 1]

# Read macro sizes
set large [[lindex $window 0] getMaster]
set large_width [expr {[$large getWidth] / double($dbu)}]
set large_height [expr {[$large getHeight] / double($dbu)}]
set small [[lindex $bitmap 0] getMaster]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]

# Place one macro and fix it
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macros: %-40s %-4s at (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Region widths from the west edge of the core
set west_band 50.0
set copy_channel 45.0
set loop_channel 20.0

# Leave two rows between stacked macros
# Abutted, the pins at the corners of two stacked macros broke M4 spacing.
set stack_gap 0.54

# Place window banks 0 and 1 mirrored, pins east into the copy channel
set bank_west [expr {$core_xlo + $west_band}]
put_macro [lindex $window 0] $bank_west $core_ylo MY
put_macro [lindex $window 1] $bank_west [expr {$core_ylo + $large_height + $stack_gap}] MY

# Place window banks 2 and 3 across the channel, pins west
set bank_east [expr {$bank_west + $large_width + $copy_channel}]
put_macro [lindex $window 2] $bank_east $core_ylo R0
put_macro [lindex $window 3] $bank_east [expr {$core_ylo + $large_height + $stack_gap}] R0
set window_end [expr {$bank_east + $large_width}]

# Place the Huffman table against bank 0, pins west to the decoder
# At the top of the band it closed the only gap above the window stack, and
# the decoder's wires east then overflowed M6 over the macros.
put_macro $huffman [expr {$bank_west - $small_width}] $core_ylo R0

# Place the automaton pair in the south half, pins facing the loop channel
set automaton_west [expr {$window_end + 0.1}]
put_macro [lindex $automaton 0] $automaton_west $core_ylo MY
put_macro [lindex $automaton 1] [expr {$automaton_west + $large_width + $loop_channel}] $core_ylo R0

# Stack the bitmap pair against banks 2 and 3, pins east to the scanner
put_macro [lindex $bitmap 0] $automaton_west [expr {$core_yhi - 2 * $small_height - $stack_gap}] MY
put_macro [lindex $bitmap 1] $automaton_west [expr {$core_yhi - $small_height}] MY

# Place the pattern table on the east edge just south of the keep-out
# Half a micron is left below the keep-out because the track snap can move
# the macro up.
set keepout_ylo [expr {min($core_yhi, $die_yhi - $::env(PME_KEEPOUT_SIZE))}]
put_macro $pattern [expr {$core_xhi - $small_width}] [expr {$keepout_ylo - $small_height - 0.5}] R0

# Keep global placement off each macro's pin edge
# Full rows against the pins of window banks 2 and 3 overflowed the global
# route on M6 there. The strips are soft, because the end caps and taps of
# the rows beside the macros lie in them.
set strip [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  if {$pin_sum / $pin_count < ([$box xMin] + [$box xMax]) / 2} {
    set strip_xlo [expr {[$box xMin] - $strip}]
    set strip_xhi [$box xMin]
  } else {
    set strip_xlo [$box xMax]
    set strip_xhi [expr {[$box xMax] + $strip}]
  }
  set blockage [odb::dbBlockage_create $block $strip_xlo [$box yMin] $strip_xhi [$box yMax]]
  $blockage setSoft
}

# Warn of short rows between stacked macros
set gap [expr {$core_yhi - 2 * $small_height - $stack_gap - $core_ylo - $large_height}]
if {$gap > 0 && $gap < 14.0} {
  puts [format "Macros: warning, %.1f um of rows between automaton 0 and the bitmaps get no taps" $gap]
}
