Top route over the SRAMs
========================

Cause (p-r4)
------------

The detailed route of p-r4 left 9,495, 6,400 and 7,600 markers after its
first three passes. Of the 7,600 markers of the third pass, 4,483 were on M6
and 1,312 on V6, and 2,862 had VSS and 2,732 had VDD as a source::

    ('M6', 'Metal Spacing', power)      1751
    ('M6', 'Short', signal)             1451
    ('V6', 'Lef58CutSpacingTable')      1237
    ('M6', 'Lef58EolKeepOut')            564

They lay between x 200 and 400 um and y 80 and 190 um, which is where the five
SRAMs stand (``u_bbuf0`` at x 212.8 um to ``u_bbuf1`` at x 362.8 um). An SRAM
blocks M1 to M4, so a signal that crosses one has M5 to M7 only. The SRAMs'
own grid put VDD and VSS straps of 0.216 um on M5 at a 0.768 um pitch and of
0.288 um on M6 at a 1.08 um pitch, which took 56% of M5 and 53% of M6 over
them. The core grid's M6 takes 12%.

Fix
---

The SRAM straps were set to 2.7 um (M5) and 5.4 um (M6) pitches
(``PDN_SRAM_M5``, ``PDN_SRAM_M6``), about 16% and 11% of the layers. The
floorplan drop estimate (``make top-ir``, SRAMs and tiles at their estimated
power) read 0.23% on VDD against 0.26% before. Global route now leaves part of
each layer free (``GRT_LAYER_ADJUSTMENTS``: 0.5 on M2, 0.3 on M3, 0.15 above),
as the tile's does. Run p-r5a also had the SRAM clocks on ungated leaves (see
below).

===========================  ================  ===========================
Detailed route pass          p-r4              p-r5a
===========================  ================  ===========================
0                            9,495             5,359
1                            6,400             420
2                            7,600 (stopped)   278
3                            --                11
4 to 63                      --                2
===========================  ================  ===========================

The two markers that stayed were M7 spacing between the clock pin and two
register port pins on the south edge::

    violation type: Metal Spacing
        srcs: net:clk net:cfg_addr[2]
        bbox = (296.2400, 0.0000) - (296.2560, 0.1070) on Layer M7

The clock pin is placed by hand at the edge's centre, 64 nm wide and off the
M7 track grid, and the pin placer put ``cfg_addr[0]`` and ``cfg_addr[2]`` on
the tracks beside it. The pin placer now keeps a micron each side of the clock
pin free, and run p-r5b started again from the floorplan with that change
(bc65f24). Its route ended clean::

    [INFO DRT-0199]   Number of violations = 6327.
    [INFO DRT-0199]   Number of violations = 591.
    [INFO DRT-0199]   Number of violations = 320.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    fdu_top: route took 2441 s

The ECO that followed (repair on extracted parasitics, then every signal net
routed again from the guides) also ended with no violation after seven passes.

=================================  ==================  ==================
Figure (flow, SS setup / FF hold)  p-r4                p-r5b
=================================  ==================  ==================
Clock tree                         -30.8 / -17.1 ps    -25.4 / -17.3 ps
Global route                       -13.0 / -5.8 ps     -67.9 / -9.5 ps
Detailed route markers             7,600, stopped      0
ECO                                --                  -36.7 / -37.4 ps
Final                              -19.7 / -16.9 ps    -47.3 / -37.4 ps
=================================  ==================  ==================

The final setup misses start at the density port (``dens_addr[7]`` into
``u_control.dens_count_q`` and the block counters, -47.3 ps) and the worst hold
miss is a ring tap register into a column's payload register (-37.4 ps at FF).
The ECO repaired hold on the parasitics of the route before it, and its new
route moved the figures again.

SRAM clocks
-----------

p-r4 hung ``u_dens1``, ``u_dens2`` and ``u_bbuf1`` on leaves behind clock
gates, since the leaf search followed gates. The search for SRAM leaves now
stops at gates, while the mean over all registers still counts the gated ones.
In p-r5a every SRAM took an ungated leaf 62 to 78 um away whose registers
clock 22 to 37 ps after the register mean::

    cts: u_dens0.u_ram clocked from clknet_leaf_22_clk_regs, 78.3 um away, its registers at 479.9 ps against a mean of 442.9 ps
    cts: u_bbuf1.u_ram clocked from clknet_leaf_27_clk_regs, 73.6 um away, its registers at 467.7 ps against a mean of 442.9 ps

In p-r5b the three density copies all took one leaf buffer (a BUFx8 with six
registers besides), whose output slew was 172 ps at SS. The SRAM clock pins
saw 133 ps of slew, and hold repair after the tree strung up to 17 buffers on
the density read address bits (4,573 hold buffers in all), so that global route
read -67.9 ps of setup on ``u_decode.density_row[6]`` into ``u_dens1``
address. Each SRAM now gets a BUFx8 of its own on the leaf buffer's input,
beside its clock pin (62eac5f). On the placement of p-r5b, run p-r6g (clock
tree and global route only, with three threads) gave:

=================================  ==================  ==================
Figure                             p-r5b               p-r6g
=================================  ==================  ==================
Hold buffers after the tree        4,573               3,918
Clock tree, SS setup / FF hold     -25.4 / -17.3 ps    -25.4 / -25.6 ps
Global route, SS setup / FF hold   -67.9 / -9.5 ps     -14.6 / -14.8 ps
=================================  ==================  ==================

p-r6g was not routed, so the whole sign-off run below is of p-r5b.

Sign-off of p-r5b
-----------------

The whole run (``signoff run signoff/fdu_top.toml --record``) ended in SIGNOFF
FAIL with 15 checks passed. The SRAM clock and GDS faults of p-r4 are gone:
equiv, rtl, structure, macros, power and ir passed every item and failed only
because their pending rows were now stale, and the merged GDS put every tile at
its place. What remained:

==============  =========================================================================
Check           Result
==============  =========================================================================
routing, lvs    one short, VSS to clk on V7 at (296.189, 0.492) um
drc             M7.AUX.3 twice at (296.18, 0.48) and (296.24, 0.48) um
slack           setup -42.8 ps at SS (82 endpoints), hold -51.0 ps at SS, -37.4 ps at FF
clocks          clock slew 105.8 ps at TT on six pins (limit 60)
electrical      29 slew pins at SS, worst 524.7 ps
gatesim         the tile's latency assertion from some random starts
levels          the tile's GDS was written again after the tile's own run
==============  =========================================================================

The short and the DRC markers are one fault. The clock pin, placed by hand at
the south edge's centre (x 296.176 to 296.240 um), overlaps a VSS strap on M7
(x 295.836 to 296.380 um), and the router did not report it. The pin now goes
in the gap between straps nearest the centre. On a floorplan made with that
change it lies at x 296.496 to 296.560 um, 116 nm clear of the strap. This was
not routed in this pass.

Power was 46.9 mW at TT, 33.2 mW of it in the SRAMs and tiles, and the drop
1.90%. The scan flush passed through all 28 chains and the four-state check
passed on the final netlist.

Tile ECO, second round (not kept)
---------------------------------

A second ECO round on the tile's ECO database repaired the 28 slew misses and
the hold miss and routed every net again (1,466 s). Setup went from +16.2 ps to
-45.7 ps, on the read entry input into the read data registers, where a
placement buffer (``place4231``, BUFx2, ten loads) came out of the new route
with 186 ps of delay and 178 ps of slew. Hold went from -12.1 ps to +8.6 ps at
FF. The round was dropped, and the tile stays at t-rt4.

Not checked here: DRC and LVS of the merged GDS, which sign-off runs.
