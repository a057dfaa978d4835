r14: closing sign-off of release 1.1
====================================

This run takes release 1.1 from a fresh clone with an empty build folder
through synthesis, layout and GDS to the whole sign-off run, the project's
checks and the clock check, at commit a23d94b. It carries the SRAM clock
gates, the stored polarity, the new scan chain order and the SRAM gate
feed of the trials (runs/r13_trials.rst), and the outline fixed in the
flow's settings.

What was run
------------

Three runs were made of release 1.1 up to this record:

- r13, at e4ca4f4, with ``make signoff SIGNOFF_ARGS="-j 6 --record"``. It
  ended SIGNOFF PASS with 29 checks at 97.09 mW, but the floorplan script
  had derived the outline from the smaller netlist and shrank the die to
  299.16 x 149.58 um. Release 1.1 must keep release 1.0's outline, so r13
  was superseded, and a23d94b sets the outline in ``flow/config.mk``.
- r14a, at a23d94b, the same command in a fresh clone with an empty build
  folder. Its sign-off command ended SIGNOFF PASS with 29 checks and wrote
  the record, and the project's checks passed. The machine was stopped
  during its clock check, and its build folder was lost with its views
  and a release run that had just started.
- r14, at a23d94b, the same command again in another fresh clone with an
  empty build folder. It ended SIGNOFF PASS, and its record
  (``runs/signoff.csv``) equals r14a's byte for byte. Every figure below
  is r14's.

Every layout stage used 8 threads and the sign-off command 6 jobs. The
whole ``make signoff`` of r14 took 68 minutes, 30 of them beside ``make
views`` and ``make views-check`` on the finished layout.

Layout
------

::

  [INFO CTS-0901]  Latency 321.4 - 333.9 ps, skew 12.5 ps, largest slew at a register 39.4 ps, wire 46254 um
  post_cts: 914 SRAM inputs, 0.57 buffers in front of each on average, 5 at most
  scan_reorder: 16 chains follow their clock tree, links between two leaves 18295 before and 1480 after
  routed: 9 gcell edges, 1 tracks over at most, are left to detailed routing
  detail_routed: 0 violations left by detailed routing
  eco: 1538 cells added, hold slack -0.3 ps to 11.9 ps, setup slack 9.6 ps to 9.7 ps
  vt_recovery: slack from 35 ps, 2977 of 8614 swapped to LVT, worst slack 9.7 ps

The tree step fed each SRAM clock gate two or three tree levels above the
register leaf nearest to its pin, and left the macro clocks between
22.7 ps before and 9.7 ps after the mean register arrival at SS.

================================  ===================  ===================
figure                            r12 (f78e57b)        r14 (a23d94b)
================================  ===================  ===================
synthesized cells                 99,734               93,782
output inverters                  16,103               8,764
cells in the routed layout        113,987              109,252
hold buffers                      4,130                5,252
hold buffers after the tree       2,030                2,105
hold buffers, global routing      1,320                1,598
hold buffers, extracted layout    773                  1,538
repair buffers                    10,621               10,805
SLVT share                        11.71%               11.36%
utilization, routed               56.5%                55.86%
global routing                    21 edges one track   9 edges one track
                                  over                 over
router violations                 0                    0
die                               301.32 x 150.66 um   301.32 x 150.66 um
================================  ===================  ===================

r12's record gives no count for placement, and r14 has 11 there. The 9 edges over lie at one boundary of the
interpolator's shared columns, near x = 140 um (``r14_congestion.png``).

Sign-off
--------

================================  ===================  ===================
figure (sign-off)                 r12                  r14
================================  ===================  ===================
setup slack, func, SS / TT / FF   +13.3 / +181.7 /     +12.2 / +154.8 /
                                  +248.3 ps            +222.7 ps
hold slack, func, SS / TT / FF    +31.1 / +19.2 /      +20.4 / +16.2 /
                                  +9.9 ps              +6.8 ps
setup slack, shift, SS            +372.7 ps            +371.5 ps
clock skew; port registers        30.5 ps; 8.7 ps      31.6 ps; 10.5 ps
clock latency, SS                 315.0 ps             317.3 ps
power, TT, sustained workload     118.4 mW             96.15 mW
static IR drop, VDD               11.9 mV, 1.70%       7.36 mV, 1.05%
static IR drop, VSS               11.2 mV, 1.60%       6.90 mV, 0.99%
DRC; router violations            0; 0                 0; 0
LVS                               passes (SRAMs as     passes (SRAMs as
                                  black boxes)         black boxes)
equivalence, gate simulation      pass                 pass
bench, coverage, mutants          96.82; 99.6%,        96.82; 99.6%,
                                  99.0%; 100%          99.0%; 100%
faults                            3 of 3 caught        3 of 3 caught
================================  ===================  ===================

The power goal of release 1.1 (``[[goal]]`` in the sign-off
configuration, at most 100 mW) passed, and runs/r14_power.rst splits the
96.15 mW by part. The last lines of the sign-off command::

  PASS  drc          3 of 3 items passed, 2736 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       3 of 3 items passed, 141 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

From sign-off's ``timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_refiner.step[29]$_SDFF_PP0_
  Endpoint: u_refiner.u_dh_filter.lower_carry$_DFF_P_
      2   20.2973    0.0299    0.0346    0.1783 ^ clkbuf_2_3_0_clock_trunk_net_3/Y (BUFx12f_ASAP7_75t_L)
      1    2.3815    0.0111    0.0300    0.2083 ^ clkbuf_3_8__f_clock_trunk_net_3/Y (BUFx6f_ASAP7_75t_L)
      ...
                     0.0277    0.0014    0.3411 ^ u_refiner.step[29]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
      3    4.1154    0.0234    0.0510    0.3921 ^ u_refiner.step[29]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
      3    3.1925    0.0127    0.0084    0.4005 v u_refiner._11906_/Y (INVx4_ASAP7_75t_SL)
     40   25.9206    0.0453    0.0412    0.4417 v u_refiner._11974_/Y (OR2x6_ASAP7_75t_SL)
      ...
      1    1.5467    0.0604    0.0671    0.7281 v u_refiner._17293_/SN (FAx1_ASAP7_75t_L)
      ...
      1    1.1700    0.0150    0.0326    1.1031 v u_refiner._18322_/Y (MAJx2_ASAP7_75t_SL)
                                         1.1032   data arrival time
      3   19.5211    0.0288    0.0302    0.9960 ^ clkbuf_2_3_0_clock_trunk_net_3/Y (BUFx12f_ASAP7_75t_L)
      1    2.6341    0.0138    0.0264    1.0224 ^ clkbuf_3_7__f_clock_trunk_net_3/Y (BUFx4f_ASAP7_75t_L)
      ...
                     0.0207    0.0005    1.1344 ^ u_refiner.u_dh_filter.lower_carry$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -0.0250    1.1094   clock uncertainty
                               0.0240    1.1334   clock reconvergence pessimism
                              -0.0180    1.1154   library setup time
                                         0.0122   slack (MET)

The path runs from the refiner's step counter through a decode with a
fanout of 40 and six full adders to a carry register of the refiner's
filter ``u_dh_filter``.
The two clock paths part after ``clkbuf_2_3_0``, the second level of the
tree, so 163 ps of the launch clock and 138 ps of the capture clock are
not shared, and the launch flop is clocked 48 ps after the capture flop.
In r12 the worst path was in the interpolator (design review, RL1).

Worst hold path at FF
~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, shortened::

  Startpoint: in_data[83] (input port clocked by clk)
  Endpoint: u_in_skid.out_data[83]$_DFFE_PP_
                     0.0254    0.0047    0.1757 ^ u_interpolator.g_window_row[1].g_word[0].g_position[4].value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.0000    0.1757 v input external delay
      1    0.5517    0.0044    0.0008    0.1764 v in_data[83] (in)
      3    3.8857    0.0303    0.0197    0.1961 v input427/Y (HB1xp67_ASAP7_75t_L)
      1    0.8054    0.0075    0.0179    0.2140 v u_in_skid._1090_/Y (AO32x1_ASAP7_75t_L)
      1    0.6678    0.0059    0.0110    0.2250 v u_in_skid._1330_/Y (AO32x1_ASAP7_75t_L)
                                         0.2250   data arrival time
      1   18.2781    0.0184    0.0163    0.1110 ^ clock_ports_root/Y (BUFx8_ASAP7_75t_L)
      ...
                     0.0200    0.0018    0.2035 ^ u_in_skid.out_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                               0.0080    0.2115   clock uncertainty
                               0.0067    0.2182   library hold time
                                         0.0068   slack (MET)

The input's budget is taken from the register nearest the mean clock
arrival, here a window register of the interpolator at 175.7 ps, and the
port branch clocks the input register 27.8 ps later. The worst hold path
at FF is a port path, as in r12, and it keeps 6.8 ps against r12's 9.9 ps.

Project checks and clock check
------------------------------

The project's checks ran on the routed DEF in the same ``make signoff``
and all passed (0 of 6 failed): floorplan, pins and routing layers (65
items, utilization 53.16% at the floorplan), SLVT share (11.36%), clock
gating (17,540 of 22,383 flip-flops gated, 78.4%), slots (12,387 of
12,387 registers in place), the four-state reset simulation (5 runs) and
the scan shift through all 16 chains (22,383 flip-flops). The clock check
on the extracted wires gave, in ps::

  check_clock_tree: SS: period 841.7 ps, mean register arrival 344.6 ps late, 294.0 ps early
  check_clock_tree: registers         22383      279.0      361.2       32.9        +19.1
  check_clock_tree: macros                7      278.4      357.3       35.6        -22.9
  check_clock_tree: ports               600      281.4      351.9       23.7        -16.4
  check_clock_tree: FF: period 841.7 ps, mean register arrival 205.1 ps late, 177.0 ps early
  check_clock_tree: registers         22383      168.7      222.8       28.8        +17.7
  check_clock_tree: macros                7      164.2      210.5       22.2        -16.8
  check_clock_tree: ports               600      171.5      209.5       14.5        -10.0

The columns are the pins, the least and most arrival, the skew and the
arrival furthest from the mean. Against r12 the macros moved from up to
23.7 ps late to up to 22.9 ps early at SS (20.3 ps late to 16.8 ps early
at FF).

Hand-off views
--------------

``make views`` and ``make views-check`` ran in r14's clone on its layout,
beside the sign-off run. The views took 18 minutes and their
check 11, and the check passed 64 of 64. Its table is in
doc/integration.rst.

Release run
-----------

After r14, ``signoff run signoff/jaluit_sre.toml --release -j 8 --out
build/signoff_release`` ran in r14's clone on the same layout, with
``runs/signoff.csv`` holding r14's record and ``signoff/pending`` empty.
It took 37 minutes, part of it beside a CI dry run, and ended::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  faults       3 of 3 items passed, 144 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record compared 16 of 16 figures with r14's. The release run that r14a
had started was lost with its machine.

Not run or open
---------------

- Routed cells: 109,252 against the target of 100,000 (specification,
  Layout target).
- Hold buffers: 5,252 against r12's 4,130, from the bare moves of the
  stored polarity.
- Hold at FF keeps 6.8 ps, under the flow's repair margin of 10 ps.
- Global routing leaves 9 single-track edges, which the flow's stop allows.
- Every figure on an SRAM path, the SRAM power and IR drop among them,
  rests on the SRAMs' typical-only views and assumed power and is an
  estimate. LVS takes the SRAMs as black boxes.
- The pictures ``r14_place.png`` and ``r14_final.png`` were drawn in r14's
  clone by ``make place`` and ``make final`` after the run, and
  ``r14_congestion.png`` by ``scripts/congestion_map.py`` from the router's
  last congestion report. ``make signoff`` does not draw them.
