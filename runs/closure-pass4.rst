Fourth closure pass: the top's clock tree at the tile pins (p-r11, p-r12)
=========================================================================

The tile is t-rt9's (``runs/closure-pass3.rst``), unchanged: its RTL, flow
and databases are those of 5e917e4. This pass changed the top's clock tree
script, its hold margin, the output margin of the repair after the tree and
the final stage, and built the top again from its floorplan twice: p-r11 by
``make signoff`` on a clean clone of 459204c and p-r12 on a clean clone of
6457a21 (its final stage at 8352620), each in a build folder that held t-rt9 and p-r10 with their digests.
Both placements came out byte for byte p-r10's, as no input of the placement
changed in effect.

Causes found on p-r10
---------------------

* Clock slew at TT (72.8 ps on ``scan_tail_q[24]`` to ``[29]``): the tree
  script's leaf repair took only the scan flops (``SCAN_FLOP_PATTERN``) as
  registers, so it passed over the plain scan head and tail registers beside
  the tile pins. On p-r10's clock-tree database they hung 28 to 94 um from
  their leaf drivers (probe of the database), the tails of chains 24 to 29
  with up to 102.1 ps of clock slew at SS on placement parasitics.
* Port register skew (51.2 ps, ``scan_head_q[16]``): the heads of column 3
  hang on leaves of slice 3's root, whose tree is the deepest (279 ps below
  its input); head 16's leaf came 30 ps after its neighbours' at placement.
* Hold at FF (-5.4 ps on ten endpoints): ring tap registers on the west half
  of the tree into the next ring stage on the east half (79 ps of skew at FF,
  one hold buffer in the path), and the density write data into an SRAM. The
  tree's repair had stopped at +9.6 ps against its 10 ps margin.
* Flat setup (-1.8 ps into ``drain_data[0]``): the top's own run meets the
  path by 24.9 ps, and flat timing counts the port budgets from a mean over
  every register with the tiles' flops, 26.7 ps earlier than the top's (the
  reference pins of the two reports). An AOI21x1 drives 19 fF there with
  243.6 ps of slew.

Changes
-------

=========  ==================================================================
Commit     Change
=========  ==================================================================
4346643    The tree's registers are every flop of ``CTS_REGISTER_PATTERN``
           (plain flops too); far head and tail registers of a leaf take one
           buffer at their centroid on the leaf's input; a head or tail
           register more than ``CTS_PLAIN_LATE_PS`` after their mean moves to
           a root leaf within ``CTS_PLAIN_MOVE_UM`` whose registers are nearer
           that mean; hold margin 22 ps at the tree (10 before).
083f07e    The 30 ps output margin applies to the repair after the tree alone.
459204c    No third reading of the SDC in the tree script (p-r11).
1108a00    Heads and tails move only beyond 75 um from their leaf, and late
           ones only onto leaves that carry none of them; threshold 30 ps.
15b5109    The late ones' reach back to 75 um.
6457a21    The final stage swaps the drivers of slew misses on the extracted
           route to SLVT.
8352620    The swap reads the route stage's extraction, so that the DEF keeps
           the router's patches (p-r12's final stage).
=========  ==================================================================

Trials of the tree script on p-r10's placement
----------------------------------------------

Each ran the tree stage of the working tree on a copy of p-r10's placement at
three to seven threads (the flow pins twelve); arrivals are on placement
parasitics at SS. The probes were scratch scripts and are not kept.

=============================================  =========  =========  ======  =======
Form                                           Latest     Slew at    Tree    Hold
                                               head/tail  head/tail  setup   buffers
=============================================  =========  =========  ======  =======
p-r10 as built                                 612.8 ps   102.1 ps   -7.5    1,687
A: far heads and tails beyond 35 um, a buffer  616.6      18.7       -7.6    1,263
   each on the leaf's input (hold margin 22)
C: one buffer below the leaf, late ones        609.3      49.2       -7.2    --
   moved within 60 um
E: one buffer on the leaf's input, late ones   600.4      68.7       -7.5    1,264
   moved within 75 um (built as p-r11)
H: heads and tails on their column's           604.6      --         -16.9   4,600
   register root
=============================================  =========  =========  ======  =======

In A the buffers clocked the heads of slice 2 up to 48 ps later than before.
C's global route read setup +3.2 ps and hold +5.6 ps against the flow's 35 ps
input margin, +11.9 ps on internal paths. H put column 3's heads and tails on
its deepest root (262 ps) and was dropped.

A first build at 4346643 (p-r11a) read the output margin at every stage: the
placement moved, slice 3's root found only the spine node ``clk_east_half``
within ``CTS_FEED_UM`` and came 100 ps early, and the tree read -51.5 ps
after its repair (-164.6 ps before) with 5,867 hold buffers, and -54.3 ps at
global route. It was stopped at the detailed route. The same tree stage with
a feed reach of 150 um read -12.0 ps with 4,502 hold buffers. A trial of
083f07e read its SDC a third time after the repair, and the stage read
-420.5 ps: the port budgets take the register nearest the mean arrival as
their reference, which the repair had moved, and a second reference on a port
adds to the first (459204c).

p-r11 (459204c)
---------------

=====================  ====================
Stage (SS setup/hold)  p-r11
=====================  ====================
Placement              +2.4 / -32.8 (p-r10's)
Clock tree             -7.5 / +16.0, 1,264 hold buffers, 309 latches
Global route           +2.9 / -26.9
Detailed route         +11.8 / -36.7, 0 markers, 2,680 s
=====================  ====================

Hold at global route and after the route is read against the flow's 35 ps
input margin; every miss was a scan input into a head register of slice 2
(``scan_in[9]`` the worst), and internal paths held by at least 22 ps.

The top's sign-off run (``make signoff``, ten cores) reported: slack passes
(no setup or hold miss in either mode; it failed only on its stale pending
row), clock slew passes at every corner, DRC, LVS, IR, power, gatesim,
equivalence, bench, coverage and mutants pass. Open: port register skew
60.7 ps at SS against 50 ps (``scan_head_q[9]`` at 546.8 ps against a mean of
486.2 ps, 5 of 656 over: the heads of slice 2), and electrical: two pins of
one net over the slew limit at SS (``place7260/A`` 333.9 ps against 320 ps,
a NOR2x1 into two buffers 40 and 47 um away). The run was then killed by the
kernel for memory (a detailed route of p-r12 ran beside it), after its
routing check had started, so it wrote no report and its figures are not in
``runs/signoff.csv``.

A probe of p-r11's final database with its SPEF found the five heads of
slice 2 at 585 ps at SS against a mean of 519.8 ps over the registers: two
of them had been moved onto the leaf of the other three, and two others,
beyond 35 um from that leaf, had taken a buffer on its input. Heads 16 to 18,
moved up to 75 um onto leaves of their own, came 37 to 43 ps after the mean.
The same probe on p-r10 read head 16 at 55.0 ps after the mean (51.2 ps in
sign-off).

Flat timing on p-r11 with t-rt9 passes in both modes: func setup +26.7 ps at
SS, func hold +1.1 ps at FF, shift setup +794.0 ps, shift hold +6.4 ps. The
stage spread is 170.2 ps (best the density address at +250.6 ps, worst the
accumulate loop at +80.4 ps). Scan flush (34 of 34 chains, longest 1,412
flops) and four-state pass at the top.

p-r12 (6457a21)
---------------

=====================  ==========================================================
Stage (SS setup/hold)  p-r12
=====================  ==========================================================
Placement              +2.4 / -32.8 (p-r10's)
Clock tree             -7.5 / +16.0, 1,251 hold buffers, 305 lock-up latches
Global route           +15.8 / +3.6
Detailed route         +15.1 / -14.9, 0 markers, 2,926 s
Final                  one driver of a slew miss swapped to SLVT (``_16740_``,
                       INVx2, into ``place4389/A``), then no pin over the limit
=====================  ==========================================================

The tree moved the heads of chains 16 and 17 onto leaves of their own
(60.6 and 59.0 ps after the mean of the heads and tails on placement
parasitics), and gave the tails of chains 24 to 29 and four other groups of
far heads and tails a buffer each. Hold at global route and after the route
is read against the flow's 35 ps input margin: every miss is an input port
(``scan_in[11]`` the worst, so +20.1 ps against the budget), and internal
paths hold by at least 23 ps. The probe on its final database and SPEF read
the latest head (``scan_head_q[18]``) 39.0 ps after the registers' mean,
and at most 51.4 ps of clock slew at SS on the heads and tails.

``make signoff`` on the clean clone of 6457a21 ran the tile's gds and views
(kept by their digests), then the tile's sign-off run, its scan flush and
four-state check beside the top's build. The kernel killed the top's detailed
route for memory 22 minutes in, as the sign-off run of p-r11 ran beside it in
another clone (``dmesg``: openroad at 17.3 GB resident). The make was stopped,
and its steps were then run one at a time in the same clone on the same
build folder: ``make top-gds`` (detailed route again from its start, final,
GDS), the tile's sign-off run, ``make tile-scan-flush tile-four-state``, the
top's sign-off run with ``--record``, and ``make top-scan-flush
top-four-state flat-timing flat-stages clone-list``.

The top's sign-off run with ``--record`` (twelve cores, 3,652 s) ends
``SIGNOFF PASS fdu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``. Setup +7.1 ps at SS, hold +6.2 ps at FF, in both modes;
port register skew 38.8 ps at SS (``scan_head_q[26]``, 0 of 656 over);
clock slew 41.4 ps at TT at most (``scan_head_q[16]``, 0 of 3,925 over); no
slew pin at any corner (worst 313.9 ps at SS); DRC, LVS, levels and routing
pass; power 84.8 mW at TT in the workload run, drop 1.76% VDD and 1.85% VSS
against 2%. The bench's workload run reads 499 records per 1,000 cycles and a
ring latency of 4 cycles. Its figures replaced p-r6's top rows in
``runs/signoff.csv``. The first run on this build, before 8352620, failed lvs
on three M2 shapes missing from the GDS (the final stage had extracted before
writing the DEF) and was stopped after its lvs verdict.

The tile's sign-off run in the same clone ends ``SIGNOFF PASS fdu_tile: 28
passed``, and its scan flush (5 of 5 chains, 705 flops) and four-state check
pass. At the top, scan flush (34 of 34 chains, longest 1,412 flops) and
four-state pass. Flat timing passes in both modes: func setup +10.5 ps at SS,
func hold +6.2 ps at FF, shift setup +791.6 ps, shift hold +7.7 ps. The stage
table (``runs/flat_stages.txt``) reads a spread of 170.6 ps: every stage
positive, best the density address at +251.0 ps and the tile's lane stage 2
at +249.3 ps, worst the accumulate loop at +80.4 ps. The clone lists are
``runs/clone_list.txt`` and ``runs/tile_clone_list.txt``; the routed picture
is ``runs/fdu_top_routed.png``.

``signoff run --release`` was run at the tile on t-rt9 (at 459204c, with
three cores): SIGNOFF PASS. A first try with ``--release --record`` together
ended ``SIGNOFF ERROR``, as a release compares with the record and the
record is written by a run of its own. At the top it was not run before
landing.
