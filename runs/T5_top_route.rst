T5: the top routed, with its ECO and its first whole sign-off run
=================================================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc and the
partition of run L6, 8 threads for the top's stages. Each stage below ran
once as written unless noted.

Floorplan
---------

The first global routes of this run overflowed by 155, 117 of it over SRAMs 1
and 2: with SRAM 2 back to back with SRAM 1 (run T4), the band east of SRAM 2
was open only to the south. An SRAM blocks Metal1 to Metal4 and its grid's via
stacks cut Metal5, so the nets from that band, and the tie cells that global
placement had left behind SRAM 2 for SRAM 1's pins, crossed the SRAMs. SRAMs 0
and 1 now stand upright at the column's west and east sides, facing each other
across 578 um, and SRAM 2 lies across the column's north end, facing south over
a 40.4 um pin channel, with Metal5 pairs under TopMetal1 crossing its upright
Metal4 supply pins. Tie cells of macro pins go beside their pins after global
placement. The die and the taps are unchanged.

Clock tree
----------

The builder hangs some registers and the SRAMs' clock pins on inner nets of
the tree, and leaves gated and free branches apart. The tree stage now puts
such sinks behind leaf buffers (34), then delays each early leaf by delay
cells ahead of its driver, towards the arrival that all but the latest 2% of
the leaves reach (3.775 ns at slow, 1,154 cells in all, before and after
repair). Until this run every tree figure was read with clock nets that had no
wire parasitics, since estimate_parasitics ran before the clocks were
propagated; the T4 trial's spreads were read that way.

After the tree and repair, at slow in the functional mode: clk_sample
-0.686 ns setup (101 endpoints), hold met (+0.099 ns), clk_fabric met. Setup
repair now runs with test_mode and scan_en held at 0 and hold repair with them
free. Removing the repair's buffer chains had taken the sample domain from
-0.17 back to -1.0 ns, and is no longer done. 3,175 scan inputs that shared a
net with functional loads got a buffer of their own, after hold repair had put
a 0.74 ns delay cell in front of avg_store.new_fields and its functional
paths.

Global route
------------

First route: overflow 12. After repair (setup to +0.052 ns in its own
estimate) and antenna repair, the whole route with 100 congestion iterations
ended with no overflow. Setup then read -1.053 ns at slow (123 endpoints) and
hold -0.070 ns at fast. Detailed routing went ahead at that figure; the flow's
floor for it is -1.1 ns (make's GROUTE_SLACK_FLOOR).

Route and ECO
-------------

Detailed route: 17 minutes, no router violation and no antenna violation after
its repair rounds. The routed database's own extraction gave clk_sample
-1.450 ns setup at slow (46 endpoints) and -0.337 ns hold at slow, -0.157 ns at
fast. The first whole sign-off run on it found the same, plus 11 pins over the
slew limit.

The ECO stage (flow/warthog_imc/eco.tcl) reads that database with the SPEF of
each corner, extracted in sessions of their own (extraction inside the ECO's
session left wires that the router refused, DRT-1010), repairs slew, setup in
the functional mode and hold, legalizes with every unchanged cell locked and
routes the changed nets::

    Inserted 11 buffers in 19 nets, resized 3 (slew)
    setup: 98 instances resized, -0.265 ns left at 2 endpoints (its estimate)
    hold: 88 buffers, +0.050 ns
    eco: 343 nets to route again
    eco: 0 antenna violations, 0 router violations

Final timing from the project's extraction, functional mode:

==========================  ===================  ===================
figure                      routed               after the ECO
==========================  ===================  ===================
clk_sample setup, slow      -1.450 ns (46)       -0.376 ns (4)
clk_sample hold, slow       -0.337 ns (41)       +0.126 ns
clk_sample hold, fast       -0.157 ns (55)       +0.047 ns
clk_fabric setup, slow      +0.472 ns            +0.467 ns
clk_fabric hold, fast       +0.118 ns            +0.118 ns
==========================  ===================  ===================

Sign-off
--------

``signoff run signoff/warthog_imc.toml --record`` on the ECO database:
lock, design, size, bench, structure, crossings, placement, coverage,
antenna, gatesim, parasitics, corners, grid, constrained, exceptions, power,
sdc, macros, routing, IR, mutants and LVS pass; open are slack (-0.376 ns setup at slow in
func and bist, 4 endpoints from the gain registers; hold of the shift mode,
-2.190 ns, 49 endpoints of the bridge from clk_fabric into clk_sample, which
the shift mode times together), clocks (one clock pin at 235.7 ps against
150), electrical (5 pins over the slew limit at slow, worst 3.697 ns), equiv
(the partitions' rewired scan_in pins, which [[inserted]] cannot name), rtl
(register matching against the RTL, see signoff/pending) and DRC, which had
not ended: the kit deck's well and latch-up groups run flat over the whole
top, one thread each, and passed 146 minutes in the first run (on the routed
database before the ECO) while every other group had ended. Neither run has
therefore written its figures to runs/signoff.csv yet. The crossings of the bridge and the sample reset are now listed
(three synchronizers, one reset, two qualified groups), and ahb_htrans[0] is
allowed as unread.

The project's own checks on the final netlists and SPEFs:

- scan shift through all eight chains of 1,900 flops: pass;
- BIST from AHB-Lite on all 11 SRAMs: pass;
- flat timing: func and bist setup -0.376 ns at slow (4 endpoints), shift hold
  -2.190 ns at slow and -1.007 ns at fast (49 endpoints), all else met, the
  partitions' insides included;
- sample-domain skew across the hierarchy: 1.006 ns at slow (lane 3's
  registers early from 3.211 ns, lane 1's late to 4.092 ns), 0.450 ns at fast,
  against 0.6 ns;
- flat IR at 1.25 times the measured power: 6.47 mV on VDD and 10.87 mV on
  VSS against 24 mV, pass.

The flat SPEF stitcher now joins a partition's port net by its port entry, not
by its name: the partition's scan outputs hang on nets named scan_chainN_out,
which it had left half annotated.
