# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.1** is the layout and views of the closing run r14 (commit
a23d94b) with the documents that record it. It lowers the block's power from
118.4 to 96.15 mW at the outline, clock, function, ports, pin order and port
budgets of release 1.0, mainly by gating each SRAM clock with its access.
The block is **signed off**: r14, built by one `make signoff` from a fresh
clone with an empty build folder, ended SIGNOFF PASS with 29 checks passed
in both modes at SS, TT and FF (`runs/r14_signoff.rst`). The release run,
`signoff run --release` on the same layout against r14's record, passed too,
with 30 checks. Release 1.1 misses its own target of 100,000 routed cells
(109,252, see Open items). The release notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r14](runs/r14_final.png)

The picture is the routed layout r14: line-buffer banks in the north-west,
the bit-slice columns of the interpolator and the match lanes in the
centre, and the match vector SRAM and the refiner's register files in the
north-east.

The die is 301.32 x 150.66 um (45,397 um2) with a core of 297.00 x
146.34 um, set in `flow/config.mk`. Release 1.1 changed the RTL for power
(SRAM clock gates and stored register polarity), each change with its
reason in its commit message.

Release 1.0 (closing run r12 at f78e57b, tag `v1.0` at 8e8c8cd) stays
buildable. To rebuild it, check out 8e8c8cd (tag `v1.0`) in a fresh clone
and run `make signoff` with an empty build folder. Such a build took 121 minutes and
reproduced r12's figures.

## Targets and results

| target | specification | result | run and commit |
|---|---|---|---|
| power | at most 100 mW at TT on the sustained workload, the SRAMs' assumed 22 mW included | 96.15 mW; 35.08 mW clock network, of it 6.92 mW SRAM clock pins (118.35 and 28.75 mW in r12) | sign-off and power table, r14 (a23d94b) |
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r14 |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, r14 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs; 100% of the mutants | sign-off, r14 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off, r14 |
| setup at SS | met with extraction and 5% OCV | +12.2 ps at SS, TNS 0; +371.5 ps in shift | sign-off, r14 |
| hold at SS, TT and FF | met | +6.8 ps at FF, +16.2 ps at TT, +20.4 ps at SS | sign-off, r14 |
| port registers | within 42 ps of the mean clock arrival | 10.5 ps (sign-off); 16.4 ps from the mean at SS (project check) | sign-off and clock check, r14 |
| synthesized cells | planned 100,000; sign-off's size check fails above 1.5 times, buffers and ties aside | 93,782 | sign-off, r14 |
| routed cells | at most 100,000 (release 1.1) | **missed**: 109,252, of them 10,805 repair and 5,252 hold buffers (specification, Size) | size report, r14 |
| SLVT share | at most 25% of cells | 11.36% | project check, r14 |
| outline and utilization | 2:1 at 54%, outline of release 1.0 | die 301.32 x 150.66 um (at most 45,400 um2 locked), core 297.00 x 146.34 um, 53.2% at the floorplan, 55.9% routed | sign-off placement and project check, r14 |
| pins | all signals on the south edge, in bit order | met | project checks, r14 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,398 or 1,399 flip-flops; the shift simulation passes through all of them on the routed netlist | project checks, r14 |
| equivalence | routed netlist equal to the RTL | proved | sign-off, r14 |
| routing on M1 to M7 | no router violations; global routing no worse than r12's 21 single-track edges | 0 violations; 9 gcell edges one track over after global routing | r14 |
| static IR drop | at most 2% per rail | 1.05% on VDD (7.36 mV), 0.99% on VSS (6.90 mV) | sign-off, r14 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r14 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r14, a23d94b |
| release | `signoff run --release` passes | SIGNOFF PASS, 30 checks passed, the record compared | release run on r14, a23d94b |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off run (r14),
and each run record in `runs/` gives its report excerpts. The closing run
of release 1.1 is recorded in `runs/r14_signoff.rst` and its power by part
in `runs/r14_power.rst`, with release 1.0's in `runs/r12_signoff.rst` and
`runs/r12_power.rst`.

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
(floorplan, pins, scan chains, slots, SLVT share, clock gating, the
four-state reset simulation and the scan shift simulation), their
bad-input tests and those of the routing stops. Independent steps run side
by side, and the whole took 12 minutes in a fresh clone at c6bed5a, on a
machine shared with a release run.

Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make signoff` and `make views`. Each stage reruns only when the
content of its inputs changes. Outputs go to `build/`. `make signoff`
rebuilds the layout to GDS where its inputs changed, then runs the sign-off
command and the project's checks on the routed layout (floorplan, pins,
routing layers, slots, SLVT share, clock gating, the four-state reset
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
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.1 and 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Routed cells: 109,252 against release 1.1's target of 100,000. Synthesis
  leaves 6,218 cells for the layout, and repair and hold buffers add
  16,057. Stored polarity, placement without kept repair buffers and the
  hold buffer fixes were tried (specification, Layout target).
- Hold buffers rose from 4,130 to 5,252, because the stored polarity made
  bare moves between flip-flops. Hold at FF keeps 6.8 ps, under the flow's
  repair margin of 10 ps, because the last repair read the port clock
  branch on the flow's own extraction. It now reads sign-off's extraction,
  which on r14's routed layout took hold at FF to 10.7 ps
  (`runs/r15_hold_ports.rst`); no release has been built with it yet.
- Global routing ends with 9 gcell edges one track over at a column
  boundary of the interpolator's shared columns. Detailed routing clears
  them, and the flow stops on an edge two tracks over
  (`runs/r13_trials.rst`, `runs/r15_hold_ports.rst`). No trial reached
  zero.
- Register clock gating was not extended: 4,843 registers stay ungated and
  take about 7.0 mW in their clock pins (`runs/r14_power.rst`).
- The worst setup path at SS parts from its capture clock at the second
  level of the tree (design review, RL1).
- In an idle cycle a gated SRAM keeps its last read data, where the
  behavioural model drove it unknown, so the testbench no longer shows a
  read of stale data as an unknown.
- Every figure on an SRAM path, the SRAM power among them, rests on the
  SRAMs' typical-only views and assumed power, and LVS takes the SRAMs as
  black boxes.
