# WARTHOG-IMC

WARTHOG-IMC is the IQ interleave mismatch corrector of a wideband zero-IF
instrument receiver. It takes four complex 12-bit samples per cycle of a
133 MHz sample clock from a four-way interleaved digitizer, removes the
coupled IQ imbalance and the interleave images with a widely linear FIR
filter per phase, and returns four corrected 14-bit samples per cycle six
cycles later. The taps adapt per tuning state from the image left in the
output. The design is built on IHP SG13G2 as the top `warthog_imc` with four
copies of the hardened partition `imc_lane`, 11 SRAMs in all, and an
AHB-Lite port for software access and memory BIST.

![routed warthog_imc top, run T19](doc/images/top_routed.png)

The routed top with the outlines of the four partitions, the three average SRAMs, the column and the strip, drawn by `make top-picture` (run T19).

## Targets against results

Every figure is from the run named beside it. The release run R6 built L9
and T19 in a fresh clone at commit ecbce04.

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload`, L9, T19 |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload`, L9, T19 |
| tap read-modify-write | at most 5 cycles | 3 from read to write and 4 from issue, every update; a displaced update waits within 2N + 1 edges of the N commands ahead, at most 8 edges and 12 cycles from arrival to write over every bench run | `scripts/check_rmw.sh` |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 15 wait states | bench `slots` |
| clk_sample setup, partition, slow | 0 ns (7.5 ns period) | +0.073 ns | L9 |
| clk_sample hold, partition, fast | 0 ns | +0.038 ns | L9 |
| clk_sample setup, top, slow | 0 ns | +0.076 ns every mode, flat +0.076 ns | T19 |
| clk_fabric setup, top | 0 ns (10 ns period) | +0.556 ns, own extraction | T19 |
| hold, top, fast | 0 ns | +0.010 ns every mode, flat +0.010 ns | T19 |
| sample-domain skew | 0.6 ns across the hierarchy | 0.459 ns slow, 0.291 ns fast | T19 |
| static IR drop | 24 mV at 1.25 times the power-virus power | partition 2.24 mV at 46.01 mW (L9), top 5.28 mV at 246.77 mW (T19), flat 6.43 mV at 1.25 times (T19) | L9, T19 |
| hot spots cleared | each recorded, before and after | partition 4.04 to 2.83 mV, top under average SRAM 1 8.65 to 4.63 mV, strip 6.07 to 5.66 mV under a threshold of 5.82 mV; none on any map of T19 (top VDD worst 5.65 mV against 5.81 mV) | L7 to L8, T10 to T11, T12 to T17, T19 |
| partition utilization | 52% | 51.8% routed (480,043 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L9 |
| channels between partitions | at most 30 um | 24.48 um | T19 |
| partition outline | about 1.5:1, at most 1,316,000 um2 | 935.52 x 1406.16 um, 1.50:1, 1,315,491 um2 | L9 |
| top outline | about 2.5:1, long side south, at most 8,090,000 um2 | 4675.68 x 1728.72 um, 2.70:1 (open), 8,082,942 um2 | T19, A1, A2, A3 |
| cells as placed | about 88,000 (18,500 a partition, 14,000 at the top) | 169,395 (4 x 31,605 and 42,975, `make size-report`), cause given in the specification | L9, T19 |
| image suppression | falls and stays down | 44 to 53 dB at TAPS 1 to 3 | `model/convergence.py` |

## Status

Release 1.3 is commit ecbce04: the partition of run L9 and the top of run
T19, with the held-update and bridge mends of the RTL. `make signoff` built
both levels in a fresh clone of it (run R6, on the build of runs R4 and R5,
so that only the stages whose inputs changed ran again), and both levels end
their whole `signoff run` in SIGNOFF PASS. The run as a whole ends in
`make_signoff: OPEN (top_aspect)` after 55 minutes, so the design is not signed off
while `top_aspect` stands. Every other stage passes, flat timing across the
hierarchy included. The database handed off is T19 on L9, as the
[integration notes](doc/integration.rst) describe. What each release closed
is listed in the [release notes](doc/release_notes.rst), and the runs of this
release in [L9, T18 and T19](runs/L9_T18_held_updates.rst).

Open:

- `top_aspect` (listed in [signoff/pending](signoff/pending)): the outline is 2.70:1 against about 2.5:1. Within the area goal of 8,090,000 um2 the rule allows a width of at most about 4,586 um, and the trials at 2.47:1 (T1), 2.50:1 (A1, A2) and 2.60:1 at that bound (A3) overflowed at global route.

Weaknesses seen and listed, not failing: mutant survivors 6, 16, 20, 90, 92,
99 and 107 of the last mutation runs were judged to change nothing at the
ports (equivalent logic, flops that every reset clears, BIST collar timing);
the testbench's check of held updates relies on the documented latencies and
is exact only at S = 0 and STEP 0; no test measures the first transfer after a
fabric reset that dropped a tap access (estimated at about 22 of the 24
cycles allowed); and no bench run drives two states into the held-update
registers at once, which the tap store's unit test does. Hold at fast is
thin: +0.010 ns at worst by sign-off and flat, and the hold cell on
`adc_valid` keeps 0.074 ns by the partition's views.

Not run: the kit's extra DRC rule groups over the whole merged top. They had
not ended after 300 minutes with signoff 1.6d and were stopped (G2). The top's
sign-off DRC leaves them out, as a release run of over 10,000 cells does,
and the partition's runs keep them.

The strip's hot spots on the top's VDD map at 1.25 times the power, by the
rule of the specification (Power, Hot spots), before (T12, threshold
5.76 mV) and after they were cleared (T17, threshold 5.82 mV). T19 keeps
every map free of hot spots, with the worst top VDD pin at 5.65 mV against
5.81 mV:

| hot spot | T12 | T17 | setup, hold, skew after (T17) |
|---|---|---|---|
| strip under lane 0 | 6.07 mV | 5.51 mV | +0.130 ns, +0.033 ns, 0.479 ns |
| strip under lane 3 | 6.03 mV | 5.66 mV | the same |
| strip under lane 1 | 5.77 mV | 5.07 mV | the same |
| strip under lane 0, x 840 to 880 um | 5.76 mV | 5.07 mV | the same |

Padding the pin rows' buffers and clock cells and VDD straps between the
strip's straps cleared them (T15). The sample tree, legalized with the padding
before it is balanced and balanced again in the routed ECO, partitions' pins
first, then keeps its skew at 0.479 ns at slow against 0.6 ns
([T16 and T17](runs/T16_T17_sample_tree.rst)). The maps before and after are
`doc/images/ir_warthog_imc_*_T11.png` (T12's are T11's) and
`ir_warthog_imc_*_T17.png`, with the flat maps `flat_ir_*_T11.png` and
`flat_ir_*_T17.png`. The maps of the handed-off database are
`ir_imc_lane_*_L9.png`, `ir_warthog_imc_*_T19.png` and `flat_ir_*_T19.png`.

## Building and testing

You need the machine's installed tools: OpenROAD-flow-scripts with OpenROAD
and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout, Python 3,
the IHP SG13G2 kit in `$PDK_ROOT`, and the machine's `signoff` command.
`signoff` is the project's sign-off, and only its `SIGNOFF PASS` counts.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the verdict tests, the
four-state run, the read-modify-write check, the partition flow through
placement, the floorplan and scan check and `signoff run --early` on both
levels, and ends with `N passed, N failed`. From a fresh clone with an empty
home it passed 10 of 10 at commit ae3eccd.

| target | result |
|---|---|
| `make lane-place`, `lane-route`, `lane-eco`, `lane-gds`, `lane-views` | partition stages and views |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | top stages on the partition's views |
| `make flat-timing`, `sample-skew`, `flat-ir`, `ir-maps`, `ir-hotspots`, `check-aspect` | checks across the hierarchy, IR maps |
| `make check-scan-lane`, `check-scan-top`, `check-bist`, `check-layout`, `check-pins`, `check-antenna-strict`, `size-report` | scan, BIST, layout, pin order, antennas, size |
| `make handoff HANDOFF_RUN=L9-T19`, `check-handoff` | hand-off views in `build/handoff/`, read back |
| `make signoff` | every level from a clean checkout, signed off and checked; hours, outside CI |

`build/` is a link to a folder outside the checkout. Every result is rebuilt
from the committed files.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, vector cases, unit tests |
| `model/` | Python reference model and vector generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, limits and [open items](signoff/pending) |
| `doc/` | [specification](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [release notes](doc/release_notes.rst), pictures and IR maps named by run |
| `runs/` | [table of runs](runs/runs.rst) and a record of each run that decided something |
