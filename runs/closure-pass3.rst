Third closure pass: t-rt9 and p-r10
===================================

``make signoff`` ran on a clean clone of 5e917e4. Its build folder started
with the tile's stages of t-rt8 (``runs/closure-pass2.rst``), which the digests
kept up to the detailed route, since no input of theirs changed; the tile's
ECO and every later stage were made again (t-rt9), and the top was built from
synthesis (p-r10). A first ``make signoff`` at 001b301 had built the same tile
and the top up to its clock tree, where the port register levelling below was
found to fail, and was stopped.

What changed since t-rt8 and p-r9
---------------------------------

* The tile's ECO repairs slew only on the nets that the extraction finds over
  the limit, each alone (``rsz::repair_net_cmd``) with the margin
  1 - 0.85 x estimate / extraction of its worst pin, between 15% and 95%
  (ee21597). The ``repair_design`` over the whole block that it replaces
  worked on the placement estimate, which read the worst t-rt8 route net at
  126 ps against 346 ps extracted, and it buffered 12 nets that the
  extraction passed.
* The drain port has two register banks, loaded and shown in turn, so that
  ``drain_ready`` reaches only the bank pointer, the bank flags and the credit
  registers; the FIFO has eight places, and the ten credits are unchanged
  (ee21597, 001b301; reason: -34.8 ps at SS from ``drain_ready`` into
  ``drain_data[62]`` in p-r9's sign-off run).
* The flow times the top's input hold with a 35 ps margin over the sign-off
  budget (ee21597; p-r9 read +5.2 ps at global route and -28.9 ps routed).
* The top's stage digests count the functional SDC, which the flow's SDC
  sources.

Port register levelling, tried and withdrawn
--------------------------------------------

ee21597 added a step to the top's tree script that moved port registers
towards the clock's mean arrival. On p-r9's placement it left the worst at
+42 ps (window 20 ps). On the placement of 001b301 it made things worse in
each form that was tried, measured at SS on placement parasitics after the
step, with the tree script stopped there (the trial script is not kept):

=================================================  ========  =================
Form                                               Worst     Outside 20 ps
=================================================  ========  =================
before the step                                    +66.9 ps  52 groups
buffer chains, late groups fed from nets above     +101.7    421 registers
the same, feeds within 40 um of the group          +103.2    235
late registers moved to a leaf of the same tree    +64.9     206
=================================================  ========  =================

A buffer hung on a spine or root net slowed every register below that net,
and the chain delays were counted from a fixed 18 or 25 ps a buffer, which
the measured chains did not keep (24 to 33 ps). The tree script went back to
128c524's (5e917e4).

Flow figures
------------

=====================  =================  =================
Stage (SS setup/hold)  t-rt9              p-r10
=====================  =================  =================
Placement              -1.1 / +15.3       +2.4 / -32.8
Clock tree             +91.3 / +10.0      -7.5 / +9.6
Global route           +56.1 / +7.3       +13.5 / -10.9
Detailed route         -3.2 / +2.3        TOP_ROUTE
ECO                    +27.7 / +10.0      not run
Utilization            60.5%              TOP_UTIL
=====================  =================  =================

The tile's stages up to the detailed route are t-rt8's. Its ECO took two
rounds in 1,019 s: the first repaired the one net over the slew limit
(345.5 ps extracted, 125.8 ps estimated, a 69% margin), swapped thresholds to
+26.8 ps and added hold buffers; it changed 108 nets. The second fixed the last
hold endpoints (4 nets). Top hold at global route is read with the flow's
35 ps input margin.

Sign-off
--------

The tile's run in ``make signoff`` ends ``SIGNOFF PASS fdu_tile: 28 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults``. Setup
+27.7 ps at SS, hold +9.9 ps at FF, no slew pin at any corner, latency
165.0 ps, skew 54.1 ps, port skew 27.7 ps, clock slew 28.8 ps, power
2.992 mW, drop 0.241%, 0 DRC markers. The first run at 001b301 had failed
only on the stale pending row of its electrical check, which 5e917e4 removed.

TOP_SIGNOFF

Project checks
--------------

CHECKS
