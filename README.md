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
The top's placement with its global-route overflow markers in red is in
`doc/images/top_placed.png` (run T4).

## Status

The design is **not signed off**. Every check that the latest whole or
partial `signoff run` still fails is listed in `signoff/pending` with its
figure.

RTL freeze is declared at commit 8e9eecc, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

Closed, with the run that shows it:

- the specification, the reference model and the RTL of both levels at full
  size; the model shows the image falling by 44 to 53 dB at TAPS 1 to 3
  (`model/convergence.py`);
- the testbench: 11 runs pass on the RTL and on the partition's netlists;
  coverage is 98.4% of lines and 96.5% of branches in the partition and
  98.5% and 96.7% at the top; mutants are caught 27 of 30 and 14 of 20 in
  the partition and 29 of 30 and 18 of 20 at the top;
- the partition `imc_lane` is signed off: its whole sign-off run (L6) ends
  in SIGNOFF PASS, with DRC, LVS, power (46.1 mW), IR drop (0.27%, fed at
  the north ends of its TopMetal1 stripes), gate-level simulation,
  equivalence, crossings and timing of every mode and corner;
- the project's own checks that have run: scan shift through the partition's
  eight chains (`scripts/scan_shift.sh`), BIST from AHB-Lite on all 11 SRAMs
  on the top's synthesized netlist with the final partitions
  (`scripts/bist_netlist.sh`), the four-state run after reset
  (`scripts/check_four_state.sh`) and the read-modify-write bound
  (`scripts/check_rmw.sh`), the last two in CI.

Open:

- the top has scan chains and placement only (T4); its clock-tree trial
  spreads the sample domain over 1.37 ns against the 0.6 ns allowed, and it
  has no routed database, GDS or whole sign-off run yet;
- flat timing, skew across the hierarchy and flat IR are written
  (`make flat-timing`, `sample-skew`, `flat-ir`) but have run only on the
  placed top without a clock tree, SPEF or measured power: timing and skew
  fail there, and the flat IR reads 6.40 mV against 24 mV with the top's
  power assumed; `make check-layout` passes (51.41%, channels 24.48 um);
  scan shift and BIST have not run on a final top netlist;
- an update displaced by state loads waits until a command slot is free (424
  cycles seen in the bench), so the 5-cycle bound holds only for updates
  that are not displaced.

Figures below come from the runs named in `runs/` (the partition's from
commit e8c391f, the top's from e8c391f, the bench's from d1d4792).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload` |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload` |
| tap read-modify-write | at most 5 cycles | 5 from request, 3 from read, for updates not displaced; 424 when displaced by loads | `scripts/check_rmw.sh` |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 13 wait states seen | bench `slots`, `restart_commits` |
| clk_sample setup, slow corner, partition | 0 ns (7.5 ns period) | +0.029 ns routed, signoff | L6 |
| clk_sample hold, partition | 0 ns | +0.038 ns routed (fast corner), signoff | L6 |
| clock skew, partition | within 0.6 ns across the hierarchy | 0.297 ns inside the partition at slow | L4 |
| clk_sample setup, top | 0 ns | -1.229 ns placed with scan (5 endpoints, all from the free test_mode port of the flow constraints) | T4 |
| clk_fabric setup, top | 0 ns (10 ns period) | 0.000 ns placed | T4 |
| skew in the sample domain | 0.6 ns across the hierarchy | 1.37 ns in the top's trial tree at slow | T4 |
| static IR drop | 24 mV at 1.25 times the power-virus power | partition 3.23 mV at 46.1 mW, fed at the north ends; top and flat not run | L6 |
| partition utilization | 52% | 51.4% routed (475,391 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L6 |
| channels between partitions | at most 30 um | 24.48 um | T4 |
| top outline | about 2.5:1, long side south | 4675.68 x 1728.72 um, 2.70:1 | T4 |
| partition outline | about 1.5:1 | 935.52 x 1406.16 um, 1.50:1 | L5 |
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
lock,design,bench,coverage,mutants` on both levels, the four-state run and
the read-modify-write check, the partition flow through
placement with its constraint, macro and supply checks, the floorplan and
scan check, and `signoff run --early` on both levels, and ends with a line
`N passed, N failed`.

Other targets:

| target | result |
|---|---|
| `make lane-place` | partition through detailed placement, `build/imc_lane/5_place.odb` |
| `make lane-views` | the routed partition's LEF and per-corner Liberty (`lane-views-early` for the placed one) |
| `make top-place` | top through detailed placement with the partition views |
| `make lane-route`, `make lane-eco`, `make lane-gds` | partition through detailed route, the ECO and GDS |
| `make top-cts`, `make top-groute`, `make top-route`, `make top-final`, `make top-gds` | top clock trees, global and detailed route, extraction a corner a session, GDS |
| `make check-scan-lane`, `make check-bist` | scan shift through the partition's chains, BIST on the top's netlist |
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
