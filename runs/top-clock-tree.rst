Top clock tree
==============

Cause (p-r6)
------------

The routed top of p-r6 had nine clock pins over the 60 ps limit at TT, worst
130.7 ps on ``u_ring.gen_stage[0].data_r[101]``, and its stage put in 3,606
hold buffers after the tree. We read the clock-tree database of p-r6 on
placement parasitics at SS, where 47 clock pins were over 55 ps. The causes were
three.

The tree builder hung some registers far from their drivers. Its H-tree left
``u_ring.valid_q[0]`` on a third-level net 138 um from its buffer (227.8 ps)
and ``core_rdata[29]`` on another (191.2 ps), and its leaf for ring stage 0 stood
at x 156 um while its registers stood at x 195 to 297 um (176.5 ps).

The tile trunk was one buffer at the band bottom driving two buffers 150 um
away on either side, with 315 ps of slew at their inputs. Each column buffer then
drove the two tile clock pins across the band (117 ps at the pins). The trunk
reached the tile pins at 388 ps, so the tiles' flops came at 612 ps, and the
registers were levelled to them with delay buffers at the root of the register
tree. A free-running register's clock passed through eight of them::

    delaybuf_26_clk/Y   BUFx16f  at 295.9  80.7   arrival 357.5
    ...
    delaybuf_21_clk/Y   BUFx16f  at 296.5  13.5   arrival 243.9
    clk_delay_3/Y       BUFx4    at 292.2 136.1   arrival 173.9
    clk_delay_2/Y       BUFx4    at 292.6 134.7   arrival 122.3
    clk_root/Y          BUFx16f  at 296.5  94.0   arrival  86.9

    cts: 4 delay buffers for the registers, 2 for the tiles; registers at 583.8 ps, tile flops at 586.6 ps

A column register and its tiles therefore shared only the root buffer, so the
5% derates acted on about 800 ps of uncommon clock path at every broadcast bit.
At FF on the tree, 257 of the 2,196 tile inputs were under the 10 ps hold
margin, and the SRAMs, clocked with the registers that write them, missed their
50 ps hold on 373 write data and 23 address bits.

Fix
---

``flow/fdu_top/cts.tcl`` now builds the top of the tree by hand, as
``doc/plan.rst`` describes under clocks. The root buffer stands beside the
clock pin, which brought its output from 87 to 32 ps. A spine of 75 um
segments reaches a tap under each column, six buffers from the port, and each
tap feeds a driver beside each of its tile clock pins. The registers that feed a
column's tiles take a root of their own on that column's tap or tile driver, and
the other registers one root for each column. The tree builder makes the trees
below the roots, each root being a clock of its own while it runs. Each root is
then fed from the node whose arrival brings its registers nearest the tiles'
flops, which is how the tiles' insertion is made up. A leaf repair moves any
register or gate further than 35 um from its driver to a nearer leaf of the same
gate, or gives it a buffer of its own. Each SRAM takes a buffer beside its clock
pin on a branch of its column's tap, which clocks it about 155 ps before the
registers at SS.

The trials, all from p-r6's placement at three threads, went as follows. p-r7d
met the slew limit after repair, but column 3's registers then came 45 ps later
than at the tree. The builder stacks a clock gate and the first buffer
below it on one point, and legalized in the crowded column rows that buffer went
15 um away from the gate's weak output. From p-r7e on, the design is legalized
before the feeds and leaves are chosen. p-r7f gave the gates with registers in
the channels a root of their own, because the density registers up the north
channel came 65 ps after the mean at FF and missed their port's hold. It was not
kept: without them slice 3 came 34 ps earlier, setup TNS from the density
address port into the control registers went from -93 to -1,010 ps, and only 19
hold buffers fewer were needed.

p-r7g fixed leaf buffers under a root that were
fed from above it, and showed column 0's registers taking column 1's tile
driver, so from p-r7h on a column's registers take only their own column's
nodes. One buffer at each side's node then drove three taps, the outer two
100 um away, with 130 ps of slew at their inputs. p-r7i gave each tap a driver of
its own there, which brought that to 90 ps but clocked the inner columns 1 and 4
50 ps early. In p-r7j the inner tap's driver stands half a column pitch down the
band, so that its wires are as long as those of the outer taps. We kept p-r7j::

    cts: 111 clock pins moved to a nearer leaf, 106 given a leaf buffer of their own
    cts: clk_column0_registers, 178 registers 199.2 ps below its input, fed from clk_u_tile_06
    cts: clk_slice3_registers, 1239 registers 292.5 ps below its input, fed from clk_column3
    cts: registers at 599.2 ps, tile flops at 569.3 ps (pins 344.9 ps and 224.4 ps of insertion)
    cts: column 0, its registers at 597.8 ps, its tiles' flops at 581.4 ps
    cts: column 3, its registers at 568.3 ps, its tiles' flops at 578.4 ps
    [INFO RSZ-0032] Inserted 786 hold buffers.
    fdu_top: cts took 98 s

The stage now also runs ``scan_restitch.tcl`` after the tree, which relinks the
scan chains along the leaves. The table gives p-r7j with it, as the flow runs,
and without it, to show the tree alone.

Before and after
----------------

p-r6 is the committed tree run again on its own placement at three threads,
which gave the build's figures exactly. Arrivals and slews are at SS on
placement parasitics, after the stage's repair and legalization, unless noted.

=================================================  ========================  =================  =================
Figure                                             p-r6                      p-r7j, tree alone  p-r7j
=================================================  ========================  =================  =================
Clock pins over 55 ps                              47 of 3,471               0                  0
Worst clock pin slew                               227.8 ps                  50.3 ps            51.4 ps
Worst tile clock pin slew                          117.2 ps                  35.7 ps            35.7 ps
Worst SRAM clock pin slew                          47.8 ps                   48.7 ps            48.7 ps
Registers, mean of the late arrivals               592.7 ps                  599.2 ps           599.4 ps
Registers, mean as sign-off takes it               554.0 ps                  557.3 ps           560.2 ps
Registers, earliest to latest                      556 to 675 ps             531 to 653 ps      532 to 653 ps
Tiles' flops, mean (pins and 224.4 ps)             612.5 ps                  569.3 ps           569.3 ps
Column registers less their tiles' flops           -48 to +16 ps             -10 to +19 ps      -10 to +19 ps
Port skew at SS and FF, 555 port registers         78.6 and 89.7 ps          48.7 and 39.7 ps   46.1 and 38.1 ps
Tile inputs under the hold margin at FF, tree      257, worst -9.7 ps        0, worst +52.8 ps  --
Reconvergence credit, ``u_tile_00/upd_factor[0]``  5.9 ps                    29.8 ps            --
Hold misses at FF on the tree                      1,157                     424                --
Hold buffers put in by the stage                   3,606                     2,085              786
Setup after the stage, WNS and TNS                 -51.0 and -1,994 ps       -37.1 and -104 ps  -33.4 and -62 ps
Hold after the stage                               -33.1 ps                  +8.0 ps            +9.7 ps
Delay buffers                                      36, 6 of them the flow's  72, the builder's  72, the builder's
Clock buffers                                      587                       772                772
Stage time, three threads                          105 s                     92 s               98 s
=================================================  ========================  =================  =================

No hold buffer now ends on an SRAM or a tile pin, against 245 endpoints in
p-r6. At FF the SRAMs' write side holds by 77 ps and their read data by 67 ps.
The hold buffers left in the tree alone are mostly on scan links (924
endpoints) and on the ring and density input ports. With the restitch, 4 scan
links keep any.

Open and unchecked
------------------

Nothing here was routed. The clock slews and latency after global and detailed
routing, and the sign-off run's clock checks at TT, are not known for this tree.
p-r6's 47 pins over 55 ps on placement parasitics became nine over 60 ps at TT
once routed, so the routed figures need their own check.

The latency did not come down. The far taps are some 410 um of wire from the
clock pin, at about 0.6 ps a micron at SS, and the tile adds 224 ps, so the
tiles' flops come at about 570 ps and the registers are held to them. The
registers still spread over 121 ps, against 119 ps before: the spine's nodes
are 45 to 80 ps apart, and the central roots land 10 to 50 ps after the target.

The tree builder still levels the free-running registers to the clock gates
inside each root, with 72 delay buffers on short chains near their registers.
The tile balance uses none.

The side drivers' inputs see 91 to 120 ps of slew at SS, since each half node
drives three of them and one stands 50 um down the band. They are not clock pins
and were left.

The worst setup path after the stage is still ``drain_ready`` into the enable of
``u_drain_out.u_out_gate`` (-33.4 ps, -51.0 ps before). The builder moves that
gate to x 523 um beside its registers, which leaves it early and far from the
port.

The density and ring input ports keep hold misses at FF on the tree (64
endpoints at -69 ps on average, and 55 at -7 ps), because those registers clock
40 to 65 ps after the mean at FF. The hold repair mends them.
