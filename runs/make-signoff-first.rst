First make signoff from a clean checkout
========================================

``make signoff`` was run on a fresh clone of 95d9b17 with an empty build
folder, so that every result below was made from committed files: the tile
(run t-rt5), then the top (run p-r6) beside the tile's sign-off run and
netlist checks, then the top's sign-off run beside its netlist checks and the
flat scripts. 95d9b17 is the RTL freeze; its only RTL change from the runs
before is the first-reset guard on the tile's latency assertion, and the top's
flow has the two fixes of 62eac5f and 5f690a0 (a clock buffer for each SRAM,
the clock pin between M7 straps), neither routed before.

Tile, t-rt5
-----------

Stage times at seven threads::

    fdu_tile: synth took 83 s
    fdu_tile: floorplan took 32 s
    fdu_tile: place took 148 s
    fdu_tile: cts took 155 s
    fdu_tile: groute took 141 s
    fdu_tile: route took 1524 s
    fdu_tile: eco took 1592 s
    fdu_tile: final took 58 s

=============================  ===============  ===============
Stage (flow, SS setup / hold)  t-rt4            t-rt5
=============================  ===============  ===============
Synthesis, cells               32,609           32,417
Placement                      +0.4 / +15.4     +6.2 / +15.4
Clock tree                     +20.0 / +9.9     +3.6 / +9.4
Global route, repaired         +7.8 / +10.0     +0.6 / +9.9
Detailed route                 -55.1 / +7.4     -74.7 / +5.1
ECO                            -9.8 / +8.2      -53.4 / -3.4
Final                          +16.2 / -12.1    -53.4 / -3.4
=============================  ===============  ===============

t-rt4's final came from a second ECO run by hand (38d0084); the committed
flow has one. The detailed route ended clean after six passes (14,489, 4,121,
3,592, 150, 7, 0 markers) and the ECO's route after eight (15,767 to 0).

The ECO repaired setup to +15.5 ps on the parasitics of the first route, put
in 87 hold buffers, and then routed every signal net again from the guides;
that route read -53.4 ps. The worst path is the read entry port into the read
data registers, the same path as in t-rt3c (-59.3 ps)::

    Startpoint: acc_rd_entry[0] (input port clocked by clk)
    Endpoint: acc_rd_data[26]$_SDFF_PN0_
        18   45.81  133.90   32.10  495.60 v input4303/Y (BUFx3_ASAP7_75t_SL)
         5   14.96   32.63  144.69  640.29 v load_slew2081/Y (BUFx16f_ASAP7_75t_SL)
        30   58.49   30.32   39.81  794.23 v place4008/Y (BUFx10_ASAP7_75t_L)
         1    0.58   21.82  177.42  971.65 v _35522_/Y (OA22x2_ASAP7_75t_L)
                                   -53.42   slack (VIOLATED)

The port budget leaves this path 800 ps from a 200 ps input delay, and the
read select fans the entry out to every accumulator entry, so two stages of
it carry long wires (144.7 ps and 177.4 ps with their wires). At the top the
same interface is the worst setup path at global route
(``u_column0.read_entry_q[3]`` into ``u_tile_00``, -16.1 ps). Both sides of
the read entry port miss, so a budget shift alone cannot close it.

The slew misses grew from 28 to 153 pins at SS: ``repair_design`` in the ECO
mended 27 nets on the first route's parasitics, and the new route left others
over the limit (worst ``place3544/A``, 417.9 ps).

Sign-off of t-rt5
-----------------

The tile's run in ``make signoff`` ended::

    SIGNOFF FAIL fdu_tile (not signed off): 24 passed; failed: record; open: slack, electrical

``record`` failed on two figures that differ from t-rt4's row in
``runs/signoff.csv`` by more than 2% (setup slack -60.6 ps against +16.2 ps,
wire length 230,284 um against 237,610 um). The whole run again with
``--record`` and the pending rows rewritten for t-rt5 (b7dc623) ended::

    SIGNOFF OPEN fdu_tile (not signed off): 24 passed; open: slack, electrical

=====================================  ==============================================
Figure                                 t-rt5
=====================================  ==============================================
Setup at SS, functional                -60.6 ps, 56 of 6,925 endpoints, -1,579 ps in all
Hold at FF                             -3.4 ps, two scan links in ``u_accumulator``
Slew at SS / TT / FF                   153 / 100 / 108 pins over 320 ps
Clock latency, skew, port skew         246.9 ps, 71.6 ps, 40.9 ps
Clock slew                             43.9 ps
Power at TT                            2.430 mW
Static drop                            0.167%
Utilisation, cell area                 59.4%, 4,743 um2
=====================================  ==============================================

The tile's scan flush (4 of 4 chains, longest 860 flops) and four-state check
(flag_nan, flag_ovf known) passed on the final netlist.

Top, p-r6
---------

Stage times at twelve threads::

    fdu_top: floorplan took 281 s
    fdu_top: place took 152 s
    fdu_top: cts took 90 s
    fdu_top: groute took 268 s
    fdu_top: route took 2097 s
    fdu_top: eco took 1980 s
    fdu_top: final took 82 s
    fdu_top: gds took 26 s

=============================  ===============  ===============
Stage (flow, SS setup / hold)  p-r5b            p-r6
=============================  ===============  ===============
Placement                      +2.3 / -9.2      +1.8 / -4.7
Clock tree                     -25.4 / -17.3    -51.0 / -33.1
Hold buffers after the tree    4,573            3,606
Global route                   -67.9 / -9.5     -16.1 / -11.6
Detailed route                 -46.0 / -31.8    +10.5 / -39.7
ECO                            -36.7 / -37.4    -82.1 / -17.8
Final                          -47.3 / -37.4    -82.1 / -17.8
=============================  ===============  ===============

p-r6 has the SRAM clock buffers of 62eac5f: each SRAM clocks from a BUFx8 of
its own, 46 to 72 um from the leaf it taps. The detailed route ended clean
after seven passes (5,411, 645, 282, 2, 1, 1, 0 markers) and the ECO's after
five (5,549, 569, 285, 2, 0).

The route met setup (+10.5 ps) and missed hold by 39.7 ps. The ECO put in
233 buffers on slew and 1,067 hold buffers, then routed every net again, and
the new route read -82.1 ps of setup. The worst paths start at the scan
inputs and end at a tile's scan input, through the hold buffers that the ECO
put on them::

    Startpoint: scan_in[17] (input port clocked by clk)
    Endpoint: u_tile_04 (rising edge-triggered flip-flop clocked by clk)
                        400.00  940.29 ^ input external delay
         1    2.89   27.62   39.54  991.31 ^ hold13588/Y (BUFx2_ASAP7_75t_R)
         ...  (eight hold buffers)
                 51.89    5.40 1501.96 ^ u_tile_04/scan_in[1] (fdu_tile)
                        130.09 1419.86   library setup time
                                -82.10   slack (VIOLATED)

The functional SDC gives the scan inputs 400 ps of input delay against the
registers' clock and 0 ps as the minimum, while the tile's own clock arrives
about 220 ps earlier than the registers' reference and its Liberty asks 130 ps
of setup on ``scan_in``. Hold at FF then wants a long path and setup at SS a
short one; the ECO's hold repair took the long one on the parasitics of the
first route, and the second route lengthened it. This is a budget fault of
the scan ports, not of the route.

The worst hold miss is a ring tap register into a column register's scan
input (``tap_data[43]`` into ``u_column2.factor_q[0]`` SI, -17.8 ps at FF).

Clock slew
~~~~~~~~~~

The flow's ECO upsizes a clock driver whose sinks see more than 50 ps at SS,
but the slow pins here are at the far end of long leaf wires. On the clock-tree
database with placement parasitics, 47 clock pins were over 55 ps; the worst
leaf, ``clkbuf_4_2__f_u_ring.gen_stage[0].data_clk`` (BUFx16f at x 156.4 um),
drives five ring stage registers near x 195 to 199 um and one at x 297.3 um
(176 ps), and the column buffers of the tile trunk drive two tile clock pins
each across the band (117 ps). A trial of the clock tree with sink clusters
held to 20 sinks and 50 um and ``repair_clock_nets`` after the tree (run
p-r7c, scratch, clock tree only, three threads) left the far ring register at
176 ps and put 118 pins over 55 ps against 47, so it was not kept. Buffers of
their own for the far sinks and for each tile clock pin, as the SRAMs have,
are the next step; they are not written.

Sign-off of p-r6
----------------

The top's run in ``make signoff`` ended::

    SIGNOFF FAIL fdu_top (not signed off): 22 passed; failed: gatesim, lvs, record;
    open: drc, slack, clocks, electrical, levels

gatesim and lvs failed only on their pending rows, under which nothing failed
any more: gate simulation passes with the tile assertion's first-reset guard,
and the clock pin between the straps removed the VSS to clk short. ``record``
failed on the figures of p-r5b in ``runs/signoff.csv`` (power, cell area,
setup and hold slack). ``levels`` is open because the tile's run is OPEN.

The whole run again with ``--record`` and the pending rows rewritten for p-r6
(1f497a9) ended in SIGNOFF FAIL with 24 checks passed, failed on drc alone:
the row ``fdu_top:drc`` had been taken off in the belief that the clock pin's
move had cleared the deck, and the markers now have another rule (M7.W.3: the
pin is 64 nm wide, and M7 takes only the widths of its width table, 0.032 um,
then 0.16 um and up). With the row back (b4076ef) the whole run ended:

    SIGNOFF OPEN fdu_top (not signed off): 24 passed; open: drc, slack, clocks,
    electrical, levels

=====================================  ==============================================
Figure                                 p-r6
=====================================  ==============================================
Setup at SS, functional                -94.3 ps, scan_in[17] into ``u_tile_04/scan_in[1]``, 22 endpoints
Hold                                   -25.8 ps at SS, -14.4 ps at TT, -17.8 ps at FF
Clock slew at TT                       130.7 ps on nine pins (at most 60)
Slew at SS                             18 pins over 320 ps (worst 353.5 ps)
Clock latency, skew, port skew         515.4 ps, 73.0 ps, 45.2 ps
Power at TT, ``test=workload``         75.8 mW, 62.3 mW of it in the tiles and SRAMs
Static drop                            1.92%
Utilisation, cell area                 63.0%, 2,870 um2 of standard cells
Cells at both levels                   357,659
=====================================  ==============================================

The power note says that each tile counts with the 2.43 mW of its own run.
p-r5b's run gave 46.9 mW with 33.2 mW in the tiles and SRAMs; its report is
not kept, so where the 29 mW (about twelve times a tile's run) went then was
not checked.

The clock pin is now one minimum width wide (fb6ca8b). On a floorplan made
with it, the pin lies at x 296.512 to 296.544 um, 132 nm clear of the VSS
strap; it has not been routed or run through the deck.

Scripts
-------

On the final netlists: the top's scan flush traced 28 of 28 chains (longest
1,720 flops) and its four-state check found the seven control outputs known,
both PASS. Flat timing::

    FLAT func SS setup -139.5 -3170.3 259
    FLAT func FF hold -17.8 -95.6 28
    FLAT shift SS setup 747.6 0.0 0
    FLAT shift FF hold 3.6 0.0 0

The flat stage table gave a spread of 398.3 ps, best the issue stage at
+394.0 ps and worst the tile's accumulate loop at -4.3 ps, and the clone list
was written (``build/flat``).

Not run here: a rebuild with the clock pin of fb6ca8b, and any change to the
ECO, the scan port budgets or the clock leaves; they are the next steps named
above.
