Design review
=============

The plan was reviewed against the requirements by reading only, first from
the sides of ordinary operation, limits and error cases, and the budgets, and
then a second time on resets, timing modes, software access and the precision
of the averages. Each finding below gives the case that fails, the fix now in
the specification, and the test or run that shows the fix holds. Bench runs
are named by their plusargs. The status column says what has run, with its
figure, and what has not.

The first reading also recomputed the budgets and found them sound: the SRAM
read path at the slow corner (5.22 ns × 1.05 + 0.225 ns with setup and wire
leaves about 1.5 ns of 7.5 ns), the latency of 6 cycles against 10, the
aspect ratios, word growth at full scale through the filter and correlator,
and 2% at 1.25 times the power as 1.6% at the power.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R1
     - Correlating the output against the input settles on a mirror solution:
       at one tap, image 0.1 and one tone, E[y·x] vanishes at w = -0.198
       with the image still at -20 dBc; at two taps the taps drift apart
       until they saturate.
     - serious
     - Correlate output against output, y(n)·y(n-t). The top returns each
       lane its TAPS-1 preceding lanes' outputs on ``nb_``; the correlator
       multipliers are 14 × 14.
     - model/convergence.py at TAPS 1, 2 and 3 and several tones; bench
       ``adapt_tone``
     - done: 44 to 53 dB at TAPS 1 to 3; ``adapt_tone`` passes
   * - R2
     - At a window of 2 cycles updates take every slot, so a software access
       waits forever and a state change is never loaded; letting either
       preempt pushes the update's write past 5 cycles.
     - serious
     - Loads and software accesses go ahead of updates; a displaced update
       waits in a pending register and the next update of its state adds
       into it; every read-modify-write writes 3 edges after its read. The
       longest AHB-Lite data phase is stated.
     - bench ``slots`` (bound on every data phase, deltas against the
       model); RTL assertions on the 3-edge and 5-edge bounds
     - done: ``slots`` passes, longest data phase 13 wait states
   * - R3
     - A software write to state 7 between an update's read and write is
       overwritten; a load of state 7 in that gap misses the delta.
     - serious
     - Commands follow one schedule with a bypass from the write data
       register; a commit to the state of a waiting update goes after it.
     - bench ``slots`` with writes and state changes at offsets 0 to 3 from
       an update of the same state
     - done: ``slots`` passes
   * - R4
     - Entering BIST at a window of 2 cycles puts SRAM accesses next to the
       change of A_BIST_EN, which the datasheet forbids; the March test
       overwrites taps and averages; A_BIST_EN has no timing arc.
     - serious
     - Stop, drain and keep A_MEN and A_BIST_MEN low one cycle each side of
       the change; A_BIST_EN from a register in each collar, bounded by a
       maximum delay of one sample period; the specification says BIST
       leaves every word zero.
     - bench ``bist`` with the wrapper's assertion; BIST on the final
       netlist; timing report with every A_BIST_EN pin as an endpoint
     - ``bist`` passes; final netlist and timing not run yet
   * - R5
     - A 12-bit average field that crosses a 32-bit boundary, read in two
       words while it moves from 0x0FF to 0x100, reads back 0x1FF.
     - moderate
     - A read of word 0 copies the whole state word into a snapshot; writes
       collect in a staging register committed in one SRAM write.
     - bench ``slots`` with averages moving across the field boundaries
     - done: ``slots`` passes
   * - R6
     - Correlation and update widths fitted only TAPS = 2.
     - minor
     - Widths follow TAPS (TAPS × 16 bits in 2 beats).
     - model and RTL at TAPS 1 and 3 (elaboration and model tests)
     - done: model cases and RTL elaboration at TAPS 1 and 3
   * - R7
     - A synchronizer on the fabric reset releases the slave two edges after
       the master, so a write in the first cycle after reset is lost.
     - serious
     - ``rst_fabric_n`` is HRESETn with no synchronizer, timed by recovery
       and removal.
     - bench ``resets`` (write in the first cycle after release, read back);
       recovery and removal at both corners
     - ``resets`` passes; recovery and removal not timed yet
   * - R8
     - A reset with ``tune_state`` equal to its reset value sees no change,
       so the filter runs on stale or unknown taps.
     - moderate
     - Reset release counts as a state change; ``dec_valid`` stays low
       until the load is done.
     - bench ``resets``; four-state run with no unknown on the ``dec_``
       outputs after reset
     - ``resets`` passes; four-state run not made yet
   * - R9
     - Three rotated SRAMs in a 0.45 mm column leave 31 um pin channels,
       narrower than channels that have failed global route on this kit.
     - serious
     - Centre column about 0.55 mm: two SRAMs face each other across 80 um,
       the third faces the logic.
     - top global route with no overflow at the channel mouths
     - closed: 270 overflow markers at the mouths and more inside the 80 um
       channel (T2); with SRAM 2 back to back with SRAM 1 the route
       overflowed over SRAMs 1 and 2 (T4, and 155 in T5's first routes);
       SRAMs 0 and 1 now stand at the column's sides facing each other
       across 578 um and SRAM 2 across its north end, and the global route
       ends with no overflow (T5)
   * - R10
     - A 0.25 mm south strip has about 700 usable horizontal tracks for
       about 850 long nets leaving a west column.
     - serious
     - Shared fields broadcast once, updates as (c', d') pairs in 2 beats,
       the column in the centre, a strip of about 0.3 mm sized by tracks.
     - top global route with the partition abstracts, no Metal3 or Metal5
       overflow in the strip
     - open: no overflow in the strip after repair (T5, T6), but the long
       nets take 77% of Metal3 and 64% of Metal5 at the column's west cut
       against 60% (T6)
   * - R11
     - Over a partition the top has only horizontal TopMetal2, so the
       partition's TopMetal1 carries its current 1.3 mm south, which
       neither level's run sees if the partition is fed along its whole
       pins.
     - serious
     - The partition's IR run is fed at the north ends of its TopMetal1
       pins; 0.8% and 0.8% at the power; a flat run fed at the five taps at
       1.25 times the power must show at most 24 mV.
     - partition IR run with north-end sources; flat IR run
     - closed: the partition's sign-off IR is fed where the top's northmost
       TopMetal2 straps land on its stripes, 3.23 mV or 0.27% (L6); the flat
       run at 1.25 times the measured power reads 6.47 mV on VDD and
       10.87 mV on VSS against 24 mV (T5)
   * - R12
     - An outline sized at 52% from synthesis ends at 57 to 59% after the
       tree and repair.
     - moderate
     - Size the partition for 52% on the routed database.
     - utilization of the routed partition; floorplan check in CI
     - closed: 51.4% on the routed database (L4, L5)
   * - R13
     - ``rst_sample_n`` falls just before an edge while adaptation writes
       state 0xA5: the SRAM command registers clear asynchronously, each
       with its own delay, inside the macro's setup window, so the macro can
       see an enabled write to a half-cleared address and overwrite another
       state's taps.
     - serious
     - The reset synchronizer synchronizes the assertion too, so the domain
       reset of the top and of every partition changes right after an edge
       and the command registers are clear before the next one; the reset
       to the SRAM pins is then a timed path.
     - bench ``resets`` (reset in each cycle of adaptation traffic, every
       tap read back unchanged); timing of the reset paths at both corners
     - ``resets`` passes; reset path timing not run yet
   * - R14
     - Case analysis at 0 on the BIST-active registers in the func mode and
       at 1 in the bist mode leaves every path from those registers untimed
       at 7.5 ns, since a constant pin launches none.
     - serious
     - The func mode sets no constant on the BIST-active registers, so it
       times both sides of every SRAM's pins and every path from those
       registers; the bist mode times the BIST side alone.
     - setup and hold in the func mode at both corners, with the A_BIST_EN
       maximum delay as an endpoint
     - constraints in place, early run passes; slack not run yet
   * - R15
     - Taps written by software to the current state, or restored after
       BIST, never reach the filter, because the working registers load
       only on a state change; a state change during BIST is lost.
     - serious
     - A commit to the current state writes the working registers too, and
       the end of BIST loads the present state.
     - bench ``slots`` (a commit to the current state changes the output)
       and ``bist`` (a change during BIST is loaded at its end)
     - done: ``slots`` and ``bist`` pass
   * - R16
     - The 12-bit averages stall: at -20 dBFS with a -30 dBc image the
       correlation is 1.3 LSB, and with a smoothing of 2 the step rounds to
       zero, so the image is never corrected.
     - serious
     - A gain G (0 to 7) raises the correlation before averaging and the
       steps take it out again; the average step is dithered, so it moves
       by its expected value below one LSB.
     - model study with G = 0 and with the chosen G; bench
       ``small_signal``
     - done: -68 dBc with G = 7, -32 dBc with G = 0; ``small_signal`` passes
   * - R17
     - Adding a newer correlation into a waiting one doubles the input of
       the leaky average: A = 1000, C = 1000 and S = 2 give 1250 instead of
       1000 after a software read delays one update.
     - moderate
     - In the average store a newer correlation of the same state replaces
       the waiting one, and the older window is discarded; addition is kept
       for tap deltas only.
     - model unit test of the replacement; bench ``slots`` (averages against
       the model while software reads them)
     - done: model test and ``slots`` pass
   * - R18
     - The top's own logic synthesizes to 22,300 cells, 1.6 times the
       estimate; at the planned 0.55 mm the centre column cannot hold it,
       and the long nets at the column's west cut take 124% of the Metal3
       tracks (run T1).
     - serious
     - The column is sized from the synthesized area (691.7 um) and the
       strip from its tracks (302.4 um); the die becomes 4.55 × 1.72 mm.
       The long nets still take 72% of Metal3 and 62% of Metal5 at that
       cut, over the target of 60%, and the column overflows inside.
     - top global route (run T2); placement meets at -0.275 ns after the
       average update was re-timed (T3)
     - open

Release 1.2 change
------------------

Release 1.2 clears the strip's hot spots on the present outline with the
measures of run T15, balances every sample leaf before and after the routed
ECO with an aim of 0.55 ns of skew across the hierarchy at slow, and makes
one more trial of the outline. As first written, the change grew the strip by
141.6 um to reach 2.5:1 and raised the outline goal to 8,750,000 um2. It was
reviewed in the same way, against the requirements and the whole
specification, and fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - R19
     - The outline goal of 8,090,000 um2 joined the targets at RTL freeze.
       Raising it to 8,750,000 um2 to reach 2.5:1 relaxes a frozen target by
       8.2%. Within the goal, 2.5:1 within 0.1 needs a width of at most about
       4,586 um, and no attempt has tried a width between A1's 4,495.68 um
       and T10's 4,675.68 um.
     - serious
     - The goal of 8,090,000 um2 is kept and the strip keeps its height. One
       outline trial at the width bound of about 4,586 um (a column near
       726 um) is placed and globally routed and judged against T10's
       overflow. ``top_aspect`` stays listed with its attempts.
     - run A3 (overflow against T10's floorplan, setup at placement)
     - A3 run: 5,654 overflow before rip-up against 3,156 for T12's floorplan, not adopted; goal kept
   * - R20
     - An IR gate at global route set 0.25 mV under the top grid's share of
       9.6 mV passes T12, whose VDD drop of 4.86 mV keeps 4.7 mV to that
       share while four hot spots stand on the same map.
     - moderate
     - The gate is the hot-spot rule of the specification (Power, Hot spots)
       with a margin of 0.25 mV. Every tile must lie at least 0.25 mV under
       1.5 times its level's mean at 1.25 times the power, on both rails,
       with the flat share and with the top grid's own share. It is applied
       to the IR estimate at global route of each attempt, before detailed
       routing.
     - IR estimate at global route, runs T16 onward
     - T16 passed with 0.28 mV (VDD) and 0.44 mV (VSS), and ``scripts/ir_estimate.sh`` fails under 0.25 mV; T17, routed from it, has no hot spot
   * - R21
     - A skew aim of 0.55 ns moves the port registers' place in the sample
       tree, and with it their slack against the port budgets.
     - moderate
     - The port budgets count from the mean clock arrival, so the aim takes
       no time from the ports. Each attempt reports the setup at slow of
       every port group (``adc_``, ``dec_``, ``tune_``, ``ahb_``) beside the
       skew.
     - port-group setup and skew in each attempt's record, runs T16 onward
     - T17: ``adc_`` +0.342 ns, ``dec_`` +1.065 ns, ``tune_`` +1.064 ns, ``ahb_`` +0.916 and +3.500 ns at a skew of 0.479 ns
   * - R22
     - An outline trial that is not a whole number of rows is snapped by the
       floorplan and can end over the goal. A strip of 444 um is 117.46 rows
       of 3.78 um, and 118 rows put the outline over even the raised goal.
     - minor
     - Every outline trial is snapped to whole rows first, then checked
       against the goal of 8,090,000 um2.
     - run A3
     - A3 run: 89 whole rows, 8,078,708 um2 after snapping, under the goal
