G2: the sign-off's merged layout, tried again with signoff 1.6d
===============================================================

Record G1 found that the sign-off command's merged top, with the kit's extra
DRC rule groups on, marked M4.d and M3.d at four wire ends of the partitions'
south pins, because its cut of the partition kept the router's wire without
the via pads on it. This run repeats that check on T12's layout (equal to
release 1.0's) with signoff 1.6d: ``signoff run --only drc`` on a copy of
the top's configuration with ``extra_rules = true``, in an output folder of
its own.

The command's merged copy (``drc/checked.gds``) now keeps the wire and its
pads as one shape. At ``mem_wdata[27]`` of partition 0 the merged Metal4 there
is one polygon of 10.31 um2, where G1's copy had a lone 0.114 um2 stub.

The kit's deck with its extra rule groups (flat, no density, 3 processes) on
100 x 100 um windows of that copy around the four points of G1; markers within
2 um of a window's edge come from the clip and are left out:

========================  ==========================  =======
window                    markers away from the edge  time
========================  ==========================  =======
partition 0, 724.80 um    none                        44 s
partition 1, 1684.80 um   none                        47 s
partition 3, 3936.0 um    none (both points)          45 s
G1's copy, partition 0    M4.d at (724.80, 312.615)   (G1)
========================  ==========================  =======

The same parsing of G1's window still reports its M4.d marker, so the
comparison is seen to fail on the old copy.

The extra rule groups over the whole merged top ran on one thread and had not
ended after 300 minutes, with no line in their log, when the run
was stopped. That run is not complete, so the top's extra rule groups over its
whole area are not run. The fault of the command's cut is no longer seen, so
``merged_layout_cut`` is taken out of ``signoff/pending``. The top's sign-off
DRC keeps ``extra_rules = false``, as a release run of over 10,000 cells does.
