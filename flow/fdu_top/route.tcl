# fdu_top global routing; saves global_routed.odb,
# from which detail_route.tcl starts
source [file join [file dirname [info script]] views.tcl]
source $::env(FLOW_LIB)/parasitics.tcl

# The tree exists, so port budgets are read against its mean arrival
set ::clock_tree_built 1
load_top_stage cts
set_propagated_clock [all_clocks]

# Signals and clocks up to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global route
# Without adjustments the global route had no overflow, but the detailed router left
# 7,600 markers after three passes, most on M5 to M7 over the SRAMs.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# Resistance-aware layer assignment: without it the clock nets took M2 and M3 (90% of
# their guides) and global-route setup read -245.7 ps against -23.4 ps with it, on the same
# clock-tree database (runs/top-trial-route.rst)
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose \
  -resistance_aware
estimate_parasitics -global_routing
report_stage global_route

# No repair in this session: after the resistance-aware route, repair_design stopped in its
# first iteration on GRT-0183 (heap underflow during 3D maze routing), twice, before it had
# changed any net. Timing is repaired by the ECO stage on the routed database instead.
save_stage global_routed

