# fdu_tile functional mode, times in ps and loads in fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional operation has scan_en low. Holding it here keeps its shift-to-capture
# edge, which a 3,400-flop enable tree cannot make in 400 ps, out of the 1 ns
# mode; the shift mode times the chains and the enable at 5 ns.
set_case_analysis 0 [get_ports scan_en]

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
# A column register sits in the band and drives the tile above and the tile
# below, about 60 um each way. Its clock-to-output, that wire and the buffer
# the top needs for two tiles take up to about 300 ps, and lane stage 1 has
# more than 400 ps to spare, so the top gets 300 ps.
set column_inputs [get_ports {rst_n tile_id* upd_*}]
set_input_delay {*}$outside -max 300 $column_inputs
set_input_delay {*}$outside -min 20 $column_inputs

# Accumulator read controls from the column registers
# They end in the read port registers, not in the entry select, so the top
# gets the same 300 ps as the other column inputs.
set read_inputs [get_ports {acc_rd_en acc_rd_entry*}]
set_input_delay {*}$outside -max 300 $read_inputs
set_input_delay {*}$outside -min 20 $read_inputs

# Accumulator read and flags to the drain
# The top's drain selects one tile of the column and registers it, which needs 600 ps.
set drain_outputs [get_ports {acc_rd_data* flag_*}]
set_output_delay {*}$outside -max 600 $drain_outputs
set_output_delay {*}$outside -min -20 $drain_outputs

# Scan ports
# The top's scan ports take 40% of the period outside the unit and the wire
# across the band to each tile comes on top, so the tile keeps 40% inside.
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
