# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_xlo [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ylo [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Upper straps in step with the bump array
# Straps of one net repeat every 5 um on M9, so three or four lie under every
# 16 um landing whatever its net; the other net's straps are cut there later.
# They are 1.5 um wide and 1.0 um apart, the spacing that wires as long as the
# core need. A VDD strap ends flush with the right edge of every landing and
# crosses its left edge, and the VSS straps keep 1.0 um clear of both edges,
# because a narrower gap between a strap and a landing of its own net breaks
# the spacing rule.
set bump_first $::env(PME_BUMP_FIRST)
set landing_half [expr {$::env(PME_BUMP_LANDING) / 2.0}]
set m9_offset [expr {fmod($bump_first + $landing_half - 0.75 - $core_xlo + 50.0, 5.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [expr {fmod($bump_first - 2.5 - $core_ylo + 50.0, 10.0)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 \
  -offset $m9_offset -starts_with POWER

# Vias between layers
# V6 and V8 cuts are spread past the default pitch to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro pins meet the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
