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

# Coverage
[[coverage.exclude]]
module = "fdu_issue"
text = ["if (pending_valid_q[1]) begin"]
reason = "both queue slots full while another block completes would need three block buffers, and the unit has two"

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
  ["M9", 48.082, 21.495], ["M9", 48.082, 25.495], ["M9", 48.082, 29.495], ["M9", 48.082, 33.495], ["M9", 52.082, 21.495], ["M9", 52.082, 25.495], ["M9", 52.082, 29.495], ["M9", 52.082, 33.495], ["M9", 56.082, 21.495], ["M9", 56.082, 25.495], ["M9", 56.082, 29.495], ["M9", 56.082, 33.495], ["M9", 60.082, 21.495], ["M9", 60.082, 25.495], ["M9", 60.082, 29.495], ["M9", 60.082, 33.495],
  ["M9", 48.082, 71.495], ["M9", 48.082, 75.495], ["M9", 48.082, 79.495], ["M9", 48.082, 83.495], ["M9", 52.082, 71.495], ["M9", 52.082, 75.495], ["M9", 52.082, 79.495], ["M9", 52.082, 83.495], ["M9", 56.082, 71.495], ["M9", 56.082, 75.495], ["M9", 56.082, 79.495], ["M9", 56.082, 83.495], ["M9", 60.082, 71.495], ["M9", 60.082, 75.495], ["M9", 60.082, 79.495], ["M9", 60.082, 83.495],
  ["M9", 48.082, 121.495], ["M9", 48.082, 125.495], ["M9", 48.082, 129.495], ["M9", 48.082, 133.495], ["M9", 52.082, 121.495], ["M9", 52.082, 125.495], ["M9", 52.082, 129.495], ["M9", 52.082, 133.495], ["M9", 56.082, 121.495], ["M9", 56.082, 125.495], ["M9", 56.082, 129.495], ["M9", 56.082, 133.495], ["M9", 60.082, 121.495], ["M9", 60.082, 125.495], ["M9", 60.082, 129.495], ["M9", 60.082, 133.495],
  ["M9", 48.082, 171.495], ["M9", 48.082, 175.495], ["M9", 48.082, 179.495], ["M9", 48.082, 183.495], ["M9", 52.082, 171.495], ["M9", 52.082, 175.495], ["M9", 52.082, 179.495], ["M9", 52.082, 183.495], ["M9", 56.082, 171.495], ["M9", 56.082, 175.495], ["M9", 56.082, 179.495], ["M9", 56.082, 183.495], ["M9", 60.082, 171.495], ["M9", 60.082, 175.495], ["M9", 60.082, 179.495], ["M9", 60.082, 183.495],
  ["M9", 48.082, 221.495], ["M9", 48.082, 225.495], ["M9", 48.082, 229.495], ["M9", 48.082, 233.495], ["M9", 52.082, 221.495], ["M9", 52.082, 225.495], ["M9", 52.082, 229.495], ["M9", 52.082, 233.495], ["M9", 56.082, 221.495], ["M9", 56.082, 225.495], ["M9", 56.082, 229.495], ["M9", 56.082, 233.495], ["M9", 60.082, 221.495], ["M9", 60.082, 225.495], ["M9", 60.082, 229.495], ["M9", 60.082, 233.495],
  ["M9", 100.082, 46.495], ["M9", 100.082, 50.495], ["M9", 100.082, 54.495], ["M9", 100.082, 58.495], ["M9", 104.082, 46.495], ["M9", 104.082, 50.495], ["M9", 104.082, 54.495], ["M9", 104.082, 58.495], ["M9", 108.082, 46.495], ["M9", 108.082, 50.495], ["M9", 108.082, 54.495], ["M9", 108.082, 58.495], ["M9", 112.082, 46.495], ["M9", 112.082, 50.495], ["M9", 112.082, 54.495], ["M9", 112.082, 58.495],
  ["M9", 100.082, 96.495], ["M9", 100.082, 100.495], ["M9", 100.082, 104.495], ["M9", 100.082, 108.495], ["M9", 104.082, 96.495], ["M9", 104.082, 100.495], ["M9", 104.082, 104.495], ["M9", 104.082, 108.495], ["M9", 108.082, 96.495], ["M9", 108.082, 100.495], ["M9", 108.082, 104.495], ["M9", 108.082, 108.495], ["M9", 112.082, 96.495], ["M9", 112.082, 100.495], ["M9", 112.082, 104.495], ["M9", 112.082, 108.495],
  ["M9", 100.082, 146.495], ["M9", 100.082, 150.495], ["M9", 100.082, 154.495], ["M9", 100.082, 158.495], ["M9", 104.082, 146.495], ["M9", 104.082, 150.495], ["M9", 104.082, 154.495], ["M9", 104.082, 158.495], ["M9", 108.082, 146.495], ["M9", 108.082, 150.495], ["M9", 108.082, 154.495], ["M9", 108.082, 158.495], ["M9", 112.082, 146.495], ["M9", 112.082, 150.495], ["M9", 112.082, 154.495], ["M9", 112.082, 158.495],
  ["M9", 100.082, 196.495], ["M9", 100.082, 200.495], ["M9", 100.082, 204.495], ["M9", 100.082, 208.495], ["M9", 104.082, 196.495], ["M9", 104.082, 200.495], ["M9", 104.082, 204.495], ["M9", 104.082, 208.495], ["M9", 108.082, 196.495], ["M9", 108.082, 200.495], ["M9", 108.082, 204.495], ["M9", 108.082, 208.495], ["M9", 112.082, 196.495], ["M9", 112.082, 200.495], ["M9", 112.082, 204.495], ["M9", 112.082, 208.495],
  ["M9", 100.082, 246.495], ["M9", 100.082, 250.495], ["M9", 100.082, 254.495], ["M9", 100.082, 258.495], ["M9", 104.082, 246.495], ["M9", 104.082, 250.495], ["M9", 104.082, 254.495], ["M9", 104.082, 258.495], ["M9", 108.082, 246.495], ["M9", 108.082, 250.495], ["M9", 108.082, 254.495], ["M9", 108.082, 258.495], ["M9", 112.082, 246.495], ["M9", 112.082, 250.495], ["M9", 112.082, 254.495], ["M9", 112.082, 258.495],
  ["M9", 148.082, 21.495], ["M9", 148.082, 25.495], ["M9", 148.082, 29.495], ["M9", 148.082, 33.495], ["M9", 152.082, 21.495], ["M9", 152.082, 25.495], ["M9", 152.082, 29.495], ["M9", 152.082, 33.495], ["M9", 156.082, 21.495], ["M9", 156.082, 25.495], ["M9", 156.082, 29.495], ["M9", 156.082, 33.495], ["M9", 160.082, 21.495], ["M9", 160.082, 25.495], ["M9", 160.082, 29.495], ["M9", 160.082, 33.495],
  ["M9", 148.082, 71.495], ["M9", 148.082, 75.495], ["M9", 148.082, 79.495], ["M9", 148.082, 83.495], ["M9", 152.082, 71.495], ["M9", 152.082, 75.495], ["M9", 152.082, 79.495], ["M9", 152.082, 83.495], ["M9", 156.082, 71.495], ["M9", 156.082, 75.495], ["M9", 156.082, 79.495], ["M9", 156.082, 83.495], ["M9", 160.082, 71.495], ["M9", 160.082, 75.495], ["M9", 160.082, 79.495], ["M9", 160.082, 83.495],
  ["M9", 148.082, 121.495], ["M9", 148.082, 125.495], ["M9", 148.082, 129.495], ["M9", 148.082, 133.495], ["M9", 152.082, 121.495], ["M9", 152.082, 125.495], ["M9", 152.082, 129.495], ["M9", 152.082, 133.495], ["M9", 156.082, 121.495], ["M9", 156.082, 125.495], ["M9", 156.082, 129.495], ["M9", 156.082, 133.495], ["M9", 160.082, 121.495], ["M9", 160.082, 125.495], ["M9", 160.082, 129.495], ["M9", 160.082, 133.495],
  ["M9", 148.082, 171.495], ["M9", 148.082, 175.495], ["M9", 148.082, 179.495], ["M9", 148.082, 183.495], ["M9", 152.082, 171.495], ["M9", 152.082, 175.495], ["M9", 152.082, 179.495], ["M9", 152.082, 183.495], ["M9", 156.082, 171.495], ["M9", 156.082, 175.495], ["M9", 156.082, 179.495], ["M9", 156.082, 183.495], ["M9", 160.082, 171.495], ["M9", 160.082, 175.495], ["M9", 160.082, 179.495], ["M9", 160.082, 183.495],
  ["M9", 148.082, 221.495], ["M9", 148.082, 225.495], ["M9", 148.082, 229.495], ["M9", 148.082, 233.495], ["M9", 152.082, 221.495], ["M9", 152.082, 225.495], ["M9", 152.082, 229.495], ["M9", 152.082, 233.495], ["M9", 156.082, 221.495], ["M9", 156.082, 225.495], ["M9", 156.082, 229.495], ["M9", 156.082, 233.495], ["M9", 160.082, 221.495], ["M9", 160.082, 225.495], ["M9", 160.082, 229.495], ["M9", 160.082, 233.495],
  ["M9", 200.082, 46.495], ["M9", 200.082, 50.495], ["M9", 200.082, 54.495], ["M9", 200.082, 58.495], ["M9", 204.082, 46.495], ["M9", 204.082, 50.495], ["M9", 204.082, 54.495], ["M9", 204.082, 58.495], ["M9", 208.082, 46.495], ["M9", 208.082, 50.495], ["M9", 208.082, 54.495], ["M9", 208.082, 58.495], ["M9", 212.082, 46.495], ["M9", 212.082, 50.495], ["M9", 212.082, 54.495], ["M9", 212.082, 58.495],
  ["M9", 200.082, 96.495], ["M9", 200.082, 100.495], ["M9", 200.082, 104.495], ["M9", 200.082, 108.495], ["M9", 204.082, 96.495], ["M9", 204.082, 100.495], ["M9", 204.082, 104.495], ["M9", 204.082, 108.495], ["M9", 208.082, 96.495], ["M9", 208.082, 100.495], ["M9", 208.082, 104.495], ["M9", 208.082, 108.495], ["M9", 212.082, 96.495], ["M9", 212.082, 100.495], ["M9", 212.082, 104.495], ["M9", 212.082, 108.495],
  ["M9", 200.082, 146.495], ["M9", 200.082, 150.495], ["M9", 200.082, 154.495], ["M9", 200.082, 158.495], ["M9", 204.082, 146.495], ["M9", 204.082, 150.495], ["M9", 204.082, 154.495], ["M9", 204.082, 158.495], ["M9", 208.082, 146.495], ["M9", 208.082, 150.495], ["M9", 208.082, 154.495], ["M9", 208.082, 158.495], ["M9", 212.082, 146.495], ["M9", 212.082, 150.495], ["M9", 212.082, 154.495], ["M9", 212.082, 158.495],
  ["M9", 200.082, 196.495], ["M9", 200.082, 200.495], ["M9", 200.082, 204.495], ["M9", 200.082, 208.495], ["M9", 204.082, 196.495], ["M9", 204.082, 200.495], ["M9", 204.082, 204.495], ["M9", 204.082, 208.495], ["M9", 208.082, 196.495], ["M9", 208.082, 200.495], ["M9", 208.082, 204.495], ["M9", 208.082, 208.495], ["M9", 212.082, 196.495], ["M9", 212.082, 200.495], ["M9", 212.082, 204.495], ["M9", 212.082, 208.495],
  ["M9", 200.082, 246.495], ["M9", 200.082, 250.495], ["M9", 200.082, 254.495], ["M9", 200.082, 258.495], ["M9", 204.082, 246.495], ["M9", 204.082, 250.495], ["M9", 204.082, 254.495], ["M9", 204.082, 258.495], ["M9", 208.082, 246.495], ["M9", 208.082, 250.495], ["M9", 208.082, 254.495], ["M9", 208.082, 258.495], ["M9", 212.082, 246.495], ["M9", 212.082, 250.495], ["M9", 212.082, 254.495], ["M9", 212.082, 258.495],
  ["M9", 248.082, 21.495], ["M9", 248.082, 25.495], ["M9", 248.082, 29.495], ["M9", 248.082, 33.495], ["M9", 252.082, 21.495], ["M9", 252.082, 25.495], ["M9", 252.082, 29.495], ["M9", 252.082, 33.495], ["M9", 256.082, 21.495], ["M9", 256.082, 25.495], ["M9", 256.082, 29.495], ["M9", 256.082, 33.495], ["M9", 260.082, 21.495], ["M9", 260.082, 25.495], ["M9", 260.082, 29.495], ["M9", 260.082, 33.495],
  ["M9", 248.082, 71.495], ["M9", 248.082, 75.495], ["M9", 248.082, 79.495], ["M9", 248.082, 83.495], ["M9", 252.082, 71.495], ["M9", 252.082, 75.495], ["M9", 252.082, 79.495], ["M9", 252.082, 83.495], ["M9", 256.082, 71.495], ["M9", 256.082, 75.495], ["M9", 256.082, 79.495], ["M9", 256.082, 83.495], ["M9", 260.082, 71.495], ["M9", 260.082, 75.495], ["M9", 260.082, 79.495], ["M9", 260.082, 83.495],
  ["M9", 248.082, 121.495], ["M9", 248.082, 125.495], ["M9", 248.082, 129.495], ["M9", 248.082, 133.495], ["M9", 252.082, 121.495], ["M9", 252.082, 125.495], ["M9", 252.082, 129.495], ["M9", 252.082, 133.495], ["M9", 256.082, 121.495], ["M9", 256.082, 125.495], ["M9", 256.082, 129.495], ["M9", 256.082, 133.495], ["M9", 260.082, 121.495], ["M9", 260.082, 125.495], ["M9", 260.082, 129.495], ["M9", 260.082, 133.495],
  ["M9", 248.082, 171.495], ["M9", 248.082, 175.495], ["M9", 248.082, 179.495], ["M9", 248.082, 183.495], ["M9", 252.082, 171.495], ["M9", 252.082, 175.495], ["M9", 252.082, 179.495], ["M9", 252.082, 183.495], ["M9", 256.082, 171.495], ["M9", 256.082, 175.495], ["M9", 256.082, 179.495], ["M9", 256.082, 183.495], ["M9", 260.082, 171.495], ["M9", 260.082, 175.495], ["M9", 260.082, 179.495], ["M9", 260.082, 183.495],
  ["M9", 248.082, 221.495], ["M9", 248.082, 225.495], ["M9", 248.082, 229.495], ["M9", 248.082, 233.495], ["M9", 252.082, 221.495], ["M9", 252.082, 225.495], ["M9", 252.082, 229.495], ["M9", 252.082, 233.495], ["M9", 256.082, 221.495], ["M9", 256.082, 225.495], ["M9", 256.082, 229.495], ["M9", 256.082, 233.495], ["M9", 260.082, 221.495], ["M9", 260.082, 225.495], ["M9", 260.082, 229.495], ["M9", 260.082, 233.495],
  ["M9", 300.082, 46.495], ["M9", 300.082, 50.495], ["M9", 300.082, 54.495], ["M9", 300.082, 58.495], ["M9", 304.082, 46.495], ["M9", 304.082, 50.495], ["M9", 304.082, 54.495], ["M9", 304.082, 58.495], ["M9", 308.082, 46.495], ["M9", 308.082, 50.495], ["M9", 308.082, 54.495], ["M9", 308.082, 58.495], ["M9", 312.082, 46.495], ["M9", 312.082, 50.495], ["M9", 312.082, 54.495], ["M9", 312.082, 58.495],
  ["M9", 300.082, 96.495], ["M9", 300.082, 100.495], ["M9", 300.082, 104.495], ["M9", 300.082, 108.495], ["M9", 304.082, 96.495], ["M9", 304.082, 100.495], ["M9", 304.082, 104.495], ["M9", 304.082, 108.495], ["M9", 308.082, 96.495], ["M9", 308.082, 100.495], ["M9", 308.082, 104.495], ["M9", 308.082, 108.495], ["M9", 312.082, 96.495], ["M9", 312.082, 100.495], ["M9", 312.082, 104.495], ["M9", 312.082, 108.495],
  ["M9", 300.082, 146.495], ["M9", 300.082, 150.495], ["M9", 300.082, 154.495], ["M9", 300.082, 158.495], ["M9", 304.082, 146.495], ["M9", 304.082, 150.495], ["M9", 304.082, 154.495], ["M9", 304.082, 158.495], ["M9", 308.082, 146.495], ["M9", 308.082, 150.495], ["M9", 308.082, 154.495], ["M9", 308.082, 158.495], ["M9", 312.082, 146.495], ["M9", 312.082, 150.495], ["M9", 312.082, 154.495], ["M9", 312.082, 158.495],
  ["M9", 300.082, 196.495], ["M9", 300.082, 200.495], ["M9", 300.082, 204.495], ["M9", 300.082, 208.495], ["M9", 304.082, 196.495], ["M9", 304.082, 200.495], ["M9", 304.082, 204.495], ["M9", 304.082, 208.495], ["M9", 308.082, 196.495], ["M9", 308.082, 200.495], ["M9", 308.082, 204.495], ["M9", 308.082, 208.495], ["M9", 312.082, 196.495], ["M9", 312.082, 200.495], ["M9", 312.082, 204.495], ["M9", 312.082, 208.495],
  ["M9", 300.082, 246.495], ["M9", 300.082, 250.495], ["M9", 300.082, 254.495], ["M9", 300.082, 258.495], ["M9", 304.082, 246.495], ["M9", 304.082, 250.495], ["M9", 304.082, 254.495], ["M9", 304.082, 258.495], ["M9", 308.082, 246.495], ["M9", 308.082, 250.495], ["M9", 308.082, 254.495], ["M9", 308.082, 258.495], ["M9", 312.082, 246.495], ["M9", 312.082, 250.495], ["M9", 312.082, 254.495], ["M9", 312.082, 258.495],
  ["M9", 348.082, 21.495], ["M9", 348.082, 25.495], ["M9", 348.082, 29.495], ["M9", 348.082, 33.495], ["M9", 352.082, 21.495], ["M9", 352.082, 25.495], ["M9", 352.082, 29.495], ["M9", 352.082, 33.495], ["M9", 356.082, 21.495], ["M9", 356.082, 25.495], ["M9", 356.082, 29.495], ["M9", 356.082, 33.495], ["M9", 360.082, 21.495], ["M9", 360.082, 25.495], ["M9", 360.082, 29.495], ["M9", 360.082, 33.495],
  ["M9", 348.082, 71.495], ["M9", 348.082, 75.495], ["M9", 348.082, 79.495], ["M9", 348.082, 83.495], ["M9", 352.082, 71.495], ["M9", 352.082, 75.495], ["M9", 352.082, 79.495], ["M9", 352.082, 83.495], ["M9", 356.082, 71.495], ["M9", 356.082, 75.495], ["M9", 356.082, 79.495], ["M9", 356.082, 83.495], ["M9", 360.082, 71.495], ["M9", 360.082, 75.495], ["M9", 360.082, 79.495], ["M9", 360.082, 83.495],
  ["M9", 348.082, 121.495], ["M9", 348.082, 125.495], ["M9", 348.082, 129.495], ["M9", 348.082, 133.495], ["M9", 352.082, 121.495], ["M9", 352.082, 125.495], ["M9", 352.082, 129.495], ["M9", 352.082, 133.495], ["M9", 356.082, 121.495], ["M9", 356.082, 125.495], ["M9", 356.082, 129.495], ["M9", 356.082, 133.495], ["M9", 360.082, 121.495], ["M9", 360.082, 125.495], ["M9", 360.082, 129.495], ["M9", 360.082, 133.495],
  ["M9", 348.082, 171.495], ["M9", 348.082, 175.495], ["M9", 348.082, 179.495], ["M9", 348.082, 183.495], ["M9", 352.082, 171.495], ["M9", 352.082, 175.495], ["M9", 352.082, 179.495], ["M9", 352.082, 183.495], ["M9", 356.082, 171.495], ["M9", 356.082, 175.495], ["M9", 356.082, 179.495], ["M9", 356.082, 183.495], ["M9", 360.082, 171.495], ["M9", 360.082, 175.495], ["M9", 360.082, 179.495], ["M9", 360.082, 183.495],
  ["M9", 348.082, 221.495], ["M9", 348.082, 225.495], ["M9", 348.082, 229.495], ["M9", 348.082, 233.495], ["M9", 352.082, 221.495], ["M9", 352.082, 225.495], ["M9", 352.082, 229.495], ["M9", 352.082, 233.495], ["M9", 356.082, 221.495], ["M9", 356.082, 225.495], ["M9", 356.082, 229.495], ["M9", 356.082, 233.495], ["M9", 360.082, 221.495], ["M9", 360.082, 225.495], ["M9", 360.082, 229.495], ["M9", 360.082, 233.495],
  ["M9", 400.082, 46.495], ["M9", 400.082, 50.495], ["M9", 400.082, 54.495], ["M9", 400.082, 58.495], ["M9", 404.082, 46.495], ["M9", 404.082, 50.495], ["M9", 404.082, 54.495], ["M9", 404.082, 58.495], ["M9", 408.082, 46.495], ["M9", 408.082, 50.495], ["M9", 408.082, 54.495], ["M9", 408.082, 58.495], ["M9", 412.082, 46.495], ["M9", 412.082, 50.495], ["M9", 412.082, 54.495], ["M9", 412.082, 58.495],
  ["M9", 400.082, 96.495], ["M9", 400.082, 100.495], ["M9", 400.082, 104.495], ["M9", 400.082, 108.495], ["M9", 404.082, 96.495], ["M9", 404.082, 100.495], ["M9", 404.082, 104.495], ["M9", 404.082, 108.495], ["M9", 408.082, 96.495], ["M9", 408.082, 100.495], ["M9", 408.082, 104.495], ["M9", 408.082, 108.495], ["M9", 412.082, 96.495], ["M9", 412.082, 100.495], ["M9", 412.082, 104.495], ["M9", 412.082, 108.495],
  ["M9", 400.082, 146.495], ["M9", 400.082, 150.495], ["M9", 400.082, 154.495], ["M9", 400.082, 158.495], ["M9", 404.082, 146.495], ["M9", 404.082, 150.495], ["M9", 404.082, 154.495], ["M9", 404.082, 158.495], ["M9", 408.082, 146.495], ["M9", 408.082, 150.495], ["M9", 408.082, 154.495], ["M9", 408.082, 158.495], ["M9", 412.082, 146.495], ["M9", 412.082, 150.495], ["M9", 412.082, 154.495], ["M9", 412.082, 158.495],
  ["M9", 400.082, 196.495], ["M9", 400.082, 200.495], ["M9", 400.082, 204.495], ["M9", 400.082, 208.495], ["M9", 404.082, 196.495], ["M9", 404.082, 200.495], ["M9", 404.082, 204.495], ["M9", 404.082, 208.495], ["M9", 408.082, 196.495], ["M9", 408.082, 200.495], ["M9", 408.082, 204.495], ["M9", 408.082, 208.495], ["M9", 412.082, 196.495], ["M9", 412.082, 200.495], ["M9", 412.082, 204.495], ["M9", 412.082, 208.495],
  ["M9", 400.082, 246.495], ["M9", 400.082, 250.495], ["M9", 400.082, 254.495], ["M9", 400.082, 258.495], ["M9", 404.082, 246.495], ["M9", 404.082, 250.495], ["M9", 404.082, 254.495], ["M9", 404.082, 258.495], ["M9", 408.082, 246.495], ["M9", 408.082, 250.495], ["M9", 408.082, 254.495], ["M9", 408.082, 258.495], ["M9", 412.082, 246.495], ["M9", 412.082, 250.495], ["M9", 412.082, 254.495], ["M9", 412.082, 258.495],
  ["M9", 448.082, 21.495], ["M9", 448.082, 25.495], ["M9", 448.082, 29.495], ["M9", 448.082, 33.495], ["M9", 452.082, 21.495], ["M9", 452.082, 25.495], ["M9", 452.082, 29.495], ["M9", 452.082, 33.495], ["M9", 456.082, 21.495], ["M9", 456.082, 25.495], ["M9", 456.082, 29.495], ["M9", 456.082, 33.495], ["M9", 460.082, 21.495], ["M9", 460.082, 25.495], ["M9", 460.082, 29.495], ["M9", 460.082, 33.495],
  ["M9", 448.082, 71.495], ["M9", 448.082, 75.495], ["M9", 448.082, 79.495], ["M9", 448.082, 83.495], ["M9", 452.082, 71.495], ["M9", 452.082, 75.495], ["M9", 452.082, 79.495], ["M9", 452.082, 83.495], ["M9", 456.082, 71.495], ["M9", 456.082, 75.495], ["M9", 456.082, 79.495], ["M9", 456.082, 83.495], ["M9", 460.082, 71.495], ["M9", 460.082, 75.495], ["M9", 460.082, 79.495], ["M9", 460.082, 83.495],
  ["M9", 448.082, 121.495], ["M9", 448.082, 125.495], ["M9", 448.082, 129.495], ["M9", 448.082, 133.495], ["M9", 452.082, 121.495], ["M9", 452.082, 125.495], ["M9", 452.082, 129.495], ["M9", 452.082, 133.495], ["M9", 456.082, 121.495], ["M9", 456.082, 125.495], ["M9", 456.082, 129.495], ["M9", 456.082, 133.495], ["M9", 460.082, 121.495], ["M9", 460.082, 125.495], ["M9", 460.082, 129.495], ["M9", 460.082, 133.495],
  ["M9", 448.082, 171.495], ["M9", 448.082, 175.495], ["M9", 448.082, 179.495], ["M9", 448.082, 183.495], ["M9", 452.082, 171.495], ["M9", 452.082, 175.495], ["M9", 452.082, 179.495], ["M9", 452.082, 183.495], ["M9", 456.082, 171.495], ["M9", 456.082, 175.495], ["M9", 456.082, 179.495], ["M9", 456.082, 183.495], ["M9", 460.082, 171.495], ["M9", 460.082, 175.495], ["M9", 460.082, 179.495], ["M9", 460.082, 183.495],
  ["M9", 448.082, 221.495], ["M9", 448.082, 225.495], ["M9", 448.082, 229.495], ["M9", 448.082, 233.495], ["M9", 452.082, 221.495], ["M9", 452.082, 225.495], ["M9", 452.082, 229.495], ["M9", 452.082, 233.495], ["M9", 456.082, 221.495], ["M9", 456.082, 225.495], ["M9", 456.082, 229.495], ["M9", 456.082, 233.495], ["M9", 460.082, 221.495], ["M9", 460.082, 225.495], ["M9", 460.082, 229.495], ["M9", 460.082, 233.495],
  ["M9", 500.082, 46.495], ["M9", 500.082, 50.495], ["M9", 500.082, 54.495], ["M9", 500.082, 58.495], ["M9", 504.082, 46.495], ["M9", 504.082, 50.495], ["M9", 504.082, 54.495], ["M9", 504.082, 58.495], ["M9", 508.082, 46.495], ["M9", 508.082, 50.495], ["M9", 508.082, 54.495], ["M9", 508.082, 58.495], ["M9", 512.082, 46.495], ["M9", 512.082, 50.495], ["M9", 512.082, 54.495], ["M9", 512.082, 58.495],
  ["M9", 500.082, 96.495], ["M9", 500.082, 100.495], ["M9", 500.082, 104.495], ["M9", 500.082, 108.495], ["M9", 504.082, 96.495], ["M9", 504.082, 100.495], ["M9", 504.082, 104.495], ["M9", 504.082, 108.495], ["M9", 508.082, 96.495], ["M9", 508.082, 100.495], ["M9", 508.082, 104.495], ["M9", 508.082, 108.495], ["M9", 512.082, 96.495], ["M9", 512.082, 100.495], ["M9", 512.082, 104.495], ["M9", 512.082, 108.495],
  ["M9", 500.082, 146.495], ["M9", 500.082, 150.495], ["M9", 500.082, 154.495], ["M9", 500.082, 158.495], ["M9", 504.082, 146.495], ["M9", 504.082, 150.495], ["M9", 504.082, 154.495], ["M9", 504.082, 158.495], ["M9", 508.082, 146.495], ["M9", 508.082, 150.495], ["M9", 508.082, 154.495], ["M9", 508.082, 158.495], ["M9", 512.082, 146.495], ["M9", 512.082, 150.495], ["M9", 512.082, 154.495], ["M9", 512.082, 158.495],
  ["M9", 500.082, 196.495], ["M9", 500.082, 200.495], ["M9", 500.082, 204.495], ["M9", 500.082, 208.495], ["M9", 504.082, 196.495], ["M9", 504.082, 200.495], ["M9", 504.082, 204.495], ["M9", 504.082, 208.495], ["M9", 508.082, 196.495], ["M9", 508.082, 200.495], ["M9", 508.082, 204.495], ["M9", 508.082, 208.495], ["M9", 512.082, 196.495], ["M9", 512.082, 200.495], ["M9", 512.082, 204.495], ["M9", 512.082, 208.495],
  ["M9", 500.082, 246.495], ["M9", 500.082, 250.495], ["M9", 500.082, 254.495], ["M9", 500.082, 258.495], ["M9", 504.082, 246.495], ["M9", 504.082, 250.495], ["M9", 504.082, 254.495], ["M9", 504.082, 258.495], ["M9", 508.082, 246.495], ["M9", 508.082, 250.495], ["M9", 508.082, 254.495], ["M9", 508.082, 258.495], ["M9", 512.082, 246.495], ["M9", 512.082, 250.495], ["M9", 512.082, 254.495], ["M9", 512.082, 258.495],
]
sources.VSS = [
  ["M9", 50.082, 46.495], ["M9", 50.082, 50.495], ["M9", 50.082, 54.495], ["M9", 50.082, 58.495], ["M9", 54.082, 46.495], ["M9", 54.082, 50.495], ["M9", 54.082, 54.495], ["M9", 54.082, 58.495], ["M9", 58.082, 46.495], ["M9", 58.082, 50.495], ["M9", 58.082, 54.495], ["M9", 58.082, 58.495], ["M9", 62.082, 46.495], ["M9", 62.082, 50.495], ["M9", 62.082, 54.495], ["M9", 62.082, 58.495],
  ["M9", 50.082, 96.495], ["M9", 50.082, 100.495], ["M9", 50.082, 104.495], ["M9", 50.082, 108.495], ["M9", 54.082, 96.495], ["M9", 54.082, 100.495], ["M9", 54.082, 104.495], ["M9", 54.082, 108.495], ["M9", 58.082, 96.495], ["M9", 58.082, 100.495], ["M9", 58.082, 104.495], ["M9", 58.082, 108.495], ["M9", 62.082, 96.495], ["M9", 62.082, 100.495], ["M9", 62.082, 104.495], ["M9", 62.082, 108.495],
  ["M9", 50.082, 146.495], ["M9", 50.082, 150.495], ["M9", 50.082, 154.495], ["M9", 50.082, 158.495], ["M9", 54.082, 146.495], ["M9", 54.082, 150.495], ["M9", 54.082, 154.495], ["M9", 54.082, 158.495], ["M9", 58.082, 146.495], ["M9", 58.082, 150.495], ["M9", 58.082, 154.495], ["M9", 58.082, 158.495], ["M9", 62.082, 146.495], ["M9", 62.082, 150.495], ["M9", 62.082, 154.495], ["M9", 62.082, 158.495],
  ["M9", 50.082, 196.495], ["M9", 50.082, 200.495], ["M9", 50.082, 204.495], ["M9", 50.082, 208.495], ["M9", 54.082, 196.495], ["M9", 54.082, 200.495], ["M9", 54.082, 204.495], ["M9", 54.082, 208.495], ["M9", 58.082, 196.495], ["M9", 58.082, 200.495], ["M9", 58.082, 204.495], ["M9", 58.082, 208.495], ["M9", 62.082, 196.495], ["M9", 62.082, 200.495], ["M9", 62.082, 204.495], ["M9", 62.082, 208.495],
  ["M9", 50.082, 246.495], ["M9", 50.082, 250.495], ["M9", 50.082, 254.495], ["M9", 50.082, 258.495], ["M9", 54.082, 246.495], ["M9", 54.082, 250.495], ["M9", 54.082, 254.495], ["M9", 54.082, 258.495], ["M9", 58.082, 246.495], ["M9", 58.082, 250.495], ["M9", 58.082, 254.495], ["M9", 58.082, 258.495], ["M9", 62.082, 246.495], ["M9", 62.082, 250.495], ["M9", 62.082, 254.495], ["M9", 62.082, 258.495],
  ["M9", 98.082, 21.495], ["M9", 98.082, 25.495], ["M9", 98.082, 29.495], ["M9", 98.082, 33.495], ["M9", 102.082, 21.495], ["M9", 102.082, 25.495], ["M9", 102.082, 29.495], ["M9", 102.082, 33.495], ["M9", 106.082, 21.495], ["M9", 106.082, 25.495], ["M9", 106.082, 29.495], ["M9", 106.082, 33.495], ["M9", 110.082, 21.495], ["M9", 110.082, 25.495], ["M9", 110.082, 29.495], ["M9", 110.082, 33.495],
  ["M9", 98.082, 71.495], ["M9", 98.082, 75.495], ["M9", 98.082, 79.495], ["M9", 98.082, 83.495], ["M9", 102.082, 71.495], ["M9", 102.082, 75.495], ["M9", 102.082, 79.495], ["M9", 102.082, 83.495], ["M9", 106.082, 71.495], ["M9", 106.082, 75.495], ["M9", 106.082, 79.495], ["M9", 106.082, 83.495], ["M9", 110.082, 71.495], ["M9", 110.082, 75.495], ["M9", 110.082, 79.495], ["M9", 110.082, 83.495],
  ["M9", 98.082, 121.495], ["M9", 98.082, 125.495], ["M9", 98.082, 129.495], ["M9", 98.082, 133.495], ["M9", 102.082, 121.495], ["M9", 102.082, 125.495], ["M9", 102.082, 129.495], ["M9", 102.082, 133.495], ["M9", 106.082, 121.495], ["M9", 106.082, 125.495], ["M9", 106.082, 129.495], ["M9", 106.082, 133.495], ["M9", 110.082, 121.495], ["M9", 110.082, 125.495], ["M9", 110.082, 129.495], ["M9", 110.082, 133.495],
  ["M9", 98.082, 171.495], ["M9", 98.082, 175.495], ["M9", 98.082, 179.495], ["M9", 98.082, 183.495], ["M9", 102.082, 171.495], ["M9", 102.082, 175.495], ["M9", 102.082, 179.495], ["M9", 102.082, 183.495], ["M9", 106.082, 171.495], ["M9", 106.082, 175.495], ["M9", 106.082, 179.495], ["M9", 106.082, 183.495], ["M9", 110.082, 171.495], ["M9", 110.082, 175.495], ["M9", 110.082, 179.495], ["M9", 110.082, 183.495],
  ["M9", 98.082, 221.495], ["M9", 98.082, 225.495], ["M9", 98.082, 229.495], ["M9", 98.082, 233.495], ["M9", 102.082, 221.495], ["M9", 102.082, 225.495], ["M9", 102.082, 229.495], ["M9", 102.082, 233.495], ["M9", 106.082, 221.495], ["M9", 106.082, 225.495], ["M9", 106.082, 229.495], ["M9", 106.082, 233.495], ["M9", 110.082, 221.495], ["M9", 110.082, 225.495], ["M9", 110.082, 229.495], ["M9", 110.082, 233.495],
  ["M9", 150.082, 46.495], ["M9", 150.082, 50.495], ["M9", 150.082, 54.495], ["M9", 150.082, 58.495], ["M9", 154.082, 46.495], ["M9", 154.082, 50.495], ["M9", 154.082, 54.495], ["M9", 154.082, 58.495], ["M9", 158.082, 46.495], ["M9", 158.082, 50.495], ["M9", 158.082, 54.495], ["M9", 158.082, 58.495], ["M9", 162.082, 46.495], ["M9", 162.082, 50.495], ["M9", 162.082, 54.495], ["M9", 162.082, 58.495],
  ["M9", 150.082, 96.495], ["M9", 150.082, 100.495], ["M9", 150.082, 104.495], ["M9", 150.082, 108.495], ["M9", 154.082, 96.495], ["M9", 154.082, 100.495], ["M9", 154.082, 104.495], ["M9", 154.082, 108.495], ["M9", 158.082, 96.495], ["M9", 158.082, 100.495], ["M9", 158.082, 104.495], ["M9", 158.082, 108.495], ["M9", 162.082, 96.495], ["M9", 162.082, 100.495], ["M9", 162.082, 104.495], ["M9", 162.082, 108.495],
  ["M9", 150.082, 146.495], ["M9", 150.082, 150.495], ["M9", 150.082, 154.495], ["M9", 150.082, 158.495], ["M9", 154.082, 146.495], ["M9", 154.082, 150.495], ["M9", 154.082, 154.495], ["M9", 154.082, 158.495], ["M9", 158.082, 146.495], ["M9", 158.082, 150.495], ["M9", 158.082, 154.495], ["M9", 158.082, 158.495], ["M9", 162.082, 146.495], ["M9", 162.082, 150.495], ["M9", 162.082, 154.495], ["M9", 162.082, 158.495],
  ["M9", 150.082, 196.495], ["M9", 150.082, 200.495], ["M9", 150.082, 204.495], ["M9", 150.082, 208.495], ["M9", 154.082, 196.495], ["M9", 154.082, 200.495], ["M9", 154.082, 204.495], ["M9", 154.082, 208.495], ["M9", 158.082, 196.495], ["M9", 158.082, 200.495], ["M9", 158.082, 204.495], ["M9", 158.082, 208.495], ["M9", 162.082, 196.495], ["M9", 162.082, 200.495], ["M9", 162.082, 204.495], ["M9", 162.082, 208.495],
  ["M9", 150.082, 246.495], ["M9", 150.082, 250.495], ["M9", 150.082, 254.495], ["M9", 150.082, 258.495], ["M9", 154.082, 246.495], ["M9", 154.082, 250.495], ["M9", 154.082, 254.495], ["M9", 154.082, 258.495], ["M9", 158.082, 246.495], ["M9", 158.082, 250.495], ["M9", 158.082, 254.495], ["M9", 158.082, 258.495], ["M9", 162.082, 246.495], ["M9", 162.082, 250.495], ["M9", 162.082, 254.495], ["M9", 162.082, 258.495],
  ["M9", 198.082, 21.495], ["M9", 198.082, 25.495], ["M9", 198.082, 29.495], ["M9", 198.082, 33.495], ["M9", 202.082, 21.495], ["M9", 202.082, 25.495], ["M9", 202.082, 29.495], ["M9", 202.082, 33.495], ["M9", 206.082, 21.495], ["M9", 206.082, 25.495], ["M9", 206.082, 29.495], ["M9", 206.082, 33.495], ["M9", 210.082, 21.495], ["M9", 210.082, 25.495], ["M9", 210.082, 29.495], ["M9", 210.082, 33.495],
  ["M9", 198.082, 71.495], ["M9", 198.082, 75.495], ["M9", 198.082, 79.495], ["M9", 198.082, 83.495], ["M9", 202.082, 71.495], ["M9", 202.082, 75.495], ["M9", 202.082, 79.495], ["M9", 202.082, 83.495], ["M9", 206.082, 71.495], ["M9", 206.082, 75.495], ["M9", 206.082, 79.495], ["M9", 206.082, 83.495], ["M9", 210.082, 71.495], ["M9", 210.082, 75.495], ["M9", 210.082, 79.495], ["M9", 210.082, 83.495],
  ["M9", 198.082, 121.495], ["M9", 198.082, 125.495], ["M9", 198.082, 129.495], ["M9", 198.082, 133.495], ["M9", 202.082, 121.495], ["M9", 202.082, 125.495], ["M9", 202.082, 129.495], ["M9", 202.082, 133.495], ["M9", 206.082, 121.495], ["M9", 206.082, 125.495], ["M9", 206.082, 129.495], ["M9", 206.082, 133.495], ["M9", 210.082, 121.495], ["M9", 210.082, 125.495], ["M9", 210.082, 129.495], ["M9", 210.082, 133.495],
  ["M9", 198.082, 171.495], ["M9", 198.082, 175.495], ["M9", 198.082, 179.495], ["M9", 198.082, 183.495], ["M9", 202.082, 171.495], ["M9", 202.082, 175.495], ["M9", 202.082, 179.495], ["M9", 202.082, 183.495], ["M9", 206.082, 171.495], ["M9", 206.082, 175.495], ["M9", 206.082, 179.495], ["M9", 206.082, 183.495], ["M9", 210.082, 171.495], ["M9", 210.082, 175.495], ["M9", 210.082, 179.495], ["M9", 210.082, 183.495],
  ["M9", 198.082, 221.495], ["M9", 198.082, 225.495], ["M9", 198.082, 229.495], ["M9", 198.082, 233.495], ["M9", 202.082, 221.495], ["M9", 202.082, 225.495], ["M9", 202.082, 229.495], ["M9", 202.082, 233.495], ["M9", 206.082, 221.495], ["M9", 206.082, 225.495], ["M9", 206.082, 229.495], ["M9", 206.082, 233.495], ["M9", 210.082, 221.495], ["M9", 210.082, 225.495], ["M9", 210.082, 229.495], ["M9", 210.082, 233.495],
  ["M9", 250.082, 46.495], ["M9", 250.082, 50.495], ["M9", 250.082, 54.495], ["M9", 250.082, 58.495], ["M9", 254.082, 46.495], ["M9", 254.082, 50.495], ["M9", 254.082, 54.495], ["M9", 254.082, 58.495], ["M9", 258.082, 46.495], ["M9", 258.082, 50.495], ["M9", 258.082, 54.495], ["M9", 258.082, 58.495], ["M9", 262.082, 46.495], ["M9", 262.082, 50.495], ["M9", 262.082, 54.495], ["M9", 262.082, 58.495],
  ["M9", 250.082, 96.495], ["M9", 250.082, 100.495], ["M9", 250.082, 104.495], ["M9", 250.082, 108.495], ["M9", 254.082, 96.495], ["M9", 254.082, 100.495], ["M9", 254.082, 104.495], ["M9", 254.082, 108.495], ["M9", 258.082, 96.495], ["M9", 258.082, 100.495], ["M9", 258.082, 104.495], ["M9", 258.082, 108.495], ["M9", 262.082, 96.495], ["M9", 262.082, 100.495], ["M9", 262.082, 104.495], ["M9", 262.082, 108.495],
  ["M9", 250.082, 146.495], ["M9", 250.082, 150.495], ["M9", 250.082, 154.495], ["M9", 250.082, 158.495], ["M9", 254.082, 146.495], ["M9", 254.082, 150.495], ["M9", 254.082, 154.495], ["M9", 254.082, 158.495], ["M9", 258.082, 146.495], ["M9", 258.082, 150.495], ["M9", 258.082, 154.495], ["M9", 258.082, 158.495], ["M9", 262.082, 146.495], ["M9", 262.082, 150.495], ["M9", 262.082, 154.495], ["M9", 262.082, 158.495],
  ["M9", 250.082, 196.495], ["M9", 250.082, 200.495], ["M9", 250.082, 204.495], ["M9", 250.082, 208.495], ["M9", 254.082, 196.495], ["M9", 254.082, 200.495], ["M9", 254.082, 204.495], ["M9", 254.082, 208.495], ["M9", 258.082, 196.495], ["M9", 258.082, 200.495], ["M9", 258.082, 204.495], ["M9", 258.082, 208.495], ["M9", 262.082, 196.495], ["M9", 262.082, 200.495], ["M9", 262.082, 204.495], ["M9", 262.082, 208.495],
  ["M9", 250.082, 246.495], ["M9", 250.082, 250.495], ["M9", 250.082, 254.495], ["M9", 250.082, 258.495], ["M9", 254.082, 246.495], ["M9", 254.082, 250.495], ["M9", 254.082, 254.495], ["M9", 254.082, 258.495], ["M9", 258.082, 246.495], ["M9", 258.082, 250.495], ["M9", 258.082, 254.495], ["M9", 258.082, 258.495], ["M9", 262.082, 246.495], ["M9", 262.082, 250.495], ["M9", 262.082, 254.495], ["M9", 262.082, 258.495],
  ["M9", 298.082, 21.495], ["M9", 298.082, 25.495], ["M9", 298.082, 29.495], ["M9", 298.082, 33.495], ["M9", 302.082, 21.495], ["M9", 302.082, 25.495], ["M9", 302.082, 29.495], ["M9", 302.082, 33.495], ["M9", 306.082, 21.495], ["M9", 306.082, 25.495], ["M9", 306.082, 29.495], ["M9", 306.082, 33.495], ["M9", 310.082, 21.495], ["M9", 310.082, 25.495], ["M9", 310.082, 29.495], ["M9", 310.082, 33.495],
  ["M9", 298.082, 71.495], ["M9", 298.082, 75.495], ["M9", 298.082, 79.495], ["M9", 298.082, 83.495], ["M9", 302.082, 71.495], ["M9", 302.082, 75.495], ["M9", 302.082, 79.495], ["M9", 302.082, 83.495], ["M9", 306.082, 71.495], ["M9", 306.082, 75.495], ["M9", 306.082, 79.495], ["M9", 306.082, 83.495], ["M9", 310.082, 71.495], ["M9", 310.082, 75.495], ["M9", 310.082, 79.495], ["M9", 310.082, 83.495],
  ["M9", 298.082, 121.495], ["M9", 298.082, 125.495], ["M9", 298.082, 129.495], ["M9", 298.082, 133.495], ["M9", 302.082, 121.495], ["M9", 302.082, 125.495], ["M9", 302.082, 129.495], ["M9", 302.082, 133.495], ["M9", 306.082, 121.495], ["M9", 306.082, 125.495], ["M9", 306.082, 129.495], ["M9", 306.082, 133.495], ["M9", 310.082, 121.495], ["M9", 310.082, 125.495], ["M9", 310.082, 129.495], ["M9", 310.082, 133.495],
  ["M9", 298.082, 171.495], ["M9", 298.082, 175.495], ["M9", 298.082, 179.495], ["M9", 298.082, 183.495], ["M9", 302.082, 171.495], ["M9", 302.082, 175.495], ["M9", 302.082, 179.495], ["M9", 302.082, 183.495], ["M9", 306.082, 171.495], ["M9", 306.082, 175.495], ["M9", 306.082, 179.495], ["M9", 306.082, 183.495], ["M9", 310.082, 171.495], ["M9", 310.082, 175.495], ["M9", 310.082, 179.495], ["M9", 310.082, 183.495],
  ["M9", 298.082, 221.495], ["M9", 298.082, 225.495], ["M9", 298.082, 229.495], ["M9", 298.082, 233.495], ["M9", 302.082, 221.495], ["M9", 302.082, 225.495], ["M9", 302.082, 229.495], ["M9", 302.082, 233.495], ["M9", 306.082, 221.495], ["M9", 306.082, 225.495], ["M9", 306.082, 229.495], ["M9", 306.082, 233.495], ["M9", 310.082, 221.495], ["M9", 310.082, 225.495], ["M9", 310.082, 229.495], ["M9", 310.082, 233.495],
  ["M9", 350.082, 46.495], ["M9", 350.082, 50.495], ["M9", 350.082, 54.495], ["M9", 350.082, 58.495], ["M9", 354.082, 46.495], ["M9", 354.082, 50.495], ["M9", 354.082, 54.495], ["M9", 354.082, 58.495], ["M9", 358.082, 46.495], ["M9", 358.082, 50.495], ["M9", 358.082, 54.495], ["M9", 358.082, 58.495], ["M9", 362.082, 46.495], ["M9", 362.082, 50.495], ["M9", 362.082, 54.495], ["M9", 362.082, 58.495],
  ["M9", 350.082, 96.495], ["M9", 350.082, 100.495], ["M9", 350.082, 104.495], ["M9", 350.082, 108.495], ["M9", 354.082, 96.495], ["M9", 354.082, 100.495], ["M9", 354.082, 104.495], ["M9", 354.082, 108.495], ["M9", 358.082, 96.495], ["M9", 358.082, 100.495], ["M9", 358.082, 104.495], ["M9", 358.082, 108.495], ["M9", 362.082, 96.495], ["M9", 362.082, 100.495], ["M9", 362.082, 104.495], ["M9", 362.082, 108.495],
  ["M9", 350.082, 146.495], ["M9", 350.082, 150.495], ["M9", 350.082, 154.495], ["M9", 350.082, 158.495], ["M9", 354.082, 146.495], ["M9", 354.082, 150.495], ["M9", 354.082, 154.495], ["M9", 354.082, 158.495], ["M9", 358.082, 146.495], ["M9", 358.082, 150.495], ["M9", 358.082, 154.495], ["M9", 358.082, 158.495], ["M9", 362.082, 146.495], ["M9", 362.082, 150.495], ["M9", 362.082, 154.495], ["M9", 362.082, 158.495],
  ["M9", 350.082, 196.495], ["M9", 350.082, 200.495], ["M9", 350.082, 204.495], ["M9", 350.082, 208.495], ["M9", 354.082, 196.495], ["M9", 354.082, 200.495], ["M9", 354.082, 204.495], ["M9", 354.082, 208.495], ["M9", 358.082, 196.495], ["M9", 358.082, 200.495], ["M9", 358.082, 204.495], ["M9", 358.082, 208.495], ["M9", 362.082, 196.495], ["M9", 362.082, 200.495], ["M9", 362.082, 204.495], ["M9", 362.082, 208.495],
  ["M9", 350.082, 246.495], ["M9", 350.082, 250.495], ["M9", 350.082, 254.495], ["M9", 350.082, 258.495], ["M9", 354.082, 246.495], ["M9", 354.082, 250.495], ["M9", 354.082, 254.495], ["M9", 354.082, 258.495], ["M9", 358.082, 246.495], ["M9", 358.082, 250.495], ["M9", 358.082, 254.495], ["M9", 358.082, 258.495], ["M9", 362.082, 246.495], ["M9", 362.082, 250.495], ["M9", 362.082, 254.495], ["M9", 362.082, 258.495],
  ["M9", 398.082, 21.495], ["M9", 398.082, 25.495], ["M9", 398.082, 29.495], ["M9", 398.082, 33.495], ["M9", 402.082, 21.495], ["M9", 402.082, 25.495], ["M9", 402.082, 29.495], ["M9", 402.082, 33.495], ["M9", 406.082, 21.495], ["M9", 406.082, 25.495], ["M9", 406.082, 29.495], ["M9", 406.082, 33.495], ["M9", 410.082, 21.495], ["M9", 410.082, 25.495], ["M9", 410.082, 29.495], ["M9", 410.082, 33.495],
  ["M9", 398.082, 71.495], ["M9", 398.082, 75.495], ["M9", 398.082, 79.495], ["M9", 398.082, 83.495], ["M9", 402.082, 71.495], ["M9", 402.082, 75.495], ["M9", 402.082, 79.495], ["M9", 402.082, 83.495], ["M9", 406.082, 71.495], ["M9", 406.082, 75.495], ["M9", 406.082, 79.495], ["M9", 406.082, 83.495], ["M9", 410.082, 71.495], ["M9", 410.082, 75.495], ["M9", 410.082, 79.495], ["M9", 410.082, 83.495],
  ["M9", 398.082, 121.495], ["M9", 398.082, 125.495], ["M9", 398.082, 129.495], ["M9", 398.082, 133.495], ["M9", 402.082, 121.495], ["M9", 402.082, 125.495], ["M9", 402.082, 129.495], ["M9", 402.082, 133.495], ["M9", 406.082, 121.495], ["M9", 406.082, 125.495], ["M9", 406.082, 129.495], ["M9", 406.082, 133.495], ["M9", 410.082, 121.495], ["M9", 410.082, 125.495], ["M9", 410.082, 129.495], ["M9", 410.082, 133.495],
  ["M9", 398.082, 171.495], ["M9", 398.082, 175.495], ["M9", 398.082, 179.495], ["M9", 398.082, 183.495], ["M9", 402.082, 171.495], ["M9", 402.082, 175.495], ["M9", 402.082, 179.495], ["M9", 402.082, 183.495], ["M9", 406.082, 171.495], ["M9", 406.082, 175.495], ["M9", 406.082, 179.495], ["M9", 406.082, 183.495], ["M9", 410.082, 171.495], ["M9", 410.082, 175.495], ["M9", 410.082, 179.495], ["M9", 410.082, 183.495],
  ["M9", 398.082, 221.495], ["M9", 398.082, 225.495], ["M9", 398.082, 229.495], ["M9", 398.082, 233.495], ["M9", 402.082, 221.495], ["M9", 402.082, 225.495], ["M9", 402.082, 229.495], ["M9", 402.082, 233.495], ["M9", 406.082, 221.495], ["M9", 406.082, 225.495], ["M9", 406.082, 229.495], ["M9", 406.082, 233.495], ["M9", 410.082, 221.495], ["M9", 410.082, 225.495], ["M9", 410.082, 229.495], ["M9", 410.082, 233.495],
  ["M9", 450.082, 46.495], ["M9", 450.082, 50.495], ["M9", 450.082, 54.495], ["M9", 450.082, 58.495], ["M9", 454.082, 46.495], ["M9", 454.082, 50.495], ["M9", 454.082, 54.495], ["M9", 454.082, 58.495], ["M9", 458.082, 46.495], ["M9", 458.082, 50.495], ["M9", 458.082, 54.495], ["M9", 458.082, 58.495], ["M9", 462.082, 46.495], ["M9", 462.082, 50.495], ["M9", 462.082, 54.495], ["M9", 462.082, 58.495],
  ["M9", 450.082, 96.495], ["M9", 450.082, 100.495], ["M9", 450.082, 104.495], ["M9", 450.082, 108.495], ["M9", 454.082, 96.495], ["M9", 454.082, 100.495], ["M9", 454.082, 104.495], ["M9", 454.082, 108.495], ["M9", 458.082, 96.495], ["M9", 458.082, 100.495], ["M9", 458.082, 104.495], ["M9", 458.082, 108.495], ["M9", 462.082, 96.495], ["M9", 462.082, 100.495], ["M9", 462.082, 104.495], ["M9", 462.082, 108.495],
  ["M9", 450.082, 146.495], ["M9", 450.082, 150.495], ["M9", 450.082, 154.495], ["M9", 450.082, 158.495], ["M9", 454.082, 146.495], ["M9", 454.082, 150.495], ["M9", 454.082, 154.495], ["M9", 454.082, 158.495], ["M9", 458.082, 146.495], ["M9", 458.082, 150.495], ["M9", 458.082, 154.495], ["M9", 458.082, 158.495], ["M9", 462.082, 146.495], ["M9", 462.082, 150.495], ["M9", 462.082, 154.495], ["M9", 462.082, 158.495],
  ["M9", 450.082, 196.495], ["M9", 450.082, 200.495], ["M9", 450.082, 204.495], ["M9", 450.082, 208.495], ["M9", 454.082, 196.495], ["M9", 454.082, 200.495], ["M9", 454.082, 204.495], ["M9", 454.082, 208.495], ["M9", 458.082, 196.495], ["M9", 458.082, 200.495], ["M9", 458.082, 204.495], ["M9", 458.082, 208.495], ["M9", 462.082, 196.495], ["M9", 462.082, 200.495], ["M9", 462.082, 204.495], ["M9", 462.082, 208.495],
  ["M9", 450.082, 246.495], ["M9", 450.082, 250.495], ["M9", 450.082, 254.495], ["M9", 450.082, 258.495], ["M9", 454.082, 246.495], ["M9", 454.082, 250.495], ["M9", 454.082, 254.495], ["M9", 454.082, 258.495], ["M9", 458.082, 246.495], ["M9", 458.082, 250.495], ["M9", 458.082, 254.495], ["M9", 458.082, 258.495], ["M9", 462.082, 246.495], ["M9", 462.082, 250.495], ["M9", 462.082, 254.495], ["M9", 462.082, 258.495],
  ["M9", 498.082, 21.495], ["M9", 498.082, 25.495], ["M9", 498.082, 29.495], ["M9", 498.082, 33.495], ["M9", 502.082, 21.495], ["M9", 502.082, 25.495], ["M9", 502.082, 29.495], ["M9", 502.082, 33.495], ["M9", 506.082, 21.495], ["M9", 506.082, 25.495], ["M9", 506.082, 29.495], ["M9", 506.082, 33.495], ["M9", 510.082, 21.495], ["M9", 510.082, 25.495], ["M9", 510.082, 29.495], ["M9", 510.082, 33.495],
  ["M9", 498.082, 71.495], ["M9", 498.082, 75.495], ["M9", 498.082, 79.495], ["M9", 498.082, 83.495], ["M9", 502.082, 71.495], ["M9", 502.082, 75.495], ["M9", 502.082, 79.495], ["M9", 502.082, 83.495], ["M9", 506.082, 71.495], ["M9", 506.082, 75.495], ["M9", 506.082, 79.495], ["M9", 506.082, 83.495], ["M9", 510.082, 71.495], ["M9", 510.082, 75.495], ["M9", 510.082, 79.495], ["M9", 510.082, 83.495],
  ["M9", 498.082, 121.495], ["M9", 498.082, 125.495], ["M9", 498.082, 129.495], ["M9", 498.082, 133.495], ["M9", 502.082, 121.495], ["M9", 502.082, 125.495], ["M9", 502.082, 129.495], ["M9", 502.082, 133.495], ["M9", 506.082, 121.495], ["M9", 506.082, 125.495], ["M9", 506.082, 129.495], ["M9", 506.082, 133.495], ["M9", 510.082, 121.495], ["M9", 510.082, 125.495], ["M9", 510.082, 129.495], ["M9", 510.082, 133.495],
  ["M9", 498.082, 171.495], ["M9", 498.082, 175.495], ["M9", 498.082, 179.495], ["M9", 498.082, 183.495], ["M9", 502.082, 171.495], ["M9", 502.082, 175.495], ["M9", 502.082, 179.495], ["M9", 502.082, 183.495], ["M9", 506.082, 171.495], ["M9", 506.082, 175.495], ["M9", 506.082, 179.495], ["M9", 506.082, 183.495], ["M9", 510.082, 171.495], ["M9", 510.082, 175.495], ["M9", 510.082, 179.495], ["M9", 510.082, 183.495],
  ["M9", 498.082, 221.495], ["M9", 498.082, 225.495], ["M9", 498.082, 229.495], ["M9", 498.082, 233.495], ["M9", 502.082, 221.495], ["M9", 502.082, 225.495], ["M9", 502.082, 229.495], ["M9", 502.082, 233.495], ["M9", 506.082, 221.495], ["M9", 506.082, 225.495], ["M9", 506.082, 229.495], ["M9", 506.082, 233.495], ["M9", 510.082, 221.495], ["M9", 510.082, 225.495], ["M9", 510.082, 229.495], ["M9", 510.082, 233.495],
]
# end of power.sources
