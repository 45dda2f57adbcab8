Global-route margins and an incremental ECO (tile)
===================================================

The tile lost 75 ps of setup between the repaired global route and the
detailed route of t-rt5 (+0.6 ps to -74.7 ps). Its ECO then lost 69 ps
between its repair (+15.5 ps) and the route of every net that followed it
(-53.4 ps), and the slew pins went from 102 to 156 in the flow's report (153
at SS in sign-off). We looked for the first loss path by path and set repair
margins at global route from it. Then we replaced the ECO's full reroute with
rounds that route only the changed nets.

All runs were made at six threads in scratch build folders outside the
repository, from the databases of t-rt5 (95d9b17). Their logs are not
committed. Figures are the flow's own (``report_stage``: SS
setup, FF hold, the kit's extraction rules). Slew pins are the pins over
320 ps in ``report_check_types -max_slew``. No sign-off run was made.

=======================  ===================  =====================================
Tile, SS setup / FF      t-rt5, the old flow  t-rt6g and t-rt6ge4, this change
hold, slew pins
=======================  ===================  =====================================
Read controls' budget    200 ps               300 ps
Global route, repaired   +0.6 / +9.9, 0       -14.7 / +7.9, 0
Detailed route           -74.7 / +5.1, 102    -13.3 / +1.5, 0
ECO                      -53.4 / -3.4, 156    +15.1 / +10.0, 0
ECO run time             1,592 s, 7 threads   1,761 s, 6 threads, three rounds
Markers after the ECO    0                    0
Cell area, SLVT at ECO   4,727 um2, 0.7%      4,752 um2, 1.6%
=======================  ===================  =====================================

Global route against detailed route
-----------------------------------

We timed the same netlist twice, ``global_routed.odb`` of t-rt5 with
``estimate_parasitics -global_routing`` and ``routed.odb`` with the route
stage's ``routed.spef``. Both sessions gave the stage figures again (+0.6 ps
and -74.7 ps). Over the 10,379 endpoints the detailed route is not worse. The
median endpoint gained 2.3 ps, 80% of them lie between -5.6 and +12.6 ps, and
the extracted wire capacitance is 6% below the estimate (42.6 against
45.3 pF).

The loss sits on the 64 endpoints behind the read entry port: 53
``acc_rd_data`` registers (worst +3.5 ps at global route, -74.7 ps routed,
55 ps lost on average) and 11 ``u_accumulator.g_written`` registers (17 ps).
On these paths 53 ps of the loss lies in wires and none in cells. It comes
from a handful of buffered fanout nets of 15 to 30 sinks and 110 to 180 um,
one stage each:

=========  =====  ================  ===================  ===================
Net        Sinks  Wire delay added  Capacitance, fF      Elmore, far sink
                  (mean, ps)        global / extracted   global / extracted
=========  =====  ================  ===================  ===================
net4043    29     30.1              45.2 / 51.3          64.4 / 80.3 ps
net4044    26     23.6              42.7 / 51.1          46.8 / 55.4 ps
net4008    30     26.0              50.6 / 57.7          82.1 / 84.9 ps
net4303    15     11.0              26.8 / 29.9          34.7 / 24.7 ps
net2081    29      9.0              34.5 / 39.3          27.1 / 38.7 ps
=========  =====  ================  ===================  ===================

Capacitance counts 0.5 fF a sink, and the Elmore delays come from the two
SPEFs, the global route's written by ``estimate_parasitics -global_routing
-spef_file``. The extracted nets carry 12 to 26% more capacitance, two thirds
of it coupling, and more of their resistance lies between the driver and the
load. ``report_dcalc`` on the driver of net4043 shows it::

    global route:  Pi model C2=3.48 Rpi=1.24 C1=44.22, Ceff=16.81
    extracted:     Pi model C2=3.59 Rpi=1.86 C1=49.24, Ceff=12.19

Its far sink ``_34666_/A2`` sees 228 ps of slew against 147 ps. The routed
net4043 is 180 um long on M2 to M5 with 217 vias, a VIA12 and a VIA23 at each
sink. The layer RC is not the cause. The platform's estimate takes M2 at
46 ohm/um where the extraction rules have 30, M3 at 36 against 31, M4 and M5
within 10%, and the same via resistance. Scaling the estimate up would make
the other 10,000 endpoints, which are already pessimistic, more so, so we took
margins instead.

Slew shows the same nets. 102 pins ended over 320 ps after the route, and
each had read at least 211 ps at global route (median 247, worst 288 ps). On
the pins over 200 ps the extracted slew is 1.14 times the estimate in the
median, 1.42 at the 90th percentile and 1.68 at most. Held at global route to

=========  ======  ===========================  ===================
Margin     Limit   Routed misses caught of 102  Pins over the limit
                                                at global route
=========  ======  ===========================  ===================
15%        272 ps  16                           16
25%        240 ps  57                           82
30%        224 ps  89                           228
35%        208 ps  102                          663
=========  ======  ===========================  ===================

so global route repairs slew with 35% (``GRT_SLEW_MARGIN_PCT``). For setup,
the 114 endpoints under +60 ps at global route lost 28 ps in the median and
35 ps on average, and only 76 endpoints are under +30 ps, so a margin of 30 ps
(``GRT_SETUP_MARGIN_PS``) costs little. ``flow/lib/route.tcl`` repairs with
both.

Run t-rt6g
~~~~~~~~~~

Global and detailed route with the margins, from t-rt5's ``cts.odb``
(``flow_tile_gr``). By then the working tree's ``func.sdc`` gave the read
controls 300 ps of input delay instead of 200, so the read entry paths have
100 ps less than in t-rt5. The last column times t-rt5's own databases under
that constraint::

    [INFO RSZ-0038] Inserted 100 buffers in 60 nets.
        final |       0 |     430 |       26 |      8 |    36 |    +0.2% |   30.434 | ...
    [INFO RSZ-0032] Inserted 309 hold buffers.
    fdu_tile: groute took 254 s
    fdu_tile: route took 2492 s

==============================  ===============  ===============  ==================
SS setup / FF hold, slew pins   t-rt5, 200 ps    t-rt6g, 300 ps   t-rt5 at 300 ps
==============================  ===============  ===============  ==================
Global route, repaired          +0.6 / +9.9, 0   -14.7 / +7.9, 0  -96.5 / +9.9, 0
Detailed route                  -74.7 / +5.1,    -13.3 / +1.5, 0  -174.7 / +5.1, 102
                                102
Global to detailed route        -75.3 ps         +1.4 ps          -78.2 ps
Route passes, markers           6, 0             9, 0             --
Cell area, SLVT at route        4,716 um2, 0.4%  4,743 um2, 1.2%  --
==============================  ===============  ===============  ==================

The endpoints under +60 ps at global route now lose 16 ps in the median
(28 ps before) and 40 ps at worst (96 ps), and the routed tile has no slew pin
(worst 317.7 ps). The repair itself read +30.4 ps, but after legalization and
the incremental global route the stage read -14.7 ps on the accumulate loop
(``read_select_low[39]`` into ``g_written[1].value_payload[56]``). That loss
lies inside global route, and we did not look into it. The route took 2,492 s
beside other jobs on the machine (t-rt5: 1,524 s at seven threads).

Incremental ECO
---------------

The ECO read its parasitics by extracting in its own session. Extraction
rewrites every wire of the session's database and drops the router's patches.
The DEF of t-rt5's ``routed.odb`` held 65,884 ``RECT`` patches before
``extract_parasitics`` and none after, and all 33,236 wires changed encoding.
A detailed route after that starts from damaged wires on nets that no repair
touched. This fits the connectivity breaks on ``scan_in[3]`` and four other
untouched nets that stopped the first incremental attempt on t-rt4. That log
was not kept, so the segmentation fault after the breaks is not diagnosed, and
none of the runs here met it.

The ECO now

* reads the route stage's SPEF, extracted from the same database, and has each
  round's saved database extracted by a separate ``openroad`` process;
* repairs in rounds, three at most, until setup, hold, slew and capacitance
  hold: slew (``repair_design``) first, then threshold swaps alone in passes
  checked on the extraction, then setup with every move but pin swaps, then
  hold;
* sets each cell whose layout did not change ``LOCKED`` around
  ``detailed_placement`` and ``PLACED`` after it, so only new and upsized cells
  move;
* takes off the wires of the nets whose pins, cell layouts or places changed
  and routes. On DRT-1231 or a connectivity break it takes off those nets'
  wires too and routes again, and nets that the extraction finds open are
  routed once more;
* keeps the end-of-stage check on the route's markers.

The router keeps the untouched wires. After t-rt6ge4, 612 of the 33,101 nets
of t-rt6g have another wire, 385 nets are new, and the rest are as routed.
It still runs pin access, track assignment and its repair passes over the
whole tile, so a round takes 5 to 18 minutes however small the change. No
route here reported DRT-1231 or a connectivity break, and no extraction found
an open net. From round 2 on, the changed nets often had no wire left when
the ECO came to take it off (all 20 in round 2 of t-rt6ge4), which we did not
explain; the router routed them all the same.

Four faults of the tools set the order of the repairs.

``repair_design`` builds its trees from the global routes. After any
``repair_timing`` in the same session it stopped, four times on two nets::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_accumulator.g_lane\[2\].u_adder/_1038_/Y' and net
    'u_accumulator.g_lane\[2\].u_adder/_0488_' at grid (43035, 64125):
    found route to 1 pins, expected 2

so slew goes first.

``repair_design`` judges slew on its own estimate of each net, not on the
extraction. On t-rt5 it found 27 nets for the 99 slew pins at SS, and 61 pins
stayed through three rounds (t-rt5e1). With a margin of 35% (t-rt5e2) it found
them, but put 199 buffers in 178 nets. The route of that round read 23,629
markers after its first pass and 256 after its eleventh, about 65 minutes in,
when we stopped it. The slew margin belongs at global route, and the ECO
keeps 15%.

The resizer puts the nets of every cell that it changes on estimates, and the
estimates read the read entry port's fanout nets fast. Round 1 of t-rt6ge4::

        final |       0 |      30 |        0 |      0 |     0 |    +0.0% |   16.353 | ...
    eco: threshold swaps, pass 1, setup -8.6 ps on the extraction

A threshold swap keeps the wires, so the extraction is read again after each
pass of swaps, and the next pass starts from it.

Any other move routes a net again, and a new route of a fanout net can cost
tens of ps. In t-rt6ge1 the driver ``place3995`` (20 pins) went from BUFx3 to
BUFx4f, and its far sink ``_36212_/A2`` went from 16 to 60 ps of wire delay.
In t-rt6ge3 a pin swap on ``_35029_`` put the 29-pin net of ``wire6082`` on a
new route, and its wire delay to ``_35276_/A`` went from 60 to 109 ps. The ECO takes no pin swaps
now, and ``-sequence vt_swap`` still upsized four cells in round 2 of t-rt6ge4.

Runs
~~~~

t-rt5e1 and t-rt5e2 start from t-rt5's ``routed.odb`` with t-rt5's constraints
(``flow_tile_eco``). The others start from t-rt6g's with the 300 ps read budget
(``flow_tile_gr``). Each is an earlier state of ``flow/lib/eco.tcl`` but the
last:

=========  ============================================================
Run        Order of the setup repair in each round
=========  ============================================================
t-rt5e1    swaps and upsizing together, then every move
t-rt5e2    as t-rt5e1, slew margin 35%
t-rt6ge1   as t-rt5e1
t-rt6ge2   swaps alone in one pass, then every move
t-rt6ge3   swaps alone in passes read on the extraction, then every move
t-rt6ge4   as t-rt6ge3, without pin swaps (committed)
=========  ============================================================

=========  ================  ==================  ==================  ==================  =========
Run        Start             Round 1             Round 2             Round 3             ECO time
=========  ================  ==================  ==================  ==================  =========
t-rt5e1    -74.7 / +5.1,     -46.2 / +9.9,       +0.3 / +9.7,        -2.7 / +10.0,       3,058 s
           99 / 70           61 / 61, 971 s      61 / 61, 1,068 s    61 / 61, 964 s
t-rt5e2    -74.7 / +5.1,     route stopped       --                  --                  --
           99 / 70
t-rt6ge1   -13.3 / +1.5,     -26.3 / +0.9,       -17.1 / +9.0,       stopped             --
           0 / 0             2 / 0, 893 s        2 / 0, 899 s
t-rt6ge2   -13.3 / +1.5,     -18.8 / +2.0,       +2.2 / +10.1,       stopped             --
           0 / 0             2 / 0, 726 s        3 / 0, 903 s
t-rt6ge3   -13.3 / +1.5,     -57.8 / -2.3,       stopped             --                  --
           0 / 0             14 / 15, 959 s
t-rt6ge4   -13.3 / +1.5,     +5.0 / -1.2,        +15.1 / +10.0,      +15.1 / +10.0,      1,761 s
           0 / 0             0 / 0, 903 s        0 / 0, 521 s        0 / 0, 292 s
=========  ================  ==================  ==================  ==================  =========

Figures are SS setup / FF hold in ps, then slew pins at SS / FF and the
round's time. Every finished route ended with no marker. We stopped t-rt6ge1
to t-rt6ge3 once their rounds had shown the fault, to save machine time.

In round 1 of t-rt6ge4 the swaps read +5.1 ps on the extraction. Three slew
buffers, four upsized cells and 97 hold buffers followed, and the routed round
read +5.0 ps. Round 2
swapped to +15.1 ps and added ten hold buffers. Round 3 ran only because a
clock driver with a pin over 50 ps could not be upsized further (0 of 1), and
added two hold buffers. The stop test now leaves out drivers that cannot be
upsized, so the committed ECO would have stopped after round 2 with the same
figures. Hold after round 1 of the runs from t-rt6g read +2.0 to -2.3 ps, where the
resizer had read +10 ps. In t-rt6ge1 the worst is a lane's scan link with
25 ps between launch and capture clocks, after a clock driver had been upsized
in that round. We did not check the cause, and round 2 mended it in every run
that had one.

Top
---

The top's ECO was not run with these changes, so it is unchecked.
``flow/fdu_top/eco.tcl`` sources the same body, and the top's route stage
writes the ``routed.spef`` that it reads. p-r6's last ECO put in 233 slew and
1,067 hold buffers, and a round of that size did not converge in reasonable
time on the tile (t-rt5e2).

What failed or went unchecked
-----------------------------

* No sign-off run on any of these databases, and no final stage, views or GDS.
* t-rt6g and its ECOs ran with the 300 ps read budget, and t-rt5 with 200 ps.
  The comparison across that line rests on the column that times t-rt5 at
  300 ps.
* The committed ECO differs from t-rt6ge4 in its stop test for clock drivers
  only. It has not been run as committed.
* ``GRT_SLEW_MARGIN_PCT`` and ``GRT_SETUP_MARGIN_PS`` are not among the
  settings that ``block.mk`` writes into the global route's digest, so a change
  to them alone does not redo the stage. The digest of ``SDC_FILES`` covers
  ``flow.sdc`` but not the ``func.sdc`` that it sources.
* ``make -f flow/lib/block.mk eco`` stops with "No rule to make target
  '.../.odb'", as the ``eco`` target reads ``FINAL_SOURCE`` before it is set.
  These runs named ``$(BUILD_DIR)/eco.odb`` instead.
* The loss from +30.4 ps to -14.7 ps inside t-rt6g's global route, and the hold
  that fell from +7.9 ps to +1.5 ps in its detailed route, were not looked into.
* The segmentation fault of the first incremental attempt on t-rt4 was not met
  and not diagnosed.
* The wires of changed nets that were already gone in later rounds are not
  explained.
* The extraction process's own log is read for open nets and then dropped.
