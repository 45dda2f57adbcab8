# fdu_tile scan shift mode, times in ps and loads in fF

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, 40% of the period
# scan_en is free, so the mode times the chains, the capture paths and the enable into
# every scan flop and clock gate at 5 ns.
set data_inputs [get_ports {rst_n scan_en tile_id* upd_* acc_rd_en acc_rd_entry* scan_in*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
