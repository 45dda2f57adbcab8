First make signoff from a clean checkout
=======================================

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
