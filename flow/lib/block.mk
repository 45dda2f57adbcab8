# Stages of one block, run as: make -f flow/lib/block.mk BLOCK=fdu_tile place
#
# A stage is redone when the digest of its inputs changes: each .digest file holds
# the hashes of the stage's files and settings, and is rewritten only when they differ.

ifeq ($(BLOCK),)
$(error BLOCK is not set)
endif

FLOW_LIB = flow/lib
BLOCK_DIR = flow/$(BLOCK)
include $(BLOCK_DIR)/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -e -c
.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:

B = $(BUILD_DIR)
LOGS = $(B)/logs
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# digest FILES, SETTINGS
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@cmp -s $@.new $@ || mv -f $@.new $@
	@rm -f $@.new
endef

# run TOOL-COMMAND, LOG
define run
	@mkdir -p $(LOGS)
	@echo "$(BLOCK): $(notdir $(2))"
	@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	  echo "$(BLOCK): $(notdir $(2)) took $$(( $$(date +%s) - start )) s"
endef

COMMON_TCL = $(FLOW_LIB)/platform.tcl $(FLOW_LIB)/open.tcl
PLATFORM_SETTINGS = FLOW_HOME VT_LIST DONT_USE_CELLS

.PHONY: synth floorplan place cts groute route eco final gds views FORCE
synth: $(B)/synth/$(DESIGN).v
floorplan: $(B)/floorplan.odb
place: $(B)/placed.odb
cts: $(B)/cts.odb
groute: $(B)/global_routed.odb
route: $(B)/routed.odb
final: $(B)/final.odb
gds: $(B)/final.gds

# Synthesis
SYNTH_SETTINGS = $(PLATFORM_SETTINGS) DESIGN RTL_DEFINES SYNTH_VT SYNTH_ARGS \
  SYNTH_KEEP_MODULES SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_BUFFER TIEHI_CELL TIELO_CELL

$(B)/synth.digest: FORCE
	@test -n "$(RTL_FILES)" || { echo "$(BLOCK): no RTL files"; exit 1; }
	$(call digest,$(RTL_FILES) $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl,$(SYNTH_SETTINGS))

$(B)/synth/$(DESIGN).v: $(B)/synth.digest
	@mkdir -p $(B)/synth
	$(call run,env TMPDIR=/tmp STAGE_DIR=$(B)/synth yosys -c $(FLOW_LIB)/synth.tcl,synth)
	@grep -E "Number of cells|Chip area" $(B)/synth/stat.rpt | tail -2

# Floorplan, power grid and scan flops
FLOORPLAN_FILES = $(B)/synth/$(DESIGN).v $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/floorplan.tcl \
  $(FLOW_LIB)/scan.tcl $(FLOORPLAN_TCL) $(PINS_TCL) $(PDN_TCL) $(SCAN_SWAP_TCL)
FLOORPLAN_SETTINGS = $(PLATFORM_SETTINGS) DESIGN CORE_WIDTH CORE_HEIGHT CORE_MARGIN SIGNAL_PIN_LAYER \
  SUPPLY_PIN_LAYER SCAN_CHAINS TAP_CELL TAP_DISTANCE CLOCK_WIRE_LAYER

$(B)/floorplan.digest: $(B)/synth/$(DESIGN).v FORCE
	$(call digest,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS))

$(B)/floorplan.odb: $(B)/floorplan.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/floorplan.tcl,floorplan)
	@cat $(B)/reports/floorplan.figures | tr '\n' ' '; echo

# Global and detailed placement, scan stitch, repair
PLACE_FILES = $(B)/floorplan.odb $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/place.tcl $(FLOW_LIB)/scan.tcl \
  $(SCAN_STITCH_TCL)
PLACE_SETTINGS = $(PLATFORM_SETTINGS) PLACE_DENSITY SLVT_MAX_PERCENT SCAN_CHAINS SCAN_MAX_LENGTH \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_WIRE_LAYER PLACE_REPAIR_TIMING GPL_PAD_SITES CELL_PAD_SITES

$(B)/place.digest: $(B)/floorplan.odb FORCE
	$(call digest,$(PLACE_FILES),$(PLACE_SETTINGS))

$(B)/placed.odb: $(B)/place.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/place.tcl,place)
	@cat $(B)/reports/place.figures | tr '\n' ' '; echo

# Clock tree and repair
CTS_FILES = $(B)/placed.odb $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/fanout_tree.tcl $(CTS_TCL)
CTS_SETTINGS = $(PLATFORM_SETTINGS) CTS_BUFFERS CLOCK_WIRE_LAYER HOLD_MARGIN_PS CELL_PAD_SITES

$(B)/cts.digest: $(B)/placed.odb FORCE
	$(call digest,$(CTS_FILES),$(CTS_SETTINGS))

$(B)/cts.odb: $(B)/cts.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/cts.tcl,cts)
	@cat $(B)/reports/cts.figures | tr '\n' ' '; echo

# Global routing and repair
GROUTE_FILES = $(B)/cts.odb $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/parasitics.tcl
GROUTE_SETTINGS = $(PLATFORM_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN_PS \
  GRT_LAYER_ADJUSTMENTS GRT_SLEW_MARGIN_PCT GRT_SETUP_MARGIN_PS CELL_PAD_SITES

$(B)/groute.digest: $(B)/cts.odb FORCE
	$(call digest,$(GROUTE_FILES),$(GROUTE_SETTINGS))

$(B)/global_routed.odb: $(B)/groute.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/route.tcl,groute)
	@cat $(B)/reports/global_route_repaired.figures | tr '\n' ' '; echo

# Detailed routing
ROUTE_FILES = $(B)/global_routed.odb $(COMMON_TCL) $(FLOW_LIB)/detail_route.tcl $(FLOW_LIB)/parasitics.tcl
ROUTE_SETTINGS = $(PLATFORM_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER DR_END_ITER CELL_PAD_SITES

$(B)/route.digest: $(B)/global_routed.odb FORCE
	$(call digest,$(ROUTE_FILES),$(ROUTE_SETTINGS))

$(B)/routed.odb: $(B)/route.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/detail_route.tcl,route)
	@cat $(B)/reports/route.figures | tr '\n' ' '; echo

# Repair of the last violations on the routed database, where the block has an ECO script
ECO_TCL ?= $(wildcard $(BLOCK_DIR)/eco.tcl)
ifneq ($(ECO_TCL),)
FINAL_SOURCE = eco
ECO_FILES = $(B)/routed.odb $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/parasitics.tcl $(FLOW_LIB)/eco.tcl $(ECO_TCL)
ECO_SETTINGS = $(PLATFORM_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_MARGIN_PS CELL_PAD_SITES \
  ECO_CLOCK_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_SETUP_MARGIN_PS

$(B)/eco.digest: $(B)/routed.odb FORCE
	$(call digest,$(ECO_FILES),$(ECO_SETTINGS))

$(B)/eco.odb: $(B)/eco.digest
	$(call run,$(OPENROAD) $(ECO_TCL),eco)
	@cat $(B)/reports/eco.figures | tr '\n' ' '; echo
else
FINAL_SOURCE = routed
endif
eco: $(B)/$(FINAL_SOURCE).odb

# Fill, netlist, DEF and extracted figures
# Each threshold flavour in the block needs fill of its own implant.
FILL_CELLS ?= $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
FINAL_FILES = $(B)/$(FINAL_SOURCE).odb $(SDC_FILES) $(COMMON_TCL) $(FLOW_LIB)/final.tcl $(FLOW_LIB)/parasitics.tcl
FINAL_SETTINGS = $(PLATFORM_SETTINGS) FINAL_SOURCE FILL_CELLS TAP_CELL FINAL_STAGE_FLOOR_PS FINAL_STAGE_ENDPOINTS FINAL_SWAP_HOLD_PS

$(B)/final.digest: $(B)/$(FINAL_SOURCE).odb FORCE
	$(call digest,$(FINAL_FILES),$(FINAL_SETTINGS))

$(B)/final.odb: $(B)/final.digest
	$(call run,$(OPENROAD) $(FLOW_LIB)/final.tcl,final)
	@cat $(B)/reports/final.figures | tr '\n' ' '; echo

# GDS, streamed from the final DEF
# The GDS and the views, like the stages, are redone when their inputs' content changes, not
# their dates, so that a fresh checkout beside a build does not write them again.
$(B)/gds.digest: $(B)/final.odb FORCE
	$(call digest,$(B)/final.def $(FLOW_LIB)/gds.py,DESIGN)

$(B)/final.gds: $(B)/gds.digest
	$(call run,$(PYTHON_EXE) $(FLOW_LIB)/gds.py $(DESIGN) $(B)/final.def $(B)/final.partial.gds,gds)
	@mv -f $(B)/final.partial.gds $@

# Hand-off views: abstract, Liberty at each corner, netlist, parasitics and GDS
VIEWS = $(B)/views
VIEW_CORNERS = SS TT FF
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(shell echo $(corner) | tr A-Z a-z).lib)

VIEW_SDC_FILES ?= $(SDC_FILES)
VIEW_RELEASED_PORTS ?=
$(B)/views.digest: $(B)/final.odb FORCE
	$(call digest,$(B)/final.odb $(FLOW_LIB)/views.tcl $(FLOW_LIB)/platform.tcl $(VIEW_SDC_FILES),VIEW_RELEASED_PORTS VIEW_CORNERS)

$(VIEWS)/$(DESIGN)_%.lib: $(B)/views.digest
	@mkdir -p $(VIEWS)
	$(call run,env VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) $(FLOW_LIB)/views.tcl,views_$*)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_ss.lib
	@test -f $@

$(VIEWS)/$(DESIGN).v: $(B)/final.odb
	@mkdir -p $(VIEWS)
	cp $(B)/final.v $@

$(VIEWS)/$(DESIGN).spef: $(B)/final.odb
	@mkdir -p $(VIEWS)
	cp $(B)/final.spef $@

$(VIEWS)/$(DESIGN).gds: $(B)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_LIBS) $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds

FORCE:
