# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.2** is the layout and views of the closing run r18 (commit
084fe05) with the documents that record it. It makes the block correctable
on metal alone: 2,070 spare cells in the base layers, a read-only REVISION
register (0x015) whose metal revision bits can be flipped on metal and via
layers, and a scripted metal-only ECO stage (`make eco`). The outline,
clock, ports, pin order, port budgets and functions of release 1.1 stay.
The block is **signed off**: r18, built by one `make signoff` from a fresh
clone with an empty build folder, ended SIGNOFF PASS with 29 checks passed
in both modes at SS, TT and FF (`runs/r18_signoff.rst`). The release run,
`signoff run --release` on the same layout against r18's record, passed
too, with 30 checks. The ECO trial on r18's layout, which moves the metal
revision to 1 and adds a flag from spare cells, passed its own sign-off
with the base layers frozen (`runs/r19_eco_trial.rst`). Release 1.2 misses its own target of
100,000 routed cells (110,261 with the spares apart, see Open items). The
release notes are in [doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r18](runs/r18_final.png)

The picture is the routed layout r18: line-buffer banks in the north-west,
the bit-slice columns of the interpolator and the match lanes in the
centre, and the match vector SRAM and the refiner's register files in the
north-east. `runs/r18_spares.png` shows the 45 spare islands alone.

The die is 301.32 x 150.66 um (45,397 um2) with a core of 297.00 x
146.34 um, set in `flow/config.mk`. Release 1.2 changed the RTL for the
REVISION register and for the refiner's worst path, each change with its
reason in its commit message.

Earlier releases stay buildable. Check out the release's commit in a fresh
clone and run `make signoff` with an empty build folder:

| release | closing run | commit to check out | local tag |
|---|---|---|---|
| 1.1 | r14 at a23d94b | d265326 (documents after a23d94b, same layout) | `v1.1` |
| 1.0 | r12 at f78e57b | 8e8c8cd (documents after f78e57b, same layout) | `v1.0` |

A build of 8e8c8cd took 121 minutes and reproduced r12's figures, and r14
was built that way from a23d94b in 68 minutes. The tags are kept in the
checkout where the releases were made and may be missing from a clone, so
the commits are the reference.

## Targets and results

| target | specification | result | run and commit |
|---|---|---|---|
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 97.07 mW; 35.64 mW clock network, of it 6.92 mW SRAM clock pins (96.15 mW in r14) | sign-off and power table, r18 (084fe05) |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r18 |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, r18 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs, both extra benches pass; 100% of the mutants | sign-off, r18 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off, r18 |
| setup at SS | met with extraction and 5% OCV | +10.8 ps at SS, TNS 0; +370.4 ps in shift | sign-off, r18 |
| hold at SS, TT and FF | met | +10.8 ps at FF, +18.4 ps at TT, +30.7 ps at SS | sign-off, r18 |
| port registers | within 42 ps of the mean clock arrival | 11.0 ps (sign-off); 14.5 ps from the mean at SS (project check) | sign-off and clock check, r18 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 92,997 | sign-off, r18 |
| routed cells | at most 100,000, spares apart (since release 1.1) | **missed**: 110,261, of them 10,608 repair and 5,932 hold buffers (specification, Size) | size report, r18 |
| spare cells | 1% to 2% of the standard-cell area, every cell within 25 um of an island | 2,070 in 45 islands, 1.26%, 20.2 um at most | project check, r18 |
| REVISION | 0x4A530300, metal bits on tie wrappers kept to the layout | read by its own bench; 8 tie cells and 4 bit nets in the layout | REVISION bench in sign-off, r18 |
| metal-only ECO | the trial passes sign-off with base layers frozen | SIGNOFF PASS, 29 checks, frozen 0 changes; 9 cells reconnected, 15 nets rerouted, 0 cells added or moved; hold at FF +8.1 ps | ECO sign-off, r19 on r18 (084fe05) |
| SLVT share | at most 25% of cells | 11.01% | project check, r18 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um (at most 45,400 um2 locked), core 297.00 x 146.34 um, 53.1% at the floorplan, 56.8% routed | sign-off placement and project check, r18 |
| pins | all signals on the south edge, in bit order | met | project checks, r18 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,400 or 1,401 flip-flops; the shift simulation passes through all of them on the routed netlist | project checks, r18 |
| equivalence | routed netlist equal to the RTL | proved | sign-off, r18 |
| routing on M1 to M7 | no router violations; global routing no edge two tracks over | 0 violations; 18 gcell edges one track over after global routing | r18 |
| static IR drop | at most 2% per rail | 1.74% on VDD (12.2 mV), 1.63% on VSS (11.4 mV) | sign-off, r18 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r18 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r18, 084fe05 |
| release | `signoff run --release` passes | SIGNOFF PASS, 30 checks passed, the record compared | release run on r18, 084fe05 |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off run (r18),
and each run record in `runs/` gives its report excerpts. The closing run
of release 1.2 is recorded in `runs/r18_signoff.rst`, with its power by
part, and its ECO trial in `runs/r19_eco_trial.rst`. Release 1.1's are in
`runs/r14_signoff.rst` and `runs/r14_power.rst`, and release 1.0's in
`runs/r12_signoff.rst` and `runs/r12_power.rst`.

## Using the repository

You need these installed tools:

- `signoff`, the sign-off command. It is the project's sign-off, and only
  its SIGNOFF PASS counts as signed off. `signoff/jaluit_sre.toml` holds the
  configuration and `signoff/pending` every item that is not met yet.
- OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
  KLayout, Verilator, Tcl with tcllib, and Python 3 with NumPy and pytest.
- The synthesis, place-and-route, simulation and equivalence tools listed in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step. Everything that names them is in `tools/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench and mutants checks, the reference
model's tests and the check of the generated cases, the REVISION bench on
its bad inputs, the flow from RTL
through placement, the equivalence proof of the placed netlist against the
RTL, an early sign-off run on the placed DEF, the project's own checks
(floorplan, pins, scan chains, slots, spare cells, SLVT share, clock gating, the
four-state reset simulation and the scan shift simulation), their
bad-input tests and those of the routing stops. Independent steps run side
by side, and the whole took 7 minutes in a fresh clone at b4708d5 with an
empty HOME (9 minutes at 084fe05 beside a sign-off run).

Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make signoff` and `make views`. Each stage reruns only when the
content of its inputs changes. Outputs go to `build/`. `make signoff`
rebuilds the layout to GDS where its inputs changed, then runs the sign-off
command and the project's checks on the routed layout (floorplan, pins,
routing layers, slots, spare cells, SLVT share, clock gating, the four-state reset
simulation, the scan shift simulation, and clock skew and insertion delay
by group). `make views` writes the hand-off views (abstract LEF, Liberty at
SS, TT and FF, the netlist and an LVS netlist with the physical cells,
constraints of both modes, SPEF, GDS, the slot map and a manifest with
checksums), and `make views-check` holds them to the layout they came
from. Both are described in [doc/integration.rst](doc/integration.rst).
`make eco` applies a metal-only ECO to the routed layout of a release and
`make eco-signoff` signs the patched layout off, as the integration notes
describe.

The testbench also runs outside sign-off with `tests/bench/run`, and
each extra bench of the sign-off configuration with `--extra N`: 1 builds
the testbench with SRAM models that drive random read data after an idle
cycle, 2 is the REVISION register's own bench. The unit testbenches run with
the scripts in
`tests/units/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the arithmetic, schedule, clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, reset
  cycles and the pin order.
- [doc/integration.rst](doc/integration.rst): notes for the SoC.
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.2, 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 110,261 with the 2,070 spares apart, against the target of
  100,000 that release 1.1 set and missed with 109,252. Synthesis leaves
  92,997 cells, and the layout adds 17,264, most of them repair and hold
  buffers and gates that timing repair rebuilt. The three attempts of
  release 1.1 stand, and release 1.2 made no new one (specification,
  Layout target).
- The static IR drop on VDD is 12.2 mV (1.74%), 1.8 mV under its limit,
  because the nine M5 pairs at the slot column boundaries are out of the
  grid to let global routing pass its two-track stop
  (`runs/r16_column_straps.rst`).
- Global routing still ends with 18 gcell edges one track over, which
  detailed routing clears. No run reached zero.
- The last hold repair ends at 9.4 ps on the flow's extraction, under its
  10 ps margin; sign-off reads 10.8 ps at FF.
- Register clock gating was not extended: 4,954 registers stay ungated,
  90 of them the spares, and take 7.2 mW in their clock pins.
- The worst setup path at SS, a vertical tap of the interpolator, parts
  from its capture clock at the second level of the tree (design review,
  RL1).
- An ECO description names nets of the release's netlist and must be
  written again for each release.
- Every figure on an SRAM path, the SRAM power among them, rests on the
  SRAMs' typical-only views and assumed power, and LVS takes the SRAMs as
  black boxes.
