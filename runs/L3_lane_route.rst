L3: first routed partition
==========================

The partition was taken through the clock tree, global route, detailed route,
fill and GDS by the new stages in flow/imc_lane (cts.tcl, groute.tcl,
route.tcl), on the RTL of commit 85b396f with the partition's flow settings
at that time, 4 threads. The clock tree took 1 min 15 s, global route 5 min 16
s and detailed route 25 min 36 s.

Global route left no overflow and no antenna violation, with setup at
+0.048 ns at the slow corner. Detailed route ended with no router violation
and no antenna violation.

signoff was then run on the routed database and GDS with the layout and
timing groups (``--only placement,macros,grid,routing,antenna,timing``, on a
configuration without the partition's port entries, so its sdc findings
about missing port budgets are not the project's)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    FAIL  electrical   5 of 10 items passed
            fail slew/func/slow_1p08V_125C: 16 pins over; worst u_tap_store.u_sram_tap1.u_macro/A_DIN[49] 1.005 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_tap_store.u_sram_tap1.u_macro/A_DOUT[57] 97.76 fF (at most 64)
    FAIL  slack        20 of 21 items passed
            fail setup/func/slow_1p08V_125C: -0.42231 ns (at least 0), u_tap_store.u_collar_tap1.second_q$_DFFE_PN0P_/Q to u_tap_store.u_sram_tap1.u_macro/A_BIST_DIN[0]; 9 of 6188 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  clocks       5 of 5 items passed

Hold is +0.020 ns. The setup misses are the BIST collar's data registers,
which drive the 64 A_BIST_DIN pins of an SRAM standing at the partition's
east edge from the tap store's area; the slew and capacitance misses are on
the same SRAM's A_DIN and A_DOUT nets, which are long because the tap store
sits between the two SRAMs. Both want the collar's and the data registers'
placement beside the macro's pin edge (a region or a keep-together group),
or a buffer on each A_DOUT before its register. Not run: power, IR, DRC,
LVS, gate-level simulation and equivalence.
