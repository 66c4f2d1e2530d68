A3: the top at 2.60:1 with a column of 722.88 um
================================================

Trial on copies of the top's floorplan scripts at commit 6194fbe (``plan.tcl``,
``floorplan.tcl``, ``macros.tcl`` and ``power.tcl`` changed), in a build folder
of its own, with T12's synthesis and the partition of run L8 reused and 4
threads for every stage. It ran through placement, the clock trees and the
first global route. It is not adopted, the top keeps T10's outline, and the
trial's scripts are not committed.

Outline
-------

Within the area goal of 8,090,000 um2 the aspect rule of 2.5:1 within 0.1
allows a width of about 4,586 um, which leaves about 726 um for the column
beside the four partitions with their channels (3,840 um) and the core
margins. The trial's floorplan takes the outline from these two bounds instead
of from the column's logic. For each strip height in whole rows of 3.78 um it
finds the widest die within both, on the 0.48 um site grid across and the
0.42 um grid up, and it keeps the strip that gives the widest column. At 89
rows the aspect limit binds, and a 90th row would let the area bind and narrow
the column to 719.52 um::

    floorplan: column logic 375345 um2, 781.2 um of column needed at density 0.55
    floorplan: centre column 722.88 um, strip 336.42 um (89 rows)
    floorplan: die 4583.04 x 1762.74 um, aspect 2.6000, area 8078708 um2 (goal 8090000)

The ratio is 2.59996:1, and the strip is 34 um taller along the whole width.
With its channel the column is 747.36 um, not a whole number of 60 um
TopMetal1 pitches, so the trial's grid starts a second set of pairs east of
the column's middle from the east channels, and every channel keeps its pair.
On whole pitches the column would be 695.52 um.

Placement of the SRAMs
----------------------

The column is narrower than an average SRAM is long (784.48 um), so all three
stand upright and take 356.3 um of its width. A1's SRAM 2 stood on the
column's south end, split the column's logic and pushed it into the strip,
with the worst congestion around that SRAM. A2's SRAMs 0 and 1 on the south
end stood between the lanes' inner pins and the column. T2 and T5 overflowed
where pin edges faced each other across 80 um or faced a pocket open to the
south only. A3 therefore keeps the south end of the column open across its
whole width and stands every SRAM in the north part:

- SRAMs 0 and 1 hang from the north edge at the column's west and east sides,
  pins facing inward as in T10, 621.6 um clear of the partitions' south edge.
- SRAM 2 stands between them, its pins facing SRAM 1 across 220.1 um and its
  back 146.2 um from SRAM 0's pins. Its south end is 459.9 um above the
  partitions' south edge and its north end 161.8 um short of the north edge,
  so that the logic in front of SRAM 0 reaches SRAM 2's pins round either end.

With three upright SRAMs side by side one pin edge must face another SRAM's
back, so the wider band takes the two facing pin edges.

Results
-------

T12 is T10's floorplan on the partition of run L8. Its databases were measured
here, read only, with the same commands as A3's.

=================================  =================  ===================  ====================
figure                             T10 (record)       T12 (measured here)  A3
=================================  =================  ===================  ====================
outline (um)                       4675.68 x 1728.72  the same             4583.04 x 1762.74
ratio                              2.70:1             2.70:1               2.60:1
area after snapping (um2)          8,082,923          8,082,923            8,078,708
column, strip (um)                 815.5, 302.4       815.5, 302.4         722.88, 336.42
placed WNS (ns)                    -0.309             -0.309               -0.264
WNS after the tree (ns)            -0.702             -0.576               -0.358
overflow without rip-up            2,979              3,156                5,654
worst layer without rip-up         ..                 Metal4, 1,477        Metal3, 2,023
flow's first route (30 rounds)     ..                 0                    69
its setup repair, first pass (ns)  ..                 -1.435 to -0.040     -2.943 to -2.275
flow's global route                0, -0.947 ns       0, -0.772 ns         stopped after 29 min
=================================  =================  ===================  ====================

A3 does not route as well as T10's floorplan. By the placement estimate it
times better, but without rip-up it overflows 1.8 times as much as T12 (A1
and A2: 4.2 and 5.7 times T10). The largest share, 2,023, is on Metal3. The
worst tiles lie at the column's south-east mouth, where channel 2 meets the
strip at lane 2's inner pins (x 2650 to 2800 um, y 300 to 500 um), and next
across SRAM 2, where only Metal5 crosses the macro (x 2250 to 2300 um, y 850
to 1200 um). T12's worst tiles lie at the south end of SRAM 1's pin edge
(x 2600 to 2650 um, y 750 to 850 um), on the vertical layers. The flow's own
first route left overflow where T12 left none::

    groute: first route, total overflow 69
    groute: overflow markers, strip 51, SRAM channel mouths 0, elsewhere 7
    groute: Metal3 at the cut west of the column, 343 nets on 396 usable tracks (87%, limit 60%)
    groute: Metal5 at the cut west of the column, 410 nets on 673 usable tracks (61%, limit 60%)

Of the 58 markers, 47 lie in the strip's north rows under lane 2's inner third
(x 2660 to 3025 um, y 260 to 345 um), 4 in the strip under lane 1's east end
and 7 over SRAMs 2 and 1. At the same cut T12 has 277 nets on 356 Metal3
tracks (78%) and 384 on 604 Metal5 tracks (64%), so on Metal3 the taller
strip gained 40 tracks and 66 nets.

The cause is the column's logic, which the floorplan sizes at 781.2 um of
column and which does not fit in 722.88 um beside three upright SRAMs. After
placement, 231,189 um2 of cells from units other than the strip's lie below
the partitions' south edge (T12: 180,292), 136,684 um2 of them beyond the
column's width (T12: 81,024). The average store's ``target_shifted``
registers span x 1954 to 3329 um and y 42 to 1013 um (T12: 2001 to 2667 um
and 412 to 1062 um). The placement's first setup repair already ended further
off than T12's::

    repair: clk_sample setup WNS -1.174 ns, TNS -255.215 ns, 493 failing endpoints (slow)

against -0.182 ns and 3 endpoints in T12. On the first route's wires the setup
repair started from -2.943 ns with 689 failing endpoints (T12: -1.435 ns, 510)
and its first pass ended at -2.275 ns with 530 (T12: -0.040 ns with 4), worst
at ``u_avg_store.target_shifted[199]``. The stage was stopped in its second
repair pass after 29 minutes and wrote no database.

Measures
--------

The placed WNS and the WNS after the tree are clk_sample setup at slow in the
functional mode (``test_mode`` and ``scan_en`` at 0) from placement
parasitics, with ideal clocks on ``3_place.odb`` and propagated clocks on
``4_cts.odb``. The overflow without rip-up is the total of the router's
congestion table from one global route of ``4_cts.odb`` with the top's signal
layers and layer adjustments (``routing.tcl``) and
``global_route -congestion_iterations 0 -allow_congestion``, without the
flow's diodes, in one thread. It takes 3 s. The measure gives T10's recorded
-0.309 ns on T12's ``3_place.odb`` and the flow's own -0.576 ns on its
``4_cts.odb``, but 3,156 overflow against the 2,979 that A1 and A2 recorded
for T10's floorplan, so A3 is compared with 3,156. In A3's congestion report
one clock net (``clknet_0_u_avg_store.scaled_clk``), routed across lane 2's
south-west corner, takes 200 in each of 11 blocked gcells. The figure used is
the table's total.

Not run: the rest of the flow's global route (repair, antenna diodes and the
second route), detailed routing, extraction, hold on routed wires, the IR
estimate of the two-set TopMetal1 grid and sign-off. Every A3 figure above
rests on placement or global-route estimates.
