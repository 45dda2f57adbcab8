Carballo-FDU specification
==========================

Carballo-FDU is one Fock digestion unit of the quantum-chemistry accelerator.
It sits on the integral ring, forwards every flit from west to east, and copies
the integral blocks tagged for its own 24-function group. Each record of such a
block becomes six updates of the lower triangle of the Fock matrix F, weighted
by elements of a density matrix D that the host loads before each task. Twelve
identical tiles hold the 300 lower-triangle sums in 56-bit fixed point, and a
control top feeds them, drains the sums at the end of the task and holds the
register port. The kit is ASAP7 and the core clock is 1.0 GHz at the SS corner.

What is seen at the ports and registers is given in ``interface.rst``. This
document gives the function, the sequence of a task, the pipeline, the
floorplan and the clocking, and derives the main sizes.

Function
--------

Records
~~~~~~~

A ring flit carries 128 bits of payload, which hold two 64-bit records. Record
0 is in bits 63:0 and record 1 in bits 127:64.

===========  =======  ====================================================
Bits         Field    Meaning
===========  =======  ====================================================
31:0         ``v``    integral value, IEEE 754 single precision
36:32        ``i``    basis index, valid 0 to 23
41:37        ``j``    basis index, valid 0 to 23
46:42        ``k``    basis index, valid 0 to 23
51:47        ``l``    basis index, valid 0 to 23
54:52        code     degeneracy code
63:55        --       ignored
===========  =======  ====================================================

A record stands for one unique integral (ij|kl). The code gives the number
of distinct index permutations of that integral as 2^code, so codes 0 to 3
stand for 1, 2, 4 and 8 permutations. Code 7 marks an empty record, which
pads a block and is skipped without a flag whatever its indices. Codes 4 to 6
are unknown.

The unit does not check that the code matches the indices, and the indices
need not be in canonical order. The host sends each unique integral once.

Updates
~~~~~~~

The target is the closed-shell two-electron part of the Fock matrix,
F(a,b) = sum over c,d of D(c,d) x (2 (ab|cd) - (ac|bd)), with D symmetric.
Summing that expression over the distinct permutations of one unique
integral, and folding F(a,b) and F(b,a) into one lower-triangle element, gives
six updates per record:

==========  ========  ==============  ========  ==================
Update      Target    Density factor  Sign      Exponent
==========  ========  ==============  ========  ==================
Coulomb 1   F(i,j)    D(k,l)          \+        code - 1
Coulomb 2   F(k,l)    D(i,j)          \+        code - 1
Exchange 1  F(i,k)    D(j,l)          \-        code - 3
Exchange 2  F(i,l)    D(j,k)          \-        code - 3
Exchange 3  F(j,k)    D(i,l)          \-        code - 3
Exchange 4  F(j,l)    D(i,k)          \-        code - 3
==========  ========  ==============  ========  ==================

Every index pair is ordered so that the row is not below the column. An
update whose target row equals its column adds one to its exponent, because
the folded element F(a,b) + F(b,a) counts an off-diagonal contribution twice
and a diagonal one once. Without that correction a diagonal element gets half
its weight. For example, the single integral (10|00) = 1 with code 2 and
D(0,0) = D(1,0) = 1 gives F(1,0) = 2 - 0.5 - 0.5 = 1 and
F(0,0) = 4 - 1 - 1 = 2, which is the full-matrix result. The exponent runs
from -3 to +3.

Each update is an exact product v x D(r,c) x 2^exponent with its sign, turned
into a 56-bit two's complement addend with its least significant bit at
2^-36:

#. An input with a zero exponent field (zero or denormal) is taken as zero.
#. A NaN input, or an infinity times zero, sets the NaN flag and adds nothing.
#. An infinity times a non-zero number saturates the addend and sets the
   overflow flag.
#. Otherwise the 48-bit product of the two significands P is scaled to
   P x 2^s with s = ev + ed + exponent - 264 (ev and ed are the biased
   exponent fields). For s below zero the magnitude is rounded to nearest
   with ties to even. A value below -2^55 or above 2^55 - 1 saturates to
   2^55 - 1 (positive) or -2^55 (negative) and sets the overflow flag.

Updates that reach one tile in one cycle and target the same element are
summed exactly at 58 bits. That sum is added to the element's 56-bit
accumulator, and the result saturates to the 56-bit range and sets the
overflow flag. Three addends of one sign therefore never wrap. The reference
model in ``model/`` uses the same grouping and order, which the issue order
below makes exact.

Issue order
~~~~~~~~~~~

The updates of a record go out over the tiles' lanes, three a cycle with
``LANES`` = 3 and two a cycle with ``LANES`` = 2:

=======  ==========================================  =================
LANES    Cycle 0                                     Cycle 1, 2
=======  ==========================================  =================
3        Coulomb 1, Coulomb 2, Exchange 1            Exchange 2, 3, 4
2        Coulomb 1, Coulomb 2                        Exchange 1, 2, then 3, 4
=======  ==========================================  =================

Lane n carries the n-th update of its cycle. A block is issued flit by flit,
record 0 before record 1, so a block of n flits takes 4n cycles at three
lanes and 6n at two. Empty and discarded records keep their issue cycles with
their lanes invalid.

Ownership
~~~~~~~~~

Element F(r,c) with r >= c has the triangle index r(r+1)/2 + c. Tile t owns
rows t and 23 - t, which are 25 elements. Entries 0 to t hold row t and
entries t + 1 to 24 hold row 23 - t:

=============  ===========  =================
Row            Tile         Entry
=============  ===========  =================
r <= 11        r            c
r >= 12        23 - r       24 - r + c
=============  ===========  =================

The top computes the owner and entry of each update. A tile compares the owner
field with its ``tile_id`` pins and ignores updates of other tiles.

Density
~~~~~~~

D is loaded as 150 words of two elements, element 2w in bits 31:0 of word w
and element 2w + 1 in bits 63:32, in triangle order. Each word is written to
all three density copies at once, so the three lanes read three factors in
one cycle from their own copies.

Task sequence
-------------

A task is one group's share of one Fock build. The host:

#. writes the group number (``GROUP``) and the number of blocks (``BLOCKS``);
#. loads the 150 density words over the density port;
#. writes ``CTRL.start``;
#. lets the integral engines send the task's blocks on the ring;
#. takes the 300 sums from the drain port, the last one with ``drain_last``;
#. reads ``FLAGS`` and ``STATUS``.

Start is accepted only while the unit is idle and at least 150 density words
with addresses 0 to 149 have been accepted since the previous accepted start
or core reset. An accepted start copies ``GROUP`` and ``BLOCKS`` into the task,
clears the accumulators, the flags, the block and record counters, the density
word count and ``STATUS.done``, and makes the task run. ``GROUP`` and
``BLOCKS`` may be written at any time, and take effect at the next start.

While the task runs, every block for the group is counted at its first flit
until the count reaches ``BLOCKS``. A counted block is copied into a free block
buffer, and issue from that buffer starts once its last flit is written. A
counted block that finds both buffers busy is dropped: it stays counted, the
drop counter and flag are set, and the rest of the block is ignored. A drop
never hangs the task.

The task ends when the count has reached ``BLOCKS``, no counted block is still
being copied, every copied block has been issued and the pipeline has emptied.
The unit then drains the 300 sums in triangle order, sets ``STATUS.done``
and goes idle (``interface.rst``, Drain port). A task with ``BLOCKS`` = 0
drains 300 zeros.

The integral engines must send at most two unissued blocks to one unit. At
three lanes a full block of 256 flits takes 1,024 issue cycles, so one full
block per 1,024 cycles never drops.

Error cases
~~~~~~~~~~~

==================================================  ==============================================  ==============
Case                                                Outcome                                         Flag
==================================================  ==============================================  ==============
flit for the group while no task runs               ignored                                         ``stray``
block for the group beyond the count                ignored, not counted                            ``stray``
flit for the group outside a block (no first)       ignored                                         ``stray``
counted block, both buffers busy                    dropped, counted, ``BLOCKS_DROPPED`` + 1        ``drop``
block of more than 256 flits                        discarded at flit 257, rest ignored             ``long``
first flit while a copied block is open             open block discarded, new block starts          ``long``
record index of 24 or more                          record discarded whole                          ``record``
record code 4, 5 or 6                               record discarded whole                          ``record``
NaN input, or infinity times zero                   update adds nothing                             ``nan``
addend or accumulator beyond 56 bits                saturates                                       ``overflow``
start while a task runs or drains                   ignored                                         ``start_busy``
start with fewer than 150 density words             refused, unit stays idle                        ``start_density``
density word address 150 or more                    accepted, not written, not counted              ``dens_range``
register request high when a reset ends             acknowledged without action, or performed       ``replay``
                                                    normally if it had not crossed
==================================================  ==============================================  ==============

A discarded block stays counted, so the task still ends. A first flit that
arrives while a dropped block is still open simply starts the next block.
While no task runs, the group compared is the previous task's (0 after a core
reset), and every flit of it flags ``stray``, also the tail of a block dropped
before the task ended. No block is open when a task starts. Flags are sticky
until the next accepted start or core reset.

The density count counts transfers, not distinct addresses, so the host must
write each of the 150 words once before every start. A word that is missing
and replaced by a repeat of another leaves a stale element that the unit does
not see.

Register map
~~~~~~~~~~~~

The registers live in the ``clk`` domain, and the register port reaches them
through a request/acknowledge crossing. Addresses are word addresses. A read
of an unmapped address returns 0, and a write to it or to a read-only register
is ignored. Bits outside a register's fields read 0. Every writable field lies
in bits 15:0, so bits 31:16 of a write are ignored.

=======  ====================  ======  =============================================
Address  Name                  Access  Content
=======  ====================  ======  =============================================
0x00     ``CTRL``              W       bit 0: start (reads 0)
0x01     ``GROUP``             RW      bits 7:0: the unit's group number
0x02     ``BLOCKS``            RW      bits 15:0: blocks in the task
0x03     ``STATUS``            R       bit 0 running, bit 1 draining, bit 2 done (one at a time)
0x04     ``FLAGS``             R       sticky flags, below
0x05     ``DENS_COUNT``        R       bits 7:0: density words since start, stops at 255
0x06     ``BLOCKS_SEEN``       R       bits 15:0: blocks counted in the task
0x07     ``BLOCKS_DROPPED``    R       bits 15:0: blocks dropped in the task
0x08     ``RECORDS``           R       bits 31:0: records issued in the task (neither empty nor discarded)
=======  ====================  ======  =============================================

``FLAGS`` bits: 0 ``nan``, 1 ``overflow``, 2 ``drop``, 3 ``stray``, 4 ``long``,
5 ``record``, 6 ``start_busy``, 7 ``start_density``, 8 ``dens_range``,
9 ``replay``. After a core reset every register reads 0.

Pipeline
--------

The read-to-accumulate latency is counted for each update from the clock edge
at which a block buffer takes the read address that carries it to the edge at
which the accumulator takes the new sum. The bound is 13 cycles, and the
design uses 10. The issuing buffer is read in every issue cycle, and the
record and slot number travel with the data from that read, so every update
of every record has the same latency.

====  =====  ====================================  ===========================================================
Edge  Level  Register at the end of the stage      Work in the stage
====  =====  ====================================  ===========================================================
0     top    block buffer read address             issue sequencer
1     top    ordered pairs, checks, slot           buffer access, record select, index checks, pair order
2     top    density addresses, target register    triangle index, owner and entry, density word address
3     top    six column registers                  density access, element select, drive across half the band
4     tile   lane stage 1                          owner compare, operand classes, exponent sum
5     tile   lane stage 2                          Booth recoding, partial products reduced to four rows, shift amount
6     tile   lane stage 3                          last two carry-save levels, 48-bit add, first alignment step
7     tile   lane stage 4                          remaining alignment steps and sticky, rounding flags per byte
8     tile   lane stage 5                          nearest-even increment by bytes, sign, addend saturation
9     tile   merge                                 same-cycle updates to one entry summed at 58 bits, entry
                                                   decode, each carrier's entry value selected and registered
10    tile   accumulator                           bypass of the result register, 58-bit add with its saturated
                                                   alternative, result register; the entry takes it one edge later
====  =====  ====================================  ===========================================================

The read-to-accumulate path is made of the ten stages that end at edges 1 to
10. It starts at edge 0, where the block buffer takes its read address and
where ``scripts/latency.py`` starts its count, so the issue stage, which ends
at that edge, lies outside it. The stage spread of at most 150 ps is taken over
these ten stages. ``scripts/flat_stages.tcl`` computes its spread over them
alone, and still lists the issue stage, marked as outside the window.

The first cut had nine edges, with the triangle index and the density address
in the same stage as the buffer access. That stage missed by 40 ps at SS before
any wire, because the block buffer alone takes about 230 ps from its clock, so
the triangle index and owner moved into a stage of their own. The tile's
stages were first drawn with Booth recoding in stage 1 and the whole
partial-product tree in stage 2, and were then moved from the placed slack
table, which took their spread from 464 to 219 ps (``scripts/stage_slack.tcl``).

The accumulate is a one-cycle loop. Its result register is written into the
entry one edge later, which takes the 25-way write out of the loop, so a lane
whose entry still sits in the result register takes it through a bypass that
is decided a stage earlier. The 25-way read is kept out of the loop as well.
The merge stage selects each carrier's entry value, takes the result register
instead when that register writes the entry at the coming edge, and registers
the value beside the sum. With the read inside it, the loop was the worst
stage of the flat table of p-r6 with t-rt5 at -4.3 ps. It now holds the
bypass, the 58-bit add and the choice of its saturated alternative. Each step
still saturates to 56 bits exactly as the reference model does. The merge
stage compares the lanes' entries. The lowest lane of each set of equal
entries carries the sum, and the others go invalid. The stage boundaries were
set from the first synthesis and are moved in the RTL, never by retiming.

The ring path is four registers: the input register at the west edge, two
registers spread across the band and the output register at the east edge.
Blocks are copied from the second register.

Clock gating
~~~~~~~~~~~~

Only payload registers are gated, through clock-gate wrapper instances with
their test enable on ``scan_en``. Each lane stage's data is gated by its valid
and each accumulator entry by its write enable, which includes the clear and
the reset. Valid bits, the clear and the sticky flags are loaded every cycle,
so a closed gate never holds a stale valid. Payload registers that count only
under their valid have no reset.

Floorplan
---------

The die is a 2:1 rectangle. The north row holds tiles 0 to 5 in orientation
R0 and the south row holds tiles 6 to 11 mirrored (MX), so every tile's pin
edge faces the band between the rows. Column n holds tiles n and n + 6, which
share one column register. Channels between tiles are 10 um wide.

The band holds the control logic. The issue logic and the three density
copies stand at the band centre, with the block buffers on either side of
them so that their power is not drawn from one spot. Each SRAM has its pins
on its left edge on M4 and is placed with that edge facing its logic. The
broadcast spreads about 250 um each way from the centre to the six column
registers, each of which feeds the tile above and the tile below. The ring
enters at the west, crosses the band in four registers and leaves at the east,
beside the drain, whose short register chain ends in an 8-entry FIFO and two
port register banks. Each
tile registers the accumulator read at its port, because the entry select
that follows fans out to all 25 entries and needs the whole cycle. A read
therefore returns its credit ten cycles after it is issued. The drain holds
ten credits, as many as the FIFO and the two banks have places, so it gives
one sum per cycle while ``drain_ready`` is high. The banks are loaded and
shown in turn, so ``drain_ready`` reaches only the bank pointer, the bank
flags and the credit registers, and ``drain_data`` leaves through one
multiplexer after its bank register. The register port and
its crossing sit at the south side of the band near the centre.

=====================  ==========================================
Interface              Edge
=====================  ==========================================
ring in                west
ring out, drain        east
density load           north, near the centre
register port          south, near the centre
clocks, resets, scan   south, near the centre
=====================  ==========================================

Tiles route on M1 to M5. The top routes signals up to M7, over the tiles on
M6 and M7, and uses M8 and M9 for power. Tile supply pins are M5 straps,
which the top's M6 straps join. The SRAM supply pins are M4 straps, so each
SRAM gets M5 straps in a macro grid.

Sizes
~~~~~

The tile was estimated at 28,000 cells, about 3,100 um2 at synthesis, and the
first synthesis gave 27,827 cells and 3,697 um2 at three lanes (two lanes give
20,462, so ``LANES`` stays at 3). The first core, 84.24 x 84.24 um, was sized
from that synthesis. The stage balance then grew the tile to 32,609 cells, and
at global route it held 4,731 um2 of cells, 67% of that core, where the
detailed router did not converge on M2 to M5. The core was therefore set again
from the routed figures: 4,731 um2 and 1.5% more for the hold buffers that
routing adds, at 60%, is 8,003 um2, so the tile core is 89.64 x 89.64 um (332
rows). The placed tile then fills 55.8% of it and 59.5% after global route.

Six tile outlines of 91.80 um (the core and a 1.08 um margin) stand at a
column pitch of 99.684 um, a whole number of sites and M3 tracks, so the
channels between outlines are 7.884 um and the die is 592.38 x 296.19 um. The
band between the rows is 110.43 um tall, set by the 84 um block buffers
standing upright. The first top floorplan used 80 um tiles and a die of 532 x
266 um.

The top's own logic was estimated at 12,000 cells. Its first synthesis gave
7,977 cells with the tile as a black box, and 8,595 after the stage split.
Both are well under the locked planned size of 24,000, and the design is
neither padded nor cut to reach the estimate.

Clocks, resets, scan and power
------------------------------

``clk`` (1.0 ns) runs the whole datapath. ``cfg_clk`` (4.0 ns) runs only the
port side of the register crossing and is asynchronous to ``clk``.

``clk`` enters at the south centre. A buffer beside the pin drives a spine up
the channel between the middle tiles to the band middle and then, in segments
of 75 um, west and east to a node over columns 1 and 4, where each column's tap
has a driver of its own. Every tap is six buffers from the port. The inner
tap's driver stands half a column pitch down the band, so that its wires are as
long as those of the outer taps, 100 um away. At SS on placement parasitics a
segment costs 45 to 80 ps, and the taps, the far ones some 410 um of wire from
the pin, come at 290 to 315 ps.

Each tap feeds a driver beside each of its two tile clock pins. The tile's
model adds its insertion delay, 224 ps at SS (the mean of its 180 and 269 ps
clock tree paths), so the tiles' flops clock at about 570 ps. That sets the
registers' target: clocked earlier, the broadcast into the tiles would lose
setup, and clocked later, it would lose hold.

The registers that feed a column's tiles hang on a root of their own, fed from
that column's tap or one of its tile drivers. Their tree below the root takes
200 to 255 ps, and the tile driver adds 35 to 45 ps, which makes up the tile's
insertion without delay buffers. The column's registers and its tiles then
share the path down to the tap or the driver, so the 5% derates act only on
the last 250 ps or so. The other registers are grouped by the nearest column
and hang on roots fed from the spine node whose arrival brings them nearest the
target. Below each root the tree builder makes the leaves, and once it has, no
register or gate is left further than 35 um from the buffer that drives it.

The SRAMs are clocked about 155 ps before the registers at SS, each from a
buffer beside its clock pin on a branch of its column's tap. The SRAM's model
asks 50 ps of hold at every corner, so clocked with the registers that write
it, it needed hold buffers on most of its write data and address bits. This
lead leaves the write side 77 ps of hold at FF without a buffer and the read
data 67 ps, and the read path gains the lead in setup.

=============================================  =========
Point of the tree                              SS, ps
=============================================  =========
root buffer beside the clock pin               32
spine drivers at the band middle               122
column taps                                    290 to 315
tile clock pins                                325 to 365
tile flops, with the model's insertion         550 to 590
SRAM clock pins                                400 to 460
registers, mean                                600
=============================================  =========

Every clock pin is held under 55 ps of slew at SS on placement parasitics, which
leaves room under sign-off's 60 ps at TT for the route. The figures are those
of p-r7j (``runs/top-clock-tree.rst``).

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Every other flip-flop has a
synchronous reset or none, because ASAP7's scan flops have no asynchronous
reset. The core reset reaches the top's registers one cycle and the tiles two
cycles after the synchronizer, through a reset pipeline with one register per
column.

==============  ===============================================  ================================
Reset           Clears                                           Minimum length
==============  ===============================================  ================================
``rst_n``       task, copy, issue, pipeline valids,              8 ``clk`` cycles, clock running
                accumulators and flags, drain, density count,
                registers, the ``clk`` side of the register
                crossing
``cfg_rst_n``   the ``cfg_clk`` side of the register crossing    4 ``cfg_clk`` cycles, clock
                                                                 running
==============  ===============================================  ================================

The core reset needs two cycles to pass its synchronizer's assertion into the
pipeline, two more to reach every tile register, and the ring path must have
flushed, which takes four. Eight cycles cover both. The register reset needs
its synchronizer and one pipeline register. The four ring forwarding
registers have no reset, so a core reset never removes a flit from the ring.
Each reset alone leaves the other domain's state as it is, and the handshake
across the crossing recovers as ``interface.rst`` describes.

Scan is full. Every flip-flop except the reset synchronizers and the chain
ends at the tiles is a scan flop. Chains never mix clock domains and never
start or end on a synchronizer's first stage. Each tile has five chains. The
top joins the chains of the two tiles of a column, giving 30 chains through
tiles. With four chains a tile's chains held 868 flops (t-rt7), so a joined
chain held 1,738 with its head and tail registers, over the 1,600 limit. Each of them starts on a head register beside the north tile's scan
input and ends on a tail register beside the south tile's scan output. These
are plain ``clk`` flops of the top that shift through D, so the scan ports'
budgets end at a register and never at a tile pin, where the tile's scan
input hold arc would call for a string of hold buffers. The top also has
three ``clk`` chains and one ``cfg_clk`` chain of its own, 34 in all, which
hold at most 1,600 flops each. They are stitched by location after global
placement and again along the clock tree once it is built, leaf by leaf. A
link between two leaves whose capture clock can come more than 10 ps after its
launch clock gets a lock-up latch, which passes the bit half a cycle after the
launch edge and adds no shift cycle. In the RTL the top's own scan outputs are
tied low until stitching.

The static drop limit of 3% per rail is shared as 1% for the tile and 2% for
the top. The top's grid is fed at bump positions about 50 um apart per rail,
with a bump of each rail over every SRAM. The SRAMs count 3 mW per 256x64 and
5 mW per 256x128, and every top drop run also counts each tile's power spread
over its supply pins: an estimate at the floorplan and the tile's own
sustained-workload power at sign-off.
