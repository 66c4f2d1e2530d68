Release notes
=============

A release is a commit of main from which ``make signoff`` rebuilds both
levels from a fresh clone, signs them off, runs the project's own checks and
writes the hand-off views. The databases handed off are those of run L9
(partition) and run T19 (top, built on L9).

Release 1.3
-----------

Release 1.3 is commit ecbce04. It mends three faults of release 1.2, each
now caught by a testbench run that fails on 1.2, and builds both levels again
(partition L9, top T19):

- A waiting tap update takes the free command edge after a load, as a waiting
  software access does, so back-to-back loads can no longer hold it back, and
  a second holding register keeps an update of another state. Before, an
  update of another state that arrived while one waited behind loads was lost
  (run ``pend_states``). The longest wait over every bench run is 8 edges,
  against 420 in release 1.2, and the bench's ``tune_storm`` vectors were
  generated again from the model, which follows the same rule.
- The bridge's ready synchronizer resets to 0 and the slave decides ERROR
  only from a ready value sampled since the fabric release. Before, a read on
  the bus during a fabric reset, or a write in the first address phase after
  it, could act on the sample side (runs ``resets`` and its sections
  ``reset_bus`` and ``first_phase``).
- The specification, interface description and integration notes state
  these rules, and sixteen rules that a reader had to guess before.

The partition's outline is sized with the measured growth of 1.192 and stays
L8's, 935.52 x 1406.16 um. Two more tap SRAM address pins take a diode for the
stricter antenna deck, and the top's fix stage gives a hold cell on a path
near setup a faster delay master where hold allows.

``make signoff`` on commit ae3eccd (run R5), in a fresh clone beside the
locked limits on a copy of the build of the earlier run R4, at 10 threads for
the partition and 8 for the top, ended in FAIL (flat_timing): flat timing
across the hierarchy missed setup by 0.006 ns at slow on ``adc_valid``, whose
hold delay cell the views left no hold margin to shorten. A hold cell right
behind an input port may now keep 0.05 ns of hold when it takes a faster
master, since flat timing gives the port's path more hold than the views.
``make signoff`` on commit ecbce04 (run R6, on R5's build, so that only the
top's fix stage and what follows ran again) ends in ``make_signoff:
OPEN (top_aspect)``. Both sign-off runs end in SIGNOFF PASS with the lock check
passing, and flat timing meets every mode (setup +0.076 ns, hold +0.010 ns).
``top_aspect`` stays open. The records are runs/L9_T18_held_updates.rst.

Release 1.2
-----------

Release 1.2 is commit 4a48835. The partition is release 1.1's (run L8), and
the top is run T17, built on it. ``make signoff`` ran from a fresh clone
beside the locked limits, at 10 threads for the partition and 8 for the top,
and ended in ``make_signoff: OPEN (top_aspect)`` after 142 minutes (run R3). It rebuilt L8 and T17 byte for byte, both sign-off runs ended in SIGNOFF PASS with the lock check passing, and so did ``signoff run --release`` on both levels.

The release clears the strip's hot spots on the present outline:

- The rows within 36 um of the partitions' pin edges have their buffers,
  inverters, delay cells and clock cells padded up to global route, and VDD
  TopMetal1 straps stand halfway between the strip's straps there. The four
  VDD spots of T12 (6.07 mV worst against a threshold of 5.76 mV) are
  cleared on the top's sign-off map (5.66 mV against 5.82 mV) and on the
  flat map, on both rails (T17).
- The sample tree is legalized with the padding before it is balanced, and
  the routed ECO balances it again in both passes: the partitions' clock pins
  among themselves first, then every register and SRAM leaf within 0.30 ns
  below the latest partition sink. The skew across the hierarchy is 0.479 ns
  at slow and 0.351 ns at fast (T12: 0.580 and 0.347 ns).
- The fix stage also resizes clock nets with slow sinks, covers recovery
  paths, and closes the last setup misses with a slower delay cell on the
  capturing leaf. Setup is +0.130 ns at slow and hold +0.033 ns at fast by
  sign-off, flat +0.130 and +0.005 ns.
- Each attempt is judged at global route by ``scripts/ir_estimate.sh``,
  which now fails with less than 0.25 mV to the hot-spot threshold, and the
  stage reports give the setup of each port group.

It also records the outline trial A3 at the width bound of about 4,586 um
(not adopted, ``top_aspect`` stays open), draws the partitions, SRAMs, column
and strip on the top's picture, and moves the release history out of the
README into these notes.

Release 1.1
-----------

Release 1.1 is commit f6962a9, and its design is release 1.0's. ``make
signoff`` ran from a fresh clone placed beside the locked limits, so that the
sign-off command's lock check ran, at 10 threads for the partition and 8 for
the top. It ended in ``make_signoff: OPEN (ir_hotspots top_aspect)`` after 118
minutes, every other stage passing. Both sign-off runs ended in SIGNOFF PASS
(30 checks on the partition, 31 on the top, the lock check passing), and so
did ``signoff run --release`` on both levels. The rebuilt databases are L8's
and T12's byte for byte (run R2).

The release adds the following to release 1.0:

- The verdict of ``make signoff``. Each own check is PASS, FAIL, or OPEN
  where it fails and its key stands in signoff/pending, whose row is then
  printed. The run ends in ``make_signoff: PASS``, in ``OPEN`` with the open
  keys, or in ``FAIL``. On release 1.0's build it ended in OPEN (ir_hotspots
  top_aspect), and in FAIL against a copy of the pending list without the
  ``top_aspect`` row (run V1). CI runs both scripts on known inputs
  (``scripts/test_verdicts.sh``).
- ``make ir-hotspots`` fails on any hot spot, and ``make check-aspect`` judges
  the top's outline against the specification's rule of 2.5:1 within 0.1,
  long side south.
- An IR estimate before detailed routing (``scripts/ir_estimate.sh``). The
  global-route database is filled as routing fills it, each cell takes the
  power of the same instance in the signed-off top or else the mean of its
  kind, and the flat grid is solved at 1.25 times the power and judged by the
  hot-spot rule. On T12 it finds the sign-off map's strip spots at the same
  places.
- The routed ECO numbers its long-wire buffers after those of an earlier pass
  (commit 1c6a21c). T13's second pass had stopped on a name that existed
  already (ODB-0440). With the fix, T12's ECO, fix and final databases
  rebuild byte for byte, so release 1.0's figures stand.
- The records of runs T14, T15 and V1.

The strip's hot spots had three attempts in this release, none adopted. VDD
straps halfway between the strip's straps (T13) left one hot tile (6.07 to
6.00 mV, 1.52 times the mean). Padding the buffers and clock cells of the pin
rows by half their width (T14) left 0.01 mV to the threshold by estimate and
was not routed. Both together (T15) cleared every spot on the top's map and
the flat map, with setup +0.059 ns and hold +0.045 ns, but the sample tree's
spread across the hierarchy rose to 0.681 ns at slow against 0.6 ns, because
the routed ECO left the leaf of ``u_adc_capture.bc_valid`` early.

==================  ===============  ===============
T15 against T12     top's own map    flat map
==================  ===============  ===============
VDD worst           6.07 to 5.64 mV  6.00 to 5.52 mV
VSS worst           6.75 to 6.64 mV  6.57 to 6.48 mV
==================  ===============  ===============

T15's routed ECO met two stops of the repair tool that T12 never meets: a
hold repair that finds no load to buffer (RSZ-3009), and a repair on a net
whose global route misses pins (RSZ-0074), after which running the repair
again crashed. T15's flow works round them (commit feccb7f, on the padding
and straps of commit 2144e0f). Commit f6962a9 takes the padding, strip straps
and work-rounds back, so release 1.1's ECO is T12's and has no such
work-round. The records are runs/T13_strip_straps.rst and
runs/T14_T15_pin_rows.rst.

Release 1.0
-----------

Release 1.0 is commit 2869a52. ``make signoff`` ran from a fresh clone at 10
threads for the partition and 8 for the top, and ended in PASS after 128
minutes. The partition's flow took 26 minutes and its sign-off 24 (SIGNOFF
PASS, beside the top's flow), the top's flow 68 and its sign-off 14 (SIGNOFF
PASS). All 15 own checks, the hand-off views and their read-back then passed.
The rebuilt databases are L8's and T12's byte for byte, and ``signoff run
--release`` on that build ends in SIGNOFF PASS on both levels (29 checks on
the partition, 30 on the top). In a fresh clone the command finds no locked
limits, so ``lock`` is not applicable there, and ``signoff lock`` in the
working checkout passes. A first try on commit 0c75302 stopped in the top's
global route on a congestion report that the router had not written (run
R1a), and commit 2869a52 fixes that (run R1).

Closed in this release:

- The specification, the reference model and the RTL of both levels at full
  size. The model shows the image falling by 44 to 53 dB at TAPS 1 to 3
  (``model/convergence.py``).
- The testbench passes on the RTL and on both levels' netlists (L8, T12).

  ========  =============  ===============  =====================
  level     line coverage  branch coverage  mutants caught
  ========  =============  ===============  =====================
  imc_lane  98.4%          96.5%            27 of 30, 18 of 20
  top       98.5%          96.7%            29 of 30, 18 of 20
  ========  =============  ===============  =====================

  The surviving mutants change nothing at the ports in the specified modes.
  They are the filter's output register reloading while ``lane_valid`` is
  low, two registers losing their asynchronous reset (the specified reset
  clears them on its first edge), saturation of a merged update sum that no
  input can reach, and one average SRAM's ``A_BIST_EN`` falling an edge later
  while both ports are idle. Three more act only when an update arrives
  behind a commit while the earlier update still waits, or when BIST starts
  on the edge after a write. The bench does not reach those cases, and the
  tap store's unit test (``tests/unit/tap_store/run.sh``) kills them.
- The partition ``imc_lane`` is signed off (L8). SIGNOFF PASS covers DRC with
  the kit's extra rule groups, LVS, power (46.25 mW), IR drop (2.26 mV,
  0.19%), gate-level simulation, equivalence, crossings and timing of every
  mode and corner (setup +0.182 ns, hold +0.012 ns).
- The top ``warthog_imc`` is signed off (T12) on L8's views. It is placed,
  clock-tree built, routed, repaired by a two-pass routed ECO and a last fix
  stage by rule, and streamed to GDS. SIGNOFF PASS covers equivalence,
  structure, crossings, placement, grid, routing, antenna, power
  (246.81 mW), IR (5.40 mV, 0.45%), DRC, LVS, gate-level simulation, corners,
  macros, mutants, clocks, electrical, the constraint checks, setup of every
  mode and corner (+0.046 ns at slow) and every hold (+0.052 ns at fast). The
  top's DRC leaves out the kit's extra rule groups, as a release run of over
  10,000 cells does, because flat over the whole top their well and latch-up
  groups had not ended after 146 minutes (T5).
- Two hot spots by the rule of the specification (Power, Hot spots), at 1.25
  times the power-virus power, are cleared. In the partition's south middle
  the TopMetal1 straps were widened to 16 um and Metal5 ties were added (L7 to
  L8). At the top, on the last row under average SRAM 1, the sample tree's
  buffers had gathered on a rail fed from one end, so the grid now reaches
  that row and the clock cells are padded (T10 to T11, record
  runs/T11_top_hot_spots.rst). The strip's spots, which stay open, are given
  as well.

  ==================================  =======  ====================  ====================  ========================
  hot spot                            rail     own map               flat map              setup, hold, skew after
  ==================================  =======  ====================  ====================  ========================
  partition, south middle             VDD      4.04 to 2.83 mV       6.16 to 4.46 mV       +0.182, +0.012 ns (L8)
  partition, south middle             VSS      4.00 to 2.70 mV       6.75 to 4.89 mV       as above
  top, last row under average SRAM 1  VSS      8.65 to 4.63 mV       8.48 to 4.46 mV       +0.046, +0.051,
                                                                                           0.580 ns (T11)
  top, strip under lane 0             VDD      6.61 to 6.07 mV       6.49 to 6.00 mV       still hot
  top, strip under lane 3             VDD      6.54 to 6.03 mV       6.43 mV before        still hot
  top, strip under lane 1             VDD      hot after only,                             still hot
                                               5.77 mV, 1.50 times
                                               the lower mean
  ==================================  =======  ====================  ====================  ========================

- The project's own checks on the final databases (L8, T12):

  ==================================  ==================================  ====================================================
  check                               target                              result
  ==================================  ==================================  ====================================================
  sample-domain skew                  ``make sample-skew``                0.580 ns at slow, 0.347 ns at fast, against 0.6 ns
  flat timing, every mode             ``make flat-timing``                setup +0.046 ns at slow, hold +0.012 ns at fast
                                                                          (T11 had missed by 0.019 ns on the ``adc_valid``
                                                                          input)
  scan shift, top                     ``make check-scan-top``             the top's eight chains of 1,900 flops
  scan shift, partition               ``make check-scan-lane``            the partition's eight chains
  BIST from AHB-Lite                  ``make check-bist``                 all 11 SRAMs (doc/bist_result.txt)
  flat IR at 1.25 times the power     ``make flat-ir``                    6.57 mV against 24 mV
  four-state run after reset          ``scripts/check_four_state.sh``     no control output unknown
  utilization and channels            ``make check-layout``               51.61%, channels 24.48 um
  stricter antenna deck, partition    ``make check-antenna-strict-lane``  none over 220, five gates from 201.8 to 210.8
  stricter antenna deck, merged top   ``make check-antenna-strict``       none over 220, nine gates from 200.1 to 210.8
                                                                          (T11, T12)
  hand-off views read back            ``make check-handoff``              30 files (T12)
  ==================================  ==================================  ====================================================

- The read-modify-write of one tap set takes 3 cycles from read to write and
  4 from issue, for every update, displaced or not (``scripts/check_rmw.sh``).
  An update that a state load, a software access or, behind a commit, an
  earlier update displaces waits for a free command edge. That wait is
  arbitration, which serves loads and software first so that neither is
  starved, and it stays within 2N + 1 edges of the N commands that go ahead
  (interface description, Tap read-modify-write). When the tuning state
  changes on every edge the update waits as long as the changes last, 424
  cycles from arrival to write in bench ``slots`` and 208 in ``tune_storm``.
  With changes at least 12 edges apart an update is written at most 11
  cycles after it arrives, and the longest wait seen there is 4 edges.
- The hand-off views of both levels (``make handoff``, read back by ``make
  check-handoff``), the pin order of both levels (doc/pin_order_*.rst,
  checked by ``scripts/pin_order.py``) and the BIST result on the final
  netlists (doc/bist_result.txt).
- Cell names. The top's and the partition's GDS define every shared cell name
  alike (``make check-gds-cells``), and the writer names its via cells after
  the level (run G1).
- The merged-layout cut. In the sign-off command's merged copy, signoff 1.6d
  keeps each wire and its via pads as one shape, and the kit's extra DRC rule
  groups find nothing in 100 um windows around the four wire ends that G1
  found marked, so the ``tool:`` row ``merged_layout_cut`` is closed (run G2).
  Over the whole merged top those groups had not ended after 300 minutes and
  were stopped, so they are not run there.
