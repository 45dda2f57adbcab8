# fdu_top constraints for the flow's own timing and repair

# Input hold with a margin for the route: on p-r9 the input ports held by +5.2 ps at global
# route and missed by 28.9 ps once routed (scan_in and cfg_wdata into their first registers),
# as the routed clock tree moved the registers against the mean arrival.
set input_hold_margin_ps 35

source constraints/fdu_top/func.sdc

# Output setup with a margin for flat timing, which counts the budgets from the mean arrival
# over every register, the tiles' flops too: on p-r10 with t-rt9 that mean came 26.7 ps
# before the top's own, and drain_data[0] met the top's sign-off by 24.9 ps and missed flat
# timing by 1.8 ps. Only the repair after the clock tree sets ::output_setup_margin_ps
# before it reads this file; placement, the other stages and sign-off read the budgets as
# specified. (Read at placement too, the margin moved the placement, and the tree built on it
# read -51.5 ps of setup after its repair, against -7.5 ps on p-r10's placement.)
if {[info exists ::output_setup_margin_ps]} {
  set_output_delay {*}$core_outside -max [expr {400 + $::output_setup_margin_ps}] [get_ports ring_out_*]
  set_output_delay {*}$core_outside -max [expr {500 + $::output_setup_margin_ps}] $stream_outputs
  set_output_delay {*}$core_outside -max [expr {400 + $::output_setup_margin_ps}] $core_scan_outputs
}

# The flow releases scan_en so that setup and hold repair also see the shift paths, which
# the functional mode holds off. Sign-off times each mode alone.
unset_case_analysis [get_ports scan_en]

# scan_en gets the shift mode's budget here, 3 ns inside the unit, as an input delay of
# -2 ns against the 1 ns clock. At the functional budget of 400 ps every miss of the
# placed top was on it (-146.1 ps), and the tiles alone take up to 920 ps of it, which
# no mode times at 1 ns.
set_input_delay {*}$core_outside -max -2000 [get_ports scan_en]

# scan_en reaches both domains once released, so it gets a delay against cfg_clk too, and
# each clock's launch is false into the other clock's registers, where the other launch
# times the same paths.
set_input_delay {*}$cfg_outside -max 1600 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
