# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

**Release 1.0** is the layout and views of the closing run r12 (commit
f78e57b) with the documents that record it. The block is **signed off**:
r12, built from a fresh clone with an empty build folder, ended SIGNOFF
PASS with 29 checks passed in both modes at SS, TT and FF
(`runs/r12_signoff.rst`). The release run, `signoff run --release` on the
same layout against r12's record, passed too, with 30 checks. The release
notes are in
[doc/release_notes.rst](doc/release_notes.rst).

![Routed layout r12](runs/r12_final.png)

The picture is the routed layout r12: line-buffer banks in the north-west,
the bit-slice columns of the interpolator and the match lanes in the
centre, and the match vector SRAM and the refiner's register files in the
north-east.

The RTL is frozen as of commit 84074ef (last RTL change 6505ed8), with a die of
301.32 x 150.66 um (45,397 um2) and a core of 297.00 x 146.34 um. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Targets and results

| target | specification | result | run and commit |
|---|---|---|---|
| sustained throughput | at most 128 cycles per block | 96.82 | sign-off bench, r12 (f78e57b) |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, r12 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs; 100% of the mutants | sign-off, r12 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off, r12 |
| setup at SS | met with extraction and 5% OCV | +13.3 ps at SS, TNS 0 | sign-off, r12 |
| hold at SS, TT and FF | met | +9.9 ps at FF, +19.2 ps at TT, +31.1 ps at SS | sign-off, r12 |
| port registers | within 42 ps of the mean clock arrival | 8.7 ps (sign-off); 12.3 ps from the mean at SS (project check) | sign-off and clock check, r12 |
| cells | planned 100,000 synthesized (first estimate about 50,000 placed); sign-off's size check fails above 1.5 times, buffers and ties aside | 99,734 synthesized (98,520 counted by the check), 113,987 routed; 41 filters hold 35,587 cells, 16,103 QN-only flip-flops carry an inverter, and the layout adds about 14,000 cells, mostly repair and hold buffers (specification, Size; runs/r11_size.rst) | r12 |
| SLVT share | at most 25% of cells | 11.71% | project check, r12 |
| outline and utilization | 2:1 at 54% | die 301.32 x 150.66 um (2:1, at most 45,400 um2 locked), core 297.00 x 146.34 um, 53.6% at the floorplan, 56.5% routed | sign-off placement, r12 |
| pins | all signals on the south edge, in bit order | met | project checks, r12 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,398 or 1,399 flip-flops; the shift simulation passes through all of them on the routed netlist | project checks, r12 |
| equivalence | routed netlist equal to the RTL | proved | sign-off, r12 |
| routing on M1 to M7 | no router violations | 0 violations; 21 gcell edges one track over after global routing (runs/r11_routing.rst) | r12 |
| static IR drop | at most 2% per rail | 1.70% on VDD (11.9 mV), 1.60% on VSS (11.2 mV) | sign-off, r12 |
| power | (recorded) | 118.4 mW at TT on the sustained workload, 51.9 mW in the SRAMs | sign-off, r12 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r12 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r12, f78e57b |
| release | `signoff run --release` passes | SIGNOFF PASS, 30 checks passed, the record compared | release run on r12, f78e57b |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` the figures of the last recorded sign-off run (r12),
and each run record in
`runs/` gives its report excerpts. The closure of r10's misses is recorded
class by class in `runs/r11_*.rst`, and the closing run in
`runs/r12_signoff.rst`.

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
model's tests and the check of the generated cases, the flow from RTL
through placement, the equivalence proof of the placed netlist against the
RTL, an early sign-off run on the placed DEF, the project's own checks
(floorplan, pins, scan chains, slots, SLVT share, clock gating, the
four-state reset simulation and the scan shift simulation), their
bad-input tests and those of the routing stops. Independent steps run side
by side, and the whole took 21 minutes in a fresh clone at 57e8ba1, on a
machine shared with a sign-off run.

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

The testbench also runs outside sign-off with `tests/bench/run`, and the
unit testbenches with the scripts in `tests/units/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the arithmetic, schedule, clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, reset
  cycles and the pin order.
- [doc/integration.rst](doc/integration.rst): notes for the SoC.
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Global routing ends with 21 gcell edges one track over, at the column
  boundaries of the interpolator's shared columns. Detailed routing clears
  them, and the flow's stop now stops only on an edge two tracks over. No
  trial reached zero (`runs/r11_routing.rst`).
- The line-buffer SRAM clocks arrive 20 to 24 ps after the mean register
  arrival, which costs hold buffers at their inputs. A feed one tree level
  higher balanced them in trials but upset global routing
  (`runs/r11_clock_hold.rst`).
- Hold at FF keeps 9.9 ps, just under the flow's repair margin of 10 ps
  (`runs/r11_margins.rst`).
- Every figure on an SRAM path rests on the SRAMs' typical-only views, and
  LVS takes the SRAMs as black boxes.
- Synthesis leaves 266 cells under the planned 100,000, and no check limits
  the cells that the layout adds.
