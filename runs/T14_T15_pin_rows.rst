T14 and T15: the strip's pin rows spread and fed
================================================

Trials of the top on the partition of run L8, synthesis and floorplan of T12
reused, each in a build folder of its own. T14 spreads the cells of the rows
under the partitions' pin edges. T15 spreads them and adds T13's VDD straps
there. T14 ran at 6 threads and T15 at 8, the count of the hand-off. T15's
flow is commit feccb7f (T14's is 2144e0f without ``strip_straps.tcl``).
Neither is adopted, and commit f6962a9 takes their flow changes back.

Cause
-----

On T12's sign-off map the worst VDD pins are a row of ``sg13g2_buf_8``
long-wire buffers, about 10 uW each, at y = 287 um under lane 0's pin edge
(``wire6732`` and its neighbours, 6.07 mV at 1.25 times the power). The
repair puts the buffers that drive the partitions' inputs next to those pins,
so within 36 um of the partitions' south edges the buffers, delay cells and
clock cells fill the third to ninth rows under the edge to 90 to 100% where
the pins gather. Along x = 580 to 640 um the strip's drop is 4.89 mV in its
southern rows and 5.89 mV in those rows (T12's estimate below): the last
1.0 mV is dropped in the rails and via stacks of the crowded rows. The
segment currents agree: the stack under the worst tile carries 1.1 to 1.4
times the 99th percentile, the straps about half of it. VSS has the same
cluster (6.75 mV at ``wire5978``, 0.17 mV under its threshold). T13's straps
alone halved the stack pitch but left the cells packed, and one tile stayed
hot.

Both trials pad every buffer, inverter, delay cell and clock cell in those
rows by half its width on either side at each legalization up to global
route (``flow/warthog_imc/spread.tcl``), so that the rows' current spreads
over about twice as many rails and stacks. T15 also draws T13's 42 VDD
TopMetal1 straps with 294 via stacks halfway between the strip's straps
within 30 um of the partitions, out of the strip's middle.

Estimate before routing
-----------------------

``scripts/ir_estimate.sh`` fills the global-route database's rows as
detailed routing does, gives each cell the power of the same instance in
T12's sign-off table, or else the mean of its name pattern or cell, solves
the flat grid at 1.25 times the power and applies the rule of doc/plan.rst
(Power) to the top's cells. It applies the rule with the flat share (24 mV)
and with the top grid's own share (12 mV), which stands in for the sign-off
map of the top until the top is routed. On T12's own global-route database
it finds the three spots of T12's sign-off map at the same places, 0.40 mV
over the threshold against 0.31 mV on the sign-off map, and the ECO moved
T12's flat worst by 0.11 mV (5.89 to 6.00 mV). An attempt is carried to
routing only with at least 0.25 mV to spare on both rails under both shares.

============================  =========  =========  =========
figure at global route        T12        T14        T15
============================  =========  =========  =========
VDD worst, estimate           5.89 mV    5.30 mV    5.12 mV
VDD threshold, 12 mV share    5.49 mV    5.31 mV    5.42 mV
VDD margin                    -0.40 mV   +0.01 mV   +0.30 mV
VSS worst, estimate           6.45 mV    5.83 mV    5.97 mV
VSS threshold, 12 mV share    6.51 mV    6.33 mV    6.49 mV
VSS margin                    +0.07 mV   +0.50 mV   +0.52 mV
setup at slow                 -0.772 ns  -0.489 ns  -0.891 ns
first route overflow          0          0          0
Metal3 nets at the cut        277        283        279
Metal5 nets at the cut        384        386        365
============================  =========  =========  =========

The cut is the one west of the column, on 356 usable Metal3 and 604 Metal5
tracks. Spreading took the north rows' worst VDD pin down by 0.59 mV, but
the mean fell with it and T14 kept only 0.01 mV to the threshold, so it was
not routed. With the straps the strip's southern rows also drop less (4.58
against 4.89 mV at x = 580 to 640 um) and the crowded rows lie only 0.30 mV
above them. T15's worst VDD pin moved to the strip's west end (x = 10.6 um),
beyond the first strap, where no cell draws current. T15 was routed.

The first T14 run stopped in global route on the placement check::

    [WARNING DPL-0011] Padding check failed (1).
     clkdelay_541
    [ERROR DPL-0033] detailed placement checks failed.

Antenna repair puts its diodes beside the pins without the padding. The
global-route stage now takes the padding off before antenna repair; both
trials' global routes above ran with that.

Routing T15
-----------

Detailed routing ended with no violation at -0.525 ns of setup (T12:
-0.530 ns). The first ECO pass then stopped in the shift mode's hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_27686_/Y'.

The hold repair was made to hold such a net and run again (it held 2 nets).
The second pass then stopped in setup repair on a net that the first pass
had changed::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34104_/X' and net '_02749_' at grid (1983600, 241200): found route to 1 pins, expected 2

Running that repair again crashed (segmentation fault). With the second
pass sizing and swapping only, and a repair that meets RSZ-0074 keeping its
work without a second run, the ECO and fix stages ended with no router
violation (commit feccb7f).

Result
------

============================================  ============  ============
figure                                        T12           T15
============================================  ============  ============
VDD worst, top's sign-off map, 1.25x          6.07 mV       5.64 mV
VDD threshold (1.5 times the mean)            5.76 mV       5.85 mV
hot spots, top's map, VDD and VSS             4 and 0       0 and 0
VSS margin, top's map                         +0.17 mV      +0.41 mV
VDD and VSS margin, flat map                  -0.00, +0.10  +0.48, +0.31
sign-off IR drop, VDD and VSS                 4.86, 5.40    4.51, 5.31 mV
power                                         246.81 mW     248.46 mW
setup at slow, sign-off                       +0.046 ns     +0.059 ns
hold at fast, sign-off                        +0.052 ns     +0.045 ns
flat timing, setup and hold                   +0.046,       +0.059,
                                              +0.012 ns     +0.010 ns
sample-domain skew, slow and fast             0.580,        0.681,
                                              0.347 ns      0.320 ns
cell area                                     632,509 um2   646,195 um2
============================================  ============  ============

The top's map is the sign-off command's (``signoff run`` on T15's final
database) and the flat map is ``scripts/flat_ir.sh``'s, both read by
``make ir-hotspots``, which passes on T15: every strip spot is cleared, on
both rails and both maps. Sign-off of the whole top passed every check but
``record``, whose figures were then T12's (cell area and wire length moved
by 2.2% and 2.5%); ``signoff run --record`` renewed them.

The sample tree's spread across the hierarchy fails::

    sample_skew: slow: all 15115 sinks from 3.913 ns at u_adc_capture.bc_valid$_DFF_PN0_/CLK to 4.594 ns at u_avg_store.target_low[88]$_DFF_PN0_/CLK, skew 0.681 ns
    sample_skew: slow: skew 0.681 ns against 0.6 ns

The first ECO pass balances the sample leaves, but it left the leaf of
``u_adc_capture.bc_valid``, a capture register in the padded rows, 0.630 ns
ahead of the latest sink by its own estimate (T12: 0.551 ns, led by
``u_tune.tune_load``), and the second pass does not balance. T15 is
therefore not adopted. The next step is to balance that leaf as well, in the
second pass or with a delay cell of its own, and to check the capture
input's hold with it.

Also run on T15, each passing: flat timing of every mode, scan shift through
the top's chains, BIST from AHB-Lite on all 11 SRAMs, the layout, GDS-cell and
pin-order checks, the size report (43,498 cells at the top, 16,823 of them
buffers and delay cells) and the stricter antenna deck on the merged top (13
gates over the deck's limit, none over 220). ``make check-aspect`` fails at
2.70:1, as on T12. Not run on T15: ``signoff run --release``, the hand-off
views and a rebuild from a fresh clone.
