R3: release 1.2, ``make signoff`` from a fresh clone
====================================================

``make signoff`` ran on commit 4a48835 from a fresh clone of main placed
beside the locked limits, so that the sign-off command's lock check ran,
with an empty build folder linked under ``/var/cache``, at 10 threads for the
partition and 8 for the top (the counts of L8 and T17). It rebuilt both levels
from the RTL to GDS, signed them off, ran every own check and built and read
back the hand-off views. It ended in ``make_signoff: OPEN (top_aspect)`` after 142
minutes.

The rebuilt databases equal the signed-off ones: the top's ``5_groute.def``,
``6_route.def``, ``7_eco.def``, ``7_eco2.def``, ``final.def`` and ``final.v``
are T17's byte for byte, and the partition is L8's, as in R2. Every figure of
L8 and T17 is therefore also the release's.

===================  =================  =======
stage                verdict            minutes
===================  =================  =======
lane_flow            PASS               27
signoff_imc_lane     SIGNOFF PASS       22
top_flow             PASS               76
signoff_warthog_imc  SIGNOFF PASS       15
four_state           PASS               0
read_modify_write    PASS               0
scan_lane            PASS               1
scan_top             PASS               3
bist                 PASS               3
antenna_strict_lane  PASS               8
flat_timing          PASS               4
sample_skew          PASS               2
flat_ir              PASS               4
ir_hotspots          PASS               0
top_aspect           OPEN (row listed)  0
layout               PASS               0
pin_order            PASS               0
gds_cells            PASS               0
size                 PASS               0
handoff              PASS               4
handoff_read_back    PASS               1
antenna_strict       PASS               24
===================  =================  =======

The partition's sign-off runs beside the top's flow, and the two antenna runs
beside the other checks, so the stage times add up to more than the whole
run. During the run the machine also ran T17's own checks and CI at a lower
priority. From the logs::

    SIGNOFF PASS imc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 31 passed; not applicable: frozen, rebuilt, faults
    flat_timing: PASS
    sample_skew: slow: skew 0.479 ns against 0.6 ns
    sample_skew: fast: skew 0.351 ns against 0.6 ns
    flat_ir: VSS: flat drop 6.50 mV (0.54% of 1.2 V) against 24.0 mV
    ir_hotspots: warthog_imc VDD: 0 hot spots; margin of the worst pin +0.16 mV to the threshold
    antenna_strict: 8 gates over the deck's limit, 0 over 220, 31 rules read
    check_aspect: FAIL: 2.70:1 lies 0.20 from 2.5:1, beyond 0.1
    make_signoff: 142 minutes in all, 10 threads for the partition, 8 for the top
    make_signoff: OPEN (top_aspect)

``signoff run --release`` on the same build, each with a folder of its own
beside the one that ``make signoff`` uses::

    SIGNOFF PASS imc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 31 passed; not applicable: frozen, rebuilt, faults

The run took 24 minutes longer than R2, mostly in the partition's flow and
the top's, which shared the machine with those checks.

The lock check passed on both levels in the clone beside the locked limits.
