# fdu_top ECO: setup and hold repair on the routed database, timed on extracted parasitics
source [file join [file dirname [info script]] views.tcl]
source $::env(FLOW_LIB)/parasitics.tcl

set ::clock_tree_built 1
load_top_stage routed
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_LIB)/eco.tcl
