Top trial with clock-tree views of the tile
===========================================

The top was taken through its clock tree and global route (run p-r3) while the
tile was still in detailed routing. It read views written from the tile's
clock-tree database, so the tile's insertion delay (185 to 251 ps at SS) and
its clock pin were close to what the routed tile gives. The first attempt
(p-r2b) read views of the placed tile, whose clock pin carries every flop's
clock input and no tree. That put 787 ps of slew on the tile clock pins and 920
ps of setup on ``scan_en``, and hold repair stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 5828 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Placed-tile views are therefore kept for the early run alone. Two faults of the
top's own tree script showed in that attempt and were fixed. The SRAM clock
pins were hung on the nearest leaf of the ungated register tree, which clocked
the block buffers 145 ps after the gated flops that write them (hold -98 ps at
FF). Each SRAM now takes the leaf within 80 um whose registers clock nearest
to the mean of all registers, gated leaves included. Hold repair may use 40%
of the instance count in buffers, since the band is 4% filled.

==========================  ==========  ==========  ==================
Stage (p-r3)                Setup WNS   Hold WNS    Cells (um2)
==========================  ==========  ==========  ==================
Placement                   +2.3 ps     +1.7 ps     2,280
Clock tree and repair       -77.2 ps    -29.8 ps    2,858
Global route                -245.7 ps   -93.7 ps    2,858
Global route, repaired      -106.4 ps   -35.7 ps    3,210
==========================  ==========  ==========  ==================

The tree put the registers at 615.7 ps at SS and the tile flops at 614.2 ps,
with 4 delay buffers at the register roots and 10 in the tile columns. The
misses that remained after repair are these, read from the reports of the
clock-tree and global-route stages:

* ``dens_addr`` into the enable of the density write gate
  (``u_control.u_dens_gate``): the port budget counts from the registers'
  mean arrival, but the gate's clock pin is 175 ps earlier, and the range
  check in front of it takes 290 ps. Repair stopped at -106 ps.
* The broadcast from the decode registers to the column registers, up to -245
  ps at global route against +2.3 ps at placement, on nets of up to 250 um.
* The tile read and update inputs, whose setup in the clock-tree views is
  long, and their hold at FF (the tile pin needs 106 ps), which repair did not
  meet within the setup slack.

Detailed routing started from 8,324 violations after its first pass and took
22 GB. It was stopped to leave memory to the tile's route, so the top has no
routed database yet. The routing script now saves the repaired global route
(``global_routed.odb``) before detailed routing.
