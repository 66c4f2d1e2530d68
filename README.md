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

![routed warthog_imc top, run T12](doc/images/top_routed.png)

The routed top (run T12, drawn by `make top-picture`): four partitions in a row along the north edge, the
centre column between lanes 1 and 2 with its three average SRAMs facing the
column's middle, and the south strip; Metal5 in red, Metal4 in orange, Metal3
in green, Metal2 in blue. The routed partition is in
`doc/images/lane_routed.png` (run L4). The IR maps at 1.25 times the
measured power, of each level's own grid (`make ir-maps`) and flat (`make
flat-ir`), are in `doc/images/` with their run in the name: `ir_imc_lane_*_L8`,
`ir_warthog_imc_*_T11` and `flat_ir_*_T11` after the hot-spot work, beside
`*_L7` and `*_T10` before it. `ir_warthog_imc_*_T15` are the maps of run
T15, which cleared the strip's hot spots but is not adopted.

## Status

Release 1.1 is commit f6962a9. Both levels end their whole `signoff run` in
**SIGNOFF PASS**: the partition `imc_lane` in run L8 and the top
`warthog_imc` in run T12, built on L8's routed views. `make signoff` rebuilt
both from a fresh clone of that commit and ended in `make_signoff: OPEN
(ir_hotspots top_aspect)`: every other stage passed, and the two own checks
that fail have their rows in `signoff/pending` (run R2, section Release 1.1
below). This is the database that is handed off: setup and hold are met in
every mode, by sign-off and by the project's flat timing across the
hierarchy, on the same database that meets the IR limit. The strip's hot
spots remain: of three attempts, T15 cleared them but raised the sample
tree's spread to 0.681 ns, over its 0.6 ns, so it is not adopted. T12 is T11
with one hold delay cell taken out of the `adc_valid` input; its IR maps are
T11's, which T12's sign-off repeats. Each figure names its run. L8 was built
on the flow of commit 65cb9f9, T11 on that of 5967bd1 and T12 on that of
80c9912; release 1.1 rebuilds L8 and T12.

Closed, with the run that shows it:

- the specification, the reference model and the RTL of both levels at full
  size; the model shows the image falling by 44 to 53 dB at TAPS 1 to 3
  (`model/convergence.py`);
- the testbench: the runs pass on the RTL and on both levels' netlists;
  coverage is 98.4% of lines and 96.5% of branches in the partition and
  98.5% and 96.7% at the top; mutants
  are caught 27 of 30 and 18 of 20 in the partition and 29 of 30 and 18 of 20
  at the top (L8, T12). The survivors change nothing at the ports in the
  specified modes: the filter's output register reloading while `lane_valid`
  is low, two registers losing their asynchronous reset (the specified reset
  clears them on its first edge), saturation of a merged update sum that no
  input can reach, and one average SRAM's `A_BIST_EN` falling an edge later
  while both ports are idle. Three more act only when an update arrives
  behind a commit while the earlier update still waits, or when BIST starts
  on the edge after a write; the bench does not reach those cases, and the
  tap store's unit test (`tests/unit/tap_store/run.sh`) kills them;
- the partition `imc_lane` is signed off (L8): SIGNOFF PASS with DRC (extra
  rule groups on), LVS, power (46.25 mW), IR drop (2.26 mV, 0.19%),
  gate-level simulation, equivalence, crossings and timing of every mode and
  corner (setup +0.182 ns, hold +0.012 ns);
- the top `warthog_imc` is signed off (T12): placed, clock-tree built, routed, repaired by a two-pass routed ECO and
  a last fix stage by rule, and streamed to GDS on L8's views; SIGNOFF PASS
  with equivalence, structure, crossings, placement, grid, routing, antenna,
  power (246.81 mW), IR (5.40 mV, 0.45%), DRC, LVS, gate-level simulation,
  corners, macros, mutants, clocks, electrical, the constraint checks, setup
  of every mode and corner (+0.046 ns at slow) and every hold (+0.051 ns at
  fast). The top's DRC leaves out the kit's extra rule groups, as a release
  run of over 10,000 cells does (flat over the whole top their well and
  latch-up groups had not ended after 146 minutes, T5); the partition's runs
  keep them;
- hot spots: the rule of `doc/plan.rst` (Power) finds one in each partition's
  south middle (4.04 mV at 1.25 times, L7) and one at the top, the last row
  under average SRAM 1 where the sample tree's buffers gathered on a rail fed
  from one end (8.65 mV, T10). Both are cleared: the partition's to 2.83 mV (16 um TopMetal1 straps and Metal5 ties, L8),
  the top's to 4.63 mV (the grid now reaches that row, and the clock cells are
  padded, T11) (table below and
  `runs/T11_top_hot_spots.rst`);
- the project's own checks on the final databases (L8, T12): sample-domain skew across the hierarchy
  0.580 ns at slow and 0.347 ns at fast against 0.6 ns (`make sample-skew`),
  scan shift through the top's eight chains of 1,900 flops and the
  partition's eight (`make check-scan-top`, `make check-scan-lane`), BIST from
  AHB-Lite on all 11 SRAMs (`make check-bist`, `doc/bist_result.txt`), flat IR
  at 1.25 times the measured power (6.57 mV against 24 mV, `make flat-ir`), the
  four-state run after reset, the layout check (51.61%, channels 24.48 um),
  the stricter copy of the kit's antenna deck on the partition's GDS (`make
  check-antenna-strict-lane`: none over 220, five gates from 201.8 to 210.8)
  and on the merged top (`make check-antenna-strict`: none over 220, nine
  gates from 200.1 to 210.8, T11 and T12), the hand-off views read back (`make
  check-handoff`, 30 files, T12), and flat timing across the hierarchy in
  every mode at slow and fast (setup +0.046 ns at slow, hold +0.012 ns at
  fast; T11 had missed by 0.019 ns on the `adc_valid` input, T12);
- the read-modify-write of one tap set takes 3 cycles from read to write and
  4 from issue, for every update, displaced or not (`scripts/check_rmw.sh`).
  An update that a state load, a software access or, behind a commit, an
  earlier update displaces first waits for a free command edge: that wait is
  arbitration, which serves loads and software first so that neither is
  starved, and it stays within 2N + 1 edges of the N commands that go ahead
  (`doc/interface.rst`, Tap read-modify-write). When the tuning state changes
  on every edge the update waits as long as the changes last: 424 cycles from
  arrival to write in bench `slots` and 208 in `tune_storm`. With changes at
  least 12 edges apart an update is written at most 11 cycles after it
  arrives; the longest wait seen there is 4 edges;
- the hand-off views of both levels (`make handoff`, read back by `make
  check-handoff`), the pin order of both levels (`doc/pin_order_*.rst`,
  checked by `scripts/pin_order.py`), and the BIST result on the final
  netlists (`doc/bist_result.txt`);
- cell names: the top's and the partition's GDS define every shared cell name
  alike (`make check-gds-cells`), and the writer names its via cells after
  the level.
- the routed ECO numbers its long-wire buffers after those of an earlier
  pass (commit 1c6a21c). T13's second pass had stopped on a name that existed
  already (ODB-0440); with the fix T12's ECO, fix and final databases rebuild
  byte for byte, so release 1.0's figures stand;
- the verdict of `make signoff`: each own check is PASS, FAIL, or OPEN where
  it fails and its key stands in `signoff/pending`, with the row printed, and
  the run ends in `make_signoff: PASS`, `OPEN` with the open keys, or `FAIL`.
  `make ir-hotspots` fails on any hot spot, and `make check-aspect` judges
  the top's outline against the rule of 2.5:1 within 0.1, long side south,
  that `doc/plan.rst` states. On release 1.0's build the run ended in OPEN
  (ir_hotspots top_aspect), and in FAIL against a copy of the pending list
  without the `top_aspect` row (run V1); CI runs both scripts on known
  inputs (`scripts/test_verdicts.sh`);
- an IR estimate before detailed routing (`scripts/ir_estimate.sh`): the
  global-route database filled as routing fills it, each cell at the power
  of the same instance in the signed-off top or the mean of its kind, solved
  flat at 1.25 times and judged by the hot-spot rule. On T12 it finds the
  sign-off map's strip spots at the same places (`runs/T14_T15_pin_rows.rst`).

Open (the first two are listed in `signoff/pending`, and `make signoff` ends
in OPEN while they stand):

- `ir_hotspots`: by the plan's rule four hot spots stay on the top's VDD
  map, in the strip's rows under the partitions' pin edges below lanes 0, 3
  and 1 (6.07, 6.03, 5.77 and 5.76 mV at 1.25 times, 1.58 to 1.50 times the
  top's mean, T12). The repair gathers the buffers that drive the
  partitions' inputs there, and the rows are 90 to 100% full where the pins
  gather. Three attempts were made (`runs/T13_strip_straps.rst`,
  `runs/T14_T15_pin_rows.rst`). VDD straps halfway between the strip's
  straps (T13) left one hot tile (6.00 mV, 1.52 times the mean). Padding the
  buffers and clock cells of those rows by half their width (T14) left
  0.01 mV to the threshold by estimate and was not routed. Both together
  (T15) cleared every spot on the top's map and the flat map (VDD worst 5.64
  mV, 0.21 mV under the threshold) and met setup (+0.059 ns) and hold
  (+0.045 ns), but the sample tree's spread across the hierarchy rose to
  0.681 ns at slow against 0.6 ns, because the routed ECO left the leaf of
  the capture register `u_adc_capture.bc_valid` early. T15 is not adopted;
  its flow is commit feccb7f, and balancing that leaf is its next step;
- `top_aspect`: the top is 4675.68 x 1728.72 um, 2.70:1 against about 2.5:1
  (`make check-aspect` fails it). T1 at 2.47:1 overflowed by 10,467; A1 and A2 at 2.50:1 within the area goal
  (column 635.5 um, narrower than an average SRAM is long, so all three stand
  upright in it) overflowed four to six times more than T10's floorplan
  (`runs/A1_A2_top_aspect.rst`);
- the kit's extra DRC rule groups over the whole top: the top's sign-off DRC
  leaves them out, as a release run of over 10,000 cells does. Run on the
  whole merged top with signoff 1.6d, they had not ended after
  300 minutes and were stopped, so they are not run. In 100 um windows
  around the four wire ends that G1 found marked in the command's merged
  copy, they find nothing: that copy now keeps each wire and its via pads as
  one shape, so the earlier `tool:` row `merged_layout_cut` is closed
  (`runs/G2_merged_cut_retry.rst`);
- T15 met two stops of the repair tool in the routed ECO, which T12 never
  meets: a hold repair that finds no load to buffer (RSZ-3009), and a repair
  on a net whose global route misses pins (RSZ-0074), after which running the
  repair again crashed. T15's ECO worked round them (commit feccb7f); release
  1.1's ECO is T12's and has no such work-round.

## Release 1.1

Commit f6962a9. `make signoff` ran from a fresh clone beside the locked
limits, so that the sign-off command's lock check ran, with an empty build
folder, at 10 threads for the partition and 8 for the top, and ended in
`make_signoff: OPEN (ir_hotspots top_aspect)` after 118 minutes. Both sign-off runs ended in SIGNOFF PASS (30 checks on the
partition, 31 on the top, the lock check passing), and so did `signoff run
--release` on both levels on that build. The rebuilt databases are L8's and
T12's byte for byte. Record:
`runs/R2_release.rst`.

Against release 1.0 it brings the verdict of `make signoff`, the aspect
check, the failing hot-spot check, the IR estimate before routing, the
verdict tests in CI, and the records of T14, T15 and V1. The design is
release 1.0's.

## Release 1.0

Commit 2869a52. `make signoff` ran from a fresh clone with an
empty build folder, at 10 threads for the partition and 8 for the top, and
ended in PASS after 128 minutes: the partition's flow 26 minutes and its
sign-off 24 (SIGNOFF PASS, beside the top's flow), the top's flow 68 and its
sign-off 14 (SIGNOFF PASS), then all 15 own checks and the hand-off views and
their read-back, each PASS. The rebuilt databases are L8's and T12's byte for
byte. `signoff run --release` on that build ends in SIGNOFF PASS on both
levels (29 checks on the partition, 30 on the top); in a fresh
clone the command finds no locked limits, so `lock` is not applicable there,
and `signoff lock` in the working checkout passes. A first try on 0c75302
stopped in the top's global route on a congestion report that the router
had not written; 2869a52 fixes that. Record: `runs/R1_release.rst`.

## Targets against results

Every figure is from the run named beside it. Release 1.0 (commit 2869a52)
and release 1.1 (commit f6962a9) rebuilt L8 and T12 byte for byte and repeated their
sign-off and own checks with the same figures (runs R1 and R2).

| target | specification | result | run |
|---|---|---|---|
| throughput | 4 complex samples a cycle | 4.000 | bench `workload`, L8, T12 |
| latency, input port to output port | at most 10 cycles | 6 | bench `workload`, L8, T12 |
| tap read-modify-write | at most 5 cycles | 3 from read to write, 4 from issue, every update; a displaced update's wait within 2N + 1 edges of the N commands ahead (424 cycles from arrival under a storm of state loads) | `scripts/check_rmw.sh` |
| AHB-Lite longest data phase | 24 clk_fabric cycles (own bound) | 15 wait states seen | bench `slots` |
| clk_sample setup, partition, slow | 0 ns (7.5 ns period) | +0.182 ns, sign-off | L8 |
| clk_sample hold, partition, fast | 0 ns | +0.012 ns, sign-off | L8 |
| clk_sample setup, top, slow | 0 ns | +0.046 ns, sign-off, every mode; flat across the hierarchy +0.046 ns | T12 |
| clk_fabric setup, top | 0 ns (10 ns period) | +1.134 ns, own extraction | T11 |
| hold, top, fast | 0 ns | +0.052 ns, sign-off, every mode; flat +0.012 ns | T12 |
| skew in the sample domain | 0.6 ns across the hierarchy | 0.580 ns at slow, 0.347 ns at fast, flat on the routed top | T12 |
| static IR drop | 24 mV at 1.25 times the power-virus power | partition 2.26 mV at 46.25 mW, fed at the north ends (L8); top 5.40 mV at 246.81 mW, sign-off (T11, T12); flat 6.57 mV at 1.25 times the measured power (T11) | L8, T11, T12 |
| hot spots cleared, drop before and after at 1.25 times | each recorded | partition south middle 4.04 to 2.83 mV; top under average SRAM 1 8.65 to 4.63 mV; the strip's north rows under lanes 0, 1 and 3 still hot by the rule, 6.61 to 6.07 mV at worst (open; T15 cleared them to 5.64 mV but missed the skew) | L7 to L8, T10 to T11, T15 |
| partition utilization | 52% | 51.6% routed (477,712 um2 of cells, 2 SRAMs, 1.2867 mm2 core) | L8 |
| channels between partitions | at most 30 um | 24.48 um | T12 |
| partition outline | about 1.5:1, at most 1,316,000 um2 | 935.52 x 1406.16 um, 1.50:1, 1,315,494 um2 | L8 |
| top outline | about 2.5:1, long side south, at most 8,090,000 um2 | 4675.68 x 1728.72 um, 2.70:1 (open), 8,082,923 um2 | T12, A1, A2 |
| cells as placed | about 88,000 (18,500 a partition, 14,000 at the top) | 168,327: 4 x 31,449 and 42,531 (`make size-report`; the plan's size section gives the cause) | L8, T12 |
| image suppression | falls and stays down | 44 to 53 dB at TAPS 1 to 3 | `model/convergence.py` |

Hot spots by the rule of `doc/plan.rst` (Power), at 1.25 times the
power-virus power (`make ir-hotspots`, `runs/T11_top_hot_spots.rst`):

| hot spot | rail | own map, before and after | flat, before and after | setup, hold, skew after |
|---|---|---|---|---|
| partition south middle | VDD, VSS | 4.04 to 2.83, 4.00 to 2.70 mV | 6.16 to 4.46, 6.75 to 4.89 mV | +0.182, +0.012 ns (L8) |
| top, last row under average SRAM 1 | VSS | 8.65 to 4.63 mV | 8.48 to 4.46 mV | +0.046, +0.051, 0.580 ns (T11) |
| top, strip's north rows under lane 0 | VDD | 6.61 to 6.07 mV, still hot | 6.49 to 6.00 mV | as above |
| top, strip's north rows under lane 3 | VDD | 6.54 to 6.03 mV, still hot | 6.43 mV before | as above |
| top, strip's north rows under lane 1 | VDD | hot after only: 5.77 mV, 1.50 times the lower mean | | as above |

VDD straps added halfway between the strip's straps in those rows (T13)
leave one hot tile of the four spots on the top's own map (6.07 to 6.00 mV,
1.52 times the mean), and are not adopted (`runs/T13_strip_straps.rst`).
With the rows' buffers and clock cells also padded (T15) no tile is hot on
either map, on either rail (VDD 6.07 to 5.64 mV on the top's map, 6.00 to
5.52 mV flat; VSS 6.75 to 6.64 and 6.57 to 6.48 mV), with setup +0.059 ns,
hold +0.045 ns and the sample skew 0.681 ns at slow, over its 0.6 ns; T15 is
not adopted (`runs/T14_T15_pin_rows.rst`).

## Building and testing

You need the installed tools of the machine: OpenROAD-flow-scripts with
OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the verdict and aspect
scripts on known inputs, the four-state run and the read-modify-write check,
the partition flow through
placement with its constraint, macro and supply checks, the floorplan and
scan check, and `signoff run --early` on both levels, and ends with a line
`N passed, N failed`. From a fresh clone with an empty home it passed 10 of
10 at commit 00b28c5.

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
| `make ir-hotspots`, `make ir-maps IR_RUN=...` | hot spots by the plan's rule on each level's sign-off map and the flat map, failing on any; drop maps of each level's own grid |
| `make check-aspect`, `bash scripts/ir_estimate.sh --stage ...` | the top's outline against the plan's aspect rule; the IR estimate of a placed top by the hot-spot rule |
| `make check-pins PIN_RUN=...`, `make size-report`, `make check-gds-cells` | pin order of both levels checked and tabulated, cells as placed, shared GDS cell names alike |
| `make handoff HANDOFF_RUN=...`, `make check-handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty and SPEF a corner, netlist, SDC and port budgets a mode, `manifest.csv`), read back in fresh sta, OpenROAD and KLayout sessions |
| `make signoff` | every level rebuilt from a clean checkout, `signoff run` on both, every own check and the hand-off views, each stage PASS, OPEN or FAIL and a verdict line; hours, outside CI |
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
