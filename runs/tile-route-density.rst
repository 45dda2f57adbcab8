Tile routing density
====================

The first detailed route of the tile (run t-gr2, cd20056) started from 24,288
violations and still had 9,493 after its third pass, with a fourth under way
at about 20 minutes a pass. The tile then held 4,731 um2 of cells after
global-route repair, 67.3% of its 84.24 um core, because the stage balance had
grown it by 15% after the core was sized. Global route itself had no
overflow, but M2 and M3 were the crowded layers::

    Layer   Resource   Demand   Usage (%)
    M2        121391    84546     69.65%
    M3        228034   147886     64.85%
    M4        215174    89508     41.60%
    M5        201150    61407     30.53%

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl       0      0      0      0    347      0    296      0
    Metal Spacing  49    395      0   1035      0    340      0     54
    Short           0    559     17    385     12    593      7     43
    eolKeepOut      0   2208      0    689      0   1238      0    174

Most markers were on M2, where every cell pin is reached and the rails run,
and on M3 above it, which is what a core that is too full for four routing
layers looks like. The core was set again from the routed figures for the
specification's 60% (89.64 um, see the plan's sizes), and the placement
density was lowered from 0.66 to 0.60 so that the placer spreads the cells
over the larger core instead of packing them.

Two changes of the flow SDC went in with it. The functional port budget of
600 ps on ``scan_en``, which the flow times because it releases the enable,
had the clock-tree repair working on 3,400 enable endpoints (-47.5 ps, TNS
-34 ns) that no sign-off mode times at 1 ns. The flow now counts ``scan_en``
from the start of the cycle, and the hand-off views are written from the
functional SDC with the enable released, without the boundary driver.

=============================  ===============  ===============
Figure                         t-gr2 (84.24)    t-rt3 (89.64)
=============================  ===============  ===============
Placed utilization             63.3%            55.8%
Placed setup WNS               -16.6 ps         +0.2 ps
Clock tree setup / hold        +0.1 / +10.0     +4.4 / +10.0
After global-route repair      -31.0 / +9.9     +0.7 / +5.4
Utilization after repair       67.3%            59.5%
M2 / M3 usage at global route  69.7% / 64.9%    66.1% / 59.7%
Violations after pass 0        24,288           19,722
Violations after pass 1        10,215           7,157
Violations after pass 2        9,493            6,449
Violations after pass 3        (stopped)        1,861
Violations after pass 5        --               721
Violations after pass 12       --               80
=============================  ===============  ===============

The larger core converged, but slowly. From the twelfth pass the count moved
between 63 and 567 at 10 to 13 minutes a pass, with most of the work on one
thread, and the run (t-rt3) was stopped at 79 after the 20th pass to leave
time for the rest of the first pass. The remaining markers were on M2 (59 of
80 after pass 12: spacing, shorts and end-of-line keep-out).

A second route of the same clock-tree database (t-rt3c) was limited to five
passes and saved with its 1,051 violations, so that the final stage, GDS,
views and a whole sign-off run could be made on a routed tile::

    route: detailed route stopped after its pass limit with 1,051 violations
    stage final setup_wns_ps -64.4 setup_tns_ps -1473.0 hold_wns_ps 3.0
      cell_area_um2 4729.0 utilization_pct 59.5 slvt_pct 0.4

The routed picture (``fdu_tile_routed.png``) shows dense M5 over the
north-east quarter, where the accumulator's entries and their 25-way selects
were placed. That quarter is the first place to look for the last markers;
the DRC report of a converged route has not been read yet.

The final stage first failed in fill (``DPL-0050 No fillers found for
SLVTN``): every threshold flavour in the block needs its own filler, so the
fill list now has the L, R and SL fillers. Extraction also reported 1,000 and
more ``STA-1652 pin ... not found`` lines on the enable tree, whose buffers
share their net's name, so a SPEF node ``NAME:N`` read as a pin of instance
``NAME``. The final stage renames those nets (272 in the tile) and the
warnings are gone.
