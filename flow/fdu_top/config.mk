# fdu_top flow settings

DESIGN = fdu_top
BUILD_DIR = build/flow_top
NUM_CORES = 8
PLATFORM = $(FLOW_HOME)/platforms/asap7

# Sources
# The tile is a macro here, so its RTL stays out of the top's synthesis.
DESIGN_JSON = design.json
RTL_FILES ?= $(filter-out rtl/fdu_tile.sv,$(shell python3 scripts/design_files.py $(DESIGN_JSON)))
RTL_DEFINES = -D SYNTHESIS
SDC_FILES = constraints/fdu_top/func.sdc

# Macros
# The tile's views come from its own flow (make views). Until they exist, TILE_VIEWS can
# point at a folder with fdu_tile.lef and fdu_tile_{ss,tt,ff}.lib of the same ports.
TILE_MASTER = fdu_tile
DENSITY_MASTER = fakeram_256x64
BUFFER_MASTER = fakeram_256x128
TILE_VIEWS ?= build/flow_tile/views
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
SYNTH_ARGS =
SYNTH_DRIVER = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF = 3.898
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# Floorplan
# Six tiles and five 10 um channels set the width, and the 2:1 die sets the band, which
# must hold an upright block buffer (84 um) with its halo and a row of cells each side.
TILE_CHANNEL_UM = 10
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
# M7 to M9 and the SRAMs' own M5 and M6 were widened until the floorplan's drop came
# under the 2% share with the SRAMs and tiles at their estimates.
PDN_M7 = 0.544 2.7
PDN_M8 = 1.6 4.0
PDN_M9 = 1.6 4.0
PDN_SRAM_M5 = 0.216 0.768
PDN_SRAM_M6 = 0.288 1.08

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
PLACE_DENSITY = 0.6
SLVT_MAX_PERCENT = 32
CLOCK_WIRE_LAYER = M5
