# fdu_top make targets
#
# The root Makefile includes this file for the top-* targets, which run the stages in a
# make of their own, so that the top's settings never mix with another block's.

TOP_TARGETS = top-synth top-floorplan top-ir top-sources top-place top-ir-placed top-image top-early

ifndef TOP_FLOW

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	$(MAKE) --no-print-directory -f flow/fdu_top/top.mk TOP_FLOW=1 $@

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
top-ir: $(B)/ir_floorplan/VDD.voltage.csv $(B)/ir_floorplan/VSS.voltage.csv
top-ir-placed: $(B)/ir_placed/VDD.voltage.csv $(B)/ir_placed/VSS.voltage.csv
top-image: $(B)/fdu_top_placed.png

# Synthesis, with the tiles and SRAMs as macros
$(B)/synth/$(DESIGN).v: $(RTL_FILES) $(TOP_DIR)/synth.tcl $(FLOW_LIB)/platform.tcl $(MACRO_LIBS)
	@mkdir -p $(B)/synth
	$(call run,env TMPDIR=/tmp STAGE_DIR=$(B)/synth yosys -c $(TOP_DIR)/synth.tcl,synth)
	@grep -E "cells$$|Chip area" $(B)/synth/stat.rpt | tail -2

# Die, macros, taps, power grid and pins
NETLIST = $(B)/synth/$(DESIGN).v
$(B)/floorplan.odb: $(NETLIST) $(COMMON_TCL) $(MACRO_LEFS) $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/macros.tcl \
    $(TOP_DIR)/pdn.tcl $(TOP_DIR)/pins.tcl
	$(call run,$(OPENROAD) $(TOP_DIR)/floorplan.tcl,floorplan)
	@grep -E "^Die " $(LOGS)/floorplan.log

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

# Global and detailed placement, repair
$(B)/placed.odb: $(B)/floorplan.odb $(COMMON_TCL) $(SDC_FILES) $(TOP_DIR)/place.tcl
	$(call run,$(OPENROAD) $(TOP_DIR)/place.tcl,place)
	@cat $(B)/reports/place.figures | tr '\n' ' '; echo
	@grep -E "^Standard cells" $(LOGS)/place.log

$(B)/fdu_top_placed.png: $(B)/placed.odb $(TOP_DIR)/image.tcl
	$(call run,env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) $(TOP_DIR)/image.tcl,image)

# Constraints and taps before routing
top-early: $(B)/placed.odb
	signoff run signoff/fdu_top.toml --early $(B)/placed.odb --out $(B)/early

endif
