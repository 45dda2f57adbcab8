# Carballo-FDU build: every result is rebuilt from the committed files into build/

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -e -c

BLOCK_MAKE = $(MAKE) --no-print-directory -f flow/lib/block.mk
TILE_BUILD = build/flow_tile

.PHONY: all ci ci-steps test signoff tile tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-final \
  tile-gds tile-views tile-bench tile-early tile-check tile-signoff tile-image top-bench handoff

all: tile-place

# Tile stages
tile: tile-views

tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-views:
	$(BLOCK_MAKE) BLOCK=fdu_tile $(patsubst tile-%,%,$@)

# Tile checks
tile-bench:
	signoff run signoff/fdu_tile.toml --only lock,design,bench,coverage,mutants --out $(TILE_BUILD)/bench

tile-early: tile-place
	signoff run signoff/fdu_tile.toml --early $(TILE_BUILD)/placed.odb --out $(TILE_BUILD)/early

# SIGNOFF_BUILT=1 drops the build prerequisites of the sign-off and check targets, so that
# they can run side by side once the levels are built without two makes running one block's
# stages at once (see signoff below).
ifndef SIGNOFF_BUILT
tile-signoff: tile-gds tile-views
endif
# TILE_SIGNOFF_ARGS=--record renews the tile's rows of runs/signoff.csv once its figures have moved
TILE_SIGNOFF_ARGS ?=
tile-signoff:
	signoff run signoff/fdu_tile.toml -j $(TILE_SIGNOFF_CORES) $(TILE_SIGNOFF_ARGS) --out build/signoff/fdu_tile

# The routed picture is committed, so it is cut to 600 pixels and 64 colours (ImageMagick)
# and held under 200 kB.
tile-image: runs/fdu_tile_routed.png
runs/fdu_tile_routed.png: $(TILE_BUILD)/final.odb flow/lib/image.tcl
	env BUILD_DIR=$(TILE_BUILD) IMAGE_STAGE=final IMAGE_WIDTH=800 IMAGE_FILE=$(TILE_BUILD)/fdu_tile_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4 flow/lib/image.tcl > $(TILE_BUILD)/logs/image.log 2>&1
	convert $(TILE_BUILD)/fdu_tile_routed.png -resize 600x600 -colors 64 $(TILE_BUILD)/fdu_tile_routed_small.png
	@size=$$(stat -c %s $(TILE_BUILD)/fdu_tile_routed_small.png); echo "fdu_tile: routed picture $$size bytes"; \
	  test $$size -lt 200000 || { echo "fdu_tile: routed picture over 200 kB"; exit 1; }
	cp $(TILE_BUILD)/fdu_tile_routed_small.png $@

tile-check: tile-place
	python3 scripts/check_floorplan.py --config flow/fdu_tile/config.mk --odb $(TILE_BUILD)/placed.odb \
	  --out $(TILE_BUILD)/check

# Top
top-bench:
	signoff run signoff/fdu_top.toml --only lock,design,bench,coverage,mutants --out build/flow_top/bench

include flow/fdu_top/top.mk

# What CI runs; top.mk adds top-early, the early run on the top's synthesized netlist
CI_STEPS = tile-bench top-bench tile-early tile-check top-early

ci: $(CI_STEPS)
	@echo "ci: all steps passed"

ci-steps:
	@echo $(CI_STEPS)

test: ci

include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk

# Every level from the committed files to GDS, the sign-off command at each level, then the
# project's own scripts. Three phases: the tile's build; the top's build beside the tile's
# sign-off run and netlist checks; the top's sign-off run beside its netlist checks and the
# flat scripts. Each phase runs on with -k after a failure, so that one run gives every
# verdict, and the target fails if any step did. The cores: the top's flow pins 12 threads,
# the tile's sign-off run takes 4 beside it, the top's 10 beside the single-threaded checks.
TILE_SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 10
export TOP_SIGNOFF_CORES

.PHONY: signoff-top-build
signoff:
	@fail=0; \
	$(MAKE) --no-print-directory -j1 tile-gds tile-views || fail=1; \
	$(MAKE) --no-print-directory -k -j4 SIGNOFF_BUILT=1 tile-signoff tile-scan-flush tile-four-state \
	  signoff-top-build || fail=1; \
	$(MAKE) --no-print-directory -k -j6 SIGNOFF_BUILT=1 top-signoff top-scan-flush top-four-state \
	  flat-timing flat-stages clone-list || fail=1; \
	if [ $$fail = 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: a step failed"; exit 1; fi

signoff-top-build:
	$(MAKE) --no-print-directory -j1 top-gds
