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

The design is not signed off. `make signoff` rebuilt both levels from a clean
checkout of the RTL freeze (95d9b17) to GDS, ran the sign-off command at each
level and the project's own scripts. Both levels route without a violation,
pass LVS, gate simulation, equivalence, coverage and mutants, and their scan
flush and four-state checks pass. Both levels' whole runs are OPEN: the
tile's on setup at its read entry port and on slew, the top's on two DRC
markers at its clock pin (since fixed in the flow, not yet rebuilt), setup,
hold, clock slew, data slew and the tile's open run. The open items are
listed in `signoff/pending` and under Open below.

## Documents

| File | Content |
|---|---|
| `doc/plan.rst` | specification: function, task sequence, register map, pipeline, floorplan, clocking |
| `doc/interface.rst` | what is seen at every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `runs/index.rst` | every run with its stage, slack, area and record |

## Targets and measured results

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Tile cells at first synthesis | about 28,000 (planned size 56,000) | 27,827 | eb20761, t-r4 |
| Lanes per tile | 2 or 3, nearest 28,000 cells | 3 (two lanes: 20,462 cells) | eb20761, t-syn2 |
| Tile cells after the stage balance | planned size 56,000, 1.5 times allowed | 32,609; 32,417 at the freeze | ec2ffbc, t-sb1; 95d9b17, t-rt5 |
| Top's own cells at synthesis | about 12,000 (planned size 24,000) | 11,346 (flow synthesis, tiles as macros); 357,659 cells at both levels | 95d9b17, p-r6 sign-off |
| Sustained record rate | at least 490 per 1,000 cycles | 499 | 536da3a, bench `test=workload` |
| Ring latency | at most 4 cycles | 4 | 536da3a, bench `test=workload` |
| Read to accumulate | at most 13 cycles | 10, every update | 80daf3d, `scripts/latency.py` |
| Mutants, tile | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 95d9b17, CI |
| Mutants, top | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 95d9b17, CI |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 100% (2 unreachable points excluded) | 95d9b17, CI |
| Tile placed utilization | 60% +/- 5 at placement | 55.4% (59.3% after global-route repair) | 95d9b17, t-rt5 |
| Tile setup WNS at placement, functional mode | about -50 ps or better | +6.2 ps, TNS 0 | 95d9b17, t-rt5 |
| Tile clock tree | built, timing repaired | setup +3.6 ps, hold +9.4 ps | 95d9b17, t-rt5 |
| Tile after global-route repair | timing nearly met, no overflow | setup +0.6 ps, hold +9.9 ps, overflow 0 | 95d9b17, t-rt5 |
| Tile detailed route | no violation | 0 after 6 passes (1,524 s); 0 after 8 passes of the ECO route | 95d9b17, t-rt5 |
| Tile final, extracted (flow) | setup and hold at least 0 | setup -53.4 ps (read entry port into the read data registers), hold -3.4 ps | 95d9b17, t-rt5 |
| Tile final utilization, SLVT | 60%, SLVT at most 32% | 59.4%, 0.7% | 95d9b17, t-rt5 |
| Tile clock latency and skew (sign-off) | clock slew at most 60 ps | latency 247 ps, skew 72 ps, port skew 41 ps, clock slew 43.9 ps | 95d9b17, t-rt5 |
| Stage spread, flat on the routed levels | at most 150 ps | 398.3 ps: best the issue stage +394.0 ps, worst the tile's accumulate loop -4.3 ps | 95d9b17, p-r6 with t-rt5 (make signoff) |
| Tile scan flush on the final netlist | every chain | 4 of 4 chains, longest 860 flops: PASS | 95d9b17, t-rt5 (make signoff) |
| Tile four-state after reset | no unknown control output | flag_nan, flag_ovf known: PASS | 95d9b17, t-rt5 (make signoff) |
| Top scan flush on the final netlist | every chain | 28 of 28 chains (24 through the tiles), longest 1,720 flops: PASS | 95d9b17, p-r6 (make signoff) |
| Top four-state after reset | no unknown control output | seven control outputs known: PASS | 95d9b17, p-r6 (make signoff) |
| Tile sign-off run | SIGNOFF PASS | OPEN: 24 checks pass (routing, DRC and LVS among them); slack (setup -60.6 ps at SS on the read entry port, hold -3.4 ps at FF on two scan links) and electrical (153 slew pins at SS) open; drop 0.167%, power 2.430 mW. In make signoff the same run failed only on record (figures of t-rt4 in runs/signoff.csv) | 95d9b17, t-rt5; whole run with --record at b7dc623 |
| Top setup WNS at placement | about -50 ps or better | +1.8 ps, hold -4.7 ps | 95d9b17, p-r6 |
| Top after the clock tree | timing nearly met | setup -51.0 ps, hold -33.1 ps (3,606 hold buffers) | 95d9b17, p-r6 |
| Top after global route | timing nearly met, no overflow | setup -16.1 ps, hold -11.6 ps, overflow 0 | 95d9b17, p-r6 |
| Top detailed route | no violation | 0 after 7 passes (2,097 s); 0 after 5 passes of the ECO route | 95d9b17, p-r6 |
| Top final, extracted (flow) | setup and hold at least 0 | setup -82.1 ps (scan_in[17] into a tile through eight hold buffers), hold -17.8 ps; 63.0%, SLVT 1.5% | 95d9b17, p-r6 |
| Top sign-off run | SIGNOFF PASS | FAIL in make signoff: 22 checks pass; gatesim and lvs failed only on pending rows that their fixes made stale, record on p-r5b's figures; drc (M7.W.3 twice at the clock pin), slack, clocks, electrical and levels open. Whole run again with --record and the rows rewritten: OPEN, 24 checks pass, open drc, slack, clocks, electrical, levels; clock latency 515 ps, skew 73 ps, port skew 45 ps, clock slew 130.7 ps at TT; power 75.8 mW (62.3 mW in the tiles, at their run's 2.43 mW each, and the SRAMs); drop 1.92% | 95d9b17, p-r6; whole run with --record at b4076ef |
| make signoff from a clean checkout | every step passes | ran every step in 3 h 20 min; a step failed: both levels' sign-off runs (record, stale rows, and the open items), flat-timing; both scan flushes and four-state checks pass | 95d9b17, t-rt5 and p-r6 |
| Flat timing, routed levels | setup and hold at least 0 | func SS -139.5 ps (259 endpoints), func FF hold -17.8 ps (28 endpoints), shift SS +747.6 ps, shift FF hold +3.6 ps | 95d9b17, p-r6 with t-rt5 (make signoff) |
| Top clock tree against the tile | tile flops at the registers' mean | registers 583.8 ps, tile flops 586.6 ps at SS (placement parasitics) | 95d9b17, p-r6 |
| Top SLVT share | at most 32% | 1.5% at final | 95d9b17, p-r6 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile (80 um tiles) | d91957c, p-fp |

Figures not in the table have not been measured yet.

## Open

Every open item is listed in `signoff/pending`; the main ones, all measured
on the make signoff build of 95d9b17 (`runs/make-signoff-first.rst`):

- The top's clock pin is 64 nm wide on M7, which the width table does not
  allow (M7.W.3, two DRC markers). It is one minimum width wide since fb6ca8b,
  checked on a floorplan, not yet routed. Between the straps (5f690a0) it no
  longer shorts to VSS: LVS passes.
- Both levels' ECO repairs on the parasitics of the first route and then
  routes every net again, and the new route moves the figures: the tile went
  from +15.5 ps after repair to -53.4 ps, the top from +10.5 ps before the ECO
  to -82.1 ps.
- The tile misses setup by 60.6 ps at its read entry port, whose select fans
  out to every accumulator entry; the top's side of the same port misses at
  global route too, so the budget cannot be moved to close it. It has 153 slew
  pins at SS.
- The top misses setup by 94.3 ps from its scan inputs into the tiles' scan
  inputs, through hold buffers that the scan ports' budgets call for, hold by
  25.8 ps on column scan links, and has nine clock pins over 60 ps of slew
  (long leaf wires, and the tile clock pins across the band) and 18 slew pins.
- Flat timing misses by 139.5 ps of setup and 17.8 ps of hold, and the stage
  spread is 398.3 ps against 150 ps.
- `make signoff` ran from a clean checkout and failed on the items above.

## RTL freeze

The RTL is frozen at 95d9b17. Its last change gave the tile's latency
assertion the first-reset guard that the top's assertions have: the top's gate
simulation fired it at the first clock edge from random starts, before the
top's reset register reached the tile (sign-off run of p-r5b, gatesim). A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit.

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
(`scripts/check_floorplan.py`). It took 853 s on a clean clone of 79e90f3 on this machine (1,117 s for b4076ef, with a sign-off run beside it).
