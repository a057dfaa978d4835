# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.3** is base-layer revision 4 with metal revision 0, a new
full mask set that the SoC can take in place of release 1.2.1: the layout
of the closing run r22 (commit 8cfea4a) with the documents that record
it. Its function is release 1.2.1's, with REVISION at 0x4A530400, and its
outline, clock, ports, pin shapes, pin order and port budgets are 1.2.1's.
The base layers are new: an M5 pair in every slot column of the power
grid, a clock branch of its own for the interpolator's vertical taps and
filters, and 20 ps of setup margin. The block is **signed off**: r22,
built by one `make signoff` from a fresh clone with an empty build folder,
ended SIGNOFF PASS with 30 checks passed in both modes at SS, TT and FF,
among them `frozen` with 0 changes in ports, pins, pin order and outline
against release 1.2.1's layout and the goals of 1.3 (setup at SS at least
+20 ps, IR drop at most 1.5%, hold at FF at least +10 ps)
(`runs/r22_signoff.rst`). The release run, `signoff run --release` on the
same layout against r22's record, passed too, with 31 checks and the
record compared, 16 of 16. An ECO trial on the new
base (`runs/r22_eco_trial.rst`), metal revision 1 by tie rewiring on a rebuild of r22's base at 1d2f76c, ended SIGNOFF PASS with 29 checks, `frozen` among them with 0 changes in base layers, ports, pins, pin order and outline, and the checks of the patched layout failed 0 of 10. Release 1.3 still misses
the target of 100,000 routed cells that release 1.1 set (113,157 with the
spares apart, see Open items). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r22](runs/r22_final.png)

The picture is the routed layout r22: line-buffer banks in the north-west,
the bit-slice columns of the interpolator and the match lanes in the
centre, and the match vector SRAM and the refiner's register files in the
north-east. `runs/r22_congestion.png` shows the ten gcell edges that
global routing left one track over, and `runs/r18_spares.png` the 45
spare islands, which release 1.3 places the same way.

The die is 301.32 x 150.66 um (45,397 um2) with a core of 297.00 x
146.34 um, set in `flow/config.mk`. `make signoff` builds the layout
from this checkout's RTL. The ECO stage patches that layout on the metal
and via layers alone: `make eco` applies a metal revision, a folder under
`flow/eco` with its description and a patch that it applies to a copy of
the RTL, and `make signoff-eco` signs the patched layout off with the
revision's own configuration. The only one now is a trial,
`flow/eco/trial_metal_1`, which moves the metal revision to 1 by tie
rewiring (`signoff/jaluit_sre_eco_trial.toml`). The integration notes
describe the ECO stage.

Earlier releases stay buildable. Check out the release's commit in a fresh
clone and run `make signoff` with an empty build folder:

| release | closing run | commit to check out | local tag |
|---|---|---|---|
| 1.3 | r22 at 8cfea4a | this commit or later (timing model comparison, documents and pictures after 8cfea4a, same layout) | `v1.3` |
| 1.2.1 | r21 at da657d1 | 6471c1c (documents and pictures after da657d1, same layout) | `v1.2.1` |
| 1.2 | r18 at 084fe05 | 128cc35 (documents after 084fe05, same layout) | `v1.2` |
| 1.1 | r14 at a23d94b | d265326 (documents after a23d94b, same layout) | `v1.1` |
| 1.0 | r12 at f78e57b | 8e8c8cd (documents after f78e57b, same layout) | `v1.0` |

A build of 128cc35 reproduced r18's routed DEF, netlist, SPEF and GDS
layers exactly in 11 minutes to GDS, and its whole sign-off ended SIGNOFF
PASS with 83 of 84 figures equal to r18's, the simulation's wall time the
other (`runs/r20_base_rebuild.rst`). A
build of 8e8c8cd took 121 minutes and reproduced r12's figures, and r14
was built that way from a23d94b in 68 minutes. The tags are kept in the
checkout where the releases were made and may be missing from a clone, so
the commits are the reference.

## Targets and results

Release 1.3's figures are those of r22 at 8cfea4a unless the table says
otherwise.

| target | specification | result | run and commit |
|---|---|---|---|
| pins and outline | equal to release 1.2.1's | frozen: 0 changes in ports, pins, pin order and outline against the frame of r21's routed DEF | sign-off, r22 (8cfea4a) |
| REVISION, ERROR_STATUS | 0x4A530400; ERROR_STATUS as in 1.2.1 | REVISION testbench runs revision and error_status pass; config_errors run and 17 of 17 damaged copies caught outside sign-off | sign-off bench, coverage and mutants, r22; `make test-error-status-bench` |
| setup at SS | at least +20 ps, extraction and 5% OCV | +28.0 ps at SS (goal met), +162.4 ps at TT, +227.9 ps at FF, TNS 0; +371.7 ps in shift | sign-off, r22 |
| hold at SS, TT and FF | met, at least +10 ps at FF | +29.8 ps at SS, +17.8 ps at TT, +11.7 ps at FF (goal met) | sign-off, r22 |
| last hold repair | +10 ps or more at FF on the flow's extraction | +11.6 ps after one round | flow log, r22 |
| vertical tap and filter group | clocks part below the group's own branch; skew at most 20 ps at SS and FF | every path of the group shares its clocks down to `clock_vertical_root`; skew 10.1 ps at SS, 10.3 ps at FF | clock check and path report, r22 |
| static IR drop | at most 1.5% per rail (limit 2%) | 1.05% on VDD (7.35 mV), 0.99% on VSS (6.93 mV), at the estimate register file | sign-off, r22 |
| global routing | at most 18 single-track edges, aim 0; no edge two tracks over | 10 single-track edges, at column boundaries; detailed routing clears them | flow log, r22 |
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 98.11 mW | sign-off, r22 |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r22 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs, both extra benches pass; 100% of the mutants | sign-off, r22 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off, r22 |
| port registers | within 42 ps of the mean clock arrival | 15.1 ps (sign-off); 15.8 ps from the mean at SS (project check) | sign-off and clock check, r22 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 95,686 | sign-off, r22 |
| routed cells | at most 100,000, spares apart (since release 1.1) | **missed**: 113,157, of them 11,640 repair and 5,699 hold buffers (specification, Size) | size report, r22 |
| spares | 1% to 2% of the standard-cell area, every cell within 25 um of each kind, on no chain, on the ungated tree | 2,070 in 45 islands, 1.25%, every cell within 20.1 um of an island; table in the specification | spare check, r22 |
| SLVT share | at most 25% of cells | 10.89% | project check, r22 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um, core 297.00 x 146.34 um, 53.4% at the floorplan, 57.3% routed | sign-off placement and project check, r22 |
| pins | all signals on the south edge, in bit order | met | project checks, r22 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,400 or 1,401 flip-flops; the shift simulation passes through all of them | project checks, r22 |
| equivalence | routed netlist equal to the RTL | proved against the netlist and the RTL | sign-off, r22 |
| routing on M1 to M7 | no router violations | 0 violations | sign-off, r22 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r22 |
| ECO trial | metal revision 1 by tie rewiring passes the ECO sign-off with base layers, ports, pins, pin order and outline frozen | SIGNOFF PASS, 29 checks; frozen 0 changes, 1 net rerouted; REVISION 0x4A530401; 5 layers differ, all metal and via; `make test-eco` 0 of 7 failed, `make test-eco-checks` 9 caught | r22eco (`make signoff-eco` on a rebuild of r22's base), 1d2f76c |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r22, 8cfea4a |
| release | `signoff run --release` passes | SIGNOFF PASS, 31 checks passed, the record compared 16 of 16 | release run r22rel on r22, 8cfea4a |
| hand-off views | written from the signed-off layout and held to it | 64 of 64 checks of `make views-check` | views of r22 |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off runs
(r22 and the ECO trial), and each run record in `runs/` gives its report
excerpts. The closing run of release 1.3 and its trials are recorded in
`runs/r22_signoff.rst` and the ECO trial in `runs/r22_eco_trial.rst`.
Release 1.2.1's are in `runs/r21_signoff.rst` and
`runs/r20_base_rebuild.rst`, release 1.2's in `runs/r18_signoff.rst` and
`runs/r19_eco_trial.rst`, release 1.1's in `runs/r14_signoff.rst` and
`runs/r14_power.rst`, and release 1.0's in `runs/r12_signoff.rst` and
`runs/r12_power.rst`.

## Using the repository

You need these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off, and only
  its SIGNOFF PASS counts as signed off. `signoff/jaluit_sre.toml` holds the
  configuration of release 1.3's layout,
  `signoff/jaluit_sre_eco_trial.toml` that of the ECO trial's patched
  layout, and `signoff/pending` every item that is not met yet.
- OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
  KLayout with its Python module (the layer comparison runs under
  `$PYTHON_EXE` where it is set), Verilator, Tcl with tcllib, patch, and
  Python 3 with NumPy and pytest.
- The synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step. Everything that names them is in `tools/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench and mutants checks, the reference
model's tests and the check of the generated cases, the REVISION and
ERROR_STATUS testbenches on their bad inputs and damaged RTL (with the
unit testbench of the configuration registers and the config_errors
run), the tests of the pin frame, IR region and timing model comparison
scripts, the flow through placement, the equivalence proof of the placed
netlist against the RTL, an early sign-off run on the placed DEF, the
project's own checks (floorplan, pins, scan chains, slots, spare cells,
SLVT share, clock gating, the four-state reset simulation and the scan
shift simulation), their bad-input tests and those of the routing stops.
Independent steps run side by side. A dry run of `.ci/run` at 1d2f76c in a fresh clone with an empty HOME passed 10 of 10 steps in 842 s; the longest step, the ERROR_STATUS bench with its damaged copies, took 831 s. An earlier dry run at ea61c2e failed the clean case of the routing stop tests, which fbff729 fixed in the test alone; the closing commit 8cfea4a holds the same test and was not run through CI.

Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make eco`, `make signoff` and `make views`. Each stage reruns
only when the content of its inputs changes. Outputs go to `build/`.
`make synth` to `make gds` build the base layout from this checkout's
RTL. `make eco` patches it with the metal revision that `ECO_REVISION`
names (the trial `flow/eco/trial_metal_1` unless told another, and the
layout of another build with `ECO_RELEASE=FOLDER`) and runs the checks of
the patched layout, and `make signoff-eco` runs the sign-off command with
`signoff/jaluit_sre_eco_trial.toml` and those checks (floorplan, pins,
routing layers, slots, spare cells, SLVT share, clock gating, the
four-state reset simulation, the scan shift simulation, clock skew and
insertion delay by group, the timing of the new logic and the comparison
of mask layers). `make signoff` runs the sign-off command on the routed
layout, the same layout checks and simulations, and the clock check by
group (all registers, SRAMs, port registers and the vertical tap and
filter group). `make views` writes the
hand-off views of the routed layout (abstract LEF, early and late Liberty
at SS, TT and FF, the netlist and an LVS netlist with the physical cells, constraints of
both modes, SPEF, GDS, the slot map and a manifest with checksums), and
`make views-check` holds them to the layout they came from, and `make
compare-views OLD_VIEWS=... NEW_VIEWS=...` compares two releases' timing
models by port. `make ir-regions` gives a sign-off run's IR drop by
region, and `make size-by-unit` the cells, hold and repair buffers by unit
and cause. `make report-shift-links SHIFT_CORNER=FF` (or SS, TT) times the
routed layout in the shift mode and reports the scan links timed, the
unconstrained endpoints, `scan_en` and the worst hold of a link through a
gated flip-flop, and `make test-shift-links` shows it failing on release
1.3's shift constraints. Neither runs in CI or in `make signoff`. The views
and the ECO stage are described in
[doc/integration.rst](doc/integration.rst).
`make test-eco` and `make test-eco-checks` show the ECO stage and the
checks of a patched layout failing on bad inputs. They need the routed
layouts, so CI does not run them.

The testbench also runs outside sign-off with `tests/bench/run`, and
each extra bench of the sign-off configuration with `--extra N`: 1 builds
the testbench with SRAM models that drive random read data after an idle
cycle, 2 is the REVISION register's own bench, with its runs revision and
error_status. The unit testbenches run with the scripts in
`tests/units/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the arithmetic, schedule, clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, reset
  cycles and the pin order.
- [doc/integration.rst](doc/integration.rst): notes for the SoC.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.3, 1.2.1, 1.2, 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 113,157 with the 2,070 spares apart, against the target of
  100,000 that release 1.1 set and missed with 109,252, and 2,896 more
  than release 1.2.1. Synthesis of the same logic gave 2,689 more cells
  than release 1.2's netlist, 1,939 of them in the interpolator, and
  repair for the 20 ps setup margin added 1,032 repair buffers. Release
  1.3's clock branch and grid were this release's attempt and removed
  none; the three attempts of release 1.1 stand (specification, Layout
  target).
- Global routing ends with 10 gcell edges one track over, within the
  target of 18, which detailed routing clears. No run reached zero. All
  lie at column boundaries in the interpolator's densest columns.
- The config_errors run saturates CONFIG_ERRORS from a deposit of
  0xFFFD inside the block, because 65,535 configuration errors at the
  ports take about 1.5 billion cycles, and it runs only in `make
  test-error-status-bench`, since sign-off's benches must not reach inside
  the design.
- The ECO trial's description and the wrong_pin test case name nets of
  base 4's netlist and must be written again for other base layers.
- The ECO stage's synthesis of the patched RTL copy gives 93,719 cells
  where the base's synthesis gives 95,686 (r22eco); sign-off proved the
  patched layout equal to it, and the cause of the difference was not
  examined.
- Register clock gating was not extended: 4,954 registers stay ungated
  in r18's count, 90 of them the spares, and r22 was not counted.
- Every figure on an SRAM path, the SRAM power among them, rests on the
  SRAMs' typical-only views and assumed power, and LVS takes the SRAMs as
  black boxes. The SoC must time the SRAM inputs again with the real
  memory's fast-corner views (integration notes, Caveats).
- The tags v1.0 to v1.3 are local to the checkout where the releases
  were made.
