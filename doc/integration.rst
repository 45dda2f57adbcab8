Carballo-FDU integration notes
==============================

Carballo-FDU is one Fock digestion unit of the quantum-chemistry accelerator,
hardened in ASAP7 for a 1.0 GHz core clock at SS. It sits on the integral
ring, forwards every flit from west to east in four cycles and copies the
integral blocks of its own group. Each record of such a block becomes six
updates of the lower triangle of the Fock matrix, weighted by a density matrix
that the host loads before each task. The chip sees one hard macro,
``fdu_top``. It contains the control logic, two 256x128 block buffers, three
256x64 density copies and twelve instances (``u_tile_00`` to ``u_tile_11``)
of one hardened tile, ``fdu_tile``, each holding 25 of the 300 sums in 56-bit
fixed point. The tile's layout is merged into the top's, and the chip places
only the top.

On the sustained workload the unit issues 499 records per 1,000 cycles and a
flit takes 4 cycles from ``ring_in`` to ``ring_out`` (bench ``test=workload``
in the sign-off run of p-r6). Every update reaches its accumulator 10 cycles
after the block buffer read (``scripts/latency.py`` on the same workload). The
function and register map are given in ``plan.rst`` and the behaviour at the
ports in ``interface.rst``. These notes add what a chip team needs around
them.

Both levels sign off: the tile t-rt9s and the top p-r13s. The layout figures
below come from the routed runs t-rt7 (tile) and p-r8 (top) unless another
run is named; rows of t-rt9r, t-rt9s and p-r13s give the latest build. Status
at the end gives the state of sign-off.

Outline and pins
----------------

Both levels are rectangles with their origin at the lower left corner.

=====================  ======================  ======================  =========================
Item                   ``fdu_top``             ``fdu_tile``            Source
=====================  ======================  ======================  =========================
Die                    592.38 x 296.19 um      91.80 x 91.80 um        DEF of p-r8, LEF of t-rt7
Core                   590.22 x 294.03 um      89.64 x 89.64 um        floorplan settings
Die area               175,457 um2             8,427 um2               p-r8, t-rt7
Signal routing         M2 to M7                M2 to M5                flow settings
Supply pins            M9 straps               M5 straps               DEF of p-r8, LEF of t-rt7
Signal pins            555                     250                     DEF of p-r8, LEF of t-rt7
=====================  ======================  ======================  =========================

Inside the top, tiles 0 to 5 form the north row in orientation R0 and tiles 6
to 11 form the south row mirrored (MX). That way each tile's pin edge faces
the band between the rows. The tiles stand at a column pitch of 99.684 um with
7.884 um between outlines, and the band is 110.43 um tall. It holds the
control logic and the SRAMs (16.72 x 84.0 um for a block buffer, 16.72 x
42.0 um for a density copy). The top routes over the tiles on M6 and M7 and
gives M8 and M9 to the supply grid. The unit therefore uses all nine metal
layers of ASAP7, and the chip cannot route signals across it.

The top's pins are listed below. Apart from ``clk``, the pin placer puts them
inside fixed spans, and their exact positions can move from build to build
while the spans stay. The positions are those of p-r8.

============================================================  =====  =====  ====================================
Ports                                                         Edge   Layer  Position on p-r8
============================================================  =====  =====  ====================================
``ring_in_*``                                                 west   M4     y 143.8 to 157.0 um, in the band
``ring_out_*``                                                east   M4     y 139.7 to 153.0 um
``drain_*``                                                   east   M4     y 133.3 to 139.6 um
``dens_*``                                                    north  M7     within 12 um of the centre
                                                                            (x 291.5 to 300.9 um)
``cfg_*``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_*``  south  M7     within 20 um of the centre
                                                                            (x 276.3 to 301.8 um)
``clk``                                                       south  M7     fixed at x 296.5 um, 0.032 x 0.5 um,
                                                                            1 um kept free on each side
``VDD``, ``VSS``                                              die    M9     straps over the whole die
============================================================  =====  =====  ====================================

The tile has its signal pins on the south edge on M3, on track and spread over
the core width. From west to east they run in the order lane 0,
``upd_value``, ``tile_id``, ``upd_clear``, ``clk``, ``rst_n``, lane 1, the
read port, the flags, ``scan_en`` and lane 2, with each chain's ``scan_in``
and ``scan_out`` at the middle of that chain's stripe. The tile's LEF blocks
M1 to M5 over its core. A chip team needs the tile on its own only
to time or check the top with the tile as a macro.

Power
-----

Grid and bumps
~~~~~~~~~~~~~~

The top's grid runs from M1 to M9. M7 to M9 alternate VDD and VSS at an even
spacing, and the M9 straps are the top's supply pins.

======  ===========  ============================  ===================================
Layer   Width, um    Pitch of each rail, um        Use
======  ===========  ============================  ===================================
M1, M2  0.018        0.54                          cell rails
M5      0.12         5.4                           core straps
M6      0.288        5.4                           core straps, crossing the tile pins
M7      0.544        2.7                           core straps
M8      1.6          4.0                           core straps
M9      1.6          4.0                           supply pins, fed from the bumps
======  ===========  ============================  ===================================

The tile's supply pins are M5 straps, 0.12 um wide at a pitch of 2.976 um,
running from the south to the north edge. The top's M6 straps cross them and
join them through vias. The SRAMs have M4 supply straps, and each SRAM gets a
grid of its own with M5 straps (0.216 um at 2.7 um) and M6 straps (0.288 um
at 5.4 um).

The top's drop figures assume bumps over the die in the pattern below, and
they hold only for that pattern or a denser one. The sites form a 12 by 12
array on the 592.38 x 296.19 um die, 72 for each rail. Columns are 50 um
apart, the first two 25 um either side of the die's vertical centre line.
Rows are 25 um apart, the first two 12.5 um either side of the horizontal
centre line. VDD and VSS alternate along every row and column. Each rail thus
has a bump every 50 um down a column and diagonal neighbours in between, and
a bump of each rail stands over every SRAM. Each bump is taken as a 16 um pad
that feeds the four M9 straps of its own rail beneath it. The top's sign-off
configuration lists these feed points.

Power at the sustained workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken at TT (0.70 V, 25 C) in the functional mode. The activity
comes from a simulation of the sustained workload without cell delays, which
leaves glitch power out. No figure at SS or FF has been measured.

=====================  ===========  ============================================  ======
Level                  Power        Basis                                         Run
=====================  ===========  ============================================  ======
``fdu_tile``           2.378 mW     ``test=workload_t2``, the top's workload as   t-rt7
                                    one tile sees it
``fdu_top``, the unit  75.8 mW      ``test=workload``, tiles at 2.430 mW each     p-r6
                                    (t-rt5)
``fdu_top``, the unit  76.3 mW      ``test=workload``, tiles at 2.378 mW each     p-r8
                                    (t-rt7)
``fdu_tile``           2.992 mW     ``test=workload_t2``; the clock takes 1.351   t-rt9
                                    mW
``fdu_top``, the unit  84.4 mW      ``test=workload``, tiles and SRAMs 69.1 mW    p-r10
``fdu_top``, the unit  85.4 mW      ``test=workload``, tiles and SRAMs 69.1 mW    p-r13
``fdu_top``, the unit  85.6 mW      ``test=workload``, tiles and SRAMs 69.1 mW    p-r13s
``fdu_tile``           2.994 mW     ``test=workload_t2``; the clock takes 1.351   t-rt9s
                                    mW
``fdu_top``, the unit  85.6 mW      ``test=workload``, tiles and SRAMs 69.1 mW    p-r13s with
                                                                                  t-rt9s
=====================  ===========  ============================================  ======

The figure of p-r8 is the total that its drop check fed to the grid. That
check did not finish, and the figure is in no run record yet.

Static drop
~~~~~~~~~~~

The 3% static drop per rail is shared as 1% for the tile and 2% for the top,
because the two drops add. The tile's drop is taken from its M5 supply pins,
held ideal, to its cells. The top's drop is taken from the bumps to its cells
and to the tiles' supply pins, with each tile's power spread over its pins.
Drops are given in percent of 0.70 V.

=====================  =====  ===============  ===============  ======================================
Level                  Share  VDD              VSS              Run
=====================  =====  ===============  ===============  ======================================
``fdu_tile``           1%     0.10%            0.11% (0.8 mV)   t-rt7, sign-off
``fdu_top``            2%     1.92% (13.5 mV)  1.61%            p-r6, sign-off
``fdu_top``            2%     1.78% (12.5 mV)  not measured     p-r8, VDD solved before the check
                                                                stopped
``fdu_tile``           1%     0.23% (1.6 mV)   0.24% (1.7 mV)   t-rt9, sign-off
``fdu_top``            2%     1.72% (12.1 mV)  1.80% (12.6 mV)  p-r10, sign-off
``fdu_top``            2%     1.91% (13.4 mV)  1.80% (12.6 mV)  p-r13, sign-off
``fdu_top``            2%     1.91% (13.4 mV)  1.80% (12.6 mV)  p-r13s, sign-off
``fdu_top`` floorplan  2%     0.60%            0.74%            p-fp, 80 um tiles at an estimate of
                                                                8 mW each
=====================  =====  ===============  ===============  ======================================

Taken together, the figures of the latest builds come to about 2.2% against
the 3% limit (0.24% in the tile, t-rt9r, and 1.91% in the top, p-r13s). The
top's figures are
estimates, because the SRAMs' power comes from their models (see Figures
resting on the SRAM models).

Clocks and timing
-----------------

=============  =========================  ==========  ===================================================
Clock          Functional mode            Shift mode  Drives
=============  =========================  ==========  ===================================================
``clk``        1.0 ns (1.0 GHz)           5.0 ns      the datapath and every port but the register port
``cfg_clk``    4.0 ns, asynchronous to    5.0 ns      the port side of the register crossing, scan
               ``clk``, within the range              chain 33
               of the Top ports table in
               ``interface.rst``
=============  =========================  ==========  ===================================================

Both modes are timed with 30 ps of setup and 8 ps of hold uncertainty and with
5% derates on cell and net delays, and the SRAMs take 10% instead. Setup is
checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), and sign-off also
looks at TT. The two clocks meet only in the register crossing, whose paths
are bounded to 1.0 ns with no hold check. In the shift mode both clocks run at
5.0 ns (200 MHz) and the tester must drive both.

Insertion latency
~~~~~~~~~~~~~~~~~

``clk`` enters at the south centre and reaches the tiles and registers through
a spine along the band. The top's registers are held to the arrival of the
tiles' flops, which makes the tile's insertion set the top's. The SRAMs are
clocked about 155 ps before the registers on purpose, to give them their hold
margin.

=============================================  ===============  =============  =============  ==========================
Point                                          SS               TT             FF             Run
=============================================  ===============  =============  =============  ==========================
tile flops from the tile's ``clk`` pin, mean   240 ps           175 ps         140 ps         t-rt7, sign-off
tile skew and clock slew                       56 ps, 39.4 ps                                 t-rt7, sign-off
tile model, shortest to longest tree path      173 to 249 ps    130 to 191 ps  105 to 159 ps  t-rt7 views
top registers from the ``clk`` pin, mean       492 ps                                         p-r8, flow's extraction
top registers from the ``clk`` pin, mean       515 ps           377 ps         299 ps         p-r6, sign-off, old tree
top ``cfg_clk`` registers, earliest to latest  136 to 168 ps                   76 to 100 ps   p-r8, flow's extraction
top ``cfg_clk`` registers, mean                143 ps           104 ps         83 ps          p-r6, sign-off
tile flops from the tile's ``clk`` pin, mean   165 ps           134 ps         118 ps         t-rt9r, sign-off
tile skew and clock slew                       54 ps, 28.8 ps                                 t-rt9r, sign-off
top registers from the ``clk`` pin, mean       456 ps           352 ps         294 ps         p-r13s, sign-off
top skew, port skew and clock slew             100 ps, 49 ps    40.8 ps slew                  p-r13s, sign-off
top port skew                                  49 ps            36 ps          31 ps          p-r13s, sign-off
top ``cfg_clk`` registers, mean                153 ps           111 ps         88 ps          p-r13s, sign-off
=============================================  ===============  =============  =============  ==========================

The rows of t-rt9r and p-r13s come from their sign-off runs at c20b7fa and
331dda0 (``runs/register-port-mend.rst``); t-rt9r is t-rt9 built again and
gives its figures, and p-r13s is p-r13's route with the final stage of
331dda0. The empty cells were not measured. The latest port register at SS,
49 ps after the mean against the 50 ps limit, is one of the registers behind
the density address ports, which the tree clocks later so that the ports'
logic meets its budget.

Port budgets
~~~~~~~~~~~~

The budgets below are the time that the chip may take outside the unit. Each
counts from the mean clock arrival at the unit's own registers, and the
chip's clock at a neighbour must be balanced against the insertion above. The
minimum delay is 0 on every port. Inputs are taken as driven by a
``BUFx4_ASAP7_75t_R`` and outputs as loaded with 5 fF.

==================================================  ===========  ================  ==============
Ports                                               Clock        Functional mode   Shift mode
==================================================  ===========  ================  ==============
``ring_in_*``, ``ring_out_*``                       ``clk``      400 ps            2.0 ns
``dens_*``, ``drain_*``                             ``clk``      500 ps            2.0 ns
``cfg_*``                                           ``cfg_clk``  2.0 ns            2.0 ns
``scan_en``                                         ``clk``      held at 0         2.0 ns
``scan_in[32:0]``, ``scan_out[32:0]``               ``clk``      400 ps            2.0 ns
``scan_in[33]``, ``scan_out[33]``                   ``cfg_clk``  1.6 ns            2.0 ns
``rst_n``, ``cfg_rst_n``                            none         1.0 ns inside,    1.0 ns inside,
                                                                 no hold check     no hold check
==================================================  ===========  ================  ==============

Timing models
~~~~~~~~~~~~~

The kit names its corners SS, TT and FF. The Liberty models follow those
names and carry the kit's conditions (``PVT_0P63V_100C`` at SS and
``PVT_0P77V_0C`` at FF).

==============================  ======================================  ======================================
Use                             Functional mode (``func``)              Shift mode (``shift``)
==============================  ======================================  ======================================
chip timing of the unit         top models at SS for setup and at FF    the same models, with both clocks at
                                for hold                                5.0 ns
top timing, tile as a macro     tile models at SS, TT and FF as the     the same tile models, which carry
                                slow, typical and fast corners          the scan arcs
SRAMs inside the top            the kit's typical model at every        the same
                                corner, with the 10% derate
==============================  ======================================  ======================================

The tile's models are timed with the functional constraints and ``scan_en``
left free, and one model per corner serves both modes. Each model is timed in
a session of its own corner. The unit's functional SDC holds ``scan_en`` at
0. Its shift SDC gives it the 2.0 ns budget of the other ports, so the shift
mode times the chains, the capture paths and the enable into every scan flop
and clock gate.

Resets
------

Both resets are active low. They may be asserted asynchronously and are
released through a two-stage synchronizer in their own domain. The chip
therefore needs no reset timing beyond the 1.0 ns bound above. Every other
flop in the unit has a synchronous reset or none.

=============  ===========  =======================================  =====================================
Reset          Domain       Clears                                   Minimum length
=============  ===========  =======================================  =====================================
``rst_n``      ``clk``      task, copy, issue, pipeline, sums and    8 ``clk`` cycles with ``clk`` running
                            flags, drain, density count, registers
``cfg_rst_n``  ``cfg_clk``  the ``cfg_clk`` side of the register     4 ``cfg_clk`` cycles with ``cfg_clk``
                            crossing                                 running
=============  ===========  =======================================  =====================================

The core reset takes two cycles through its synchronizer and reaches the tiles
two cycles later through a pipeline with one register per column. The ring
path needs four cycles to flush, and eight cycles cover both. A normal
start-up goes as follows:

#. Start ``clk`` and ``cfg_clk`` and assert both resets.
#. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at
   least 4 ``cfg_clk`` cycles, then release them in either order.
#. ``dens_ready`` rises at exactly the fourth rising edge of ``clk`` after
   ``rst_n`` rises, and the copy and drain logic work from the same edge.
#. A register request raised in the first ``cfg_clk`` cycle after
   ``cfg_rst_n`` rises is taken at the fourth rising edge of ``cfg_clk`` and
   acknowledged at the seventh, or at the eighth, where a ``clk`` edge and a
   ``cfg_clk`` edge nearly coincide during the access.

The ring registers have no reset. The ring keeps forwarding flits while
``rst_n`` is low, and a core reset never removes a flit from it. After
power-up the ring outputs are unknown for the first four ``clk`` cycles. A
register request that is pending when either reset ends is either performed
normally or acknowledged without action with the ``replay`` flag set, as
``interface.rst`` describes, and is never performed twice. Under both resets
at once, a write acknowledged without action may also have acted. Each reset
alone leaves the other domain's state as it is. After both resets the seven
control outputs are known (four-state check on the final netlists of p-r8 and
t-rt7).

Operation
---------

A task is one group's share of one Fock build. The host does the following:

#. It writes the group number to ``GROUP`` and the number of blocks to
   ``BLOCKS`` through the register port.
#. It loads the 150 density words over the density port.
#. It writes bit 0 of ``CTRL`` to start the task.
#. It lets the integral engines send the task's blocks on the ring.
#. It takes the 300 sums from the drain port.
#. It reads ``FLAGS`` and ``STATUS``.

Register port
~~~~~~~~~~~~~

The register port is a four-phase level handshake on ``cfg_clk``. The host
sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, raises ``cfg_req`` and holds
them until ``cfg_ack`` is high. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. The host then lowers ``cfg_req``, waits for ``cfg_ack``
to fall and only then raises the next request. An access takes about four
``cfg_clk`` cycles each way through the crossing. The register map is in
``plan.rst``.

Density load
~~~~~~~~~~~~

A density word is taken at a rising edge of ``clk`` where ``dens_valid`` and
``dens_ready`` are both high. The host holds ``dens_addr`` and ``dens_data``
while ``dens_valid`` is high and ``dens_ready`` low. Word w (address 0 to 149)
holds element 2w of the lower triangle in bits 31:0 and element 2w + 1 in
bits 63:32, both FP32, in triangle order. The unit counts transfers, not
addresses, and the host must write each of the 150 words once before every
start. ``dens_ready`` is low from the cycle after an accepted start until the
unit goes idle after the drain, which keeps the densities fixed under a
running task.

Start and ring pacing
~~~~~~~~~~~~~~~~~~~~~

A start is accepted only while the unit is idle and after 150 density words
have been taken since the previous start or core reset. Otherwise it sets
``start_busy`` or ``start_density`` and the unit stays as it was. The host
starts the task before the blocks are sent.

The ring has no back-pressure. The integral engines must send at most two
unissued blocks to one unit. At three lanes a full block of 256 flits takes
1,024 issue cycles, and one full block per 1,024 cycles never drops. A block
that finds both buffers busy is dropped, counted in ``BLOCKS_DROPPED`` and
flagged, and the task still ends.

Drain
~~~~~

Once the last counted block has been issued and the pipeline is empty, the
unit offers the 300 sums in triangle order, F(0,0) first. A sum is taken at a
rising edge where ``drain_valid`` and ``drain_ready`` are both high. While
``drain_valid`` is high, ``drain_data`` and ``drain_last`` hold until the sum
is taken, and ``drain_last`` marks the 300th sum only. ``drain_data`` is the
56-bit sum sign-extended to 64 bits, with its least significant bit at
2^-36.

Inside, a tile's read returns ten cycles after it is issued. The drain keeps
ten credits, one for each place in its 8-entry FIFO and its two output
register banks, and gives one sum per cycle while ``drain_ready`` is high. With ``drain_ready``
held high the drain takes about 300 cycles. ``drain_ready`` may be low for
any number of cycles. At the rising edge after the one that takes the last
sum, ``STATUS.done`` is set and the unit goes idle.

Flags
~~~~~

The flags in ``FLAGS`` are sticky until the next accepted start or core reset.
The full list of cases and outcomes is in ``plan.rst``.

=====  =================  ==================================================
Bit    Flag               Set by
=====  =================  ==================================================
0      ``nan``            a NaN input, or infinity times zero
1      ``overflow``       an addend or a sum saturated at 56 bits
2      ``drop``           a counted block dropped with both buffers busy
3      ``stray``          a flit or block for the group outside a task or
                          beyond the count
4      ``long``           a block over 256 flits, or a new first flit inside
                          an open block
5      ``record``         a record with an index of 24 or more, or code 4 to 6
6      ``start_busy``     a start while a task runs or drains
7      ``start_density``  a start before 150 density words
8      ``dens_range``     a density word at address 150 or more
9      ``replay``         a register request still high when a reset ended
=====  =================  ==================================================

Scan
----

Scan is full. Every flop is a scan flop except the reset synchronizers (four
flops at the top) and the head and tail registers of the chains through the
tiles. ``scan_en`` high selects the scan path of the scan flops and opens the
clock gates, and it must be 0 in functional operation. In the shift mode both
clocks run at 5.0 ns and the tester must hold both resets inactive. Chains
never mix the clocks.

The top joins the five chains of the two tiles of a column. Chain n below 30
runs through column n / 5 (integer division) and takes tile chain n mod 5 of
the north tile and then of the south tile. It starts on a head register beside
the north tile's scan input and ends on a tail register beside the south
tile's scan output. These are plain ``clk`` flops that shift through D, and
the scan ports' budgets end at them, never at a tile pin. Every chain holds at
most 1,600 flops.

==========  ===========  ==========================================  ==========================
Chains      Clock        Content in shift order                      Flops, p-r9 with t-rt8
==========  ===========  ==========================================  ==========================
0 to 29     ``clk``      head register, north tile's chain, south    1,408 to 1,412
                         tile's chain, tail register
30 to 32    ``clk``      the top's own ``clk`` flops                 1,167, 1,167 and 1,165
33          ``cfg_clk``  the top's own ``cfg_clk`` flops             65
==========  ===========  ==========================================  ==========================

The tile has five chains, the longest 705 flops on t-rt8. The top's own chains
are stitched again along the clock tree, and on p-r9 they carry 316 lock-up
latches, one on each link between clock leaves whose capture clock can come
more than 10 ps after the launch clock. A latch passes its bit half a cycle
after the launch edge and adds no shift cycle. The longest chain needs 1,412
shift cycles, which is 7.1 us at 200 MHz. The flush simulation on the final
netlists of p-r9 and t-rt8 shifted 1,477 cycles at 5 ns through all 34 chains
and passed.

The scan outputs are tied low in the RTL, and only the final netlists have the
chains. RTL simulation at the chip level therefore sees ``scan_out`` at 0.
The equivalence check compares RTL and netlist with ``scan_en`` at 0. No test
patterns are made for the unit.

Hand-off views
--------------

The views for the chip are built by:

::

    make handoff

The target writes ``build/handoff/`` from the final databases of both levels,
which today are those of t-rt7 and p-r8.

================  ===============================================  ===============================
View              ``fdu_top``                                      ``fdu_tile``
================  ===============================================  ===============================
GDS               the top with the tile's layout merged            the tile
LEF               abstract                                         abstract
Liberty           SS (0.63 V, 100 C) and FF (0.77 V, 0 C)          SS and FF
Netlist           final, with the scan chains                      final, with the scan chains
SPEF              of the final route                               of the final route
SDC               ``func`` and ``shift``                           ``func`` and ``shift``
``MANIFEST.txt``  every file of the set with its size
================  ===============================================  ===============================

The SRAMs are the kit's fakeram macros. The kit gives them a LEF, a typical
Liberty model and a behavioural Verilog model, but no layout, and the top's
GDS holds them only as references. The chip must put real memories of the
same outline and pins in their place. Until the design is signed off, a
hand-off set carries the open items listed under Status.

Figures resting on the SRAM models
----------------------------------

The fakeram Liberty models of the kit have a typical view alone (0.70 V,
25 C). We use it at SS and FF with a 10% derate. Its power is only what the
model states and what we estimated (3 mW per 256x64 and 5 mW per 256x128).
These figures rest on it and are therefore estimates:

* Every timing path into or out of an SRAM, at each corner and in both modes.
  That includes the hold margins at the SRAMs, 77 ps on the write side and
  67 ps on the read data at FF (p-r7j, placement parasitics).
* The top's stages from edge 0 to edge 3 of the pipeline (block buffer read,
  density address and density read) in the flat stage table, whose spread is
  201.9 ps on p-r8 with t-rt7, 168.9 ps on p-r10 with t-rt9, 183.5 ps on
  p-r13 with t-rt9r (p-r13s alike) and 126.6 ps on p-r13s with t-rt9s.
* The unit's power (75.8 mW on p-r6, 76.3 mW on p-r8, 84.4 mW on p-r10,
  85.4 mW on p-r13, 85.6 mW on p-r13s) and the top's static drop (1.92% and
  1.61% on p-r6, 1.78% for VDD on p-r8, 1.72% and 1.80% on p-r10, 1.91% and
  1.80% on p-r13 and p-r13s, 0.60% and 0.74% on p-fp).

The tile contains no SRAM. Its timing, power and drop do not depend on these
models.

Status
------

Both levels sign off. The latest build has the tile t-rt9s and the top
p-r13s. The tile t-rt9s is t-rt9r (c20b7fa) through the final stage of
03738b3, which swaps the flavour of 59 cells on the paths into the accumulate
loop and the merge and changes no wire and no cell of the ports' cones
(``runs/stage-floor.rst``); its SS and FF views equal t-rt9r's. The top
p-r13s is p-r13's route (e301ca0) through the final stage of 331dda0, which
swaps the flavour of 146 cells and changes no wire
(``runs/register-port-mend.rst``). The build has the register port mended
and ``scan_en`` timed in the shift mode. In ``make signoff`` at 03738b3 the
tile's sign-off run passes (SIGNOFF PASS) and so does the top's: setup
+5.8 ps at SS, hold +2.1 ps at FF, port register skew 48.9 ps at SS against
50 ps, clock slew 40.8 ps at TT, drop 1.91%, power 85.6 mW. Flat timing
passes in both modes (func setup +4.2 ps at SS, hold +1.3 ps at FF), and the
flat stage table spreads 126.6 ps over edges 1 to 10 against 150 ps, every
stage positive. The views in ``build/flow_tile/views`` and the top's final
database are signed off. The figures of the sections above come from t-rt7
and p-r8 unless a row or a section names another run; the views of t-rt9s
and p-r13s differ from them in the tile's clock tree, its five scan chains,
the drain port's two register banks and the register port.
``signoff/pending`` is empty: no sign-off item is open.
