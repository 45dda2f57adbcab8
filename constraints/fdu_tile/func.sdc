# fdu_tile functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary, as the column registers and drain logic in the band drive and load it
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so the tile
# never takes clock time that the top does not have.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Update lanes and controls from the column registers
# Column register clock-to-output and about 60 um of wire take about 120 ps.
set column_inputs [get_ports {rst_n tile_id* upd_* acc_rd_en acc_rd_entry*}]
set_input_delay {*}$outside -max 150 $column_inputs
set_input_delay {*}$outside -min 20 $column_inputs

# Accumulator read and flags to the drain
# The top's drain selects one tile of the column and registers it, which needs 600 ps.
set drain_outputs [get_ports {acc_rd_data* flag_*}]
set_output_delay {*}$outside -max 600 $drain_outputs
set_output_delay {*}$outside -min -20 $drain_outputs

# Scan ports, 40% of the period
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
