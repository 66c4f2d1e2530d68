T11: the top rebuilt on L8 with its hot spots cleared
=====================================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc and the
partition of run L8, 8 threads (``make top-final top-gds top-picture
TOP_THREADS=8``). Synthesis and the floorplan's first steps were unchanged;
the power grid, the clock tree and every later stage ran again.

Hot spots before
----------------

``scripts/ir_hotspots.sh`` on T10's and L7's maps at 1.25 times the
power-virus power (the rule is in the plan, Power, Hot spots) finds:

- in the partition, the south middle: 778 tiles from (100, 0) to (700, 740)
  um, worst 4.04 mV on VDD and 4.00 mV on VSS, 2.1 times the partition's
  mean; its via stacks carry 2.9 times the partition's 99th percentile. Its
  cause and fix are in run L8;
- at the top, on VSS, five tiles from (2660, 760) to (2760, 780) um, worst
  8.65 mV on the top's own map and 8.48 mV flat, 1.65 times the top's mean,
  with a via stack at 1.44 times the 99th percentile;
- at the top, on VDD, the strip's north rows under lane 0, (560, 280) to
  (720, 300) um, 6.61 mV, exactly 1.50 times the mean, among the spine's
  long-wire buffers; the straps there carry 0.4 times the 99th percentile, so
  the feed is not the limit. The flat map adds a third such spot under lane 3.

The top's VSS spot lies on the last row under average SRAM 1. pdngen ends the
column's TopMetal1 straps at the SRAM's halo and then trims them back to their
last via, which is one row short, so that row's rail is fed only from a strap
170 um to the west. The sample tree's buffers for SRAM 1 and its registers
(``clkbuf_leaf_55``, ``clkbuf_2_3_0``, ``clkbuf_1_0_0``, ``delaybuf_15``,
``clkload268`` and six more) sat side by side at its far end.

Fixes
-----

- ``flow/warthog_imc/power.tcl`` carries each TopMetal1 strap end over the
  rails of its net up to 12 um beyond it, where no other TopMetal1 shape comes
  within 2 um, with a copy of the strap's nearest via stack: 10 strap ends,
  under SRAMs 0 and 1 and in the channel between SRAM 1 and SRAM 2.
- ``flow/warthog_imc/cts.tcl`` pads every cell that drives a clock net by two
  sites on either side before each legalization of the tree (1,990 cells at
  the first).
- No strap was added in the strip, so the spine keeps its tracks. The long
  nets' share at the cut west of the column is unchanged: Metal3 272 nets on
  356 usable tracks (77%) and Metal5 390 on 604 (65%) at global route, against
  275 and 386 in T10.

The rebuild on L8 also needed one new rule in the fix stage. The first ECO
pass left a balancing delay cell (``clkdelay_1761``, dlygate4sd1_1) far from
its next stage, at 0.68 ns of slew, and the sample tree's spread grew from
0.55 to 0.97 ns across the second pass. The fix stage now buffers every cell
of either tree whose output slew exceeds 0.4 ns at slow: three stages (that
delay cell, ``clkdelay_714`` and the average store's target clock gate).

Timing along the flow (clk_sample, slow setup and fast hold, own extraction):

==============  =========  =========
stage           setup      hold
==============  =========  =========
clock tree      -0.576     ..
global route    -0.772     ..
routed          -0.530     -0.201
ECO pass 1      -0.075     +0.016
ECO pass 2      -0.050     +0.052
fix             +0.011     +0.035
==============  =========  =========

The fix stage buffered 10 slow stages on 5 paths and 3 clock stages, added the
SRAM pin diode, and routed the touched nets again without router or antenna
violations. clk_fabric: +1.134 ns setup, +0.121 ns hold.

Hot spots after
---------------

``make ir-hotspots`` on L8's and T11's maps, at 1.25 times the power-virus
power. Drops are the worst in the spot's extent before the fix; "hot" is the
rule's verdict.

====================================  =====  ==============  ==============  ============
hot spot (um)                         rail   own map         flat map        verdict
====================================  =====  ==============  ==============  ============
partition south middle,               VDD    4.04 to 2.83    6.16 to 4.46    cleared
(100, 0) to (700, 740)                VSS    4.00 to 2.70    6.75 to 4.89    cleared
top, last row under average SRAM 1,   VSS    8.65 to 4.63    8.48 to 4.46    cleared
(2660, 760) to (2760, 780)
top, strip's north rows under lane    VDD    6.61 to 6.07    6.49 to 6.00    still hot
0, (240, 260) to (760, 320)
top, strip's north rows under lane    VDD    6.54 to 6.03    6.43 to ..      still hot on
3, (3960, 260) to (4260, 300)                                                the own map
====================================  =====  ==============  ==============  ============

The partition's flat figure is its own drop on top of the top's drop where it
is fed worst (2.12 mV on VDD in T10, 1.63 mV in T11). On the top's own map the
strip's spots grew in extent (28 and 22 tiles against 7), because the top's
mean drop fell from 4.39 to 3.84 mV on VDD while the strip stayed near 6 mV:
the strip is the farthest place from the north taps, and its north rows hold
the spine's long-wire buffers and the scan buffers of the capture registers.
Their via stacks carry 1.0 to 1.1 times the 99th percentile and their straps
about half of it, so the feed is not the limit there; no strap was added in
the strip, so as to keep the spine's tracks. These two stay open, with a third
that the lower mean brings in: two tiles under lane 1 at (1280, 280) um,
5.77 mV, exactly 1.50 times the mean.

Sign-off and own checks
-----------------------

``signoff run signoff/warthog_imc.toml -j 10 --record`` on T11 with L8's
partition ends in SIGNOFF PASS, 30 checks: setup +0.046 ns at slow and hold
+0.051 ns at fast in every mode, power 246.81 mW, IR 4.86 mV on VDD and 5.40
mV on VSS at the workload's power (0.45%), DRC in 1,083 s and LVS in 897 s.
Its first run on T11 had failed electrical (``u_sram_avg1 A_DOUT[56]`` at
70.05 fF against 64 fF); the fix stage now buffers every average SRAM output
over 38.4 fF (20 pins), and its clock rule was narrowed to delay cells slower
than 0.5 ns: at 0.4 ns it had also buffered the target clock gate of the
average store, whose branch was already early, and the sample-domain skew
came to 0.736 ns.

The project's own checks on T11's final netlists and database:

- sample-domain skew across the hierarchy 0.580 ns at slow and 0.347 ns at
  fast against 0.6 ns (``make sample-skew``): pass;
- flat timing across the hierarchy (``make flat-timing``): shift passes at
  both corners, every hold is met (worst +0.012 ns at fast) and fast setup
  too; func and bist at slow miss by 0.019 ns on one top path, ``adc_valid``
  into the cloned clock gate of ``u_adc_capture``. The input delay counts from
  ``u_lane0``'s ``in_guard`` register, whose clock arrives at 4.26 ns flat,
  later than the partition's timing model gives, and the input carries a
  0.63 ns hold delay cell. Listed as ``flat_timing`` in ``signoff/pending``;
- scan shift through the eight chains of 1,900 flops, BIST from AHB-Lite on
  all 11 SRAMs (``doc/bist_result.txt``), layout (51.61%, channels 24.48 um),
  pin order of both levels, shared GDS cell names, the hand-off views read
  back (30 files): pass;
- flat IR at 1.25 times the measured power: 6.00 mV on VDD and 6.57 mV on VSS
  against 24 mV (8.48 mV in T10);
- the stricter copy of the kit's antenna deck on the merged top (``make
  check-antenna-strict``): 9 gates between 200 and 220 stand, the worst
  210.8, none over 220: pass.

``signoff run signoff/imc_lane.toml --release`` on L8 (its own output folder)
ends in SIGNOFF PASS, 30 checks; a release run of over 10,000 cells leaves out
the kit's extra rule groups.

Maps: ``doc/images/ir_warthog_imc_*_T11.png``, ``ir_imc_lane_*_L8.png`` and
``flat_ir_*_T11.png``, beside T10's and L7's.
