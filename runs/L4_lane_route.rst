L4: routed partition with corner RC in every stage
==================================================

Flow of commit a0cc295 on the partition RTL of commit 3ca67df, 4 threads.
Run L3 had repaired against the platform's nominal wire models, and sign-off,
which takes the slow and fast corners at 1.12 and 0.88 times the nominal
capacitance, found -0.422 ns there. Every stage now scales each corner's wire
capacitance the same way before it repairs.

==============  ===========  ======  ===========  ==========  =========  ==========  =========
stage           run time     cells   utilization  slow setup  slow hold  fast setup  fast hold
==============  ===========  ======  ===========  ==========  =========  ==========  =========
placement       2 min 35 s   28,591  47.8%        -0.723      ..         ..          ..
clock tree      1 min 5 s    30,732  51.1%        +0.074      +0.183     +1.452      +0.040
global route    1 min 48 s   31,194  51.4%        -0.020      +0.243     +1.415      +0.033
detailed route  18 min 33 s  31,202  51.4%        +0.018      +0.184     +1.510      +0.045
==============  ===========  ======  ===========  ==========  =========  ==========  =========

Global route had no overflow; detailed route ended with no router violation
(7,478 after the first pass) and no antenna violation (22 jumpers and 159
diodes at global route, one more round after detailed route). The clock tree
inserts 1.689 to 1.986 ns at the slow corner (skew 0.297 ns), with the SRAM
clock pins within 23 ps of the registers' mean, and at most 64 ps of clock-pin
slew at the typical corner.

signoff on the routed database and GDS (``--only
placement,macros,grid,routing,antenna,timing``)::

    PASS  placement   utilisation 51.41%
    PASS  antenna, grid, parasitics, corners, routing, macros, clocks, constrained, exceptions
    slack: setup +0.018 ns, hold +0.045 ns
    electrical: 5 u_sram_tap1 A_DIN pins over the slew limit at slow (worst 0.719 ns against 0.595);
                A_DOUT capacitance over 64 fF on 5 pins at slow (worst 84.1 fF), 3 at typical, 2 at fast

The electrical misses want a post-route repair of those nets, or the tap
store's data registers placed beside the east SRAM's pin edge. Not run:
DRC, LVS, power, IR, gate-level simulation and equivalence.
