T16 and T17: the sample tree balanced for the padded strip
==========================================================

Trials of the top on the partition of run L8, with T15's synthesis, floorplan
and placement reused (the strip's pin rows padded, VDD straps between the
strip's straps), each in a build folder of its own at 8 threads, the count of
the hand-off. T16 rebuilt the top from the clock tree on (flow of commit
53a10dd). T17 rebuilt only the routed ECO and the fix stage on T16's detailed
route (flow of commit d72e602). T17 is adopted.

Cause
-----

T15 missed the sample skew (0.681 ns at slow against 0.6 ns) at both ends of
the top's sinks, not at one register. Its top sinks spread from 3.91 to
4.59 ns, against 3.74 to 4.16 ns in T12, with 21 sinks under 3.95 ns and 16
over 4.4 ns. Three steps of the flow caused it.

- The tree stage balanced the leaves at placement and only then padded the
  pin rows and legalized. Padding moved leaf buffers and delay cells, and the
  latest leaf went from 4.31 to 4.54 ns by the stage's own estimate.
- The first ECO pass balanced in one round, with each stage's nominal delay.
  ``u_adc_capture.bc_valid`` sits at the strip's west end, 1,900 um from its
  branch, behind a long wire. Its 0.83 ns took one ``dlygate4sd3``, and that
  cell fed the leaf's buffer a sharp slew, which took 0.12 ns off the
  buffer. The leaf came out 0.22 ns early, and nothing looked at it again.
- The same pass overshot elsewhere. A ``dlygate4sd1`` that legalization
  placed 72 um from its neighbours drove 68 fF of detoured wire, 0.51 ns
  instead of 0.22 ns, and ``u_avg_store.target_low`` ended 0.5 ns late.
  Nothing trimmed a late leaf.

Fixes
-----

T16 changed the tree stage and the ECO (``cts.tcl``, ``tree.tcl``,
``eco.tcl``):

- The tree is legalized with its padding before it is balanced, and each
  balancing round legalizes its delay cells before the next is timed.
- Both ECO passes balance, in three rounds timed again after each. A late
  leaf gets faster masters for its delay cells, one swap at a time.
- The window runs from 0.30 ns before the latest partition sink (its pin
  plus the longest inner path) to that sink, so that the top's sinks stay
  within the partitions' own spread of 0.354 ns.

T16's partitions' leaves were judged with their shortest inner path against
that window, which took every early partition 0.05 ns beyond the latest one.
The window then moved with it, the second pass delayed 294 more leaves, and
the partitions' pins ended 0.17 ns apart (skew 0.651 ns). T17 changed the ECO
and the fix stage (``eco.tcl``, ``eco_edits.tcl``, ``fix.tcl``):

- The partitions' pins are balanced among themselves first. The first pass
  plans a chain for each early pin with the delays such cells show on the
  strip's routed wires (0.80, 0.30 and 0.20 ns). The second resizes the
  routed chains, timed on their wires after each swap, until the four pins
  lie within 0.04 ns (0.05 ns in T17, where no further swap came nearer).
- A register leaf is early by its earliest sink and is delayed only as far
  as its latest sink stays under the window's top, since a leaf along the
  strip spreads its sinks by 0.1 ns. A late leaf is trimmed through every
  delay cell that drives it alone, and a cell is removed where all are as
  fast as they get.
- The fix stage resizes or buffers each clock net whose sinks see more than
  0.19 ns of slew at slow, as the ECO does. In T16 the second pass's antenna
  diode and detour on the leaf of ``u_reassembly.nb_valid`` came after the
  ECO's own check, and sign-off read 165.8 ps there at typical (limit 150).
- The fix stage's rule for slow drivers also covers recovery paths, and the
  last setup misses get a slower delay cell on the capturing register's own
  leaf, as far as the leaf stays in the window and hold at fast keeps
  0.05 ns on every register of the leaf. The first try, T17a, ended with two
  paths into ``u_avg_store.target_shifted`` 0.033 ns short, from a launch
  leaf that balancing had delayed. In T17 five swaps on two leaves closed
  them::

      fix: clkdelay_1594 from sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd2_1 for u_avg_store.target_shifted\[201\]$_DFF_PN0_: setup -0.015 to 0.061 ns, hold on the leaf 0.658 ns at fast
      fix: 5 balancing cells made slower for setup

  The first T17 fix stage aborted in that rule (``Signal 6`` in
  ``sta::Properties::getProperty(sta::PathEnd*)``), because a swap left the
  paths it had found stale. The rule now takes the endpoints' names first.

Global route
------------

T16's global route is T17's. It passes the gate applied before detailed
routing: no overflow, setup within 0.03 ns of T12's figure at that stage,
and the IR estimate keeps at least 0.25 mV to the hot-spot threshold on both
rails under both shares (``scripts/ir_estimate.sh``, which now fails under
that margin).

==============================  =========  =========  =========
figure at global route          T12        T15        T16, T17
==============================  =========  =========  =========
setup at slow                   -0.772 ns  -0.891 ns  -0.799 ns
overflow, first route           0          0          1
overflow, repaired placement    0          0          0
Metal3 nets at the cut          277        279        266
Metal5 nets at the cut          384        365        370
VDD margin, 12 mV share         -0.40 mV   +0.30 mV   +0.28 mV
VDD margin, 24 mV share         ..         +0.88 mV   +0.83 mV
VSS margin, 12 and 24 mV        +0.07 mV   +0.52 mV   +0.44 mV
==============================  =========  =========  =========

The cut is the one west of the column, on 356 usable Metal3 and 604 Metal5
tracks (75% and 61% in T16). The tree stage's own estimate of the sample
leaves, late arrival at slow, was 4.073 to 4.298 ns balanced and 4.073 to
4.363 ns after the repair (T15: 4.046 to 4.308 and 4.046 to 4.544 ns).
Setup of each port group at slow at global route, then on T17's final
database::

    ports: adc_    setup   0.646 ns at slow, adc_valid to clone_1_u_adc_capture.u_gate.u_cell/GATE
    ports: dec_    setup   0.948 ns at slow, u_reassembly.nb_valid[0]$_DFF_PN0_/Q to dec_valid
    ports: tune_   setup   1.139 ns at slow, tune_state[0] to u_tune.sampled_state[0]$_DFF_PN0_/D
    ports: ahb_in  setup   0.287 ns at slow, ahb_hready to u_cdc_bridge.payload_wdata[1]$_DFFE_PP_/D
    ports: ahb_out setup   3.306 ns at slow, u_ahb_slave.ahb_hreadyout$_DFFE_PN1P_/Q to ahb_hreadyout

    ports: adc_    setup   0.342 ns at slow, adc_valid to clone_1_u_adc_capture.u_gate.u_cell/GATE
    ports: dec_    setup   1.065 ns at slow, u_reassembly.nb_valid[0]$_DFF_PN0_/Q to dec_valid
    ports: tune_   setup   1.064 ns at slow, tune_state[0] to u_tune.sampled_state[0]$_DFF_PN0_/D
    ports: ahb_in  setup   0.916 ns at slow, ahb_hready to u_cdc_bridge.payload_wdata[1]$_DFFE_PP_/D
    ports: ahb_out setup   3.500 ns at slow, u_ahb_slave.ahb_hreadyout$_DFFE_PN1P_/Q to ahb_hreadyout

The ``adc_`` group loses 0.30 ns from global route to the final database,
because its capture registers' leaves are delayed into the window, and keeps
0.34 ns.

Repair-tool stops
-----------------

T15's first ECO pass stopped in the shift mode's hold repair on
``RSZ-3009 insert_buffer failed`` (a driver with no load given), and its
second pass on ``RSZ-0074`` (a net whose global route missed a pin after the
first pass had changed it), after which a rerun crashed. Both are in the
repair tool. The second has a cause in the flow: rebuffering in the second
pass revisits nets that the first pass changed, so the second pass only
sizes and swaps. The first came from the shift mode's bridge crossings, whose
hold needs 0.3 ns more when the sample tree is later, as T15's was. The
work-round stays (``repair_leaving_out`` holds such a net and runs the repair
again), and in T16 and T17 it held nothing::

    eco: 0 nets held in hold repair
    eco: 0 nets held in setup repair

Result
------

================================================  ============  ============  ============
figure                                            T12           T15           T17
================================================  ============  ============  ============
sample-domain skew across the hierarchy, slow     0.580 ns      0.681 ns      0.479 ns
the same, fast                                    0.347 ns      0.320 ns      0.351 ns
top sinks at slow, earliest and latest            3.744, 4.162  3.913, 4.594  3.946, 4.424
partitions' sinks at slow                         3.870-4.324   4.143-4.569   4.005-4.410
setup at slow, own extraction and sign-off        +0.046 ns     +0.059 ns     +0.130 ns
hold at fast, sign-off                            +0.052 ns     +0.045 ns     +0.033 ns
flat timing across the hierarchy, setup, hold     +0.046,       +0.059,       +0.130,
                                                  +0.012 ns     +0.010 ns     +0.005 ns
VDD worst, top's sign-off map at 1.25 times       6.07 mV       5.64 mV       5.66 mV
VDD threshold (1.5 times the mean)                5.76 mV       5.85 mV       5.82 mV
hot spots on the top's map, VDD and VSS           4 and 0       0 and 0       0 and 0
margin on the flat map, VDD and VSS               -0.00,        +0.48,        +0.46,
                                                  +0.10 mV      +0.31 mV      +0.25 mV
sign-off IR drop at the power, VDD and VSS        4.86, 5.40    4.51, 5.31    4.53, 5.33 mV
power                                             246.81 mW     248.46 mW     247.84 mW
cell area                                         632,509 um2   646,195 um2   641,556 um2
wire length                                       4.062 m       4.163 m       4.081 m
================================================  ============  ============  ============

T16 ended at +0.106 ns of setup and +0.032 ns of hold with a skew of
0.651 ns at slow (the partitions' sinks 4.168 to 4.697 ns), and T17a at
-0.027 ns of setup with a skew of 0.627 ns (``u_reassembly.nb_valid[3]``
late by its long wire, ``u_adc_capture.bc_i1[4]`` early by its leaf's
spread). In T17 every strip hot spot is cleared on the top's sign-off map and
on the flat map, on both rails, by ``make ir-hotspots``. The figures above
come from the sign-off command on T17's final database, first with
``--record`` on the placement, routing, power, IR, slack, electrical, clock
and corner checks to renew ``runs/signoff.csv``, then the whole run::

    SIGNOFF PASS warthog_imc: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check needs the locked limits beside the clone, which the release
run R3 has. Every own check passed on the same database: ``make
sample-skew``, ``flat-timing`` (every mode at both corners), ``flat-ir``,
``ir-hotspots``, ``check-scan-top``, ``check-bist``, ``check-layout``,
``check-pins``, ``check-gds-cells``, ``size-report`` (43,192 cells at the
top, 16,519 of them buffers and delay cells), the four-state run, the
stricter antenna deck on the merged top (eight gates at 200.4 to 210.8, none
over 220), and the hand-off views read back (30 files). ``make
check-aspect`` fails at 2.70:1, as before.

Not run on T16: its sign-off run failed on ``levels``, ``lvs`` and ``drc``
because its build folder lacked the partition's sign-off results (copied into
T17's), and on ``clocks`` (the slew above). Its IR checks are therefore not
figures. T17a was not signed off. The flow's own electrical report counts
antenna diodes as fanout, so it lists nine clock buffers over 8 (one drives
28 diodes); sign-off counts diodes as capacitance, and no clock net drives
more than 8 cells other than diodes. The padding step passes over clock
cells whose names hold escaped brackets (``STA-0349``, 28 cells a call in
T12 and T16 alike), so those cells stand unpadded.
