Top floorplan and static drop estimate
======================================

The top was floorplanned at 532.17 x 266.22 um with 80 um stand-in tiles
(``make top-floorplan top-ir``, commit d91957c). Tiles sit in two rows of six
with 10 um channels, the band is 104.06 um tall, the density copies stand at
the centre and the block buffers 50 um either side of them, all with their pin
edge towards the centre line.

The drop was estimated at the floorplan with the SRAMs at 3 mW per 256x64 and
5 mW per 256x128, and every tile at 8 mW spread over its M5 supply pins. The
tile figure is ``report_power`` at TT on the tile's synthesized netlist with
inputs toggling a quarter of the cycles (6.6 mW), plus a fifth for the tree and
wires. Feed points are 16 um pads on the M9 straps under bumps about 50 um
apart per rail, with one of each rail over every SRAM.

=================================  ======  ======
Grid                               VDD     VSS
=================================  ======  ======
near-stock straps, 10 um M8/M9     12.2%   --
designed grid, floorplan           0.60%   0.74%
designed grid, placed (117 mW)     0.67%   0.74%
=================================  ======  ======

The limit at the top is 2%. The worst points are at the corner tiles. One
reading is not settled: the same grid without the SDC loaded read 1.7% and
1.8%, with the worst point at the SRAMs, so the solver's result depends on
what the session has read. Both readings are under the limit, and the sign-off
drop run, which sets its own power, decides.
