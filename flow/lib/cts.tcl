# Clock tree stage: tree, then setup and hold repair against the built tree
source $::env(FLOW_LIB)/open.tcl

load_stage placed

# Clock tree, estimated on its own layer
source $::env(CTS_TCL)

# Port budgets follow the tree's mean arrival, so the SDC is read again once it exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair at both corners
estimate_parasitics -placement
report_stage cts_tree
repair_timing -setup -max_utilization 75
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 75
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/cts.skew_$corner.rpt
  report_clock_latency -scenes $corner > $report_dir/cts.latency_$corner.rpt
}
report_stage cts
save_stage cts
