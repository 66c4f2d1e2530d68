L8: the partition's grid widened against its hot spot
=====================================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc, 10
threads (``make lane-views lane-gds NUM_CORES=10``).

Cause. On L7's own map at 1.25 times the power-virus power the partition has
one hot spot by the rule of the plan (Power): the south middle, 778 tiles of
20 um from (100, 0) to (700, 740) um, worst 4.04 mV on VDD and 4.00 mV on VSS,
2.1 times the partition's mean drop. The drop rises steadily from the north
feed to the south edge, so it is the TopMetal1 straps' own resistance that
carries the dense middle columns' current (2.94 ohm a strap along the
height). The via stacks there carry 2.9 times the partition's 99th percentile
of stack current, the straps 1.3 times. The partition routes no signal on
TopMetal1, so the straps went from 10 to 16 um of every 40 um. Metal5 ties
across the rows, which the grid generator had refused (PDN-0179), now join the
TopMetal1 straps of each net every seventh row, drawn after the generator.

What failed on the way, each run from the placement on:

=====  ===================================================  ===============================
try    change                                               result
=====  ===================================================  ===============================
L8a    16 um straps, 2.8 um ties every 25.2 um              global route -0.223 ns: an
                                                            xnor2_1 at 1.1 ns of slew on
                                                            the tap bypass path
L8b    first setup repair after global route may change     -0.183 ns: removing the pass's
       a cell's footprint                                   buffer chains took it from
                                                            -0.080 to -1.132 ns
L8c    the pass's buffer chains kept                        global route -0.010 ns; routed
                                                            -0.489 ns, a chain of buf_1 on
                                                            the BIST data of tap SRAM 1
L8d    ECO buffers every stage slower than 0.45 ns of       +0.138 ns setup, +0.018 ns hold;
       slew on the paths short of setup                     LVS short of VDD with VSS
L8e    ties 1.6 um wide in the middle of a row, clear of    global route -0.141 ns (one
       every Metal5 shape of the grid by 0.5 um             nand3_1 at 1.35 ns of slew)
L8f    global-route floor -0.2 ns, since the ECO repairs    global route -0.141 ns, routed
       such stages                                          -0.054 ns; ECO +0.181 ns; one
                                                            net at 2.75 ns of slew in
                                                            sign-off (limit 2.507 ns)
L8g    ECO also buffers every driver slower than 1.5 ns     sign-off DRC: TV1.a, TV1.b and
                                                            M5.b at x = 136 um, where a 16 um
                                                            strap crosses SRAM 0's halo
L8     a grid clean-up stage on the routed database         SIGNOFF PASS
       removes the 39 rail via stacks that pdngen laid on
       that sliver, onto the SRAM grid's landing vias
=====  ===================================================  ===============================

L8d's ties, 2.8 um wide, crossed the Metal5 pads of the rail via stacks under
the other net's straps: the sign-off's LVS found VDD shorted to VSS. A tie is
now 1.6 um wide along the middle of a row, 0.78 um from the pads, and keeps
0.5 um from every Metal5 shape the generator drew; a query of the grid finds
no Metal5 of the other net within 0.21 um of a tie (1,089 before).

The ties take 7% of the Metal5 capacity, of which routing uses 6.8%::

    L7: Metal5 Horizontal 354926 original, 289203 derated; final usage 6.43%
    L8: Metal5 Horizontal 330573 original, 269979 derated; final usage 6.80%

Result. Global route without overflow at -0.141 ns (one nand3_1 at 1.35 ns of
slew on the tap bypass path); detailed route without router violations at
-0.054 ns. The ECO buffered 6 stages, 2 on paths short of setup and 4 drivers
slower than 1.5 ns (the worst 2.75 ns), and routed again without violations.
31,449 cells, 477,712 um2, 51.6% of the core. Own extraction: setup +0.182 ns
at slow, hold +0.013 ns at fast.

=========================================  ===========  ===========
figure at 1.25 times the power             L7           L8
=========================================  ===========  ===========
worst drop VDD / VSS (mV)                  4.04 / 4.00  2.83 / 2.69
mean drop VDD / VSS (mV)                   1.94 / 1.89  1.25 / 1.21
hot spots by the rule                      1 / 1        0 / 0
99th percentile via stack current (mA)     0.051        0.039
sign-off IR at the workload's power (mV)   3.23         2.26
setup at slow, hold at fast (ns)           +0.030       +0.182
                                           +0.038       +0.013
=========================================  ===========  ===========

By the rule's ratio alone the south middle would still count (its drop is
2.3 times the lower mean), but it now stays under a quarter of the
partition's 12 mV share, which the rule also asks; its tiles are the same
place, cooler by 30%.

L8g's sign-off DRC marked 45 TV1.a, 89 TV1.b and 5 M5.b violations, all at
x = 135 to 137 um beside tap SRAM 0. The VSS strap from 121.76 to 137.76 um
crosses the SRAM's halo edge at 134.06 um; pdngen laid its rail via stacks on
the 3.7 um sliver outside the halo, where the SRAM grid's landing via arrays
also stand, and the cuts and Metal5 pads of the two collided. The new stage
``flow/imc_lane/grid_fix.tcl`` (``9_grid``) removes every rail via stack whose
Metal5 or TopVia1 shapes come within 0.42 um of another stack's or a Metal5
wire: 39 stacks, all of VSS at x = 136.08 um. It touches special wires only,
so the netlist, the SPEF and the views stay those of the ECO.

``signoff run signoff/imc_lane.toml -j 6 --record`` on L8 ends in SIGNOFF
PASS, 29 checks: setup +0.182 ns, hold +0.012 ns, power 46.25 mW, IR 2.26 mV
on VDD and 2.16 mV on VSS at the workload's power, DRC with the extra rule
groups in 1,268 s. The stricter antenna deck (``make
check-antenna-strict-lane``, run on L8g's GDS, which differs from L8's only in
those 39 supply via stacks) passes: 5 gates between 200 and 220, the worst
210.8, none over 220. Scan shift through the partition's eight chains (375 and
376 flops) passes on L8's netlist.
