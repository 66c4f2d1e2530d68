T1: top global route at the plan's proportions
==============================================

The top was placed and globally routed with the partition's early abstract,
a centre column of 572 um and a south strip of 245.7 um, the plan's
proportions scaled to the partition's real size.

::

    groute: Metal3 at the cut west of the column, 356 nets on 288 usable tracks (124%, limit 60%)
    groute: Metal5 at the cut west of the column, 507 nets on 490 usable tracks (104%, limit 60%)
    groute: overflow markers, strip 456, SRAM channel mouths 585, elsewhere 7740

Total overflow was 10,467. The top's own logic came out of synthesis at
22,303 cells, 1.6 times the estimate of 14,000, almost all of it the average
store (12,251 cells with synthesis buffers) and the combiner (8,907), which
sit in the centre column. The column could not hold them at the plan's width,
the placer spilled them into the strip, and the router then pushed strip nets
across the partitions, where the top has no signal layers.

The column was widened to hold its logic at 55% density plus 20% for repair
(691.7 um), and the strip was raised to 302.4 um, which the track count alone
sets at 244.7 um for 472 long nets. Run T2 followed.
