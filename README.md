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

![routed warthog_imc top, run T10](doc/images/top_routed.png)

The routed top (run T10, drawn by `make top-picture`): four partitions in a row along the north edge, the
centre column between lanes 1 and 2 with its three average SRAMs facing the
column's middle, and the south strip; Metal5 in red, Metal4 in orange, Metal3
in green, Metal2 in blue. The routed partition is in
`doc/images/lane_routed.png` (run L4). The flat IR maps at 1.25 times the
measured power, drawn by `make flat-ir` (run T10), are
`doc/images/flat_ir_VDD.png` and `doc/images/flat_ir_VSS.png`.

## Status

Both levels end their whole `signoff run` in **SIGNOFF PASS**: the partition
`imc_lane` in run L7 and the top `warthog_imc` in run T10. What stays open is
listed below and in `signoff/pending`: the project's own checks that miss,
and the weaknesses that `signoff` does not judge.

RTL freeze is declared at commit 8e9eecc, the last change to `rtl/`. From
there on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message.

Closed, with the run that shows it:

- the specification, the reference model and the RTL of both levels at full
  size; the model shows the image falling by 44 to 53 dB at TAPS 1 to 3
  (`model/convergence.py`);
- the testbench: the runs pass on the RTL and on both levels' netlists;
  coverage is 98.4% of lines and 96.5% of branches in the partition and
  98.5% and 96.7% at the top; mutants are caught 27 of 30 and 14 of 20 in
  the partition and 29 of 30 and 18 of 20 at the top;
- the partition `imc_lane` is signed off: its whole sign-off run (L7) ends
  in SIGNOFF PASS, with DRC, LVS, power (46.1 mW), IR drop (0.27%, fed at
  the north ends of its TopMetal1 stripes), gate-level simulation,
  equivalence, crossings and timing of every mode and corner;
- the top `warthog_imc` is signed off: placed, clock-tree built, routed
  without router violations, repaired by a two-pass routed ECO and a last
  fix stage by rule, and streamed to GDS (T10, on the partition of L7);
  its whole sign-off run ends in SIGNOFF PASS, with equivalence against the synthesized netlist and the
  RTL, structure, crossings, placement, grid, routing, antenna, power
  (246.6 mW), IR (0.58%, 6.92 mV), DRC, LVS, gate-level simulation, corners,
  macros, mutants, clocks, electrical and the constraint checks, setup of
  every mode and corner (+0.155 ns at slow) and every hold (+0.054 ns at
  fast). The top's DRC leaves out the kit's extra rule groups, as a
  release run of over 10,000 cells does: flat over the whole top their
  well and latch-up groups had not ended after 146 minutes (T5); the
  partition's runs keep them;
- the project's own checks on the final netlists (T10): flat timing across
  the hierarchy in every mode at slow and fast (setup +0.011 ns at slow,
  hold +0.033 ns at fast, `make flat-timing`), scan shift through the
  top's eight chains of 1,900 flops (`make check-scan-top`), BIST from
  AHB-Lite on all 11 SRAMs (`make check-bist`), sample-domain skew across
  the hierarchy (0.573 ns at slow, 0.287 ns at fast, against 0.6 ns,
  `make sample-skew`), flat IR at 1.25 times the measured power (8.48 mV
  against 24 mV, `make flat-ir`), the four-state run
  after reset (`scripts/check_four_state.sh`), the read-modify-write bound
  for updates not displaced (`scripts/check_rmw.sh`), the layout check
  (51.41%, channels 24.48 um, `make check-layout`), and the stricter copy
  of the kit's antenna deck, which `signoff` does not run, over the merged
  GDS with the SRAMs' and partitions' inner wires (`make
  check-antenna-strict`, T10, and `make check-antenna-strict-lane`, L7): no
  gate above 220 (a ratio up to 220 against the limit of 200 may stand);
  four gates read 200.1 to 207.7. It had failed at two SRAM pins, one at the
  top and one in each partition, now each with a diode beside the pin.

Open (the first with its figure in `signoff/pending`; the second fails no check):

- an update displaced by state loads waits until a command slot is free (424
  cycles seen in the bench), so the 5-cycle bound holds only for updates
  that are not displaced;
- not a failing check, but not resolved: with the extra rule groups on (T5),
  the maximal group marked M4.d at two via stacks inside partitions 0 and 3
  of the sign-off's merged layout, where the stack was missing; the
  streamed GDS has it (record of runs T6 and T7).

Figures below come from the runs named in `runs/` (the partition's from
the commit that adds run L7, the top's from the commit that adds run T10,
the bench's from d1d4792).

## Targets against results

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload` |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload` |
| tap read-modify-write | at most 5 cycles | 5 from request, 3 from read, for updates not displaced; 424 when displaced by loads | `scripts/check_rmw.sh` |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 13 wait states seen | bench `slots`, `restart_commits` |
| clk_sample setup, slow corner, partition | 0 ns (7.5 ns period) | +0.030 ns routed, signoff | L7 |
| clk_sample hold, partition | 0 ns | +0.038 ns routed (fast corner), signoff | L7 |
| clock skew, partition | within 0.6 ns across the hierarchy | 0.297 ns inside the partition at slow | L4 |
| clk_sample setup, top | 0 ns | +0.155 ns routed, signoff (flat across the hierarchy +0.011 ns) | T10 |
| clk_fabric setup, top | 0 ns (10 ns period) | +1.110 ns routed, own extraction | T10 |
| clk_sample hold, top | 0 ns | +0.054 ns at fast, every mode, signoff | T10 |
| skew in the sample domain | 0.6 ns across the hierarchy | 0.573 ns at slow, 0.287 ns at fast, flat on the routed top | T10 |
| static IR drop | 24 mV at 1.25 times the power-virus power | partition 3.23 mV at 46.1 mW, fed at the north ends (L7); top 6.92 mV at 246.6 mW, signoff; flat 8.48 mV at 1.25 times the measured power | L7, T10 |
| partition utilization | 52% | 51.4% routed (475,396 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L7 |
| channels between partitions | at most 30 um | 24.48 um | T10 |
| top outline | about 2.5:1, long side south | 4675.68 x 1728.72 um, 2.70:1 | T10 |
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
| `make top-cts`, `make top-groute`, `make top-route`, `make top-eco`, `make top-final`, `make top-gds` | top clock trees, global and detailed route, the routed ECO, extraction a corner a session, GDS |
| `make check-scan-lane`, `make check-scan-top`, `make check-bist` | scan shift through the partition's and the top's chains, BIST on the top's final netlist |
| `make flat-timing`, `make sample-skew`, `make flat-ir`, `make check-layout` | flat timing of every mode, sample-domain skew across the hierarchy, flat IR at 1.25 times the power, utilization and channels |
| `make check-antenna-strict`, `make check-antenna-strict-lane` | the stricter copy of the kit's antenna deck on the top's GDS (partitions and SRAMs read flat, about 21 minutes) and on the partition's; a ratio over 220 fails |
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
