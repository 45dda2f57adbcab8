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

Both levels sign off, and the flat stage table meets the specification. The
register port was mended after the fourth closure pass (three faults after
`cfg_rst_n` and `rst_n`, each with a bench case), and the shift mode times
`scan_en` at both levels (`runs/register-port-mend.rst`). The top's layout is
p-r13 (e301ca0); its final stage (331dda0) swaps the flavour of cells on the
routed database where port timing calls for it, with no wire changed
(p-r13s). The tile's final stage (03738b3) does the same for the slowest
paths into the accumulate loop and the merge, and keeps the cells of its
ports' cones, so that its views stay those that the top was built on (t-rt9s,
`runs/stage-floor.rst`): the stage spread is 126.6 ps against 150, every
stage positive. In `make signoff` at 03738b3 both sign-off runs end SIGNOFF
PASS (top setup +5.8 ps at SS, hold +2.1 ps at FF), flat timing passes in
both modes (func setup +4.2 ps at SS), and both levels pass `signoff run
--release`. `signoff/pending` is empty; Open below lists the weaknesses that
remain. The picture is p-r13, whose layout p-r13s keeps.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (b4a263b). It came from the best
routed build of the third closure pass, t-rt9 and p-r10 (RTL, constraints and
flow of 5e917e4, `runs/closure-pass3.rst`), and it is not signed off: the top
missed hold at FF, port register skew and clock slew at TT. `make handoff`
builds the views of a build into `build/handoff/` (24 files in 2 min 48 s on
a copy of that build, each LEF and Liberty read back by OpenROAD).

The fourth closure pass (8352620, p-r12 with t-rt9) signs off both levels,
with the RTL of release 1.0 and a new top clock tree script, hold margin,
output margin and final stage. `signoff run --release` passes at the tile;
at the top it was not run before that landing, so no release has been made
from the build that signs off. Both builds carry the register port faults
that 12448f7 and 30ddb5f show and mend, and their shift mode does not time
`scan_en`.

The build of the register port mend (t-rt9r and p-r13s, make signoff at
7d9db5d) and the build of the stage floor (t-rt9s and p-r13s, make signoff at
03738b3) pass `signoff run --release` at both levels. No release tag has been
made from either.

## Documents

| File | Content |
|---|---|
| `doc/plan.rst` | specification: function, task sequence, register map, pipeline, floorplan, clocking |
| `doc/interface.rst` | what is seen at every port and register, and the outcome where requests meet |
| `doc/integration.rst` | outline, pins, supplies, clocks, resets, operation, scan and hand-off files for chip integration (`make handoff` writes the views into `build/handoff/`) |
| `runs/flat_stages.txt`, `runs/clone_list.txt`, `runs/tile_clone_list.txt` | stage table and register clone lists of t-rt9s and p-r13s (`make flat-stages clone-list record-tables`) |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | every run with its stage, slack, area and record |

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Tile cells at first synthesis | about 28,000 estimated (limit ceiling 56,000) | 27,827 | eb20761, t-r4 |
| Lanes per tile | 2 or 3, nearest 28,000 cells | 3 (two lanes: 20,462 cells) | eb20761, t-syn2 |
| Tile cells after the stage balance | at most 56,000 (limit ceiling) | 32,609; 32,417 at the freeze; 32,900 with the read port and loop fixes | ec2ffbc, t-sb1; 95d9b17, t-rt5; 86362f8, t-rt7 |
| Top's own cells at synthesis | about 12,000 estimated (limit ceiling 24,000) | 11,346 (flow synthesis, tiles as macros); 357,659 cells at both levels | 95d9b17, p-r6 sign-off |
| Sustained record rate | at least 490 per 1,000 cycles | 499 | 8352620, bench `test=workload` in the top's sign-off run of p-r12 |
| Ring latency | at most 4 cycles | 4 | 8352620, bench `test=workload` in the top's sign-off run of p-r12 |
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
| Stage spread, flat on the routed levels | at most 150 ps over edges 1 to 10, every stage positive | 168.9 ps: every stage positive, best the tile's lane stage 2 +249.3 ps, worst the accumulate loop +80.4 ps, merge +106.2 ps (`runs/flat_stages.txt` at 303668d) | 5e917e4, p-r10 with t-rt9 |
| Stage spread, earlier | as above | 329.9 ps: every stage positive, best the density address +350.0 ps, worst the merge +20.0 ps and the loop +80.0 ps (`runs/flat_stages.txt` at beb5cbf); 201.9 ps on p-r8 with t-rt7 | 128c524, p-r9 with t-rt8 |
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
| Top clock tree at the tile pins, trials | no clock pin over 55 ps at SS on placement parasitics | heads and tails at 68.7 ps at most (102.1 ps on p-r10), the latest head at 600.4 ps against 612.8 ps, 1,264 hold buffers; tree -7.5 / +16.0 ps (`runs/closure-pass4.rst`) | 4346643 working tree on p-r10's placement, p-ct11 (trial E) |
| Top route, leaf repair of every flop, hold margin 22 ps | timing nearly met, no violation | clock tree -7.5 / +16.0 ps (1,264 hold buffers), global route +2.9 / -26.9 ps, detailed route +11.8 / -36.7 ps (hold on scan_in[9] against the flow's 35 ps input margin), 0 markers (2,680 s) | 459204c, p-r11 |
| Top sign-off run, leaf repair of every flop | SIGNOFF PASS | slack passes (failed only on its stale pending row), clock slew passes; open: port register skew 60.7 ps at SS (five heads of slice 2), electrical (2 pins of one net at 333.9 ps against 320); the run was killed for memory during its routing check, so it wrote no report | 459204c, p-r11 |
| Flat timing, routed levels, leaf repair of every flop | setup and hold at least 0 | func SS +26.7 ps, func FF hold +1.1 ps, shift SS +794.0 ps, shift FF hold +6.4 ps: all pass | 459204c, p-r11 with t-rt9 |
| Top route, heads and tails moved only onto their own leaves, slew swap at final | timing nearly met, no violation | clock tree -7.5 / +16.0 ps (1,251 hold buffers, 305 latches), global route +15.8 / +3.6 ps, detailed route +15.1 / -14.9 ps (input ports against the 35 ps margin; internal paths +23 ps or more), 0 markers (2,926 s); one driver swapped to SLVT at final | 6457a21, p-r12 |
| Top sign-off run, fourth closure pass | SIGNOFF PASS | PASS: 29 checks pass, 5 not applicable; setup +7.1 ps at SS, hold +6.2 ps at FF, port register skew 38.8 ps, clock slew 41.4 ps at TT, no slew pin (worst 313.9 ps at SS), DRC, LVS and levels pass; power 84.8 mW, drop 1.76% VDD and 1.85% VSS (whole run with --record) | 8352620, p-r12 |
| Tile sign-off run, fourth closure pass | SIGNOFF PASS | PASS: 28 checks pass; the same figures as t-rt9 above; `--release` PASS | 6457a21 and 459204c, t-rt9 |
| Flat timing, routed levels, fourth closure pass | setup and hold at least 0 | func SS +10.5 ps, func FF hold +6.2 ps, shift SS +791.6 ps, shift FF hold +7.7 ps: all pass | 8352620, p-r12 with t-rt9 |
| Stage spread, fourth closure pass | at most 150 ps over edges 1 to 10, every stage positive | 170.6 ps: every stage positive, best the density address +251.0 ps and the tile's lane stage 2 +249.3 ps, worst the accumulate loop +80.4 ps (`runs/flat_stages.txt` at 88e7acd) | 8352620, p-r12 with t-rt9 |
| Scan flush and four-state, fourth closure pass | every chain, at most 1,600 flops; no unknown control output | tile 5 of 5 chains (705 flops), top 34 of 34 (1,412 flops): PASS; four-state PASS at both levels | 8352620, p-r12 with t-rt9 |
| make signoff from a clean checkout, fourth pass | every step passes | interrupted: the kernel killed the top's detailed route for memory (another clone's sign-off run beside it); every step then run one at a time in the same clone passed, the final stage at 8352620 | 6457a21 and 8352620, p-r12 |
| Flat timing, routed levels, drain banks | setup and hold at least 0 | func SS -1.8 ps (1 endpoint, show_bank_q into drain_data[0]), func FF hold -5.4 ps (10), shift SS +798.1 ps, shift FF hold -4.7 ps (1) | 5e917e4, p-r10 with t-rt9 |
| make signoff from a clean checkout, third pass | every step passes | a step failed: the top's sign-off run and flat-timing; the tile's run, both scan flushes and four-state checks pass (tile stages up to the detailed route kept from t-rt8 by their digests, `runs/closure-pass3.rst`) | 5e917e4, t-rt9 and p-r10 |
| make signoff from a clean checkout | every step passes | a step failed: both levels' sign-off runs and flat-timing; both scan flushes and four-state checks pass (tile stages taken by digest from the same command at 02f2aae, `runs/closure-pass2.rst`) | 128c524, t-rt8 and p-r9 |
| Flat timing, routed levels | setup and hold at least 0 | func SS -30.9 ps (10 endpoints, drain_ready into the drain port register), func FF hold -28.9 ps (250, input ports), shift SS +800.6 ps, shift FF hold -11.4 ps (6) | 128c524, p-r9 with t-rt8 |
| Top clock tree against the tile | tile flops at the registers' mean | registers 583.8 ps, tile flops 586.6 ps at SS (placement parasitics) | 95d9b17, p-r6 |
| Top SLVT share | at most 32% | 1.5% at final | 95d9b17, p-r6 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile (80 um tiles) | d91957c, p-fp |
| Register port after `cfg_rst_n` and `rst_n` | every `cfg_ack` answers its own high request; the reset check counts the first edge | bench `test=cfg_edges`: cases 71 and 72 fail on 88e7acd and pass on c20b7fa, case 73 fails on c20b7fa (6 of 36 trials) and passes on 30ddb5f; bench 15 of 15, lines 894 of 894, branches 274 of 274, mutants 30 of 30 and 20 of 20 | 12448f7 and 30ddb5f, top bench |
| Tile sign-off run, `scan_en` timed in the shift mode | SIGNOFF PASS | PASS: 27 checks pass; shift setup +2,347.9 ps at SS, shift hold +9.9 ps at FF, 18,008 timed endpoints (14,396 before); the other figures as t-rt9 | c20b7fa, t-rt9r (whole run with --record) |
| Top route, subtree balance and input skew in the tree | timing nearly met, no violation | placement +9.0 ps (40 ps margin), clock tree -26.6 / +4.7 ps (121 registers clocked later, 341 lock-up latches), global route +1.2 / -1.7 ps, detailed route +10.3 / -4.9 ps (hold on input ports against the flow's 35 ps margin), 0 markers (2,765 s); 63.2%, SLVT 2.6% | e301ca0, p-r13 |
| Top sign-off run, register port mend | SIGNOFF PASS | FAIL: slack (setup -5.6 ps at SS, drain_ready into u_drain_out.bank_full_q[1] and dens_addr[2] into the start logic, 3 of 10,249 endpoints; hold passes) and clocks (port register skew 56.3 ps against 50, 67 of 656 port registers over); 27 checks pass, among them hold +2.1 ps at FF, clock slew 40.8 ps at TT, DRC, LVS, levels, drop 1.91% VDD and 1.80% VSS; power 85.4 mW | e301ca0, p-r13 (whole run with --record) |
| Flat timing, routed levels, register port mend | setup and hold at least 0 | func SS -6.8 ps (4 endpoints, drain_ready into the drain port's bank registers), func FF hold +1.3 ps, shift SS +746.2 ps (`scan_en` into the tiles' gates +2,041.3 ps), shift FF hold +1.3 ps | e301ca0, p-r13 with t-rt9r |
| Stage spread, register port mend | at most 150 ps over edges 1 to 10, every stage positive | 183.5 ps: every stage positive, best the top's target and density stage +263.9 ps, worst the accumulate loop +80.4 ps (`runs/flat_stages.txt` at 9470bf8) | e301ca0, p-r13 with t-rt9r |
| Scan flush and four-state, register port mend | every chain, at most 1,600 flops; no unknown control output | tile 5 of 5 chains (705 flops), top 34 of 34 (1,412 flops): PASS; four-state PASS at both levels | e301ca0, p-r13 with t-rt9r |
| Top final stage, port registers by threshold swap | port register skew at most 50 ps, setup and hold at least 0 | 134 delay buffers of 67 chains and 11 hold buffers to SLVT, one chain to RVT, no wire changed; latest port register 48.8 ps after the mean at SS; flow +21.4 / -4.9 ps (hold on input ports against the flow's 35 ps margin) | 331dda0, p-r13s |
| Top sign-off run, port registers by threshold swap | SIGNOFF PASS | PASS: 30 checks pass; setup +5.8 ps at SS (dens_addr[2] into records_q[24]), hold +2.1 ps at FF, shift setup +746.2 ps, port register skew 48.9 ps at SS, clock slew 40.8 ps at TT, DRC, LVS and levels pass; power 85.6 mW, drop 1.91% VDD and 1.80% VSS. The whole run with --record before it failed only on the two pending rows that its result made stale | 7d9db5d, p-r13s (make signoff); 331dda0 (whole run with --record) |
| Tile sign-off run, same pass | SIGNOFF PASS | PASS: 28 checks pass, the figures of t-rt9r | 7d9db5d, t-rt9r (make signoff) |
| Flat timing, port registers by threshold swap | setup and hold at least 0 | func SS +4.2 ps, func FF hold +1.3 ps, shift SS +746.2 ps, shift FF hold +1.3 ps: all pass | 7d9db5d, p-r13s with t-rt9r |
| Stage spread, port registers by threshold swap | at most 150 ps over edges 1 to 10, every stage positive | 183.5 ps, as on p-r13 (`runs/flat_stages.txt` at 8d87ed5) | 7d9db5d, p-r13s with t-rt9r |
| Scan flush and four-state, port registers by threshold swap | every chain, at most 1,600 flops; no unknown control output | tile 5 of 5 chains (705 flops), top 34 of 34 (1,412 flops): PASS; four-state PASS at both levels | 7d9db5d, p-r13s with t-rt9r |
| make signoff, register port mend | every step passes | every step passed, 68 min 19 s, in the working checkout with the build folder of p-r13s (every stage kept by its digest) | 7d9db5d, t-rt9r and p-r13s |
| signoff run --release, register port mend | SIGNOFF PASS at both levels | tile PASS, 28 checks (10 min 47 s, four cores); top PASS, 30 checks (52 min 40 s, ten cores), on the build of make signoff | 7d9db5d, t-rt9r and p-r13s |
| Tile final stage, stage floor by threshold swap | the loop and the merge within 150 ps of the best stage; setup and hold at least 0; the tile's views unchanged | 59 cells to SLVT in one round (18 paths under 130 ps at SS), no wire and no cell of the ports' cones changed; loop +137.3 ps, merge +142.2 ps, setup +27.7 ps, hold +10.0 ps; SS and FF Liberty and LEF byte-equal to t-rt9r's | 03738b3, t-rt9s |
| Stage spread, stage floor | at most 150 ps over edges 1 to 10, every stage positive | 126.6 ps: every stage positive, best the top's target and density stage +263.9 ps, worst the accumulate loop +137.3 ps, merge +142.2 ps (`runs/flat_stages.txt`) | 03738b3, p-r13s with t-rt9s (make signoff) |
| Tile sign-off run, stage floor | SIGNOFF PASS | PASS: 27 checks pass, record written (whole run with --record); setup +27.7 ps at SS, hold +9.9 ps at FF, power 2.994 mW (2.992 mW on t-rt9r), drop 0.241%, clock slew 28.8 ps; the other figures as t-rt9r | 03738b3, t-rt9s (make signoff) |
| Top sign-off run, stage floor | SIGNOFF PASS | PASS: 29 checks pass, record written (whole run with --record); setup +5.8 ps at SS, hold +2.1 ps at FF, shift setup +746.2 ps, port register skew 48.9 ps at SS, clock slew 40.8 ps at TT, DRC, LVS and levels pass; power 85.6 mW, drop 1.91% | 03738b3, p-r13s with t-rt9s (make signoff) |
| Flat timing, stage floor | setup and hold at least 0 | func SS +4.2 ps, func FF hold +1.3 ps, shift SS +746.2 ps, shift FF hold +1.3 ps: all pass | 03738b3, p-r13s with t-rt9s (make signoff) |
| Scan flush and four-state, stage floor | every chain, at most 1,600 flops; no unknown control output | tile 5 of 5 chains (705 flops), top 34 of 34 (1,412 flops): PASS; four-state PASS at both levels | 03738b3, p-r13s with t-rt9s (make signoff) |
| make signoff, stage floor | every step passes | every step passed, 66 min 35 s, in the working checkout with the build folder of t-rt9s and p-r13s (every stage before the tile's final and the top's GDS kept by its digest) | 03738b3, t-rt9s and p-r13s |
| signoff run --release, stage floor | SIGNOFF PASS at both levels | tile PASS, 28 checks (12 min 25 s, four cores); top PASS, 30 checks (about 52 min, ten cores), on the build of make signoff | 03738b3, t-rt9s and p-r13s |

Figures not in the table have not been measured yet.

## Open

`signoff/pending` is empty: no sign-off item is open. On t-rt9s and p-r13s
these weaknesses remain (`runs/register-port-mend.rst`,
`runs/stage-floor.rst`):

- The top's port register skew is 48.9 ps at SS against 50 ps, a margin of
  1.1 ps that rests on the final stage's threshold swaps of 67 delay chains.
- The stage spread rests on the tile's final stage alone: its placement,
  tree, route and ECO still leave the loop's gate enables at about +80 ps and
  the merge at about +106 ps at SS, and the final stage raises them by
  threshold swaps. It keeps every cell of the ports' cones, so the enables'
  paths from `rst_n` hold by +152.0 ps in the flat table's session and were
  not raised.
- The flow's stages time the port budgets from the register nearest the mean
  at both corners of their session, and sign-off from the one nearest the
  slow corner's mean: on p-r13 sign-off launched the inputs 15.8 ps later at
  SS. Only the final stage's moves on input paths correct for it; the
  placement, tree and route repairs do not, and changing them needs a new
  build of the top.
- The flow's 35 ps input hold margin over-buffers some input paths:
  `drain_ready` held by 84.8 ps at FF through eleven hold buffers on p-r13.
  The final stage swaps those to SLVT; it removes none.
- The clk side's acknowledge rule of c20b7fa (no acknowledge for a request
  that has fallen) is caught by no bench case: the old rule passes every run.
  It keeps such an acknowledge from lasting past the next `cfg_clk` edge,
  which the port's idle edge of 30ddb5f relies on, and the race it closes
  needs a `clk` edge within about 1 ns of a `cfg_clk` edge. Case 72's
  control write accepts either value of GROUP, and case 71 leaves the replay
  bit unjudged at edges 3 and 4 when the release meets a `cfg_clk` edge
  within 0.05 ns.
- The top's ECO stage (`make top-eco`) is not in the build: on p-r10's route
  its router's third pass stalled (`runs/closure-pass3.rst`). The final stage
  repairs slew misses and port register timing by threshold swaps that keep
  every wire.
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
| c20b7fa | register port: a replay lowered before its acknowledge is dropped without `cfg_ack`; the clk side acknowledges only a request still high; the reset check keeps the sample of the first edge of `cfg_rst_n` | bench cases 71 and 72 of `test=cfg_edges` on 88e7acd: a read answered with 0, a write acknowledged undone, `cfg_ack` with `cfg_req` low, a write after the first edge taken as a replay |
| 30ddb5f | register port waits one edge after a finish or a drop before it takes a request | bench case 73 on c20b7fa: after `rst_n`, the next read answered 2 edges after it rose with the replay's data (6 of 36 trials) |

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
35 and 33 minutes at twelve). The top's detailed route holds about 17 GB and
its sign-off run up to 15 GB: with a second build beside it on this 48 GB
machine, the kernel killed the route for memory (`runs/closure-pass4.rst`).

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the bench,
coverage and mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement of the tile,
`signoff run --early` on the placed tile and on the top's synthesized netlist
with views of the placed tile, and the floorplan and scan check
(`scripts/check_floorplan.py`). It took 1,008 s on a clean clone of 4cd8546 on this machine (5 passed, 0 failed), beside the top's build, 1,322 s at low priority on a clean clone of e301ca0 beside the top's detailed route, 1,100 s at low priority on a clean clone of 7d9db5d beside the top's release run, and 948 s at low priority on a clean clone of 03738b3 beside the top's release run.
