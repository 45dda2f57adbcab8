# fdu_top flow settings

DESIGN = fdu_top
BUILD_DIR = build/flow_top
NUM_CORES = 12
PLATFORM = $(FLOW_HOME)/platforms/asap7

# Sources
# The tile is a macro here, so its RTL stays out of the top's synthesis, all but the files
# that both levels use.
DESIGN_JSON = design.json
TILE_DESIGN_JSON = designs/fdu_tile.json
SHARED_RTL_FILES = rtl/fdu_pkg.sv rtl/fdu_clock_gate.sv
TILE_RTL_FILES = $(filter-out $(SHARED_RTL_FILES),$(shell python3 scripts/design_files.py $(TILE_DESIGN_JSON)))
RTL_FILES ?= $(filter-out $(TILE_RTL_FILES),$(shell python3 scripts/design_files.py $(DESIGN_JSON)))
RTL_DEFINES = -D SYNTHESIS
SDC_FILES = constraints/fdu_top/flow.sdc

# Macros
# The tile's views come from its own flow (make views). Until they exist, TILE_VIEWS can
# point at the views of the placed tile (make top-tile-views-placed).
TILE_MASTER = fdu_tile
DENSITY_MASTER = fakeram_256x64
BUFFER_MASTER = fakeram_256x128
TILE_VIEWS ?= build/flow_tile/views
TILE_VIEWS_PLACED = build/flow_top/tile_views_placed
TILE_BUILD_DIR = build/flow_tile
TILE_SDC_FILES = constraints/fdu_tile/func.sdc
MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef $(TILE_VIEWS)/fdu_tile.lef
SRAM_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram_256x128.lib
MACRO_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/fdu_tile_ss.lib
MACRO_LIBS_SLOW = $(SRAM_LIBS) $(TILE_VIEWS)/fdu_tile_ss.lib
MACRO_LIBS_TYPICAL = $(SRAM_LIBS) $(TILE_VIEWS)/fdu_tile_tt.lib
MACRO_LIBS_FAST = $(SRAM_LIBS) $(TILE_VIEWS)/fdu_tile_ff.lib

# Synthesis
# The reset synchronizers need the kit's asynchronous-reset flop, so DFFASR stays usable.
VT_LIST = LVT SLVT
SYNTH_VT = LVT
CLOCK_PERIOD_PS = 1000
SYNTH_DRIVER = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF = 3.898
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# Floorplan
# Six tile cores of 89.64 um and five 10 um channels make a row of about 588 um. The
# column pitch of 99.64 um is rounded up to 99.684 um, a whole number of sites and M3 tracks,
# and the tile's outline is 91.80 um with its own 1.08 um margin, so outlines stand 7.884 um
# apart and the die is 5 x 99.684 + 91.80 + 2 x 1.08 = 592.38 um wide. The 2:1 die then
# leaves a band of 110.43 um (409 rows), which must hold an upright block buffer (84 um)
# with its halo and a row of cells each side.
TILE_CHANNEL_UM = 10
TILE_MARGIN_UM = 1.08
CORE_MARGIN_UM = 1.08
BAND_MIN_UM = 100
MACRO_HALO_UM = 2
SRAM_GAP_UM = 2
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Pins, as half widths of the spans at the centre of the north and south edges
NORTH_PIN_HALF_SPAN_UM = 12
SOUTH_PIN_HALF_SPAN_UM = 20

# Power grid, as strap width and pitch per rail in um
# M7 to M9 were widened until the floorplan's drop came under the 2% share with the SRAMs
# and tiles at their estimates. Over an SRAM, signals have only M5 to M7, so its own M5
# and M6 straps stay sparse: at 0.768 and 1.08 um pitches they took 56% of M5 and 53% of
# M6 there, and the detailed route did not converge over the SRAMs.
PDN_M7 = 0.544 2.7
PDN_M8 = 1.6 4.0
PDN_M9 = 1.6 4.0
PDN_SRAM_M5 = 0.216 2.7
PDN_SRAM_M6 = 0.288 5.4

# Bumps and drop
# Each tile counts 8 mW until it has its own workload power: report_power at TT on the
# synthesized tile (24,955 cells) gave 6.6 mW with the update inputs toggling in a
# quarter of the cycles, and the clock tree and wires add about a fifth.
BUMP_PITCH_UM = 50
BUMP_PAD_UM = 16
SOURCE_STEP_UM = 4
SUPPLY_V = 0.70
DENSITY_POWER_MW = 3.0
BUFFER_POWER_MW = 5.0
TILE_POWER_MW = 8.0

# Placement
# The column region holds the registers that drive the tiles, and the clock gate of their
# payload.
PLACE_DENSITY = 0.6
SLVT_MAX_PERCENT = 32
COLUMN_REGION_HEIGHT_UM = 30
COLUMN_REGION_CELLS = tile_rst_n_q|valid_q|value_q|factor_q|owner_q|entry_q|scale_q|clear_q|read_en_q|read_entry_q|u_payload_gate
SCAN_ENABLE_BUFFER = BUFx16f_ASAP7_75t_L
SCAN_ENABLE_TREE_BUFFER = BUFx12f_ASAP7_75t_L

# Clock tree, estimated on its own layer
CLOCK_WIRE_LAYER = M5
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_GATE_CLUSTER_SIZE = 4
CTS_GATE_CLUSTER_UM = 60
CTS_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CTS_SEGMENT_UM = 75
CTS_TILE_BUFFER = BUFx12f_ASAP7_75t_L
CTS_TILE_DRIVER_GAP_UM = 2
CTS_SRAM_BUFFER = BUFx8_ASAP7_75t_L
CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
CTS_LEAF_UM = 35
# Flops whose clock pins the leaf repair and the arrival means count: scan flops, the plain
# scan head and tail registers, and the reset synchronizers
CTS_REGISTER_PATTERN = ^(SDFH|DFF)
# A scan head or tail register further than CTS_PLAIN_LEAF_UM from its leaf gets a buffer,
# and one later than the mean of them all by CTS_PLAIN_LATE_PS moves to a leaf within
# CTS_PLAIN_MOVE_UM (cts.tcl)
CTS_PLAIN_LEAF_UM = 75
CTS_PLAIN_LATE_PS = 30
CTS_PLAIN_MOVE_UM = 75
CTS_FEED_UM = 100
# Hold margin at the tree: at 10 ps, p-r10 read +9.6 ps here and -5.4 ps routed at FF
# (ring stage data across the two halves of the tree, density write data into an SRAM). At
# 22 ps the repair stops at +16 ps and the global route reads +11.9 ps on internal paths
# (trial on p-r10's placement).
HOLD_MARGIN_PS = 22
CTS_SLEW_MARGIN_PCT = 35
CTS_SETUP_MARGIN_PS = 30
# Outputs are repaired this far inside their budgets after the tree (flow.sdc)
CTS_OUTPUT_MARGIN_PS = 30
# Every scan link between the gated and ungated trees needs hold buffers at FF, which came
# to about 6,000 in a band of 57,000 um2 that is 4% filled: the stock limit of 20% of the
# instances stopped repair (RSZ-0060).
HOLD_BUFFER_PERCENT = 40

# Routing and fill
# The tiles' clock pins are on M3 under the tile's M4 obstruction, so clocks may use M2 up.
CLOCK_MIN_ROUTING_LAYER = M2
# Share of each layer's tracks that global routing leaves free for the detailed router
GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.15 M5 0.15 M6 0.15 M7 0.15
FILL_CELLS = $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
ROUTED_IMAGE_WIDTH = 1000

# Scan
# Chains 0 to 29 run through the tiles and are joined in the RTL, each between a head and a
# tail register that stays a plain flop and stands at its tile pin. The top's own flops make
# chains 30 to 32 on clk and 33 on cfg_clk, given as clock, first chain and count.
SCAN_FLOP_PATTERN = ^SDFH
SCAN_TILE_CHAINS = 30
SCAN_PLAIN_FLOPS = ^scan_(head|tail)_q
SCAN_TOP_CHAINS = clk 30 3 cfg_clk 33 1
SCAN_MAX_LENGTH = 1600
SCAN_SYNC_FIRST_STAGE = ^u_\w+_sync\.meta\y

# Once the clock tree is built, scan_restitch.tcl takes each chain leaf by leaf, in a U
# through rows of SCAN_LEAF_BAND_UM, and puts a lock-up latch on a link between two leaves
# where the capture clock can come more than SCAN_LOCKUP_PS after the launch clock, shared
# path aside. A link within one leaf holds by about 20 ps at FF (the median on the clock-tree
# database of p-r6, 12.7 ps at worst). A capture clock 10 ps later leaves less than
# HOLD_MARGIN_PS of that, and hold repair would buffer the link, where one latch covers any
# lateness up to half a period.
SCAN_LEAF_BAND_UM = 10
SCAN_LOCKUP_PS = 10
SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L

# Final stage source
# The ECO's incremental route did not fit the top: on p-r8's routed database its first round
# changed 1,295 nets, and the detailed router's first pass alone had run 36 minutes at four
# threads (4,024 markers at 90%) when it was stopped. The final stage reads the detailed
# route, and make top-eco stays available.
FINAL_SOURCE = routed
