# Detailed routing stage, from the repaired global route and its guides
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_stage global_routed
set_propagated_clock [all_clocks]

# DR_END_ITER caps the router's passes; the stage fails below with the count that is left
detailed_route \
  -output_drc $report_dir/route.drc.rpt -droute_end_iter $::env(DR_END_ITER) -verbose 1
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
