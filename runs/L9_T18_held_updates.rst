L9, T18 and T19: both levels again for the held updates and the bridge's ready
===============================================================================

The tap store now keeps a second waiting update, and the bridge launches only
on a ready value seen from the sample side (RTL of commit 6eda6e7). Both levels
were built again from the RTL with ``make signoff``, each time from a fresh
clone placed beside the locked limits, at 10 threads for the partition and 8
for the top. R4 ran on an empty build folder. R5 ran on a copy of R4's build,
so that only the stages whose inputs changed ran again (the partition's ECO,
views and GDS, and the top from placement on), and R6 on R5's build (the
top from its fix stage on).

Partition outline (L9a)
-----------------------

The first partition run, at the floorplan's growth estimate of 1.2, made the
die 937.92 x 1406.16 um, and the partition's sign-off failed its area goal::

    floorplan: core (1.20 x 403385 + 186361) / 0.52 = 1289274 um2, 927.1 x 1390.7 um
    floorplan: core 927.36 x 1391.04 um, die 937.92 x 1406.16 um
    fail die_area_um2: 1.3189e+06 (at most 1.316e+06)

The held-update register added 2,622 um2 of cells with scan (403,385 against
L8's 400,763 um2). The top's floorplan then took a 60.48 um TopMetal1 pitch
and 29.76 um channels, for a die 4707.84 um wide, 8,138,000 um2 against the
goal of 8,090,000 um2. Routed, L9a grew its cells with scan by 19.3% (L8:
19.2%). L9a's sign-off also failed gatesim, because the bench run
``pend_states`` expected zero outputs from the taps of the state loaded at
reset, which it had not written, and from a random power-up those taps hold
any value (the testbench now writes them, commit 4e372b5). The run was
stopped during the top's flow. The flow now uses the measured 1.192, which
gives back L8's outline and the top's 60 um pitch (commit 9fc4929)::

    floorplan: core (1.19 x 403385 + 186361) / 0.52 = 1283068 um2, 924.9 x 1387.3 um
    floorplan: core 924.96 x 1391.04 um, die 935.52 x 1406.16 um

Release run R4 (L9b, T18a)
--------------------------

``make signoff`` on commit 9fc4929 ran in 116 minutes and ended in
``make_signoff: FAIL (antenna_strict_lane flat_timing antenna_strict)``. Both
sign-off runs passed (30 checks on the partition, 31 on the top), as did every
other own check but ``top_aspect``, which is listed as open.

- The stricter antenna deck read two gates of the tap SRAM over 220 on the
  partition's GDS (the top's run reads the same two once, in the partition's
  coordinates)::

      antenna_strict: gate at (78.63, 1009.70) um: ratio 266.7, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
      antenna_strict: gate at (78.63, 986.75) um: ratio 258.4, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

  They lie in ``u_tap_store.u_sram_tap0`` beside ``A_ADDR[4]``'s gate of run
  L6, on ``A_ADDR[5]`` and ``A_ADDR[7]``, each with about 170 um of Metal4
  and 90 um of Metal5 from its wire buffer, whose driver joins only above
  Metal4. Both pins now take a diode in the partition's ECO
  (``flow/imc_lane/sram_pin_diodes.txt``).
- Flat timing across the hierarchy missed setup by 0.006 ns at slow on one
  path, ``adc_valid`` into the capture clock gate, in the func and bist
  modes. The top's own sign-off, on the partition's views, gave that path
  0.19 ns, because the input budget counts from the mean clock arrival, which
  the flat netlist places 0.2 ns later with the partitions' inner sinks. A
  ``dlygate4sd3`` from hold repair took 0.63 ns of the path. The fix stage's
  rule that takes such a cell out needs 0.15 ns of hold left without it,
  which this one lacked. A second rule now gives a hold cell on a path within
  0.25 ns of setup the fastest delay master that keeps 0.15 ns of hold
  (commit ae3eccd).

Release run R5 (L9, T18)
------------------------

``make signoff`` on commit ae3eccd, in a fresh clone with a copy of R4's
build, ran in 94 minutes (the partition's ECO, views and GDS, then the top
from placement) and ended in ``make_signoff: FAIL (flat_timing)``. Both
sign-off runs end in SIGNOFF PASS (30 checks on the partition, 31 on the
top), and every other stage passes but ``top_aspect``, which stays open.

The diodes cleared the partition's two gates::

    eco: diode sram_pin_diode_2 on net10096 beside u_tap_store.u_sram_tap0.u_macro/A_ADDR[5] at (145.93, 1010.11) um
    eco: diode sram_pin_diode_3 on net10099 beside u_tap_store.u_sram_tap0.u_macro/A_ADDR[7] at (145.93, 989.71) um
    antenna_strict: 4 gates over the deck's limit, 0 over 220, 31 rules read
    ANTENNA_STRICT PASS

The fix stage's new rule gave two hold cells on the average store's update
path a faster master, but not the one on ``adc_valid``, whose hold at fast by
the partition's views would have fallen under 0.15 ns::

    fix: 0 hold cells taken out
    fix: hold cell hold9188 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1: setup 0.248 to 0.573 ns, hold 0.285 to 0.160 ns
    fix: hold cell hold10171 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd2_1: setup 0.192 to 0.528 ns, hold 0.297 to 0.167 ns
    flat_timing: func slow setup: WNS -0.006 ns, TNS -0.006 ns, 1 of 47616 endpoints failing
      top         -0.006 ns  adc_valid -> clone_1_u_adc_capture.u_gate.u_cell/GATE

The top's own worst setup rose from +0.045 to +0.076 ns. Flat timing still
misses by 0.006 ns on ``adc_valid``, in the func and bist modes at slow, and
was closed in T19 (below).

Fix stage for adc_valid (T19, R6)
---------------------------------

The fix stage now lets a hold cell right behind an input port keep 0.05 ns of
hold at fast, instead of 0.15 ns, when it takes a faster master (commit
ecbce04). The port's budget counts from the mean clock arrival, which flat
timing places later than the views at fast as well, so flat timing gives that
path more hold than the top's analysis. ``make signoff`` on ecbce04 (run R6,
in the clone and build of R5) ran the top from the fix stage on::

    fix: hold cell hold9265 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1: setup 0.193 to 0.591 ns, hold 0.226 to 0.074 ns
    flat_timing: func slow setup: WNS 0.076 ns, TNS 0.000 ns, 0 of 47616 endpoints failing
    flat_timing: func fast hold: WNS 0.010 ns, TNS 0.000 ns, 0 of 47513 endpoints failing
    flat_timing: PASS

R6 ended in ``make_signoff: OPEN (top_aspect)`` after 55 minutes. T19 is handed off.

Figures
-------

==============================  ============  ============  ============  ============
figure                          L8, T17       L9b, T18a     L9, T18       L9, T19
==============================  ============  ============  ============  ============
partition setup at slow (ns)    +0.182        +0.073        +0.073        +0.073
partition hold at fast (ns)     +0.012        +0.039        +0.038        +0.038
partition cells (um2)           477,712       480,032       480,043       480,043
partition utilization           51.6%         51.8%         51.8%         51.8%
top setup at slow (ns)          +0.130        +0.045        +0.076        +0.076
top hold at fast (ns)           +0.033        +0.010        +0.010        +0.010
flat setup at slow (ns)         +0.130        -0.006        -0.006        +0.076
flat hold at fast (ns)          +0.005        +0.010        +0.010        +0.010
sample skew, slow, fast (ns)    0.479, 0.351  0.459, 0.291  0.459, 0.291  0.459, 0.291
top power (mW)                  247.84        246.77        246.77        246.77
flat IR at 1.25, VDD, VSS (mV)  5.54, 6.50    5.53, 6.43    5.53, 6.43    5.53, 6.43
top VDD hot-spot margin (mV)    +0.16         +0.16         +0.16         +0.16
strict antenna, gates over 220  0             2             0             0
==============================  ============  ============  ============  ============

Setup and hold are sign-off's, flat figures ``make flat-timing``'s, skew
``make sample-skew``'s.

The clone's ``runs/signoff.csv`` was renewed with ``signoff run --record``
(placement, routing, power, slack and bench figures of L9 and T18) before the
hand-off step ran, so R5's hand-off manifest names the commit as
``ae3eccd-dirty``. That file is the only difference, and it is committed with
this record. T19's figures equal T18's there, so R6 needed no new record.

Not run
-------

The kit's extra DRC rule groups over the whole merged top were not run, as in
every release. R5 and R6 started from R4's build, so their unchanged stages
are R4's and were not run again from an empty folder.
