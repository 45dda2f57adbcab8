# Flat timing through the tile hierarchy, the flat stage table and the clone list
#
# Included by the root Makefile. Every run reads its inputs afresh, so the targets always run.

FLAT_DIR = build/flat
TOP_NETLIST ?= build/flow_top/final.v
TOP_SPEF ?= build/flow_top/final.spef
TILE_NETLIST ?= build/flow_tile/final.v
TILE_SPEF ?= build/flow_tile/final.spef
SRAM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SRAM_LIBS ?= $(SRAM_LIB_DIR)/fakeram_256x64.lib $(SRAM_LIB_DIR)/fakeram_256x128.lib
FLAT_VT_LIST = $(sort $(shell sed -n 's/^VT_LIST *= *//p' flow/fdu_top/config.mk flow/fdu_tile/config.mk))
FLAT_THREADS = 4
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_RUNS = func_SS func_FF shift_SS shift_FF

# Settings that every flat session reads
FLAT_ENV = env TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
  SRAM_LIBS="$(FLAT_SRAM_LIBS)" VT_LIST="$(FLAT_VT_LIST)"

.PHONY: flat-timing flat-stages clone-list flat-selftest record-tables

# Setup at SS and hold at FF in both modes, one session each, then the summary.
# Negative slack fails the target once every report is written.
flat-timing:
	@mkdir -p $(FLAT_DIR)/timing
	@rm -f $(FLAT_DIR)/flat_timing.txt $(FLAT_DIR)/timing/*.line
	@for run in $(FLAT_RUNS); do \
	  echo "flat-timing: $$run"; \
	  $(FLAT_ENV) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_DIR)/timing \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/timing/$$run.log 2>&1 \
	    || { tail -30 $(FLAT_DIR)/timing/$$run.log; echo "flat-timing: $$run failed"; exit 1; }; \
	  grep -E "^flat_timing: .* took" $(FLAT_DIR)/timing/$$run.log; \
	done
	@{ echo "# FLAT mode corner check wns_ps tns_ps failing_endpoints (scripts/flat_timing.tcl)"; \
	  for run in $(FLAT_RUNS); do cat $(FLAT_DIR)/timing/$$run.line; done; } > $(FLAT_DIR)/flat_timing.txt
	@cat $(FLAT_DIR)/flat_timing.txt
	@awk '$$1 == "FLAT" && $$5 < 0 {failed++} END {if (failed) {print "flat-timing: " failed " of 4 checks miss"; exit 1}}' \
	  $(FLAT_DIR)/flat_timing.txt

# Worst setup slack at each pipeline edge, in the flat design at SS in the functional mode
flat-stages:
	@mkdir -p $(FLAT_DIR)/stages
	$(FLAT_ENV) FLAT_OUT=$(FLAT_DIR)/stages FLAT_STAGES=$(FLAT_DIR)/flat_stages.txt \
	  $(FLAT_STA) scripts/flat_stages.tcl > $(FLAT_DIR)/stages/stages.log 2>&1 \
	  || { tail -30 $(FLAT_DIR)/stages/stages.log; exit 1; }
	@cat $(FLAT_DIR)/flat_stages.txt

# Broadcast registers and their fanout, from the top's database
clone-list: ODB ?= build/flow_top/final.odb
clone-list: TILE_ODB ?= build/flow_tile/final.odb
clone-list:
	@mkdir -p $(FLAT_DIR)/clones
	env ODB=$(ODB) CLONE_LIST=$(FLAT_DIR)/clone_list.txt SRAM_LIBS="$(FLAT_SRAM_LIBS)" VT_LIST="$(FLAT_VT_LIST)" \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/clone_list.tcl \
	  > $(FLAT_DIR)/clones/clone_list.log 2>&1 || { tail -30 $(FLAT_DIR)/clones/clone_list.log; exit 1; }
	@cat $(FLAT_DIR)/clone_list.txt
	env ODB=$(TILE_ODB) CLONE_LIST=$(FLAT_DIR)/tile_clone_list.txt VT_LIST="$(FLAT_VT_LIST)" \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/tile_clone_list.tcl \
	  > $(FLAT_DIR)/clones/tile_clone_list.log 2>&1 || { tail -30 $(FLAT_DIR)/clones/tile_clone_list.log; exit 1; }
	@cat $(FLAT_DIR)/tile_clone_list.txt

# Each check on the small flat case: the good inputs pass, and each bad input fails with its own message.
FLAT_CASES = tests/cases/flat
FLAT_TEST = $(FLAT_DIR)/selftest
FLAT_CASE_ENV = env TOP_NETLIST=$(FLAT_CASES)/top.v TOP_SPEF=$(FLAT_CASES)/top.spef \
  TILE_NETLIST=$(FLAT_CASES)/tile.v TILE_SPEF=$(FLAT_CASES)/tile.spef SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
  VT_LIST="$(FLAT_VT_LIST)" FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT_TEST)
FLAT_CASE_STA = sta -no_init -no_splash -threads 1 -exit

# expect_failure NAME, MESSAGE, COMMAND
define expect_failure
	@if $(3) > $(FLAT_TEST)/$(1).log 2>&1; then echo "flat-selftest: $(1) passed, expected a failure"; exit 1; fi
	@grep -q "$(2)" $(FLAT_TEST)/$(1).log \
	  || { tail -5 $(FLAT_TEST)/$(1).log; echo "flat-selftest: $(1) failed without '$(2)'"; exit 1; }
	@echo "flat-selftest: $(1) fails as expected: $$(grep -m1 "$(2)" $(FLAT_TEST)/$(1).log)"
endef

flat-selftest:
	@rm -rf $(FLAT_TEST)
	@mkdir -p $(FLAT_TEST)
	@$(FLAT_CASE_ENV) $(FLAT_CASE_STA) scripts/flat_timing.tcl > $(FLAT_TEST)/good_timing.log 2>&1 \
	  || { tail -10 $(FLAT_TEST)/good_timing.log; echo "flat-selftest: good case failed"; exit 1; }
	@$(FLAT_CASE_ENV) FLAT_STAGES=$(FLAT_TEST)/stages.txt $(FLAT_CASE_STA) scripts/flat_stages.tcl \
	  > $(FLAT_TEST)/good_stages.log 2>&1 \
	  || { tail -10 $(FLAT_TEST)/good_stages.log; echo "flat-selftest: good stage case failed"; exit 1; }
	@echo "flat-selftest: good case passes: $$(grep ^FLAT $(FLAT_TEST)/good_timing.log), $$(grep ^SPREAD $(FLAT_TEST)/stages.txt)"
	grep -v "u_tile_11 " $(FLAT_CASES)/top.v > $(FLAT_TEST)/top_eleven_tiles.v
	sed 's/stage3_valid:D/stage3_valid:DX/' $(FLAT_CASES)/tile.spef > $(FLAT_TEST)/tile_bad_pin.spef
	awk '/^\*D_NET lane_q /{skip = 1} !skip {print} /^\*END/{skip = 0}' $(FLAT_CASES)/top.spef > $(FLAT_TEST)/top_net_missing.spef
	sed 's/u_merge\.g_payload/u_merge.other_payload/' $(FLAT_CASES)/tile.v > $(FLAT_TEST)/tile_no_merge.v
	sed 's/u_merge\.g_payload/u_merge.other_payload/' $(FLAT_CASES)/tile.spef > $(FLAT_TEST)/tile_no_merge.spef
	grep -v "u_tile_" $(FLAT_CASES)/top.v > $(FLAT_TEST)/top_one_column.v
	printf '%s\n' 'source flow/lib/platform.tcl' 'read_lef $$tech_lef' 'foreach lef [cell_lefs] {read_lef $$lef}' \
	  'read_verilog $(FLAT_TEST)/top_one_column.v' 'link_design fdu_top' 'write_db $(FLAT_TEST)/one_column.odb' \
	  > $(FLAT_TEST)/one_column.tcl
	VT_LIST="$(FLAT_VT_LIST)" openroad -no_init -no_splash -threads 1 -exit $(FLAT_TEST)/one_column.tcl \
	  > $(FLAT_TEST)/one_column.log 2>&1
	$(call expect_failure,spef_absent,missing $(FLAT_TEST)/absent.spef,\
	  $(FLAT_CASE_ENV) TOP_SPEF=$(FLAT_TEST)/absent.spef $(FLAT_CASE_STA) scripts/flat_timing.tcl)
	$(call expect_failure,tile_copy_missing,tile copies are,\
	  $(FLAT_CASE_ENV) TOP_NETLIST=$(FLAT_TEST)/top_eleven_tiles.v $(FLAT_CASE_STA) scripts/flat_timing.tcl)
	$(call expect_failure,spef_bad_pin,tile SPEF in u_tile_00: 2 warnings,\
	  $(FLAT_CASE_ENV) TILE_SPEF=$(FLAT_TEST)/tile_bad_pin.spef $(FLAT_CASE_STA) scripts/flat_timing.tcl)
	$(call expect_failure,spef_net_missing,parasitics incomplete,\
	  $(FLAT_CASE_ENV) TOP_SPEF=$(FLAT_TEST)/top_net_missing.spef $(FLAT_CASE_STA) scripts/flat_timing.tcl)
	$(call expect_failure,stage_unmatched,no register of edge 9 (merge),\
	  $(FLAT_CASE_ENV) TILE_NETLIST=$(FLAT_TEST)/tile_no_merge.v TILE_SPEF=$(FLAT_TEST)/tile_no_merge.spef \
	  FLAT_STAGES=$(FLAT_TEST)/bad_stages.txt \
	  $(FLAT_CASE_STA) scripts/flat_stages.tcl)
	$(call expect_failure,clone_odb_absent,missing $(FLAT_TEST)/absent.odb,\
	  env ODB=$(FLAT_TEST)/absent.odb CLONE_LIST=$(FLAT_TEST)/clone_list.txt SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
	  VT_LIST="$(FLAT_VT_LIST)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clone_list.tcl)
	$(call expect_failure,clone_copy_missing,valid_q\[0\] has copies in columns {0},\
	  env ODB=$(FLAT_TEST)/one_column.odb CLONE_LIST=$(FLAT_TEST)/clone_list.txt SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
	  VT_LIST="$(FLAT_VT_LIST)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/clone_list.tcl)
	$(call expect_failure,tile_clone_odb_absent,missing $(FLAT_TEST)/absent.odb,\
	  env ODB=$(FLAT_TEST)/absent.odb CLONE_LIST=$(FLAT_TEST)/tile_clone_list.txt VT_LIST="$(FLAT_VT_LIST)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/tile_clone_list.tcl)
	@echo "flat-selftest: all checks fail on their bad inputs"

# The stage table and the clone lists of the build that signs off, kept in runs/ with the
# run and commit that made them: make record-tables RUN="t-rt8 and p-r9"
record-tables:
	@test -n "$(RUN)" || { echo "record-tables: RUN is not set"; exit 1; }
	@for table in flat_stages clone_list tile_clone_list; do \
	  test -s $(FLAT_DIR)/$$table.txt || { echo "record-tables: $(FLAT_DIR)/$$table.txt is missing or empty"; exit 1; }; \
	  { echo "Generated by make record-tables from $(FLAT_DIR)/$$table.txt of run $(RUN), commit $$(git rev-parse --short HEAD)"; \
	    echo; cat $(FLAT_DIR)/$$table.txt; } > runs/$$table.txt; \
	  echo "record-tables: runs/$$table.txt"; \
	done
