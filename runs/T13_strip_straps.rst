T13: VDD straps in the strip's north rows
=========================================

Trials of the top on the partition of run L8, synthesis of T12 reused, each in
a build folder of its own. The grid script ``power.tcl`` sources a new stage,
``strip_straps.tcl``, after pdngen; nothing else changed against T12. T13's
script is the one that commit 2144e0f brought to main for run T15, and its
last ECO ran with the fix of commit 1c6a21c. The trial branch that held it is
not kept, so the commits 2ce0167 and 516b76f named below are not in the
repository. T13a and T13b ran earlier forms of the script, which the list
below describes. None of the three is adopted on its own.

Cause
-----

By the plan's rule four hot spots stay on the top's VDD map in T12, all in the
strip's north rows under the partitions (6.07 mV worst at 1.25 times the
power, 1.58 times the mean). The strip draws 31.4 mW at the workload's power,
and 17.6 mW of it lies within 35 um of the partitions' south edges: 13.3 mW in
2,299 buffers (the spine's and those that drive the partitions' inputs) and
4.2 mW in 602 clock cells. There the rails reach TopMetal1 through via stacks
60 um apart, each of 14 cuts a level, about 6.4 ohm from Metal1 to TopMetal1.
The stack under the worst tile carries 0.123 mA at 1.25 times, 1.1 times the
99th percentile, so it alone drops about 0.8 mV. The feed from the north taps
is not the limit there.

A routed ECO cannot add the stacks. In T12's routed top only 158 of 1,475
places for a stack in those rows are clear of other nets' metal on Metal2 to
Metal5 by 0.3 um, and none under the east half of lane 0. The straps must be
drawn before routing, and each stack then blocks 5.7 um of Metal2 and Metal4
tracks at its rail.

Estimate
--------

The straps drawn onto T12's routed database (its wires ignored) and solved by
``scripts/flat_ir.sh``, at 1.25 times the power, VDD, the top's cells of the
flat map:

===============================================  =========  =========================
grid                                             worst      hot spots by the 12 mV rule
===============================================  =========  =========================
T12                                              6.00 mV    4 (threshold 5.62 mV)
straps between all strip pairs, both rails       5.55 mV    ..
the same, within 30 um of the partitions         5.57 mV    ..
VDD only, kept out from lane 1's to lane 2's     5.57 mV    0 (threshold 5.61 mV)
middle (T13)
===============================================  =========  =========================

The drop falls by 0.43 mV where the spots are, which clears them on this map
by 0.04 mV only.

Trials
------

- T13a: a TopMetal1 pair halfway between each two strip pairs, within 30 um of
  the partitions, 112 straps and 1,008 stacks, at 4 threads. The first global
  route overflowed 1,279 times; 342 of the strip's markers were vertical, at
  y 240 to 280 um, where only the VSS stacks lay. VSS has no hot spot, so it
  was dropped.
- T13b: VDD straps along the whole strip, 56 straps and 392 stacks, at 8
  threads. The first route overflowed 24 times (17 in the strip, under the
  column's east side and lane 2). After the placement repair the whole route
  stopped with GRT-0232 (congestion too high).
- T13: VDD straps kept out from the middle of lane 1 to the middle of lane 2,
  where the spine's long nets converge on the column, 42 straps and 294
  stacks. First route 15 overflow (12 in the strip, at x 2800 to 3200 um,
  where no strap lies), none after repair, setup -0.889 ns at global route
  (T12: -0.772). The long nets at the cut west of the column: Metal3 287 and
  Metal5 367 nets on the same 356 and 604 usable tracks (T12: 277 and 384).
  Routed with no violation, setup -1.210 ns at slow after detailed routing
  (T12: -0.530).

The second ECO pass then stopped::

    [ERROR ODB-0440] Attempt to connect iterm wire5439/A to a null net
    Error: eco.tcl, 85 ODB-0440

``buffer_slow_drivers`` named its long-wire buffers from 1 in every pass, so in
the second pass the first name existed already, no cell or net was made, and
the loads were hung on a null net. T12's second pass buffered no long wire and
never met it. Commit 1c6a21c numbers the buffers after the earlier pass's and
stops on a name that exists; T12's ``7_eco``, ``7_eco2`` and ``final`` DEFs
rebuild byte for byte with it.

T13 again from its routed database with that fix (ECO, fix and reports at 6
threads): the first pass buffered 13 long wires, the second 1, and the fix
stage 21 SRAM outputs, and took out 3 hold cells. Own extraction of the final
database:

============================  ============  ===========
figure                        T12           T13
============================  ============  ===========
clk_sample setup, slow        +0.046 ns     +0.143 ns
clk_sample hold, slow         ..            +0.026 ns
clk_sample hold, fast         +0.052 ns     +0.051 ns
VDD worst, own map, 1.25x     6.07 mV       6.00 mV
VDD mean, own map, 1.25x      3.84 mV       3.95 mV
hot spots by the rule         4 (54 tiles)  1 (1 tile)
VSS worst, own map, 1.25x     6.75 mV       6.94 mV
power                         246.81 mW     249.29 mW
============================  ============  ===========

The map is the sign-off command's (``signoff run --only power,ir`` on T13's
final database), read by ``scripts/ir_hotspots.py`` with the top's 12 mV
share. One tile stays hot, under lane 3 at (4120, 280) um, 6.00 mV against
5.92 mV (1.52 times the mean), beside a long-wire buffer. The estimate on
T12's placement had promised 0.43 mV; with T13's own placement the worst fell
by 0.07 mV only, because the buffers of the north rows moved with the new
grid and gathered at other stacks.

Result
------

Not adopted. T13 has no whole sign-off run, no GDS and none of the own checks,
and one hot tile stays. It shows that the straps route when kept out of the
middle and that timing holds, but not that they clear the spots: the drop
there follows where the placer puts the north rows' buffers more than the
stack pitch. The next step is to spread those buffers over more rows (a
placement density limit in the rows under the partitions' pin edges) together
with these straps. The strip's hot spots stay open (``ir_hotspots_strip``).

Not run on T13: the whole sign-off run, GDS, DRC, LVS, flat timing, skew, scan,
BIST and the other own checks.
