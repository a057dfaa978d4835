# Jaluit-SRE

Jaluit-SRE is the super-resolution upscaler of an 8K television picture
processor. Four instances sit side by side in the SoC, one for each vertical
quarter of the 4K input, and each turns a 992-pixel stripe of 10-bit luma
into 8x8 blocks of the 8K picture. For every 4x4 input block it scores 768
quarter-pixel candidates in eight match lanes, blends a 2x interpolation
with the two best matches, and corrects the result with one to three
back-projection passes. It is hardened as one flat macro on ASAP7 at
1.188 GHz, with seven SRAMs.

![Routed trial layout r07f](runs/r07_final.png)

The picture is the routed trial r07f (commit 99f1d72): line-buffer banks in
the north-west, the bit-slice columns of the interpolator and the match
lanes in the centre, and the match vector SRAM and the refiner's register
files in the north-east.

The design is **not signed off**. The RTL passes its testbench, mutants and
coverage, and the layout meets the clock at placement, but detailed routing
does not converge in the bit-slice columns, so no clean GDS exists and no
whole sign-off run has been made. The design is also about twice its
planned size. The RTL is not frozen.

## Targets and results

| target | specification | result | run and commit |
|---|---|---|---|
| sustained throughput | at most 128 cycles per block | 96.82 | bench run workload, bed21fb |
| 4K60 pacing | `in_ready` never low inside a line | met, with 10,000-cycle output stalls | bench run paced, bed21fb |
| bench, mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 7 of 7 runs; 30 of 30 and 20 of 20 | sign-off bench and mutants checks in CI, bed21fb |
| coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | sign-off coverage check, ba863b8 (same RTL and bench as bed21fb) |
| setup at SS, placed | within 42 ps of the 841.7 ps period | +10.0 ps, TNS 0 | placement r08, bed21fb |
| setup at SS, signed off | met with extraction and 5% OCV | not run; -56.0 ps after global routing (estimate) | r07f, 99f1d72 |
| hold at SS and FF | met | -9.9 ps at placement before the clock tree (estimate); +9.8 ps after global routing | r08, r07f |
| port registers | within 42 ps of the mean clock arrival | 9.4 ps at most (estimate from placement wires) | r07f, 99f1d72 |
| cells | about 50,000 placed; locked ceiling 100,000 | 99,734 synthesized, 107,758 placed | r08, bed21fb |
| SLVT share | at most 25% of cells | 10.75% | r08, bed21fb |
| outline and utilization | 2:1 at 54% | die 301.3 x 150.7 um (2:1), core 297.0 x 146.3 um, 53.8% at the floorplan | floorplan check, bed21fb |
| pins | all signals on the south edge, in bit order | met | placement checks in CI, bed21fb |
| scan | 16 chains, balanced within one flip-flop | 16 chains of 1,398 or 1,399 flip-flops; the shift simulation passes through all of them on the placed netlist | placement checks, bed21fb |
| equivalence | placed netlist equal to the RTL | proved | CI, bed21fb |
| routing on M1 to M7 | no overflow, no router violations | 743 overflowing edges, 27 violations in a trial past the stop | r07f, 99f1d72 |
| static IR drop | at most 2% per rail | not run | |
| DRC and LVS | clean | not run | |
| sign-off | SIGNOFF PASS | not run whole | |

Figures from the flow before extraction are its own estimates at the SS
corner. Every figure on an SRAM path rests on the SRAMs' typical-only views
and is an estimate. `runs/runs.csv` has every run, and each run record in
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
bad-input tests. It takes about 31 minutes.

Other targets are `make synth`, `make place`, `make cts`, `make route`,
`make gds` and `make signoff`. Each stage reruns only when the content of
its inputs changes. Outputs go to `build/`. The stage after global routing
stops while any overflow is left, so `make gds` and `make signoff` stop
there at present. The hand-off views other than the GDS (LEF, Liberty at SS
and FF, netlist, SPEF and SDC) have no target yet.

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

- Size: the interpolator (44,100 placed cells) and the fusion (18,700) hold
  most of the excess over the planned 50,000. Every 4-tap filter costs about
  1,030 cells and every flip-flop an inverter, since the kit's flip-flops
  have only an inverted output. `runs/r04_trial.rst` has the counts per
  unit. The next cuts measured in unit synthesis are a fusion window
  fetched after the match record, which lets the fusion filter rows as they
  arrive (about 3,400 cells, a change of the slot schedule), and a
  horizontal plane rotated in place in the interpolator instead of staged
  (about 1,300).
- Routing: the fixed register stacks of the bit-slice columns congest M2,
  M4 and M6 (`runs/r07_route.rst`).
- No extracted timing, IR drop, DRC, LVS or whole sign-off run yet.
- CI takes about 31 minutes, over its aim of 20.
