Register port mend and scan_en in the shift mode (t-rt9r, p-r13)
================================================================

The register port had two faults after ``cfg_rst_n`` and one after ``rst_n``,
and the shift mode held ``scan_en`` at 1 at both levels, so the enable into
every scan flop and clock gate was timed in no sign-off mode. The RTL change is
in the top alone, so the tile was rebuilt from the committed files unchanged
and the top was built again from synthesis.

Register port
-------------

Three faults, each with a bench case that fails before its mend and passes
after it (run ``+test=cfg_edges``):

=====  ============================================  ==================================  =================
Case   Input                                         Before                              Mend
=====  ============================================  ==================================  =================
71     read held past its acknowledge through        a BLOCKS read returns 0 and a       c20b7fa
       ``cfg_rst_n``, lowered after edge 0 to 10 of  GROUP write is acknowledged undone
       the release, then a read or a write           (edges 4, 5), ``cfg_ack`` rises
                                                     with ``cfg_req`` low (edge 6)
72     write raised after the first ``cfg_clk``      GROUP kept, ``replay`` set, at all  c20b7fa
       edge of ``cfg_rst_n``, at four phases         four phases
73     read held past its acknowledge through        the next read answered 2 edges      30ddb5f
       ``rst_n``, lowered after edge 0 to 8 of the   after it rose (6 of 36 trials)
       release, then a read at once
=====  ============================================  ==================================  =================

Bench lines of case 71 on 88e7acd::

    BENCH FAIL case 71 cycle 2507 (2507870): register 02 reads 00000000, expected 00001234
    BENCH FAIL case 71 cycle 3631 (3631230): cfg_ack rose while cfg_req is low

and of case 73 on c20b7fa::

    BENCH FAIL case 73 cycle 9520 (9520846): cfg_ack for register 04 2 cfg_clk edges after the request rose, the crossing takes 4

The port took a request still high after ``cfg_rst_n`` as a replay and raised
``cfg_ack`` whenever the clk side answered it, so a host that had lowered
``cfg_req`` first got that acknowledge for its next request. Such a request is
now withdrawn and dropped when its answer comes. The port's reset reaches it
one edge after the synchronizer's, which lost the low ``cfg_req`` of the
reset's first edge; the port now keeps that sample. Case 73 is the same fault
on the other side: after a core reset the clk side answers the still-high
request again, one edge before the port finishes the access, and the
synchronizer's first stage caught that acknowledge at the finishing edge. The
port now waits one edge after a finish or a drop before it takes a request,
and the clk side raises no acknowledge for a request that it sees low, so
such an acknowledge has fallen by then. A trace of case 73 on c20b7fa
(display of both sides, bench clocks at 1.0 and 4.0 ns) showed the clk side's
acknowledge high from 9,510 to 9,514 ns, the port finishing at 9,511 ns and
taking the next read at 9,515 ns.

The bench also checks in every run that each rise of ``cfg_ack`` comes while
``cfg_req`` is high and answers its own request. Bench, coverage and mutants
on 12448f7: 15 of 15 bench items, 894 of 894 lines, 274 of 274 branches,
mutants 30 of 30 and 20 of 20. Bench on 30ddb5f: 15 of 15.

scan_en in the shift mode
-------------------------

Both shift SDCs now give ``scan_en`` the 2.0 ns input budget of the other
ports. The top's crossing bounds start at the registers of each clock: with
the bounds on the clocks, the clk-referenced ``scan_en`` would get the 1 ns
crossing bound into the ``cfg_clk`` flops (a trial on the tile netlist with a
second clock read -1,055 ps).

The tile's whole run with ``--record`` on t-rt9r: ``SIGNOFF PASS fdu_tile: 27
passed``, shift setup +2,347.9 ps at SS (``rst_n`` into an accumulator gate),
shift hold +9.9 ps at FF, 18,008 timed endpoints (14,396 with ``scan_en``
held), one exception (two).

Tile rebuilt
------------

The tile's stages ran again from synthesis on c20b7fa (``make tile-gds
tile-views`` in an empty build folder, seven threads), as run t-rt9r. Every
stage gave t-rt9's figures (placement -1.1 / +15.3 ps, detailed route
-3.2 / +2.3 ps in 1,436 s, final +27.7 / +10.0 ps), so the tile's views are
t-rt9's.

Top tree
--------

The new flops of the register port moved the top's placement, and the tree
script of 8352620 then read far worse than on p-r12's placement:

================  =========================  ==============  =============  ============
Placement         Tree                       After the tree  After repair   Hold buffers
================  =========================  ==============  =============  ============
c20b7fa (p-r13a)  script of 8352620          -187.6 / -83.1  -51.1 / +14.6  4,352
c20b7fa           gates against their root   -201.8 / -82.7  -56.0 / +13.7  4,226
30ddb5f           gates against their root   -94.6 / -76.3   -65.4 / +15.2  5,052
30ddb5f           every subtree, the target  -96.6 / -61.7   -62.2 / +16.0  4,260
30ddb5f           roots too                  -69.3 / -71.6   -42.0 / +16.0  4,246
30ddb5f           input skew, four buffers   -69.3 / -71.6   +2.3 / +16.0   3,013
e301ca0 (p-r13)   input skew within 35 ps    -69.3 / -71.6   -26.6 / +4.7   56
================  =========================  ==============  =============  ============

Setup and hold at SS and FF in ps on placement parasitics, with the flow's
margins, after the tree and after the tree stage's repair. p-r13a was made on
c20b7fa and stopped at its global route, which was removing overflow in its
18th extra pass. The second row ran the tree stage of the working tree on a
copy of its placement (run p-ct13a; global route -10.0 / -4.0 ps against
-9.3 / -16.3 ps without the balance), the third is the first build at 30ddb5f
(stopped at its global route), and the next three ran on copies of that
placement (p-ct13b to p-ct13d). The last is p-r13's own tree, on a placement
repaired with a 40 ps setup margin (+9.0 ps, +6.1 ps with none).

Two causes stood out in probes of the tree's database. The builder levels
the subtrees below a root coarsely: slice 3's gated subtrees spread from
474.5 ps (drain output entries) to 568.4 ps (ring stage 2) against 513.4 ps
for its ungated registers, and the column roots' payload gates came 28 to
74 ps after the tile flops. And the density address ports reach the density
count, the start decision and every counter that a start clears through about
420 ps of logic (285 ps of cells in the synthesized netlist, the rest wire
across the band), against 470 ps inside the unit after the clock uncertainty
and setup time. On the tree these registers capture about 70 ps before the
registers' mean at SS, from which the port budget counts, so the repair left
-65 ps. The tree script now balances every subtree head (the root, its
register tree's buffer and its gates) against the tile flops' arrival, and
clocks a register that an input port misses later by up to four delay
buffers, as its outputs' slack allows and never more than 35 ps after the
registers' mean, since sign-off holds every register on a port path within
50 ps of it (with four buffers, one came 103.6 ps after the mean at SS).

p-r13
-----

p-r13 was built by ``make top-gds`` at e301ca0, from its placement (136 s) to
the GDS:

=====================  ==========================================================
Stage (SS setup/hold)  p-r13
=====================  ==========================================================
Placement              +9.0 / -33.6 (40 ps setup margin at the repair)
Clock tree             -26.6 / +4.7, 121 registers of input ports clocked later,
                       341 lock-up latches
Global route           +1.2 / -1.7 (hold on input ports against the 35 ps
                       margin), no overflow, 485 s
Detailed route         +10.3 / -4.9, 0 markers, 2,765 s
Final                  no slew driver swapped
=====================  ==========================================================

The top's whole run with ``--record`` (ten cores) ends ``SIGNOFF FAIL fdu_top
(not signed off): 27 passed; failed: slack, clocks``::

    fail setup/func/SS: -0.005594 ns (at least 0), drain_ready to u_drain_out.bank_full_q[1]$_SDFF_PN0_/D; 3 of 10249 endpoints miss, by 0.01245 ns in all
    fail port_skew/func/SS/clk: 0.05631 ns (at most 0.05), task_group[5]$_SDFFE_PN0P_/CLK at 0.5126, mean 0.4562; 67 of 656 port registers over

The three setup misses are ``drain_ready`` into two bank registers of the
drain port, through eight hold buffers of the flow's 35 ps input hold margin,
and ``dens_addr[2]`` into the start logic (-1.5 ps). Hold passes at +2.1 ps
at FF, clock slew 40.8 ps at TT, and DRC, LVS, levels, drop (1.91% VDD, 1.80%
VSS) and the bench pass; power 85.4 mW. Its figures replaced p-r12's top rows
in ``runs/signoff.csv``. The 67 registers over the port skew limit are those
that the tree script clocks later for the density address ports (p-r13s
below).

A trial of a threshold swap at the final stage, every data cell on a path
under 25 ps of setup slack to SLVT unless its output holds by less than 15 ps
(18 cells on a copy of p-r13's route), read +14.3 ps in the flow and took flat
setup from -6.8 to -2.8 ps (``dens_addr[2]`` into ``records_q[24]``, every
cell of it already SLVT). It does not touch the port skew, and it was not
kept.

Flat timing on p-r13 with t-rt9r: func setup -6.8 ps at SS (four endpoints,
``drain_ready`` into the drain port's bank registers, counted from the mean
over every register with the tiles' flops, 14 ps before the top's own), func
hold +1.3 ps at FF, shift setup +746.2 ps (the crossing bound; ``scan_en``
into the tiles' gates +2,041.3 ps), shift hold +1.3 ps. Scan flush passes at
both levels (tile 5 of 5 chains, 705 flops; top 34 of 34, 1,412 flops), and
so does the four-state check. The stage table reads a spread of 183.5 ps
(``runs/flat_stages.txt``): best the top's target and density stage at
+263.9 ps, worst the accumulate loop at +80.4 ps.

The density address logic runs from the pins at the north edge
(``dens_addr[2]`` at 296.3, 296.2 um) down the channel between tiles 2 and 3
into the band and, for ``records_q[24]``, on into the channel between tiles 8
and 9 (296.4, 49.1 um) on p-r13. A trial placement with soft blockages over
the channels between tiles outside the band, on p-r13's floorplan, stopped in
global placement (GPL-0305, the placer diverged) and was not taken further.

p-r13s
------

Probes of p-r13's sign-off database, one corner a session with the sign-off
SDC as the sign-off runs read it, found three causes, none of them in the
placement:

* The 67 registers over the port skew limit held their port paths by 15 to
  56 ps at SS. The tree script had put them at most 35 ps after the
  registers' mean on placement parasitics, and the route moved them to 50 to
  56 ps. Each has a chain of two delay buffers of its own.
* ``drain_ready``'s paths held by 84.8 ps at FF, through eleven RVT hold
  buffers that the flow's 35 ps input hold margin called for. At SS eight of
  them took 264 ps of the 362 ps path into ``u_drain_out.bank_full_q[1]``.
* The SDC counts the port budgets from the register nearest the mean arrival
  at every corner of its session. The flow's sessions hold both corners and
  took ``scan_lockup_scan_in31_1``; each sign-off session holds one and took
  ``u_column5.column_sum[2]``, whose late arrival at SS launches the inputs
  15.8 ps later. The flow read +10.3 ps where sign-off read -5.6 ps.

The final stage of 331dda0 swaps cells for other flavours of the same layout,
so that no wire changes: a register more than 45 ps after the mean at SS
takes the SLVT flavour of its delay chain; on an input path that holds setup
by less than 5 ps at sign-off's reference (the flow's slack less the 15.8 ps),
hold buffers whose output holds by 15 ps in the flow's timing take SLVT; and
a register that such a path still misses takes the RVT flavour of its chain
if that leaves it within 45 ps of the mean and its outputs 20 ps of setup.
Run p-r13s is p-r13's routed database through that stage (``make top-gds``,
final stage 108 s): 134 delay buffers of 67 chains to SLVT (the latest
register from 56.3 to 48.8 ps after the mean), 11 hold buffers on
``drain_ready``'s paths to SLVT, and ``records_q[24]``'s chain to RVT (from
-1.5 ps of setup, to 43.3 ps after the mean). The flow reads +21.4 / -4.9 ps
(the hold figure is the input ports against the flow's margin, as on p-r13).
A probe of the same swaps on p-r13's sign-off parasitics read +5.6 ps of
setup at SS and +2.1 ps of hold at FF.

``make signoff TOP_SIGNOFF_ARGS=--record`` at 331dda0, on the build folder of
p-r13 (69 min 50 s; the tile's and the top's stages up to the final were kept
by their digests): the tile's whole run ``SIGNOFF PASS fdu_tile: 28 passed``;
the top's whole run with ``--record`` ``SIGNOFF FAIL fdu_top (not signed off):
27 passed; failed: slack, clocks``, each only on its pending row, which the
result had made stale::

    fail pending/*: nothing fails under the pending row fdu_top:slack: remove the row
    fail pending/*: nothing fails under the pending row fdu_top:clocks: remove the row

Setup +5.8 ps at SS (``dens_addr[2]`` into ``records_q[24]``), hold +2.1 ps at
FF (``u_ring.gen_stage[0].data_r[47]`` into ``tap_data[47]``), shift setup
+746.2 ps; port register skew 48.9 ps at SS (``task_group[5]``, none of 656
over), 36.1 ps at TT and 30.9 ps at FF; clock slew 40.8 ps at TT; power
85.6 mW; drop 1.91% VDD and 1.80% VSS; DRC, LVS and levels pass. Flat timing:
func setup +4.2 ps at SS, func hold +1.3 ps at FF, shift setup +746.2 ps,
shift hold +1.3 ps. Scan flush (tile 5 of 5 chains, top 34 of 34) and the
four-state check pass at both levels. The stage table is unchanged at a
spread of 183.5 ps. The rows ``fdu_top:slack``, ``fdu_top:clocks`` and
``flat_timing`` were then taken out of ``signoff/pending`` (7d9db5d).

``make signoff`` at 7d9db5d, on the same build folder (68 min 19 s; every
stage kept by its digest; README, integration notes and run records were
edited during the run): ``make signoff: every step passed``. The tile's whole
run ``SIGNOFF PASS fdu_tile: 28 passed``, the top's ``SIGNOFF PASS fdu_top: 30
passed`` with the figures above, the record within its bounds; flat timing,
the stage table, scan flush and the four-state check as above. Then
``signoff run --release`` on that build, with the row ``make_signoff`` out of
``signoff/pending``: the tile ``SIGNOFF PASS`` (28 passed, four cores,
10 min 47 s) and the top ``SIGNOFF PASS`` (30 passed, ten cores, 52 min 40 s).

CI on a clean clone of 7d9db5d with an empty HOME, at low priority beside the
top's release run: 5 passed, 0 failed, 1,100 s.

