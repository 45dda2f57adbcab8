# fdu_top scan shift mode, times in ps and loads in fF

# Shift clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Every port, 40% of the period
# scan_en is free, so the mode times the chains, the capture paths and the enable into
# every scan flop and clock gate at 5 ns. Chain 33 shifts on cfg_clk, so its ports count
# from that clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {scan_en ring_in_* dens_valid dens_addr* dens_data* drain_ready} $core_scan_in]]
set core_outputs [get_ports [concat {ring_out_* dens_ready drain_valid drain_last drain_data*} $core_scan_out]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[33]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[33]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
# Both assert asynchronously into their two-stage synchronizers, so each pin is bounded
# to one core period instead of a budget, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register crossing
# Chains never mix the clocks, and the functional crossing paths keep the bound that they
# have in the functional mode, with no hold check, because the clocks come from separate pins.
# The bounds start at registers, so scan_en, which counts from clk, keeps its setup and hold
# checks into the cfg_clk flops, with both clocks at 5 ns from one tester edge.
set cfg_registers [all_registers -clock cfg_clk]
set core_registers [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from $cfg_registers -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks cfg_clk]
set_false_path -hold -from $cfg_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks cfg_clk]
