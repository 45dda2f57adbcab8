# Floorplan stage: outline, pins, taps, power grid and scan flops
source $::env(FLOW_LIB)/open.tcl
source $::env(FLOW_LIB)/scan.tcl

read_views
read_verilog $stage_dir/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
set_dont_use_cells
read_constraints
set_wire_parasitics

# Outline and tracks
source $::env(FLOORPLAN_TCL)

# Pins
source $::env(PINS_TCL)

# Synthesis buffers, which repair puts back where placement needs them
remove_buffers

# Taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Power grid
source $::env(PDN_TCL)

# Scan flops
source $::env(SCAN_SWAP_TCL)

# Supply check: every supply pin on its net, and each net in one piece
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage floorplan
save_stage floorplan
