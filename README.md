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

![routed warthog_imc top, run T12](doc/images/top_routed.png)

The routed top with the outlines of the four partitions, the three average SRAMs, the column and the strip, drawn by `make top-picture` (run T12).

## Targets against results

Every figure is from the run named beside it. Releases 1.0 and 1.1 rebuilt
L8 and T12 byte for byte and repeated their figures (runs R1 and R2).

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload`, L8, T12 |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload`, L8, T12 |
| tap read-modify-write | at most 5 cycles | 3 from read to write and 4 from issue, every update; a displaced update waits within 2N + 1 edges of the N commands ahead (424 cycles from arrival under a storm of state loads) | `scripts/check_rmw.sh` |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 15 wait states | bench `slots` |
| clk_sample setup, partition, slow | 0 ns (7.5 ns period) | +0.182 ns | L8 |
| clk_sample hold, partition, fast | 0 ns | +0.012 ns | L8 |
| clk_sample setup, top, slow | 0 ns | +0.046 ns every mode, flat +0.046 ns <!-- release 1.2 figures --> | T12 |
| clk_fabric setup, top | 0 ns (10 ns period) | +1.134 ns, own extraction <!-- release 1.2 figures --> | T11 |
| hold, top, fast | 0 ns | +0.052 ns every mode, flat +0.012 ns <!-- release 1.2 figures --> | T12 |
| sample-domain skew | 0.6 ns across the hierarchy | 0.580 ns slow, 0.347 ns fast <!-- release 1.2 figures --> | T12 |
| static IR drop | 24 mV at 1.25 times the power-virus power | partition 2.26 mV at 46.25 mW (L8), top 5.40 mV at 246.81 mW (T11, T12), flat 6.57 mV (T11) <!-- release 1.2 figures --> | L8, T11, T12 |
| hot spots cleared | each recorded, before and after | partition 4.04 to 2.83 mV, top under average SRAM 1 8.65 to 4.63 mV, strip 6.61 to 6.07 mV and still hot (open, T15 cleared them to 5.64 mV but missed the skew) <!-- release 1.2 figures --> | L7 to L8, T10 to T11, T15 |
| partition utilization | 52% | 51.6% routed (477,712 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L8 |
| channels between partitions | at most 30 um | 24.48 um | T12 |
| partition outline | about 1.5:1, at most 1,316,000 um2 | 935.52 x 1406.16 um, 1.50:1, 1,315,494 um2 | L8 |
| top outline | about 2.5:1, long side south, at most 8,090,000 um2 | 4675.68 x 1728.72 um, 2.70:1 (open), 8,082,923 um2 <!-- release 1.2 figures --> | T12, A1, A2 |
| cells as placed | about 88,000 (18,500 a partition, 14,000 at the top) | 168,327 (4 x 31,449 and 42,531, `make size-report`), cause given in the specification <!-- release 1.2 figures --> | L8, T12 |
| image suppression | falls and stays down | 44 to 53 dB at TAPS 1 to 3 | `model/convergence.py` |

## Status

Release 1.1 is commit f6962a9. `make signoff` rebuilt both levels from a
fresh clone of it, L8 and T12 byte for byte, and both levels end their whole
`signoff run` in SIGNOFF PASS. The run as a whole ends in
`make_signoff: OPEN (ir_hotspots top_aspect)` (run R2), so the design is not
signed off. Every other stage passes, and setup and hold are met in every
mode on the same database that meets the IR limit. That database is the one
handed off, as the [integration notes](doc/integration.rst) describe. What
each release closed is listed in the [release notes](doc/release_notes.rst).
<!-- release 1.2 figures -->

Open, as listed in [signoff/pending](signoff/pending):

- `ir_hotspots`: four VDD hot spots stay in the strip's rows under the partitions' pin edges (T12, table below).
- `top_aspect`: the outline is 2.70:1 against about 2.5:1 (T12), and the trials at 2.47:1 (T1) and 2.50:1 (A1, A2) overflowed.

Not run: the kit's extra DRC rule groups over the whole merged top. They had
not ended after 300 minutes with signoff 1.6d and were stopped (G2). The top's
sign-off DRC leaves them out, as a release run of over 10,000 cells does,
and the partition's runs keep them.

Hot spots on the top's VDD map at 1.25 times the power, by the rule of the
specification (Power, Hot spots), against a threshold of 5.76 mV (T12):

| hot spot | T12 | after | setup, hold, skew after | run |
|---|---|---|---|---|
| strip under lane 0 | 6.07 mV | open <!-- release 1.2 figures --> | open | open |
| strip under lane 3 | 6.03 mV | open <!-- release 1.2 figures --> | open | open |
| strip under lane 1 | 5.77 mV | open <!-- release 1.2 figures --> | open | open |
| strip under lane 0, x 840 to 880 um | 5.76 mV | open <!-- release 1.2 figures --> | open | open |

Three attempts were made. Strip straps alone (T13) left one hot tile, and
padded pin rows alone (T14) were not routed. Both together (T15) cleared
every spot but raised the sample skew to 0.681 ns, so T15 is not adopted
([T14 and T15](runs/T14_T15_pin_rows.rst)).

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
home it passed 10 of 10 at commit 00b28c5.

| target | result |
|---|---|
| `make lane-place`, `lane-route`, `lane-eco`, `lane-gds`, `lane-views` | partition stages and views |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | top stages on the partition's views |
| `make flat-timing`, `sample-skew`, `flat-ir`, `ir-maps`, `ir-hotspots`, `check-aspect` | checks across the hierarchy, IR maps |
| `make check-scan-lane`, `check-scan-top`, `check-bist`, `check-layout`, `check-pins`, `check-antenna-strict`, `size-report` | scan, BIST, layout, pin order, antennas, size |
| `make handoff HANDOFF_RUN=L8-T12`, `check-handoff` | hand-off views in `build/handoff/`, read back |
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
