First closure pass: t-rt7 and p-r8
==================================

This pass rebuilt both levels with the fixes of the post-freeze review that
could be judged before routing: the tile's read port registered and the
accumulate loop's entry select moved into the merge stage (2fefc71), and at
the top the head and tail registers on the chains through the tiles, the scan
chains restitched by clock leaf with lock-up latches, and the new clock
distribution (86362f8). The tile's new clock tree (``runs/tile-clock-tree.rst``)
and the global-route margins and incremental ECO (``runs/eco-incremental.rst``)
came later and are not in these runs.

Both runs were made from the tree of 86362f8 with ``ECO_TCL=`` and
``FINAL_SOURCE=routed`` on make's command line, so that the final stage of
each level took the routed database and no ECO ran. The committed ECO routes
every net again, which moved both levels by 20 to 90 ps in the first full
pass, and the time left for this pass did not allow a second route of the top.

Tile, t-rt7
-----------

Stage times at seven threads::

    fdu_tile: synth took 88 s
    fdu_tile: place took 143 s
    fdu_tile: cts took 136 s
    fdu_tile: groute took 169 s
    fdu_tile: route took 1792 s
    fdu_tile: final took 70 s

=============================  ===============  ===============
Stage (flow, SS setup / hold)  t-rt5            t-rt7
=============================  ===============  ===============
Synthesis, cells               32,417           32,900
Placement                      +6.2 / +15.4     +6.2 / +15.2
Clock tree                     +3.6 / +9.4      +31.0 / +9.8
Global route, repaired         +0.6 / +9.9      +6.2 / +10.0
Detailed route                 -74.7 / +5.1     +8.2 / +3.3
ECO                            -53.4 / -3.4     not run
Utilization at final           59.4%            60.2%
=============================  ===============  ===============

The detailed route ended clean after eight passes (16,954, 5,404, 5,082, 306,
15, 2, 2, 0 markers). Global route and detailed route now agree within 2 ps.
In t-rt5 they differed by 75 ps, nearly all of it on the read entry port's
fanout, which the port register has taken out of the port's path.

The tile's whole sign-off run (``signoff run signoff/fdu_tile.toml -j 3``)
ended FAIL with 25 checks passing. Slack failed only on the pending row
``fdu_tile:slack``, under which nothing failed any more, and record on t-rt5's
figures. Electrical is open::

    fail slew/func/SS: 78 pins over; worst _25918_/A1 0.3891 ns (at most 0.32)
    fail slew/func/TT: 37 pins over; worst _25918_/A1 0.3771 ns (at most 0.32)

The pins over the limit hang on placement buffers that drive 36 to 42 loads
(``place4638``, ``place4613``, BUFx5). Global-route repair had no slew margin
in this run, and no ECO ran.

==========================  ===============  ===============
Sign-off figure             t-rt5            t-rt7
==========================  ===============  ===============
Setup at SS                 -60.6 ps         +13.7 ps
Hold at FF                  -3.4 ps          +3.3 ps
Slew pins at SS             153              78
Clock latency               247 ps           240 ps
Skew, port skew             72, 41 ps        56, 33 ps
Clock slew                  43.9 ps          39.4 ps
Power                       2.430 mW         2.378 mW
Static drop                 0.167%           0.113%
DRC, LVS, gatesim, mutants  pass             pass
==========================  ===============  ===============

Top, p-r8
---------

Stage times at twelve threads::

    fdu_top: floorplan took 288 s
    fdu_top: place took 215 s
    fdu_top: cts took 114 s
    fdu_top: groute took 454 s
    fdu_top: route took 2647 s
    fdu_top: final took 89 s

The clock-tree stage restitched the top's own chains along the tree::

    scan: restitched along the tree, 3055 links changed, 289 lock-up latches, 25 link cells removed
    [INFO RSZ-0032] Inserted 555 hold buffers.

=============================  ===============  ===============
Stage (flow, SS setup / hold)  p-r6             p-r8
=============================  ===============  ===============
Placement                      +1.8 / -4.7      +0.1 / -28.8
Clock tree                     -51.0 / -33.1    -134.9 / +9.2
Hold buffers after the tree    3,606            555
Global route                   -16.1 / -11.6    -33.9 / -5.4
Detailed route                 +10.5 / -39.7    -26.1 / -16.8
ECO                            -82.1 / -17.8    not run
Utilization at final           63.0%            62.9%
=============================  ===============  ===============

The detailed route ended clean after five passes (6,671, 713, 381, 1, 0
markers). The one setup miss after routing is ``drain_ready`` into the enable
of the drain's output clock gate (-26.1 ps). The gate's clock pin sees the
clock at 302.8 ps, 189 ps before the mean register arrival (491.7 ps) that the
port budget counts from, and the gate asks 70 ps of setup. Hold misses are on
input ports (``dens_data``, ``ring_in_data``, ``scan_in`` into the head
registers, -12 to -17 ps at FF), which only the ECO repairs at the top.

The top's whole sign-off run (``-j 12``) stopped after ten checks had passed
(structure, equivalence, RTL, bench, gate simulation and coverage among them),
when the machine ran out of memory with an ECO trial of 21 GB beside it and
the kernel killed the run's main process. Its remaining checks were started
again on their own (``--only lock,slack,clocks,electrical,ir,power`` and
``--only lock,drc``)::

    fail setup/func/SS: -0.038439 ns (at least 0), drain_ready to u_drain_out.u_out_gate.u_icg/ENA; 2 of 10183 endpoints miss
    fail hold/func/FF: -0.00771 ns (at least 0), dens_data[42] to dens_write_data[42]$_DFF_P_/D; 30 of 10156 endpoints miss
    fail slew/func/SS: 141 pins over; worst output7747/A 0.6368 ns (at most 0.32)

No scan path misses at sign-off. In p-r6 the worst setup path ran from
``scan_in[17]`` into a tile's scan input (-94.3 ps) and the worst hold paths
were column scan links (-25.8 ps at SS). The slew pins are those of a top that
repairs slew only in its ECO.
The clocks, drop and DRC checks of p-r8 had not ended when this record was
written, so the clock pin's width fix and the new tree's routed clock slew
are still unmeasured.


Project checks
--------------

Run on the final netlists of t-rt7 and p-r8 (``make -k SIGNOFF_BUILT=1`` with
the same overrides):

==================================  ===================  ===================
Check                               p-r6 with t-rt5      p-r8 with t-rt7
==================================  ===================  ===================
Tile scan flush, four-state         pass, pass           pass, pass
Top four-state                      pass                 pass
Top scan flush                      28 of 28             28 of 28
Flat func SS setup                  -139.5 ps (259)      -50.2 ps (28)
Flat func FF hold                   -17.8 ps (28)        -8.4 ps (23)
Flat shift SS setup                 +747.6 ps            +774.5 ps
Flat shift FF hold                  +3.6 ps              -8.4 ps (2)
Stage spread                        398.3 ps             201.9 ps
==================================  ===================  ===================

The flat setup miss is the same ``drain_ready`` path. Both hold misses are
``u_column3.read_north_q`` into ``u_column3.return_north_q[0]``, inside one
column, where no ECO ran. No scan path is among the flat misses.

The stage table takes its spread over edges 1 to 10 now. Every stage is
positive. The worst are the accumulate loop (+87.7 ps) and the merge
(+89.1 ps), which now selects the entry, and the best is the density address
stage at the top (+289.6 ps), so the spread is 201.9 ps against 150 ps::

    9  tile  merge              inside     5172      89.1  u_tile_04/u_merge.g_payload[1].value_payload[12]$_DFF_P_/D <- u_tile_04/g_lane[1].u_lane.addend_entry[4]$_DFF_P_/QN
   10  tile  accumulate loop    inside    20196      87.7  u_tile_01/u_accumulator.g_written[2].value_payload[57]$_DFF_P_/D <- u_tile_01/u_accumulator.pending_none[2]$_DFF_P_/QN

Not run or unchecked
--------------------

No ECO ran at either level, so both levels' slew and hold misses are those
of the first route. The tile's new clock tree, the global-route margins and
the incremental ECO are not in these runs. Neither run used ``make signoff``,
and the overrides above are not committed settings.
