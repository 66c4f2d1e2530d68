T2: top placement and global route at the widened column
========================================================

Commit bc9606c, with a copy of the partition's early views whose clock was
taken as ideal (the early views carry an unbuffered clock net of 4.78 pF,
which made every port path fail by about 8 ns). Die 4551.84 x 1721.16 um
(2.64:1), channels 28.32 um, centre column 691.7 um, strip 302.4 um.

====================================  ================  ==============  ========
point                                 clk_sample WNS    TNS             failing
====================================  ================  ==============  ========
after global placement                -1.103 ns         -166.6 ns       380
after repair                          -0.331 ns         -8.2 ns         80
after detailed placement              -1.147 ns         -45.8 ns        96
global-route parasitics               -1.12 ns          ..              ..
====================================  ================  ==============  ========

clk_fabric meets (+0.784 ns with global-route parasitics). Recovery on the
resets meets with +0.19 ns. The failing paths are logic depth: about 65
cells from ``u_regs.cfg_gain`` and the average store's bypass select through
the average update (``u_avg_store`` target and new_fields) and the combiner's
step shift, inverse transform and saturation (``u_combiner`` scaled).
Detailed placement costs 0.6 to 0.8 ns each time, with moves under 21 um, and
a second repair pass did not recover it.

The global route overflows by 2,750 (Metal2 259, Metal3 1,021, Metal4 777,
Metal5 693): none in the strip, 270 markers at the SRAM channel mouths and
1,969 elsewhere, mostly inside the column. At the cut west of the column the
long nets take 72% of the Metal3 and 62% of the Metal5 tracks, over the
target of 60%.

The fix for the timing goes into the RTL: the gain scaling and the dither
values move to the cycles between the beat registers and the compute stage,
which have slack, and the combiner's step shift moves into its transform
register, so that no edge number changes. The column's congestion is open.
