# fdu_tile ECO: setup and hold repair on the routed database, timed on extracted parasitics
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/eco.tcl
