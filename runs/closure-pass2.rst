Second closure pass: t-rt8 and p-r9
===================================

``make signoff`` ran on a clean clone of 128c524 into a build folder that a
first ``make signoff`` at 02f2aae had started empty. That first run built the
tile (t-rt8) and was stopped in the top's placement, when the top's flow was
changed. The tile's stages were taken over from it by their content digests,
since no file of theirs changed between the two commits. The second run
built the top (p-r9), ran both sign-off runs and the project's checks. The
tile's whole run was then made again with ``--record`` (``runs/signoff.csv``).

What changed since t-rt7 and p-r8
---------------------------------

* The accumulate loop's operand select sits in four register copies a lane,
  each driving a quarter of the 58 bits, and the accumulator's entry value
  select reads a copy of the lane's entry register (15bf14c, reason: the loop
  at +87.7 ps and the merge at +89.1 ps in the flat table of p-r8, both behind
  weak buffers on wide fanouts).
* The drain port register loads through its enable behind a gate on a sum to
  move, instead of a gate on ``load`` (15bf14c, reason: -38.4 ps at SS from
  ``drain_ready`` into the gate's enable).
* Five scan chains a tile, 34 at the top (02f2aae): with four, a joined chain
  held 1,738 flops against the 1,600 limit.
* The tile's level-by-level clock tree, global-route margins and incremental
  ECO ran in a full build for the first time (d9e8730).
* The top repairs slew (35% margin) and setup (30 ps margin) after its clock
  tree and takes its final stage from the detailed route (128c524). Its ECO
  was tried on p-r8's routed database first: the first round changed 1,295
  nets, and the router's first pass had run 36 minutes at four threads with
  4,024 markers at 90% when it was stopped.

Flow figures
------------

=====================  =================  =================
Stage (SS setup/hold)  t-rt8              p-r9
=====================  =================  =================
Placement              -1.1 / +15.3       -41.0 / -1.4
Clock tree             +91.3 / +10.0      -115.4 / +8.5
Global route           +56.1 / +7.3       -76.2 / +5.2
Detailed route         -3.2 / +2.3        -116.8 / -28.9
ECO                    +20.0 / +10.1      not run
Utilization            60.6%              63.0%
=====================  =================  =================

The tile routed in 1,180 s and its ECO took three rounds in 1,375 s. The top's
tree added 1,106 hold buffers and 316 lock-up latches (3,082 scan links
restitched).

Sign-off
--------

The tile's run ends ``SIGNOFF OPEN fdu_tile (not signed off): 26 passed;
open: electrical``. Slack passes at every corner (setup +20.0 ps at SS, hold
+9.4 ps at FF), with latency 164.9 ps (240 ps on t-rt7), skew 55.5 ps, port
skew 29.0 ps, clock slew 28.8 ps, power 2.994 mW (2.378 mW on t-rt7, of which
the clock now takes 1.351 mW) and drop 0.241%. The 44 slew pins at SS are on
nets of the ECO's own buffers::

    _30965_/B1    320.00  490.50 -170.50 (VIOLATED)
    net6726: driver wire6732 (BUFx16f_ASAP7_75t_R), 26 loads,
             box 29.8 x 25.4 um, wire capacitance 50.2 fF

The ECO's ``repair_design`` put ``wire6732`` on the read select net on
placement estimates, and the net it created was routed in the ECO with about
twice the wire of its box. The ECO had two slew pins at its start and 32 after
its first round, and its later rounds see none of them, since they repair on
estimates.

The top's run ends ``SIGNOFF FAIL fdu_top (not signed off): 24 passed;
failed: drc, levels, record; open: slack, clocks, electrical``. DRC fails only
on the stale pending row (the M7.W.3 clock pin fix holds). Slack reads -34.8 ps
setup at SS from ``drain_ready`` into ``drain_data``. At global route the port
registers' clock came 133 ps before the port reference, and the path from the
east pin crossed three long-wire buffers before the 64 load enables. Hold reads -30.9 ps at TT
and -30.8 ps at FF from ``scan_in[10]`` into ``scan_head_q[10]`` (261 endpoints
at FF, scan and data inputs into their first registers). Slew is down to two
pins (from 141 on p-r8), and port register skew reads 72.4 ps against 50 ps at
the ring's group registers. Power is 84.0 mW with the SRAM estimates, drop
1.71% of the 2% share, clock slew 49.2 ps.

Project checks
--------------

* Scan flush: tile 5 of 5 chains, longest 705 flops; top 34 of 34, longest
  1,412 flops. Four-state passes at both levels.
* Flat timing: func setup -30.9 ps at SS, func hold -28.9 ps at FF (250
  endpoints), shift hold -11.4 ps, shift setup +800.6 ps.
* Stage table (``runs/flat_stages.txt``): spread 329.9 ps, every stage
  positive. The merge stage fell to +20.0 ps. Its worst path now starts at the
  result register's entry and runs through the forward compare into the value
  payload, so the entry copy moved the limit rather than removing it. The loop
  reads +80.0 ps and the best stage, the density address, +350.0 ps.
* Clone lists: ``runs/clone_list.txt`` and ``runs/tile_clone_list.txt``. Each
  loop select copy drives 13 to 15 loads, against 58 for one register.

Not run in this pass: the top's ECO in the build, the top's whole run with
``--record``, ``scripts/latency.py`` and the routed pictures.
