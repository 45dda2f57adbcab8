# Routing stage: global route, repair on its parasitics, detailed route
source $::env(FLOW_LIB)/open.tcl

load_stage cts
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Global route
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# Detailed route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report_dir/route.drc.rpt -droute_end_iter 64 -verbose 1

report_stage route
save_stage routed
