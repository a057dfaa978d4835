# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.4** is base-layer revision 5 with metal revision 0, a new
full mask set that the SoC can take in place of release 1.3: the layout
of the closing run r23 (commit 2c19978) with the documents that record
it. Its function is release 1.3's, with REVISION at 0x4A530500, and its
outline, clock, signal ports, signal pin shapes, pin order and port
budgets are 1.3's. It is signed off as the SoC will see it: the SRAMs'
delays and setup and hold requirements are scaled by corner from the
kit's own cells, the shift mode times every register, every scan link
and `scan_en` itself, and the timing models come in early and late
pairs. Its M9 supply pins repeat at the die width, so that one SoC grid
meets four instances side by side. The block is **signed off**: r23,
built by one `make signoff` from a fresh clone with an empty build
folder, ended SIGNOFF PASS with 30 checks passed in both modes at SS, TT and FF,
among them `frozen` with 0 changes in ports, pins, pin order and outline
against release 1.3's layout and the goals (setup at SS at least +20 ps,
IR drop at most 1.5%, hold at FF at least +10 ps), under the stricter
constraints (`runs/r23_signoff.rst`). The release run, `signoff run --release` on the same layout against
r23's record, passed too, with 31 checks and the record compared, 16 of
16.
An ECO trial on the new base (`runs/r23_eco_trial.rst`), metal revision
1 by tie rewiring on r23's layout, ended SIGNOFF PASS with 29 checks,
`frozen` among them with 0 changes in base layers, ports, pins, pin order
and outline, and the checks of the patched layout failed 0 of 10. Release 1.4 still misses the target of 100,000 routed
cells that release 1.1 set (110,230 with the spares apart, see Open
items). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r23](runs/r23_final.png)

The picture is the routed layout r23: line-buffer banks in the
north-west, the bit-slice columns of the interpolator and the match lanes
in the centre, and the match vector SRAM and the refiner's register files
in the north-east. `runs/r23_congestion.png` shows the five gcell edges
that global routing left one track over, and `runs/r18_spares.png` the 45
spare islands, which release 1.4 places the same way.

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
| 1.4 | r23 at 2c19978 | this commit or later (documents, pictures and one ECO test after 2c19978, same layout) | `v1.4` |
| 1.3 | r22 at 8cfea4a | 6033983 (timing model comparison, documents and pictures after 8cfea4a, same layout) | `v1.3` |
| 1.2.1 | r21 at da657d1 | 6471c1c (documents and pictures after da657d1, same layout) | `v1.2.1` |
| 1.2 | r18 at 084fe05 | 128cc35 (documents after 084fe05, same layout) | `v1.2` |
| 1.1 | r14 at a23d94b | d265326 (documents after a23d94b, same layout) | `v1.1` |
| 1.0 | r12 at f78e57b | 8e8c8cd (documents after f78e57b, same layout) | `v1.0` |

A rebuild of 6033983 in this release's work reproduced r22's routed DEF
byte for byte (sha256 b3eaa1b2) in 12 minutes to GDS. A build of 128cc35
reproduced r18's layout exactly, and its whole sign-off ended SIGNOFF PASS
with 83 of 84 figures equal to r18's (`runs/r20_base_rebuild.rst`). The
tags are kept in the checkout where the releases were made and may be
missing from a clone, so the commits are the reference.

## Targets and results

Release 1.4's figures are those of r23 at 2c19978 unless the table says
otherwise. The constraints of release 1.4 are stricter than 1.3's (SRAM
scales by corner, every register timed in the shift mode), so its slacks
are not comparable with 1.3's row for row; the release notes give r22's
layout timed both ways.

| target | specification | result | run and commit |
|---|---|---|---|
| pins and outline | equal to release 1.3's | frozen: 0 changes in ports, pins, pin order and outline against the frame of r22's routed DEF | sign-off, r23 (2c19978) |
| REVISION, ERROR_STATUS | 0x4A530500; ERROR_STATUS as in 1.3 | REVISION testbench runs revision and error_status pass; config_errors run and damaged copies caught outside sign-off | sign-off bench, coverage and mutants, r23; `make test-error-status-bench` |
| setup at SS | at least +20 ps, extraction, 5% OCV and the SRAM corner scales | +22.0 ps at SS (goal met), +181.5 ps at TT, +246.1 ps at FF, TNS 0 | sign-off, r23 |
| hold at SS, TT and FF | met, at least +10 ps at FF | +30.3 ps at SS, +17.9 ps at TT, +11.6 ps at FF (goal met) | sign-off, r23 |
| shift mode | every register and scan link timed, setup and hold met at SS, TT and FF | setup +372.0 / +387.5 / +394.9 ps, hold +30.3 / +17.9 / +11.6 ps; 22,409 of 22,409 scan links timed, 0 unconstrained endpoints, `scan_en` timed into 22,644 SE pins; worst hold through a gated flip-flop +12.8 ps at FF, within fusion row 3's gate | sign-off and `make report-shift-links`, r23 |
| SRAM paths | setup at SS and hold at FF met with the corner scales | worst class at SS: estimate file read data +22.5 ps; at FF: line-buffer write data +11.6 ps (estimates) | `make report-sram-paths`, r23 |
| last hold repair | +10 ps or more at FF on the flow's extraction | +12.2 ps after one round (1,838 cells) | flow log, r23 |
| vertical tap and filter group | clocks part below the group's own branch; skew at most 20 ps at SS and FF | skew 9.1 ps at SS, 12.0 ps at FF on the group's own branch | clock check, r23 |
| static IR drop | at most 1.5% per rail (limit 2%) | 1.09% on VDD (7.60 mV), 1.04% on VSS (7.30 mV) | sign-off, r23 |
| supply pins | one SoC M9 grid meets abutted instances | 15 pairs at 20.088 um, repeating at the die width | views check, r23 |
| global routing | at most 18 single-track edges; no edge two tracks over | 5 single-track edges; detailed routing clears them | flow log, r23 |
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 97.93 mW | sign-off, r23 |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r23 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs pass; 100% of the mutants (30 of 30, and 20 of 20 in control) | sign-off, r23 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off, r23 |
| port registers | within 42 ps of the mean clock arrival | 18.9 ps (sign-off); 16.0 ps from the mean at SS (project check) | sign-off and clock check, r23 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 92,962 | sign-off, r23 |
| routed cells | at most 100,000, spares apart (since release 1.1) | **missed**: 110,230, of them 10,920 repair and 5,326 hold buffers (specification, Size) | size report, r23 |
| spares | 1% to 2% of the standard-cell area, every cell within 25 um of each kind, on no chain, on the ungated tree | 2,070 in 45 islands, 1.25%, every cell within 20.1 um of an island; table in the specification | spare check, r23 |
| SLVT share | at most 25% of cells | 12.20% | project check, r23 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um, core 297.00 x 146.34 um, 52.9% at the floorplan, 57.2% routed | project check, r23 |
| pins | all signals on the south edge, in bit order | met | project checks, r23 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,400 or 1,401 flip-flops; the shift simulation passes through all of them | project checks, r23 |
| equivalence | routed netlist equal to the RTL | proved against the netlist and the RTL | sign-off, r23 |
| routing on M1 to M7 | no router violations | 0 violations | sign-off, r23 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r23 |
| ECO trial | metal revision 1 by tie rewiring passes the ECO sign-off with base layers, ports, pins, pin order and outline frozen | SIGNOFF PASS, 29 checks; frozen 0 changes, 1 net rerouted; REVISION 0x4A530501; 5 layers differ, all metal and via; `make test-eco` 0 of 7 failed, `make test-eco-checks` 9 caught, 0 missed | r23eco, 2c19978 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r23, 2c19978 |
| release | `signoff run --release` passes | SIGNOFF PASS, 31 checks passed, the record compared 16 of 16 | release run r23rel on r23, 2c19978 |
| hand-off views | written from the signed-off layout and held to it, early and late models | 2,823 of 2,823 checks of `make views-check`, among them 2,802 arcs of the early and late models at SS, TT and FF, each within 0.1 ps of flat timing, and the M9 pins repeating at the die width | views of r23 |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off runs
(r23 and the ECO trial), and each run record in `runs/` gives its report
excerpts. The closing run of release 1.4 and its trials are recorded in
`runs/r23_signoff.rst` and the ECO trial in `runs/r23_eco_trial.rst`.
Release 1.3's are in `runs/r22_signoff.rst` and `runs/r22_eco_trial.rst`,
release 1.2.1's in `runs/r21_signoff.rst` and `runs/r20_base_rebuild.rst`,
release 1.2's in `runs/r18_signoff.rst` and `runs/r19_eco_trial.rst`,
release 1.1's in `runs/r14_signoff.rst` and `runs/r14_power.rst`, and
release 1.0's in `runs/r12_signoff.rst` and `runs/r12_power.rst`.

## Using the repository

You need these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off, and only
  its SIGNOFF PASS counts as signed off. `signoff/jaluit_sre.toml` holds the
  configuration of release 1.4's layout,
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

It runs sign-off's lock, design, bench, mutants and coverage checks, the reference
model's tests and the check of the generated cases, the REVISION and
ERROR_STATUS testbenches on their bad inputs and damaged RTL (with the
unit testbench of the configuration registers and the config_errors
run), the tests of the pin frame, IR region and timing model comparison
scripts and of the SRAM scales and SRAM path report, the flow through placement, the equivalence proof of the placed
netlist against the RTL, an early sign-off run on the placed DEF, the
project's own checks (floorplan, pins, scan chains, slots, spare cells,
SLVT share, clock gating, the four-state reset simulation and the scan
shift simulation), their bad-input tests and those of the routing stops.
Independent steps run side by side. A dry run of `.ci/run` on the closing
commit 2c19978, in a fresh clone with an empty HOME, passed 10 of 10
steps in 787 s beside the closing run's sign-off; the longest step, the
ERROR_STATUS bench with its damaged copies, took 780 s.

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
1.3's shift constraints. `make report-sram-paths` gives the worst slack
of each SRAM path class and master, setup at SS and hold at FF, on a
sign-off run's parasitics. `make signoff` runs both reports on its own
sign-off run's parasitics; CI runs neither, since they need the routed
layout. The views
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.4, 1.3, 1.2.1, 1.2, 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 110,230 with the 2,070 spares apart (r23), against the
  target of 100,000 that release 1.1 set and missed with 109,252. Release
  1.4's attempt was the best-of-four synthesis, which gave 92,962 cells
  where release 1.3 had 95,686 (specification, Synthesis spread); the
  layout still adds 10,920 repair and 5,326 hold buffers. The three
  attempts of release 1.1 stand (specification, Layout target).
- Global routing ends with 5 gcell edges one track over, within the
  target of 18, which detailed routing clears. No run reached zero.
- The SRAM corner scales come from stand-in cells of the kit and are
  coarse (specification, SRAM corner scales). Every figure on an SRAM
  path, the SRAM power among them, rests on the SRAMs' typical-only views
  and assumed power, and LVS takes the SRAMs as black boxes. The SoC must
  time the SRAM pins again with the real memory's views (integration
  notes, Caveats).
- The early and late models share their input checks, the output wire's
  delay in them is checked at 5 fF alone, and no SoC timing was run on
  them.
- The config_errors run saturates CONFIG_ERRORS from a deposit of
  0xFFFD inside the block, because 65,535 configuration errors at the
  ports take about 1.5 billion cycles, and it runs only in `make
  test-error-status-bench`, since sign-off's benches must not reach inside
  the design.
- The wrong_pin test case of the ECO stage names a net of base 5's
  netlist and must be written again for other base layers. The ECO
  stage's netlist of the trial has 93,493 cells against the base's
  92,962, since a change of the RTL draws synthesis anew even with the
  best of four seeds.
- `make report-sram-paths` and `make report-shift-links` run in `make
  signoff`, not in CI.
- Register clock gating was not extended: 4,869 of the 22,409 scan
  flip-flops stay on the ungated tree in r23, besides the 90 spare
  flip-flops (shift link report).
- The tags v1.0 to v1.4 are local to the checkout where the releases
  were made.
