Release notes
=============

Release 1.5
-----------

Release 1.5 of Jaluit-SRE is base-layer revision 6 with metal revision 0,
a new full mask set that the SoC can take in place of release 1.4, with
REVISION at 0x4A530600. It mends the count of long lines, and the outline,
clock, ports, signal pin shapes, pin order, port budgets and constraints
stay. Its layout is the closing run r24 at commit 30ffeb3, built by one
``make signoff`` from a fresh clone with an empty build folder and
recorded with ``--record`` (runs/r24_signoff.rst). r24 ended SIGNOFF PASS
with 30 checks passed, ``frozen`` among them with 0 changes in ports,
pins, pin order and outline against the frame of r22, and the project's
checks failed 0 of 7, the clock check 0 of 2 corners and the SRAM path
and shift link reports none. The hand-off views were written from r24
and passed ``make views-check`` (2,823 of 2,823), and the
release run, ``signoff run --release`` on the same layout against r24's
record, ended SIGNOFF PASS with 31 checks passed and the record compared,
16 of 16. A dry run of ``.ci/run`` on 74d2de5 in a fresh clone with an
empty HOME passed 10 of 10 steps in 793 s. The commits after 30ffeb3
change documents and ``runs/``, so they rebuild the same layout.

What changed
~~~~~~~~~~~~

- Long lines: a long line whose first extra beat also ended it (with
  ``in_eol`` or ``in_eof``) left the decoder's long-line flag set, so the
  next long line, in the same frame or a later one, was not counted in
  INPUT_ERRORS or ERROR_STATUS. Every long line is now counted once, as
  the interface specification gives. Pixel data were never affected.
- LANES: the RTL refuses to elaborate at any LANES other than 8, because
  the fusion and refiner are built for the 96-cycle slot of 8 lanes. At
  12 the block used to elaborate and upscale nothing. The netlist at 8 is
  unchanged by this.
- REVISION reads 0x4A530600: base layers 6, metal revision 0.
- CI runs sign-off's coverage check with the testbench.

Before and after
~~~~~~~~~~~~~~~~

Release 1.4 is r23 at 2c19978 and release 1.5 is r24 at 30ffeb3, with the
same constraints and flow scripts. Figures come from sign-off unless the
row names another source.

=============================================  ===========================  ===========================
figure                                         1.4 (r23)                    1.5 (r24)
=============================================  ===========================  ===========================
setup slack, func, SS / TT / FF                +22.0 / +181.5 / +246.1 ps   +21.5 / +159.2 / +226.8 ps
hold slack, func, SS / TT / FF                 +30.3 / +17.9 / +11.6 ps     +29.9 / +17.7 / +10.6 ps
setup slack, shift, SS / TT / FF               +372.0 / +387.5 / +394.9 ps  +372.4 / +387.5 / +394.8 ps
hold slack, shift, SS / TT / FF                +30.3 / +17.9 / +11.6 ps     +29.9 / +17.7 / +10.6 ps
scan links timed, each corner                  22,409 of 22,409             22,409 of 22,409
worst shift hold through a gated flip-flop     +12.8 ps (FF)                +12.6 ps (FF)
worst SRAM class, setup at SS                  estimate file read data,     estimate file read data,
                                               +22.5 ps                     +21.5 ps
worst SRAM class, hold at FF                   line-buffer write data,      line-buffer write data,
                                               +11.6 ps                     +10.6 ps
last hold repair, flow's extraction            +12.2 ps                     +10.5 ps
power, TT, sustained workload                  97.93 mW                     97.80 mW
static IR drop, VDD / VSS                      7.60 / 7.30 mV (1.09/1.04%)  9.02 / 10.11 mV (1.29/1.44%)
single-track edges after global routing        5                            4
vertical group skew, SS / FF, clock check      9.1 / 12.0 ps                9.2 / 8.9 ps
register skew, SS / FF, clock check            37.0 / 20.9 ps               36.7 / 26.3 ps
synthesized cells (size report)                92,962                       92,882
routed cells, spares apart (size report)       110,230                      110,691
repair / hold buffers (size report)            10,920 / 5,326               11,936 / 6,490
hold buffers: SRAM / scan / register /         829 / 789 / 3,564 / 144      1,049 / 829 / 4,369 / 220
input port
spares                                         2,070 in 45 islands, 1.25%   2,070 in 45 islands, 1.26%
scan chains                                    0-8: 1,401; 9-15: 1,400      0-8: 1,401; 9-15: 1,400
SLVT share (project check)                     12.20%                       12.61%
line / branch coverage, sign-off               99.6 / 99.4%                 99.5 / 98.8%
=============================================  ===========================  ===========================

The three goals of sign-off (setup at SS at least +20 ps, IR drop at
most 1.5%, hold at FF at least +10 ps) are met with less margin than in
release 1.4. The worst IR point moved to a clock leaf buffer beside the
match vector SRAM (runs/r24_signoff.rst). The clock-to-output of
``out_valid`` and ``out_data`` rose by up to 60 ps at SS, because 23 hold
buffers of the last repair sit on output paths, and every output keeps
at least +245.9 ps of setup slack at SS (integration notes).

Open or missed
~~~~~~~~~~~~~~

- Routed cells: 110,691 with the spares apart, against 100,000.
- The goals are met by 1.5 ps (setup at SS), 0.6 ps (hold at FF) and
  0.06 points (IR drop on VSS). No run was made to win back the margins
  of release 1.4.
- The SRAM figures rest on typical-only views and stand-in corner scales,
  and LVS takes the SRAMs as black boxes, as in release 1.4.
- The LANES check elaborates in Verilator alone. Yosys's read_slang
  refused LANES = 12 in one run by hand, and synthesis was not run at
  other values.

The ECO trial on r24's base (r24eco, runs/r24_eco_trial.rst), metal
revision 1 by tie rewiring with REVISION 0x4A530601, ended SIGNOFF PASS
with 29 checks: frozen 0 changes, 1 net rerouted, eco-checks 0 of 10,
``make test-eco`` 0 of 7 and ``make test-eco-checks`` 9 caught, 0
missed.

Release 1.4
-----------

Release 1.4 of Jaluit-SRE is base-layer revision 5 with metal revision 0,
a new full mask set that the SoC can take in place of release 1.3. Its
function is release 1.3's, with REVISION at 0x4A530500, and the outline,
clock, ports, signal pin shapes, pin order and port budgets stay. It is
signed off as the SoC will see it: the SRAMs' delays and checks are
scaled by corner from the kit's own cells, every register and every scan
link is timed in the shift mode, and the timing models give early and
late figures. Its layout is the closing run r23 at commit 2c19978, built
by one ``make signoff`` from a fresh clone with an empty build folder and
recorded with ``--record`` (runs/r23_signoff.rst). r23 ended SIGNOFF
PASS with 30 checks passed, ``frozen`` among them with 0 changes in
ports, pins, pin order and outline against a frame of r22, and the
project's checks failed 0 of 7, the clock check 0 of 2 corners and the
SRAM path and shift link reports none. The hand-off views were written
from r23 and passed ``make views-check`` (2,823 of 2,823), and the
release run, ``signoff run --release`` on the same layout against r23's
record, ended SIGNOFF PASS with 31 checks passed and the record compared,
16 of 16. The ECO trial on r23's base layers is recorded in
runs/r23_eco_trial.rst. A dry run of ``.ci/run`` on 2c19978 in a fresh
clone with an empty HOME passed 10 of 10 steps in 787 s. The commits
after 2c19978 change documents, ``runs/`` and the hold margin of one
bad input of ``make test-eco-checks``, so they rebuild the same layout.

What changed
~~~~~~~~~~~~

- SRAM corner scales: the constraints scale the three SRAM masters'
  delays (late, early) and their setup and hold requirements by corner,
  from a flip-flop, a decoder and a driver of the kit at SS, TT and FF
  with 10% on top (specification, SRAM corner scales). Release 1.3
  derated the delays alone, by 0.90 and 1.10 at every corner. The flow
  times with the wider pair of SS and FF.
- Clock tree: an SRAM read clock gate whose read data are short of setup
  slack and whose inputs are not is fed up to four levels higher. The
  refiner's two register files are fed one and two levels higher.
- Shift mode: scan_en is free, so every register behind a clock gate is
  clocked in any OpenSTA session, and scan_en's own transitions are timed
  at the 5 ns tester clock into 22,644 SE pins. ``make signoff`` runs a
  shift link report at SS, TT and FF, which fails on an untimed link or
  an unconstrained endpoint.
- Timing models: an early and a late Liberty model per corner
  (``jaluit_sre_SS_early.lib`` and ``jaluit_sre_SS_late.lib`` and so on),
  in place of one late model, each held to flat timing on every port arc.
  The output tables now include the delay of the block's output wire,
  which the models of release 1.3 left out (up to 9.1 ps on
  ``scan_out[1]``).
- Supply pins: the M9 pitch is a fifteenth of the die width, 20.088 um,
  with the pairs centred, so that one SoC M9 grid meets the four
  instances side by side (specification, Supply pins at the SoC).
- Synthesis keeps the best of four seeds, which removes most of the
  spread that gave release 1.3 its 2,689 extra cells (specification,
  Synthesis spread).
- REVISION reads 0x4A530500: base layers 5, metal revision 0.
- The frozen check holds the layout to a frame of r22's routed DEF, and
  the floorplan check holds the outline fixed at RTL freeze, with the
  utilization at most 55%.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3 is r22 at 8cfea4a, timed by sign-off with its own
constraints, and release 1.4 is r23 at 2c19978. The column "r22, 1.4
constraints" gives r22's layout timed with release 1.4's SRAM scales (the
rows of the functional mode) or with release 1.4's shift mode and release
1.3's SRAM derates (the rows of the shift mode), in runs on a rebuild of
r22 with the same routed DEF.
Figures come from sign-off unless the row names another source.

=============================================  ===========================  ===========================  ===========================
figure                                         1.3 (r22)                    r22, 1.4 constraints         1.4 (r23)
=============================================  ===========================  ===========================  ===========================
setup slack, func, SS / TT / FF                +28.0 / +162.4 / +227.9 ps   -70.7 / +162.4 / +227.9 ps   +22.0 / +181.5 / +246.1 ps
hold slack, func, SS / TT / FF                 +29.8 / +17.8 / +11.7 ps     +21.7 / +17.8 / -0.3 ps      +30.3 / +17.9 / +11.6 ps
setup slack, shift, SS / TT / FF               +371.7 / +386.6 / +393.9 ps  +371.7 / +386.6 / +393.9 ps  +372.0 / +387.5 / +394.9 ps
hold slack, shift, SS / TT / FF                +29.8 / +17.8 / +11.7 ps     +29.8 / +17.8 / +11.7 ps     +30.3 / +17.9 / +11.6 ps
scan links timed, sign-off                     22,409 of 22,409             22,409 of 22,409             22,409 of 22,409
scan links timed, kit Liberty, SS              4,778 of 22,409              22,409 of 22,409             22,409 of 22,409
unconstrained endpoints, shift, kit Liberty    31,327                       0                            0
scan_en into SE pins, setup / hold             not timed                    +4027.1 (SS) / +123.3 (FF)   timed into 22,644 SE pins
worst shift hold through a gated flip-flop     not reported                 +12.7 ps (FF)                +12.8 ps (FF)
last hold repair, flow's extraction            +11.6 ps                                                  +12.2 ps
power, TT, sustained workload                  98.11 mW                                                  97.93 mW
static IR drop, VDD / VSS                      7.35 / 6.93 mV (1.05/0.99%)                               7.60 / 7.30 mV (1.09/1.04%)
single-track edges after global routing        10                                                        5
vertical group skew, SS / FF, clock check      10.1 / 10.3 ps                                            9.1 / 12.0 ps
register skew, SS / FF, clock check            33.6 / 24.7 ps                                            37.0 / 20.9 ps
synthesized cells (size report)                95,686                                                    92,962
routed cells, spares apart (size report)       113,157                                                   110,230
repair / hold buffers (size report)            11,640 / 5,699                                            10,920 / 5,326
hold buffers: SRAM / scan / register /         758 / 835 / 3,939 / 167                                   829 / 789 / 3,564 / 144
input port
spares                                         2,070 in 45 islands, 1.25%                                2,070 in 45 islands, 1.25%
scan chains                                    0-8: 1,401; 9-15: 1,400                                   0-8: 1,401; 9-15: 1,400
SLVT share (project check)                     10.89%                                                    12.20%
=============================================  ===========================  ===========================  ===========================

SRAM path classes
~~~~~~~~~~~~~~~~~

Worst slack of each class in ps, setup at SS and hold at FF, from ``make
report-sram-paths`` on sign-off's extraction. All rest on the SRAMs'
typical-only views and are estimates.

==================  ===========  ============================  ============================  =============================
master              class        r22, 1.3 constraints SS / FF  r22, 1.4 constraints SS / FF  r23, 1.4 constraints SS / FF
==================  ===========  ============================  ============================  =============================
fakeram_256x128     read data    +397.5 / +176.4               +297.2 / +126.3               +270.6 / +124.9
fakeram_256x128     address      +141.0 / +29.9                +100.5 / +17.9                +122.8 / +19.7
fakeram_256x128     write data   +423.0 / +11.7                +382.5 / -0.3                 +378.5 / +11.6
fakeram_256x128     enables      +75.7 / +27.7                 +75.7 / +15.7                 +79.4 / +18.9
fakeram_256x64      read data    +537.0 / +150.4               +436.7 / +100.3               +438.7 / +106.7
fakeram_256x64      address      +136.3 / +24.3                +95.8 / +12.3                 +182.9 / +20.6
fakeram_256x64      write data   +304.5 / +17.1                +264.0 / +5.1                 +145.9 / +17.0
fakeram_256x64      enables      +62.9 / +18.3                 +22.4 / +6.3                  +78.6 / +17.3
fakeregfile_128x64  read data    +29.6 / +168.5                -70.7 / +118.3                +22.5 / +94.7
fakeregfile_128x64  address      +229.0 / +16.7                +188.5 / +4.7                 +142.1 / +16.7
fakeregfile_128x64  write data   +247.2 / +15.4                +206.7 / +3.4                 +145.0 / +16.0
fakeregfile_128x64  enables      +149.2 / +21.2                +149.2 / +9.2                 +169.4 / +15.7
==================  ===========  ============================  ============================  =============================

The enables include the macros' clock gate enables. On r23 the worst
read data path at SS runs from the estimate register file through the
correction adder to ``add_write_data[24]``, and the worst hold at FF is
line-buffer bank 3's write data (``wr_data[6]`` to ``wd_in[6]``) against
a hold requirement of 62 ps (50 ps scaled by 1.24).

Early and late models
~~~~~~~~~~~~~~~~~~~~~

Clock-to-output of the output ports at 5 fF in ps, from the views of each
layout and ``make views-check`` against flat timing. Release 1.3 had the
late figure alone.

======  =================  ====================  ====================
corner  output             r22, early / late     r23, early / late
======  =================  ====================  ====================
SS      ``out_valid``      513.8 / 554.5         430.2 / 455.9
SS      ``out_data[0]``    462.6 / 492.2         434.2 / 462.1
SS      ``in_ready``       476.8 / 508.7         443.2 / 472.6
TT      ``out_valid``      378.0 / 400.7         315.3 / 329.6
TT      ``out_data[0]``    341.9 / 358.0         319.3 / 333.8
FF      ``out_valid``      298.1 / 312.4         248.4 / 257.3
FF      ``out_data[0]``    271.7 / 280.8         252.6 / 260.8
FF      ``in_ready``       281.9 / 292.9         259.9 / 269.7
======  =================  ====================  ====================

The r22 column comes from release 1.4's view scripts run on the rebuild of
r22's layout; release 1.3's own models gave the late figure alone, without
the delay of the output wire (up to 9.1 ps on ``scan_out[1]``). The views
of r23 passed ``make views-check`` with 2,823 of 2,823 checks, among them
2,802 arcs of the six models, each within 0.1 ps of flat timing.

Open
~~~~

- Routed cells: 110,230 with the spares apart, against the target of
  100,000 that release 1.1 set. The best-of-four synthesis took 2,927
  cells off release 1.3's count, and the three attempts of release 1.1
  stand (specification, Layout target).
- The SRAM corner scales rest on stand-in cells of the kit. The setup
  scale of 1.81 at SS comes from a flip-flop setup of 4.25 ps at TT, and
  the hold scale of 1.24 at FF from a hold that grows from 6.00 to 6.74
  ps, so both ratios are coarse. The kit's SRAM-Vt cells were not used.
  Every SRAM figure remains an estimate on typical-only views, and LVS
  takes the SRAMs as black boxes.
- The early and late models carry the same input setup and hold figures,
  since each check already takes its own path. The output wire's delay
  is checked against flat timing at 5 fF alone, transition tables are not
  compared, and no SoC timing was run on the models.
- The review's finding on the shift mode proved partly wrong: sign-off
  had clocked every register in the shift mode of release 1.3
  (design_review.rst, RP2). The project's own sessions had not, and
  scan_en had been timed in neither mode.
- The floorplan check no longer fails a utilization below 53% at the
  floorplan, because the fixed outline cannot keep 54% for a smaller
  netlist (r23t1: 52.97%); it fails above 55% and on any other outline.
- ``make report-sram-paths`` and ``make report-shift-links`` run in ``make
  signoff`` but not in CI, since they need the routed layout and a
  sign-off run's parasitics.
- The config_errors run saturates CONFIG_ERRORS from a deposit inside the
  block and runs outside sign-off, as in release 1.3.

Release 1.3
-----------

Release 1.3 of Jaluit-SRE is base-layer revision 4 with metal revision 0,
a new full mask set that the SoC can take in place of release 1.2.1. Its
function is release 1.2.1's, with REVISION at 0x4A530400, and the
outline, clock, ports, pin shapes, pin order and port budgets stay. Its
layout is the closing run r22 at commit 8cfea4a, built by one ``make
signoff`` from a fresh clone with an empty build folder and recorded with
``--record``. r22 ended SIGNOFF PASS with 30 checks passed, ``frozen`` among them with 0
changes in ports, pins, pin order and outline against a frame of r21,
and the project's checks failed 0 of 7 and the clock check 0 of 2
corners. The hand-off views were
written from r22 and passed ``make views-check`` (64 of 64), and the
release run, ``signoff run --release`` on the same layout against r22's
record, ended SIGNOFF PASS with 31 checks passed and the record
compared, 16 of 16 (runs/r22_signoff.rst). The ECO trial on r22's
base layers is recorded in runs/r22_eco_trial.rst. The commits after
8cfea4a add the timing model comparison and change documents and
``runs/``, so they rebuild the same layout.

What changed
~~~~~~~~~~~~

- REVISION reads 0x4A530400: base layers 4, metal revision 0. The build
  synthesizes the checkout's RTL for the base layers again. Release
  1.2.1's restore of release 1.2's RTL and its base checks stay at its
  own commits.
- Power grid: a core M5 pair in every slot column, in the widest gap that
  its register stacks leave, where release 1.2 kept a 5.4 um pitch and
  took out the nine pairs next to column boundaries (specification,
  Straps over the slot columns).
- Clock tree: the 128 vertical tap registers and the 741 registers of the
  vertical filters hang on a branch of their own, ``clock_vertical``,
  whose root stands at the filters' centre. Launch and capture clocks of
  every path within the group part below that root, and the project's
  clock check holds the group's skew within 20 ps.
- Setup margin: timing repair aims at 20 ps, and the last hold repair and
  the SLVT recovery keep 25 ps of setup on the flow's extraction, where
  release 1.2.1's SLVT recovery stopped at 10 ps.
- The last hold repair runs a second and third round on the flow's own
  extraction where one ends under the 10 ps margin, and detailed routing
  routes the nets of a violation again in up to three rounds.
- New project tools: the frame of a release's pins for sign-off's frozen
  check, the IR drop by region, hold and repair buffers by cause and unit,
  the clock check of the vertical group, and the comparison of two views'
  timing models by port.
- Verification: the REVISION bench expects base layers 4, and a
  config_errors run saturates CONFIG_ERRORS at the ports from a deposit
  at 0xFFFD and sees ERROR_STATUS bit 1 set again after a clear while the
  counter stays saturated (verification plan).

Before and after
~~~~~~~~~~~~~~~~

Release 1.2.1 is r21 at da657d1 and release 1.3 is r22 at 8cfea4a. The
figures come from sign-off unless the row names another source.

=============================================  ===============================  ===============================
figure                                         1.2.1 (r21)                      1.3 (r22)
=============================================  ===============================  ===============================
setup slack, func, SS / TT / FF                +10.8 / +163.2 / +226.8 ps       +28.0 / +162.4 / +227.9 ps
hold slack, func, SS / TT / FF                 +30.7 / +18.4 / +10.9 ps         +29.8 / +17.8 / +11.7 ps
setup slack, shift, SS                         +370.4 ps                        +371.7 ps
last hold repair, flow's extraction            +9.4 ps (r18)                    +11.6 ps
power, TT, sustained workload                  97.08 mW                         98.11 mW
static IR drop, VDD / VSS                      12.2 / 11.4 mV (1.74 / 1.63%)    7.35 / 6.93 mV (1.05 / 0.99%)
single-track edges after global routing        18 (r18)                         10
skew of the vertical group, SS / FF            15.4 / 12.3 ps (clock check)     10.1 / 10.3 ps (clock check)
skew of the registers, SS / FF                 38.4 / 31.5 ps (clock check)     33.6 / 24.7 ps (clock check)
port registers, worst off the mean, SS         -14.5 ps (clock check)           +15.8 ps (clock check)
synthesized cells (size report)                92,997 (release 1.2's netlist)   95,686
routed cells, spares apart (size report)       110,261                          113,157
repair / hold buffers (size report)            10,608 / 5,932                   11,640 / 5,699
hold buffers: SRAM / scan / register /         907 / 792 / 4,123 / 110          758 / 835 / 3,939 / 167
input port
SLVT share (project check)                     11.01%                           10.89%
spares taken / left                            36 / 2,034                       0 / 2,070
scan chains                                    0-3 and 10-14: 1,401;            0-8: 1,401; 9-15: 1,400
                                               4-9 and 15: 1,400
=============================================  ===============================  ===============================

IR drop by region
~~~~~~~~~~~~~~~~~

``make ir-regions`` reads sign-off's drop of each rail at every cell and
macro pin, and gives the worst point over the slot columns, at the SRAMs
(within 5 um of a macro), along the south edge (the lowest 15 um) and in
the rest of the core. In mV:

==========================  ===============  ===============
region, worst drop          r21, VDD / VSS   r22, VDD / VSS
==========================  ===============  ===============
slot columns                12.2 / 11.4      6.8 / 6.7
SRAMs                       7.4 / 7.1        7.4 / 6.9
south edge                  4.6 / 3.7        2.1 / 2.1
rest of the core            3.9 / 4.1        3.9 / 4.2
==========================  ===============  ===============

The worst point of r22 on both rails is inside the estimate register
file, at (269.36, 131.81) um on VDD and (269.36, 131.42) um on VSS. Over
the slot columns it is a filler cell at (181.12, 93.15) um on VDD and a
clock buffer of the interpolator at (181.17, 92.88) um on VSS.

ECO trial
~~~~~~~~~

The trial ``flow/eco/trial_metal_1`` moves the metal revision to 1 by
tie rewiring alone, so that REVISION reads 0x4A530401. It ran as ``make
signoff-eco SIGNOFF_ARGS="-j 6 --record"`` at 1d2f76c in a fresh clone
with an empty build folder, which rebuilt r22's base first (r22eco, 58
minutes; sign-off's figures of the patched layout equal r22's record).
The stage reconnected 2 tie cells and routed 2 nets, with no spare taken
and no cell added. Sign-off ended SIGNOFF PASS with 29 checks:
``frozen`` found 0 changes in base layers, ports, pins, pin order and
outline, no cell added, removed, resized or moved and 1 net rerouted;
the REVISION bench on the patched RTL copy read 0x4A530401. The checks of
the patched layout failed 0 of 10, and 5 of 40 GDS layers differ from the
base, all of them metal and via (M1, M2, M3, V1, V2). ``make test-eco``
failed 0 of 7 cases on the new base and ``make test-eco-checks`` caught 9
of 9 bad inputs (runs/r22_eco_trial.rst). It is a trial, not a release.

Open
~~~~

- Routed cells: 113,157 with the spares apart, against the target of
  100,000, and 2,896 more than r21. Synthesis of the same logic gave 2,689
  more cells than release 1.2's netlist, 1,939 of them in the
  interpolator, and repair for the 20 ps setup margin added 1,032 repair
  buffers. The new clock branch and the denser grid removed none.
- Global routing ends with 10 single-track edges, within the target of 18
  but not at zero. All lie at column boundaries of the interpolator's
  densest columns, where two register stacks stand side by side.
- The config_errors run reaches saturation from a deposit of 0xFFFD, not
  from 65,535 events at the ports, which would take about 1.5 billion
  cycles, and it runs outside sign-off (verification plan).
- The ECO trial's description and its wrong_pin test case name nets of
  base 4's netlist.
- The ECO stage's synthesis of the patched RTL gives 93,719 cells
  against the base's 95,686; the cause was not examined.

Release 1.2.1
-------------

Release 1.2.1 of Jaluit-SRE is metal revision 1 of release 1.2. It adds
ERROR_STATUS (0x016) and moves the metal revision in REVISION to 1, and it
changes only metal and via layers of release 1.2's layout. Its layout is
the closing run r21 at commit da657d1, built by one ``make signoff`` from
a fresh clone with an empty build folder and recorded with ``--record``.
The build restored release 1.2's RTL, rebuilt r18's layout from it and
found its routed DEF equal to r18's by checksum, then patched it for the
RTL of 1.2.1. r21 ended SIGNOFF PASS with 30 checks passed, ``frozen``
among them with 0 changes in base layers, ports, pins, pin order and
outline, and the project's checks of the patched layout failed 0 of 10.
The hand-off views were written from r21 and passed ``make views-check``
(64 of 64), and the release run, ``signoff run --release`` on the same
layout against r21's record, ended SIGNOFF PASS with 31 checks passed and
the record compared, 16 of 16 (runs/r21_signoff.rst). The commits after
da657d1 change only the documents, ``runs/``, ``tools/README.rst`` and the
layout picture's script and target, so they rebuild the same layout.

What changed
~~~~~~~~~~~~

- ERROR_STATUS, read/write at 0x016: bit 0 input error, bit 1
  configuration error, bit 2 access error. Each bit is set by every event
  that its counter counts, also while the counter is saturated, a write of
  1 clears it and every reset clears all three. A read or write of 0x016 is
  no longer an access error (interface specification, Error status).
- REVISION reads 0x4A530301: base layers 3, metal revision 1. No locked
  bench case reads or writes 0x015 or 0x016, so the seven locked cases
  and their expected outputs are unchanged, and they pass.
- The RTL decodes 0x016 a stage early into a free-running register and
  carries the decode to the select stage in a second one, as the spare
  flip-flops build it, so that the decode adds nothing to the error paths
  into the counters' clock gates.
- ``make signoff`` restores the base release's RTL, rebuilds the base and
  holds it to r18 (``make check-base``), and applies the metal revision. The
  ECO stage finds gates by their driver from RTL-named cells, checks each
  pin that it moves, stops with a message on any object that is missing,
  and puts spare buffers on new scan links.
- New project checks of a patched layout: the timing of the new logic on
  sign-off's extraction at SS, TT and FF, the spare check with the list of
  taken spares, and a layer-by-layer comparison of the GDS with the base.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2 is r18 at 084fe05, and release 1.2.1 is r21 at da657d1. The
figures come from sign-off unless the row names another source.

=============================================  ===============================  ===============================
figure                                         1.2 (r18)                        1.2.1 (r21)
=============================================  ===============================  ===============================
setup slack, func, SS / TT / FF                +10.8 / +163.6 / +226.5 ps       +10.8 / +163.2 / +226.8 ps
hold slack, func, SS / TT / FF                 +30.7 / +18.4 / +10.8 ps         +30.7 / +18.4 / +10.9 ps
setup slack, shift, SS                         +370.4 ps                        +370.4 ps
new logic, worst setup SS / hold FF            -                                +157.5 / +15.1 ps (project check)
power, TT, sustained workload                  97.07 mW                         97.08 mW
static IR drop, VDD / VSS                      12.2 / 11.4 mV (1.74 / 1.63%)    12.2 / 11.4 mV (1.74 / 1.63%)
routed cells, spares apart (size report)       110,261                          110,261
spares taken / left                            0 / 2,070                        36 / 2,034
cells added, removed, resized or moved         -                                0
nets rerouted                                  -                                79 by the ECO, 429 in all
                                                                                (frozen check)
registers                                      22,432                           22,437
scan chains 0-3 / 4-9 / 10-14 / 15             1,401 / 1,400 / 1,400 /          1,401 / 1,400 / 1,401 /
                                               1,400 flip-flops                 1,400 flip-flops
=============================================  ===============================  ===============================

The 429 nets include those whose wires the router moved around the 79
that the ECO reconnected.

Mask layers
~~~~~~~~~~~

``make check-mask-layers`` compared r21's GDS with the rebuilt base's,
whose layers all equal r18's (runs/r20_base_rebuild.rst), layer by
layer. These drawing layers differ, and every other layer, pin and label
purpose is the same:

==========  =========================================
layer       mask
==========  =========================================
19/0        M1
21/0        V1
20/0        M2
25/0        V2
30/0        M3
35/0        V3
40/0        M4
45/0        V4
50/0        M5
55/0        V5
60/0        M6
65/0        V6
70/0        M7
==========  =========================================

M1 changes only where the new V1 vias land, since the via cells draw
their landings. V7, M8 and M9 and all base layers are unchanged, so a
mask set for release 1.2.1 reuses every mask of release 1.2 but these 13.

Open
~~~~

- Routed cells: 110,261 with the spares apart, against the target of
  100,000. A metal revision keeps the cells, so no attempt was possible.
- The static drop on VDD keeps 1.8 mV to its limit, and the worst setup
  path's clocks part at the second level of the tree (design review, RN1
  and RN2). Both need new base layers, which the specification plans.
- The description applies to release 1.2's netlist alone.
- CONFIG_ERRORS saturates only in the unit testbench.

Not run
~~~~~~~

- A whole run of the base configuration of 1.2.1, which has no recorded
  figures. The rebuilt base was signed off with release 1.2's own
  configuration instead: SIGNOFF PASS, 83 of 84 figures equal to r18's
  (runs/r20_base_rebuild.rst).
- The SRAMs have only typical views and no layout, as in every release.
- No timing of the four instances at the SoC level has been run.

Release 1.2
-----------

Release 1.2 of Jaluit-SRE makes the block correctable on metal alone. It
keeps the outline, clock, ports, pin order, port budgets and every
function of release 1.1, and adds spare cells in the base layers, a
read-only REVISION register whose metal revision can be changed on metal
and via layers, and a scripted metal-only ECO stage. Its layout is the
closing run r18 at commit 084fe05, built by one ``make signoff`` from a
fresh clone with an empty build folder and recorded with ``--record``. r18
ended SIGNOFF PASS with 29 checks passed and ``signoff/pending`` empty,
and the project's checks and clock check passed on the same layout. The
hand-off views were written from r18 and passed ``make views-check`` (64
of 64), and the release run, ``signoff run --release`` on the same layout
against r18's record, ended SIGNOFF PASS with 30 checks passed and the
record compared, 16 of 16 (runs/r18_signoff.rst). The ECO trial on r18's
layout ended SIGNOFF PASS with 29 checks, ``frozen`` among them
(runs/r19_eco_trial.rst). The commits after 084fe05 change only the
documents, ``runs/`` and the scripts of the hand-off views, which now
extract the layout as sign-off does, so they rebuild the same layout.

What changed
~~~~~~~~~~~~

- REVISION (0x015) reads 0x4A530300: block code 0x4A53, base-layer
  revision 3 and metal revision 0. Each of the four metal revision bits
  comes from a wrapper that holds a tie-high and a tie-low cell, and the
  bit's net is kept through synthesis and layout, so an ECO flips a bit by
  moving the net to the other cell. Its own bench reads it after reset,
  in mid-traffic, after each reset and in the first cycle after a reset
  ends, and runs in sign-off as an extra bench.
- 2,070 spare cells in 45 islands on a 9 x 5 grid, 1.26% of the
  standard-cell area, every standard cell within 20.2 um of an island
  (specification, Spare cells). Spare inputs are tied low, spare flip-flops
  are clocked by the ungated tree, and ``make check-spares`` holds the
  routed layout to the plan.
- ``make eco`` applies a metal-only ECO (an RTL patch and a description of
  the same change in spare cells and rewired pins) to a released routed
  layout and writes a patched layout whose base layers are unchanged, and
  ``make eco-signoff`` signs it off with a ``[frozen]`` table
  (integration notes, Metal-only ECO).
- The refiner registers the selects of its downsampling and residual
  muxes, which took the step decode's fanout of 40 out of r14's worst
  setup path.
- The last hold repair times the routed layout on parasitics extracted as
  sign-off extracts them. The flow's own extraction had read r14's worst
  input hold path 10.4 ps better than sign-off. The hand-off SPEF and
  timing models now come from the same extraction.
- The core M5 pairs next to the slot column boundaries are out of the
  grid, and the global routing stop is at two tracks again. Global
  routing ends with 18 edges one track over where the first trial of 1.2
  ended with 35, up to three over.
- A second run of the testbench, with SRAM models that drive random read
  data after an idle cycle, shows that no unit uses read data later than
  the cycle after its read.
- The port timing moves inside the same budgets (see the table below), so
  SoC timing closed on the views of 1.1 must be run again on those of 1.2
  (doc/integration.rst, What to time again on release 1.2).

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 is r14 at a23d94b, and release 1.2 is r18 at 084fe05. The
power groups come from each run's power table (``make power-table``),
the clock arrivals from the project's clock check on extracted wires, the
cell and buffer counts from the size report (``make size-by-unit``), the
port figures from the timing models that ``make views-check`` held to
flat timing, and the rest from sign-off.

=============================================  ============================  ============================
figure                                         1.1 (r14)                     1.2 (r18)
=============================================  ============================  ============================
setup slack, func, SS / TT / FF                +12.2 / +154.8 / +222.7 ps    +10.8 / +163.6 / +226.5 ps
hold slack, func, SS / TT / FF                 +20.4 / +16.2 / +6.8 ps       +30.7 / +18.4 / +10.8 ps
setup slack, shift, SS                         +371.5 ps                     +370.4 ps
power, TT, sustained workload                  96.15 mW                      97.07 mW
clock network                                  35.08 mW                      35.64 mW
registers, rest of their power                 12.05 mW                      12.01 mW
combinational logic                            25.98 mW                      26.39 mW
SRAMs, access, leakage and fixed               23.03 mW                      23.04 mW
static IR drop, VDD / VSS                      1.05% / 0.99%                 1.74% / 1.63%
synthesized cells                              93,782                        92,997
routed cells, spares apart                     109,252                       110,261
spare cells                                    none                          2,070
hold buffers                                   5,252                         5,932
repair buffers                                 10,805                        10,608
mean register arrival, SS / FF                 344.6 / 205.1 ps              344.4 / 206.5 ps
registers, skew SS / FF                        32.9 / 28.8 ps                38.4 / 31.5 ps
port registers from the mean, SS / FF          -16.4 / -10.0 ps              -14.5 / -9.1 ps
SRAM clock pins from the mean, SS / FF         up to -22.9 / -16.8 ps        up to -20.7 / +16.8 ps
sign-off's clock skew; port registers          31.6 ps; 10.5 ps              32.5 ps; 11.0 ps
``in_valid`` setup / hold, SS (model)          94.6 / 182.6 ps               68.9 / 193.4 ps
``in_data[0]`` setup / hold, SS (model)        -85.4 / 166.7 ps              -95.3 / 156.6 ps
``out_valid`` clock-to-output, SS (model)      480.2 ps                      486.0 ps
``in_ready`` clock-to-output, SS (model)       458.8 ps                      477.1 ps
global routing edges over                      9, one track                  18, one track
SLVT share                                     11.36%                        11.01%
utilization, routed                            55.86%                        56.76%
=============================================  ============================  ============================

The models of 1.1 read the flow's own extraction and those of 1.2
sign-off's, so part of each port move is the extraction.

ECO trial
~~~~~~~~~

The trial case (``tests/cases/eco_trial``) moves the metal revision from
0 to 1 and makes REVISION[4] a flag that the first access error after a
reset sets. ``make eco`` applied it to r18's routed layout in 5.5 minutes:
the two tie cells of metal revision bit 0 swapped their nets, and the flag
took a spare flip-flop and four spare gates (OAI21, two NAND2, OA21) from
the island 7 to 9 um from the read data register. 9 cells were
reconnected and 15 nets rerouted, and no cell was added, removed, resized
or moved. The flip-flop was stitched into scan chain 10.

=========================================  ==============  ==============
figure (sign-off)                          r18             r19 (patched)
=========================================  ==============  ==============
setup slack, func, SS                      +10.8 ps        +10.8 ps
hold slack, func, FF                       +10.8 ps        +8.1 ps
power, TT                                  97.07 mW        97.07 mW
static IR drop, VDD                        12.2 mV         12.2 mV
frozen: base layers, ports, pins, outline  -               0 changes
=========================================  ==============  ==============

The worst hold path of the patched layout is the new scan link into
``u_config_regs.frames_done[0]``, because no repair follows an ECO. The
first sign-off run of the ECO configuration failed on its record alone,
which had never been written, and the run with ``--record`` ended SIGNOFF PASS with 29 checks.

Open
~~~~

- Routed cells: 110,261 with the spares apart, against the target of
  100,000, which release 1.1 missed with 109,252. No new attempt was made
  in release 1.2 (specification, Layout target).
- The static IR drop on VDD keeps 1.8 mV to its limit, because the M5
  pairs at the slot column boundaries are out of the grid.
- Global routing still leaves 18 edges one track over, which detailed
  routing clears.
- The worst setup path at SS is again a vertical tap of the interpolator
  whose clocks part at the second level of the tree (design review, RL1).
- The last hold repair ends at 9.4 ps on the flow's extraction, under its
  10 ps margin, where sign-off reads 10.8 ps.
- A metal-only ECO needs a description that names nets of the release's
  netlist, so it must be written again for each release.
- The trial's access error flag has no bench of its own. It rests on the
  equivalence and rtl proofs against the patched RTL.

Not run
~~~~~~~

- The SRAMs have only typical views and no layout. Every figure on an SRAM
  path, the SRAM power among them, is an estimate, and LVS takes the SRAMs
  as black boxes.
- No timing of the four instances at the SoC level has been run.
- Current density is not judged, because the kit gives no limit.

Release 1.1
-----------

Release 1.1 of Jaluit-SRE lowers the block's power at the outline, clock,
function, ports, pin order and port budgets of release 1.0. Its layout is
the closing run r14 at commit a23d94b, built by one ``make signoff`` from a
fresh clone with an empty build folder and recorded with ``--record``. r14
ended SIGNOFF PASS with 29 checks passed and ``signoff/pending`` empty,
and the project's checks and clock check passed on the same layout. The
hand-off views were written from r14 and passed ``make views-check``
(64 of 64), and the release run, ``signoff run --release`` on the
same layout against r14's record, ended SIGNOFF PASS with 30 checks
passed and the record compared (runs/r14_signoff.rst).

What changed
~~~~~~~~~~~~

- Each of the nine SRAM clock pins has a clock gate of its own in the SRAM
  wrapper, enabled by the access, so a macro gets no clock edge in a cycle
  that neither reads nor writes it. The gates hang on the register tree
  where release 1.0 had a clock buffer for each pin, and a gate whose
  macro is clocked late is fed from a higher level of the tree. The SRAM
  clock pins fell from 28.75 to 6.92 mW.
- The interpolator, the fusion, the refiner, the merge tree and the
  configuration registers store part of their registers inverted, where
  the flip-flop's QN output then folds into the logic. Output inverters
  fell from 16,103 to 8,764, and synthesis from 99,734 to 93,782 cells.
  The specification lists, unit by unit, the registers that stay true and
  why. The scan shift simulation, the chain inversion table, the slot map
  and the reset simulation follow the stored polarity.
- The scan chains are put in the order of their clock leaves by a cost
  that also counts the clock cells that two links do not share.
- The outline is set in the flow's settings rather than derived from the
  netlist, which the smaller netlist would have shrunk.
- The global routing stop waits for an edge three tracks over, where it
  waited for two.
- The port timing moved inside the same budgets. At SS ``in_valid`` needs
  25.9 ps more setup and ``out_valid`` comes 26.9 ps later than in release
  1.0, so SoC timing closed on the views of 1.0 must be run again on those
  of 1.1 (doc/integration.rst, Check against the layout).
- ``make power-table`` splits sign-off's power figures by part, with each
  SRAM's clock, access and enable duty and the leakage by threshold
  voltage (runs/r12_power.rst, runs/r14_power.rst).

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is r12 at f78e57b, and release 1.1 is r14 at a23d94b. The power
groups come from the power table (``make power-table``) of each run's
sign-off power figures, the clock arrivals by group from the project's
clock check on extracted wires, the cell and buffer counts from the size
report (``make size-by-unit``), and the rest from sign-off.

=============================================  ============================  ============================
figure                                         1.0 (r12)                     1.1 (r14)
=============================================  ============================  ============================
power, TT, sustained workload                  118.35 mW                     96.15 mW
clock network                                  56.96 mW                      35.08 mW
of it SRAM clock pins                          28.75 mW                      6.92 mW
registers, rest of their power                 11.20 mW                      12.05 mW
combinational logic                            27.06 mW                      25.98 mW
SRAMs, access, leakage and fixed               23.14 mW                      23.03 mW
leakage                                        1.15 mW                       1.14 mW
synthesized cells                              99,734                        93,782
routed cells                                   113,987                       109,252
output inverters                               16,103                        8,764
hold buffers                                   4,130                         5,252
setup slack, func, SS / TT / FF                +13.3 / +181.7 / +248.3 ps    +12.2 / +154.8 / +222.7 ps
hold slack, func, SS / TT / FF                 +31.1 / +19.2 / +9.9 ps       +20.4 / +16.2 / +6.8 ps
static IR drop, VDD / VSS                      1.70% / 1.60%                 1.05% / 0.99%
mean register arrival, SS / FF                 342.0 / 204.0 ps              344.6 / 205.1 ps
registers, skew SS / FF                        32.5 / 21.7 ps                32.9 / 28.8 ps
port registers from the mean, SS               -12.3 ps                      -16.4 ps
SRAM clock pins from the mean, SS              up to +23.7 ps                up to -22.9 ps
SRAM clock pins from the mean, FF              up to +20.3 ps                up to -16.8 ps
sign-off's clock skew; port registers          30.5 ps; 8.7 ps               31.6 ps; 10.5 ps
global routing edges one track over            21                            9
SLVT share                                     11.71%                        11.36%
utilization, routed                            56.5%                         55.86%
=============================================  ============================  ============================

Open
~~~~

- Routed cells: 109,252 against the target of 100,000. Synthesis leaves
  6,218 cells for the layout and the repairs add 16,057. Three changes were
  tried (specification, Layout target).
- Hold buffers rose from 4,130 to 5,252, because the stored polarity made
  bare moves between flip-flops.
- Hold at FF keeps 6.8 ps, under the flow's own repair margin of 10 ps.
- Global routing leaves 9 gcell edges one track over, against 21 in r12,
  and the stop now allows edges two tracks over. None stays after detailed
  routing.
- No register clock gate was added. 4,843 registers stay ungated and take
  about 7.0 mW in their clock pins.
- The worst setup path at SS (``u_refiner.step[29]`` to
  ``u_refiner.u_dh_filter.lower_carry``, +12.2 ps) parts from its capture
  clock at the second level of the tree, as in release 1.0 (design review,
  RL1).
- In an idle cycle a gated SRAM keeps its last read data, where the
  behavioural model drove it unknown, so the testbench no longer shows a
  read of stale data as an unknown.

Not run
~~~~~~~

- The SRAMs have only typical views and no layout. Every figure on an SRAM
  path, the SRAM power among them, is an estimate, and LVS takes the SRAMs
  as black boxes.
- No timing of the four instances at the SoC level has been run. The views
  check compares each timing model with flat timing of the block alone.
- Current density is not judged, because the kit gives no limit.

Release 1.0
-----------

Release 1.0 of Jaluit-SRE is the layout and views of the closing run r12
at commit f78e57b, with the documents that record it. It hands the block to
chip integration as one hardened macro of 301.32 x 150.66 um on ASAP7 at
1.188 GHz, for the four instances of the television SoC. The RTL is frozen
as of commit 84074ef.

The layout of the release is the closing run r12 at commit f78e57b, built
from a fresh clone with an empty build folder through synthesis, layout,
GDS and the whole sign-off run. The hand-off views were written from that
layout by ``make views`` in the same clone, and ``make views-check`` held
them to it. r12 ended SIGNOFF PASS with 29 checks passed and
``signoff/pending`` empty, so the block is signed off. The release run,
``signoff run --release`` on the same layout, compared its figures with
r12's record and ended SIGNOFF PASS with 30 checks passed
(runs/r12_signoff.rst).

Targets
~~~~~~~

Figures are from r12 (f78e57b) unless the row says otherwise.

=============================================  ===================================  =========================================
target                                         specification                        r12
=============================================  ===================================  =========================================
sustained throughput                           at most 128 cycles per block         96.82
setup at SS, extracted, 5% OCV                 met                                  +13.3 ps
hold at SS, TT and FF                          met                                  +31.1, +19.2 and +9.9 ps
port registers against the mean arrival        within 42 ps                         8.7 ps
static IR drop on each rail, TT                at most 2% (14 mV)                   1.70% on VDD, 1.60% on VSS
power, TT, sustained workload                  recorded                             118.4 mW, 51.9 mW of it in the SRAMs
synthesized cells                              planned 100,000                      99,734 (98,520 in sign-off's count)
routed cells                                   no limit                             113,987
SLVT share                                     at most 25%                          11.71%
die                                            at most 45,400 um2, 2:1              301.32 x 150.66 um (45,397 um2)
DRC, router violations                         none                                 0, 0
LVS                                            passes                               passes, SRAMs as black boxes
equivalence of the routed netlist to the RTL   proved                               proved
coverage                                       90% of lines and branches            99.6% and 99.0%
mutants                                        26 of 30 and 14 of 20 caught         100%
=============================================  ===================================  =========================================

Closed since r10
~~~~~~~~~~~~~~~~

- Static IR drop: the M8 and M9 straps now span the core with a pair near
  each edge, and the drop fell from 2.55% to 1.70% (runs/r11_power_grid.rst).
- Crossings: the reset entry of scan shift, which sign-off does not
  search, was dropped, and the check passes in the whole run
  (runs/r11_crossings.rst).
- Size: the specification plans 100,000 synthesized cells and gives the
  measured size by unit, with the first estimate kept beside it
  (runs/r11_size.rst).
- Hand-off views: constraints of both modes, an LVS netlist, the slot map
  with its script, a manifest with checksums, and a check of every view
  against the layout, in doc/integration.rst.
- Sign-off faults: a slot register moved, two pins swapped and a scan link
  cut are each caught by the project's checks.

Open
~~~~

- Global routing leaves 21 gcell edges one track over in the
  interpolator's shared columns. Detailed routing clears them, and the
  flow's stop allows them (runs/r11_routing.rst).
- The line-buffer SRAM clocks arrive 20 to 24 ps after the mean register
  arrival (runs/r11_clock_hold.rst).
- Hold at FF keeps 9.9 ps, below the flow's own repair margin of 10 ps.

Not run
~~~~~~~

- The SRAMs have only typical views and no layout. Every figure on an SRAM
  path is an estimate, and LVS takes the SRAMs as black boxes.
- No timing of the four instances at the SoC level has been run. The views
  check compares each timing model with flat timing of the block alone.
- Current density is not judged, because the kit gives no limit.
