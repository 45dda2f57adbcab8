# fdu_top functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view alone, so their cells take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Input hold counts from the mean arrival too. The flow's own SDC sets input_hold_margin_ps
# before it reads this file, for the clock's movement between its repair and the route;
# sign-off reads the file alone, with no margin.
if {![info exists input_hold_margin_ps]} {
  set input_hold_margin_ps 0
}
set input_min [expr {-$input_hold_margin_ps}]

# Ring
set_input_delay {*}$core_outside -max 400 [get_ports ring_in_*]
set_input_delay {*}$core_outside -min $input_min [get_ports ring_in_*]
set_output_delay {*}$core_outside -max 400 [get_ports ring_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports ring_out_*]

# Density load and drain
set stream_inputs [get_ports {dens_valid dens_addr* dens_data* drain_ready}]
set stream_outputs [get_ports {dens_ready drain_valid drain_last drain_data*}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min $input_min $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min $input_min $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports, 40% of the period of each chain's clock
# Chain 33 shifts on cfg_clk and the others on clk. Functional operation has scan_en low, and
# holding it here keeps its shift-to-capture edge, which reaches 3,400 flops and the twelve
# tiles, out of the 1 ns mode; the shift mode times the chains and the enable at 5 ns.
# Chains 0 to 29 start and end on the head and tail registers beside the tile pins, so these
# budgets end at a register of the top and never at a tile.
set_case_analysis 0 [get_ports scan_en]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat scan_en $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min $input_min [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[33]}]
set_input_delay {*}$cfg_outside -min $input_min [get_ports {scan_in[33]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[33]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[33]}]

# Resets
# Both assert asynchronously into their two-stage synchronizers, so each pin is bounded
# to one core period instead of a budget, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register crossing
# clk and cfg_clk are asynchronous. The request and acknowledge levels enter two-flop
# synchronizers, and the command and read data are held while those levels settle, so
# every path between the clocks is bounded to one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
