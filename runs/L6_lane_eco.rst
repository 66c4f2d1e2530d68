L6: partition ECO at the SRAM pins; the partition signs off
===========================================================

Flow of the commit that adds this record, on the routed database of run L4
(parent commit 37cfe2b). The ECO stage (flow/imc_lane/eco.tcl) now buffers each
SRAM pin that stands within a quarter of the SRAM's slow-corner limits: a
sg13g2_buf_2 just outside the pin halo drives each slow input alone, and a
sg13g2_buf_4 there takes the far loads of each heavy output. Unchanged cells
are locked while the new ones are legalized, and antenna repair and routing
repeat up to three times::

    eco: 26 buffers at SRAM pins
    eco: 52 nets to route again

The buffered nets are 24 to 52 um long at the SRAM; the long wires now hang
on the buffers.

======================  ========================  ====================
figure                  L5                        L6
======================  ========================  ====================
setup, slow             +0.030 ns                 +0.029 ns
hold, fast              +0.038 ns                 +0.038 ns
A_DIN slew over limit   6 pins, worst 1.032 ns    none, worst 0.435 ns
A_DOUT load over limit  3 pins, worst 83.5 fF     none, worst 48.2 fF
utilization             51.4%                     51.4%
IR drop                 0.73 mV (all pin shapes)  3.23 mV (north ends)
======================  ========================  ====================

The IR figure is now fed where the top's northmost TopMetal2 straps land on
the partition's TopMetal1 stripes (R11), 23 points a net, instead of over
every pin shape.

The whole sign-off run (``signoff run signoff/imc_lane.toml --record``)
ends in SIGNOFF PASS: 28 checks pass (DRC in 1,350 s, LVS, power 46.1 mW,
IR drop 0.27%, electrical in all modes and corners, setup and hold of the
three modes at three corners, coverage 98.4% and 96.5%, mutants 27 of 30
and 14 of 20), and frozen, rebuilt, levels, goals, faults and record have
nothing to judge at this level.
