r18: closing sign-off of release 1.2
====================================

This run takes release 1.2 from a fresh clone with an empty build folder
through synthesis, layout and GDS to the whole sign-off run, the project's
checks and the clock check, at commit 084fe05. Against release 1.1 it
carries the REVISION register, the registered step selects of the refiner,
the spare cell islands, the last hold repair on sign-off's extraction, the
core grid without the M5 pairs at the slot column boundaries, and the
global routing stop at two tracks.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone of 084fe05
with an empty build folder. Every layout stage used 8 threads and the
sign-off command 6 jobs. The whole run took 49 minutes. The sign-off
command ended SIGNOFF PASS with 29 checks and wrote its figures to
``runs/signoff.csv``, the project's layout checks failed 0 of 7 and the
clock check 0 of 2 corners.

From r18's layout, ``make views`` and ``make views-check``, with the views
scripts of 1a801eb, which extract the layout as sign-off does, passed 64
of 64 checks, and ``make test-views`` caught 9 of 9 bad inputs. The release
run, ``signoff run signoff/jaluit_sre.toml --release -j 6`` on the same
layout in the same clone, ended SIGNOFF PASS with 30 checks in 36
minutes, and compared the record 16 of 16 (r18rel)::

  PASS  faults       4 of 4 items passed, 110 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout equals that of run s1 (r16s), which was built from the same
netlist and scripts in another folder: the same 18 edges over at global
routing, the same 1,823 cells of the last hold repair and the same slack
after it.

Layout
------

::

  column_straps: 9 pairs taken out with their vias, 20061 shapes, 92 M5 straps left
  spares: 1463 row pieces, 12387 slot registers kept clear
  [INFO CTS-0901]  Latency 319.3 - 336.1 ps, skew 16.7 ps, largest slew at a register 39.8 ps, wire 46849 um
  scan_reorder: 16 chains follow their clock tree, links between two leaves 18511 before and 1474 after
  routed: 18 gcell edges, 1 tracks over at most, are left to detailed routing
  detail_routed: 0 violations left by detailed routing
  eco: 1823 cells added, hold slack 0.5 ps to 9.4 ps, setup slack 17.5 ps to 9.2 ps, after the repair on the flow's extraction
  vt_recovery: slack from 35 ps, 3088 of 8371 swapped to LVT, worst slack 9.2 ps

================================  ===================  ===================
figure                            r14 (a23d94b)        r18 (084fe05)
================================  ===================  ===================
synthesized cells                 93,782               92,997
output inverters                  8,764                8,712
cells in the routed layout        109,252              112,331
of them spare cells               none                 2,070
routed cells, spares apart        109,252              110,261
hold buffers                      5,252                5,932
repair buffers                    10,805               10,608
SLVT share                        11.36%               11.01%
utilization, routed               55.86%               56.76%
global routing                    9 edges one track    18 edges one track
                                  over                 over
router violations                 0                    0
die                               301.32 x 150.66 um   301.32 x 150.66 um
================================  ===================  ===================

Of the 18 edges, most lie at the boundary between the shared columns 7
and 8 near x = 140 um, which no M5 pair touches (``r18_congestion.png``).
The layout is in ``r18_final.png``, the placement in ``r18_place.png``
and the 45 spare islands alone in ``r18_spares.png``.

The spare check on the routed DEF::

  check_spares: PASS spare_count: 2070 spare cells, 0 kinds off the plan
  check_spares: PASS spare_area: 223.1 of 17639.6 um2 of standard cells, 1.26%, planned 1.0% to 2.0%
  check_spares: PASS spare_reach: every standard cell within 20.2 um of an island, the furthest at (68.3, 2.3) um, planned 25.0 um
  check_spares: PASS spare_clocks: 90 of 90 spare flip-flops clocked from clk through the ungated tree

Sign-off
--------

================================  ===================  ===================
figure (sign-off)                 r14                  r18
================================  ===================  ===================
setup slack, func, SS / TT / FF   +12.2 / +154.8 /     +10.8 / +163.6 /
                                  +222.7 ps            +226.5 ps
hold slack, func, SS / TT / FF    +20.4 / +16.2 /      +30.7 / +18.4 /
                                  +6.8 ps              +10.8 ps
setup slack, shift, SS            +371.5 ps            +370.4 ps
clock skew; port registers        31.6 ps; 10.5 ps     32.5 ps; 11.0 ps
clock latency, SS                 317.3 ps             316.7 ps
power, TT, sustained workload     96.15 mW             97.07 mW
static IR drop, VDD               7.36 mV, 1.05%       12.2 mV, 1.74%
static IR drop, VSS               6.90 mV, 0.99%       11.4 mV, 1.63%
DRC; router violations            0; 0                 0; 0
LVS                               passes (SRAMs as     passes (SRAMs as
                                  black boxes)         black boxes)
equivalence, gate simulation      pass                 pass
bench, coverage, mutants          96.82; 99.6%,        96.82; 99.6%,
                                  99.0%; 100%          99.0%; 100%
faults                            3 of 3 caught        4 of 4 caught
================================  ===================  ===================

The coverage and mutant checks ran the two extra benches too (the idle
read data bench and the REVISION bench), and all their runs passed. The
last lines of the sign-off command::

  PASS  ir           2 of 2 items passed, 1537 s
  PASS  drc          3 of 3 items passed, 1870 s
  PASS  mutants      2 of 2 items passed, 1905 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       4 of 4 items passed, 108 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The IR drop rose by 4.8 mV on VDD, because the nine M5 pairs at the slot
column boundaries are out of the grid (runs/r16_column_straps.rst). Both
worst points lie in the gaps where two neighbouring pairs were taken out,
and VDD keeps 1.8 mV to its limit of 14 mV.

Power by part
~~~~~~~~~~~~~

From ``make power-table`` on the sign-off run's reports (mW at TT):

============================================  =========  =========  =======
part                                          r14        r18        change
============================================  =========  =========  =======
clock tree buffers and inverters              10.11      10.35      +0.24
clock gates                                   0.33       0.34       +0.01
register clock pins behind a gate (estimate)  10.74      10.82      +0.08
register clock pins, ungated (estimate)       6.99       7.22       +0.23
SRAM clock pins                               6.92       6.92       0.00
registers, rest of their power                12.05      12.01      -0.04
hold buffers                                  0.49       0.67       +0.18
repair buffers                                7.34       7.13       -0.21
other combinational logic                     18.15      18.58      +0.43
SRAM access and leakage                       1.03       1.04       +0.01
SRAM fixed power                              22.00      22.00      0.00
**total**                                     **96.15**  **97.07**  **+0.92**
============================================  =========  =========  =======

The ungated register clock pins grew from 4,843 to 4,954, 90 of them the
spare flip-flops, and took 0.23 mW more, against the specification's
estimate of 0.11 mW for the spares alone.

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

From sign-off's ``timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_interpolator.vertical_taps[3][25]$_DFF_P_
  Endpoint: u_interpolator.g_vertical[18].u_filter.upper_carry[0]$_DFF_P_
      6   34.0490    0.0384    0.0399    0.1445 ^ clkbuf_1_1__f_clock_trunk_net_3/Y (BUFx16f_ASAP7_75t_L)
      5   24.1516    0.0296    0.0456    0.1901 ^ clkbuf_3_5__f_clock_trunk_net_3/Y (BUFx16f_ASAP7_75t_L)
      ...
                     0.0325    0.0005    0.3427 ^ u_interpolator.vertical_taps[3][25]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      1    2.3453    0.0319    0.0745    0.4172 ^ u_interpolator.vertical_taps[3][25]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      ...
     18   14.0163    0.0348    0.0252    0.5220 ^ rebuffer31631/Y (INVx6_ASAP7_75t_L)
      2    0.9448    0.0188    0.0398    0.5799 v u_interpolator._55491_/Y (AO32x1_ASAP7_75t_L)
      ...
      1   26.0967    0.1028    0.0492    1.0617 ^ rebuffer29447/Y (BUFx3_ASAP7_75t_SL)
                     0.1221    0.0243    1.0860 ^ u_interpolator.g_vertical[18].u_filter.upper_carry[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         1.0860   data arrival time
      6   32.2565    0.0366    0.0350    0.9665 ^ clkbuf_1_1__f_clock_trunk_net_3/Y (BUFx16f_ASAP7_75t_L)
      7   32.6153    0.0372    0.0370    1.0034 ^ clkbuf_3_3__f_clock_trunk_net_3/Y (BUFx16f_ASAP7_75t_L)
      ...
                     0.0205    0.0004    1.1398 ^ u_interpolator.g_vertical[18].u_filter.upper_carry[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -0.0250    1.1148   clock uncertainty
                               0.0197    1.1346   clock reconvergence pessimism
                              -0.0378    1.0968   library setup time
                                         0.0108   slack (MET)

The refiner is no longer among the worst paths. The worst path runs again
from a vertical tap register of the interpolator through its buffer tree
(fanout 18) and a Booth select into the adders of a vertical filter, as in
r12. Its clocks part after ``clkbuf_1_1``, at the second level of the
tree, and the launch flop is clocked 44.6 ps after the capture flop.

Worst hold path at FF
~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, shortened::

  Startpoint: u_packet_decoder.wr_data[98]$_DFF_P_
  Endpoint: u_line_buffer.g_bank[1].u_ram.u_macro
      1    1.3068    0.0094    0.0108    0.1327 ^ u_packet_decoder.u_write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                     0.0164    0.0017    0.1790 ^ u_packet_decoder.wr_data[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      2    5.9503    0.0402    0.0433    0.2224 ^ u_packet_decoder.wr_data[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      4   38.0682    0.0581    0.0141    0.2365 v u_packet_decoder._0660_/Y (INVx4_ASAP7_75t_L)
                     0.1146    0.0442    0.2807 v u_line_buffer.g_bank[1].u_ram.u_macro/wd_in[98] (fakeram_256x128)
                                         0.2807   data arrival time
      1   25.1316    0.0404    0.0402    0.2224 ^ u_line_buffer.g_bank[1].u_ram.u_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
                     0.0305    0.0020    0.2244 ^ u_line_buffer.g_bank[1].u_ram.u_macro/clk (fakeram_256x128)
                               0.0080    0.2324   clock uncertainty
                              -0.0125    0.2199   clock reconvergence pessimism
                               0.0500    0.2699   library hold time
                                         0.0108   slack (MET)

The worst hold path is now a write data input of a line-buffer SRAM, whose
typical-only view asks 50 ps of hold. The input path of r14
(``in_data[83]`` to ``u_in_skid.out_data[83]``, +6.8 ps) is no longer
among the worst, because the last hold repair now times the layout on
sign-off's extraction (runs/r15_hold_ports.rst).

Clock arrivals by group
~~~~~~~~~~~~~~~~~~~~~~~

::

  check_clock_tree: SS: period 841.7 ps, mean register arrival 344.4 ps late, 294.0 ps early
  check_clock_tree: registers         22494      278.6      362.8       38.4        -20.0
  check_clock_tree: macros                7      282.0      360.2       36.6        -20.7
  check_clock_tree: ports               600      282.3      355.2       25.4        -14.5
  check_clock_tree: FF: period 841.7 ps, mean register arrival 206.5 ps late, 178.1 ps early
  check_clock_tree: registers         22494      168.4      224.9       31.5        +18.4
  check_clock_tree: macros                7      171.4      223.3       27.2        +16.8
  check_clock_tree: ports               600      173.5      213.0       15.7         -9.1

The register count includes the 90 spare flip-flops.

What failed or stays open
-------------------------

- The routed cells, spares apart, are 110,261 against the target of
  100,000, which release 1.1 missed with 109,252. The specification's
  Layout target gives the cause.
- Global routing leaves 18 edges one track over, which detailed routing
  clears, so zero overflow is still not reached.
- The IR drop on VDD keeps 1.8 mV to its limit, against 6.6 mV in r14.
- The last hold repair ends at 9.4 ps on the flow's extraction, under its
  10 ps margin. Sign-off reads 10.8 ps at FF.
- Every figure on an SRAM path rests on typical-only views and is an
  estimate. The SRAMs are black boxes in LVS.
