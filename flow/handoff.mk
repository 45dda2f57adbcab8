# Hand-off of both levels from their final databases, run as: make handoff
#
# Included by the root Makefile. The top's abstract and timing models are made here from
# build/flow_top/final.odb; the tile's views come from its own make (make tile-views).

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_VIEWS ?= build/flow_top/views
HANDOFF_TOP_BUILD = build/flow_top
HANDOFF_TILE_BUILD = build/flow_tile
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE_BUILD)/views
HANDOFF_CORNERS = ss ff
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
HANDOFF_VT_LIST = $(shell sed -n 's/^VT_LIST *= *//p' flow/fdu_top/config.mk)
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAMS = fakeram_256x64 fakeram_256x128
SIGNOFF_SDC_TCL = /opt/signoff/sdc.tcl

TOP_HANDOFF = $(HANDOFF_DIR)/fdu_top
TILE_HANDOFF = $(HANDOFF_DIR)/fdu_tile
TOP_HANDOFF_FILES = $(foreach kind,gds lef v spef,$(TOP_HANDOFF)/fdu_top.$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/fdu_top_$(corner).lib) \
  $(TOP_HANDOFF)/sdc/func.sdc $(TOP_HANDOFF)/sdc/shift.sdc $(TOP_HANDOFF)/sdc/sdc.tcl
TILE_HANDOFF_FILES = $(foreach kind,gds lef v spef,$(TILE_HANDOFF)/fdu_tile.$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/fdu_tile_$(corner).lib) \
  $(patsubst constraints/fdu_tile/%,$(TILE_HANDOFF)/sdc/%,$(wildcard constraints/fdu_tile/*.sdc)) \
  $(TILE_HANDOFF)/sdc/sdc.tcl
HANDOFF_FILES = $(TOP_HANDOFF_FILES) $(TILE_HANDOFF_FILES)
HANDOFF_LEFS = $(filter %.lef,$(HANDOFF_FILES))
HANDOFF_READBACKS = $(HANDOFF_DIR)/readback/abstracts.log \
  $(foreach lib,$(filter %.lib,$(HANDOFF_FILES)),$(HANDOFF_DIR)/readback/$(basename $(notdir $(lib))).log)

handoff: $(HANDOFF_FILES) $(HANDOFF_READBACKS)
	@commit=$$(git rev-parse --short HEAD) || { echo "handoff: no git commit to name the build"; exit 1; }; \
	  python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --commit $$commit \
	  --level fdu_top $(HANDOFF_TOP_BUILD) --level fdu_tile $(HANDOFF_TILE_BUILD) $(HANDOFF_FILES)

# Final stages of both levels, one make after the other
# SIGNOFF_BUILT=1 drops them, as for the sign-off targets, when both levels are built already.
HANDOFF_LEVEL_FILES = $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.gds \
  $(foreach kind,gds lef v spef,$(HANDOFF_TILE_VIEWS)/fdu_tile.$(kind)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/fdu_tile_$(corner).lib)
ifndef SIGNOFF_BUILT
$(HANDOFF_LEVEL_FILES): handoff-levels
endif

.PHONY: handoff-levels
handoff-levels:
	$(MAKE) --no-print-directory -j1 tile-views top-gds

# handoff_copy SOURCE
define handoff_copy
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(1) $@.partial
	@mv -f $@.partial $@
endef

# Top views, one session each
HANDOFF_VIEW_ENV = env FLOW_LIB=flow/lib VT_LIST="$(HANDOFF_VT_LIST)" VIEW_BUILD_DIR=$(HANDOFF_TOP_BUILD) \
  VIEW_DIR=$(HANDOFF_TOP_VIEWS) VIEW_SDC_FILES=constraints/fdu_top/func.sdc VIEW_RELEASED_PORTS=scan_en \
  VIEW_MACRO_LEFS="$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_PLATFORM)/lef/$(sram).lef) $(HANDOFF_TILE_VIEWS)/fdu_tile.lef"
HANDOFF_VIEW_FILES = $(HANDOFF_TOP_BUILD)/final.odb flow/fdu_top/handoff_views.tcl flow/lib/platform.tcl \
  $(HANDOFF_TILE_VIEWS)/fdu_tile.lef

# handoff_view VIEW, SETTINGS
define handoff_view
	@mkdir -p $(HANDOFF_TOP_VIEWS)/logs
	@echo "fdu_top: views $(1)"
	@start=$$(date +%s); $(HANDOFF_VIEW_ENV) VIEW=$(1) $(2) $(HANDOFF_OPENROAD) flow/fdu_top/handoff_views.tcl \
	  > $(HANDOFF_TOP_VIEWS)/logs/views_$(1).log 2>&1 || { tail -30 $(HANDOFF_TOP_VIEWS)/logs/views_$(1).log; exit 1; }; \
	  echo "fdu_top: views $(1) took $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF_TOP_VIEWS)/fdu_top_%.lib: $(HANDOFF_VIEW_FILES) $(HANDOFF_TILE_VIEWS)/fdu_tile_%.lib \
  constraints/fdu_top/func.sdc $(SIGNOFF_SDC_TCL)
	$(call handoff_view,$(shell echo $* | tr a-z A-Z),\
	  VIEW_MACRO_LIBS="$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_PLATFORM)/lib/NLDM/$(sram).lib) $(HANDOFF_TILE_VIEWS)/fdu_tile_$*.lib")

$(HANDOFF_TOP_VIEWS)/fdu_top.lef: $(HANDOFF_VIEW_FILES)
	$(call handoff_view,abstract)

# Layout, netlists, parasitics and views
# The netlist and SPEF are written with the final database, so they follow it.
$(TOP_HANDOFF)/fdu_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	$(call handoff_copy,$<)

$(TOP_HANDOFF)/fdu_top.v: $(HANDOFF_TOP_BUILD)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.v)

$(TOP_HANDOFF)/fdu_top.spef: $(HANDOFF_TOP_BUILD)/final.odb
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.spef)

$(filter %.lef %.lib,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/%: $(HANDOFF_TOP_VIEWS)/%
	$(call handoff_copy,$<)

$(filter-out $(TILE_HANDOFF)/sdc/%,$(TILE_HANDOFF_FILES)): $(TILE_HANDOFF)/%: $(HANDOFF_TILE_VIEWS)/%
	$(call handoff_copy,$<)

# Constraints
# A sourced file is copied beside the SDC and sourced from the SDC's own folder, so that
# the SDC reads the same from any working folder.
define handoff_sdc
	@mkdir -p $(dir $@)
	sed -E 's#^([[:space:]]*source[[:space:]]+)([^[:space:]]*/)?([^/[:space:]]+)[[:space:]]*$$#\1[file join [file dirname [info script]] \3]#' \
	  $< > $@.partial
	@mv -f $@.partial $@
endef

$(TOP_HANDOFF)/sdc/%.sdc: constraints/fdu_top/%.sdc
	$(handoff_sdc)

$(TILE_HANDOFF)/sdc/%.sdc: constraints/fdu_tile/%.sdc
	$(handoff_sdc)

$(HANDOFF_DIR)/%/sdc/sdc.tcl: $(SIGNOFF_SDC_TCL)
	$(call handoff_copy,$<)

# Read-back, the abstracts with the technology LEF and each Liberty alone
# A warning fails it too: the LEF reader reports an undefined layer as a warning and goes on.
# handoff_readback SETTINGS
define handoff_readback
	@rm -f $@
	@mkdir -p $(dir $@)
	@env FLOW_LIB=flow/lib VT_LIST="$(HANDOFF_VT_LIST)" $(1) $(HANDOFF_OPENROAD) flow/lib/handoff_readback.tcl \
	  > $@.partial 2>&1 && ! grep -q -E '^\[(ERROR|WARNING)|^(Error|Warning)' $@.partial \
	  || { tail -20 $@.partial; echo "handoff: read-back of $(notdir $(basename $@)) failed"; exit 1; }
	@mv -f $@.partial $@
	@grep '^readback:' $@
endef

$(HANDOFF_DIR)/readback/abstracts.log: $(HANDOFF_LEFS) flow/lib/handoff_readback.tcl
	$(call handoff_readback,READBACK_LEFS="$(HANDOFF_LEFS)")

$(HANDOFF_DIR)/readback/fdu_top_%.log: $(TOP_HANDOFF)/fdu_top_%.lib flow/lib/handoff_readback.tcl
	$(call handoff_readback,READBACK_LIBERTY=$< READBACK_CELL=fdu_top)

$(HANDOFF_DIR)/readback/fdu_tile_%.log: $(TILE_HANDOFF)/fdu_tile_%.lib flow/lib/handoff_readback.tcl
	$(call handoff_readback,READBACK_LIBERTY=$< READBACK_CELL=fdu_tile)
