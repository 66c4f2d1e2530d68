T8 and T9: the last fixes on the routed top, by rule, as a stage of their own
=============================================================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc, the
partition of run L6 and run T7's placement, tree, routes and two ECO passes,
8 threads for the fix stage and 4 for each extraction. The second ECO pass now
writes ``7_eco2`` and its extraction ``7_eco2_<corner>.spef``; the new stage
``flow/warthog_imc/fix.tcl`` reads them and writes ``final``. Only the fix
stage, the final extraction a corner a session, the GDS and the picture ran
(``make top-eco top-final top-gds top-picture``); the ECO passes' inputs were
unchanged, so their results are T7's.

What T7 left
------------

- setup -0.053 ns at slow in func and bist, 1 endpoint, the combiner's
  update path ``u_combiner.scaled[198]`` to ``u_combiner.upd_data[105]``.
  The path report shows why: a ``sg13g2_nand3_1`` at x = 2136 um drives 57 fF
  to an ``sg13g2_o21ai_1`` 207 um east of it (slew 0.79 ns), and that gate
  drives 95 fF over another 378 um to the first wire buffer (slew 1.43 ns,
  0.98 ns of delay). The ECO's repair had estimated the path at +0.003 ns on
  nets without wires;
- antenna: ``lane_q[5]``, a partition output, runs 240 um on Metal3 from
  lane 0's south edge into ``u_reassembly.dec_q[5]/D``; ratio 217.8 against
  200. The partition's abstract carries no diffusion on its outputs, so the
  check sees only the gate. Each antenna round had added a diode (14 in all),
  but they stood 20 to 30 um south-east of the flop, where the placement had
  room, and the router joined them to the gate only through Metal4: none
  counted at Metal3.

The fix stage
-------------

Two rules, each read from the routed database with its own extraction:

- each net that the antenna check still reports and that a partition's output
  drives gets a buffer 4 um outside the partition's edge at the pin, and the
  repair's diodes on it are removed: the long wire is then driven from the
  buffer's own diffusion, and the partition's pin keeps a short wire;
- on each clk_sample path with less than 0.15 ns of setup slack at slow, each
  driver whose output slew exceeds 0.45 ns gets an ``sg13g2_buf_8`` beside it
  that takes its loads.

Log excerpt (``build/warthog_imc/logs/8_fix.log``)::

    fix: 14 diodes removed from lane_q\[5\]
    fix: antenna net lane_q\[5\] from u_lane0/lane_q[5]: buffer partition_output_buffer_1 at (355.20, 305.96) um
    fix: _34354_/Y drives _02994_ at 0.793 ns on a path of -0.053 ns slack: buffer slow_stage_buffer_1 beside it
    fix: _34355_/Y drives _00256_ at 1.429 ns on a path of -0.053 ns slack: buffer slow_stage_buffer_2 beside it
    fix: _35556_/Y drives _04112_ at 1.068 ns on a path of 0.009 ns slack: buffer slow_stage_buffer_3 beside it
    fix: 7 slow stages buffered
    fix: 16 nets to route again
    fix: 0 antenna violations, 0 router violations

Legalization moved only the 8 new cells (up to 22 um); the 16 nets routed in
2.5 minutes; the stage took 7 minutes.

Results
-------

Own extraction, one corner a session (``build/warthog_imc/reports/final_*.txt``):
clk_sample setup +0.155 ns at slow (worst: ``adc_valid`` into the capture
clock gate, a port path), hold +0.115 ns at slow and +0.052 ns at fast;
clk_fabric setup +1.110 ns, hold +0.126 ns at fast. The former failing
endpoint is no longer among the ten worst (all at +0.221 ns or more after the
first nine).

``signoff run signoff/warthog_imc.toml -j 10 --record`` with the two pending
rows still in place: 28 checks pass, and ``antenna`` and ``slack`` fail only
because nothing fails under their pending rows any more; the rows were then
removed. The whole run again with the rows removed ends in SIGNOFF PASS:
30 checks pass, DRC in 14 minutes and LVS in 11::

    PASS  antenna      2 of 2 items passed
    PASS  slack        64 of 64 items passed
    PASS  ir           2 of 2 items passed    (VSS 6.92 mV, 0.58%; VDD 5.29 mV)
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS warthog_imc: 30 passed; not applicable: frozen, rebuilt, faults, record

Recorded figures: setup slack +0.155 ns, hold slack +0.052 ns, power
246.6 mW, 636,842 um2 of cells, 4.10 m of wire.

The project's own checks on the final netlists:

- flat timing across the hierarchy (``make flat-timing``): every mode at slow
  and fast passes; func and bist setup +0.011 ns at slow (the top's
  ``adc_valid`` port path, whose input budget counts the partitions' inner
  clock arrivals in the flat run), +0.029 ns inside the partitions; hold
  +0.033 ns at fast; shift met;
- sample-domain skew across the hierarchy (``make sample-skew``): 0.573 ns at
  slow and 0.287 ns at fast against 0.6 ns: pass;
- scan shift through all eight chains of 1,900 flops (``make check-scan-top``):
  pass;
- BIST from AHB-Lite on all 11 SRAMs (``make check-bist``): pass;
- flat IR at 1.25 times the measured power (``make flat-ir``): 6.49 mV on VDD
  and 8.48 mV on VSS against 24 mV: pass; the maps are
  ``doc/images/flat_ir_VDD_T10.png`` and ``doc/images/flat_ir_VSS_T10.png`` (T10's maps, which replaced T8's).


Run T9: a diode at an SRAM pin, and the stricter antenna deck
--------------------------------------------------------------

The sign-off's antenna check reads the SRAMs' and the partitions' abstracts,
which carry no inner wires. ``scripts/check_antenna_strict.sh`` (``make
check-antenna-strict``, ``make check-antenna-strict-lane``) runs a copy of the
kit's antenna deck, made at run time, that counts a net as protected only by a
diode on the net itself, over the merged GDS. On T8's GDS it took 21 minutes
and failed::

    antenna_strict: gate at (83.08, 1009.70) um: ratio 259.2, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: gate at (2670.18, 1161.05) um: ratio 234.8, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: 6 gates over the deck's limit, 2 over 220, 31 rules read
    ANTENNA_STRICT FAIL

It also fails on a missing layout. A trace of the layers from each gate:

- (2670.18, 1161.05) um is a gate 43 um inside the SRAM
  ``u_avg_store.u_sram_avg1``, on ``A_BIST_ADDR[5]``: 14 um2 of the SRAM's
  inner Metal2, a Metal3 stub and 159 um of the top's Metal4 from the buffer
  ``wire3793``, which joins the net only above Metal4;
- (83.08, 1009.70) um is in the partition's own coordinates, since the deck
  reports a cell's result once for all its copies: the same run on the
  partition's GDS alone (``make check-antenna-strict-lane``) gives the same
  gate at 259.2. It lies 41 um inside ``u_tap_store.u_sram_tap0``, on
  ``A_ADDR[4]`` (``net10065``): 12.7 um2 of inner Metal2, 38 um of Metal3 and
  158 um of Metal4 from ``wire10065``.

T9 adds a third rule to the fix stage: a diode 3 um outside the SRAM's edge at
each pin listed in ``flow/warthog_imc/sram_pin_diodes.txt``, here
``u_avg_store.u_sram_avg1.u_macro A_BIST_ADDR[5]``. The fix stage then routed
17 nets, with no antenna or router violation. Setup +0.155 ns at slow, hold
+0.054 ns at fast (own extraction).

``signoff run signoff/warthog_imc.toml -j 10 --record``: SIGNOFF PASS, 30
checks, setup +0.155 ns, hold +0.054 ns, power 246.6 mW, IR 6.92 mV (0.58%).

The stricter deck on T9's GDS, 23 minutes::

    antenna_strict: gate at (83.08, 1009.70) um: ratio 259.2, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: gate at (91.48, 998.48) um: ratio 207.7, stands; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: gate at (2247.80, 1602.83) um: ratio 206.3, stands; ...
    antenna_strict: gate at (2302.77, 1161.26) um: ratio 202.3, stands; ...
    antenna_strict: gate at (2238.36, 777.66) um: ratio 200.1, stands; ...
    antenna_strict: 5 gates over the deck's limit, 1 over 220, 31 rules read
    ANTENNA_STRICT FAIL

The top's SRAM gate is gone; the partition's stays, and is listed as
``antenna_strict`` in ``signoff/pending``. Four gates between 200 and 220
stand.

The project's own checks on T9's final netlists: flat timing passes in every
mode (setup +0.011 ns at slow, hold +0.033 ns at fast); sample-domain skew
0.573 ns at slow and 0.287 ns at fast; scan shift through the eight chains and
BIST on all 11 SRAMs pass; flat IR 6.49 mV on VDD and 8.48 mV on VSS.
