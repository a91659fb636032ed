# Sensor keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round($::env(PME_KEEPOUT_SIZE) * $dbu)}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

# Round the corner outward to whole sites and rows
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout_xlo [expr {[$core xMin] + (([$die xMax] - $size - [$core xMin]) / $site_width) * $site_width}]
set keepout_ylo [expr {[$core yMin] + (([$die yMax] - $size - [$core yMin]) / $row_height) * $row_height}]
set keepout_xhi [$die xMax]
set keepout_yhi [$die yMax]

# Block placement in the corner
odb::dbBlockage_create $block $keepout_xlo $keepout_ylo $keepout_xhi $keepout_yhi

# Block routing on M1 to M7
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    $keepout_xlo $keepout_ylo $keepout_xhi $keepout_yhi
}

# Cut the rows short of the corner so that no tap lands in it
# A row whose top edge meets the corner is cut too, because its top rail lies
# half inside the routing blockage and is left out of the grid.
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_ylo || [$box xMax] <= $keepout_xlo} {
    continue
  }
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_xlo - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts [format "Keep-out: %.2f x %.2f um at the northeast corner, %d rows cut short" \
  [expr {($keepout_xhi - $keepout_xlo) / double($dbu)}] [expr {($keepout_yhi - $keepout_ylo) / double($dbu)}] $trimmed]
