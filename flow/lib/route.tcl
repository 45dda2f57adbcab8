# Routing stage: global route, repair on its parasitics, detailed route
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

# The tree exists, so port budgets are read against its mean arrival
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Global route
# M2 carries the rails and most pin access, so global route leaves it half free and moves
# long nets up. With 0.25 on every layer, M2 and M3 filled to 63% and the detailed router
# started from 28,600 violations.
foreach {layer adjustment} {M2 0.5 M3 0.3 M4 0.15 M5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global-route parasitics
repair_design
repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage global_route_repaired

# Detailed route
detailed_route \
  -output_drc $report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1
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
