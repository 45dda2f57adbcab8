Tile size and the lane count
============================

The plan estimates 28,000 cells a tile at three lanes, and ``LANES`` is set
to 2 or 3 to come nearest that figure. We synthesized the tile with the
project's flow (``make tile-synth``, Yosys with the flow's ABC script, the
prefix adders kept as their own modules) at both lane counts. The two-lane
run used a copy of the RTL with only ``LANES`` changed in ``fdu_pkg.sv``.

=====  ======  ==========  =========================
LANES  Cells   Area (um2)  Distance from 28,000
=====  ======  ==========  =========================
3      27,827  3,697       173 below
2      20,462  2,734       7,538 below
=====  ======  ==========  =========================

``LANES`` stays at 3. The count is within 1% of the estimate and well under
the locked planned size of 56,000, so neither the design nor the planned size
needs a change. The three-lane tile holds 2,864 flip-flops and 44 clock gates.

From stat.rpt of the three-lane run::

    27827  3.7E+03 cells
    Chip area for top module '\fdu_tile': 3697.167240
