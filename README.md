# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.2.1** is metal revision 1 of release 1.2: the layout of the
closing run r21 (commit da657d1) with the documents that record it. It adds
ERROR_STATUS (0x016), which tells software whether an input, configuration
or access error has happened since it last looked, also once the error
counters have saturated, and REVISION now reads 0x4A530301. The change is
made from 36 spare cells and one tie rewiring on metal and via layers
alone, on release 1.2's base layers, which the build rebuilds and holds to
r18's routed DEF by checksum. The outline, clock, ports, pin order, port
budgets and every other function of release 1.2 stay. The block is
**signed off**: r21, built by one `make signoff` from a fresh clone with an
empty build folder, ended SIGNOFF PASS with 30 checks passed in both modes
at SS, TT and FF, `frozen` among them with 0 changes in base layers,
ports, pins, pin order and outline (`runs/r21_signoff.rst`). The release
run, `signoff run --release` on the same layout against r21's record,
passed too, with 31 checks. Only metal and via layers M1 to M7 and V1 to
V6 differ from release 1.2's GDS. Release 1.2.1 still misses the
target of 100,000 routed cells that release 1.1 set (110,261 with the
spares apart, see Open items). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r21](runs/r21_final.png)

The picture is the routed layout r21: line-buffer banks in the north-west,
the bit-slice columns of the interpolator and the match lanes in the
centre, and the match vector SRAM and the refiner's register files in the
north-east. `runs/r21_taken_spares.png` shows the configuration
registers and the spares that metal revision 1 took, and
`runs/r18_spares.png` the 45 spare islands.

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
| 1.2.1 | r21 at da657d1 | this commit or later (documents and pictures after da657d1, same layout) | `v1.2.1` |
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

Release 1.2.1's figures are those of r21 at da657d1, on the patched
layout, unless the table says otherwise.

| target | specification | result | run and commit |
|---|---|---|---|
| base layers | release 1.2's layout, unchanged | rebuilt DEF equal to r18's by checksum and counts; frozen: 0 changes in base layers, ports, pins, pin order, outline | check-base and sign-off, r21 (da657d1) |
| mask layers | only metal and via layers change | M1 to M7 and V1 to V6 differ from the base GDS, every other layer equal | layer comparison, r21 |
| ERROR_STATUS, REVISION | the register as the interface specification gives it; 0x4A530301 | REVISION testbench runs revision and error_status pass; unit testbench 7 of 7; 13 of 13 mutants of the new logic caught | sign-off bench, coverage and mutants, r21; `make test-error-status-bench` |
| new logic | setup met, hold at least 10 ps at FF on sign-off's extraction | hold +15.1 ps at FF, setup +157.5 ps at SS; both modes at SS, TT and FF | `make check-eco-paths`, r21 |
| spares | taken spares drive logic, the rest tied and free | 36 taken (21 gates, 5 flip-flops, 10 buffers) in 8 islands, 2,034 left | spare check, r21 |
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 97.08 mW (97.07 in r18) | sign-off, r21 |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r21 |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, r21 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs, both extra benches pass; 100% of the mutants | sign-off, r21 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off, r21 |
| setup at SS | met with extraction and 5% OCV | +10.8 ps at SS, TNS 0; +370.4 ps in shift | sign-off, r21 |
| hold at SS, TT and FF | met | +10.9 ps at FF, +18.4 ps at TT, +30.7 ps at SS | sign-off, r21 |
| port registers | within 42 ps of the mean clock arrival | 10.9 ps (sign-off); 14.5 ps from the mean at SS (project check) | sign-off and clock check, r21 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 92,859 for the RTL of 1.2.1; the layout keeps r18's cells | sign-off, r21 |
| routed cells | at most 100,000, spares apart (since release 1.1) | **missed**: 110,261, as in r18, of them 10,608 repair and 5,932 hold buffers (specification, Size) | size report, r21 |
| SLVT share | at most 25% of cells | 11.01% | project check, r21 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um (at most 45,400 um2 locked), core 297.00 x 146.34 um, 53.1% at the floorplan, 56.8% routed | sign-off placement and project check, r21 |
| pins | all signals on the south edge, in bit order | met | project checks, r21 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,400 or 1,401 flip-flops, the 5 new ones in chains 10 to 14; the shift simulation passes through all of them | project checks, r21 |
| equivalence | routed netlist equal to the RTL | proved against the netlist and the RTL of 1.2.1 | sign-off, r21 |
| routing on M1 to M7 | no router violations | 0 violations; the base's global routing ended with 18 gcell edges one track over | r21 |
| static IR drop | at most 2% per rail | 1.74% on VDD (12.2 mV), 1.63% on VSS (11.4 mV), as before the ECO | sign-off, r21 and r18 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r21 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r21, da657d1 |
| release | `signoff run --release` passes | SIGNOFF PASS, 31 checks passed, the record compared 16 of 16 | release run r21rel on r21, da657d1 |
| hand-off views | written from the signed-off layout and held to it | 64 of 64 checks of `make views-check`; `make test-views` 9 of 9 | views of r21 |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off run (r21),
and each run record in `runs/` gives its report excerpts. The closing run
of release 1.2.1 is recorded in `runs/r21_signoff.rst` and the rebuild of
its base in `runs/r20_base_rebuild.rst`. Release 1.2's are in
`runs/r18_signoff.rst` and `runs/r19_eco_trial.rst`, release 1.1's in
`runs/r14_signoff.rst` and `runs/r14_power.rst`, and release 1.0's in
`runs/r12_signoff.rst` and `runs/r12_power.rst`.

## Using the repository

You need these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off, and only
  its SIGNOFF PASS counts as signed off. `signoff/jaluit_sre.toml` holds the
  configuration of release 1.2.1's patched layout,
  `signoff/jaluit_sre_base.toml` that of the base layout, and
  `signoff/pending` every item that is not met yet.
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
unit testbench of the configuration registers), the flow from release
1.2's restored RTL through placement, the equivalence proof of the placed
netlist against that RTL, an early sign-off run of the base layout on the
placed DEF, the project's own checks (floorplan, pins, scan chains, slots,
spare cells, SLVT share, clock gating, the four-state reset simulation and
the scan shift simulation), their bad-input tests and those of the
routing stops. Independent steps run side by side, and the whole took 12
minutes in a fresh clone at 6b9e98e with an empty HOME, of which the
bench-tests step took all but a few seconds.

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
layout, the same layout checks and simulations, and the clock check. `make views` writes the
hand-off views of the patched layout (abstract LEF, Liberty at SS, TT and
FF, the netlist and an LVS netlist with the physical cells, constraints of
both modes, SPEF, GDS, the slot map and a manifest with checksums), and
`make views-check` holds them to the layout they came from. Both, and the
ECO stage, are described in [doc/integration.rst](doc/integration.rst).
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2.1, 1.2, 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 110,261 with the 2,070 spares apart, against the target of
  100,000 that release 1.1 set and missed with 109,252. Release 1.2.1
  keeps release 1.2's cells, so no new attempt could be made. The three
  attempts of release 1.1 stand (specification, Layout target).
- The static IR drop on VDD is 12.2 mV (1.74%), 1.8 mV under its limit,
  before and after the ECO, because the nine M5 pairs at the slot column
  boundaries are out of the grid. The specification plans the grid of the
  next base layers (Next base-layer revision), untried.
- The worst setup path at SS, a vertical tap of the interpolator, parts
  from its capture clock at the second level of the tree (design review,
  RL1 and RN2). The specification plans a clock branch for those
  registers in the next base layers, untried.
- Global routing of the base still ends with 18 gcell edges one track
  over, which detailed routing clears. No run reached zero.
- The last hold repair of the base ends at 9.4 ps on the flow's
  extraction, under its 10 ps margin; sign-off reads 10.9 ps at FF.
- Register clock gating was not extended: 4,954 registers stay ungated,
  90 of them the spares, and take 7.2 mW in their clock pins.
- The ECO description holds for release 1.2's netlist alone. It reaches
  synthesized gates from named cells and stops where they differ, but it
  must be written again for other base layers.
- CONFIG_ERRORS saturates only in the unit testbench, so the status bit's
  set on a saturated configuration error counter is tested below the
  ports alone.
- `signoff/jaluit_sre_base.toml` has no recorded figures, so a whole run
  of the base configuration fails its record check; the rebuild of 1.2
  was signed off at 128cc35 with 1.2's own configuration instead
  (`runs/r20_base_rebuild.rst`).
- Every figure on an SRAM path, the SRAM power among them, rests on the
  SRAMs' typical-only views and assumed power, and LVS takes the SRAMs as
  black boxes. The SoC must time the SRAM inputs again with the real
  memory's fast-corner views (integration notes, Caveats).
- The tags v1.0, v1.1 and v1.2 are local to the checkout where the
  releases were made.
