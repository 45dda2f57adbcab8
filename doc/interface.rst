Carballo-FDU interface
======================

This is what a user of the unit sees at its ports and registers. The function
behind it and the register map are in ``plan.rst``. Every port of ``fdu_top``
except the register port is synchronous to ``clk``. Every output comes from a
register, and ``cfg_ack`` also passes a gate that forces it low as soon as
``cfg_rst_n`` falls.

Top ports
---------

=====================  ====  =====  ==========  ================================================
Port                   Dir   Width  Clock       Meaning
=====================  ====  =====  ==========  ================================================
``clk``                in    1                  core clock, 1.0 ns
``rst_n``              in    1                  core reset, active low, asynchronous assertion
``cfg_clk``            in    1                  register port clock, 4.0 ns; any period from four to
                                                eight ``clk`` periods
``cfg_rst_n``          in    1                  register port reset, active low
``ring_in_valid``      in    1      clk         flit present
``ring_in_first``      in    1      clk         first flit of a block
``ring_in_last``       in    1      clk         last flit of a block
``ring_in_group``      in    8      clk         group that the block is for
``ring_in_data``       in    128    clk         two records
``ring_out_*``         out          clk         the same five fields, four cycles later
``dens_valid``         in    1      clk         density word offered
``dens_ready``         out   1      clk         density word taken when both are high
``dens_addr``          in    8      clk         word address, 0 to 149
``dens_data``          in    64     clk         two FP32 elements
``drain_valid``        out   1      clk         sum offered
``drain_ready``        in    1      clk         sum taken when both are high
``drain_last``         out   1      clk         marks the 300th sum
``drain_data``         out   64     clk         sum, 56 bits sign-extended, LSB 2^-36
``cfg_req``            in    1      cfg_clk     request level
``cfg_we``             in    1      cfg_clk     write
``cfg_addr``           in    8      cfg_clk     register address
``cfg_wdata``          in    32     cfg_clk     write data
``cfg_ack``            out   1      cfg_clk     acknowledge level
``cfg_rdata``          out   32     cfg_clk     read data, valid while ``cfg_ack`` is high
``scan_en``            in    1      both        scan shift enable
``scan_in``            in    34     both        chain inputs
``scan_out``           out   34     both        chain outputs, low in the RTL
=====================  ====  =====  ==========  ================================================

Ring
~~~~

The ring has no back-pressure. Every flit presented at ``ring_in`` appears
unchanged at ``ring_out`` exactly four cycles later, whatever the unit is
doing, also while ``rst_n`` is low. ``ring_out_valid``, ``ring_out_first``,
``ring_out_last`` and ``ring_out_group`` follow their inputs in every cycle.
``ring_out_data`` is defined only while ``ring_out_valid`` is high. After
power-up the ring outputs are unknown for the first four ``clk`` cycles.

A block is a run of flits of one group, from one with ``first`` set to one
with ``last`` set (both on a one-flit block). Flits of other groups may come
between them. The unit copies flits whose group equals the running task's
group. The copy logic is reset by ``rst_n``, and after a reset it takes the
next flit with ``first`` set as a new block.

Density port
~~~~~~~~~~~~

A word is taken at a rising edge of ``clk`` where ``dens_valid`` and
``dens_ready`` are both high. ``dens_ready`` comes from a register, so it
falls by the third rising edge of ``clk`` after ``rst_n`` falls (a word taken
in those cycles is lost with the reset), and rises again once the release has
passed the reset pipeline. It is also low from the cycle after an accepted
start until the unit goes idle after the drain, and high otherwise. The host
holds ``dens_addr`` and ``dens_data`` while ``dens_valid`` is high and
``dens_ready`` low. A word with an address of 150 or more is taken, not
written, not counted, and flags ``dens_range``. A later word to an address
replaces the earlier one, and both are counted.

Drain port
~~~~~~~~~~

After a task, the unit offers the 300 sums in triangle order, F(0,0) first.
A sum is taken at a rising edge where ``drain_valid`` and ``drain_ready`` are
both high. Once ``drain_valid`` is high, ``drain_data`` and ``drain_last``
stay unchanged until the sum is taken. ``drain_ready`` may be low for any
number of cycles. While it is high the unit gives one sum per cycle, so the
300 sums take about 300 cycles. ``drain_last`` is high with the 300th sum
only. At the rising edge after the one that takes the last sum, the unit sets
``STATUS.done``, goes idle and raises ``dens_ready``. A start that acts at
that edge or earlier sets ``start_busy``. A core reset abandons the drain,
and ``drain_valid`` falls.

Register port
~~~~~~~~~~~~~

The register port is a four-phase level handshake on ``cfg_clk``:

#. The host sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds them until it sees ``cfg_ack`` high.
#. The unit performs the access in the ``clk`` domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` holds the register's value while ``cfg_ack`` is
   high. For a write it is 0.
#. The host lowers ``cfg_req``.
#. The unit lowers ``cfg_ack``. The host raises the next request only after
   seeing ``cfg_ack`` low.

An access takes about four ``cfg_clk`` cycles each way through the crossing.
A request that is pending when a reset ends is either performed normally or
acknowledged without action, returning 0 and setting the ``replay`` flag, so a
reset never performs an access twice. The host that sees ``replay`` repeats
the access if it still needs it. In detail:

* After ``cfg_rst_n``, the port acts on a request only once ``cfg_req`` has
  been seen low at a ``cfg_clk`` edge. The check starts at the first
  ``cfg_clk`` edge after ``cfg_rst_n`` falls and runs through the reset, so a
  request held high through it is a replay, and one raised in the first cycle
  after the reset ends is performed normally.
* After ``rst_n``, a request that the port has passed to the ``clk`` side two
  ``cfg_clk`` cycles or more before ``rst_n`` rises is a replay, and one
  passed on after ``rst_n`` rises is performed normally. In between, either
  can happen. The port passes a request on at the first ``cfg_clk`` edge at
  which ``cfg_req`` is high and the previous access has finished, at most four
  edges after ``cfg_ack`` fell.

``cfg_ack`` is low while ``cfg_rst_n`` is low.

Scan
~~~~

``scan_en`` high selects the scan path of every scan flop and opens every
clock gate. In the shift mode all clocks run at 5.0 ns. ``scan_en`` is 0 in
functional operation.

Chain n below 30 runs through column n / 5 (integer division) and takes tile
chain n mod 5 of the north tile and then of the south tile. A lock-up latch on
a chain adds no shift cycle. Every chain holds at most 1,600 flops.

==========  ========  ==================================================================
Chains      Clock     Flops in shift order
==========  ========  ==================================================================
0 to 29     clk       head register, north tile's chain, south tile's chain, tail
                      register
30 to 32    clk       the top's own ``clk`` flops in three chains of a third each
33          cfg_clk   the top's own ``cfg_clk`` flops
==========  ========  ==================================================================

Requests that meet
------------------

Where two requests can meet on one register, buffer or port, the outcome is
fixed as below.

=================================================  ==================================================================
Meeting                                            Outcome
=================================================  ==================================================================
ring copy and issue                                a buffer is never written and read at once: one fills while the
                                                   other issues; blocks issue in the order their last flits arrive
two counted blocks while both buffers are busy     the later one is dropped
density word and start in the same cycle           the word is written and counted first, then start checks the count
density word during a task                         not taken (``dens_ready`` low) until the unit goes idle
start and drain                                    start is ignored and flags ``start_busy`` until the unit goes idle
start and a block's first flit in the same cycle   the block belongs to the new task if its first flit reaches the
                                                   copy logic after the start takes effect; the order is free for
                                                   the host, which starts the task before the blocks are sent
``GROUP`` or ``BLOCKS`` written during a task      stored, takes effect at the next start
register read during a task                        returns the value at the ``clk`` edge where the access is made;
                                                   counters and flags may move between two reads
``rst_n`` during a ring block                      the ring forwards every flit; the unit's copy of the block is lost
``rst_n`` during a density transfer                ``dens_ready`` falls; the host repeats the word after reset
``rst_n`` during the drain                         the drain is abandoned, sums are cleared
``rst_n`` during a register access                 acknowledged without action after the reset, ``replay`` set, or
                                                   performed normally if it had not crossed, as above
``cfg_rst_n`` during a register access             the port forgets the access. A request still high after the reset
                                                   is acknowledged without action, ``replay`` set. If the host lowers
                                                   ``cfg_req`` before that acknowledge, the port completes the replay
                                                   without raising ``cfg_ack`` and performs the next request normally
                                                   with its own acknowledge. ``cfg_ack`` never rises while ``cfg_req``
                                                   is low. A write that the port passed on by the first
                                                   ``cfg_clk`` edge after ``cfg_rst_n`` falls stays done.
both resets at once                                as each alone: the unit is idle; a request held through them is
                                                   acknowledged without action, ``FLAGS.replay`` set, and a write
                                                   passed on during them may also have acted as under ``rst_n``
                                                   alone; every other register reads 0
=================================================  ==================================================================

Resets
------

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at
least 4 ``cfg_clk`` cycles, with the clocks running. After ``rst_n`` rises,
``dens_ready`` rises at exactly the fourth rising edge of ``clk``, and the copy
and drain logic work from the same edge. After ``cfg_rst_n`` rises, a request
raised in the first ``cfg_clk`` cycle is taken at the fourth rising edge of
``cfg_clk`` and acknowledged at the seventh, or at the eighth, where a ``clk``
edge and a ``cfg_clk`` edge nearly coincide during the access. A transfer
offered in the first cycle after a reset ends waits until the port is ready,
and then completes normally.

After both resets every control output is known: ``ring_out_valid``,
``ring_out_first``, ``ring_out_last`` (once the ring has flushed),
``dens_ready``, ``drain_valid``, ``drain_last`` and ``cfg_ack``. The scan
outputs carry the last flop of their chain, which is test data and is defined
only once a shift has filled it.

Tile ports
----------

``fdu_tile`` is hardened once and placed twelve times. Every tile input comes
from a column register in the top, and every output from a register.

=================  ====  ==========  ========================================================
Port               Dir   Width       Meaning
=================  ====  ==========  ========================================================
``clk``            in    1           core clock
``rst_n``          in    1           synchronous reset from the top's reset pipeline
``tile_id``        in    4           tile number, tied at the top
``upd_valid``      in    LANES       update present on the lane
``upd_value``      in    32          FP32 integral value, shared by the lanes
``upd_factor``     in    32 LANES    FP32 density factor of each lane
``upd_owner``      in    4 LANES     owning tile of each lane's update
``upd_entry``      in    5 LANES     target entry of each lane's update
``upd_scale``      in    4 LANES     sign (bit 3) and exponent (bits 2:0, two's complement)
``upd_clear``      in    1           clear the accumulators and flags
``acc_rd_en``      in    1           read an accumulator
``acc_rd_entry``   in    5           entry to read
``acc_rd_data``    out   56          sum of the entry, two cycles after the read
``flag_nan``       out   1           sticky NaN flag
``flag_ovf``       out   1           sticky overflow flag
``scan_en``        in    1           scan shift enable
``scan_in``        in    5           chain inputs
``scan_out``       out   5           chain outputs, low in the RTL
=================  ====  ==========  ========================================================

Lane n of a tile takes an update when ``upd_valid[n]`` is high and
``upd_owner[n]`` equals ``tile_id``. Counting the first rising edge of
``clk`` that samples the update as edge 1, the accumulator takes the new sum
at edge 7, and a flag that the update sets is high after edge 8 at the
latest. ``upd_clear`` sampled at edge 1 clears the 25 accumulators and both
flags at edge 2. It must not come within eight cycles of a valid update.
The tile's ``rst_n`` is synchronous: every register with a reset is cleared at
the first rising edge that samples it low, and the top's reset pipeline holds
it low for as long as ``rst_n`` is low at the top, at least 8 cycles.

The tile registers ``acc_rd_en`` and ``acc_rd_entry`` at its port, so a read
sampled at one edge selects its entry at the next edge, and ``acc_rd_data``
shows the sum from that next edge on. It changes only at the edge after a
sampled read, or at a reset. An entry selected on the edge that writes it
(edge 8 of an update) gives the value written, so a read sampled at edge 7 of
an update returns the new sum, and one sampled at edge 6 or earlier returns
the sum without it. A read must therefore be sampled no earlier than edge 7
of the last update to its entry. A read sampled while ``rst_n`` is low, or at
the last edge before it falls, is dropped. ``acc_rd_data`` is 0 from the first
edge that samples ``rst_n`` low until a read after the reset reaches it.
