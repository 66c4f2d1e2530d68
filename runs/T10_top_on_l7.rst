T10: the top rebuilt on the partition of run L7
===============================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc and the
partition of run L7, 8 threads for the top's stages. L7's netlist holds one
diode more and its timing views moved by under a picosecond, so the top was
rebuilt from placement on (``make -j2 top-final top-gds top-picture
TOP_THREADS=8``; synthesis and floorplan were unchanged), in 1 hour 35 minutes.

Every stage repeated T9's: the same placement, trees and routes (global route
without overflow, -0.947 ns at slow before detailed routing; one antenna net
left after the route's three rounds), the same ECO passes (23 long wires
buffered, 2,045 nets routed again in the first, 25 in the second) and the same
fix stage (17 nets). ``build/warthog_imc/final.def`` is byte for byte T9's;
the GDS differs in the partition's cell only. Own extraction: clk_sample setup
+0.155 ns at slow, hold +0.054 ns at fast; clk_fabric +1.110 ns and +0.126 ns.

``signoff run signoff/warthog_imc.toml -j 10 --record`` ends in SIGNOFF PASS:
30 checks pass, DRC in 724 s and LVS in 599 s; setup +0.155 ns, hold
+0.054 ns, power 246.6 mW, IR 6.92 mV on VSS (0.58%) and 5.29 mV on VDD.

The stricter antenna deck on the top's GDS (``make check-antenna-strict``),
18 minutes::

    antenna_strict: gate at (91.48, 998.48) um: ratio 207.7, stands; ...
    antenna_strict: gate at (2247.80, 1602.83) um: ratio 206.3, stands; ...
    antenna_strict: gate at (2302.77, 1161.26) um: ratio 202.3, stands; ...
    antenna_strict: gate at (2238.36, 777.66) um: ratio 200.1, stands; ...
    antenna_strict: 4 gates over the deck's limit, 0 over 220, 31 rules read
    ANTENNA_STRICT PASS

The first of them is in the partition's own coordinates, in every copy.

The project's own checks on T10's final netlists with L7's partition: flat
timing passes in every mode at slow and fast (setup +0.011 ns at slow, hold
+0.033 ns at fast, shift met); sample-domain skew 0.573 ns at slow and
0.287 ns at fast against 0.6 ns; scan shift through the eight chains of 1,900
flops and BIST from AHB-Lite on all 11 SRAMs pass; flat IR at 1.25 times the
measured power 6.49 mV on VDD and 8.48 mV on VSS against 24 mV.
