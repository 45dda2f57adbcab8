# fdu_top make targets
#
# The root Makefile includes this file for the top-* targets, which run the stages in a
# make of their own, so that the top's settings never mix with another block's.

TOP_TARGETS = top-tile-views-placed top-synth top-floorplan top-ir top-sources top-place top-ir-placed \
  top-cts top-groute top-route top-eco top-final top-gds top-image top-routed-image top-early top-signoff

ifndef TOP_FLOW

# The early run takes the placed tile's views, which CI can build, in place of the tile's own.
top-early: TOP_MAKE_ARGS = TILE_VIEWS=build/flow_top/tile_views_placed

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	$(MAKE) --no-print-directory -f flow/fdu_top/top.mk TOP_FLOW=1 $(TOP_MAKE_ARGS) $@

else

include flow/fdu_top/config.mk

FLOW_LIB = flow/lib
TOP_DIR = flow/fdu_top
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -e -c
.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:

B = $(BUILD_DIR)
LOGS = $(B)/logs
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
COMMON_TCL = $(FLOW_LIB)/platform.tcl $(FLOW_LIB)/open.tcl $(TOP_DIR)/views.tcl $(TOP_DIR)/config.mk

# digest FILES, SETTINGS
# A stage is redone when the hashes of its files or its settings change, not their dates.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new
	@cmp -s $@.new $@ || mv -f $@.new $@
	@rm -f $@.new
endef

# run TOOL-COMMAND, LOG
define run
	@mkdir -p $(LOGS)
	@echo "$(DESIGN): $(2)"
	@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	  echo "$(DESIGN): $(2) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: $(TOP_TARGETS)
top-synth: $(B)/synth/$(DESIGN).v
top-floorplan: $(B)/floorplan.odb
top-place: $(B)/placed.odb
top-cts: $(B)/cts.odb
top-groute: $(B)/global_routed.odb
top-route: $(B)/routed.odb
top-eco: $(B)/eco.odb
top-final: $(B)/final.odb
top-gds: $(B)/final.gds
top-ir: $(B)/ir_floorplan/VDD.voltage.csv $(B)/ir_floorplan/VSS.voltage.csv
top-ir-placed: $(B)/ir_placed/VDD.voltage.csv $(B)/ir_placed/VSS.voltage.csv
top-image: $(B)/fdu_top_placed.png
top-routed-image: runs/fdu_top_routed.png

# Views of the placed tile
# They stand in for the tile's own hand-off views until those exist, and serve CI, which
# places the tile but does not route it.
TILE_VIEWS_PLACED_FILES = $(foreach corner,ss tt ff,$(TILE_VIEWS_PLACED)/$(TILE_MASTER)_$(corner).lib) \
  $(TILE_VIEWS_PLACED)/$(TILE_MASTER).lef
top-tile-views-placed: $(TILE_VIEWS_PLACED_FILES)

$(TILE_BUILD_DIR)/placed.odb:
	$(MAKE) --no-print-directory -f $(FLOW_LIB)/block.mk BLOCK=$(TILE_MASTER) place

# The tile's hand-off views, which its own make brings up to date first
TILE_VIEW_FILES = $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE_MASTER)_$(corner).lib) \
  $(foreach kind,lef gds v spef,$(TILE_VIEWS)/$(TILE_MASTER).$(kind))
ifeq ($(TILE_VIEWS),$(TILE_BUILD_DIR)/views)
$(TILE_VIEW_FILES): tile-views-current
	@test -f $@

.PHONY: tile-views-current
tile-views-current:
	$(MAKE) --no-print-directory -f $(FLOW_LIB)/block.mk BLOCK=$(TILE_MASTER) views
endif

$(TILE_VIEWS_PLACED)/$(TILE_MASTER)_%.lib: $(TILE_BUILD_DIR)/placed.odb $(TOP_DIR)/tile_views.tcl $(TILE_SDC_FILES)
	$(call run,env VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) $(TOP_DIR)/tile_views.tcl,tile_views_$*)

$(TILE_VIEWS_PLACED)/$(TILE_MASTER).lef: $(TILE_VIEWS_PLACED)/$(TILE_MASTER)_ss.lib
	@test -f $@

# Synthesis, with the tiles and SRAMs as macros
# The tile's Liberty gives only the cell's ports here, so a new view of the same ports does
# not redo synthesis.
$(B)/synth.digest: FORCE | $(MACRO_LIBS)
	$(call digest,$(RTL_FILES) $(TOP_DIR)/synth.tcl $(FLOW_LIB)/platform.tcl,RTL_DEFINES SYNTH_VT DONT_USE_CELLS)

$(B)/synth/$(DESIGN).v: $(B)/synth.digest
	@mkdir -p $(B)/synth
	$(call run,env TMPDIR=/tmp STAGE_DIR=$(B)/synth yosys -c $(TOP_DIR)/synth.tcl,synth)
	@grep -E "cells$$|Chip area" $(B)/synth/stat.rpt | tail -2

# Die, macros, taps, power grid, pins and scan flops
NETLIST = $(B)/synth/$(DESIGN).v
FLOORPLAN_FILES = $(NETLIST) $(COMMON_TCL) $(MACRO_LEFS) $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/macros.tcl \
  $(TOP_DIR)/pdn.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/scan_swap.tcl $(FLOW_LIB)/scan.tcl
$(B)/floorplan.digest: $(NETLIST) $(MACRO_LEFS) FORCE
	$(call digest,$(FLOORPLAN_FILES))

$(B)/floorplan.odb: $(B)/floorplan.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/floorplan.tcl,floorplan)
	@grep -E "^Die |^scan:" $(LOGS)/floorplan.log

# Static drop, one net a run
IR_FILES = $(TOP_DIR)/ir_estimate.tcl $(TOP_DIR)/bumps.tcl $(SDC_FILES)

$(B)/ir_floorplan/%.voltage.csv: $(B)/floorplan.odb $(IR_FILES)
	$(call run,env IR_STAGE=floorplan IR_NET=$* $(OPENROAD) $(TOP_DIR)/ir_estimate.tcl,ir_floorplan_$*)
	@grep -a -E "Percentage drop|Worstcase IR" $(LOGS)/ir_floorplan_$*.log

$(B)/ir_placed/%.voltage.csv: $(B)/placed.odb $(IR_FILES)
	$(call run,env IR_STAGE=placed IR_NET=$* $(OPENROAD) $(TOP_DIR)/ir_estimate.tcl,ir_placed_$*)
	@grep -a -E "Percentage drop|Worstcase IR" $(LOGS)/ir_placed_$*.log

# Bump feed areas in the sign-off configuration
top-sources: $(B)/floorplan.odb $(TOP_DIR)/sources.tcl $(TOP_DIR)/bumps.tcl
	$(call run,env SIGNOFF_CONFIG=signoff/fdu_top.toml $(OPENROAD) $(TOP_DIR)/sources.tcl,sources)

# The stages below read the functional SDC through the flow's SDC, so it counts in their digests
STAGE_INPUTS = $(SDC_FILES) constraints/fdu_top/func.sdc

# Global placement, scan stitch, detailed placement, repair
PLACE_FILES = $(B)/floorplan.odb $(COMMON_TCL) $(STAGE_INPUTS) $(TOP_DIR)/place.tcl $(TOP_DIR)/scan_stitch.tcl \
  $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/fanout_tree.tcl $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
PLACE_SETUP_MARGIN_PS ?= 40
$(B)/place.digest: $(B)/floorplan.odb FORCE
	$(call digest,$(PLACE_FILES),PLACE_SETUP_MARGIN_PS)

$(B)/placed.odb: $(B)/place.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/place.tcl,place)
	@cat $(B)/reports/place.figures | tr '\n' ' '; echo
	@grep -E "^Standard cells|^scan:" $(LOGS)/place.log

# Clock tree, then repair at both corners against the built tree
CTS_FILES = $(B)/placed.odb $(COMMON_TCL) $(STAGE_INPUTS) $(TOP_DIR)/cts.tcl $(TOP_DIR)/scan_restitch.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/scan_tree.tcl $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
# Clock gate balance (cts.tcl)
CTS_GATE_BALANCE_PS ?= 20
CTS_GATE_MOVE_UM ?= 60
CTS_GATE_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
CTS_SKEW_BUFFERS ?= 4
CTS_SKEW_KEEP_PS ?= 40
CTS_SKEW_PORT_PS ?= 35
$(B)/cts.digest: $(B)/placed.odb FORCE
	$(call digest,$(CTS_FILES),CTS_GATE_BALANCE_PS CTS_GATE_MOVE_UM CTS_GATE_DELAY_BUFFER CTS_SKEW_BUFFERS CTS_SKEW_KEEP_PS \
	  CTS_SKEW_PORT_PS)

$(B)/cts.odb: $(B)/cts.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/cts.tcl,cts)
	@cat $(B)/reports/cts.figures | tr '\n' ' '; echo

# Global route and repair
GROUTE_FILES = $(B)/cts.odb $(COMMON_TCL) $(STAGE_INPUTS) $(TOP_DIR)/route.tcl $(FLOW_LIB)/parasitics.tcl
$(B)/groute.digest: $(B)/cts.odb FORCE
	$(call digest,$(GROUTE_FILES))

$(B)/global_routed.odb: $(B)/groute.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/route.tcl,groute)
	@cat $(B)/reports/global_route.figures | tr '\n' ' '; echo

# Detailed route
# DR_END_ITER caps the router's passes; ROUTE_KEEP_VIOLATIONS = 1 keeps a route that still has
# markers, for a sign-off run on an unfinished route.
DR_END_ITER ?= 64
ROUTE_KEEP_VIOLATIONS ?= 0
ROUTE_FILES = $(B)/global_routed.odb $(COMMON_TCL) $(TOP_DIR)/detail_route.tcl $(FLOW_LIB)/parasitics.tcl
$(B)/route.digest: $(B)/global_routed.odb FORCE
	$(call digest,$(ROUTE_FILES),DR_END_ITER ROUTE_KEEP_VIOLATIONS)

$(B)/routed.odb: $(B)/route.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/detail_route.tcl,route)
	@cat $(B)/reports/route.figures | tr '\n' ' '; echo

# Repair of the last violations on the routed database, with the ECO settings of the tile
ECO_CLOCK_SLEW_PS ?= 50
ECO_SLEW_MARGIN_PCT ?= 15
ECO_SETUP_MARGIN_PS ?= 15
ECO_FILES = $(B)/routed.odb $(COMMON_TCL) $(STAGE_INPUTS) $(TOP_DIR)/eco.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/parasitics.tcl \
  $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST)
$(B)/eco.digest: $(B)/routed.odb FORCE
	$(call digest,$(ECO_FILES),ECO_CLOCK_SLEW_PS ECO_SLEW_MARGIN_PCT ECO_SETUP_MARGIN_PS)

$(B)/eco.odb: $(B)/eco.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/eco.tcl,eco)
	@cat $(B)/reports/eco.figures | tr '\n' ' '; echo

# Fill, netlist, DEF and extracted figures
# The final stage reads the detailed route (routed) or the ECO on it (eco). The ECO routes
# every signal again from its guides, which at the top takes about as long as the first route.
FINAL_SOURCE ?= eco
# The final stage swaps the drivers of slew misses to SLVT where their pin holds by this much
FINAL_SWAP_HOLD_PS ?= 15
# Port registers by threshold swap (final.tcl): the latest arrival after the registers' mean
# at SS that the swaps leave (sign-off allows 50 ps), the input paths' setup slack that they
# aim for at SS, and the setup slack that a later clocked register keeps on its outputs
FINAL_PORT_SKEW_PS ?= 45
FINAL_PORT_SETUP_PS ?= 5
FINAL_PORT_KEEP_PS ?= 20
FINAL_FILES = $(B)/$(FINAL_SOURCE).odb $(B)/$(FINAL_SOURCE).spef $(COMMON_TCL) $(STAGE_INPUTS) $(TOP_DIR)/final.tcl $(FLOW_LIB)/parasitics.tcl
$(B)/final.digest: $(B)/$(FINAL_SOURCE).odb FORCE
	$(call digest,$(FINAL_FILES),FINAL_SOURCE FINAL_SWAP_HOLD_PS FINAL_PORT_SKEW_PS FINAL_PORT_SETUP_PS FINAL_PORT_KEEP_PS)

$(B)/final.odb: $(B)/final.digest
	$(call run,$(OPENROAD) $(TOP_DIR)/final.tcl,final)
	@cat $(B)/reports/final.figures | tr '\n' ' '; echo

# GDS with the tile's layout merged; the SRAMs have no layout in the kit
# TILE_GDS is the routed tile's layout, also where the top was placed on other views.
TILE_GDS ?= $(TILE_VIEWS)/$(TILE_MASTER).gds
$(B)/gds.digest: $(B)/final.odb $(TILE_GDS) FORCE
	$(call digest,$(B)/final.odb $(TOP_DIR)/gds.py $(TILE_GDS))

$(B)/final.gds: $(B)/gds.digest
	$(call run,$(PYTHON_EXE) $(TOP_DIR)/gds.py $(B)/final.def $(TILE_GDS) $(B)/final.partial.gds,gds)
	@mv -f $(B)/final.partial.gds $@
	@tail -1 $(LOGS)/gds.log

# Pictures
$(B)/fdu_top_placed.png: $(B)/placed.odb $(FLOW_LIB)/image.tcl
	$(call run,env IMAGE_STAGE=placed IMAGE_WIDTH=1600 IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(NUM_CORES) $(FLOW_LIB)/image.tcl,image)

# The routed picture is committed, so it is cut to 800 pixels and 64 colours (ImageMagick)
# and held under 200 kB.
runs/fdu_top_routed.png: $(B)/final.odb $(FLOW_LIB)/image.tcl
	$(call run,env IMAGE_STAGE=final IMAGE_WIDTH=$(ROUTED_IMAGE_WIDTH) IMAGE_FILE=$(B)/fdu_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) $(FLOW_LIB)/image.tcl,routed_image)
	convert $(B)/fdu_top_routed.png -resize 800x800 -colors 64 $(B)/fdu_top_routed_small.png
	@size=$$(stat -c %s $(B)/fdu_top_routed_small.png); echo "$(DESIGN): routed picture $$size bytes"; \
	  test $$size -lt 200000 || { echo "$(DESIGN): routed picture over 200 kB"; exit 1; }
	cp $(B)/fdu_top_routed_small.png $@

# Constraints of the top on its synthesized netlist, with the placed tile's views
top-early: $(NETLIST) $(TILE_VIEWS_PLACED_FILES)
	signoff run signoff/fdu_top.toml --early $(NETLIST) -D tile_views=$(TILE_VIEWS) --out $(B)/early

# Full sign-off, once the tile's own full run exists
FORCE:

TOP_SIGNOFF_CORES ?= 10
ifndef SIGNOFF_BUILT
top-signoff: $(B)/final.gds
endif
# TOP_SIGNOFF_ARGS=--record renews runs/signoff.csv once the top's figures have moved
TOP_SIGNOFF_ARGS ?=
top-signoff:
	signoff run signoff/fdu_top.toml -j $(TOP_SIGNOFF_CORES) $(TOP_SIGNOFF_ARGS) --out build/signoff/fdu_top

endif
