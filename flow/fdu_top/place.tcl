# fdu_top placement: global and detailed placement around the fixed macros, then repair
source [file join [file dirname [info script]] views.tcl]

load_top_stage floorplan

# Global placement
# The band's logic fills a few percent of the core, so a high target density keeps each
# group of registers together instead of spreading it over the whole band.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELO*/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHI*/H] 0]
detailed_placement

# Setup repair on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

estimate_parasitics -placement
report_stage place

# Utilization of the free core, macros and their halos aside
set block [ord::get_db_block]
set free_area [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $::env(MACRO_HALO_UM)}]
    set free_area [expr {$free_area - ([um [$box getDX]] + $halo) * ([um [$box getDY]] + $halo)}]
  }
}
puts [format "Standard cells %.1f um2 in %.1f um2 of free core, %.1f%%" \
  [cell_area_um2] $free_area [expr {100.0 * [cell_area_um2] / $free_area}]]

save_stage placed

set slvt [slvt_percent]
if {$slvt > $::env(SLVT_MAX_PERCENT)} {
  error [format "SLVT cells are %.1f%%, over %s%%" $slvt $::env(SLVT_MAX_PERCENT)]
}
