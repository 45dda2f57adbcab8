# Final stage: fill, the database, DEF and netlist that sign-off and the top read, and figures
# on extracted parasitics
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_stage $::env(FINAL_SOURCE)
set_propagated_clock [all_clocks]

# Fill
# Plain fill only: decap cells carry M1 shapes beyond the rails, which break spacing to
# wires that are already routed.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Nets that share a name with an instance take a suffix (parasitics.tcl)
rename_nets_named_as_instances

# Database, DEF and netlist, written before extraction drops the router's patches
save_stage final
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $stage_dir/final.v

# Figures on extracted parasitics
extract_and_annotate $stage_dir/final.spef
foreach corner {slow fast} {
  report_clock_skew -scenes $corner > $report_dir/final.skew_$corner.rpt
  report_clock_latency -scenes $corner > $report_dir/final.latency_$corner.rpt
}
report_stage final
