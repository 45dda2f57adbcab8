# Netlist checks: scan flush through every chain, and known control outputs after the shortest reset
#
# Both run on the final netlists of the routed levels. scan_out is left out of the four-state
# check: it shows the last flop of its chain, often a payload flop without reset, and is
# defined only after a shift.

CHECK_TILE = build/checks/fdu_tile
CHECK_TOP = build/checks/fdu_top
CHECK_TILE_NETLIST = build/flow_tile/final.v
CHECK_TOP_NETLIST = build/flow_top/final.v
CHECK_RAMS = --model $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
  --model $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
TOP_CONTROLS = ring_out_valid ring_out_first ring_out_last dens_ready drain_valid drain_last cfg_ack

.PHONY: checks tile-scan-flush tile-four-state top-scan-flush top-four-state

checks: tile-scan-flush tile-four-state top-scan-flush top-four-state

# Under SIGNOFF_BUILT=1 (make signoff) the netlists must exist already.
ifndef SIGNOFF_BUILT
$(CHECK_TILE_NETLIST): tile-final
$(CHECK_TOP_NETLIST): top-final
endif

tile-scan-flush: $(CHECK_TILE_NETLIST)
	python3 scripts/scan_flush.py --netlist $< --top fdu_tile --clock clk --out $(CHECK_TILE)/scan_flush

tile-four-state: $(CHECK_TILE_NETLIST)
	python3 scripts/four_state.py --netlist $< --top fdu_tile --clock clk:1.0 --reset rst_n:8:clk \
	  --hold scan_en=0 --control flag_nan --control flag_ovf --out $(CHECK_TILE)/four_state

top-scan-flush: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_TOP)
	python3 scripts/scan_flush.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) $(CHECK_RAMS) \
	  --top fdu_top --clock clk --clock cfg_clk --out $(CHECK_TOP)/scan_flush

top-four-state: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@mkdir -p $(CHECK_TOP)
	python3 scripts/four_state.py --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) $(CHECK_RAMS) \
	  --top fdu_top --clock clk:1.0 --clock cfg_clk:4.0 --reset rst_n:8:clk --reset cfg_rst_n:4:cfg_clk \
	  --hold scan_en=0 $(foreach port,$(TOP_CONTROLS),--control $(port)) --out $(CHECK_TOP)/four_state
