Tile sign-off, first whole run
==============================

``signoff run signoff/fdu_tile.toml`` was run in full on the tile's five-pass
route (t-rt3c): both modes, SS, TT and FF. It took about six minutes at 12
cores and ended::

    SIGNOFF FAIL fdu_tile (not signed off): 21 passed; failed: routing, drc,
    lvs, slack, electrical, record

Everything that reads the RTL, the netlists and the timing views passed:
lock, design, bench, coverage, mutants, gatesim on both netlists, size,
structure, equivalence, RTL match, crossings, grid, placement, parasitics,
corners, clocks, SDC, constrained, exceptions, power and static drop.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Setup at SS, functional                -59.3 ps, 75 of 6,925 endpoints, TNS -1,162 ps
Hold, worst                            +3.0 ps
Port skew at SS                        24.2 ps (at most 50)
Clock slew at TT                       37.3 ps (at most 60)
Power at TT, ``test=workload_t2``      2.385 mW (leakage 0.049 mW)
Static drop, VDD / VSS                 0.089% / 0.077% (at most 1%)
Cell area                              4,745 um2 in 8,035 um2 of core
=====================================  ==============================================

The failures come from the unfinished route. Routing, DRC and LVS report the
router's markers (end-of-line keep-out, spacing and shorts on M2 to M5, and 76
shorts in LVS), which lie between x = 56 and 72 um and y = 44 and 76 um, the
region that the routed picture shows dense on M5. The worst setup path is
``acc_rd_entry[3]`` through the 25-way read select to ``acc_rd_data[6]``, and
102 pins at SS are over the 320 ps slew limit, on long nets that the detour
routes lengthened. No ECO was run on this database, since it would need
another detailed route. ``record`` failed because ``runs/signoff.csv`` had no
row yet, and a second run with ``--record`` wrote it.
