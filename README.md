# Carballo-FDU

Carballo-FDU is one Fock digestion unit of a quantum-chemistry accelerator. It
sits on the integral ring, forwards every flit from west to east in four
cycles, copies the integral blocks tagged for its own group, and turns each
record into six updates of the lower triangle of the Fock matrix. Twelve
identical tiles (`fdu_tile`, three update lanes each) hold the 300 sums in
56-bit fixed point, and a control top (`fdu_top`) with two 256x128 block
buffers and three 256x64 density copies feeds them and drains the sums. The
kit is ASAP7 and the core clock is 1.0 GHz at SS.

![Placed top: twelve tiles in two rows, the SRAMs and logic in the band](runs/fdu_top_placed.png)

The design is not signed off. The tile is placed, clocked and routed on its
own floorplan, but its detailed route was stopped after five passes with
violations left, so its database, GDS and views are a dirty first pass. The
top is clocked and globally routed on views of the tile's clock tree and has
no detailed route yet. The open items are listed in `signoff/pending` and
under Open below.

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
| Tile cells after the stage balance | planned size 56,000, 1.5 times allowed | 32,609 | ec2ffbc, t-sb1 |
| Top's own cells at synthesis | about 12,000 (planned size 24,000) | 11,199 (flow synthesis, tiles as macros) | d91957c, p-r1 |
| Sustained record rate | at least 490 per 1,000 cycles | 499 | 536da3a, bench `test=workload` |
| Ring latency | at most 4 cycles | 4 | 536da3a, bench `test=workload` |
| Read to accumulate | at most 13 cycles | 10, every update | 80daf3d, `scripts/latency.py` |
| Mutants, tile | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | 536da3a, `signoff run --only mutants` |
| Mutants, top | 26 of 30 and 14 of 20 | 30 of 30, 20 of 20 | cd20056, CI |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 100% (2 unreachable points excluded) | cd20056, CI |
| Tile placed utilization | 60% +/- 5 at placement | 55.8% (59.9% after global-route repair) | 6fd9963, t-rt4 |
| Tile setup WNS at placement, functional mode | about -50 ps or better | +0.4 ps, TNS 0 | 6fd9963, t-rt4 |
| Tile clock tree | built, timing repaired | setup +20.0 ps, hold +9.9 ps | 6fd9963, t-rt4 |
| Tile after global-route repair | timing nearly met, no overflow | setup +7.8 ps, hold +10.0 ps, overflow 0 | 6fd9963, t-rt4 |
| Tile detailed route | no violation | 0 after 7 passes (19 minutes); 0 after each ECO route | 6fd9963, 38d0084, t-rt4 |
| Tile final, extracted (flow) | setup and hold at least 0 | setup +16.2 ps, hold -12.1 ps at FF | 38d0084, t-rt4 |
| Tile final utilization, SLVT | 60%, SLVT at most 32% | 60.0%, 0.4% | 38d0084, t-rt4 |
| Tile clock latency and skew (sign-off) | clock slew at most 60 ps | latency 258 ps, skew 51 ps, port skew 27 ps, clock slew 58.6 ps | 38d0084, t-rt4 |
| Stage spread, flat on the routed levels | at most 150 ps | 403.5 ps (issue +390.8 ps, density write -12.7 ps, accumulate loop +16.8 ps) | 38d0084, p-r4 with t-rt4 |
| Tile scan flush on the final netlist | every chain | 4 of 4 chains, longest 860 flops: PASS | 38d0084, t-rt4 |
| Tile four-state after reset | no unknown control output | flag_nan, flag_ovf known: PASS | 38d0084, t-rt4 |
| Tile sign-off run | SIGNOFF PASS | OPEN: 24 checks pass (routing, DRC and LVS among them); slack (hold -22.8 ps at SS, one scan link) and electrical (28 slew pins at SS) open; drop 0.128%, power 2.428 mW | 38d0084, t-rt4 |
| Top setup WNS at placement | about -50 ps or better | +2.3 ps (clock-tree views of the tile) | f587275, p-r3 |
| Top after the clock tree | timing nearly met | setup -30.8 ps, hold -17.1 ps | 6fd9963, p-r4 |
| Top after global route | timing nearly met, no overflow | setup -13.0 ps, hold -5.8 ps, overflow 0 (resistance-aware, no repair) | 6fd9963, p-r4 |
| Top detailed route | no violation | 9,495, 6,400, 7,600 after passes 0 to 2; stopped and kept | 27775af, p-r4 |
| Top final, extracted (flow) | setup and hold at least 0 | setup -19.7 ps, hold -16.9 ps; 63.0%, SLVT 1.5% | 38d0084, p-r4 |
| Top sign-off run | SIGNOFF PASS | FAIL: 15 checks pass; gatesim, equiv, rtl, structure, macros, routing, power, ir, drc, lvs, slack, clocks, electrical fail; clock skew 120 ps, port skew 46 ps | 38d0084, p-r4 |
| Flat timing, routed levels | setup and hold at least 0 | func SS -39.4 ps (120 endpoints), func FF hold -16.7 ps, shift FF hold -11.0 ps, shift SS +799.6 ps | 38d0084, p-r4 with t-rt4 |
| Top clock tree against the tile | tile flops at the registers' mean | registers 615.7 ps, tile flops 614.2 ps at SS | f587275, p-r3 |
| Top SLVT share | at most 32% | 1.5% at final | 38d0084, p-r4 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile (80 um tiles) | d91957c, p-fp |

Figures not in the table have not been measured yet.

## Open

Every open item is listed in `signoff/pending`; the main ones:

- The top's detailed route does not converge (7,600 violations after three
  passes, most on M5 to M7 in the middle of the band), so the top's routing,
  DRC and LVS fail, and its timing has had no repair on routed parasitics
  (`runs/route-convergence.rst`).
- The top's clock-tree script can hang an SRAM's clock pin on a gated leaf; in
  run p-r4 three SRAMs are clocked through gates, which changes the function.
  The top's synthesized netlist also fails gate simulation from non-zero
  register starts; this has not been diagnosed.
- The top of p-r4 was placed on views of the tile's clock-tree database, whose
  LEF differs from the routed tile's, and the merged GDS places the tiles away
  from their database places.
- The tile's sign-off run is OPEN on one scan-link hold miss (-22.8 ps at SS)
  and 28 slew pins; the flow repairs hold at FF alone.
- The top's scan flush and four-state check have not run on its final
  netlist. The stage spread is 403.5 ps against 150 ps.
- `make signoff` has not been run from a clean checkout. RTL freeze is not
  declared: the top's gate-level failure may call for RTL changes.
- The routed pictures need ImageMagick's `convert` (`make tile-image`).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD, Yosys
(with read_slang), Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts found through `$FLOW_HOME`.

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the bench,
coverage and mutants at both levels through `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement of the tile,
`signoff run --early` on the placed tile and on the top's synthesized netlist
with views of the placed tile, and the floorplan and scan check
(`scripts/check_floorplan.py`). It took 826 s on a clean clone of 7f6f36f on this machine.
