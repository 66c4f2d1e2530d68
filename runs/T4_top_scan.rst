T4: top with scan chains, a clock-tree trial and the SRAMs re-arranged
======================================================================

Flow of commit e8c391f on the RTL of commit 8e9eecc, with the partition's
routed views (run L4), 4 threads. The top's flops are swapped for scan flops
at the floorplan and stitched by location after global placement. Every
stage now scales each corner's wire capacitance as sign-off does (1.12 at
slow, 0.88 at fast), which runs T2 and T3 did not.

Scan stitching::

    scan: 107 clk_fabric and 3089 clk_sample flops of the top's own
    scan: chain 0 has 1900 flops, 400 of the top's own, 1 lockup latches
    scan: chain 7 has 1900 flops, 396 of the top's own, 0 lockup latches

All eight chains hold 1,900 flops (the partitions' chain 7 has 376 flops
and the others 375). The top's logic grew to 24,628 cells (392,152 um2) with
the scan flops, so the column is 815.5 um and the die 4675.68 x 1728.72 um
(2.70:1).

Placement on the first scan floorplan (SRAMs 0 and 1 still facing across
80 um) ended at -0.628 ns for clk_sample at slow (34 endpoints) and met
clk_fabric, against -0.275 ns in T3 without the corner capacitance.

Clock-tree trial on that placement, slow corner, before any repair. The
clock_tree_synthesis defaults with 100 um between buffers give the register
tree 17 to 18 levels over the 4.7 mm die:

===========================  ================  ================
sample-domain sinks          100 um buffers    300 um buffers
===========================  ================  ================
top registers                4.216 to 5.667    3.525 to 4.890
partitions' registers        4.471 to 4.891    3.849 to 4.194
average SRAM clock pins      4.554 to 4.606    4.070 to 4.139
spread                       1.451 ns          1.365 ns
===========================  ================  ================

The partitions' registers count from their clock pin plus the 1.872 ns mean
insertion of the partition's own tree. The builder balances the partitions
against the registers through their Liberty insertion delay, but not the
gated branches against the free ones: the average store alone spreads by
0.92 ns. After the 100 um tree, clk_sample stood at -4.077 ns setup and
-0.704 ns hold at slow and clk_fabric at -4.190 ns; that run was stopped
before repair. -balance_levels changed nothing. The flow now builds with
300 um between buffers; the spread is still over twice the 0.6 ns allowed
across the hierarchy, and an own trunk that taps the gated branches at equal
depth is the next step.

The first global route of T2 put its overflow inside the 80 um channel
between the facing SRAMs 0 and 1 and at its mouth: 346 nets a macro, about
220 of them signals. SRAM 2 now stands back to back with SRAM 1, so the
channel is 307.2 um and the band east of SRAM 2 142 um. Standing 1 um apart,
the two SRAMs' grid halos overlapped and the grid generator left SRAM 2's
VDDARRAY! unconnected (PSM-0069 at placement), so they now stand 10 um apart
with the rows between them removed (PDN-0179 otherwise).

Placement on that floorplan, slow corner, flow constraints::

    gplace: clk_sample setup WNS -6.410 ns, TNS -3204.730 ns, 3091 failing endpoints (slow)
    repair: clk_sample setup WNS -2.105 ns, TNS -79.724 ns, 257 failing endpoints (slow)
    place: clk_sample setup WNS -1.229 ns, TNS -3.384 ns, 5 failing endpoints (slow)
    place: clk_fabric setup WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints (slow)

The five failing endpoints start at the ``test_mode`` port, which the flow's
constraints leave free so that shift paths get hold repair, and end in the
average store (``staging``, the collars' ``dout_q``). Sign-off's modes hold
``test_mode`` at a constant, so these paths are not timed there; the func
mode's own figure at placement was not measured. The global-route trial of T2 (flow/warthog_imc/groute.tcl of commit
774c813, 8 threads) on this placement::

    Total          1734996        558302           32.18%             3 /  1 / 125
    groute: overflow markers, strip 0, SRAM channel mouths 7, elsewhere 117
    groute: Metal3 at the cut west of the column, 219 nets on 356 usable tracks (62%, limit 60%)
    groute: Metal5 at the cut west of the column, 379 nets on 604 usable tracks (63%, limit 60%)

The overflow fell from 2,750 to 125. What is left lies over SRAMs 1 and 2
(doc/images/top_placed.png), where only Metal5 passes. Without repair and
with ideal clocks, clk_sample reads -7.216 ns on the global-route
parasitics, again from the test_mode port, and clk_fabric +0.013 ns. No
clock tree, route or GDS of the top exists yet.
