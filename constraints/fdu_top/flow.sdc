# fdu_top constraints for the flow's own timing and repair

# Input hold with a margin for the route: on p-r9 the input ports held by +5.2 ps at global
# route and missed by 28.9 ps once routed (scan_in and cfg_wdata into their first registers),
# as the routed clock tree moved the registers against the mean arrival.
set input_hold_margin_ps 35

source constraints/fdu_top/func.sdc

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
