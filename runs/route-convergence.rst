Route convergence at both levels
================================

Tile (run t-rt4)
----------------

The DRC report of the tile's five-pass route (t-rt3c, 1,051 markers) was read
by net. 468 markers had a clock net as one of their sources, and 453 of those
were the root nets of the accumulator's gated subtrees
(``clknet_0_u_accumulator.g_entry[N].entry_clk``)::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_accumulator.g_entry\[20\].entry_clk net:net3796
        bbox = (57.7390, 72.7560) - (57.8210, 72.7740) on Layer M2

The tree builder gives every root net a non-default rule with double spacing,
108 nets in the tile, and the 25 entry gates and their roots sit together over
the accumulator, where the markers were (x 50 to 80 um, y 20 to 80 um). The
routing stage now takes the rules off before global route. Cells were also
given padding (two sites each side for the global placer, one for every
legalization), and the route stage was split into global and detailed routing
stages, so that a detailed route can start again from the saved global route.

A first attempt with the padding alone (rules still on) gave 19,300, 7,050,
6,483 and 1,790 violations after its first four passes, the same course as
t-rt3 (19,722, 7,157, 6,449, 1,861), and was stopped. With the rules off
(6fd9963)::

    [INFO DRT-0199]   Number of violations = 14596.
    [INFO DRT-0199]   Number of violations = 4069.
    [INFO DRT-0199]   Number of violations = 3563.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    fdu_tile: route took 1164 s

The first ECO on the routed tile rerouted only the nets that repair had
changed. Its detailed route reported connectivity breaks on nets it had not
touched (``checkConnectivity break, net scan_in[3]`` and four more) and then
stopped with a segmentation fault. The ECO now takes off every signal wire and
routes again from the guides, which took 20 minutes and ended with no
violation. Before extraction, the nets that share an instance's name are now
renamed in every stage, not only the final one; the route stage's figures had
read the enable tree partly unannotated.

==============================  ===============  ===============
Figure (flow, SS setup/FF hold) t-rt3 / t-rt3c   t-rt4
==============================  ===============  ===============
Placement                       +0.2 / +15.1     +0.4 / +15.4
Clock tree                      +4.4 / +10.0     +20.0 / +9.9
Global route, repaired          +0.7 / +5.4      +7.8 / +10.0
Detailed route passes           20, stopped      7, clean
Routed, extracted               -64.4 / +3.0     -55.1 / +7.4
First ECO (27775af)             --               -9.8 / +8.2, clean
Second ECO, final (38d0084)     --               +16.2 / -12.1, clean
Utilization, SLVT at final      59.5%, 0.4%      60.0%, 0.4%
==============================  ===============  ===============

The first ECO's sign-off run failed setup by 8.5 ps (11 endpoints from
``acc_rd_entry``), 14 slew pins at SS and the clock slew limit at TT (61.4 ps
against 60 on four pins of one leaf). The second ECO (38d0084) upsizes each
clock driver whose sinks pass 50 ps at SS and repairs with 15 ps of setup
margin and 15% of slew margin. Setup and clock slew then pass at sign-off,
but routing every net again moved the hold and slew figures after the repair
had read them: one scan link misses hold by 22.8 ps at SS and 12.1 ps at FF,
and 28 pins pass the 320 ps slew limit at SS. Both stand as open items. The
flow repairs hold at FF alone, and sign-off found this miss worst at SS.

The whole sign-off run on the second ECO: routing, DRC and LVS pass (their
open-item rows were removed), and only slack (the hold miss) and electrical
(the slew pins) stay open. Drop 0.128% VSS and 0.118% VDD, power 2.428 mW at
TT, clock skew 51 ps, port skew 27 ps, clock slew 58.6 ps. Its figures are in
``signoff.csv``. Scan flush (4 of 4 chains, 860 flops) and the four-state run
pass on its final netlist.

Top (run p-r4)
--------------

The top's global route of p-r3 put the clock nets on M2 and M3: 90% of their
guides, although the tree was estimated on M5. With ``global_route
-resistance_aware`` on the same clock-tree database (scratch runs from the
p-r3 database), setup at global route read -23.4 ps against -245.7 ps, and the
clock guides spread over M2 to M7.

The top was placed again on the new control RTL, in which the density write
gate takes ``dens_valid`` and ready alone and the start decision reads one
port term (6fd9963). Its clock tree read -30.8 ps setup and -17.1 ps hold
(p-r3: -77.2 and -29.8), and its resistance-aware global route -13.0 ps and
-5.8 ps with no overflow. The repair that follows stopped twice in its first
iteration, before it had changed a net::

    [ERROR GRT-0183] Net net12926: heap underflow during 3D maze routing.

so the global-route stage no longer repairs, and the top has an ECO stage for
the routed database instead. The detailed route did not converge: 9,495
violations after pass 0 and 6,400 after pass 1, of which 5,849 on M5 to M7.
The markers lie between x 200 and 400 um and y 80 and 160 um, the middle of
the band, and the supply nets are a source of 2,400 of them. The route was
stopped after its third pass and kept (``ROUTE_KEEP_VIOLATIONS``), so that the
final stage, the GDS and a whole sign-off run could be made on it.

The final stage, the GDS merge with the routed tile (t-rt4) and a whole
sign-off run followed (38d0084, tile views of t-rt3's clock tree for the
layout, the routed tile's views for sign-off). SIGNOFF FAIL, 15 checks
passing. Besides the route's own markers (routing, DRC) and the timing of an
unrepaired route (slack -12.7 ps setup and -16.8 ps hold, 539 slew pins at SS,
clock slew 148.7 ps at TT), the run found three faults of the flow or design:

* ``equiv``: ``3 of 2783 macro inputs differ from the synthesised netlist:
  u_dens2.u_ram/clk, u_dens1.u_ram/clk, u_bbuf1.u_ram/clk``. The clock-tree
  script's search for register leaves follows clock gates, so these SRAMs were
  hung on gated leaves. The final netlist then fails the workload, and power
  and drop could not run.
* ``gatesim`` on the synthesized netlist fails from random and all-ones
  register starts on the tile's latency assertion (``fdu_tile.sv:153``), and
  ``rtl`` reports tile inputs ``upd_scale[11]`` that differ from the RTL. Not
  diagnosed.
* ``lvs`` and ``drc``: ``12 cells differ between the GDS and the database``;
  the tiles of the merged GDS are not at their database places, and
  ``macros`` finds the layout's tile LEF (from the clock-tree views) unlike
  the routed tile's.

Flat timing on the final netlists and parasitics of both levels (make
flat-timing): func setup -39.4 ps at SS (120 endpoints), func hold -16.7 ps at
FF, shift hold -11.0 ps at FF, shift setup +799.6 ps. The flat stage table
reads a spread of 403.5 ps, from the issue stage (+390.8 ps) to the density
write into the SRAM address (-12.7 ps); the accumulate loop is at +16.8 ps.
The clone list (``make clone-list``) shows the column registers in six
copies, one for each column (fanout 2, 12 unshared), and the registers that
feed them in one copy each, among them the shared enable
``u_column0.u_payload_gate.enable`` with 103 sinks::

    FLAT func SS setup -39.4 -2009.2 120
    FLAT func FF hold -16.7 -770.4 146
    FLAT shift SS setup 799.6 0.0 0
    FLAT shift FF hold -11.0 -38.6 6

       2  top   target, density       101     -12.7  u_dens1.u_ram/addr_in[0] <- dens_write_en$_SDFF_PN0_/QN
      10  tile  accumulate loop     20160      16.8  u_tile_04/u_accumulator.g_written[2].value_payload[49]$_DFF_P_/D <- u_tile_04/read_select_low[58]$_DFF_P_/QN
    SPREAD 403.5 ps
