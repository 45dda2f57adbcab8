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

The design is not signed off. Both levels are placed on their designed
floorplans with the full RTL, and the tile's clock tree is built. Neither
level has been routed to a GDS yet, so no whole `signoff run` has been made.
The open items are listed in `signoff/pending` and under Open below.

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
| Tile setup WNS at placement, functional mode | about -50 ps or better | +16.0 ps (-16.6 ps on scan_en with the enable released) | ec2ffbc, t-sb1; cd20056, t-ci |
| Tile stage spread at placement | at most 150 ps | 219.4 ps (loop +74.3 ps) | ec2ffbc, t-sb1 |
| Tile placed utilization | 60% | 63.3% | cd20056, t-ci |
| Tile SLVT share | at most 32% | 0.5% | cd20056, t-ci |
| Tile clock tree | built, timing repaired | setup +0.1 ps, hold +10.0 ps at placement-level extraction | cd20056, t-cts2 |
| Top setup WNS at placement | about -50 ps or better | -146.1 ps, all on scan_en into the tiles; +4.6 ps on the worst reported functional path | fa517bf, p-r2 |
| Top SLVT share | at most 32% | 0.2% | fa517bf, p-r2 |
| Top static drop at the floorplan | at most 2% per rail (tile 1%) | 0.60% VDD, 0.74% VSS with 8 mW per tile | d91957c, p-fp |

Figures not in the table have not been measured yet.

## Open

- Neither level is routed. The tile's detailed routing of t-gr2 was still
  converging (24,288 violations after the first pass, 10,215 after the
  second) when the work stopped, at 67% utilization.
- The tile's stage spread is 219 ps against 150 ps. The accumulate loop limits
  it.
- The top's functional SDC still releases `scan_en`, so its placement misses on
  the scan enable into the tiles. The tile already holds it low in its
  functional mode and times it in the shift mode.
- Flat timing across the levels, the per-stage table of the flat design, the
  clone list, the routed scan flush and the full sign-off runs are not made yet.
- `scripts/four_state.py` passes on the tile's flags; the top's netlist check
  ran before `drain_last` got its reset and has not been repeated.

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
(`scripts/check_floorplan.py`). It took 1,108 s on this machine.
