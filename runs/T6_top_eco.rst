T6 and T7: chains after the partitions, a two-pass routed ECO and the top's whole sign-off runs
===============================================================================================

Flow of the commit that adds this record, on the RTL of commit 8e9eecc and the
partition of run L6, 8 threads for the top's stages. The top was rebuilt by
``make top-final top-gds top-picture`` from placement on, every stage once.

Scan stitching
--------------

Until T5 the top's own flops stood at the head of each chain, so the flow
rewired the partitions' ``scan_in`` pins away from the ports that the RTL
connects. ``equiv`` and ``rtl`` then found 8 partition inputs that differ from
the synthesized netlist and the RTL, and ``rtl``'s matching of the merged
registers failed in cascade behind them (1,190 registers reported). The top's
flops now follow lane 3 in each chain, clk_fabric flops first and clk_sample
flops last, so every chain ends on a clk_sample flop, as its ``scan_out`` port
is timed::

    scan: 107 clk_fabric and 3089 clk_sample flops of the top's own
    scan: chain 0 has 1900 flops, 400 of the top's own, 2 lockup latches
    scan: chain 7 has 1900 flops, 396 of the top's own, 0 lockup latches

A trial that put the clk_fabric flops last left ``scan_out[7]`` on a
clk_fabric flop, which ``crossings`` reported in the func and bist modes.

Global and detailed route
-------------------------

First global route: overflow 6 in the strip; after repair none, setup
-0.947 ns at slow (floor -1.1 ns). Metal3 at the column's west cut takes 275
nets on 356 usable tracks (77%) and Metal5 386 on 604 (64%). Detailed route:
0 router violations, 1 antenna violation left for the ECO. The routed
database's extraction: clk_sample setup -0.811 ns at slow (87 endpoints), hold
-0.458 ns at slow and -0.228 ns at fast.

ECO
---

``flow/warthog_imc/eco.tcl`` runs twice, each pass on the extraction of its
input (``6_route`` to ``7_eco``, then ``7_eco`` to ``final``), since a pass
repairs with new nets that have no wires yet. Each pass:

- puts sinks on inner tree nets behind leaf buffers and gives a buffer beside
  its sinks to a clock net whose pins see over 0.19 ns of slew at slow
  (T5's 235.7 ps clock pin at typical);
- delays each sample leaf that arrives over 0.35 ns before the latest sink,
  a partition counting with its shortest inner clock path (pass 1: 487 of 594
  leaves, 871 cells; pass 2: 462 leaves, 462 cells);
- buffers every long wire whose driver's slew at slow exceeds 1.8 ns (23 in
  pass 1), which the repair commands leave since they estimate the nets they
  visit (T5's 3.697 ns at wire5034/A);
- repairs slew, setup in the functional mode with a 0.15 ns margin, hold,
  then hold as the shift mode times it: the bridge's crossings from
  clk_fabric into clk_sample, whose D pins keep their hold check under
  scan_en while the sample tree is 2.8 ns later than the fabric tree (pass 1:
  50 endpoints at -2.702 ns, 278 hold buffers), and ``rst_sample_n`` through
  the reset bypass; then slew again, for the SRAMs' 0.6 ns pins;
- legalizes the new and resized cells, routes their nets, repairs antennas up
  to three rounds and fills.

After pass 1 the extraction read setup -0.068 ns (1 endpoint) and hold
+0.016 ns at fast. Pass 2 balanced the tree again against its own figure,
which had moved with pass 1's delay cells, and ended at setup -0.091 ns.
The next run balances in the first pass only.

Sign-off
--------

``signoff run signoff/warthog_imc.toml -j 8 --record`` on the final database:
lock, design, size, bench, structure, equiv, crossings, placement, coverage,
gatesim, parasitics, corners, grid, power (247.6 mW, 193.8 mW of it in the
SRAMs), IR (6.94 mV, 0.58%), routing, constrained, exceptions, sdc, macros,
mutants, rtl, LVS and DRC pass, DRC in 17 minutes; the rows of the checks
that now pass are taken out of ``signoff/pending``. Open are:

- slack: setup -0.091 ns at slow in func and bist, 2 endpoints from
  ``u_combiner.scaled`` into ``u_combiner.upd_data``; every hold is met, the
  worst +0.042 ns at fast, the shift mode included;
- antenna: ``lane_q[5]`` on Metal3 at ``u_reassembly.dec_q[5]/D``, ratio 217.8
  against 200.

The top's DRC leaves out the kit's extra rule groups (``[decks]
extra_rules = false``, as a release run of over 10,000 cells does): over the
whole top their well and latch-up groups had not ended after 146 minutes in
T5. In T5's second run the maximal group had ended and marked M4.d at two
points inside partitions 0 and 3; the partition's GDS, alone and in the top's
stream, has a 0.146 um2 polygon there, where a via stack joins a 0.114 um2
Metal4 stub, but that via stack was missing from the sign-off's merged copy
of the layout. This was not resolved further.

The project's own checks on this run's final netlists, SPEFs and database:

- sample-domain skew across the hierarchy: 0.555 ns at slow (from
  ``u_avg_store.read_data[13]`` at 3.898 ns to lane 2's correlator at
  4.453 ns) and 0.357 ns at fast, against 0.6 ns: pass;
- flat timing across the hierarchy: func and bist setup -0.091 ns at slow
  (the same 2 endpoints); shift met in full; fast setup and every hold met,
  the worst +0.012 ns at fast, inside the partitions included;
- scan shift through all eight chains of 1,900 flops: pass;
- BIST from AHB-Lite on all 11 SRAMs: pass;
- flat IR at 1.25 times the measured power: 6.55 mV on VDD and 8.50 mV on VSS
  against 24 mV: pass.

Run T7: second pass without balancing
-------------------------------------

The same flow with the ECO's second pass leaving the tree as the first pass
balanced it, and up to five antenna rounds (``make top-final top-gds
top-picture`` from the ECO on; placement, tree and routes are T6's). The first
pass repeats T6's exactly (setup -0.068 ns, 1 endpoint, after its
extraction); the second resized 6 cells and added 1 hold buffer on 25 nets.

``signoff run signoff/warthog_imc.toml -j 10 --record`` ends in SIGNOFF OPEN:
28 checks pass, DRC in 16 minutes, and two stay open:

- slack: setup -0.053 ns at slow in func and bist, 1 endpoint,
  ``u_combiner.scaled[198]`` to ``u_combiner.upd_data[105]``, 36 cells; the
  second pass's own estimate had it at +0.003 ns, short of its 0.15 ns aim;
- antenna: ``lane_q[5]`` on Metal3, ratio 217.8 against 200, unchanged after
  five rounds of repair in each pass: the repair does not reach this net.

Sample-domain skew across the hierarchy: 0.573 ns at slow and 0.286 ns at
fast against 0.6 ns.

The project's own checks on T7's final netlists: flat timing fails setup at
slow by the same -0.053 ns (1 endpoint) and meets every hold (+0.033 ns at
fast) and the shift mode; scan shift through the eight chains and BIST on
all 11 SRAMs pass; flat IR at 1.25 times the measured power reads 6.49 mV on
VDD and 8.48 mV on VSS against 24 mV.
