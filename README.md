# Carballo-FDU

Carballo-FDU is one Fock digestion unit of a quantum-chemistry accelerator. It
sits on the integral ring, forwards every flit from west to east in four
cycles, copies the integral blocks tagged for its own group, and turns each
record into six updates of the lower triangle of the Fock matrix. Twelve
identical tiles (`fdu_tile`, three update lanes each) hold the 300 sums in
56-bit fixed point, and a control top (`fdu_top`) with two 256x128 block
buffers and three 256x64 density copies feeds them and drains the sums. The
kit is ASAP7 and the core clock is 1.0 GHz at SS.

![Routed top: twelve tiles in two rows, the SRAMs and logic in the band](runs/fdu_top_routed.png)

The design is not signed off: the tile is, the top is not. The third closure
pass (t-rt9, p-r10, `runs/closure-pass3.rst`) came from `make signoff` on a
clean clone of 5e917e4. The tile's sign-off run ends SIGNOFF PASS. The top
misses hold at FF by 5.4 ps on ten internal endpoints, port register skew by
1.2 ps and clock slew at TT by 12.8 ps on six scan tail registers, and the
stage spread is 168.9 ps against 150. The open items are listed in
`signoff/pending` and under Open below. The picture is p-r10.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints and flow are
those of 5e917e4; later commits change only documents, run records and
`signoff/pending`. It comes from the best routed build, t-rt9 and p-r10,
made by `make signoff` on a clean clone of 5e917e4 (`runs/closure-pass3.rst`,
figures in `runs/signoff.csv`), and it is not signed off: the tile passes its
sign-off run, the top does not (hold at FF, port register skew, clock slew at
TT and the stage spread, listed under Open). `signoff run --release` was
therefore not run at either level. `make handoff` builds the views of that
build into `build/handoff/`: on a copy of it, 24 files in 2 min 48 s, each
LEF and Liberty read back by OpenROAD (`runs/closure-pass3.rst`).

## Documents

| File | Content |
|---|---|
| `doc/plan.rst` | specification: function, task sequence, register map, pipeline, floorplan, clocking |
| `doc/interface.rst` | what is seen at every port and register, and the outcome where requests meet |
| `doc/integration.rst` | outline, pins, supplies, clocks, resets, operation, scan and hand-off files for chip integration (`make handoff` writes the views into `build/handoff/`) |
| `runs/flat_stages.txt`, `runs/clone_list.txt`, `runs/tile_clone_list.txt` | stage table and register clone lists of t-rt9 and p-r10 (`make flat-stages clone-list record-tables`) |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | every run with its stage, slack, area and record |

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Tile cells at first synthesis | about 28,000 estimated (limit ceiling 56,000) | 27,827 | eb20761, t-r4 |
| Lanes per tile | 2 or 3, nearest 28,000 cells | 3 (two lanes: 20,462 cells) | eb20761, t-syn2 |
| Tile cells after the stage balance | at most 56,000 (limit ceiling) | 32,609; 32,417 at the freeze; 32,900 with the read port and loop fixes | ec2ffbc, t-sb1; 95d9b17, t-rt5; 86362f8, t-rt7 |
| Top's own cells at synthesis | about 12,000 estimated (limit ceiling 24,000) | 11,346 (flow synthesis, tiles as macros); 357,659 cells at both levels | 95d9b17, p-r6 sign-off |
| Sustained record rate | at least 490 per 1,000 cycles | 499 | 5e917e4, bench `test=workload` in the top's sign-off run of make signoff |
| Ring latency | at most 4 cycles | 4 | 5e917e4, bench `test=workload` in the top's sign-off run of make signoff |
| Read to accumulate | at most 13 cycles | 10, every one of 44,875 writes | 5e917e4, `scripts/latency.py` |
| Mutants, tile | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 001b301, CI |
| Mutants, top | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 (the draw of 86362f8 left one survivor, listed under Open) | 001b301, CI |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 100% (2 unreachable points excluded) | 001b301, CI |
| Tile placed utilization | 60% +/- 5 at placement | 55.4% (59.3% after global-route repair) | 95d9b17, t-rt5 |
| Tile setup WNS at placement, functional mode | about -50 ps or better | +6.2 ps, TNS 0 | 95d9b17, t-rt5 |
| Tile clock tree | built, timing repaired | setup +3.6 ps, hold +9.4 ps | 95d9b17, t-rt5 |
| Tile after global-route repair | timing nearly met, no overflow | setup +0.6 ps, hold +9.9 ps, overflow 0 | 95d9b17, t-rt5 |
| Tile detailed route | no violation | 0 after 6 passes (1,524 s); 0 after 8 passes of the ECO route | 95d9b17, t-rt5 |
| Tile final, extracted (flow) | setup and hold at least 0 | setup -53.4 ps (read entry port into the read data registers), hold -3.4 ps | 95d9b17, t-rt5 |
| Tile final utilization, SLVT | 60%, SLVT at most 32% | 59.4%, 0.7% | 95d9b17, t-rt5 |
| Tile clock latency and skew (sign-off) | clock slew at most 60 ps | latency 247 ps, skew 72 ps, port skew 41 ps, clock slew 43.9 ps | 95d9b17, t-rt5 |
| Stage spread, flat on the routed levels | at most 150 ps over edges 1 to 10, every stage positive | 168.9 ps: every stage positive, best the tile's lane stage 2 +249.3 ps, worst the accumulate loop +80.4 ps, merge +106.2 ps (`runs/flat_stages.txt`) | 5e917e4, p-r10 with t-rt9 |
| Stage spread, earlier | as above | 329.9 ps: every stage positive, best the density address +350.0 ps, worst the merge +20.0 ps and the loop +80.0 ps (`runs/flat_stages.txt`); 201.9 ps on p-r8 with t-rt7 | 128c524, p-r9 with t-rt8 |
| Tile scan flush on the final netlist | every chain, at most 1,600 flops | 5 of 5 chains, longest 705 flops: PASS | 5e917e4, t-rt9 |
| Tile four-state after reset | no unknown control output | flag_nan, flag_ovf known: PASS | 5e917e4, t-rt9 |
| Top scan flush on the final netlist | every chain, at most 1,600 flops | 34 of 34 chains (30 through the tiles between head and tail registers, 316 lock-up latches on the top's own), longest 1,412 flops: PASS; 1,738 at p-r8 with four tile chains | 5e917e4, p-r10 |
| Top four-state after reset | no unknown control output | seven control outputs known: PASS | 5e917e4, p-r10 |
| Tile sign-off run | SIGNOFF PASS | OPEN: 24 checks pass (routing, DRC and LVS among them); slack (setup -60.6 ps at SS on the read entry port, hold -3.4 ps at FF on two scan links) and electrical (153 slew pins at SS) open; drop 0.167%, power 2.430 mW. In make signoff the same run failed only on record (figures of t-rt4 in runs/signoff.csv) | 95d9b17, t-rt5; whole run with --record at b7dc623 |
| Tile route with the fixes (no ECO) | setup and hold at least 0, no violation | clock tree +31.0 / +9.8 ps, global route +6.2 / +10.0 ps, detailed route +8.2 / +3.3 ps, 0 markers after 8 passes (1,792 s); 60.2% | 86362f8, t-rt7 |
| Tile sign-off run with the fixes | SIGNOFF PASS | FAIL on a stale pending row and record, 25 checks pass; setup +13.7 ps at SS, hold +3.3 ps at FF: slack passes; electrical open (78 slew pins at SS, worst 389.1 ps, on placement buffers of 36 to 42 loads); latency 240 ps, skew 56 ps, port skew 33 ps, clock slew 39.4 ps; power 2.378 mW; drop 0.113% | 86362f8, t-rt7 (whole run, -j 3) |
| Tile sign-off run, level-by-level tree and ECO | SIGNOFF PASS | OPEN on electrical alone (44 slew pins at SS on nets of the ECO's own buffers), 26 checks pass; setup +20.0 ps at SS, hold +9.4 ps at FF, latency 164.9 ps, skew 55.5 ps, port skew 29.0 ps, clock slew 28.8 ps, power 2.994 mW, drop 0.241% | 128c524, t-rt8 (whole run with --record) |
| Tile sign-off run, ECO on the extraction's own slew misses | SIGNOFF PASS | PASS: 28 checks pass, 6 not applicable; setup +27.7 ps at SS, hold +9.9 ps at FF, no slew pin, latency 165.0 ps, skew 54.1 ps, port skew 27.7 ps, clock slew 28.8 ps, power 2.992 mW, drop 0.241%, 0 DRC markers; ECO 2 rounds, 1,019 s (`runs/closure-pass3.rst`) | 5e917e4, t-rt9 (make signoff; whole run again with --record) |
| Tile global route and ECO with margins | no slew pin, setup and hold at least 0 | detailed route -13.3 / +1.5 ps, 0 slew pins; incremental ECO +15.1 / +10.0 ps, 0 slew pins, 1,761 s (from t-rt5's clock tree, read budget 300 ps) | flow of d9e8730 on t-rt5's clock tree (RTL of 95d9b17), t-rt6g, t-rt6ge4 |
| Tile clock tree, insertion | as low as the floorplan allows, slew at most 55 ps | 168.4 ps mean at SS, clock slew 28.4 ps, 939 hold buffers (260.6 ps, 40.9 ps, 1,156 before), on t-rt5's placement; not routed | tree script of d9e8730 on t-rt5's placement, t-ct11 |
| Top setup WNS at placement | about -50 ps or better | +1.8 ps, hold -4.7 ps | 95d9b17, p-r6 |
| Top after the clock tree | timing nearly met | setup -51.0 ps, hold -33.1 ps (3,606 hold buffers) | 95d9b17, p-r6 |
| Top after global route | timing nearly met, no overflow | setup -16.1 ps, hold -11.6 ps, overflow 0 | 95d9b17, p-r6 |
| Top detailed route | no violation | 0 after 7 passes (2,097 s); 0 after 5 passes of the ECO route | 95d9b17, p-r6 |
| Top final, extracted (flow) | setup and hold at least 0 | setup -82.1 ps (scan_in[17] into a tile through eight hold buffers), hold -17.8 ps; 63.0%, SLVT 1.5% | 95d9b17, p-r6 |
| Top sign-off run | SIGNOFF PASS | FAIL in make signoff: 22 checks pass; gatesim and lvs failed only on pending rows that their fixes made stale, record on p-r5b's figures; drc (M7.W.3 twice at the clock pin), slack, clocks, electrical and levels open. Whole run again with --record and the rows rewritten: OPEN, 24 checks pass, open drc, slack, clocks, electrical, levels; clock latency 515 ps, skew 73 ps, port skew 45 ps, clock slew 130.7 ps at TT; power 75.8 mW (62.3 mW in the tiles, at their run's 2.43 mW each, and the SRAMs); drop 1.92% | 95d9b17, p-r6; whole run with --record at b4076ef |
| Top clock tree, new distribution | no clock pin over 55 ps at SS on placement parasitics | 0 pins over (worst 51.4 ps), 786 hold buffers after the tree (47 pins, 3,606 before) on p-r6's placement | tree script of 86362f8 on p-r6's placement, p-r7j |
| Top route with the fixes (no ECO) | timing nearly met, no violation | clock tree -134.9 / +9.2 ps with 555 hold buffers, global route -33.9 / -5.4 ps, detailed route -26.1 / -16.8 ps (one setup endpoint, drain_ready into the drain's output clock gate), 0 markers after 5 passes (2,647 s); 62.9% | 86362f8, p-r8 |
| Top sign-off run, slew repair after the tree, no ECO | SIGNOFF PASS | FAIL: 24 checks pass (DRC clean, fails only on its stale pending row); slack -34.8 ps setup at SS (drain_ready), hold -30.9 ps (scan_in into the head registers); 2 slew pins (141 on p-r8); port register skew 72.4 ps against 50; levels (the tile's run) and record fail; power 84.0 mW, drop 1.71%, clock slew 49.2 ps | 128c524, p-r9 |
| Top route with the drain banks and a 35 ps input hold margin (no ECO) | timing nearly met, no violation | placement +2.4 / -32.8 ps, clock tree -7.5 / +9.6 ps, global route +13.5 / -10.9 ps, detailed route +13.9 / -22.2 ps (hold on scan_in[9] against the flow's input margin; -5.4 ps on internal paths), 0 markers (2,816 s); 63.1% | 5e917e4, p-r10 |
| Top sign-off run, drain banks | SIGNOFF PASS | FAIL in make signoff on a stale pending row (electrical, where no pin is over the slew limit now), open: slack (hold -5.4 ps at FF, 10 endpoints; setup +24.9 ps at SS passes), clocks (port register skew 51.2 ps against 50, clock slew 72.8 ps at TT against 60 on six scan tail registers), record; 26 checks pass, levels and DRC among them; latency 481 ps, skew 130 ps, power 84.4 mW, drop 1.80% The whole run again with --record had not ended at landing, so the top's rows of runs/signoff.csv are still p-r6's | 5e917e4, p-r10 |
| Flat timing, routed levels, drain banks | setup and hold at least 0 | func SS -1.8 ps (1 endpoint, show_bank_q into drain_data[0]), func FF hold -5.4 ps (10), shift SS +798.1 ps, shift FF hold -4.7 ps (1) | 5e917e4, p-r10 with t-rt9 |
| make signoff from a clean checkout, third pass | every step passes | a step failed: the top's sign-off run and flat-timing; the tile's run, both scan flushes and four-state checks pass (tile stages up to the detailed route kept from t-rt8 by their digests, `runs/closure-pass3.rst`) | 5e917e4, t-rt9 and p-r10 |
| make signoff from a clean checkout | every step passes | a step failed: both levels' sign-off runs and flat-timing; both scan flushes and four-state checks pass (tile stages taken by digest from the same command at 02f2aae, `runs/closure-pass2.rst`) | 128c524, t-rt8 and p-r9 |
| Flat timing, routed levels | setup and hold at least 0 | func SS -30.9 ps (10 endpoints, drain_ready into the drain port register), func FF hold -28.9 ps (250, input ports), shift SS +800.6 ps, shift FF hold -11.4 ps (6) | 128c524, p-r9 with t-rt8 |
| Top clock tree against the tile | tile flops at the registers' mean | registers 583.8 ps, tile flops 586.6 ps at SS (placement parasitics) | 95d9b17, p-r6 |
| Top SLVT share | at most 32% | 1.5% at final | 95d9b17, p-r6 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile (80 um tiles) | d91957c, p-fp |

Figures not in the table have not been measured yet.

## Open

Every open item is listed in `signoff/pending`. The main ones, on t-rt9 and
p-r10 (`runs/closure-pass3.rst`):

- Top hold at FF: -5.4 ps on ten internal endpoints (ring tap registers into
  the ring stages, density write data into an SRAM), -4.7 ps on one shift path.
  The top's final stage reads the detailed route, without an ECO. The ECO
  with its new slew repair was tried on p-r10's route: its first round changed
  220 nets; its router's first pass took about half an hour at six threads
  (902 markers after it), the second left 397, and the third stood at 60% for
  35 minutes until it was stopped, so it is not in the build.
- Top clock slew at TT: 72.8 ps against 60 ps on the six scan tail registers
  of chains 24 to 29, which the tree script hangs on a leaf of the column 5
  register root up to 95 um from its driver. Port register skew: 51.2 ps
  against 50 ps (scan_head_q[16]). Levelling the port registers in the tree
  script was tried in three forms and withdrawn (`runs/closure-pass3.rst`).
- Stage spread 168.9 ps against 150: the accumulate loop (+80.4 ps) against
  the tile's lane stage 2 (+249.3 ps). Flat setup misses by 1.8 ps from the
  drain's bank pointer into `drain_data[0]`, through the new output
  multiplexer.
- The tile's stages up to its detailed route were kept from t-rt8 by their
  digests, not rebuilt in this pass.
- One mutant of the draw of 86362f8 (`wipe` held at 0 in the loop's operand
  select) survived at the top. No sequence at the top's ports reaches it: a
  tile's clear comes from a task start, which needs the unit idle after a
  drain of 300 sums, and the first update of the new task reaches the merge
  stage at least 16 cycles after the wipe, while a reset clears `sum_valid`
  on the same edge. A probe over all ten top bench runs saw 888 tile clears
  with no update in flight. The tile bench keeps the same rule and does not
  reach it either. The draws since 128c524 have no survivor at either level.
## RTL freeze

The RTL was frozen at 95d9b17. Changes since then, each with the report that
gave its reason:

| Commit | Change | Reason |
|---|---|---|
| 2fefc71 | tile read port registered, sums two edges after the read; drain FIFO of 9 with ten credits | t-rt5 sign-off setup -60.6 ps at SS from acc_rd_entry into acc_rd_data; the top's side -16.1 ps at p-r6 global route |
| 2fefc71 | accumulate loop's entry select moved into the merge stage | flat stage table of p-r6 with t-rt5: loop at -4.3 ps |
| 86362f8 | head and tail registers on the chains through the tiles | p-r6 sign-off setup -94.3 ps at SS from scan_in[17] into u_tile_04/scan_in[1] |
| 15bf14c | accumulate loop's operand select in four register copies, each driving a quarter of the 58 bits; a copy of the lane's entry register for the accumulator's entry value select | flat stage table of p-r8 with t-rt7: loop +87.7 ps (pending_none through a 35-load buffer and a 12-load BUFx2 of 204.8 ps), merge +89.1 ps (addend_entry fanout of 12 before the 25-way decode), spread 201.9 ps |
| 15bf14c | drain port register loads through its enable behind a clock gate on sum_valid or a stored sum, instead of a gate on load | p-r8 sign-off setup -38.4 ps at SS from drain_ready into u_drain_out.u_out_gate.u_icg/ENA, whose clock comes 189 ps before the mean arrival |
| 02f2aae | five scan chains a tile instead of four, 30 chains through the tiles and 34 in all | scan flush of p-r8 with t-rt7: the joined chains held 1,738 flops against the 1,600 limit of the plan |
| ee21597, 001b301 | drain port in two register banks loaded and shown in turn, FIFO of 8 for the same ten credits | p-r9 sign-off setup -34.8 ps at SS from drain_ready through the port register's load enable into drain_data[62] |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD, Yosys
(with read_slang), Verilator, Icarus Verilog, KLayout and ImageMagick (routed
pictures), with the ASAP7
platform of OpenROAD-flow-scripts found through `$FLOW_HOME`.

## Full build

```
make signoff
```

rebuilds every level from the committed files into `build/` and runs the
sign-off command at each level and the project's own scripts, in three
phases: the tile's build; the top's build beside the tile's sign-off run and
its netlist checks; the top's sign-off run beside its netlist checks and the
flat scripts (`flow/checks.mk`, `flow/flat.mk`). It runs on after a failed
step and fails if any step did. On this machine it took 3 h 20 min
(the tile's route and ECO about 26 minutes each at seven threads, the top's
35 and 33 minutes at twelve).

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the bench,
coverage and mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement of the tile,
`signoff run --early` on the placed tile and on the top's synthesized netlist
with views of the placed tile, and the floorplan and scan check
(`scripts/check_floorplan.py`). It took 832 s on a clean clone of 128c524 on this machine (5 passed, 0 failed), beside a sign-off run.
