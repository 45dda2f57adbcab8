Tile clock tree
===============

All runs here are the clock-tree stage alone on the placement of t-rt5
(95d9b17), at two threads. t-ct0 is the committed script on that placement and
gave t-rt5's figures again (+3.6 / +9.4 ps, 1,156 hold buffers). Clock figures
are the flops' clock pins at SS with the late derate, on the stage's placement
parasitics, and again on global-route parasitics where a run was routed for it.

Cause
-----

t-rt5 signed off at 247 ps of insertion, 72 ps of skew and 41 ps of port skew.
On the tree database of t-ct0 the flops clock from 237.0 to 279.7 ps, mean
260.6 ps. An accumulator entry register goes through seven cells after the
port (arrival at each cell's output)::

    clkbuf_0_clk                              BUFx12f_L  at 43.1 37.5  arrival  60.1
    delaybuf_8_clk                            BUFx12f_L  at 48.2 40.2  arrival  80.6
    clkbuf_1_1__f_clk                         BUFx12f_L  at 52.6 42.1  arrival 104.0
    clkbuf_leaf_8_clk                         BUFx8_L    at 65.8 52.4  arrival 146.9
    u_accumulator.g_entry[24].u_gate.u_icg    ICGx1_R    at 66.5 51.3  arrival 185.1
    clkbuf_0_..g_entry[24].entry_clk          BUFx12f_L  at 66.4 51.0  arrival 221.0
    clkbuf_3_4_0_..g_entry[24].entry_clk      BUFx12f_L  at 58.5 69.7  arrival 259.2

The tree builder takes the 47 clock gates as macros and builds a tree of their
own for them (root, H-tree level, a leaf for each cluster of four gates within
50 um), then a root buffer and leaves under every gate, and moves each gate
beside that root buffer. We placed the gates at the centre of their registers
before the builder and it moved them back (lane 0 stage 4 from 17.6, 76.9 to
20.7, 56.4 um). It then levels the 196 ungated registers with the gated ones
through delay buffers. They hang on a chain of six that starts at the port, 52
to 141 ps, after the script had taken two out. The kit's ICGx1 in RVT takes 38
ps to drive the one buffer behind it, with 41 ps of slew, and the builder adds
350 dummy loads to even out its nets. The port's driver from the SDC reaches the
root at the centre of the tile through about 50 um of wire in 30 ps.

Fix
---

``flow/fdu_tile/cts.tcl`` builds the tree itself, level by level, and no
longer calls ``clock_tree_synthesis``. Every flop has the same cells from the
pin, which are the root, two levels of branches, a clock gate or a buffer in its
place, and a leaf, each at the centre of what it drives. The levels come out
even by placement, and no delay buffer is needed.

* Leaves take at most 20 registers within 40 um (half-perimeter).
* A gate drives at most four leaves within 60 um and stands at their centre. A
  gate with more leaves gets a copy for each further four, with the same enable
  and test enable. Each of the 25 entry gates gets one, since an entry's 58
  registers lie over about 40 x 60 um, and the payload, stage 2 and six other
  lane gates take 15 more, 40 copies in all.
* Gates are ICGx8DC, which drives four leaves in about 20 ps.
* The ungated registers take the same leaves behind buffers in the place of a
  gate, four leaves to a buffer.
* Branches take up to six loads, and the levels go on until four are left for
  the root.
* The root stands at the clock pin, and the first branches a fifth of the way
  from it towards their loads.
* The new nets are marked as clock nets. Without that, the estimates gave them
  the signal wires' resistance (t-ct3 to t-ct4, 221.8 to 206.0 ps).
* The tree is SLVT (``CTS_BUFFERS = BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL``,
  gates ICGx8DC_ASAP7_75t_SL), which took 28 ps off the mean (t-ct4 to t-ct5,
  where the stage 2 gates' leaves of 40 registers were also split).

The entry register above, in t-ct11::

    clock_root_1                              BUFx24_SL  at 32.0  1.1  arrival  31.7
    clock_branch_20                           BUFx24_SL  at 38.9 15.7  arrival  62.0
    clock_branch_13                           BUFx24_SL  at 66.3 68.0  arrival 124.5
    u_accumulator.g_entry[24].u_gate.u_icg_copy27  ICGx8DC_SL  at 66.3 65.6  arrival 153.3
    clock_leaf_211                            BUFx12f_SL at 56.2 72.6  arrival 181.9

Trials
------

We first tried the builder with ICGx4 in LVT, BUFx12f alone, gate clusters of
eight within 20 um, no dummy loads and ``-delay_buffer_derate 0`` (t-ct1, mean
226.0 ps). It still put in 12 delay buffers and moved the gates again, and it
still has six cells on a gated path. Each later trial took the fix the one
before had shown to be needed.

=======  ===================================================  ============================  ===========================
Run      Change                                               Placement: mean / spread /    Global route: mean /
                                                              slew / port (ps)              spread / slew / port (ps)
=======  ===================================================  ============================  ===========================
t-ct0    committed script                                     260.6 / 42.8 / 40.9 / 23.6    274.5 / 65.3 / 55.4 / 40.0
t-ct1    builder settings above                               226.0 / 42.4 / 38.8 / --      --
t-ct2    own tree, root at the centre, ICGx8DC in LVT         227.6 / 45.0 / 32.4 / --      --
t-ct3    root at the pin, two levels of four-way branches     221.8 / 55.3 / 57.3 / --      --
t-ct4    new nets marked as clock nets                        206.0 / 42.3 / 57.3 / --      --
t-ct5    SLVT, leaves of up to 25 registers                   177.8 / 37.5 / 44.5 / 20.2    185.7 / 44.3 / 64.4 / 21.6
t-ct6    leaves within 30 um                                  180.4 / 62.1 / 32.5 / 34.2    210.3 / 111.5 / 39.3 / 66.7
t-ct7    leaves within 40 um                                  182.1 / 49.3 / 44.4 / 25.6    191.7 / 79.1 / 49.2 / 49.5
t-ct8    a driver between each gate and its leaves            185.2 / 44.2 / 43.9 / 21.0    196.3 / 86.1 / 47.9 / 48.7
t-ct9    gate copies where registers span over 80 um          184.9 / 40.3 / 28.2 / 12.8    215.3 / 47.1 / 37.5 / 18.5
t-ct10   first branches a fifth of the way out                170.6 / 46.9 / 28.2 / 18.8    183.0 / 52.8 / 34.7 / 27.9
t-ct11   a gate copy for every four leaves                    168.4 / 38.2 / 28.4 / 20.7    184.8 / 59.1 / 35.2 / 29.8
=======  ===================================================  ============================  ===========================

t-ct5 was the fastest tree, but on global-route parasitics its entry leaves of
40 to 60 um reached up to 64.4 ps of slew. A larger leaf buffer took only 3 to
4 ps off, since the wire's resistance sets it. Smaller leaves put 20 to 30 fF of wire on each
entry gate's own net (t-ct6, t-ct7), and a driver between gate and leaves cost a
cell (t-ct8). Copying the gate halved its net, but then the root drove 26 fF
across the tile and reached the farthest branch with 99 ps of slew. With the
first branches of t-ct9 moved towards the root by hand and routed again, mean
and spread were 215.3 and 47.1 ps at the centre of their loads, 192.1 and 53.4
halfway, 183.3 and 54.7 a fifth of the way, and 182.2 and 59.2 beside the root.
In t-ct10 the payload, stage 2 and lane 0 stage 4 gates, which the 80 um rule
had left single, drove eight leaves each and came last, so t-ct11 copies a gate
by its leaves.

Before and after
----------------

On the constraints of 95d9b17, which match t-rt5's placement.

=====================================  =========================  =========================
Figure                                 t-ct0 (committed script)   t-ct11
=====================================  =========================  =========================
Flop clock arrival, SS, mean           260.6 ps                   168.4 ps
Flop clock arrival, SS, range          237.0 to 279.7 ps          147.6 to 185.8 ps
Skew in the flow's latency report, SS  82.8 ps                    61.9 ps
Port registers, farthest from mean     23.6 ps                    20.7 ps
Clock slew at flops, SS, worst         40.9 ps                    28.4 ps
Flop clock arrival, FF, mean / range   126.2 / 25.6 ps            98.7 / 26.3 ps
Global route, mean / spread / slew     274.5 / 65.3 / 55.4 ps     184.8 / 59.1 / 35.2 ps
Tree cells                             484 buffers, 350 dummy     362 buffers, 47 gates and
                                       loads, 15 delay buffers,   40 copies
                                       47 gates
Setup before repair, WNS / TNS         -34.5 / -1,399.8 ps        -29.3 / -1,139.2 ps
Setup / hold after the stage's repair  +3.6 / +9.4 ps             +3.5 / +9.9 ps
Hold buffers                           1,156                      939
Cell area after the stage              4,692.5 um2                4,649.9 um2
SLVT share                             0.4%                       1.4%
Stage time, two threads                191 s                      116 s
=====================================  =========================  =========================

While these runs were made, ``func.sdc`` raised the read inputs' budget from
200 to 300 ps, which the read path of 95d9b17's accumulator does not meet before
repair. On the current constraints the committed script gave +0.2 / +9.6 ps with
1,156 hold buffers (t-ct0b, 260 s) and t-ct11 +0.4 / +9.9 ps with 939 (t-ct11b,
160 s). Stage times vary with the machine's load. t-ct11 took 116 to 160 s and
t-ct0 191 to 260 s.

Open and not checked
--------------------

* Setup after repair is 0.1 ps under t-rt5's. Repair stops once every endpoint
  is met, and the worst endpoint is the read entry port into the read data
  registers again. The read gate stands near the clock pin, so its registers
  clock 11.8 ps ahead of the mean (1.0 ps in t-ct0), which the port's budget
  counts from.
* Nothing was routed in detail. The sign-off figures (insertion, skew, port
  skew, clock slew at TT) of the new tree are not measured. On t-ct0, global
  route read 274.5 ps of mean arrival and 65.3 ps of spread where sign-off read
  247 and 72 on the routed tile.
* On global route the far half of the entries, at the top of the tile, clock
  last (up to 214.6 ps) and the lane gates near the pin first (155.5 ps). The
  spread comes from that distance.
* Scan flush, gate simulation, equivalence and power were not run on a netlist
  with the gate copies. The copies share their gate's enable and test enable.
* The ECO's clock-driver upsizing, the top built on views of this tile, and the
  changed accumulator RTL were not tried. The script reads the gates from the
  netlist and does not depend on their number.
* 14 scan enable tree buffers are over the 320 ps slew limit after the stage,
  in t-ct0 as in t-ct11.
