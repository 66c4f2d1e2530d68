R1: release 1.0, ``make signoff`` from a fresh clone
====================================================

``make signoff`` ran on commit 2869a52 from a fresh clone of main, with an
empty build folder linked under ``/var/cache``, at 10 threads for the
partition and 8 for the top (the counts of L8 and T12). It rebuilt both levels
from the RTL to GDS, the ECO, grid and fix stages included, signed them off,
ran every own check and built and read back the hand-off views. It ended in
PASS after 128 minutes.

The first try, on commit 0c75302, stopped in the top's global route after 20
minutes. The router writes its congestion report only where a route
overflows, and ``groute.tcl`` opened the report of the repaired route to count
the overflow at the partitions' pin edges. In the working build that file was
left from an earlier run, so T11 and T12 read a stale report (their logs count
four strip markers that the fresh route does not have; the database is not
affected). Commit 2869a52 deletes the reports before each route and accepts a
missing report only without overflow.

The rebuilt databases equal the handed-off ones byte for byte: the
partition's ``9_grid.def``, ``9_eco.v``, ``8_route.def`` and fast Liberty view
are those of L8, and the top's ``5_groute.def``, ``6_route.def``,
``final.def`` and ``final.v`` those of T12. Every figure of L8 and T12 is
therefore also the release's.

===========================  ==================  =======
stage                        verdict             minutes
===========================  ==================  =======
lane_flow                    PASS                26
signoff_imc_lane             SIGNOFF PASS        24
top_flow                     PASS                68
signoff_warthog_imc          SIGNOFF PASS        14
four_state                   PASS                0
read_modify_write            PASS                0
scan_lane                    PASS                1
scan_top                     PASS                3
bist                         PASS                2
antenna_strict_lane          PASS                6
flat_timing                  PASS                3
sample_skew                  PASS                2
flat_ir                      PASS                3
ir_hotspots                  PASS                0
layout                       PASS                0
pin_order                    PASS                0
gds_cells                    PASS                0
size                         PASS                0
handoff                      PASS                3
handoff_read_back            PASS                1
antenna_strict               PASS                20
===========================  ==================  =======

The partition's sign-off runs beside the top's flow, and the two antenna runs
beside the other checks, so the stage times add up to more than the 128
minutes. From the logs::

    SIGNOFF PASS imc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 30 passed; not applicable: lock, frozen, rebuilt, faults
    flat_timing: PASS
    sample_skew: slow: skew 0.580 ns against 0.6 ns
    flat_ir: VSS: flat drop 6.57 mV (0.55% of 1.2 V) against 24.0 mV
    BIST_NETLIST PASS
    check_handoff: 30 files read back, PASS
    make_signoff: PASS

``signoff run --release`` on the same build, each level in an output folder of
its own::

    SIGNOFF PASS imc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS warthog_imc: 30 passed; not applicable: lock, frozen, rebuilt, faults

In a fresh clone the sign-off command finds no locked limits to compare, so
its ``lock`` check is not applicable there. ``signoff lock`` in the working
checkout, on the same locked files, ends in LOCK PASS.

Not run in the release: the kit's extra DRC rule groups over the whole top
(a release run of over 10,000 cells leaves them out; the partition's runs
keep them).
