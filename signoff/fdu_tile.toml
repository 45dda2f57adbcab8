include = "signoff/fdu_tile.limits.toml"
design = "designs/fdu_tile.json"

[files]
synth = "build/flow_tile/synth/fdu_tile.v"
odb = "build/flow_tile/final.odb"
gds = "build/flow_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fdu_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdu_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFH scan flops at the floorplan and the five chains are stitched after global placement, so only the layout has them"

# Port budgets, from the column registers and to the drain in the band
[[timing.port]]
name = ["rst_n", "tile_id*", "upd_*"]
modes = ["func"]
input_ns = [0.02, 0.30]

[[timing.port]]
name = ["acc_rd_en", "acc_rd_entry*"]
modes = ["func"]
input_ns = [0.02, 0.30]

[[timing.port]]
name = ["acc_rd_data*", "flag_*"]
modes = ["func"]
output_ns = [-0.02, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [2.0, 60.0]
output_pct = [-2.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.4, 40.0]
output_pct = [-0.4, 40.0]

# Drivers and loads, as the top's
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Power on the top's workload as the tile sees it, in functional mode at the typical corner
[power]
mode = "func"
workload = "test=workload_t2"
