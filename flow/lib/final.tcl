# Final stage: fill and the netlist and DEF that sign-off and the top read
source $::env(FLOW_LIB)/open.tcl

load_stage routed
set_propagated_clock [all_clocks]

# Fill
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement -verbose

# Views
write_verilog $stage_dir/final.v
write_def $stage_dir/final.def
save_stage final
