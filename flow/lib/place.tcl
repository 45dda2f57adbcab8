# Placement stage: global placement, scan stitch, repair and legal placement
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/scan.tcl

load_stage floorplan

# Global placement, timing and routability driven
# GPL_PAD_SITES widens every cell for the placer alone, so that pin-dense logic spreads.
set padding 0
if {[info exists ::env(GPL_PAD_SITES)]} {
  set padding $::env(GPL_PAD_SITES)
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $padding -pad_right $padding

# Scan chains, stitched where the flops landed
source $::env(SCAN_STITCH_TCL)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELO*/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHI*/H] 0]
detailed_placement

# Setup repair on the legal placement
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -max_utilization 70
  detailed_placement
}

optimize_mirroring
check_placement -verbose

# Supply pins of the cells that repair added
global_connect

estimate_parasitics -placement
report_stage place
save_stage placed

# SLVT share, the specification's limit on leakage
set slvt [slvt_percent]
if {$slvt > $::env(SLVT_MAX_PERCENT)} {
  error [format "SLVT cells are %.1f%%, over %s%%" $slvt $::env(SLVT_MAX_PERCENT)]
}
