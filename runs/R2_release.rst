R2: release 1.1, ``make signoff`` from a fresh clone
====================================================

``make signoff`` ran on commit f6962a9 from a fresh clone of main placed
beside the locked limits, so that the sign-off command's lock check ran,
with an empty build folder linked under ``/var/cache``, at 10 threads for the
partition and 8 for the top (the counts of L8 and T12). It rebuilt both levels
from the RTL to GDS, signed them off, ran every own check and built and read
back the hand-off views. It ended in ``make_signoff: OPEN (ir_hotspots
top_aspect)`` after 118 minutes.

Two earlier tries were stopped by hand. The one on commit d401174 carried run
T15's flow, and was stopped when T15 missed the sample skew; the one before,
on 31a0186, would have failed the sign-off command's ``record`` check, since
its recorded figures were still T12's.

The rebuilt databases equal the handed-off ones byte for byte: the
partition's ``9_grid.def``, ``9_eco.v``, ``8_route.def`` and fast Liberty view
are those of L8, and the top's ``5_groute.def``, ``6_route.def``,
``7_eco.def``, ``7_eco2.def``, ``final.def`` and ``final.v`` those of T12.
Every figure of L8 and T12 is therefore also the release's.

===================  =================  =======
stage                verdict            minutes
===================  =================  =======
lane_flow            PASS               20
signoff_imc_lane     SIGNOFF PASS       21
top_flow             PASS               60
signoff_warthog_imc  SIGNOFF PASS       15
four_state           PASS               0
read_modify_write    PASS               0
scan_lane            PASS               1
scan_top             PASS               3
bist                 PASS               3
antenna_strict_lane  PASS               7
flat_timing          PASS               3
sample_skew          PASS               2
flat_ir              PASS               3
ir_hotspots          OPEN (row listed)  0
top_aspect           OPEN (row listed)  0
layout               PASS               0
pin_order            PASS               0
gds_cells            PASS               0
size                 PASS               0
handoff              PASS               3
handoff_read_back    PASS               1
antenna_strict       PASS               23
===================  =================  =======

The partition's sign-off runs beside the top's flow, and the two antenna runs
beside the other checks, so the stage times add up to more than the whole
run. From the logs::

    SIGNOFF PASS imc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing: PASS
    sample_skew: slow: skew 0.580 ns against 0.6 ns
    flat_ir: VSS: flat drop 6.57 mV (0.55% of 1.2 V) against 24.0 mV
    ir_hotspots: warthog_imc VDD: 4 hot spots; margin of the worst pin -0.31 mV to the threshold
    check_aspect: FAIL: 2.70:1 lies 0.20 from 2.5:1, beyond 0.1
    make_signoff: 118 minutes in all, 10 threads for the partition, 8 for the top
    make_signoff: OPEN (ir_hotspots top_aspect)

``signoff run --release`` on the same build, each with a folder of its own
beside the one that ``make signoff`` uses::

    SIGNOFF PASS imc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 31 passed; not applicable: frozen, rebuilt, faults

In the fresh clone beside the locked limits the lock check passed on both
levels, where release 1.0's clone had found none (run R1).
