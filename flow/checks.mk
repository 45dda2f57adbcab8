# Netlist checks: scan flush through every chain, and known control outputs after the shortest reset
#
# scan_out is left out of the four-state check: it shows the last flop of its
# chain, often a payload flop without reset, and is defined only after a shift.

CHECK_TILE = build/checks/fdu_tile
CHECK_TOP = build/checks/fdu_top
CHECK_TILE_NETLIST = $(CHECK_TILE)/fdu_tile.v
CHECK_TOP_NETLIST = build/flow_top/synth/fdu_top.v
CHECK_RAMS = --model $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  --model $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

.PHONY: tile-scan-flush tile-four-state top-scan-flush top-four-state

# Tile netlist with its chains, rewritten from the placed database
$(CHECK_TILE_NETLIST): tile-place
	@mkdir -p $(CHECK_TILE)
	printf 'read_db build/flow_tile/placed.odb\nwrite_verilog $@\n' > $(CHECK_TILE)/netlist.tcl
	openroad -no_init -no_splash -exit $(CHECK_TILE)/netlist.tcl > $(CHECK_TILE)/netlist.log 2>&1

tile-scan-flush: $(CHECK_TILE_NETLIST)
	python3 scripts/scan_flush.py --netlist $< --top fdu_tile --clock clk --out $(CHECK_TILE)/scan_flush

tile-four-state: $(CHECK_TILE_NETLIST)
	python3 scripts/four_state.py --netlist $< --top fdu_tile --clock clk:1.0 --reset rst_n:8:clk \
	  --hold scan_en=0 --control flag_nan --control flag_ovf --out $(CHECK_TILE)/four_state

# The top's scan flush needs its stitched netlist, from the placed database once the top has chains
top-scan-flush: $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_TOP)
	python3 scripts/scan_flush.py --odb build/flow_top/placed.odb --netlist $(CHECK_TILE_NETLIST) $(CHECK_RAMS) \
	  --top fdu_top --clock clk --clock cfg_clk --out $(CHECK_TOP)/scan_flush

top-four-state: top-synth $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_TOP)
	python3 scripts/four_state.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) $(CHECK_RAMS) \
	  --top fdu_top --clock clk:1.0 --clock cfg_clk:4.0 --reset rst_n:8:clk --reset cfg_rst_n:4:cfg_clk \
	  --hold scan_en=0 $(foreach port,ring_out_valid ring_out_first ring_out_last dens_ready drain_valid \
	  drain_last cfg_ack,--control $(port)) --out $(CHECK_TOP)/four_state
