Design review
=============

The plan was read against the requirements before any design work: concrete
cases were worked through it, and only faults that a case could show are
listed. A second reading of the plan added cases S1 to S6. Each row gives the failing case, its severity, the fix now in
the specification and the test or run that covers it. Bench runs are the
plusargs of ``tb/fdu_top_tb.sv`` (``test=NAME``) and of ``tb/fdu_tile_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reading the buffer once per flit made later slots of a flit reach the
       accumulator 14 to 16 cycles after the read.
     - high
     - The issuing buffer is read in every issue cycle and the record and slot
       travel with the data, so every update has the same latency (10 cycles).
     - RTL assertions in the top and the tile, and ``scripts/latency.py`` on
       the workload (every update exactly 10 cycles)
   * - R2
     - A gated lane valid held 1 while lane 0 carried an update for tile 3 and
       then tile 5, so tile 3 added the update again in later cycles.
     - high
     - Valid, clear and flag registers are loaded every cycle and only payload
       is gated.
     - ``test=arith`` case 12 (lane 0 to tile 3, then tile 5)
   * - R3
     - A synchronous clear behind a clock gate acted only when the enable was
       high, so sums, flags and the write pointer survived a start or reset.
     - high
     - Every gated register's reset and clear are part of its gate's enable,
       and payload registers that count only under their valid have no reset.
     - ``test=arith`` cases 4 and 5, ``test=reset_core`` case 50,
       ``test=reset_min`` cases 80 to 82; gate-level runs from random starts
       come with the full sign-off run
   * - R4
     - Record (5,5|2,2) with v = 2^18 and D(5,2) = 1 sends three updates of
       -2^18 to F(5,2) in one cycle, and the 56-bit merge wrapped to +2^18.
     - high
     - Merge and accumulate carry 58 bits and saturate to 56 at the write.
     - ``test=arith`` cases 8 and 9, against the model
   * - R5
     - Wire-only and SRAM-only stages left 300 to 450 ps more slack than the
       accumulate loop, a spread far above 150 ps.
     - high
     - No stage is only wire or only an SRAM access. The density select
       registers into the column registers, which drive the tile inputs, and
       the tile's first stage does real work.
     - ``scripts/stage_slack.tcl`` on the placed tile and top, and later on
       the routed flat design
   * - R6
     - With a block count of 3 and three blocks 256 cycles apart, the third was
       dropped and the task never ended.
     - high
     - A block is counted at its first flit whether copied or dropped, and the
       task ends when the count is reached and every copied block has issued.
     - ``test=errors`` case 24
   * - R7
     - The next task's first block, or a start during a stalled drain, was
       copied or cleared into sums not yet drained.
     - medium
     - Blocks count only while a task runs, start is ignored while a task or
       drain runs, and ``dens_ready`` is low during a task.
     - ``test=overlap`` cases 42 and 43, ``test=errors`` case 30
   * - R8
     - Index 28 mapped to tile 11 and updated F(12,5), indices 24 to 27
       vanished without a flag, and a 257-flit block wrapped.
     - medium
     - Every index and the code are checked after the read, and a bad record
       is discarded and flagged. A block past 256 flits is discarded and
       flagged.
     - ``test=errors`` cases 25 and 27
   * - R9
     - A register-port reset while the host held a request replayed a start.
     - medium
     - After a reset the port acts only on a request that rises after the
       reset ends. One already high is acknowledged without action and flagged.
     - ``test=cfg_sweep`` case 70 (``cfg_rst_n`` at every 1 ns step of a
       write), ``test=reset_cfg`` cases 60 and 61
   * - R10
     - No port shows an issue, so the record rate could not be measured.
     - medium
     - The rate runs from the cycle after the first block's last flit to the
       first ``drain_valid``, over at least sixteen full blocks.
     - ``test=workload``, ``FIGURE records_per_kcycle`` (499)
   * - R11
     - A 74 x 74 um tile places at 66 to 75%, not 60%.
     - medium
     - The tile core is sized from the placed estimate.
     - ``scripts/check_floorplan.py`` on the placed tile (utilization
       within 5 points of 60%)
   * - R12
     - Five SRAMs side by side draw 19 mW from about 80 x 84 um, and their M4
       supply straps met no top layer.
     - medium
     - The block buffers stand either side of the density copies, each SRAM
       has M5 straps and a bump of each rail over it, and the top's drop is
       checked at the floorplan.
     - ``make top-ir`` at the floorplan (0.60% VDD, 0.74% VSS against 2%),
       and the sign-off drop run
   * - R13
     - The planned sizes of 56,000 and 24,000 cells were read as the
       synthesized limit.
     - no fault
     - None. They are twice the estimates, and the size check allows 1.5 times
       that.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One weight per update gave diagonal elements half their weight: with
       (10|00) = 1 and D(0,0) = D(1,0) = 1, F(1,0) and F(0,0) both got 1
       instead of 1 and 2.
     - high
     - An update whose target row equals its column adds one to its exponent,
       and the code gives the number of distinct permutations.
     - ``tests/test_model.py`` against a direct full-matrix sum (and a model
       without the correction, which must fail), ``test=arith`` case 2
   * - S2
     - A core reset cleared the ring valid bits and removed flits of a block
       passing to the next unit, which then issued a short block.
     - high
     - The four ring registers have no reset. Only the copy logic is reset.
     - ``test=reset_core`` case 51
   * - S3
     - A start could overtake density words still in the network, and the
       task ran on old densities without a flag.
     - high
     - Start is refused and flagged until 150 words have been taken since the
       previous start or reset, and the count is readable.
     - ``test=errors`` case 20
   * - S4
     - A core reset while a start crossed the register port replayed the
       start, and the unit waited for blocks that never came.
     - medium
     - The replay rule covers both resets. A request pending across the
       crossing when either reset ends is acknowledged without action and
       flagged.
     - ``test=reset_core`` case 54
   * - S5
     - The top's drop estimate counted only the SRAMs, not the twelve tiles.
     - medium
     - Every top drop run counts each tile's power over its supply pins.
     - ``make top-ir`` with 8 mW per tile over its supply pins
   * - S6
     - The tile's input budget left out its own insertion delay, giving lane
       stage 1 time that does not exist at the top.
     - medium
     - Tile port budgets count from the mean clock arrival at the tile's
       registers, which follows the tree at every corner.
     - ``constraints/fdu_tile/func.sdc`` (``at_mean_arrival``), and flat
       timing at sign-off (not run yet)

Sign-off findings
-----------------

Cases found by the sign-off runs of the routed levels after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tile's routed run missed setup by 60.6 ps at SS from
       ``acc_rd_entry[0]`` into ``acc_rd_data[26]`` (56 endpoints, t-rt5 at
       95d9b17), because the read entry went from the port straight into the
       25-way select of 58 bits. The top's side of the same port missed by
       16.1 ps at global route (``u_column0.read_entry_q[3]`` into
       ``u_tile_00``, p-r6), so no split of the budget closed both.
     - high
     - The tile registers ``acc_rd_en`` and ``acc_rd_entry`` at its port, so
       the entry select has a cycle of its own and the sum reaches
       ``acc_rd_data`` two cycles after the read. The column return and the
       drain wait one cycle more, the drain holds ten credits for a 9-entry
       FIFO, and the top gets 300 ps of the read port's cycle.
     - Every tile bench run checks each read two edges after it and unchanged
       one edge after it, ``test=corners_t4`` and ``test=corners_t11`` read at
       edge 7, and ``test=clear_reset_t6`` reads while ``rst_n`` is low. Every
       top bench run checks one sum per cycle while ``drain_ready`` stays
       high. The timing has not been measured on a routed run yet.
   * - T2
     - ``scan_in`` drove the north tiles' ``scan_in`` pins directly. Its hold
       budget counts from the registers' mean clock arrival, the tile clock pin
       sees the clock about 220 ps earlier and the tile's model holds its scan
       inputs against that pin, so hold repair filled the paths with buffers
       that broke setup: -94.3 ps at SS from ``scan_in[17]`` into
       ``u_tile_04/scan_in[1]`` through eight hold buffers, 22 endpoints
       (sign-off run of p-r6).
     - medium
     - Every chain through a column starts on a head register at the north
       tile's scan input and ends on a tail register at the south tile's scan
       output. Both are plain flops of the top, fixed beside their tile pins
       before global placement, so the port budgets end at a register.
     - The top's routed sign-off run, slack at SS, and
       ``scripts/scan_flush.py`` on its final netlist; neither run yet on the
       change
   * - T3
     - The flat stage table of p-r6 with t-rt5 (make signoff at 95d9b17) put
       the tile's accumulate loop at -4.3 ps, from ``read_select_low[20]``
       into ``u_accumulator.g_written[0].value_payload[57]``, and the stage
       spread at 398.3 ps against 150. The loop read its entry through a
       25-way select of 58 bits ahead of its 58-bit add, and the spread
       counted the issue stage at +394.0 ps, which ends at the edge where the
       read-to-accumulate window starts.
     - high
     - The merge stage selects each carrier's entry value, takes the result
       register instead when that register writes the entry at the coming
       edge, and registers the value beside the sum. The loop keeps only the
       bypass of its result register, the add and the saturated alternative.
       The spread is taken over the ten stages of edges 1 to 10, and the issue
       stage is listed as outside the window.
     - Every tile bench run against the model, with the tile's latency
       assertion, and ``scripts/latency.py`` on the top. The flat stage table
       of the next routed build, not run yet on the change.
   * - T4
     - The ECO repaired on the parasitics of the first route and then routed
       every signal net again from the guides, and the second route moved the
       result. The tile read +15.5 ps after repair and -53.4 ps after the
       reroute, with slew pins at SS going from 28 to 153 (t-rt5). The top read
       +10.5 ps before the ECO and -82.1 ps after it (p-r6). Global route was
       optimistic by about 75 ps at the tile, most of it on the read entry
       port's fanout.
     - high
     - Repair at global route works to margins over its estimate, and the ECO
       works in rounds on the routed database, each rerouting only the nets
       that it changed and each timed on a new extraction
       (``runs/eco-incremental.rst``). With the read port registered (T1),
       the tile's global route and detailed route agree within 2 ps (t-rt7).
     - ``runs/eco-incremental.rst``: from t-rt5's clock tree with the
       margins, the detailed route read -13.3 ps and no slew pin, and three
       rounds of the ECO (1,761 s) ended at +15.1 / +10.0 ps with no slew pin
       (t-rt6g, t-rt6ge4). No full build has used them yet, and the top's ECO
       has not run with them.
   * - T5
     - The top's clock tree left nine pins over the clock slew limit at TT
       (130.7 ps, the worst 141 um from its leaf buffer), hung each tile clock
       pin on a column buffer across the band (117 ps at SS on placement
       parasitics) and balanced with delay buffers, after which hold repair
       added 3,606 buffers (p-r6). The tile's own insertion was 247 ps.
     - high
     - The top has a driver beside each tile clock pin fed from its column
       tap, a spine of 75 um segments, the column registers on a root of their
       own at their tap and leaf wires of at most 35 um
       (``runs/top-clock-tree.rst``). The tile's tree is built level by level
       with every gate beside its registers and no delay buffers
       (``runs/tile-clock-tree.rst``, 168 ps of insertion on t-rt5's
       placement).
     - The top's sign-off run, clocks (p-r8). The tile's new tree has not been
       routed yet.
   * - T6
     - The top's clock pin was 64 nm wide on M7, which takes only the widths
       of its width table, so the deck flagged M7.W.3 twice (p-r6).
     - low
     - The pin is one minimum width (32 nm) wide, between the straps.
     - The top's sign-off run, drc (p-r8)
   * - T7
     - Slew at SS over the 320 ps limit on 153 tile pins and 18 top pins
       after the ECO's reroute (t-rt5, p-r6). Every such tile pin read at least
       211 ps at global route, where repair saw no miss.
     - medium
     - Global-route repair works to a 35% slew margin, the smallest that
       caught every pin that ended over the limit in t-rt5, and a 30 ps setup
       margin. The ECO keeps 15%, as a 35% margin there put 199 buffers into
       the routed tile and its route did not converge.
     - Both sign-off runs, electrical. t-rt7 (no margin, no ECO) has 78 slew
       pins at SS. The margins are not in a full build yet.
   * - T8
     - The top's static drop read 1.92% against its 2% share (p-r6), so the
       buffers that the fixes above add in the band could take it over.
     - medium
     - No change yet. Straps or bumps go where the drop map shows the peak if
       the share is lost.
     - The top's sign-off run, ir: 1.71% on p-r9, so the share holds.
   * - T9
     - The chains through the tiles held 1,738 flops each (p-r8 with t-rt7),
       over the 1,600-flop limit, because each joins two tiles' chains of 868.
     - medium
     - Five chains a tile, so 30 chains through the tiles and 34 in all.
     - Scan flush of p-r9 with t-rt8: 34 of 34 chains, longest 1,412 flops.
   * - T10
     - The top's ECO did not fit in a build: its first round on p-r8 changed
       1,295 nets, and the router's first pass had run 36 minutes at four
       threads when it was stopped. Without it the top kept 141 slew pins.
     - high
     - The top repairs slew with a 35% margin and setup with a 30 ps margin
       after its clock tree, and its final stage reads the detailed route.
     - p-r9: 2 slew pins at sign-off. Hold on the input ports (-30.9 ps) and
       setup on ``drain_ready`` (-34.8 ps) stay open.
   * - T11
     - The tile's ECO made the slew misses that it ended with: its
       ``repair_design`` worked on the placement estimate, which read a 36 um
       net from a scan flop at 126 ps against 346 ps extracted. It buffered 12
       nets that the extraction passed, and their new wires over the read
       select took the tile from 2 slew pins at SS to 44 (t-rt8).
     - high
     - The ECO repairs slew only on the nets that the extraction finds over
       the limit, each alone with the margin that makes its estimate stand for
       its extracted slew (``flow/lib/eco.tcl``, ee21597).
     - t-rt9: two rounds (1,019 s), 0 slew pins at SS and FF, setup +27.7 ps,
       hold +10.0 ps in the flow; the tile's whole sign-off run passes every
       check (``runs/closure-pass3.rst``).
   * - T12
     - ``drain_ready`` reached the drain port register's load enable across
       64 data bits: -34.8 ps at SS in the top's sign-off run (p-r9), the last
       of three forms of the same path (15bf14c moved it off a gate enable).
     - high
     - Two port register banks, loaded and shown in turn; ``drain_ready``
       reaches only the bank pointer, the bank flags and the credit registers,
       and ``drain_data`` leaves through one multiplexer (ee21597). The FIFO
       has eight places, so the ten credits still cover the loop.
     - Top bench (one sum per cycle while ``drain_ready`` is high, data held
       while it is low) and the top's sign-off run, slack
       (``runs/closure-pass3.rst``).
   * - T13
     - Registers on port paths stand up to 72.4 ps from the mean clock
       arrival at SS (ring group registers late, the drain's port registers
       early), and the input ports missed hold by 30.9 ps at FF after the
       detailed route moved the tree, where global route read +5.2 ps (p-r9).
     - high
     - The flow times input hold with a 35 ps margin over the sign-off
       budget (``constraints/fdu_top/flow.sdc``). Levelling the port registers
       in the tree script was tried in three forms on the placement of 001b301:
       two left them further from the mean (worst +66.9 ps before, +101.7 ps
       and +103.2 ps after) and the third moved the worst to +64.9 ps
       (``runs/closure-pass3.rst``), so the tree is 128c524's.
     - The top's sign-off run, slack and clocks (``runs/closure-pass3.rst``).
   * - T14
     - The tree script's leaf repair took only scan flops as registers, so the
       plain scan head and tail registers beside the tile pins hung up to
       94 um from their leaves: clock slew 72.8 ps at TT on six tails, and
       ``scan_head_q[16]`` 51.2 ps from the port registers' mean at SS (p-r10).
     - high
     - Every flop counts in the leaf repair; heads and tails beyond 75 um
       from their leaf take one buffer at their centroid on the leaf's input,
       and those more than 30 ps after their mean move to a root leaf within
       75 um that carries none of them (``flow/fdu_top/cts.tcl``). p-r11,
       with a 35 um reach and moves onto leaves that already carried heads,
       clocked slice 2's heads 60.7 ps from the mean, and was not kept.
     - The top's sign-off run of p-r12, clocks: port register skew 38.8 ps
       at SS, clock slew 41.4 ps at TT (``runs/closure-pass4.rst``).
   * - T15
     - Hold at FF missed by 5.4 ps on ten internal paths once routed, where
       the tree's repair had stopped at +9.6 ps against its 10 ps margin
       (p-r10).
     - high
     - Hold margin of 22 ps at the tree. p-r11 held every internal path by at
       least 22 ps once routed and its sign-off slack passed.
     - The top's sign-off run of p-r12, slack: hold +6.2 ps at FF; flat
       timing, hold +6.2 ps (``runs/closure-pass4.rst``).
   * - T16
     - Flat timing counts port budgets from a mean over every register with
       the tiles' flops, 26.7 ps earlier than the top's own mean, and missed
       ``drain_data[0]`` by 1.8 ps where the top's run met it by 24.9 ps (p-r10).
     - medium
     - The repair after the tree times the outputs 30 ps inside their
       budgets; placement and sign-off read the budgets as specified
       (``constraints/fdu_top/flow.sdc``).
     - Flat timing, func setup: +26.7 ps on p-r11, +10.5 ps on p-r12.
   * - T17
     - A pin over the slew limit on the extracted route, which the repair
       after the tree read under its margin on placement parasitics (p-r11:
       333.9 ps at SS against 320 ps, one NOR2x1 into two buffers 40 and 47 um
       away).
     - medium
     - The final stage swaps each such net's driver to its SLVT flavour,
       whose layout differs only in the implant, so that no wire changes.
     - On a copy of p-r11's route: 333.86 ps before, no pin over after. p-r12:
       one driver swapped, and its sign-off run finds no slew pin. Extracting
       before the DEF was written dropped the router's patches (lvs failed on
       three M2 shapes), so the swap reads the route stage's extraction
       (8352620).
   * - T18
     - A read held past its acknowledge through ``cfg_rst_n`` and lowered
       4 to 6 edges after the release: the port answered the host's next
       request with the replay's acknowledge (a BLOCKS read returned 0, a
       GROUP write was acknowledged undone), or raised ``cfg_ack`` with
       ``cfg_req`` low.
     - high
     - A request that the host lowers before its acknowledge is withdrawn and
       dropped when the answer comes, without ``cfg_ack``; the next request
       is taken once that acknowledge has cleared (c20b7fa).
     - Bench ``test=cfg_edges``, case 71 (edges 0 to 10, a read or a write
       next), and the check in every run that each ``cfg_ack`` rise answers
       its own high request.
   * - T19
     - ``cfg_req`` low at the first ``cfg_clk`` edge of ``cfg_rst_n`` was
       not counted, so a write raised before the second edge and held
       through the reset was a replay.
     - medium
     - The port keeps the sample of the edge before its own reset, which is
       the first edge after ``cfg_rst_n`` falls (c20b7fa).
     - Bench ``test=cfg_edges``, case 72 (four phases of the fall).
   * - T20
     - A read held past its acknowledge through ``rst_n`` and lowered after
       edge 0 or 1 of the release: the clk side answered the still-high
       request again, and its acknowledge, caught at the edge where the port
       finished, answered the host's next read with the replay's data.
     - high
     - The port waits one edge after a finish or a drop before it takes a
       request, and the clk side raises no acknowledge for a request that it
       sees low (30ddb5f, c20b7fa).
     - Bench ``test=cfg_edges``, case 73 (edges 0 to 8, four phases).
   * - T21
     - Both shift SDCs held ``scan_en`` at 1, so the enable into every scan
       flop and clock gate had no setup or hold check in any mode.
     - medium
     - The shift mode gives ``scan_en`` the 2.0 ns budget of the other
       ports at both levels; the top's crossing bounds start at registers so
       that ``scan_en`` keeps its checks into the ``cfg_clk`` flops (d12a6b1).
     - The tile's sign-off run with ``--record`` on t-rt9r (shift setup
       +2,347.9 ps at SS, hold +9.9 ps at FF), the top's run and flat timing
       in the shift mode (``runs/register-port-mend.rst``).
   * - T22
     - The flat stage table of p-r13s with t-rt9r spread 183.5 ps against
       150: the accumulate loop's entry clock gate enables (+80.4 ps) and the
       merge's payload registers (+106.2 ps) were reached through LVT decode
       and buffers at 120 to 210 ps of slew, while the top's density address
       stage held by +263.9 ps.
     - low
     - The tile's final stage swaps the cells of those paths under 130 ps at
       SS to SLVT, keeping every wire and the cells of the ports' cones, so
       that the tile's views stay as the top was built on them (03738b3).
     - Flat stage table of p-r13s with t-rt9s: spread 126.6 ps, loop
       +137.3 ps, merge +142.2 ps (``runs/stage-floor.rst``).
