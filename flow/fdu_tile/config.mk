# fdu_tile flow settings

DESIGN = fdu_tile
BUILD_DIR = build/flow_tile
# Two tile runs fit the machine side by side at 7 threads each; results repeat at a fixed count
NUM_CORES = 7

# Sources
DESIGN_JSON = designs/fdu_tile.json
RTL_FILES = $(shell python3 scripts/design_files.py $(DESIGN_JSON))
RTL_DEFINES = -D SYNTHESIS
SDC_FILES = constraints/fdu_tile/flow.sdc

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. SLVT is held to a third of the
# cells in placement, so ABC maps on LVT alone and repair moves critical cells up.
VT_LIST = LVT SLVT
SYNTH_VT = LVT
SYNTH_ARGS = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# The prefix adders are mapped on their own. In a flat netlist ABC relaxed them to
# carry chains as long as the slowest cone of the tile, and the merge missed by 57 ps.
SYNTH_KEEP_MODULES = fdu_prefix_adder
SYNTH_DRIVER = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF = 3.898
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*

# Floorplan
# The core is square, 89.64 um (332 rows), for 60% utilization in the routed tile. The
# first core of 84.24 um was sized from the first synthesis (3,942 um2 with scan flops).
# After the stage balance the tile had 4,731 um2 at global route, 67% of that core, and its
# detailed route stopped at 9,493 violations after three passes (runs/tile-route-density).
# Hold buffers after routing are taken as 1.5% more: 4,731 x 1.015 / 0.60 = 8,003 um2.
CORE_WIDTH = 89.64
CORE_HEIGHT = 89.64
CORE_MARGIN = 1.08
SIGNAL_PIN_LAYER = M3
SIGNAL_PIN_EDGE = south
SUPPLY_PIN_LAYER = M5
UTILIZATION_TARGET = 60
UTILIZATION_TOLERANCE = 5
KEEPOUTS = 0
MACROS = 0
MACRO_ORIENTATIONS =
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
FLOORPLAN_TCL = flow/fdu_tile/floorplan.tcl
PINS_TCL = flow/fdu_tile/pins.tcl
PDN_TCL = flow/fdu_tile/pdn.tcl

# Scan
SCAN_CHAINS = 5
SCAN_MAX_LENGTH = 1600
SCAN_FLOP_PATTERN = ^SDFH
PLAIN_FLOP_PATTERN = ^(DFF|DHL|DLL|SDFL)
SCAN_SWAP_TCL = flow/fdu_tile/scan_swap.tcl
SCAN_STITCH_TCL = flow/fdu_tile/scan_stitch.tcl

# Placement
PLACE_DENSITY = 0.60
SLVT_MAX_PERCENT = 32
PLACE_REPAIR_TIMING = 1
# Padding in sites on each side of every cell: GPL_PAD_SITES for the global placer,
# CELL_PAD_SITES for every legalization after it. Without padding the routed tile kept
# 60 to 80 violations on M2 and M3 after 20 detailed-route passes, end-of-line keep-outs
# and spacing between abutted cells' pins (runs/tile-route-density.rst).
GPL_PAD_SITES = 2
CELL_PAD_SITES = 1

# Clock tree
CLOCK_WIRE_LAYER = M5
# Root and branches, then leaves and the buffers in the place of a gate. The tree is in
# SLVT, which took 5 to 6 ps off each of its five cells at SS.
CTS_BUFFERS = BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
HOLD_MARGIN_PS = 10
CTS_TCL = flow/fdu_tile/cts.tcl

# Routing
# Tracks held back per layer in global route (M2 carries the rails and pin access)
GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.15 M5 0.15
# Repair margins over the global route's estimate. Every pin that ended over 320 ps after
# detailed routing of t-rt5 read at least 211 ps at global route, and the endpoints under
# +60 ps at global route lost 28 ps in the median (runs/eco-incremental.rst).
GRT_SLEW_MARGIN_PCT = 35
GRT_SETUP_MARGIN_PS = 30
DR_END_ITER = 64

# ECO on the routed tile: clock drivers upsized where a clock pin's slew passes
# ECO_CLOCK_SLEW_PS at SS, and repair with margins over the flow's extraction.
# The slew margin stays small here, as the one that slew needs is taken at global route.
# With 35% the ECO put 199 buffers into the routed tile of t-rt5, and the incremental
# route still had 256 markers after eleven passes (runs/eco-incremental.rst).
ECO_CLOCK_SLEW_PS = 50
ECO_SLEW_MARGIN_PCT = 15
ECO_SETUP_MARGIN_PS = 15

# Final stage: the accumulate loop's and the merge's paths under FINAL_STAGE_FLOOR_PS at SS
# take SLVT cells, keeping every wire and the ports' cones (flow/lib/final.tcl). The flat
# stage table allows 150 ps between stages and the lanes' worst stage held by 190.3 ps on
# t-rt9r, while the top's best held by 263.9 ps; 130 ps leaves 16 ps over the 113.9 ps that
# the top's best needs.
FINAL_STAGE_FLOOR_PS = 130
FINAL_STAGE_ENDPOINTS = ^(u_merge\.g_payload|u_accumulator\.(g_entry|g_written|written_valid|pending))
FINAL_SWAP_HOLD_PS = 15

# Hand-off views
# They are timed with the functional constraints and scan_en released, so that the top's
# shift mode has the scan arcs through the tile.
VIEW_SDC_FILES = constraints/fdu_tile/func.sdc
VIEW_RELEASED_PORTS = scan_en
