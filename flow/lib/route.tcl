# Global routing stage: global route, repair on its parasitics; saves global_routed.odb,
# from which detail_route.tcl starts
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

# The tree exists, so port budgets are read against its mean arrival
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# The tree builder gives the root net of every tree and gated subtree a non-default rule
# (double spacing), 108 nets in the tile. On the five-pass route of the tile, 468 of 1,051
# markers were on such nets, the roots under the accumulator's 25 entry gates, which sit
# together on M2 and M3 (runs/tile-route-density.rst). The rules are taken off before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rule taken off $ndr_nets nets"

# Global route
# GRT_LAYER_ADJUSTMENTS holds back part of each layer's tracks. M2 carries the rails and
# most pin access, so global route leaves it half free and moves long nets up. With 0.25
# on every layer, M2 and M3 filled to 63% and the detailed router started from 28,600
# violations.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# Repair on global-route parasitics
# Repair works to margins over the estimate. On t-rt5 the extraction after detailed routing
# read the read entry port's fanout nets 10 to 30 ps slower each than global route did, with
# far-end slews up to 1.7 times higher, while the rest of the tile read a little faster
# (runs/eco-incremental.rst).
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -max_utilization 75
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage global_route_repaired
save_stage global_routed
