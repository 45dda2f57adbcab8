Tile stage balance
==================

The first per-stage slack table of the placed tile (``scripts/stage_slack.tcl``
on the committed RTL of 90af1a3, re-placed with the port budgets of d91957c)
showed a spread of 464 ps. Lane stage 1 had only the exponent work of a few
gates but paid the new 300 ps input budget, lane stage 3 had 434 ps to spare,
and the accumulate loop missed by 29 ps. The loop's worst path started at the
one-hot select register (an x1 flop, 140 ps from its clock), went through the
25-way select, the 58-bit adder and the saturation decision, and ended on the
25-way write into the entries.

The stages were moved in the RTL:

* Booth recoding moved from stage 1 to stage 2, and the partial-product tree
  stops at four rows, so stage 3 does the last two carry-save levels and the
  first alignment step.
* Stage 5 increments byte by byte and decides saturation from the top bits in
  parallel with the increment.
* The loop ends on a result register instead of the 25 entries. The entry takes
  the result one edge later, and a lane whose entry is still in the result
  register takes it through a bypass decided a stage earlier. The saturated
  alternative is formed beside the adder.

=================  ======  ======
Stage (ps)         Before  After
=================  ======  ======
lane 1             38.7    283.6
lane 2             275.3   293.7
lane 3             434.2   266.0
lane 4             310.2   275.7
lane 5             113.4   234.2
merge              192.8   172.4
accumulate loop    -29.4   74.3
spread             463.6   219.4
=================  ======  ======

=========================  ==============  ==============
Figure                     Before          After (ec2ffbc)
=========================  ==============  ==============
Synthesized cells          27,827          32,609
Synthesized area (um2)     3,697           4,247
Flip-flops                 2,864           3,439
Placed utilization         57.7%           63.3%
WNS / TNS, functional      -29.4 / -14,028 +16.0 / 0
=========================  ==============  ==============

Both benches and a 75,000-cycle random comparison against the earlier RTL
passed after every change. The spread is still above the 150 ps aim, and the
loop is what limits it: about 300 ps goes into the select register, its buffer
and the three-level select, and about 410 ps into the adder. The extra flops
cost 396 um2 of placed area, which takes utilization above the 60% that the
core was sized for, though within the floorplan check's 5 points. Stage
slacks move by 30 to 40 ps from one synthesis to the next.
