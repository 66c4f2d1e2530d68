T3: top placement after the average update was re-timed
========================================================

The average store and the combiner were restructured without moving an edge:
the gain scaling and its rounding bit are registered at X+1, the dithered
target at X+2 already shifted by S, and the compute stage at X+3 is one adder
after the bypass select, whose 192 loads now come from 48 register copies.
The combiner's transform register holds the shifted h_j with its rounding
bit, and the inverse transform is a carry-save tree. The average store grew
from 13,635 to 15,077 cells and the combiner from 8,949 to 9,616.

With timing-driven global placement, the resizer stopped on the new netlist::

    [CRITICAL RSZ-2008] buffering pin wire3864/X: wire step options empty

twice, on two slightly different netlists. Global placement now runs without
timing weights (flow/warthog_imc/place.tcl says why), and the repair after
placement closes the paths. The run used the RTL of commit 8e9eecc and the same floorplan and partition
views as T2.

====================  ==============  ===============  =======
point                 clk_sample WNS  TNS              failing
====================  ==============  ===============  =======
after global place    -5.295 ns       -1023.7 ns       758
after repair          -0.536 ns       -13.8 ns         109
after detailed place  -0.275 ns       -0.449 ns        2
====================  ==============  ===============  =======

clk_fabric ends at 0.000 ns. The worst path in the average store is now
+0.071 ns (the long wire from ``u_regs.cfg_gain``) and in the combiner
+0.043 ns; the two failing endpoints run from the ``test_mode`` port into
lanes 2 and 3. The same flow without timing weights on the old RTL ended at
-3.934 ns, so the gain is the RTL's. clk_sample is within the target of 5% of
the period at placement. The global route of T2 was not repeated.
