A1 and A2: the top at 2.5:1 within the same area
================================================

Trials on copies of the top's floorplan scripts at commit d4f5993 (``plan.tcl``,
``floorplan.tcl`` and ``macros.tcl`` changed; the power grid, clock tree and
the partition of run L7 as in T10), 4 threads, synthesis of T10 reused. Neither
is adopted, and the top keeps T10's outline. The trials' scripts are not
committed.

Cause read in T1, T2 and T5. At the plan's proportions (T1, 2.47:1) the column
could not hold the average store and the combiner, which spilled into the strip
and pushed the strip's nets over the partitions. SRAMs facing each other across
a narrow channel (T2) or facing a pocket open only to the south (T5) overflowed
at their pin edges. T10's column of 815.5 um holds its logic and lets SRAM 2
lie across its north end, with every pin edge facing the open middle.

At 2.5:1 within 8,090,000 um2 the die is 4495.68 x 1796.76 um and the column
635.5 um, narrower than an average SRAM is long (784.48 um). All three SRAMs
must then stand upright, and they take 356 um of the column's width over 784
of its 1406 um height. The strip grows by 68 um along the whole width, which
does not make up for the 180 um of column lost.

- A1: SRAMs 0 and 1 hang from the north edge at the column's sides, facing each
  other across 398 um; SRAM 2 stands on the south end in the middle, pins east.
  The placer put the column's logic at its south end and in the strip, where
  SRAM 2 split it.
- A2, from A1's congestion (x 2100 to 2300 um, y 400 to 600 um, around SRAM 2
  and over lane 2) and placement: the column's south middle kept clear, SRAMs 0
  and 1 on the south end at the sides, SRAM 2 hanging from the north in the
  middle. SRAMs 0 and 1 then stood between the lanes' inner pins and the column,
  and about 205,000 um2 of column logic went into the strip.

==========================  =======================  ===================  ===================
figure                      T10 floorplan            A1                   A2
==========================  =======================  ===================  ===================
outline (um)                4675.68 x 1728.72        4495.68 x 1796.76    4495.68 x 1796.76
ratio, area (um2)           2.70:1, 8,082,923        2.50:1, 8,077,658    2.50:1, 8,077,658
column, strip (um)          815.5, 302.4             635.5, 370.4         635.5, 370.4
placed WNS (ns)             -0.309                   +0.059               -0.304
WNS after the tree (ns)     -0.702                   -0.876               -1.102
global route, flow's        0 overflow after repair  not ended in 41 min  not ended in 18.5 min
overflow without rip-up     2,979                    12,658               16,832
==========================  =======================  ===================  ===================

The flow's global route of A1 and A2 was stopped (against about 3 minutes for
T10's floorplan at 8 threads); the overflow without rip-up rounds comes from a
short global route of each placed and clock-tree database, the same measure
for all three. Holding T10's column at 2.5:1 would need a die of about
4675.68 x 1870 um (8.74 mm2), 8% over the area goal, so the outline stays at
2.70:1 and ``top_aspect`` stands in ``signoff/pending`` with these attempts.
