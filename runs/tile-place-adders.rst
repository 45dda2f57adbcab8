Tile placement: the prefix adders
=================================

The first placement of the real tile (t-r1) missed by 56.5 ps, with 33 ns of
TNS over most of the accumulator endpoints. The worst path ran from a lane's
entry register through the merge into the accumulator's 58-bit adder, and its
last 400 ps were a chain of AO32 cells, one per bit::

    v _40275_/Y (AO32x1_ASAP7_75t_SL)   671.22
    v _40279_/Y (AO32x1_ASAP7_75t_L)    717.90
    ...
    v _40302_/Y (AO32x2_ASAP7_75t_SL)   974.66
    slack (VIOLATED)                    -56.5

The RTL writes these adders as Kogge-Stone prefix trees. In the flattened
netlist ABC restructured each tree into a carry chain about as deep as the
slowest cone around it, because it maps the whole tile against one delay
target. We kept ``fdu_prefix_adder`` as its own module through synthesis
(``SYNTH_KEEP_MODULES`` in ``flow/fdu_tile/config.mk``), so ABC maps each adder
alone and keeps its logarithmic depth.

==========================  ======  =======  =======  ======
Run                         WNS     TNS      Area     SLVT
==========================  ======  =======  =======  ======
t-r1, flat synthesis        -56.5   -33,143  4,045    5.8%
t-r2, prefix adders kept    +0.0    0        4,050    2.1%
==========================  ======  =======  =======  ======

The area cost is 5 um2. Later RTL changes moved the tile to -4.7 ps (t-r4),
with the accumulator loop still the worst stage.
