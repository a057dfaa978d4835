# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.5** is base-layer revision 6 with metal revision 0, a new
full mask set that the SoC can take in place of release 1.4: the layout
of the closing run r24 (commit 30ffeb3) with the documents that record
it. It mends the count of long lines in INPUT_ERRORS and ERROR_STATUS,
REVISION reads 0x4A530600, and the RTL now refuses any LANES other than
8. Its outline, clock, signal ports, signal pin shapes, pin order, port
budgets and constraints are release 1.4's. The block is **signed off**:
r24, built by one `make signoff` from a fresh clone with an empty build
folder, ended SIGNOFF PASS with 30 checks passed in both modes at SS, TT
and FF, among them `frozen` with 0 changes in ports, pins, pin order and
outline against release 1.3's layout and the goals (setup at SS at least
+20 ps, IR drop at most 1.5%, hold at FF at least +10 ps)
(`runs/r24_signoff.rst`). The release run, `signoff run --release` on
the same layout against r24's record, passed too, with 31 checks and the
record compared, 16 of 16. An ECO trial on the new base
(`runs/r24_eco_trial.rst`), metal revision 1 by tie rewiring on r24's
layout, ended SIGNOFF PASS with 29 checks, `frozen` among them with 0
changes in base layers, ports, pins, pin order and outline, and the
checks of the patched layout failed 0 of 10. Release 1.5 still misses the
target of 100,000 routed cells that release 1.1 set (110,691 with the
spares apart, see Open items). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r24](runs/r24_final.png)

The picture is the routed layout r24: line-buffer banks in the
north-west, the bit-slice columns of the interpolator and the match lanes
in the centre, and the match vector SRAM and the refiner's register files
in the north-east. `runs/r24_congestion.png` shows the four gcell edges
that global routing left one track over, and `runs/r18_spares.png` the 45
spare islands, which release 1.5 places the same way.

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
| 1.5 | r24 at 30ffeb3 | this commit or later (documents and run records after 30ffeb3, same layout) | `v1.5` |
| 1.4 | r23 at 2c19978 | d3ee7b6 (documents, pictures and one ECO test after 2c19978, same layout) | `v1.4` |
| 1.3 | r22 at 8cfea4a | 6033983 (timing model comparison, documents and pictures after 8cfea4a, same layout) | `v1.3` |
| 1.2.1 | r21 at da657d1 | 6471c1c (documents and pictures after da657d1, same layout) | `v1.2.1` |
| 1.2 | r18 at 084fe05 | 128cc35 (documents after 084fe05, same layout) | `v1.2` |
| 1.1 | r14 at a23d94b | d265326 (documents after a23d94b, same layout) | `v1.1` |
| 1.0 | r12 at f78e57b | 8e8c8cd (documents after f78e57b, same layout) | `v1.0` |

The two trials of release 1.5 and its closing run, in three clones,
gave the same routed DEF (sha256 58885bae), and a rebuild of 6033983
reproduced r22's byte for byte (sha256 b3eaa1b2). A build of 128cc35
reproduced r18's layout exactly, and its whole sign-off ended SIGNOFF PASS
with 83 of 84 figures equal to r18's (`runs/r20_base_rebuild.rst`). The
tags are kept in the checkout where the releases were made and may be
missing from a clone, so the commits are the reference.

## Targets and results

Release 1.5's figures are those of r24 at 30ffeb3 unless the table says
otherwise. Its constraints and flow are release 1.4's, so the release
notes compare the two layouts row for row.

| target | specification | result | run and commit |
|---|---|---|---|
| pins and outline | equal to release 1.3's | frozen: 0 changes in ports, pins, pin order and outline against the frame of r22's routed DEF | sign-off, r24 (30ffeb3) |
| long lines | each long line counted once in INPUT_ERRORS and ERROR_STATUS | the error_status run's steps of long lines ended by their first extra beat pass (they failed on the RTL of release 1.4) | sign-off bench, r24 |
| LANES | the RTL elaborates at 8 and refuses any other value | refused at 12 with the stripe control's message, elaborated at 8 | `make test-lanes`, CI |
| REVISION, ERROR_STATUS | 0x4A530600; ERROR_STATUS as in 1.4 | REVISION testbench runs revision and error_status pass; config_errors run and damaged copies caught outside sign-off | sign-off bench, coverage and mutants, r24; `make test-error-status-bench` |
| setup at SS | at least +20 ps, extraction, 5% OCV and the SRAM corner scales | +21.5 ps at SS (goal met), +159.2 ps at TT, +226.8 ps at FF, TNS 0 | sign-off, r24 |
| hold at SS, TT and FF | met, at least +10 ps at FF | +29.9 ps at SS, +17.7 ps at TT, +10.6 ps at FF (goal met) | sign-off, r24 |
| shift mode | every register and scan link timed, setup and hold met at SS, TT and FF | setup +372.4 / +387.5 / +394.8 ps, hold +29.9 / +17.7 / +10.6 ps; 22,409 of 22,409 scan links timed, 0 unconstrained endpoints, `scan_en` timed into 22,644 SE pins; worst hold through a gated flip-flop +12.6 ps at FF | sign-off and `make report-shift-links`, r24 |
| SRAM paths | setup at SS and hold at FF met with the corner scales | worst class at SS: estimate file read data +21.5 ps; at FF: line-buffer write data +10.6 ps (estimates) | `make report-sram-paths`, r24 |
| last hold repair | +10 ps or more at FF on the flow's extraction | +10.5 ps after one round (2,035 cells) | flow log, r24 |
| vertical tap and filter group | clocks part below the group's own branch; skew at most 20 ps at SS and FF | skew 9.2 ps at SS, 8.9 ps at FF on the group's own branch | clock check, r24 |
| static IR drop | at most 1.5% per rail (limit 2%) | 1.29% on VDD (9.02 mV), 1.44% on VSS (10.11 mV) | sign-off, r24 |
| supply pins | one SoC M9 grid meets abutted instances | 15 pairs at 20.088 um, repeating at the die width | views check, r24 |
| global routing | at most 18 single-track edges; no edge two tracks over | 4 single-track edges; detailed routing clears them | flow log, r24 |
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 97.80 mW | sign-off, r24 |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r24 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | every run passes; 100% of the mutants (30 of 30, and 20 of 20 in control) | sign-off, r24 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, r24; CI since this release |
| port registers | within 42 ps of the mean clock arrival | 16.5 ps (sign-off, both modes); 18.9 ps from the mean at SS (project check) | sign-off and clock check, r24 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 92,882 | sign-off, r24 |
| routed cells | at most 100,000, spares apart (since release 1.1) | **missed**: 110,691, of them 11,936 repair and 6,490 hold buffers (specification, Size) | size report, r24 |
| spares | 1% to 2% of the standard-cell area, every cell within 25 um of each kind, on no chain, on the ungated tree | 2,070 in 45 islands, 1.26%, every cell within 20.2 um of an island; table in the specification | spare check, r24 |
| SLVT share | at most 25% of cells | 12.61% | project check, r24 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um, core 297.00 x 146.34 um, 52.9% at the floorplan, 56.8% routed | project check and size report, r24 |
| pins | all signals on the south edge, in bit order | met | project checks, r24 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,400 or 1,401 flip-flops; the shift simulation passes through all of them | project checks, r24 |
| equivalence | routed netlist equal to the RTL | proved against the netlist and the RTL | sign-off, r24 |
| routing on M1 to M7 | no router violations | 0 violations | sign-off, r24 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r24 |
| ECO trial | metal revision 1 by tie rewiring passes the ECO sign-off with base layers, ports, pins, pin order and outline frozen | SIGNOFF PASS, 29 checks; frozen 0 changes, 1 net rerouted; REVISION 0x4A530601; 5 layers differ, all metal and via; `make test-eco` 0 of 7 failed, `make test-eco-checks` 9 caught, 0 missed | r24eco on r24 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r24, 30ffeb3 |
| release | `signoff run --release` passes | SIGNOFF PASS, 31 checks passed, the record compared 16 of 16 | release run r24rel on r24, 30ffeb3 |
| hand-off views | written from the signed-off layout and held to it, early and late models | 2,823 of 2,823 checks of `make views-check`, among them 2,802 arcs of the early and late models at SS, TT and FF, each within 0.1 ps of flat timing, and the M9 pins repeating at the die width | views of r24 |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off runs
(r24 and the ECO trial), and each run record in `runs/` gives its report
excerpts. The closing run of release 1.5 and its trials are recorded in
`runs/r24_signoff.rst` and the ECO trial in `runs/r24_eco_trial.rst`.
Release 1.4's are in `runs/r23_signoff.rst` and `runs/r23_eco_trial.rst`,
release 1.3's in `runs/r22_signoff.rst` and `runs/r22_eco_trial.rst`,
release 1.2.1's in `runs/r21_signoff.rst` and `runs/r20_base_rebuild.rst`,
release 1.2's in `runs/r18_signoff.rst` and `runs/r19_eco_trial.rst`,
release 1.1's in `runs/r14_signoff.rst` and `runs/r14_power.rst`, and
release 1.0's in `runs/r12_signoff.rst` and `runs/r12_power.rst`.

## Using the repository

You need these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off, and only
  its SIGNOFF PASS counts as signed off. `signoff/jaluit_sre.toml` holds the
  configuration of release 1.5's layout,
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
scripts and of the SRAM scales and SRAM path report, the elaboration of
the top at LANES = 12, which must be refused, and at 8, the flow through placement, the equivalence proof of the placed
netlist against the RTL, an early sign-off run on the placed DEF, the
project's own checks (floorplan, pins, scan chains, slots, spare cells,
SLVT share, clock gating, the four-state reset simulation and the scan
shift simulation), their bad-input tests and those of the routing stops.
Independent steps run side by side. A dry run of `.ci/run` on 74d2de5,
which builds the closing run's layout, in a fresh clone with an empty
HOME, passed 10 of 10 steps in 793 s beside the closing run's sign-off;
the longest step, the ERROR_STATUS bench with its damaged copies, took
788 s, and the sign-off step with coverage 263 s.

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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.5, 1.4, 1.3, 1.2.1, 1.2, 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 110,691 with the 2,070 spares apart (r24), against the
  target of 100,000 that release 1.1 set and missed with 109,252. Release
  1.5 made no attempt; its layout adds 11,936 repair and 6,490 hold
  buffers to 92,882 synthesized cells. Release 1.4's best-of-four
  synthesis and the three attempts of release 1.1 stand (specification,
  Layout target).
- The goals are met with little margin in r24: setup at SS by 1.5 ps,
  hold at FF by 0.6 ps and IR drop on VSS by 0.06 points, at a clock leaf
  buffer beside the match vector SRAM. No run was made to win the margin
  of release 1.4 back.
- 23 hold buffers on output paths add up to 60 ps of clock-to-output at
  SS against release 1.4 (integration notes); the outputs keep +245.9 ps
  of setup slack at SS.
- Global routing ends with 4 gcell edges one track over, within the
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
- The wrong_pin test case of the ECO stage names a net of base 6's
  netlist and must be written again for other base layers.
- The LANES check elaborates in Verilator; Yosys's read_slang refused 12
  in one run by hand, and synthesis was not run at other values.
- `make report-sram-paths` and `make report-shift-links` run in `make
  signoff`, not in CI.
- Register clock gating was not extended: 4,869 of the 22,409 scan
  flip-flops stay on the ungated tree in r24, besides the 90 spare
  flip-flops (shift link report).
- The tags v1.0 to v1.5 are local to the checkout where the releases
  were made.
