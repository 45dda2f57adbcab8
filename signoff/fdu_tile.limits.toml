# Carballo-FDU tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                  # twice the estimate of 28,000 cells at three lanes

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: an 89.64 um core at 60% utilization and a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 8430
