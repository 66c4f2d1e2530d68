L5: partition ECO and its first whole sign-off run
==================================================

Flow of commit e8c391f on the routed database of run L4. The ECO stage
(flow/imc_lane/eco.tcl) reads the routed database with its extracted SPEF at
both corners, removes the fill, runs repair_design with 25% slew and load
margins inside an incremental global route, legalizes, destroys the wires of
every net on a new or moved cell and routes them again, then fills::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0036] Found 14 capacitance violations.
    [INFO RSZ-0038] Inserted 13 buffers in 25 nets.
    eco: 31 nets to route again
    eco: 0 antenna violations, 0 router violations

Extraction, views, GDS and sign-off then come from the ECO database.

========================  =======================  =======================
figure                    L4                       L5
========================  =======================  =======================
setup, slow               +0.018 ns                +0.030 ns
hold, fast                +0.045 ns                +0.038 ns
A_DIN slew over limit     5 pins, worst 0.719 ns   6 pins, worst 1.032 ns
A_DOUT load over limit    5 pins, worst 84.1 fF    3 pins, worst 83.5 fF
utilization               51.4%                    51.4%
========================  =======================  =======================

The ECO did not close the SRAM pins. The buffers went in at the drivers, and
the rerouted data nets still run the length of the east tap SRAM's pin edge,
so A_DIN[38] got slower. Buffers placed at the SRAM's pins, or the tap
store's data registers placed along that edge, are the next step.

The whole sign-off run (``signoff run signoff/imc_lane.toml --record``)
passes every other check: bench, coverage (98.4% of lines, 96.5% of
branches), mutants (27 of 30 and 14 of 20), gate-level simulation, size,
equivalence, the RTL match, structure (test_mode listed as an unread input),
crossings, placement, macros, grid, routing, antenna, power (46.1 mW on the
``workload`` run), IR drop (0.73 mV, 0.06%, fed over the 69 TopMetal1 pin
shapes of each net), LVS, the timing checks of all three modes at three
corners, and DRC (1,442 s, no marker; the kit's SRAM is a black box and
density was not checked). The run wrote the partition's figures to
runs/signoff.csv. The project's scan shift simulation passes on the ECO
netlist (eight chains of 375 and 376 flops), and the netlist BIST passes on
the top's synthesized netlist with the ECO partitions (all 11 SRAMs).
