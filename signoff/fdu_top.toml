include = "signoff/fdu_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/flow_tile/views"

[files]
synth = "build/flow_top/synth/fdu_top.v"
odb = "build/flow_top/final.odb"
gds = "build/flow_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fdu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdu_top/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fdu_tile"
lef = "$tile_views/fdu_tile.lef"
gds = "$tile_views/fdu_tile.gds"
lib = { slow = "$tile_views/fdu_tile_ss.lib", typical = "$tile_views/fdu_tile_tt.lib", fast = "$tile_views/fdu_tile_ff.lib" }

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["cfg_request", "core_acknowledge"]
reason = "the request and acknowledge levels of the register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_request_we", "cfg_request_addr", "cfg_request_wdata", "cfg_request_replay", "core_rdata"]
reason = "the command is held from its capture until the acknowledge returns, and the read data while the acknowledge is high; each is used only after the synchronized level"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-stage synchronizers in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and the top's own chains stitched after placement; the RTL joins the tile chains and ties the rest low"

# Power
# Bumps are about 50 um apart per rail, with one of each rail over every SRAM, and each feeds
# the M9 straps of its rail under a 16 um pad.
[power]
# power.sources: written by flow/fdu_top/sources.tcl from the floorplan's M9 straps under each bump
sources.VDD = [
  ["M9", 34.285, 14.610], ["M9", 34.285, 18.610], ["M9", 34.285, 22.610], ["M9", 34.285, 26.610], ["M9", 38.285, 14.610], ["M9", 38.285, 18.610], ["M9", 38.285, 22.610], ["M9", 38.285, 26.610], ["M9", 42.285, 14.610], ["M9", 42.285, 18.610], ["M9", 42.285, 22.610], ["M9", 42.285, 26.610], ["M9", 46.285, 14.610], ["M9", 46.285, 18.610], ["M9", 46.285, 22.610], ["M9", 46.285, 26.610],
  ["M9", 34.285, 64.610], ["M9", 34.285, 68.610], ["M9", 34.285, 72.610], ["M9", 34.285, 76.610], ["M9", 38.285, 64.610], ["M9", 38.285, 68.610], ["M9", 38.285, 72.610], ["M9", 38.285, 76.610], ["M9", 42.285, 64.610], ["M9", 42.285, 68.610], ["M9", 42.285, 72.610], ["M9", 42.285, 76.610], ["M9", 46.285, 64.610], ["M9", 46.285, 68.610], ["M9", 46.285, 72.610], ["M9", 46.285, 76.610],
  ["M9", 34.285, 114.610], ["M9", 34.285, 118.610], ["M9", 34.285, 122.610], ["M9", 34.285, 126.610], ["M9", 38.285, 114.610], ["M9", 38.285, 118.610], ["M9", 38.285, 122.610], ["M9", 38.285, 126.610], ["M9", 42.285, 114.610], ["M9", 42.285, 118.610], ["M9", 42.285, 122.610], ["M9", 42.285, 126.610], ["M9", 46.285, 114.610], ["M9", 46.285, 118.610], ["M9", 46.285, 122.610], ["M9", 46.285, 126.610],
  ["M9", 34.285, 164.610], ["M9", 34.285, 168.610], ["M9", 34.285, 172.610], ["M9", 34.285, 176.610], ["M9", 38.285, 164.610], ["M9", 38.285, 168.610], ["M9", 38.285, 172.610], ["M9", 38.285, 176.610], ["M9", 42.285, 164.610], ["M9", 42.285, 168.610], ["M9", 42.285, 172.610], ["M9", 42.285, 176.610], ["M9", 46.285, 164.610], ["M9", 46.285, 168.610], ["M9", 46.285, 172.610], ["M9", 46.285, 176.610],
  ["M9", 34.285, 214.610], ["M9", 34.285, 218.610], ["M9", 34.285, 222.610], ["M9", 34.285, 226.610], ["M9", 38.285, 214.610], ["M9", 38.285, 218.610], ["M9", 38.285, 222.610], ["M9", 38.285, 226.610], ["M9", 42.285, 214.610], ["M9", 42.285, 218.610], ["M9", 42.285, 222.610], ["M9", 42.285, 226.610], ["M9", 46.285, 214.610], ["M9", 46.285, 218.610], ["M9", 46.285, 222.610], ["M9", 46.285, 226.610],
  ["M9", 86.285, 39.610], ["M9", 86.285, 43.610], ["M9", 86.285, 47.610], ["M9", 86.285, 51.610], ["M9", 90.285, 39.610], ["M9", 90.285, 43.610], ["M9", 90.285, 47.610], ["M9", 90.285, 51.610], ["M9", 94.285, 39.610], ["M9", 94.285, 43.610], ["M9", 94.285, 47.610], ["M9", 94.285, 51.610], ["M9", 98.285, 39.610], ["M9", 98.285, 43.610], ["M9", 98.285, 47.610], ["M9", 98.285, 51.610],
  ["M9", 86.285, 89.610], ["M9", 86.285, 93.610], ["M9", 86.285, 97.610], ["M9", 86.285, 101.610], ["M9", 90.285, 89.610], ["M9", 90.285, 93.610], ["M9", 90.285, 97.610], ["M9", 90.285, 101.610], ["M9", 94.285, 89.610], ["M9", 94.285, 93.610], ["M9", 94.285, 97.610], ["M9", 94.285, 101.610], ["M9", 98.285, 89.610], ["M9", 98.285, 93.610], ["M9", 98.285, 97.610], ["M9", 98.285, 101.610],
  ["M9", 86.285, 139.610], ["M9", 86.285, 143.610], ["M9", 86.285, 147.610], ["M9", 86.285, 151.610], ["M9", 90.285, 139.610], ["M9", 90.285, 143.610], ["M9", 90.285, 147.610], ["M9", 90.285, 151.610], ["M9", 94.285, 139.610], ["M9", 94.285, 143.610], ["M9", 94.285, 147.610], ["M9", 94.285, 151.610], ["M9", 98.285, 139.610], ["M9", 98.285, 143.610], ["M9", 98.285, 147.610], ["M9", 98.285, 151.610],
  ["M9", 86.285, 189.610], ["M9", 86.285, 193.610], ["M9", 86.285, 197.610], ["M9", 86.285, 201.610], ["M9", 90.285, 189.610], ["M9", 90.285, 193.610], ["M9", 90.285, 197.610], ["M9", 90.285, 201.610], ["M9", 94.285, 189.610], ["M9", 94.285, 193.610], ["M9", 94.285, 197.610], ["M9", 94.285, 201.610], ["M9", 98.285, 189.610], ["M9", 98.285, 193.610], ["M9", 98.285, 197.610], ["M9", 98.285, 201.610],
  ["M9", 86.285, 239.610], ["M9", 86.285, 243.610], ["M9", 86.285, 247.610], ["M9", 86.285, 251.610], ["M9", 90.285, 239.610], ["M9", 90.285, 243.610], ["M9", 90.285, 247.610], ["M9", 90.285, 251.610], ["M9", 94.285, 239.610], ["M9", 94.285, 243.610], ["M9", 94.285, 247.610], ["M9", 94.285, 251.610], ["M9", 98.285, 239.610], ["M9", 98.285, 243.610], ["M9", 98.285, 247.610], ["M9", 98.285, 251.610],
  ["M9", 134.285, 14.610], ["M9", 134.285, 18.610], ["M9", 134.285, 22.610], ["M9", 134.285, 26.610], ["M9", 138.285, 14.610], ["M9", 138.285, 18.610], ["M9", 138.285, 22.610], ["M9", 138.285, 26.610], ["M9", 142.285, 14.610], ["M9", 142.285, 18.610], ["M9", 142.285, 22.610], ["M9", 142.285, 26.610], ["M9", 146.285, 14.610], ["M9", 146.285, 18.610], ["M9", 146.285, 22.610], ["M9", 146.285, 26.610],
  ["M9", 134.285, 64.610], ["M9", 134.285, 68.610], ["M9", 134.285, 72.610], ["M9", 134.285, 76.610], ["M9", 138.285, 64.610], ["M9", 138.285, 68.610], ["M9", 138.285, 72.610], ["M9", 138.285, 76.610], ["M9", 142.285, 64.610], ["M9", 142.285, 68.610], ["M9", 142.285, 72.610], ["M9", 142.285, 76.610], ["M9", 146.285, 64.610], ["M9", 146.285, 68.610], ["M9", 146.285, 72.610], ["M9", 146.285, 76.610],
  ["M9", 134.285, 114.610], ["M9", 134.285, 118.610], ["M9", 134.285, 122.610], ["M9", 134.285, 126.610], ["M9", 138.285, 114.610], ["M9", 138.285, 118.610], ["M9", 138.285, 122.610], ["M9", 138.285, 126.610], ["M9", 142.285, 114.610], ["M9", 142.285, 118.610], ["M9", 142.285, 122.610], ["M9", 142.285, 126.610], ["M9", 146.285, 114.610], ["M9", 146.285, 118.610], ["M9", 146.285, 122.610], ["M9", 146.285, 126.610],
  ["M9", 134.285, 164.610], ["M9", 134.285, 168.610], ["M9", 134.285, 172.610], ["M9", 134.285, 176.610], ["M9", 138.285, 164.610], ["M9", 138.285, 168.610], ["M9", 138.285, 172.610], ["M9", 138.285, 176.610], ["M9", 142.285, 164.610], ["M9", 142.285, 168.610], ["M9", 142.285, 172.610], ["M9", 142.285, 176.610], ["M9", 146.285, 164.610], ["M9", 146.285, 168.610], ["M9", 146.285, 172.610], ["M9", 146.285, 176.610],
  ["M9", 134.285, 214.610], ["M9", 134.285, 218.610], ["M9", 134.285, 222.610], ["M9", 134.285, 226.610], ["M9", 138.285, 214.610], ["M9", 138.285, 218.610], ["M9", 138.285, 222.610], ["M9", 138.285, 226.610], ["M9", 142.285, 214.610], ["M9", 142.285, 218.610], ["M9", 142.285, 222.610], ["M9", 142.285, 226.610], ["M9", 146.285, 214.610], ["M9", 146.285, 218.610], ["M9", 146.285, 222.610], ["M9", 146.285, 226.610],
  ["M9", 186.285, 39.610], ["M9", 186.285, 43.610], ["M9", 186.285, 47.610], ["M9", 186.285, 51.610], ["M9", 190.285, 39.610], ["M9", 190.285, 43.610], ["M9", 190.285, 47.610], ["M9", 190.285, 51.610], ["M9", 194.285, 39.610], ["M9", 194.285, 43.610], ["M9", 194.285, 47.610], ["M9", 194.285, 51.610], ["M9", 198.285, 39.610], ["M9", 198.285, 43.610], ["M9", 198.285, 47.610], ["M9", 198.285, 51.610],
  ["M9", 186.285, 89.610], ["M9", 186.285, 93.610], ["M9", 186.285, 97.610], ["M9", 186.285, 101.610], ["M9", 190.285, 89.610], ["M9", 190.285, 93.610], ["M9", 190.285, 97.610], ["M9", 190.285, 101.610], ["M9", 194.285, 89.610], ["M9", 194.285, 93.610], ["M9", 194.285, 97.610], ["M9", 194.285, 101.610], ["M9", 198.285, 89.610], ["M9", 198.285, 93.610], ["M9", 198.285, 97.610], ["M9", 198.285, 101.610],
  ["M9", 186.285, 139.610], ["M9", 186.285, 143.610], ["M9", 186.285, 147.610], ["M9", 186.285, 151.610], ["M9", 190.285, 139.610], ["M9", 190.285, 143.610], ["M9", 190.285, 147.610], ["M9", 190.285, 151.610], ["M9", 194.285, 139.610], ["M9", 194.285, 143.610], ["M9", 194.285, 147.610], ["M9", 194.285, 151.610], ["M9", 198.285, 139.610], ["M9", 198.285, 143.610], ["M9", 198.285, 147.610], ["M9", 198.285, 151.610],
  ["M9", 186.285, 189.610], ["M9", 186.285, 193.610], ["M9", 186.285, 197.610], ["M9", 186.285, 201.610], ["M9", 190.285, 189.610], ["M9", 190.285, 193.610], ["M9", 190.285, 197.610], ["M9", 190.285, 201.610], ["M9", 194.285, 189.610], ["M9", 194.285, 193.610], ["M9", 194.285, 197.610], ["M9", 194.285, 201.610], ["M9", 198.285, 189.610], ["M9", 198.285, 193.610], ["M9", 198.285, 197.610], ["M9", 198.285, 201.610],
  ["M9", 186.285, 239.610], ["M9", 186.285, 243.610], ["M9", 186.285, 247.610], ["M9", 186.285, 251.610], ["M9", 190.285, 239.610], ["M9", 190.285, 243.610], ["M9", 190.285, 247.610], ["M9", 190.285, 251.610], ["M9", 194.285, 239.610], ["M9", 194.285, 243.610], ["M9", 194.285, 247.610], ["M9", 194.285, 251.610], ["M9", 198.285, 239.610], ["M9", 198.285, 243.610], ["M9", 198.285, 247.610], ["M9", 198.285, 251.610],
  ["M9", 234.285, 14.610], ["M9", 234.285, 18.610], ["M9", 234.285, 22.610], ["M9", 234.285, 26.610], ["M9", 238.285, 14.610], ["M9", 238.285, 18.610], ["M9", 238.285, 22.610], ["M9", 238.285, 26.610], ["M9", 242.285, 14.610], ["M9", 242.285, 18.610], ["M9", 242.285, 22.610], ["M9", 242.285, 26.610], ["M9", 246.285, 14.610], ["M9", 246.285, 18.610], ["M9", 246.285, 22.610], ["M9", 246.285, 26.610],
  ["M9", 234.285, 64.610], ["M9", 234.285, 68.610], ["M9", 234.285, 72.610], ["M9", 234.285, 76.610], ["M9", 238.285, 64.610], ["M9", 238.285, 68.610], ["M9", 238.285, 72.610], ["M9", 238.285, 76.610], ["M9", 242.285, 64.610], ["M9", 242.285, 68.610], ["M9", 242.285, 72.610], ["M9", 242.285, 76.610], ["M9", 246.285, 64.610], ["M9", 246.285, 68.610], ["M9", 246.285, 72.610], ["M9", 246.285, 76.610],
  ["M9", 234.285, 114.610], ["M9", 234.285, 118.610], ["M9", 234.285, 122.610], ["M9", 234.285, 126.610], ["M9", 238.285, 114.610], ["M9", 238.285, 118.610], ["M9", 238.285, 122.610], ["M9", 238.285, 126.610], ["M9", 242.285, 114.610], ["M9", 242.285, 118.610], ["M9", 242.285, 122.610], ["M9", 242.285, 126.610], ["M9", 246.285, 114.610], ["M9", 246.285, 118.610], ["M9", 246.285, 122.610], ["M9", 246.285, 126.610],
  ["M9", 234.285, 164.610], ["M9", 234.285, 168.610], ["M9", 234.285, 172.610], ["M9", 234.285, 176.610], ["M9", 238.285, 164.610], ["M9", 238.285, 168.610], ["M9", 238.285, 172.610], ["M9", 238.285, 176.610], ["M9", 242.285, 164.610], ["M9", 242.285, 168.610], ["M9", 242.285, 172.610], ["M9", 242.285, 176.610], ["M9", 246.285, 164.610], ["M9", 246.285, 168.610], ["M9", 246.285, 172.610], ["M9", 246.285, 176.610],
  ["M9", 234.285, 214.610], ["M9", 234.285, 218.610], ["M9", 234.285, 222.610], ["M9", 234.285, 226.610], ["M9", 238.285, 214.610], ["M9", 238.285, 218.610], ["M9", 238.285, 222.610], ["M9", 238.285, 226.610], ["M9", 242.285, 214.610], ["M9", 242.285, 218.610], ["M9", 242.285, 222.610], ["M9", 242.285, 226.610], ["M9", 246.285, 214.610], ["M9", 246.285, 218.610], ["M9", 246.285, 222.610], ["M9", 246.285, 226.610],
  ["M9", 286.285, 39.610], ["M9", 286.285, 43.610], ["M9", 286.285, 47.610], ["M9", 286.285, 51.610], ["M9", 290.285, 39.610], ["M9", 290.285, 43.610], ["M9", 290.285, 47.610], ["M9", 290.285, 51.610], ["M9", 294.285, 39.610], ["M9", 294.285, 43.610], ["M9", 294.285, 47.610], ["M9", 294.285, 51.610], ["M9", 298.285, 39.610], ["M9", 298.285, 43.610], ["M9", 298.285, 47.610], ["M9", 298.285, 51.610],
  ["M9", 286.285, 89.610], ["M9", 286.285, 93.610], ["M9", 286.285, 97.610], ["M9", 286.285, 101.610], ["M9", 290.285, 89.610], ["M9", 290.285, 93.610], ["M9", 290.285, 97.610], ["M9", 290.285, 101.610], ["M9", 294.285, 89.610], ["M9", 294.285, 93.610], ["M9", 294.285, 97.610], ["M9", 294.285, 101.610], ["M9", 298.285, 89.610], ["M9", 298.285, 93.610], ["M9", 298.285, 97.610], ["M9", 298.285, 101.610],
  ["M9", 286.285, 139.610], ["M9", 286.285, 143.610], ["M9", 286.285, 147.610], ["M9", 286.285, 151.610], ["M9", 290.285, 139.610], ["M9", 290.285, 143.610], ["M9", 290.285, 147.610], ["M9", 290.285, 151.610], ["M9", 294.285, 139.610], ["M9", 294.285, 143.610], ["M9", 294.285, 147.610], ["M9", 294.285, 151.610], ["M9", 298.285, 139.610], ["M9", 298.285, 143.610], ["M9", 298.285, 147.610], ["M9", 298.285, 151.610],
  ["M9", 286.285, 189.610], ["M9", 286.285, 193.610], ["M9", 286.285, 197.610], ["M9", 286.285, 201.610], ["M9", 290.285, 189.610], ["M9", 290.285, 193.610], ["M9", 290.285, 197.610], ["M9", 290.285, 201.610], ["M9", 294.285, 189.610], ["M9", 294.285, 193.610], ["M9", 294.285, 197.610], ["M9", 294.285, 201.610], ["M9", 298.285, 189.610], ["M9", 298.285, 193.610], ["M9", 298.285, 197.610], ["M9", 298.285, 201.610],
  ["M9", 286.285, 239.610], ["M9", 286.285, 243.610], ["M9", 286.285, 247.610], ["M9", 286.285, 251.610], ["M9", 290.285, 239.610], ["M9", 290.285, 243.610], ["M9", 290.285, 247.610], ["M9", 290.285, 251.610], ["M9", 294.285, 239.610], ["M9", 294.285, 243.610], ["M9", 294.285, 247.610], ["M9", 294.285, 251.610], ["M9", 298.285, 239.610], ["M9", 298.285, 243.610], ["M9", 298.285, 247.610], ["M9", 298.285, 251.610],
  ["M9", 334.285, 14.610], ["M9", 334.285, 18.610], ["M9", 334.285, 22.610], ["M9", 334.285, 26.610], ["M9", 338.285, 14.610], ["M9", 338.285, 18.610], ["M9", 338.285, 22.610], ["M9", 338.285, 26.610], ["M9", 342.285, 14.610], ["M9", 342.285, 18.610], ["M9", 342.285, 22.610], ["M9", 342.285, 26.610], ["M9", 346.285, 14.610], ["M9", 346.285, 18.610], ["M9", 346.285, 22.610], ["M9", 346.285, 26.610],
  ["M9", 334.285, 64.610], ["M9", 334.285, 68.610], ["M9", 334.285, 72.610], ["M9", 334.285, 76.610], ["M9", 338.285, 64.610], ["M9", 338.285, 68.610], ["M9", 338.285, 72.610], ["M9", 338.285, 76.610], ["M9", 342.285, 64.610], ["M9", 342.285, 68.610], ["M9", 342.285, 72.610], ["M9", 342.285, 76.610], ["M9", 346.285, 64.610], ["M9", 346.285, 68.610], ["M9", 346.285, 72.610], ["M9", 346.285, 76.610],
  ["M9", 334.285, 114.610], ["M9", 334.285, 118.610], ["M9", 334.285, 122.610], ["M9", 334.285, 126.610], ["M9", 338.285, 114.610], ["M9", 338.285, 118.610], ["M9", 338.285, 122.610], ["M9", 338.285, 126.610], ["M9", 342.285, 114.610], ["M9", 342.285, 118.610], ["M9", 342.285, 122.610], ["M9", 342.285, 126.610], ["M9", 346.285, 114.610], ["M9", 346.285, 118.610], ["M9", 346.285, 122.610], ["M9", 346.285, 126.610],
  ["M9", 334.285, 164.610], ["M9", 334.285, 168.610], ["M9", 334.285, 172.610], ["M9", 334.285, 176.610], ["M9", 338.285, 164.610], ["M9", 338.285, 168.610], ["M9", 338.285, 172.610], ["M9", 338.285, 176.610], ["M9", 342.285, 164.610], ["M9", 342.285, 168.610], ["M9", 342.285, 172.610], ["M9", 342.285, 176.610], ["M9", 346.285, 164.610], ["M9", 346.285, 168.610], ["M9", 346.285, 172.610], ["M9", 346.285, 176.610],
  ["M9", 334.285, 214.610], ["M9", 334.285, 218.610], ["M9", 334.285, 222.610], ["M9", 334.285, 226.610], ["M9", 338.285, 214.610], ["M9", 338.285, 218.610], ["M9", 338.285, 222.610], ["M9", 338.285, 226.610], ["M9", 342.285, 214.610], ["M9", 342.285, 218.610], ["M9", 342.285, 222.610], ["M9", 342.285, 226.610], ["M9", 346.285, 214.610], ["M9", 346.285, 218.610], ["M9", 346.285, 222.610], ["M9", 346.285, 226.610],
  ["M9", 386.285, 39.610], ["M9", 386.285, 43.610], ["M9", 386.285, 47.610], ["M9", 386.285, 51.610], ["M9", 390.285, 39.610], ["M9", 390.285, 43.610], ["M9", 390.285, 47.610], ["M9", 390.285, 51.610], ["M9", 394.285, 39.610], ["M9", 394.285, 43.610], ["M9", 394.285, 47.610], ["M9", 394.285, 51.610], ["M9", 398.285, 39.610], ["M9", 398.285, 43.610], ["M9", 398.285, 47.610], ["M9", 398.285, 51.610],
  ["M9", 386.285, 89.610], ["M9", 386.285, 93.610], ["M9", 386.285, 97.610], ["M9", 386.285, 101.610], ["M9", 390.285, 89.610], ["M9", 390.285, 93.610], ["M9", 390.285, 97.610], ["M9", 390.285, 101.610], ["M9", 394.285, 89.610], ["M9", 394.285, 93.610], ["M9", 394.285, 97.610], ["M9", 394.285, 101.610], ["M9", 398.285, 89.610], ["M9", 398.285, 93.610], ["M9", 398.285, 97.610], ["M9", 398.285, 101.610],
  ["M9", 386.285, 139.610], ["M9", 386.285, 143.610], ["M9", 386.285, 147.610], ["M9", 386.285, 151.610], ["M9", 390.285, 139.610], ["M9", 390.285, 143.610], ["M9", 390.285, 147.610], ["M9", 390.285, 151.610], ["M9", 394.285, 139.610], ["M9", 394.285, 143.610], ["M9", 394.285, 147.610], ["M9", 394.285, 151.610], ["M9", 398.285, 139.610], ["M9", 398.285, 143.610], ["M9", 398.285, 147.610], ["M9", 398.285, 151.610],
  ["M9", 386.285, 189.610], ["M9", 386.285, 193.610], ["M9", 386.285, 197.610], ["M9", 386.285, 201.610], ["M9", 390.285, 189.610], ["M9", 390.285, 193.610], ["M9", 390.285, 197.610], ["M9", 390.285, 201.610], ["M9", 394.285, 189.610], ["M9", 394.285, 193.610], ["M9", 394.285, 197.610], ["M9", 394.285, 201.610], ["M9", 398.285, 189.610], ["M9", 398.285, 193.610], ["M9", 398.285, 197.610], ["M9", 398.285, 201.610],
  ["M9", 386.285, 239.610], ["M9", 386.285, 243.610], ["M9", 386.285, 247.610], ["M9", 386.285, 251.610], ["M9", 390.285, 239.610], ["M9", 390.285, 243.610], ["M9", 390.285, 247.610], ["M9", 390.285, 251.610], ["M9", 394.285, 239.610], ["M9", 394.285, 243.610], ["M9", 394.285, 247.610], ["M9", 394.285, 251.610], ["M9", 398.285, 239.610], ["M9", 398.285, 243.610], ["M9", 398.285, 247.610], ["M9", 398.285, 251.610],
  ["M9", 434.285, 14.610], ["M9", 434.285, 18.610], ["M9", 434.285, 22.610], ["M9", 434.285, 26.610], ["M9", 438.285, 14.610], ["M9", 438.285, 18.610], ["M9", 438.285, 22.610], ["M9", 438.285, 26.610], ["M9", 442.285, 14.610], ["M9", 442.285, 18.610], ["M9", 442.285, 22.610], ["M9", 442.285, 26.610], ["M9", 446.285, 14.610], ["M9", 446.285, 18.610], ["M9", 446.285, 22.610], ["M9", 446.285, 26.610],
  ["M9", 434.285, 64.610], ["M9", 434.285, 68.610], ["M9", 434.285, 72.610], ["M9", 434.285, 76.610], ["M9", 438.285, 64.610], ["M9", 438.285, 68.610], ["M9", 438.285, 72.610], ["M9", 438.285, 76.610], ["M9", 442.285, 64.610], ["M9", 442.285, 68.610], ["M9", 442.285, 72.610], ["M9", 442.285, 76.610], ["M9", 446.285, 64.610], ["M9", 446.285, 68.610], ["M9", 446.285, 72.610], ["M9", 446.285, 76.610],
  ["M9", 434.285, 114.610], ["M9", 434.285, 118.610], ["M9", 434.285, 122.610], ["M9", 434.285, 126.610], ["M9", 438.285, 114.610], ["M9", 438.285, 118.610], ["M9", 438.285, 122.610], ["M9", 438.285, 126.610], ["M9", 442.285, 114.610], ["M9", 442.285, 118.610], ["M9", 442.285, 122.610], ["M9", 442.285, 126.610], ["M9", 446.285, 114.610], ["M9", 446.285, 118.610], ["M9", 446.285, 122.610], ["M9", 446.285, 126.610],
  ["M9", 434.285, 164.610], ["M9", 434.285, 168.610], ["M9", 434.285, 172.610], ["M9", 434.285, 176.610], ["M9", 438.285, 164.610], ["M9", 438.285, 168.610], ["M9", 438.285, 172.610], ["M9", 438.285, 176.610], ["M9", 442.285, 164.610], ["M9", 442.285, 168.610], ["M9", 442.285, 172.610], ["M9", 442.285, 176.610], ["M9", 446.285, 164.610], ["M9", 446.285, 168.610], ["M9", 446.285, 172.610], ["M9", 446.285, 176.610],
  ["M9", 434.285, 214.610], ["M9", 434.285, 218.610], ["M9", 434.285, 222.610], ["M9", 434.285, 226.610], ["M9", 438.285, 214.610], ["M9", 438.285, 218.610], ["M9", 438.285, 222.610], ["M9", 438.285, 226.610], ["M9", 442.285, 214.610], ["M9", 442.285, 218.610], ["M9", 442.285, 222.610], ["M9", 442.285, 226.610], ["M9", 446.285, 214.610], ["M9", 446.285, 218.610], ["M9", 446.285, 222.610], ["M9", 446.285, 226.610],
  ["M9", 486.285, 39.610], ["M9", 486.285, 43.610], ["M9", 486.285, 47.610], ["M9", 486.285, 51.610], ["M9", 490.285, 39.610], ["M9", 490.285, 43.610], ["M9", 490.285, 47.610], ["M9", 490.285, 51.610], ["M9", 494.285, 39.610], ["M9", 494.285, 43.610], ["M9", 494.285, 47.610], ["M9", 494.285, 51.610], ["M9", 498.285, 39.610], ["M9", 498.285, 43.610], ["M9", 498.285, 47.610], ["M9", 498.285, 51.610],
  ["M9", 486.285, 89.610], ["M9", 486.285, 93.610], ["M9", 486.285, 97.610], ["M9", 486.285, 101.610], ["M9", 490.285, 89.610], ["M9", 490.285, 93.610], ["M9", 490.285, 97.610], ["M9", 490.285, 101.610], ["M9", 494.285, 89.610], ["M9", 494.285, 93.610], ["M9", 494.285, 97.610], ["M9", 494.285, 101.610], ["M9", 498.285, 89.610], ["M9", 498.285, 93.610], ["M9", 498.285, 97.610], ["M9", 498.285, 101.610],
  ["M9", 486.285, 139.610], ["M9", 486.285, 143.610], ["M9", 486.285, 147.610], ["M9", 486.285, 151.610], ["M9", 490.285, 139.610], ["M9", 490.285, 143.610], ["M9", 490.285, 147.610], ["M9", 490.285, 151.610], ["M9", 494.285, 139.610], ["M9", 494.285, 143.610], ["M9", 494.285, 147.610], ["M9", 494.285, 151.610], ["M9", 498.285, 139.610], ["M9", 498.285, 143.610], ["M9", 498.285, 147.610], ["M9", 498.285, 151.610],
  ["M9", 486.285, 189.610], ["M9", 486.285, 193.610], ["M9", 486.285, 197.610], ["M9", 486.285, 201.610], ["M9", 490.285, 189.610], ["M9", 490.285, 193.610], ["M9", 490.285, 197.610], ["M9", 490.285, 201.610], ["M9", 494.285, 189.610], ["M9", 494.285, 193.610], ["M9", 494.285, 197.610], ["M9", 494.285, 201.610], ["M9", 498.285, 189.610], ["M9", 498.285, 193.610], ["M9", 498.285, 197.610], ["M9", 498.285, 201.610],
  ["M9", 486.285, 239.610], ["M9", 486.285, 243.610], ["M9", 486.285, 247.610], ["M9", 486.285, 251.610], ["M9", 490.285, 239.610], ["M9", 490.285, 243.610], ["M9", 490.285, 247.610], ["M9", 490.285, 251.610], ["M9", 494.285, 239.610], ["M9", 494.285, 243.610], ["M9", 494.285, 247.610], ["M9", 494.285, 251.610], ["M9", 498.285, 239.610], ["M9", 498.285, 243.610], ["M9", 498.285, 247.610], ["M9", 498.285, 251.610],
]
sources.VSS = [
  ["M9", 36.285, 39.610], ["M9", 36.285, 43.610], ["M9", 36.285, 47.610], ["M9", 36.285, 51.610], ["M9", 40.285, 39.610], ["M9", 40.285, 43.610], ["M9", 40.285, 47.610], ["M9", 40.285, 51.610], ["M9", 44.285, 39.610], ["M9", 44.285, 43.610], ["M9", 44.285, 47.610], ["M9", 44.285, 51.610], ["M9", 48.285, 39.610], ["M9", 48.285, 43.610], ["M9", 48.285, 47.610], ["M9", 48.285, 51.610],
  ["M9", 36.285, 89.610], ["M9", 36.285, 93.610], ["M9", 36.285, 97.610], ["M9", 36.285, 101.610], ["M9", 40.285, 89.610], ["M9", 40.285, 93.610], ["M9", 40.285, 97.610], ["M9", 40.285, 101.610], ["M9", 44.285, 89.610], ["M9", 44.285, 93.610], ["M9", 44.285, 97.610], ["M9", 44.285, 101.610], ["M9", 48.285, 89.610], ["M9", 48.285, 93.610], ["M9", 48.285, 97.610], ["M9", 48.285, 101.610],
  ["M9", 36.285, 139.610], ["M9", 36.285, 143.610], ["M9", 36.285, 147.610], ["M9", 36.285, 151.610], ["M9", 40.285, 139.610], ["M9", 40.285, 143.610], ["M9", 40.285, 147.610], ["M9", 40.285, 151.610], ["M9", 44.285, 139.610], ["M9", 44.285, 143.610], ["M9", 44.285, 147.610], ["M9", 44.285, 151.610], ["M9", 48.285, 139.610], ["M9", 48.285, 143.610], ["M9", 48.285, 147.610], ["M9", 48.285, 151.610],
  ["M9", 36.285, 189.610], ["M9", 36.285, 193.610], ["M9", 36.285, 197.610], ["M9", 36.285, 201.610], ["M9", 40.285, 189.610], ["M9", 40.285, 193.610], ["M9", 40.285, 197.610], ["M9", 40.285, 201.610], ["M9", 44.285, 189.610], ["M9", 44.285, 193.610], ["M9", 44.285, 197.610], ["M9", 44.285, 201.610], ["M9", 48.285, 189.610], ["M9", 48.285, 193.610], ["M9", 48.285, 197.610], ["M9", 48.285, 201.610],
  ["M9", 36.285, 239.610], ["M9", 36.285, 243.610], ["M9", 36.285, 247.610], ["M9", 36.285, 251.610], ["M9", 40.285, 239.610], ["M9", 40.285, 243.610], ["M9", 40.285, 247.610], ["M9", 40.285, 251.610], ["M9", 44.285, 239.610], ["M9", 44.285, 243.610], ["M9", 44.285, 247.610], ["M9", 44.285, 251.610], ["M9", 48.285, 239.610], ["M9", 48.285, 243.610], ["M9", 48.285, 247.610], ["M9", 48.285, 251.610],
  ["M9", 84.285, 14.610], ["M9", 84.285, 18.610], ["M9", 84.285, 22.610], ["M9", 84.285, 26.610], ["M9", 88.285, 14.610], ["M9", 88.285, 18.610], ["M9", 88.285, 22.610], ["M9", 88.285, 26.610], ["M9", 92.285, 14.610], ["M9", 92.285, 18.610], ["M9", 92.285, 22.610], ["M9", 92.285, 26.610], ["M9", 96.285, 14.610], ["M9", 96.285, 18.610], ["M9", 96.285, 22.610], ["M9", 96.285, 26.610],
  ["M9", 84.285, 64.610], ["M9", 84.285, 68.610], ["M9", 84.285, 72.610], ["M9", 84.285, 76.610], ["M9", 88.285, 64.610], ["M9", 88.285, 68.610], ["M9", 88.285, 72.610], ["M9", 88.285, 76.610], ["M9", 92.285, 64.610], ["M9", 92.285, 68.610], ["M9", 92.285, 72.610], ["M9", 92.285, 76.610], ["M9", 96.285, 64.610], ["M9", 96.285, 68.610], ["M9", 96.285, 72.610], ["M9", 96.285, 76.610],
  ["M9", 84.285, 114.610], ["M9", 84.285, 118.610], ["M9", 84.285, 122.610], ["M9", 84.285, 126.610], ["M9", 88.285, 114.610], ["M9", 88.285, 118.610], ["M9", 88.285, 122.610], ["M9", 88.285, 126.610], ["M9", 92.285, 114.610], ["M9", 92.285, 118.610], ["M9", 92.285, 122.610], ["M9", 92.285, 126.610], ["M9", 96.285, 114.610], ["M9", 96.285, 118.610], ["M9", 96.285, 122.610], ["M9", 96.285, 126.610],
  ["M9", 84.285, 164.610], ["M9", 84.285, 168.610], ["M9", 84.285, 172.610], ["M9", 84.285, 176.610], ["M9", 88.285, 164.610], ["M9", 88.285, 168.610], ["M9", 88.285, 172.610], ["M9", 88.285, 176.610], ["M9", 92.285, 164.610], ["M9", 92.285, 168.610], ["M9", 92.285, 172.610], ["M9", 92.285, 176.610], ["M9", 96.285, 164.610], ["M9", 96.285, 168.610], ["M9", 96.285, 172.610], ["M9", 96.285, 176.610],
  ["M9", 84.285, 214.610], ["M9", 84.285, 218.610], ["M9", 84.285, 222.610], ["M9", 84.285, 226.610], ["M9", 88.285, 214.610], ["M9", 88.285, 218.610], ["M9", 88.285, 222.610], ["M9", 88.285, 226.610], ["M9", 92.285, 214.610], ["M9", 92.285, 218.610], ["M9", 92.285, 222.610], ["M9", 92.285, 226.610], ["M9", 96.285, 214.610], ["M9", 96.285, 218.610], ["M9", 96.285, 222.610], ["M9", 96.285, 226.610],
  ["M9", 136.285, 39.610], ["M9", 136.285, 43.610], ["M9", 136.285, 47.610], ["M9", 136.285, 51.610], ["M9", 140.285, 39.610], ["M9", 140.285, 43.610], ["M9", 140.285, 47.610], ["M9", 140.285, 51.610], ["M9", 144.285, 39.610], ["M9", 144.285, 43.610], ["M9", 144.285, 47.610], ["M9", 144.285, 51.610], ["M9", 148.285, 39.610], ["M9", 148.285, 43.610], ["M9", 148.285, 47.610], ["M9", 148.285, 51.610],
  ["M9", 136.285, 89.610], ["M9", 136.285, 93.610], ["M9", 136.285, 97.610], ["M9", 136.285, 101.610], ["M9", 140.285, 89.610], ["M9", 140.285, 93.610], ["M9", 140.285, 97.610], ["M9", 140.285, 101.610], ["M9", 144.285, 89.610], ["M9", 144.285, 93.610], ["M9", 144.285, 97.610], ["M9", 144.285, 101.610], ["M9", 148.285, 89.610], ["M9", 148.285, 93.610], ["M9", 148.285, 97.610], ["M9", 148.285, 101.610],
  ["M9", 136.285, 139.610], ["M9", 136.285, 143.610], ["M9", 136.285, 147.610], ["M9", 136.285, 151.610], ["M9", 140.285, 139.610], ["M9", 140.285, 143.610], ["M9", 140.285, 147.610], ["M9", 140.285, 151.610], ["M9", 144.285, 139.610], ["M9", 144.285, 143.610], ["M9", 144.285, 147.610], ["M9", 144.285, 151.610], ["M9", 148.285, 139.610], ["M9", 148.285, 143.610], ["M9", 148.285, 147.610], ["M9", 148.285, 151.610],
  ["M9", 136.285, 189.610], ["M9", 136.285, 193.610], ["M9", 136.285, 197.610], ["M9", 136.285, 201.610], ["M9", 140.285, 189.610], ["M9", 140.285, 193.610], ["M9", 140.285, 197.610], ["M9", 140.285, 201.610], ["M9", 144.285, 189.610], ["M9", 144.285, 193.610], ["M9", 144.285, 197.610], ["M9", 144.285, 201.610], ["M9", 148.285, 189.610], ["M9", 148.285, 193.610], ["M9", 148.285, 197.610], ["M9", 148.285, 201.610],
  ["M9", 136.285, 239.610], ["M9", 136.285, 243.610], ["M9", 136.285, 247.610], ["M9", 136.285, 251.610], ["M9", 140.285, 239.610], ["M9", 140.285, 243.610], ["M9", 140.285, 247.610], ["M9", 140.285, 251.610], ["M9", 144.285, 239.610], ["M9", 144.285, 243.610], ["M9", 144.285, 247.610], ["M9", 144.285, 251.610], ["M9", 148.285, 239.610], ["M9", 148.285, 243.610], ["M9", 148.285, 247.610], ["M9", 148.285, 251.610],
  ["M9", 184.285, 14.610], ["M9", 184.285, 18.610], ["M9", 184.285, 22.610], ["M9", 184.285, 26.610], ["M9", 188.285, 14.610], ["M9", 188.285, 18.610], ["M9", 188.285, 22.610], ["M9", 188.285, 26.610], ["M9", 192.285, 14.610], ["M9", 192.285, 18.610], ["M9", 192.285, 22.610], ["M9", 192.285, 26.610], ["M9", 196.285, 14.610], ["M9", 196.285, 18.610], ["M9", 196.285, 22.610], ["M9", 196.285, 26.610],
  ["M9", 184.285, 64.610], ["M9", 184.285, 68.610], ["M9", 184.285, 72.610], ["M9", 184.285, 76.610], ["M9", 188.285, 64.610], ["M9", 188.285, 68.610], ["M9", 188.285, 72.610], ["M9", 188.285, 76.610], ["M9", 192.285, 64.610], ["M9", 192.285, 68.610], ["M9", 192.285, 72.610], ["M9", 192.285, 76.610], ["M9", 196.285, 64.610], ["M9", 196.285, 68.610], ["M9", 196.285, 72.610], ["M9", 196.285, 76.610],
  ["M9", 184.285, 114.610], ["M9", 184.285, 118.610], ["M9", 184.285, 122.610], ["M9", 184.285, 126.610], ["M9", 188.285, 114.610], ["M9", 188.285, 118.610], ["M9", 188.285, 122.610], ["M9", 188.285, 126.610], ["M9", 192.285, 114.610], ["M9", 192.285, 118.610], ["M9", 192.285, 122.610], ["M9", 192.285, 126.610], ["M9", 196.285, 114.610], ["M9", 196.285, 118.610], ["M9", 196.285, 122.610], ["M9", 196.285, 126.610],
  ["M9", 184.285, 164.610], ["M9", 184.285, 168.610], ["M9", 184.285, 172.610], ["M9", 184.285, 176.610], ["M9", 188.285, 164.610], ["M9", 188.285, 168.610], ["M9", 188.285, 172.610], ["M9", 188.285, 176.610], ["M9", 192.285, 164.610], ["M9", 192.285, 168.610], ["M9", 192.285, 172.610], ["M9", 192.285, 176.610], ["M9", 196.285, 164.610], ["M9", 196.285, 168.610], ["M9", 196.285, 172.610], ["M9", 196.285, 176.610],
  ["M9", 184.285, 214.610], ["M9", 184.285, 218.610], ["M9", 184.285, 222.610], ["M9", 184.285, 226.610], ["M9", 188.285, 214.610], ["M9", 188.285, 218.610], ["M9", 188.285, 222.610], ["M9", 188.285, 226.610], ["M9", 192.285, 214.610], ["M9", 192.285, 218.610], ["M9", 192.285, 222.610], ["M9", 192.285, 226.610], ["M9", 196.285, 214.610], ["M9", 196.285, 218.610], ["M9", 196.285, 222.610], ["M9", 196.285, 226.610],
  ["M9", 236.285, 39.610], ["M9", 236.285, 43.610], ["M9", 236.285, 47.610], ["M9", 236.285, 51.610], ["M9", 240.285, 39.610], ["M9", 240.285, 43.610], ["M9", 240.285, 47.610], ["M9", 240.285, 51.610], ["M9", 244.285, 39.610], ["M9", 244.285, 43.610], ["M9", 244.285, 47.610], ["M9", 244.285, 51.610], ["M9", 248.285, 39.610], ["M9", 248.285, 43.610], ["M9", 248.285, 47.610], ["M9", 248.285, 51.610],
  ["M9", 236.285, 89.610], ["M9", 236.285, 93.610], ["M9", 236.285, 97.610], ["M9", 236.285, 101.610], ["M9", 240.285, 89.610], ["M9", 240.285, 93.610], ["M9", 240.285, 97.610], ["M9", 240.285, 101.610], ["M9", 244.285, 89.610], ["M9", 244.285, 93.610], ["M9", 244.285, 97.610], ["M9", 244.285, 101.610], ["M9", 248.285, 89.610], ["M9", 248.285, 93.610], ["M9", 248.285, 97.610], ["M9", 248.285, 101.610],
  ["M9", 236.285, 139.610], ["M9", 236.285, 143.610], ["M9", 236.285, 147.610], ["M9", 236.285, 151.610], ["M9", 240.285, 139.610], ["M9", 240.285, 143.610], ["M9", 240.285, 147.610], ["M9", 240.285, 151.610], ["M9", 244.285, 139.610], ["M9", 244.285, 143.610], ["M9", 244.285, 147.610], ["M9", 244.285, 151.610], ["M9", 248.285, 139.610], ["M9", 248.285, 143.610], ["M9", 248.285, 147.610], ["M9", 248.285, 151.610],
  ["M9", 236.285, 189.610], ["M9", 236.285, 193.610], ["M9", 236.285, 197.610], ["M9", 236.285, 201.610], ["M9", 240.285, 189.610], ["M9", 240.285, 193.610], ["M9", 240.285, 197.610], ["M9", 240.285, 201.610], ["M9", 244.285, 189.610], ["M9", 244.285, 193.610], ["M9", 244.285, 197.610], ["M9", 244.285, 201.610], ["M9", 248.285, 189.610], ["M9", 248.285, 193.610], ["M9", 248.285, 197.610], ["M9", 248.285, 201.610],
  ["M9", 236.285, 239.610], ["M9", 236.285, 243.610], ["M9", 236.285, 247.610], ["M9", 236.285, 251.610], ["M9", 240.285, 239.610], ["M9", 240.285, 243.610], ["M9", 240.285, 247.610], ["M9", 240.285, 251.610], ["M9", 244.285, 239.610], ["M9", 244.285, 243.610], ["M9", 244.285, 247.610], ["M9", 244.285, 251.610], ["M9", 248.285, 239.610], ["M9", 248.285, 243.610], ["M9", 248.285, 247.610], ["M9", 248.285, 251.610],
  ["M9", 284.285, 14.610], ["M9", 284.285, 18.610], ["M9", 284.285, 22.610], ["M9", 284.285, 26.610], ["M9", 288.285, 14.610], ["M9", 288.285, 18.610], ["M9", 288.285, 22.610], ["M9", 288.285, 26.610], ["M9", 292.285, 14.610], ["M9", 292.285, 18.610], ["M9", 292.285, 22.610], ["M9", 292.285, 26.610], ["M9", 296.285, 14.610], ["M9", 296.285, 18.610], ["M9", 296.285, 22.610], ["M9", 296.285, 26.610],
  ["M9", 284.285, 64.610], ["M9", 284.285, 68.610], ["M9", 284.285, 72.610], ["M9", 284.285, 76.610], ["M9", 288.285, 64.610], ["M9", 288.285, 68.610], ["M9", 288.285, 72.610], ["M9", 288.285, 76.610], ["M9", 292.285, 64.610], ["M9", 292.285, 68.610], ["M9", 292.285, 72.610], ["M9", 292.285, 76.610], ["M9", 296.285, 64.610], ["M9", 296.285, 68.610], ["M9", 296.285, 72.610], ["M9", 296.285, 76.610],
  ["M9", 284.285, 114.610], ["M9", 284.285, 118.610], ["M9", 284.285, 122.610], ["M9", 284.285, 126.610], ["M9", 288.285, 114.610], ["M9", 288.285, 118.610], ["M9", 288.285, 122.610], ["M9", 288.285, 126.610], ["M9", 292.285, 114.610], ["M9", 292.285, 118.610], ["M9", 292.285, 122.610], ["M9", 292.285, 126.610], ["M9", 296.285, 114.610], ["M9", 296.285, 118.610], ["M9", 296.285, 122.610], ["M9", 296.285, 126.610],
  ["M9", 284.285, 164.610], ["M9", 284.285, 168.610], ["M9", 284.285, 172.610], ["M9", 284.285, 176.610], ["M9", 288.285, 164.610], ["M9", 288.285, 168.610], ["M9", 288.285, 172.610], ["M9", 288.285, 176.610], ["M9", 292.285, 164.610], ["M9", 292.285, 168.610], ["M9", 292.285, 172.610], ["M9", 292.285, 176.610], ["M9", 296.285, 164.610], ["M9", 296.285, 168.610], ["M9", 296.285, 172.610], ["M9", 296.285, 176.610],
  ["M9", 284.285, 214.610], ["M9", 284.285, 218.610], ["M9", 284.285, 222.610], ["M9", 284.285, 226.610], ["M9", 288.285, 214.610], ["M9", 288.285, 218.610], ["M9", 288.285, 222.610], ["M9", 288.285, 226.610], ["M9", 292.285, 214.610], ["M9", 292.285, 218.610], ["M9", 292.285, 222.610], ["M9", 292.285, 226.610], ["M9", 296.285, 214.610], ["M9", 296.285, 218.610], ["M9", 296.285, 222.610], ["M9", 296.285, 226.610],
  ["M9", 336.285, 39.610], ["M9", 336.285, 43.610], ["M9", 336.285, 47.610], ["M9", 336.285, 51.610], ["M9", 340.285, 39.610], ["M9", 340.285, 43.610], ["M9", 340.285, 47.610], ["M9", 340.285, 51.610], ["M9", 344.285, 39.610], ["M9", 344.285, 43.610], ["M9", 344.285, 47.610], ["M9", 344.285, 51.610], ["M9", 348.285, 39.610], ["M9", 348.285, 43.610], ["M9", 348.285, 47.610], ["M9", 348.285, 51.610],
  ["M9", 336.285, 89.610], ["M9", 336.285, 93.610], ["M9", 336.285, 97.610], ["M9", 336.285, 101.610], ["M9", 340.285, 89.610], ["M9", 340.285, 93.610], ["M9", 340.285, 97.610], ["M9", 340.285, 101.610], ["M9", 344.285, 89.610], ["M9", 344.285, 93.610], ["M9", 344.285, 97.610], ["M9", 344.285, 101.610], ["M9", 348.285, 89.610], ["M9", 348.285, 93.610], ["M9", 348.285, 97.610], ["M9", 348.285, 101.610],
  ["M9", 336.285, 139.610], ["M9", 336.285, 143.610], ["M9", 336.285, 147.610], ["M9", 336.285, 151.610], ["M9", 340.285, 139.610], ["M9", 340.285, 143.610], ["M9", 340.285, 147.610], ["M9", 340.285, 151.610], ["M9", 344.285, 139.610], ["M9", 344.285, 143.610], ["M9", 344.285, 147.610], ["M9", 344.285, 151.610], ["M9", 348.285, 139.610], ["M9", 348.285, 143.610], ["M9", 348.285, 147.610], ["M9", 348.285, 151.610],
  ["M9", 336.285, 189.610], ["M9", 336.285, 193.610], ["M9", 336.285, 197.610], ["M9", 336.285, 201.610], ["M9", 340.285, 189.610], ["M9", 340.285, 193.610], ["M9", 340.285, 197.610], ["M9", 340.285, 201.610], ["M9", 344.285, 189.610], ["M9", 344.285, 193.610], ["M9", 344.285, 197.610], ["M9", 344.285, 201.610], ["M9", 348.285, 189.610], ["M9", 348.285, 193.610], ["M9", 348.285, 197.610], ["M9", 348.285, 201.610],
  ["M9", 336.285, 239.610], ["M9", 336.285, 243.610], ["M9", 336.285, 247.610], ["M9", 336.285, 251.610], ["M9", 340.285, 239.610], ["M9", 340.285, 243.610], ["M9", 340.285, 247.610], ["M9", 340.285, 251.610], ["M9", 344.285, 239.610], ["M9", 344.285, 243.610], ["M9", 344.285, 247.610], ["M9", 344.285, 251.610], ["M9", 348.285, 239.610], ["M9", 348.285, 243.610], ["M9", 348.285, 247.610], ["M9", 348.285, 251.610],
  ["M9", 384.285, 14.610], ["M9", 384.285, 18.610], ["M9", 384.285, 22.610], ["M9", 384.285, 26.610], ["M9", 388.285, 14.610], ["M9", 388.285, 18.610], ["M9", 388.285, 22.610], ["M9", 388.285, 26.610], ["M9", 392.285, 14.610], ["M9", 392.285, 18.610], ["M9", 392.285, 22.610], ["M9", 392.285, 26.610], ["M9", 396.285, 14.610], ["M9", 396.285, 18.610], ["M9", 396.285, 22.610], ["M9", 396.285, 26.610],
  ["M9", 384.285, 64.610], ["M9", 384.285, 68.610], ["M9", 384.285, 72.610], ["M9", 384.285, 76.610], ["M9", 388.285, 64.610], ["M9", 388.285, 68.610], ["M9", 388.285, 72.610], ["M9", 388.285, 76.610], ["M9", 392.285, 64.610], ["M9", 392.285, 68.610], ["M9", 392.285, 72.610], ["M9", 392.285, 76.610], ["M9", 396.285, 64.610], ["M9", 396.285, 68.610], ["M9", 396.285, 72.610], ["M9", 396.285, 76.610],
  ["M9", 384.285, 114.610], ["M9", 384.285, 118.610], ["M9", 384.285, 122.610], ["M9", 384.285, 126.610], ["M9", 388.285, 114.610], ["M9", 388.285, 118.610], ["M9", 388.285, 122.610], ["M9", 388.285, 126.610], ["M9", 392.285, 114.610], ["M9", 392.285, 118.610], ["M9", 392.285, 122.610], ["M9", 392.285, 126.610], ["M9", 396.285, 114.610], ["M9", 396.285, 118.610], ["M9", 396.285, 122.610], ["M9", 396.285, 126.610],
  ["M9", 384.285, 164.610], ["M9", 384.285, 168.610], ["M9", 384.285, 172.610], ["M9", 384.285, 176.610], ["M9", 388.285, 164.610], ["M9", 388.285, 168.610], ["M9", 388.285, 172.610], ["M9", 388.285, 176.610], ["M9", 392.285, 164.610], ["M9", 392.285, 168.610], ["M9", 392.285, 172.610], ["M9", 392.285, 176.610], ["M9", 396.285, 164.610], ["M9", 396.285, 168.610], ["M9", 396.285, 172.610], ["M9", 396.285, 176.610],
  ["M9", 384.285, 214.610], ["M9", 384.285, 218.610], ["M9", 384.285, 222.610], ["M9", 384.285, 226.610], ["M9", 388.285, 214.610], ["M9", 388.285, 218.610], ["M9", 388.285, 222.610], ["M9", 388.285, 226.610], ["M9", 392.285, 214.610], ["M9", 392.285, 218.610], ["M9", 392.285, 222.610], ["M9", 392.285, 226.610], ["M9", 396.285, 214.610], ["M9", 396.285, 218.610], ["M9", 396.285, 222.610], ["M9", 396.285, 226.610],
  ["M9", 436.285, 39.610], ["M9", 436.285, 43.610], ["M9", 436.285, 47.610], ["M9", 436.285, 51.610], ["M9", 440.285, 39.610], ["M9", 440.285, 43.610], ["M9", 440.285, 47.610], ["M9", 440.285, 51.610], ["M9", 444.285, 39.610], ["M9", 444.285, 43.610], ["M9", 444.285, 47.610], ["M9", 444.285, 51.610], ["M9", 448.285, 39.610], ["M9", 448.285, 43.610], ["M9", 448.285, 47.610], ["M9", 448.285, 51.610],
  ["M9", 436.285, 89.610], ["M9", 436.285, 93.610], ["M9", 436.285, 97.610], ["M9", 436.285, 101.610], ["M9", 440.285, 89.610], ["M9", 440.285, 93.610], ["M9", 440.285, 97.610], ["M9", 440.285, 101.610], ["M9", 444.285, 89.610], ["M9", 444.285, 93.610], ["M9", 444.285, 97.610], ["M9", 444.285, 101.610], ["M9", 448.285, 89.610], ["M9", 448.285, 93.610], ["M9", 448.285, 97.610], ["M9", 448.285, 101.610],
  ["M9", 436.285, 139.610], ["M9", 436.285, 143.610], ["M9", 436.285, 147.610], ["M9", 436.285, 151.610], ["M9", 440.285, 139.610], ["M9", 440.285, 143.610], ["M9", 440.285, 147.610], ["M9", 440.285, 151.610], ["M9", 444.285, 139.610], ["M9", 444.285, 143.610], ["M9", 444.285, 147.610], ["M9", 444.285, 151.610], ["M9", 448.285, 139.610], ["M9", 448.285, 143.610], ["M9", 448.285, 147.610], ["M9", 448.285, 151.610],
  ["M9", 436.285, 189.610], ["M9", 436.285, 193.610], ["M9", 436.285, 197.610], ["M9", 436.285, 201.610], ["M9", 440.285, 189.610], ["M9", 440.285, 193.610], ["M9", 440.285, 197.610], ["M9", 440.285, 201.610], ["M9", 444.285, 189.610], ["M9", 444.285, 193.610], ["M9", 444.285, 197.610], ["M9", 444.285, 201.610], ["M9", 448.285, 189.610], ["M9", 448.285, 193.610], ["M9", 448.285, 197.610], ["M9", 448.285, 201.610],
  ["M9", 436.285, 239.610], ["M9", 436.285, 243.610], ["M9", 436.285, 247.610], ["M9", 436.285, 251.610], ["M9", 440.285, 239.610], ["M9", 440.285, 243.610], ["M9", 440.285, 247.610], ["M9", 440.285, 251.610], ["M9", 444.285, 239.610], ["M9", 444.285, 243.610], ["M9", 444.285, 247.610], ["M9", 444.285, 251.610], ["M9", 448.285, 239.610], ["M9", 448.285, 243.610], ["M9", 448.285, 247.610], ["M9", 448.285, 251.610],
  ["M9", 484.285, 14.610], ["M9", 484.285, 18.610], ["M9", 484.285, 22.610], ["M9", 484.285, 26.610], ["M9", 488.285, 14.610], ["M9", 488.285, 18.610], ["M9", 488.285, 22.610], ["M9", 488.285, 26.610], ["M9", 492.285, 14.610], ["M9", 492.285, 18.610], ["M9", 492.285, 22.610], ["M9", 492.285, 26.610], ["M9", 496.285, 14.610], ["M9", 496.285, 18.610], ["M9", 496.285, 22.610], ["M9", 496.285, 26.610],
  ["M9", 484.285, 64.610], ["M9", 484.285, 68.610], ["M9", 484.285, 72.610], ["M9", 484.285, 76.610], ["M9", 488.285, 64.610], ["M9", 488.285, 68.610], ["M9", 488.285, 72.610], ["M9", 488.285, 76.610], ["M9", 492.285, 64.610], ["M9", 492.285, 68.610], ["M9", 492.285, 72.610], ["M9", 492.285, 76.610], ["M9", 496.285, 64.610], ["M9", 496.285, 68.610], ["M9", 496.285, 72.610], ["M9", 496.285, 76.610],
  ["M9", 484.285, 114.610], ["M9", 484.285, 118.610], ["M9", 484.285, 122.610], ["M9", 484.285, 126.610], ["M9", 488.285, 114.610], ["M9", 488.285, 118.610], ["M9", 488.285, 122.610], ["M9", 488.285, 126.610], ["M9", 492.285, 114.610], ["M9", 492.285, 118.610], ["M9", 492.285, 122.610], ["M9", 492.285, 126.610], ["M9", 496.285, 114.610], ["M9", 496.285, 118.610], ["M9", 496.285, 122.610], ["M9", 496.285, 126.610],
  ["M9", 484.285, 164.610], ["M9", 484.285, 168.610], ["M9", 484.285, 172.610], ["M9", 484.285, 176.610], ["M9", 488.285, 164.610], ["M9", 488.285, 168.610], ["M9", 488.285, 172.610], ["M9", 488.285, 176.610], ["M9", 492.285, 164.610], ["M9", 492.285, 168.610], ["M9", 492.285, 172.610], ["M9", 492.285, 176.610], ["M9", 496.285, 164.610], ["M9", 496.285, 168.610], ["M9", 496.285, 172.610], ["M9", 496.285, 176.610],
  ["M9", 484.285, 214.610], ["M9", 484.285, 218.610], ["M9", 484.285, 222.610], ["M9", 484.285, 226.610], ["M9", 488.285, 214.610], ["M9", 488.285, 218.610], ["M9", 488.285, 222.610], ["M9", 488.285, 226.610], ["M9", 492.285, 214.610], ["M9", 492.285, 218.610], ["M9", 492.285, 222.610], ["M9", 492.285, 226.610], ["M9", 496.285, 214.610], ["M9", 496.285, 218.610], ["M9", 496.285, 222.610], ["M9", 496.285, 226.610],
]
# end of power.sources
