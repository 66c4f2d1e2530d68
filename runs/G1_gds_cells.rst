G1: GDS cell names and the wire ends in the sign-off's merged layout
====================================================================

Streamed by ``flow/common/stream.py`` from T10's final DEF and L7's ECO DEF, and
checked by ``make check-gds-cells`` and the kit's DRC deck with its extra rule
groups on windows of the merged top.

The first suspect for the M4.d markers of T5 was a cell name that the top's and
the partition's GDS both define with different contents. It is not the cause.
T10's four layouts (top, partition, standard cells, SRAM) share 209 cell names,
and each is defined alike::

    check_gds_cells: 253 cell names, 209 of them in more than one file
    check_gds_cells: PASS, 209 shared cell names, each defined alike in every file

The sign-off's merged layout holds the signed-off partition as a black box. It
keeps only the partition's metal within 3 um of the top's, and no cuts. It
merges each metal before it chooses, and that merge keeps shapes with different
properties apart. The router's wires carry their net name, and the via cells'
shapes carry none, so at the ``mem_wdata[27]`` pin it keeps the Metal4 wire end
and leaves out the pads of the Via3 and Via4 stack::

    merged as stored: (714.62,2.37;714.62,2.94;714.82,2.94;714.82,2.37) 0.1140 um2
    merged without properties: (714.62,2.37;...;714.82,2.37) 0.1459 um2

The merged copies of T6 and T10 hold four such ends, at the same pin stack of
the partition's south edge:

=========  ====================  ==============  =====
partition  top (um)              net             rule
=========  ====================  ==============  =====
0          724.80, 312.615       mem_wdata[27]   M4.d
1          1684.80, 312.615      mem_wdata[27]   M4.d
3          3950.88, 312.615      mem_wdata[27]   M4.d
3          3922.365, 311.22      mem_wdata[15]   M3.d
=========  ====================  ==============  =====

This is a fault of the sign-off command's merge, listed in ``signoff/pending``
as ``merged_layout_cut``. The top's sign-off DRC runs without the extra rule
groups, so no check fails on it.

The writer now names its via cells after the design (``imc_lane_VIA_*``,
``warthog_imc_VIA_*``). Before, the top's stream took its own definitions for
five via cells that the partition's GDS also holds; they were alike in T10, so
nothing was lost, but an integrator's merge by name could take one level's via
for the other's. An XOR of the flattened layouts, old writer against new, is
empty on all 34 layers of the partition and all 38 of the top, and every label
is unchanged. ``make check-gds-cells`` fails when the top's GDS and the
partition's come from different streams::

    error: imc_lane has different definitions ... instances differ
    check_gds_cells: FAIL, 1 of 190 shared cell names have different definitions

The kit's deck with its extra rule groups (flat, no density, 3 processes), on
100 x 100 um windows; markers within 2 um of a window's edge come from the clip
and are left out:

=============================  ==========================  =======
window                         markers away from the edge  time
=============================  ==========================  =======
sign-off copy, partition 0     M4.d at the wire end        41 s
sign-off copy, partition 1     M4.d at the wire end        41 s
sign-off copy, partition 3     M4.d and M3.d at the ends   39 s
merged top, partition 0        none                        44 s
merged top, partition 1        none                        46 s
merged top, partition 3        none                        45 s
=============================  ==========================  =======

Not run: the extra rule groups over the whole merged top.
