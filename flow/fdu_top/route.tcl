# fdu_top routing: global route, repair on its parasitics, detailed route, antenna check
source [file join [file dirname [info script]] views.tcl]
source $::env(FLOW_LIB)/parasitics.tcl

# The tree exists, so port budgets are read against its mean arrival
set ::clock_tree_built 1
load_top_stage cts
set_propagated_clock [all_clocks]

# Signals up to M7, clocks on the upper layers that the tree was estimated with
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global route
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global-route parasitics
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage global_route_repaired
save_stage global_routed

# Detailed route
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route.antenna.rpt
save_stage routed

# Figures on extracted parasitics; the database is written first, as extraction drops the router's patches
extract_and_annotate $stage_dir/routed.spef
report_stage route

set channel [open $report_dir/route.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations} {
  file rename -force $stage_dir/routed.odb $stage_dir/routed_with_violations.odb
  error "detailed route left $violations violations"
}
