Runs
====

Every run that reached a stage, newest last. Times are in ps at SS (0.63 V,
100 C) with 5% derates and 30 ps setup uncertainty, hold at FF with 8 ps.
Overflow at placement is the placer's own estimate in percent. Area is the
standard-cell area in um2 without fill. A dash is a figure that the stage does
not give. Commits name the tree that the run was made from.

========  =====  ==========  ===========  ======  =======  =====  ========  =========  =====  ====  =============================================
Run       Level  Stage       Commit       WNS     TNS      Hold   Overflow  DRC        Area   SLVT  Record
========  =====  ==========  ===========  ======  =======  =====  ========  =========  =====  ====  =============================================
t-syn2    tile   synthesis   eb20761      --      --       --     --        --         2,734  --    ``tile-lanes.rst`` (LANES 2)
t-r1      tile   placement   90af1a3\*    -56.5   -33,143  +15.3  21.1      --         4,045  5.8%  ``tile-place-adders.rst``
t-r2      tile   placement   90af1a3\*    +0.0    0        +15.2  4.0       --         4,050  2.1%  ``tile-place-adders.rst``
t-r3      tile   placement   90af1a3\*    -1.7    -12.1    +15.2  2.4       --         4,024  1.9%
t-r4      tile   placement   eb20761      -4.7    -76.1    +15.1  8.7       --         4,049  1.2%
t-r5      tile   clock tree  eb20761      -6.4    -193.5   +8.7   --        --         4,223  3.4%  first tree, before tuning
t-sb0     tile   placement   90af1a3\*\*  -49.8   -50,499  --     --        --         4,047  --    ``tile-stage-balance.rst``
t-sb1     tile   placement   ec2ffbc      +16.0   0        +15    --        --         4,443  0.5%  ``tile-stage-balance.rst``
t-ci      tile   placement   cd20056      -16.6   -3,026   +15.2  --        --         4,443  0.5%  CI run; all misses on scan_en
t-cts2    tile   clock tree  cd20056      +0.1    0        +10.0  --        --         4,698  0.4%
t-gr2     tile   global rte  cd20056      -31.0   -60.8    +9.9   --        --         4,731  0.5%  detailed route did not finish
p-fp      top    floorplan   d91957c      --      --       --     --        --         --     --    ``top-floorplan-ir.rst``
p-r1      top    placement   d91957c      -287    -17,429  -15.2  --        --         2,106  1.6%  stand-in tile views
p-r2      top    placement   fa517bf      -146.1  -1,241   -3.5   --        --         2,255  0.2%  placed-tile views; misses on scan_en
t-rt3     tile   placement   f587275      +0.2    0        +15.1  --        --         4,430  0.0%  ``tile-route-density.rst``, 89.64 um core
t-rt3     tile   clock tree  f587275      +4.4    0        +10.0  --        --         4,698  0.3%  --
t-rt3     tile   global rte  f587275      +0.7    0        +5.4   0         --         4,729  0.4%  after repair
t-rt3     tile   det. route  f587275      --      --       --     --        63 to 567  --     --    stopped after pass 20 (79 left)
t-rt3c    tile   final       db9a67c (r)  -64.4   -1,473   +3.0   0         1,051      4,729  0.4%  five passes only; routed picture
p-r2b     top    clock tree  f587275 (r)  -295    -16,893  -113   --        --         3,025  2.0%  placed-tile views; ``top-trial-route.rst``
p-r3      top    global rte  f587275 (r)  -106.4  -4,226   -35.7  0         --         3,210  1.7%  clock-tree tile views; detailed route stopped
t-rt4     tile   placement   6fd9963      +0.4    0        +15.4  --        --         4,437  0.1%  ``route-convergence.rst``, padded cells
t-rt4     tile   clock tree  6fd9963      +20.0   0        +9.9   --        --         4,742  0.3%  --
t-rt4     tile   global rte  6fd9963      +7.8    0        +10.0  0         --         4,765  0.3%  after repair, tree rules taken off
t-rt4     tile   det. route  6fd9963      -55.1   -839     +7.4   --        0          4,765  0.3%  seven passes, 19 minutes
t-rt4     tile   ECO         27775af      -9.8    -55      +8.2   --        0          4,770  0.3%  every net routed again
t-rt4     tile   final       38d0084      +16.2   0        -12.1  --        0          4,772  0.4%  second ECO, clock drivers upsized
p-r4      top    clock tree  6fd9963 (r)  -30.8   -775     -17.1  --        --         2,830  1.5%  new control RTL; ``route-convergence.rst``
p-r4      top    global rte  6fd9963 (r)  -13.0   -324     -5.8   0         --         2,830  1.5%  resistance-aware, no repair (GRT-0183)
p-r4      top    det. route  27775af (r)  -19.7   -389     -16.9  --        7,600      2,830  1.5%  stopped after three passes, kept
p-r4      top    final       38d0084 (r)  -19.7   -389     -16.9  --        7,600      2,830  1.5%  whole sign-off run: FAIL
t-rt4e    tile   ECO         bc65f24 (r)  -45.7   -197     +8.6   --        0          4,776  0.4%  second ECO round, not kept; ``top-route-sram-grid.rst``
p-r5a     top    clock tree  bc65f24 (r)  -76.8   -890     -27.1  --        --         2,818  1.7%  sparse SRAM grid; ``top-route-sram-grid.rst``
p-r5a     top    global rte  bc65f24 (r)  -55.0   -1,463   -17.1  0         --         2,818  1.7%  layer adjustments
p-r5a     top    det. route  bc65f24 (r)  --      --       --     --        2          2,818  1.7%  5,359 to 2 in four passes, two pin markers
p-r5b     top    placement   bc65f24      +2.3    0        -9.2   --        --         2,321  0.1%  clock pin kept clear
p-r5b     top    clock tree  bc65f24      -25.4   -92      -17.3  --        --         2,858  0.8%  4,573 hold buffers
p-r5b     top    global rte  bc65f24      -67.9   -354     -9.5   0         --         2,858  0.8%  SRAM address paths full of hold buffers
p-r5b     top    det. route  bc65f24      -46.0   -152     -31.8  --        0          2,858  0.8%  0 after 7 passes, 2,441 s
p-r5b     top    ECO         bc65f24      -36.7   -829     -37.4  --        0          2,936  1.3%  every net routed again, 0 after 7 passes
p-r5b     top    final       bc65f24      -47.3   -1,665   -37.4  --        0          2,936  1.3%  whole sign-off run
p-r6g     top    clock tree  62eac5f (r)  -25.4   -81      -25.6  --        --         2,810  0.8%  SRAM clock buffers, 3 threads, 3,918 hold buffers
p-r6g     top    global rte  62eac5f (r)  -14.6   -29      -14.8  0         --         2,810  0.8%  not routed
t-rt5     tile   synthesis   95d9b17      --      --       --     --        --         --     --    32,417 cells; ``make-signoff-first.rst``
t-rt5     tile   placement   95d9b17      +6.2    0        +15.4  --        --         4,405  0.1%  make signoff, clean clone
t-rt5     tile   clock tree  95d9b17      +3.6    0        +9.4   --        --         4,693  0.4%  --
t-rt5     tile   global rte  95d9b17      +0.6    0        +9.9   0         --         4,716  0.4%  after repair
t-rt5     tile   det. route  95d9b17      -74.7   -2,021   +5.1   --        0          4,716  0.4%  six passes, 1,524 s
t-rt5     tile   ECO         95d9b17      -53.4   -1,199   -3.4   --        0          4,727  0.7%  every net routed again, 1,592 s
t-rt5     tile   final       95d9b17      -53.4   -1,199   -3.4   --        0          4,727  0.7%  sign-off OPEN (slack, electrical)
p-r6      top    placement   95d9b17      +1.8    0        -4.7   --        --         2,300  0.1%  make signoff; ``make-signoff-first.rst``
p-r6      top    clock tree  95d9b17      -51.0   -1,994   -33.1  --        --         2,771  1.2%  SRAM clock buffers, 3,606 hold buffers
p-r6      top    global rte  95d9b17      -16.1   -61      -11.6  0         --         2,771  1.2%  --
p-r6      top    det. route  95d9b17      +10.5   0        -39.7  --        0          2,771  1.2%  seven passes, 2,097 s
p-r6      top    ECO         95d9b17      -82.1   -164     -17.8  --        0          2,868  1.5%  every net routed again, 1,980 s
p-r6      top    final       95d9b17      -82.1   -164     -17.8  --        0          2,868  1.5%  sign-off OPEN; drc at the clock pin
p-r7c     top    clock tree  d085a5d (r)  --      --       --     --        --         --     --    sink clusters 20/50 um, not kept
p-r7j     top    clock tree  86362f8 (r)  -33.4   -62      +9.7   --        --         --     --    new distribution, 786 hold buffers; ``top-clock-tree.rst``
t-ct11    tile   clock tree  d9e8730 (r)  +3.5    0        +9.9   --        --         4,650  1.4%  level-by-level tree, 939 hold buffers; ``tile-clock-tree.rst``
t-rt6g    tile   det. route  d9e8730 (r)  -13.3   --       +1.5   --        0          4,743  1.2%  margins at global route; ``eco-incremental.rst``
t-rt6ge4  tile   ECO         d9e8730 (r)  +15.1   --       +10.0  --        0          4,752  1.6%  incremental, three rounds, 1,761 s
t-rt7     tile   synthesis   86362f8      --      --       --     --        --         --     --    32,900 cells; ``closure-pass1.rst``
t-rt7     tile   placement   86362f8      +6.2    0        +15.2  --        --         4,468  0.0%  --
t-rt7     tile   clock tree  86362f8      +31.0   0        +9.8   --        --         4,769  0.3%  --
t-rt7     tile   global rte  86362f8      +6.2    0        +10.0  0         --         4,790  0.3%  after repair
t-rt7     tile   det. route  86362f8      +8.2    0        +3.3   --        0          4,790  0.3%  eight passes, 1,792 s
t-rt7     tile   final       86362f8 (r)  +8.2    0        +3.3   --        0          4,790  0.3%  no ECO; sign-off slack passes, 78 slew pins
p-r8      top    placement   86362f8      +0.1    0        -28.8  --        --         2,368  0.2%  ``closure-pass1.rst``
p-r8      top    clock tree  86362f8      -134.9  -4,628   +9.2   --        --         2,733  2.3%  restitch, 289 latches, 555 hold buffers
p-r8      top    global rte  86362f8      -33.9   -44      -5.4   0         --         2,733  2.3%  no repair at the top's global route
p-r8      top    det. route  86362f8      -26.1   -26      -16.8  --        0          2,733  2.3%  five passes, 2,647 s
p-r8      top    final       86362f8 (r)  -26.1   -26      -16.8  --        0          2,733  2.3%  no ECO
t-rt8     tile   synthesis   02f2aae      --      --       --     --        --         --     --    33,113 cells; ``closure-pass2.rst``
t-rt8     tile   placement   02f2aae      -1.1    -8       +15.3  --        --         4,494  0.0%  --
t-rt8     tile   clock tree  02f2aae      +91.3   0        +10.0  --        --         4,739  1.4%  level-by-level tree
t-rt8     tile   global rte  02f2aae      +56.1   0        +7.3   0         --         4,809  1.4%  after repair with margins
t-rt8     tile   det. route  02f2aae      -3.2    -3       +2.3   --        0          4,809  1.4%  1,180 s
t-rt8     tile   ECO         02f2aae      +20.0   0        +10.1  --        0          4,816  1.4%  three rounds, 1,375 s; 44 slew pins at sign-off
p-r9      top    placement   128c524      -41.0   -349     -1.4   --        --         2,379  0.3%  ``closure-pass2.rst``
p-r9      top    clock tree  128c524      -115.4  -1,845   +8.5   --        --         2,937  4.3%  316 latches, 1,106 hold buffers
p-r9      top    global rte  128c524      -76.2   -1,048   +5.2   0         --         2,937  4.3%  drain_ready into the port register
p-r9      top    final       128c524      -116.8  -7,061   -28.9  --        0          2,937  4.3%  from the detailed route, no ECO
t-ec9     tile   ECO         ee21597 (r)  +27.7   0        +10.0  --        0          4,813  1.4%  on t-rt8's route; slew on the extraction's misses
p-ct10    top    clock tree  ee21597 (r)  --      --       --     --        --         --     --    port levelling on p-r9's placement, worst +42 ps
t-rt9     tile   ECO         5e917e4      +27.7   0        +10.0  --        0          4,813  1.4%  two rounds, 1,019 s; ``closure-pass3.rst``
t-rt9     tile   final       5e917e4      +27.7   0        +10.0  --        0          4,813  1.4%  sign-off PASS
p-r10     top    placement   5e917e4      +2.4    0        -32.8  --        --         2,378  0.1%  drain banks; ``closure-pass3.rst``
p-r10     top    clock tree  5e917e4      -7.5    -33      +9.6   --        --         2,975  3.1%  1,687 hold buffers, 306 latches
p-r10     top    global rte  5e917e4      +13.5   0        -10.9  0         --         2,975  3.1%  hold against the flow's 35 ps input margin
p-r10     top    det. route  5e917e4      +13.9   0        -22.2  --        0          2,975  3.1%  seven passes, 2,816 s
p-r10     top    final       5e917e4      +13.9   0        -22.2  --        0          2,975  3.1%  no ECO; sign-off open (hold, clocks)
p-ct11    top    clock tree  4346643 (r)  -7.5    -33      +16.0  --        --         3,183  2.8%  trials A to H on p-r10's placement; ``closure-pass4.rst``
p-r11a    top    clock tree  4346643      -51.5   -2,458   +18.2  --        --         3,292  2.6%  output margin at every stage; 5,867 hold buffers
p-r11a    top    global rte  4346643      -54.3   -1,433   +16.4  0         --         3,292  2.6%  stopped at the detailed route
p-r11     top    clock tree  459204c      -7.5    -33      +16.0  --        --         3,183  2.8%  p-r10's placement; 1,264 hold buffers, 309 latches
p-r11     top    global rte  459204c      +2.9    0        -26.9  0         --         3,183  2.8%  hold on scan_in[9] against the 35 ps input margin
p-r11     top    det. route  459204c      +11.8   0        -36.7  --        0          3,183  2.8%  2,680 s; sign-off: port skew 60.7 ps, 2 slew pins
p-r12     top    clock tree  6457a21      -7.5    -33      +16.0  --        --         3,179  2.7%  1,251 hold buffers, 305 latches
p-r12     top    global rte  6457a21      +15.8   0        +3.6   0         --         3,179  2.7%  --
p-r12     top    det. route  6457a21      +15.1   0        -14.9  --        0          3,179  2.7%  2,926 s; hold on input ports against the 35 ps margin
p-r12     top    final       8352620      +15.1   0        -14.9  --        0          3,179  2.7%  one slew driver swapped to SLVT; ``closure-pass4.rst``
t-rt9r    tile   final       c20b7fa      +27.7   0        +10.0  --        0          4,813  1.4%  t-rt9 rebuilt from synthesis, same figures
p-r13a    top    clock tree  c20b7fa      -51.1   -3,182   +14.6  --        --         3,193  2.6%  4,352 hold buffers; ``register-port-mend.rst``
p-ct13    top    clock tree  4cd8546 (r)  +2.3    0        +16.0  --        --         3,238  1.7%  trials a to d on p-r13a's and 30ddb5f's placement (row: d)
p-r13     top    placement   e301ca0      +9.0    0        -33.6  --        --         2,401  1.6%  40 ps setup margin at the repair
p-r13     top    clock tree  e301ca0      -26.6   -432     +4.7   --        --         3,216  2.6%  121 registers of input ports clocked later
p-r13     top    global rte  e301ca0      +1.2    0        -1.7   0         --         3,216  2.6%  hold on input ports against the 35 ps margin
p-r13     top    det. route  e301ca0      +10.3   0        -4.9   --        0          3,216  2.6%  2,765 s; hold on input ports against the margin
p-r13     top    final       e301ca0      +10.3   0        -4.9   --        0          3,216  2.6%  no slew driver swapped; ``register-port-mend.rst``
p-r13s    top    final       331dda0      +21.4   0        -4.9   --        0          3,216  3.2%  p-r13's route; 146 cells swapped in flavour; sign-off +5.8 ps
t-rt9s    tile   final       03738b3      +27.7   0        +10.0  --        0          4,813  1.6%  t-rt9r's ECO database; 59 cells swapped; ``stage-floor.rst``
========  =====  ==========  ===========  ======  =======  =====  ========  =========  =====  ====  =============================================

\*\* The tile RTL of 90af1a3 with the flow and port budgets of d91957c.

\* The tile RTL of that commit with the flow settings that were later
committed in eb20761. Runs t-r1 to t-r3 were made while the flow was being
written and differ from eb20761 only in the synthesis settings named in their
record.

(r) Made from the tree of that commit with a run-time change named in the
record: the tile's last route with the pass limit at five and the error on
violations left out, and the top on tile views written from the tile's
clock-tree database. The tile's final stage of t-rt3c also had the fill list
of the L, R and SL fillers, committed after it.

Run p-r4 read tile views written from the clock-tree database of t-rt3
(``TILE_VIEWS=build/flow_top/tile_views_cts``) at every stage up to final, and
the routed tile's GDS (``TILE_GDS``) for its merge. Its detailed route was run
with ``DR_END_ITER=2 ROUTE_KEEP_VIOLATIONS=1`` on the command line.

The whole sign-off run of the tile on t-rt3c is recorded in
``tile-signoff-first.rst``, and its figures are in ``signoff.csv``.

Run t-rt4e started from the ECO database of t-rt4 with a second ECO round
(since taken out of the flow). Run p-r5a was made from the tree of bc65f24
without its pin change, and p-r6g ran the clock tree and global route of
62eac5f with three threads on the placement of p-r5b (the flow pins twelve).

Runs t-rt5 and p-r6 were made by ``make signoff`` on a fresh clone of 95d9b17
with an empty build folder. Run p-r7c was the top's clock-tree script on the
placement of p-r6 with sink clusters of at most 20 sinks and 50 um and
``repair_clock_nets`` after the tree, three threads, to compare clock slews
only.

Runs p-r7j, t-ct11, t-rt6g and t-rt6ge4 ran one stage's script of the named
commit on a copy of an earlier database: p-r7j on p-r6's placement, t-ct11 on
t-rt5's placement, t-rt6g and t-rt6ge4 from t-rt5's clock tree with the read
controls' 300 ps budget. Runs t-rt7 and p-r8 were made from the tree of
86362f8 with ``ECO_TCL=`` and ``FINAL_SOURCE=routed`` on make's command line,
so their final stage took the routed database.

Run t-ec9 ran the ECO stage of ee21597 on a copy of t-rt8's routed database,
and p-ct10 the clock-tree script of ee21597 (port register levelling, since
withdrawn) on p-r9's placement; ``closure-pass3.rst`` gives both. Runs t-rt9
and p-r10 were made by ``make signoff`` on a clean clone of 5e917e4, in a build
folder that held t-rt8's tile stages; the digests kept them up to the tile's
detailed route.

Runs p-ct11 (trials A to H) ran the tree stage of the working tree between
4346643 and 1108a00 on copies of p-r10's placement at three to seven threads;
the row gives trial E, built as p-r11. Runs p-r11a, p-r11 and p-r12 were made
by ``make signoff`` on clean clones of 4346643, 459204c and 6457a21 in build
folders that held t-rt9 and p-r10 with their digests; p-r12's make was
stopped after its detailed route was killed for memory, and its steps were run
one at a time in the same clone, the final stage at 8352620.
``closure-pass4.rst`` gives all of them.

Run t-rt9r is the tile built again from synthesis in an empty build folder on
c20b7fa. Run p-r13a is the top built by ``make signoff`` on the working tree at
c20b7fa, stopped at its global route. Runs p-ct13 (trials a to d) ran the tree
stage of the working tree between 30ddb5f and e301ca0 on copies of p-r13a's
placement and of the first placement at 30ddb5f, at 8 and 12 threads. Run p-r13 is ``make top-gds`` at e301ca0.
Run p-r13s is p-r13's routed database through the final stage of 331dda0
(``make top-gds``), which swaps the flavour of 146 cells and changes no wire.
``register-port-mend.rst`` gives all of them.

Run t-rt9s is t-rt9r's ECO database through the tile's final stage of 03738b3
(``make tile-final``, seven threads), which swaps the flavour of 59 cells and
changes no wire; its SS and FF views equal t-rt9r's, so the top keeps p-r13s's
database, with the new tile GDS merged by ``make top-gds``.
``stage-floor.rst`` gives it.
