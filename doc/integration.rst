Integration notes
=================

``warthog_imc`` is a hard block for the die's top strip. It is
4675.68 × 1728.72 um and holds four copies of the partition ``imc_lane``
(935.52 × 1406.16 um) in a row along its north edge, the centre column with
the three average SRAMs between lanes 1 and 2, and the south strip with the
capture and output registers. Its signal pins are on the south and west
edges, and it takes its supply from the chip's ring along the north edge.
The port behaviour is given in the interface description (doc/interface.rst) and the
architecture in the specification (doc/plan.rst).

Figures on this page come from the signed-off databases of run L9 (partition)
and run T19 (top, built on L9), as recorded in runs/.

Placement
---------

You instantiate ``warthog_imc`` once. The hard block is built at
``TAPS = 2`` and its netlist has no parameters. Inside it, ``u_lane0`` to
``u_lane3`` are instances of ``imc_lane``, lanes 2 and 3 mirrored (FN), so
the top's netlist must be read together with the partition's netlist.

Place the block unrotated (R0), with its long side south and its north edge
against the chip's ring. The converter interface, the decimator and the
fabric all lie south of it and meet its south pins directly. The west edge
carries the tuning state, the resets and the test pins.

Pins
----

Signal pins are 0.26 × 1.0 um on Metal2 on the south edge and
1.0 × 0.26 um on Metal3 on the west edge. The north and east edges have no
signal pins. Each lane's converter and decimator pins stand under its own
partition, in the converter interface's order, I before Q, most significant
bit first (``adc_iL``, ``adc_qL``, ``dec_iL``, ``dec_qL``).

======  =====================  ==============  ============================================
edge    span (um)              pitch (um)      pins, in order
======  =====================  ==============  ============================================
south   x 18.72 to 936.96      17.28 to 17.76  ``adc_valid``, lane 0
south   x 979.20 to 1896.48    17.76 to 18.24  lane 1
south   x 1910.40 to 2765.28   9.12 to 9.60    ``clk_sample``, AHB-Lite, ``clk_fabric``
south   x 2779.20 to 3696.48   17.76 to 18.24  lane 2
south   x 3738.72 to 4656.96   17.28 to 17.76  lane 3, ``dec_valid``
west    y 16.80 to 304.50      10.50 to 10.92  ``tune_state``, ``rst_sample_n``,
                                               ``rst_fabric_n``, ``test_mode``, ``scan_en``,
                                               ``scan_in``, ``scan_out``
======  =====================  ==============  ============================================

Every pin with its position is listed in the pin order table of the top
(doc/pin_order_warthog_imc.rst, run T19). The partition's own table
(doc/pin_order_imc_lane.rst, run L9) is needed only if you read the
partition's layout. Both are written by ``scripts/pin_order.py`` from the
final DEF of their level, and the script fails when the south edge is not
interleaved lane by lane as above or a west-edge port stands on another edge.
To regenerate the top's table, run::

    python3 scripts/pin_order.py --run T19 --out doc/pin_order_warthog_imc.rst build/warthog_imc/final.def

``make check-pins PIN_RUN=T19`` checks both levels' final DEFs the same way
and writes the tables into build/checks/. On T19 and L9 it passes, with 302
pins on the top's south edge and 28 on its west edge.

Note that ``ahb_htrans[0]`` is not read, because the slave starts a transfer
on ``ahb_htrans[1]`` alone.

Supply and IR drop
------------------

The supply enters at five taps per rail on TopMetal2, 10 × 10 um each, on the
northernmost strap pair. Connect the chip's ring to these taps and nowhere on
the south edge.

=====  =========  ==========================================  ==========
rail   port       x (um)                                      y (um)
=====  =========  ==========================================  ==========
VDD    VDD_tap    468.00, 1403.00, 2338.00, 3273.00, 4208.00  1709.12
VSS    VSS_tap    468.00, 1403.00, 2338.00, 3273.00, 4208.00  1679.12
=====  =========  ==========================================  ==========

The top's grid is TopMetal2 straps 10 um wide running east to west, one
VDD and one VSS every 60 um, over TopMetal1 pairs of 5.7 um straps every
60 um running north to south in the channels and the top's own area, down to
the Metal1 rails. Where a TopMetal1 strap stops at the halo of an average
SRAM, its end is carried up to 12 um further over the next rail of its net,
with a via stack there (10 strap ends), so that the last row under the SRAM
is fed from its own strap and not only from one 170 um away. Over a
partition the top has only TopMetal2, which lands on the partition's
TopMetal1 straps. The TopMetal2 straps end at the west and east edges, where
the DEF shows them as ``VDD`` and ``VSS`` pins. They are not supply
entries, and the IR figures below are fed at the five taps alone.

Each partition carries its current north to south on its own TopMetal1
straps, 16 um wide, one VDD and one VSS every 40 um (23 a net), which run
from its north edge to its south edge and are its supply pins. Metal5 ties
1.6 um wide run along the middle of every seventh row, alternately VDD and
VSS, and join every TopMetal1 strap of their net through a TopVia1 array of
1 × 18 cuts. They share the load of the dense middle columns with the straps
beside them.

The specification's limit is 24 mV (2%) per rail at 1.25 times the
power-virus power. That is 1.6% at the power-virus power, shared between the
two levels because their drops add. The measured power-virus power of the
block is 246.8 mW (T19 sign-off).

===============  ==================  ================  ================================  ====
level            fed at              limit             result                            run
===============  ==================  ================  ================================  ====
``imc_lane``     north ends of its   0.8% (9.6 mV)     2.24 mV on VSS (0.19%), 2.23 mV   L9
                 TopMetal1 straps                      on VDD, at 46.01 mW
``warthog_imc``  the five taps       0.8% (9.6 mV)     5.28 mV on VSS (0.44%), 4.52 mV   T19
                                                       on VDD, at 246.8 mW
both, flat       the five taps       24 mV at 1.25     6.43 mV on VSS, 5.53 mV on VDD,   T19
                                     times the power   at 1.25 times 246.8 mW
===============  ==================  ================  ================================  ====

The limit is counted from the taps, with the taps held at the ideal supply.
The drop in your ring and pads up to the taps is not part of it, so you must
budget it at chip level in addition to the block's 24 mV.

The drop maps at 1.25 times the power are in doc/images/. The flat maps are
flat_ir_VDD_T19.png and flat_ir_VSS_T19.png (``make flat-ir``), and the maps
of each level's own grid are ir_imc_lane_VDD_L9.png, ir_imc_lane_VSS_L9.png,
ir_warthog_imc_VDD_T19.png and ir_warthog_imc_VSS_T19.png (``make ir-maps``).

``make ir-hotspots`` judges these maps by the hot-spot rule of the
specification (Power, Hot spots), and none has a hot spot. The top's own map
keeps 0.16 mV on VDD and 0.40 mV on VSS to the rule's threshold, the flat map
0.47 and 0.29 mV (T19). The four VDD spots that T12 had in the north rows of
the south strip, under the partitions' pin edges (6.07 mV at most at 1.25
times the power), were cleared by spreading those rows' buffers and by VDD
straps between the strip's straps there.

Routing layers
--------------

The block uses every metal layer of the stack over its whole outline, so no
layer is left free for chip signals. Route them around the block. The table
gives the layers' use in runs L9 and T19.

================  ===========================================================
layer             use inside the block
================  ===========================================================
Metal1            cell rails and pins, signals of both levels
Metal2 to Metal4  signals of both levels, the partitions' own routing and the
                  top's between them, and the SRAMs' Metal4 supply pins
Metal5            signals of both levels, the partitions' ties (1.6 um every
                  seventh row) and the straps over the SRAMs' supply pins
TopMetal1         partition straps, 16 um every 40 um a net, and the top's
                  pairs in the channels, the centre column and over the SRAMs
TopMetal2         top grid straps across the whole block and the supply taps
================  ===========================================================

Clocks and resets
-----------------

``clk_sample`` comes from the converter interface and ``clk_fabric`` from
the fabric. They are asynchronous to each other, and the block crosses
between them itself through a handshake bridge, so declare them asynchronous
in your constraints. In the scan shift mode both ports carry one 40 ns clock
from the tester.

==========  ====================  ==============  ===================  ====================
clock       period                source          setup uncertainty    hold uncertainty
==========  ====================  ==============  ===================  ====================
clk_sample  7.5 ns (133 MHz)      converter       0.225 ns             0.05 ns
clk_fabric  10 ns (100 MHz)       fabric          0.3 ns               0.05 ns
both        40 ns (25 MHz)        tester (shift)  0.3 ns               0.05 ns
==========  ====================  ==============  ===================  ====================

The constraints add 5% on-chip variation (late derate 1.05, early 0.95) on
cells and nets. The sample-domain skew across the hierarchy is 0.459 ns at
slow and 0.291 ns at fast, against 0.6 ns (T19, ``make sample-skew``).

Both resets are active low, and a reset of one domain leaves the other
running.

============  =========================  ==========================  ==============================
reset         timing                     minimum low time            release
============  =========================  ==========================  ==============================
rst_sample_n  asynchronous, through a    16 clk_sample cycles, with  at any time, and the domain
              two-flop synchronizer      the clock running           leaves reset two clk_sample
              for assertion and release                              edges after the pin rises
rst_fabric_n  AHB-Lite HRESETn, timed    4 clk_fabric cycles         on a clk_fabric edge
              by recovery and removal
============  =========================  ==========================  ==============================

While the sample domain is in reset, and until the bridge has seen it leave
reset (at most 4 clk_fabric cycles after the domain leaves reset), every
AHB-Lite transfer ends with an ERROR response and ``dec_valid`` is low. A
transfer in the first address phase after ``rst_fabric_n`` rises is served
when the sample domain is out of reset, with up to two more wait states than a
later one.

Timing constraints
------------------

The block meets these budgets at its pins. Each delay is counted from the
mean clock arrival at the block's port registers. The hand-off's budget
files name the register of each clock that the delays count from and its
clock arrival. Each port is driven by an ``sg13g2_buf_2`` and loaded with
10 fF, and the minimum delays are 0 ns.

==========================  ==========  ================================================
ports                       clock       budget outside the block (maximum)
==========================  ==========  ================================================
``adc_*``                   clk_sample  input delay 2.6 ns
``dec_*``                   clk_sample  output delay 3.0 ns
``tune_state``              clk_sample  input delay 3.4 ns
``ahb_*``                   clk_fabric  input and output delay 5.0 ns
rst_fabric_n                clk_fabric  input delay 5.0 ns (recovery and removal)
``scan_in``, ``scan_out``   clk_sample  a quarter of the period: 1.875 ns in func and
                                        bist, 10 ns in shift
rst_sample_n                none        7.5 ns to the synchronizer in func and bist,
                                        input delay 10 ns on clk_sample in shift
==========================  ==========  ================================================

The constraints of each mode are in ``constraints/warthog_imc/`` and are read
from the project's root. ``flow.sdc`` is used by the implementation flow
only. The slacks are those of the T19 sign-off, with extracted parasitics, in
every corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C).

=====  =============  ====================================  ==============  ============  ===========
mode   file           case analysis                         clocks          setup (slow)  hold (fast)
=====  =============  ====================================  ==============  ============  ===========
func   ``func.sdc``   test_mode 0, scan_en 0                7.5 and 10 ns   +0.076 ns     +0.010 ns
shift  ``shift.sdc``  test_mode 1, scan_en 1                40 ns on both   +6.750 ns     +0.010 ns
bist   ``bist.sdc``   test_mode 0, scan_en 0, every         7.5 and 10 ns   +0.076 ns     +0.010 ns
                      ``bist_active_q`` at 1
=====  =============  ====================================  ==============  ============  ===========

In func and bist the paths between the two clocks are bounded to 7.5 ns and
have no hold check. Flat timing across the hierarchy on the final netlists
(T19, ``make flat-timing``) meets every mode at both corners: setup +0.076 ns
at slow in func and bist, hold +0.010 ns at fast at worst.

Test
----

Scan
~~~~

Hold ``test_mode`` and ``scan_en`` low in mission mode. With ``test_mode``
high the reset synchronizer passes ``rst_sample_n`` straight through, and
with ``scan_en`` high the chains shift. Keep both resets high while you
shift.

==============  ===================================================================
item            value
==============  ===================================================================
chains          8, ``scan_in[k]`` to ``scan_out[k]``
length          1,904 or 1,905 flops each, 15,238 in all
order           chain k of lanes 0 to 3 (376 or 377 flops each), then the top's own
                flops, clk_fabric flops before clk_sample flops
last flop       a clk_sample flop in every chain
lockup latches  2, in chain 0, where it changes clock
shift clock     40 ns on ``clk_sample`` and ``clk_fabric`` from one source
==============  ===================================================================

``make check-scan-top`` shifts 4,066 cycles through all eight chains of the
T19 netlists and compares 2,161 or 2,162 bits out of each chain. It passes.

Memory BIST
~~~~~~~~~~~

BIST covers all 11 SRAMs and is run by software through the AHB-Lite port:

1. Write 1 to ``BIST`` (0xC00C) bit 0.
2. Poll ``STATUS`` (0xC008) until bit 0 (busy) is low. Bit 1 is then set
   (done), and bit 2 is set if any SRAM failed.
3. Read ``BIST_FAIL`` (0xC010). Bit 2l+t is tap SRAM t of lane l, and bit
   8+k is average SRAM k.
4. Write the taps again, because BIST leaves every tap and every average at
   zero.

BIST takes about 2,600 clk_sample cycles. While it runs, memory accesses end
with an ERROR response, adaptation is held off and the filter goes on with
its working registers. At its end the lanes load the current tuning state.
On the T19 netlists with the L9 partition, BIST started in mid-traffic passes
on all 11 SRAMs (``make check-bist``). The result is kept in
doc/bist_result.txt.

Hand-off files
--------------

``make handoff HANDOFF_RUN=L9-T19`` collects the views of each level into
``build/handoff/warthog_imc/`` and ``build/handoff/imc_lane/``, from the
signed-off databases in ``build/``. The runs must be named, because the
manifest records them.

``make signoff`` builds every level from a clean checkout, signs both off,
runs the project's own checks and writes these views, in about two hours on
10 threads for the partition and 8 for the top. Each stage ends in PASS,
FAIL, or OPEN where its check's key stands in signoff/pending, and the run
ends in ``make_signoff: OPEN`` while any row stands.

Release 1.3, with the partition of run L9 and the top of run T19, is commit
ecbce04 and is built by ``make signoff`` run R6. R6 ran in a fresh clone
beside the locked limits on the build of the earlier runs R4 and R5, so only
the changed stages ran again. Both levels end their sign-off in SIGNOFF PASS.
The run ends in ``make_signoff: OPEN (top_aspect)``, with ``top_aspect`` open and every
other stage passing. Release 1.2 (commit
4a48835, L8 and T17) was rebuilt byte for byte from a fresh clone in run R3,
and releases 1.0 and 1.1 (L8 and T12) in runs R1 and R2.

==============================  ===========================  ==================================================
file                            copies                       contents
==============================  ===========================  ==================================================
``LEVEL.gds``                   1                            layout as signed off, with the SRAMs' and, for the
                                                             top, the partition's layouts merged in
``LEVEL.lef``                   1                            abstract (the top's written from its final
                                                             database)
``LEVEL_CORNER.lib``            slow, typ, fast              timing model of the routed level (the top's in
                                                             the func mode)
``LEVEL.v``                     1                            final netlist, with scan and the clock trees
``LEVEL_CORNER.spef``           slow, typ, fast              extracted parasitics of the level's own nets
``LEVEL_MODE.sdc``              func, shift, bist            constraints of the mode with every name and value
                                                             resolved
``LEVEL_MODE_budgets.txt``      func, shift, bist            port delays by port group, the register that they
                                                             count from and its clock arrival at slow and fast
==============================  ===========================  ==================================================

``build/handoff/manifest.csv`` lists every file with its level, view,
corner, mode, size, SHA-256, source, run and commit. ``make check-handoff``
reads all 30 files back in fresh sessions, links the top's netlist with the
partition's timing models and times each corner in one mode (slow in func,
typical in shift, fast in bist). On L9 and T19 it passes.

The top's netlist and SPEF stop at the partitions. For timing across the
hierarchy, read them together with the partition's netlist and SPEF of the
same corner.

The partition's GDS is streamed from its grid clean-up stage (``9_grid``),
which removes 39 rail via stacks of VSS beside tap SRAM 0 and changes no
other shape. Its netlist, SPEF and timing models are those of the ECO stage
(``9_eco``) before it.

These files complete the hand-off:

=================================================================  =====================================================
file                                                               contents
=================================================================  =====================================================
doc/pin_order_warthog_imc.rst                                      pin order of the top (T19)
doc/pin_order_imc_lane.rst                                         pin order of the partition (L9)
doc/bist_result.txt                                                BIST simulation result (T19 with L9)
doc/images/flat_ir_VDD_T19.png, flat_ir_VSS_T19.png                flat IR maps at 1.25 times the power (T19)
doc/images/ir_imc_lane_VDD_L9.png, ir_imc_lane_VSS_L9.png          the partition's own grid at 1.25 times its power (L9)
doc/images/ir_warthog_imc_VDD_T19.png, ir_warthog_imc_VSS_T19.png  the top's own grid at 1.25 times its power (T19)
doc/interface.rst, doc/plan.rst                                    ports, registers and specification
=================================================================  =====================================================

Open items
----------

Both levels end their sign-off in SIGNOFF PASS (L9 and T19). These items
remain open:

- The top's outline is 4675.68 × 1728.72 um, 2.70:1 against the
  specification's 2.5:1, because the centre column needs its width for its
  logic and the three average SRAMs. Floorplans at 2.50:1 within the same
  area (A1 and A2) overflowed four to six times more at global route than
  T10's floorplan, and one at 2.60:1 with the widest outline that the area
  allows (A3) 1.8 times more than T12's. It is listed in signoff/pending as ``top_aspect``, and
  ``make check-aspect`` fails on it.
- The top's DRC leaves out the kit's extra rule groups, as a release run of
  over 10,000 cells does. Flat over the whole top they had not ended after
  146 minutes (T5), nor after 300 minutes with signoff 1.6d (G2). The
  partition's runs keep them. With signoff 1.6d the command's merged layout
  keeps the partitions' wire ends whole, and the extra groups find nothing in
  100 um windows around the four pins that an earlier version marked (G1,
  G2). You should run them over the whole merged chip in your own DRC.
- The stricter copy of the kit's antenna deck, which ``signoff`` does not
  run, reads ten gates at 200.0 to 213.5 against the deck's limit of 200 on
  the top's merged GDS (T19) and four at 200.4 to 213.5 in the partition
  (L9). The project accepts a ratio up to 220, so the check passes.

A tap update that state loads or software accesses displace waits for a free
command slot. Its wait is bounded by the commands issued ahead of it, as
given in the interface description (doc/interface.rst, Tap read-modify-write),
so it is not an open item.
