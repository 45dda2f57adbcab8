# Carballo-FDU build: every result is rebuilt from the committed files into build/

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -e -c

BLOCK_MAKE = $(MAKE) --no-print-directory -f flow/lib/block.mk
TILE_BUILD = build/flow_tile

.PHONY: all ci ci-steps test signoff signoff-steps tile tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-final \
  tile-gds tile-views tile-bench tile-early tile-check tile-signoff tile-image top-bench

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

tile-signoff: tile-gds tile-views
	signoff run signoff/fdu_tile.toml --out build/signoff/fdu_tile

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

# Every level from the committed files to GDS, the sign-off command at each level, then the
# project's own scripts. The steps run on with -k after a failure, so that one run gives
# every verdict, and the target fails if any step did.
signoff:
	$(MAKE) --no-print-directory -k signoff-steps

signoff-steps: tile-signoff top-signoff checks flat-timing flat-stages clone-list
