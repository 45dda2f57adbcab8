Third closure pass: t-rt9 and p-r10
===================================

``make signoff`` ran on a clean clone of 5e917e4. Its build folder started
with the tile's stages of t-rt8 (``runs/closure-pass2.rst``), which the digests
kept up to the detailed route, since no input of theirs changed; the tile's
ECO and every later stage were made again (t-rt9), and the top was built from
synthesis (p-r10). A first ``make signoff``, started at ee21597 and moved to
001b301 before the top's synthesis, had built the same tile, run its sign-off
and built the top up to its global route; it was stopped there, as the port
register levelling below had left the top's clock tree worse.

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
Detailed route         -3.2 / +2.3        +13.9 / -22.2
ECO                    +27.7 / +10.0      not run
Utilization            60.5%              63.1%
=====================  =================  =================

The tile's stages up to the detailed route are t-rt8's. Its ECO took two
rounds in 1,019 s: the first repaired the one net over the slew limit
(345.5 ps extracted, 125.8 ps estimated, a 69% margin), swapped thresholds to
+26.8 ps and added hold buffers; it changed 108 nets. The second fixed the last
hold endpoints (4 nets). The top's hold at global route and after the detailed
route is read against the flow's 35 ps input margin: its worst internal path
read -5.4 ps routed. The top's clock tree added 1,687 hold buffers (1,106 on
p-r9, without the input margin) and 306 lock-up latches (3,074 scan links
restitched). Its detailed route took 2,816 s in seven passes to 0 markers.

Sign-off
--------

The tile's run in ``make signoff`` ends ``SIGNOFF PASS fdu_tile: 28 passed;
not applicable: frozen, macros, antenna, rebuilt, levels, faults``. Setup
+27.7 ps at SS, hold +9.9 ps at FF, no slew pin at any corner, latency
165.0 ps, skew 54.1 ps, port skew 27.7 ps, clock slew 28.8 ps, power
2.992 mW, drop 0.241%, 0 DRC markers. The first run at 001b301 had failed
only on the stale pending row of its electrical check, which 5e917e4 removed.
The tile's whole run was made again with ``--record`` at three cores on the
same build: ``SIGNOFF PASS fdu_tile: 27 passed`` (record is not judged in a
recording run), and its figures replaced t-rt8's in ``runs/signoff.csv``.

The top's run in ``make signoff`` ends ``SIGNOFF FAIL fdu_top (not signed
off): 26 passed; failed: electrical; open: slack, clocks, record``. Electrical
failed only on its stale pending row: no pin is over the slew limit now (the
worst at SS is 306.9 ps at ``u_column5.entry_q[11]``, against 320 ps). Setup
passes at +24.9 ps at SS, so the drain banks closed the path from
``drain_ready``. Hold misses at FF by 5.4 ps on 10 of 10,181 endpoints
(``tap_data[13]`` into ``u_ring.gen_stage[2].data_r[13]``, the density write
data into an SRAM; -27.3 ps in all), in both modes. The input ports now hold.
Port register skew reads 51.2 ps against 50 ps (``scan_head_q[16]`` at
532.5 ps, mean 481.2 ps, 1 of 656 over; 72.4 ps and 26 over on p-r9). Clock
slew reads 72.8 ps at TT against 60 ps on six pins: the scan tail registers of
chains 24 to 29 sit at y = 95 um beside the tile pins and hang on a leaf of the
column 5 register root at (525, 131), up to 95 um away. Levels and DRC pass.
Latency 481 ps at SS, skew 130 ps, power 84.4 mW (tiles and SRAMs 69.1 mW),
drop 1.72% VDD and 1.80% VSS. The rows were then rewritten and the whole run
made again with ``--record`` (below).

Project checks
--------------

* Scan flush: tile 5 of 5 chains, longest 705 flops; top 34 of 34, longest
  1,412 flops. Four-state passes at both levels.
* Flat timing: func setup -1.8 ps at SS (one endpoint, ``u_drain_out.show_bank_q``
  into ``drain_data[0]`` through the new output multiplexer; the top's own run
  passes this path), func hold -5.4 ps at FF (10 endpoints), shift hold
  -4.7 ps (1), shift setup +798.1 ps.
* Stage table (``runs/flat_stages.txt``): spread 168.9 ps over edges 1 to 10
  (329.9 ps on p-r9 with t-rt8), every stage positive. Best the tile's lane
  stage 2 at +249.3 ps, worst the accumulate loop at +80.4 ps (an entry
  payload into an entry gate's enable); the merge stage is back at +106.2 ps
  now that the ECO no longer buffers the read select, and the density address
  stage reads +220.1 ps.
* Clone lists: ``runs/clone_list.txt`` and ``runs/tile_clone_list.txt``.
* ``scripts/latency.py`` at 5e917e4: 10 cycles from read to accumulate for all
  44,875 writes of 16 full blocks. The top bench's workload run reads 499
  records per 1,000 cycles and a ring latency of 4 cycles.
* ``make handoff`` on a copy of the build (the views then had no digest
  yet, so the tile's were made once more): 24 files into ``build/handoff``
  with a manifest, each LEF and Liberty read back (tile 254 pins, 91.8 um
  square; top 569 pins, 592.38 x 296.19 um), 2 min 48 s.
* Routed pictures: ``runs/fdu_tile_routed.png`` and ``runs/fdu_top_routed.png``
  of t-rt9 and p-r10.

The top's ECO, tried on p-r10's route
-------------------------------------

The top's ECO stage (``flow/fdu_top/eco.tcl`` with the shared ECO of ee21597)
was run on a copy of p-r10's routed database at six threads, beside the
sign-off runs. Its first round found no slew pin, swapped thresholds to
+26.2 ps and added hold buffers, and changed 220 nets. The router's first pass
took about 30 minutes and left 902 markers, the second 397. The third
reached 60% (402 markers) at 19:02 and had written nothing more by 19:37,
when the run was stopped. The top's final stage stays on the detailed route.

A note on the build folder: the routed pictures, made from a second clone
beside the build, ran the tile's view rules again, which followed file dates
(``flow/lib/block.mk``): the tile's Liberty, LEF and GDS were written again
from the same final database at 18:51, while the top's ``--record`` run read
them. Made a third time from that database into a copy of the build, the SS
Liberty and the LEF came out byte for byte the same. The GDS did not keep the
one that the tile's run had judged, so that ``--record`` run failed the
top's levels check ("no run of its own has judged this GDS"), and it read a
power of 48.5 mW against 84.4 mW in ``make signoff``'s run, with the same
slack; its figures were not kept. The tile's run was made again on the new
GDS (SIGNOFF PASS, 28 passed) and then the top's ``--record`` run. That run
had not ended when this record was written (20:50, 49 minutes in): 26 checks
had reported, electrical passing and slack and clocks open as above, and
routing, levels and the last checks were still running. Its figures are not
in ``runs/signoff.csv``, whose top rows stay those of p-r6. The GDS and the views
now have digests like the stages; with them, a second ``make views`` and one
after touching every input file did nothing.
