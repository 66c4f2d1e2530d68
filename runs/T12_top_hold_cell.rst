T12: a hold cell out of the adc_valid input
===========================================

Flow of the commit that adds this record, on the partition of run L8; only the
fix stage and what follows it ran again (``make top-final top-gds top-picture
TOP_THREADS=8``).

Cause. T11's flat timing across the hierarchy missed by 0.019 ns in func and
bist at slow on one path, ``adc_valid`` into the cloned clock gate of
``u_adc_capture``. Its input delay counts from ``u_lane0``'s ``in_guard``
register, whose clock arrives about 0.2 ns later flat than the partition's
timing model gives, so the top's own timing had the path at +0.189 ns. The
input carried a hold delay cell, ``hold9030`` (dlygate4sd3_1), of 0.63 ns at
slow, which the hold repair had placed before the routed clocks. Flat, the
hold slack through it at fast was +0.627 ns::

    flat, fast, min through hold9030/X:   0.627   slack (MET)
    flat, slow, max through hold9030/X:  -0.019   slack (VIOLATED)

Fix. The fix stage takes out a hold delay cell on a path within 0.25 ns of
setup at slow where the hold slack at fast through it, less its own delay
there, stays above 0.15 ns, judged with the test ports free so that the scan
paths count too. On T11 one cell qualified::

    fix: hold cell hold9030 out: setup 0.183 ns, hold 0.512 ns with 0.238 ns of its own
    fix: 1 hold cells taken out

==========================================  ========  ========
figure                                      T11       T12
==========================================  ========  ========
flat setup, func and bist at slow (ns)      -0.019    +0.046
flat hold, worst of every mode at fast      +0.012    +0.012
own extraction, setup slow / hold fast      +0.046    +0.046
                                            +0.051    +0.052
==========================================  ========  ========

``signoff run signoff/warthog_imc.toml -j 10 --record`` on T12 ends in
SIGNOFF PASS, 30 checks: setup +0.046 ns, hold +0.052 ns, power 246.81 mW, IR
4.86 mV on VDD and 5.40 mV on VSS at the workload's power, DRC in 1,007 s and
LVS in 836 s. The project's own checks on T12: flat timing in every mode at
both corners, sample-domain skew 0.580 ns at slow and 0.347 ns at fast, scan
shift through the eight chains, BIST from AHB-Lite on all 11 SRAMs, layout,
pin order, shared GDS cell names and size (42,531 cells at the top): pass.

Flat IR at 1.25 times the measured power is T11's, 6.00 mV on VDD and 6.57 mV
on VSS. ``make ir-hotspots`` finds a fourth spot on the top's VDD map in the
strip's north rows, (840, 280) to (880, 300) um, 5.76 mV at exactly 1.50
times the mean, beside T11's three; ``ir_hotspots_strip`` lists all four.

The stricter antenna deck on T12's merged GDS passes (9 gates between 200 and
220, none over), and ``make handoff HANDOFF_RUN=L8-T12`` with ``make
check-handoff`` reads all 30 hand-off files back. ``signoff run --release`` on
both levels, each in an output folder of its own, ends in SIGNOFF PASS: 30
checks on L8 and 31 on T12; a release run of over 10,000 cells leaves out the
kit's extra rule groups.
