# Carballo-FDU top: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                  # twice the estimate of 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

[timing]
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dens_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency at the ports
[[goal]]
figure = "bench_records_per_kcycle"
min = 490

[[goal]]
figure = "bench_max_ring_latency_cycles"
max = 4

# Outline at RTL freeze: six 91.80 um tiles at 60% utilization and five 7.884 um channels
# across, held at 2:1, give a die of 592.38 x 296.19 um
[[goal]]
figure = "die_area_um2"
max = 175460
