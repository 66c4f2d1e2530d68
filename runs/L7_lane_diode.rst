L7: a diode at the partition's tap SRAM address pin
===================================================

Flow of the commit that adds this record, on the routed database of run L4
(``8_route``), 4 threads. Only the ECO stage changed: after its SRAM pin
buffers it now puts a diode just outside the pin halo at each SRAM input listed
in ``flow/imc_lane/sram_pin_diodes.txt``, and legalizes and routes it with the
rest (``make lane-eco lane-views lane-gds``).

Why
---

The stricter copy of the kit's antenna deck (``make
check-antenna-strict-lane``, ``scripts/check_antenna_strict.sh``) failed on
L6's GDS, 8 minutes::

    antenna_strict: gate at (83.08, 1009.70) um: ratio 259.2, fails; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: gate at (91.48, 998.48) um: ratio 207.7, stands; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: 2 gates over the deck's limit, 1 over 220, 31 rules read
    ANTENNA_STRICT FAIL

A trace of the layers from the failing gate: it lies 41 um inside
``u_tap_store.u_sram_tap0``, on ``A_ADDR[4]`` (``net10065``), with 12.7 um2 of
the SRAM's inner Metal2, 38 um of Metal3 and 158 um of Metal4 from the buffer
``wire10065``, which joins the net only above Metal4. The SRAM's abstract
carries no inner wires, so the flow's antenna check passed it.

Results
-------

::

    eco: 26 buffers at SRAM pins
    eco: diode sram_pin_diode_1 on net10065 beside u_tap_store.u_sram_tap0.u_macro/A_ADDR[4] at (145.93, 1011.13) um
    eco: 53 nets to route again
    eco: 0 antenna violations, 0 router violations

The same 26 buffers as L6; one net more to route. The stricter deck on the new
GDS::

    antenna_strict: gate at (91.48, 998.48) um: ratio 207.7, stands; Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna_strict: 1 gates over the deck's limit, 0 over 220, 31 rules read
    ANTENNA_STRICT PASS

The timing views moved by under a picosecond (the LEF abstract is unchanged);
setup +0.030 ns at slow, hold +0.038 ns at fast.

``signoff run signoff/imc_lane.toml -j 4 --record`` ends in SIGNOFF PASS: 28
checks pass, DRC in 1,551 s and LVS in 454 s, power 46.1 mW, IR drop 0.27%
(3.23 mV on VDD), 475,396 um2 of cells.
