# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

![Routed layout r10](runs/r10_final.png)

The picture is the routed layout r10 (commit 84074ef): line-buffer banks in
the north-west, the bit-slice columns of the interpolator and the match
lanes in the centre, and the match vector SRAM and the refiner's register
files in the north-east.

The design is **not signed off**. The first whole sign-off run on the
routed layout (r10, commit 84074ef) passed 26 checks in both modes at SS, TT
and FF, timing, DRC, LVS, equivalence and gate simulation among them, and
failed two. The crossings failure was a configuration entry for the shift
mode, dropped since, and the crossings check then passed on the same
layout. The static IR drop of 2.55% on VSS, against 2%, is still open. The
design is also about twice its planned size.

The RTL is frozen as of commit 84074ef (last RTL change 6505ed8), with a die of
301.32 x 150.66 um (45,397 um2) and a core of 297.00 x 146.34 um. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

## Targets and results

| target | specification | result | run and commit |
|---|---|---|---|
| sustained throughput | at most 128 cycles per block | 96.82 | bench run workload, r10 |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, r10 |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs; 30 of 30 and 20 of 20 | sign-off, r10 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off, r10 |
| setup at SS | met with extraction and 5% OCV | +9.5 ps at SS, TNS 0 | sign-off, r10 |
| hold at SS and FF | met | +12.2 ps at FF, +30.4 ps at SS | sign-off, r10 |
| port registers | within 42 ps of the mean clock arrival | 8.4 ps (sign-off); 13.7 ps from the mean at SS (project check) | sign-off, r10 |
| cells | planned 100,000 synthesized (first estimate about 50,000 placed); sign-off's size check fails above 1.5 times, buffers and ties aside | 99,734 synthesized (98,520 counted by the check), 114,138 routed; 41 filters hold 35,587 cells, 16,103 QN-only flip-flops carry an inverter, and the layout adds 14,404 cells, mostly repair and hold buffers (specification, Size) | r10, 84074ef |
| SLVT share | at most 25% of cells | 10.86% | r10, 84074ef |
| outline and utilization | 2:1 at 54% | die 301.32 x 150.66 um (2:1), core 297.00 x 146.34 um, 53.8% at the floorplan, 56.4% routed | r10, 84074ef |
| pins | all signals on the south edge, in bit order | met | project checks, r10 |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,398 or 1,399 flip-flops; the shift simulation passes through all of them on the routed netlist | project checks, r10 |
| equivalence | routed netlist equal to the RTL | proved | sign-off, r10 |
| routing on M1 to M7 | no router violations | 0 violations; 8 gcell edges one track over after global routing | r10, 84074ef |
| static IR drop | at most 2% per rail | 2.17% on VDD, 2.55% on VSS (fails) | sign-off, r10 |
| DRC and LVS | clean | 0 DRC violations; LVS passes with the SRAMs as black boxes | sign-off, r10 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (crossings, since fixed; IR drop) | r10, 84074ef |

Figures are sign-off's where the table says so, and otherwise the flow's
own at SS on extracted wires. Every figure on an SRAM path rests on the
SRAMs' typical-only views and is an estimate. `runs/runs.csv` has every
run, `runs/signoff.csv` every recorded sign-off run, and each run record in
`runs/` gives its report excerpts.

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
four-state reset simulation and the scan shift simulation) and their
bad-input tests. Independent steps run side by side, and the whole takes
about 19 minutes.

Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make signoff` and `make views`. Each stage reruns only when the
content of its inputs changes. Outputs go to `build/`. `make signoff`
rebuilds the layout to GDS where its inputs changed, then runs the sign-off
command and the project's checks on the routed layout (floorplan, pins,
routing layers, slots, SLVT share, clock gating, the four-state reset
simulation, the scan shift simulation, and clock skew and insertion delay
by group). `make views` writes the hand-off views (abstract LEF, Liberty at
SS, TT and FF, netlist, SDC, SPEF and GDS), described in
[doc/integration.rst](doc/integration.rst).

The testbench also runs outside sign-off with `tests/bench/run`, and the
unit testbenches with the scripts in `tests/units/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  the arithmetic, schedule, clocking, floorplan and budgets.
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, reset
  cycles and the pin order.
- [doc/integration.rst](doc/integration.rst): notes for the SoC.
- [doc/verification.rst](doc/verification.rst) and
  [doc/model.rst](doc/model.rst): the verification plan and the reference
  model.
- [doc/design_review.rst](doc/design_review.rst): review findings, their
  fixes and their state.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.

## Open items

- Size: the routed layout holds 114,138 cells against about 50,000
  planned. The interpolator and the fusion hold most of the excess from
  synthesis (99,734 cells): every 4-tap filter costs about 1,030 cells and
  every flip-flop an inverter, since the kit's flip-flops have only an
  inverted output (`runs/r04_trial.rst`). The flow adds 9,571 repair
  buffers, 4,733 hold buffers and 1,543 clock buffers. The next cuts
  measured in unit synthesis are a fusion window fetched after the match
  record (about 3,400 cells, a change of the slot schedule) and a
  horizontal plane rotated in place in the interpolator (about 1,300). The
  RTL is frozen, so these need a reason from a report or a review.
- Global routing ends with 8 gcell edges one track over, at the register
  stacks of the slot columns. Detailed routing clears them, and the flow's
  stop allows up to 20 such edges (`runs/r09_route_convergence.rst`).
- The SRAM clocks arrive about 50 ps after the registers that feed them,
  which costs hold buffers at their inputs.
- Every figure on an SRAM path rests on the SRAMs' typical-only views.
- Static IR drop: 2.55% on VSS and 2.17% on VDD at the residual register
  file in the north-east corner, which stands 9 to 12 um east of the last
  M8 and M9 straps (`runs/r10_signoff.rst`).
- Sign-off's crossings check has passed on the r10 layout with
  `--only crossings` after the shift-mode entry was dropped; no whole run
  has been made since.
