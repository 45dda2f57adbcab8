# fdu_top detailed routing from the repaired global route and its guides, antenna check
source [file join [file dirname [info script]] views.tcl]
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_top_stage global_routed
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route
# DR_END_ITER caps the router's passes, and each pass writes its markers (route.drc.rpt-N)
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $::env(DR_END_ITER) \
  -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $report_dir/route.antenna.rpt
save_stage routed

# Figures on extracted parasitics; the database is written first, as extraction drops the router's patches
extract_and_annotate $stage_dir/routed.spef
report_stage route

set channel [open $report_dir/route.drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
# ROUTE_KEEP_VIOLATIONS = 1 keeps a route with markers as the routed database, so that the
# later stages and sign-off can run on it; sign-off's routing and DRC checks then fail on them.
if {$violations} {
  if {$::env(ROUTE_KEEP_VIOLATIONS)} {
    puts "WARNING: detailed route left $violations violations, kept (ROUTE_KEEP_VIOLATIONS = 1)"
  } else {
    file rename -force $stage_dir/routed.odb $stage_dir/routed_with_violations.odb
    error "detailed route left $violations violations"
  }
}
