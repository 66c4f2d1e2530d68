# WARTHOG-IMC

WARTHOG-IMC is the IQ interleave mismatch corrector of a wideband zero-IF
instrument receiver. It takes four complex 12-bit samples per cycle of a
133 MHz sample clock from a four-way interleaved digitizer, removes the coupled
IQ imbalance and the interleave images with a widely linear FIR filter per
phase, and returns four corrected 14-bit samples per cycle six cycles later.
The taps adapt per tuning state from the image left in the output. The design
is built for IHP SG13G2 as the top `warthog_imc` with four copies of one
hardened partition `imc_lane`, 11 SRAMs in all, and an AHB-Lite port for
software access and memory BIST.

![routed imc_lane partition, run L4](doc/images/lane_routed.png)

The routed partition (run L4): the two tap SRAMs stand rotated along its west
and east edges, and the filter and correlator fill the south next to the pins.
The top's placement is in `doc/images/top_placed.png` (run T2).

## Status

The design is **not signed off**. No level has had a whole `signoff run`
yet, and every check that such a run would still fail is listed in
`signoff/pending` with its figure.

Closed, with the run that shows it:

- the specification, the reference model and the RTL of both levels at full
  size; the model shows the image falling by 44 to 53 dB at TAPS 1 to 3
  (`model/convergence.py`);
- the testbench: 11 runs pass on the RTL as Verilator and Yosys read it and
  from random starts; mutants are caught 29 of 30 and 18 of 20 at the top and
  28 of 30 and 17 of 20 in the partition;
- constraints of the three modes at both levels; the early sign-off run
  passes on both levels;
- the partition through routing with no router or antenna violation, setup
  +0.018 ns and hold +0.045 ns by signoff's timing checks (L4).

Open:

- the top has reached placement only (clk_sample -0.275 ns at the slow
  corner, T3); its global-route trial overflows inside the centre column and
  at the SRAM channel mouths (T2), and it has no clock tree, route or GDS yet;
- the partition misses the slew and capacitance limits on 10 pins of one
  SRAM (L4);
- power, IR drop (both levels and flat), DRC, LVS, gate-level simulation,
  equivalence, clock-domain crossings, the hand-off views, and the project's
  own checks (flat timing, skew across the hierarchy, scan shift, four-state
  simulation, BIST on the final netlist, flat IR) have not run.

Figures below come from the runs named in `runs/` (the partition's from commit a0cc295, the top's from 8e9eecc, the bench's from d1d4792).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload` |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload` |
| tap read-modify-write | at most 5 cycles | 4 from request, 3 from read (RTL assertion, all runs) | bench |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 13 wait states seen | bench `slots`, `restart_commits` |
| clk_sample setup, slow corner, partition | 0 ns (7.5 ns period) | +0.018 ns routed | L4 |
| clk_sample hold, partition | 0 ns | +0.045 ns routed (fast corner) | L4 |
| clock skew, partition | within 0.6 ns across the hierarchy | 0.297 ns inside the partition at slow | L4 |
| clk_sample setup, top | 0 ns | -0.275 ns placed, ideal clocks | T3 |
| clk_fabric setup, top | 0 ns (10 ns period) | 0.000 ns placed | T3 |
| skew in the sample domain | 0.6 ns across the hierarchy | not measured | .. |
| static IR drop | 24 mV at 1.25 times the power-virus power | not run | .. |
| partition utilization | 52% | 51.4% routed (475,073 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L4 |
| channels between partitions | at most 30 um | 28.32 um | T2 |
| top outline | about 2.5:1, long side south | 4551.84 x 1721.16 um, 2.64:1 | T2 |
| partition outline | about 1.5:1 | core 924.96 x 1391.04 um, 1.50:1 | L4 |
| cells a partition | about 18,500 (ceiling 37,000) | 24,794 after synthesis | L2 |
| cells of the top's own | about 14,000 (ceiling 28,000) | 22,303 after synthesis without buffers (T2); about 26,000 with buffers after the re-timing | T2, T3 |
| image suppression | falls and stays down | 44 to 53 dB at TAPS 1 to 3 | `model/convergence.py` |

## Building and testing

You need the installed tools of the machine: OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's checks, `signoff run --only
lock,design,bench,mutants` on both levels, the partition flow through
placement with its constraint, macro and supply checks, the floorplan and
scan check, and `signoff run --early` on both levels, and ends with a line
`N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make lane-place` | partition through detailed placement, `build/imc_lane/5_place.odb` |
| `make lane-views` | the routed partition's LEF and per-corner Liberty (`lane-views-early` for the placed one) |
| `make top-place` | top through detailed placement with the partition views |
| `make top-groute` | top global-route trial |
| `make lane-route`, `make lane-gds` | partition through detailed route and GDS |
| `bash tests/bench/run.sh` | the bench's runs with Verilator, locally |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/warthog/build build`); every result is rebuilt from the
committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the vector generator |
| `tests/cases/` | vector cases written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of single modules |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's own Tcl stages |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
