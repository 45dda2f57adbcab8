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
| Tile placed utilization | 60% +/- 5 at placement | 55.8% (59.5% after global-route repair) | f587275, t-rt3 |
| Tile setup WNS at placement, functional mode | about -50 ps or better | +0.2 ps, TNS 0 | f587275, t-rt3 |
| Tile clock tree | built, timing repaired | setup +4.4 ps, hold +10.0 ps | f587275, t-rt3 |
| Tile after global-route repair | timing nearly met, no overflow | setup +0.7 ps, hold +5.4 ps, overflow 0 | f587275, t-rt3 |
| Tile detailed route | no violation | does not converge: 63 to 567 from pass 12 to 20, stopped; five-pass route 1,051 | f587275, t-rt3; db9a67c, t-rt3c |
| Tile final, extracted (flow) | setup and hold at least 0 | setup -64.4 ps (TNS -1,473), hold +3.0 ps | db9a67c, t-rt3c |
| Tile final utilization, SLVT | 60%, SLVT at most 32% | 59.5%, 0.4% | db9a67c, t-rt3c |
| Tile clock insertion and skew at SS | none set | 192.6 to 275.4 ps at the flops, 82.8 ps between them | db9a67c, t-rt3c |
| Tile stage spread at placement | at most 150 ps | 219.4 ps (loop +74.3 ps) | ec2ffbc, t-sb1 |
| Tile scan flush on the final netlist | every chain | 4 of 4 chains, longest 860 flops: PASS | db9a67c, t-rt3c |
| Tile four-state after reset | no unknown control output | flag_nan, flag_ovf known: PASS | db9a67c, t-rt3c |
| Tile sign-off run | SIGNOFF PASS | FAIL: 21 checks pass; routing, DRC, LVS, slack (-59.3 ps), electrical (102 slew pins) fail; drop 0.089%, power 2.385 mW | db9a67c, t-rt3c |
| Top setup WNS at placement | about -50 ps or better | +2.3 ps (clock-tree views of the tile) | f587275, p-r3 |
| Top after global-route repair | timing nearly met, no overflow | setup -106.4 ps, hold -35.7 ps, overflow 0 | f587275, p-r3 |
| Top clock tree against the tile | tile flops at the registers' mean | registers 615.7 ps, tile flops 614.2 ps at SS | f587275, p-r3 |
| Top SLVT share | at most 32% | 1.7% after global-route repair | f587275, p-r3 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile (80 um tiles) | d91957c, p-fp |

Figures not in the table have not been measured yet.

## Open

- The tile's detailed route does not converge on M2 to M5 at 59.5%
  utilization. After the core grew to 89.64 um it came down to 63 violations
  by its 15th pass and then moved between 63 and 567, mostly on M2. The files
  that the tile's sign-off run read come from a route stopped after five
  passes, so its routing, DRC and LVS fail on those markers, and its slew and
  setup misses (-59 ps at SS on the accumulator read path) are from that route
  without an ECO.
- The top has no detailed route. On views of the tile's clock tree it reaches
  -106.4 ps setup and -35.7 ps hold after global-route repair, on the density
  write gate's enable, the broadcast from the decode registers to the column
  registers, and the hold of the tile inputs at FF (`runs/top-trial-route.rst`).
- Flat timing, the flat per-stage table and the clone list are written
  (`flow/flat.mk`) and fail on their bad-input cases (`make flat-selftest`),
  but have not run on routed levels. The top's scan flush and four-state check
  have not run on a routed top netlist.
- The tile's stage spread is 219 ps against 150 ps. The accumulate loop limits
  it.
- `make signoff` has not been run from a clean checkout.
- RTL freeze is not declared. The top's misses on the density write gate's
  enable and on the column broadcast may call for RTL changes.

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
(`scripts/check_floorplan.py`). It took 943 s on a clean clone on this machine.
