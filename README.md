# Carballo-FDU

Carballo-FDU is one Fock digestion unit of a quantum-chemistry accelerator. It
sits on the integral ring, forwards every flit from west to east in four
cycles, copies the integral blocks tagged for its own group, and turns each
record into six updates of the lower triangle of the Fock matrix. Twelve
identical tiles (`fdu_tile`, three update lanes each) hold the 300 sums in
56-bit fixed point, and a control top (`fdu_top`) with two 256x128 block
buffers and three 256x64 density copies feeds them and drains the sums. The
kit is ASAP7 and the core clock is 1.0 GHz at SS.

The design is not signed off. Both levels are at the stages given in the
table below, and the open items are listed in `signoff/pending` and
`tb/pending`.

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
| Tile cells at synthesis | about 28,000 (planned size 56,000) | 27,827 | eb20761, t-r4 |
| Lanes per tile | 2 or 3, nearest 28,000 cells | 3 (two lanes: 20,462 cells) | eb20761, t-syn2 |
| Top's own cells at synthesis | about 12,000 (planned size 24,000) | 7,977 (Yosys, tile as a black box) | 17c2880, top RTL synthesis |
| Sustained record rate | at least 490 per 1,000 cycles | 499 | 17c2880, bench `test=workload` |
| Ring latency | at most 4 cycles | 4 | 17c2880, bench `test=workload` |
| Read to accumulate | at most 13 cycles | 10 | 80daf3d, `scripts/latency.py` |
| Tile setup WNS at placement | about -50 ps or better | -4.7 ps | eb20761, t-r4 |
| Tile placed utilization | 60% | 57.7% | eb20761, t-r4 |
| Tile SLVT share | at most 32% | 1.2% | eb20761, t-r4 |

Figures not in the table have not been measured yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from it counts as signed off. The flow uses OpenROAD, Yosys
(with read_slang), Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts found through `$FLOW_HOME`.

## Test command

```
make ci
```

`.ci/run` installs what the checks use and calls it. It runs the bench at both
levels through `signoff run --only lock,design,bench`, the flow through
placement of the tile, `signoff run --early` on the placed tile and on the
top, and the floorplan check.
