Stage floor in the tile's final stage (t-rt9s with p-r13s)
==========================================================

The flat stage table of p-r13s with t-rt9r read a spread of 183.5 ps over edges
1 to 10, against 150 ps, with every stage positive: best the top's target and
density stage at +263.9 ps, worst the accumulate loop at +80.4 ps. The fourth
closure pass (p-r12 with t-rt9) had read 170.6 ps with the same loop and the
same stage at +251.0 ps.

Cause
-----

Probes in flat STA (the stage table's session: both levels' final netlists and
SPEF, ``func.sdc``, SS) gave the worst endpoints of each edge:

======  =========================================  ==========================================
Edge    Worst endpoints                            Reading
======  =========================================  ==========================================
2       ``u_dens0.u_ram/addr_in[6]`` +263.9,        the SRAMs' clock arrives 36 ps before the
        ``u_dens1.u_ram/addr_in[5]`` +276.6 ps      decode registers' (367.1 against 403 ps)
3       ``u_column5.factor_q[39]`` +255.9 ps        from ``u_dens1``'s read data
9       ``u_merge.g_payload[1].value_payload``      17 payload registers a tile under
        +106.2 ps                                   140 ps
10      entry clock gates' enables +80.4 ps         6 gates and copies a tile under 140 ps;
                                                    every flop of the loop +200.3 ps or more
======  =========================================  ==========================================

The loop's worst path runs from ``g_written[1].entry_payload[4]`` through an
OR4, an OR3, three slew buffers, two BUFx2 at 118 and 128 ps of slew, an AND4
and an RVT INVx2 at 208 ps of slew into ``g_entry[23].u_gate.u_icg/ENA``,
whose clock pin is reached 128 ps before the launching flop's. The merge's
worst path has an AND3x1 of 169 ps and an AND5x1 of 150 ps behind BUFx5 and
BUFx3 buffers of 26 and 19 loads.

The top's two stages hold a path through ``u_dens1`` by +276.6 and +255.9 ps on
its two edges, so moving the SRAMs' clock trades one against the other, and
moving the decode or column registers trades them against edges 1 and 4. Any
new route of the top would also move the port register skew, which holds by
1.1 ps. The tile's two short stages, on the other hand, hold by 80 and 106 ps
on LVT cells at high slew, while the lanes' stages hold by 190.3 ps or more.

Fix
---

The tile's final stage (03738b3, ``flow/lib/final.tcl``, settings in
``flow/fdu_tile/config.mk``) takes each path from a register into the loop or
the merge (``FINAL_STAGE_ENDPOINTS``) that holds by less than
``FINAL_STAGE_FLOOR_PS`` = 130 ps at SS, and swaps its cells to their SLVT
flavour, whose layout differs only in the threshold implant. No wire changes.
Sequential and clock cells keep their flavour, as do the 2,683 cells in the
fan-out of an input port or the fan-in of an output port, so that the
interface timing that the top was built on stays. A cell whose output holds
by less than 15 ps at FF would keep its flavour.

Run t-rt9s is t-rt9r's ECO database through that stage (``make tile-final``,
seven threads): 2,152 stage endpoints, 18 paths under 130 ps, 59 cells
swapped in one round and none kept for hold. On the flow's timing the loop's
worst enable holds by +137.3 ps and the merge's by +142.2 ps; the tile's
setup WNS (+27.7 ps, the read data registers) and hold (+10.0 ps) are as
before, area 4,813.4 um2, SLVT 1.6% of cells (1.4%).

The tile's views written from t-rt9s: the SS and FF Liberty and the LEF are
byte-equal to t-rt9r's; the TT Liberty differs in one value, the ``rst_n``
fall setup, by 0.00003 ps. No stage of the top reads the TT Liberty in its
digest, so the top's stages up to its final database stay p-r13s's, and
``make top-gds`` merged the new tile GDS.

Stage table
-----------

``make flat-stages`` on p-r13s with t-rt9s:

====  =====  ==================  ========  =========
Edge  Level  Stage               t-rt9r    t-rt9s
====  =====  ==================  ========  =========
1     top    ordered pairs       +227.7    +227.7
2     top    target, density     +263.9    +263.9
3     top    column registers    +255.9    +255.9
4     tile   lane stage 1        +236.9    +236.9
5     tile   lane stage 2        +249.3    +249.3
6     tile   lane stage 3        +227.1    +227.1
7     tile   lane stage 4        +226.9    +226.9
8     tile   lane stage 5        +190.3    +190.3
9     tile   merge               +106.2    +142.2
10    tile   accumulate loop     +80.4     +137.3
====  =====  ==================  ========  =========

The spread is 126.6 ps, within the 150 ps of the specification, with every
stage positive.

Sign-off
--------

``make signoff`` at 03738b3 in the working checkout, with the build folder of
t-rt9r and p-r13s, took 66 min 35 s and every step passed; the digests kept
every stage but the tile's final stage, views and GDS and the top's GDS. Both
sign-off runs ran with ``--record`` and wrote their figures into
``signoff.csv``:

* tile, t-rt9s: ``SIGNOFF PASS fdu_tile: 27 passed``; setup +27.7 ps at SS,
  hold +9.9 ps at FF, shift setup +2,347.9 ps, power 2.994 mW (2.992 mW on
  t-rt9r, leakage 0.079 mW), drop 0.241%, clock slew 28.8 ps, 0 DRC markers;
* top, p-r13s with t-rt9s: ``SIGNOFF PASS fdu_top: 29 passed``; setup
  +5.8 ps at SS, hold +2.1 ps at FF, shift setup +746.2 ps, port register
  skew 48.9 ps at SS, clock slew 40.8 ps at TT, power 85.6 mW (85.55 mW
  before), drop 1.91%, DRC, LVS and levels pass;
* flat timing: func SS +4.2 ps, func FF hold +1.3 ps, shift SS +746.2 ps,
  shift FF hold +1.3 ps;
* scan flush (tile 5 of 5 chains, 705 flops; top 34 of 34, 1,412 flops) and
  four-state pass at both levels.

``signoff run --release`` on the same build: tile ``SIGNOFF PASS``, 28 checks,
12 min 25 s at four cores; top ``SIGNOFF PASS``, 30 checks, about 52 min at
ten cores.

No ECO or metal patch was made for this change.
