r22: release 1.3, base-layer revision 4
=======================================

r22 is the closing run of release 1.3 at commit 8cfea4a: one ``make
signoff SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone with an empty
build folder and an empty HOME, 53.6 minutes from synthesis to the clock
check. The flow took 11 minutes to GDS. Sign-off ended SIGNOFF PASS with
30 checks passed in both modes at SS, TT and FF (antenna, rebuilt, levels
and record not applicable, the record written), and the project's
layout checks and simulations failed 0 of 7 and the clock check 0 of 2
corners. The trials r22t1 to r22t4 before it are described below, and the
ECO trial on r22's base in r22_eco_trial.rst.

Sign-off
--------

From the run's log::

  PASS  frozen       4 of 4 items passed, 197 s
  PASS  slack        36 of 36 items passed, 394 s
  PASS  ir           2 of 2 items passed, 1539 s
  PASS  drc          3 of 3 items passed, 1966 s
  PASS  mutants      2 of 2 items passed, 2033 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 136 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: antenna, rebuilt, levels, record
  checks: 0 of 7 failed
  check-clock: 0 of 2 corners failed
  signoff: 0 of 3 steps failed

``frozen`` compared r22 with ``signoff/frames/jaluit_sre_1.2.1.def``, the
die, rows, pins and port cells of r21: 0 changes in ports, pins, pin order
and outline. The goals hold setup at SS to +20 ps, IR drop to 1.5% and
hold at FF to +10 ps, beside the limits file's power and throughput.

Release run and views
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jaluit_sre.toml --release`` on the same layout, in
the same clone, against the record that r22 wrote (r22rel, 38.2
minutes)::

  PASS  faults       4 of 4 items passed, 111 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 31 passed; not applicable: antenna, rebuilt, levels

``make views`` wrote the hand-off views of r22 there, and ``make
views-check`` passed 64 of 64 checks, with the constraints views read back
at SS reading +28.0 ps of setup and +29.8 ps of hold in the functional
mode.

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_match_array.g_lane[4].u_lane.difference[8][2]$_DFF_P_
  Endpoint: u_match_array.g_lane[4].u_lane.partial[2][10]$_DFF_P_
    0.3625 ^ clkbuf_leaf_0_u_match_array_g_lane_4__u_lane__0300_/Y (BUFx12f_ASAP7_75t_L)
    0.3656 ^ u_match_array.g_lane[4].u_lane.difference[8][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5624 v u_match_array.g_lane[4].u_lane._2110_/SN (FAx1_ASAP7_75t_L)
    ...     (14 more full adders of the partial sum)
    1.1109 v u_match_array.g_lane[4].u_lane.partial[2][10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.0280   slack (MET)

The path is a match lane's partial sum, a chain of 16 full adders between
two gated registers of the same lane. Its clocks share the tree down to
``clkbuf_leaf_19_clock_trunk_net_3`` and then pass the lane's own gates.
The vertical tap path that had been the worst since release 1.2 now reads
+28.9 ps (below).

Worst hold path at FF
~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, shortened::

  Startpoint: u_packet_decoder.wr_data[2]$_DFF_P_
  Endpoint: u_line_buffer.g_bank[3].u_ram.u_macro
    0.1891 ^ u_packet_decoder.wr_data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2826 ^ hold31465/Y (BUFx4_ASAP7_75t_L)
    0.2830 ^ u_line_buffer.g_bank[3].u_ram.u_macro/wd_in[2] (fakeram_256x128)
    0.2246 ^ u_line_buffer.g_bank[3].u_ram.u_macro/clk (fakeram_256x128)
    0.0500    library hold time
    0.0117   slack (MET)

As in r18 and r21, it is a line-buffer SRAM's write data, whose 50 ps
hold comes from the typical-only view, so the figure is an estimate.

Clock paths of the vertical branch
----------------------------------

``scripts/report_clock_paths.tcl``, run on r22's DEF with sign-off's SS
parasitics (``parasitics/SS.spef``), the functional constraints and 5%
derates both ways, reports the worst setup path from the 128 vertical
taps to the 741 filter registers. Both clock paths run through
``clock_vertical_root`` and part only below it::

  Startpoint: u_interpolator.vertical_taps[2][1]$_DFF_P_
  Endpoint: u_interpolator.g_vertical[10].u_filter.upper_sum[4]$_DFF_P_
   launch
    55.8  276.8 ^ clock_vertical_root/Y (BUFx8_ASAP7_75t_L)
    52.8  329.6 ^ clkbuf_2_1__f_clock_vertical/Y (BUFx16f_ASAP7_75t_L)
    44.7  374.3 ^ clkbuf_leaf_12_clock_vertical/Y (BUFx10_ASAP7_75t_L)
   capture
    49.2 1084.3 ^ clock_vertical_root/Y (BUFx8_ASAP7_75t_L)
    45.4 1129.7 ^ clkbuf_2_2__f_clock_vertical/Y (BUFx24_ASAP7_75t_L)
    31.9 1161.6 ^ clkbuf_leaf_21_clock_vertical/Y (BUFx12f_ASAP7_75t_L)
    34.2 1171.8   clock reconvergence pessimism
          28.9   slack (MET)

The tree builder hangs the root five buffer levels below the trunk's
third buffer, beside the port branch's root and the core tree, to balance
it, so the shared path reaches 277 ps of the launch clock and 34.2 ps of
derate come back as reconvergence pessimism. In r18 the launch and
capture clocks of the worst vertical path parted at the tree's second
level and the launch came 44.6 ps after the capture. The project's clock
check gives the group's skew on sign-off's extraction:

=====================================  ===============  ===============
clock pins                             r21, SS / FF     r22, SS / FF
=====================================  ===============  ===============
mean register arrival, late            344.4 / 206.5    363.7 / 216.9
vertical group (869), skew             15.4 / 12.3      10.1 / 10.3
port registers, worst off the mean     -14.5 / -9.1     +15.8 / +7.8
SRAM clock pins, furthest off the mean -20.7 / +16.8    -25.6 / -18.1
=====================================  ===============  ===============

r21's vertical figures come from the same check run on r21's patched
layout and SPEF afterwards. r22 has 598 port registers, r21 600.

Power grid and IR drop
----------------------

Sign-off's ir check reads 7.35 mV (1.05%) on VDD and 6.93 mV (0.99%) on
VSS, both at the estimate register file's own pins (269.36, 131.81 and
131.42 um), where r21 read 12.2 and 11.4 mV at clock buffers in the gaps
between M5 pairs. ``make ir-regions`` on r21's and r22's drop files:

==========================  ===============  ===============
region, worst drop (mV)     r21, VDD / VSS   r22, VDD / VSS
==========================  ===============  ===============
slot columns                12.2 / 11.4      6.8 / 6.7
SRAMs, within 5 um          7.4 / 7.1        7.4 / 6.9
south edge, lowest 15 um    4.6 / 3.7        2.1 / 2.1
rest of the core            3.9 / 4.1        3.9 / 4.2
==========================  ===============  ===============

Global routing left 10 gcell edges one track over and none two over,
against 18 in r18, all at the column boundaries of x 140.2 to 150.5 um
between y 66.7 and 77.5 um, the interpolator's densest columns
(``r22_congestion.png``, by ``scripts/congestion_map.py`` from the
router's report). Detailed routing left 3 violations at a pin of the
estimate register file, and the third round of routing them again cleared
them. The last hold repair ran one round::

  eco: hold slack 0.7 ps, setup slack 38.8 ps on sign-off's extraction, margin 10 ps
  eco: round 1, 1668 cells added in all, hold slack 11.6 ps, setup slack 34.1 ps on the flow's extraction

Trials
------

Each trial was a whole flow to GDS in a build of its own, judged by
sign-off's slack and ir checks run alone.

r22t1 had the planned grid (a pair in the middle of every second slot
column), the vertical branch and the repeated hold repair, with release
1.2.1's margins. Setup at SS was +14.0 ps on sign-off, and the 1,072
paths under 25 ps had all been swapped down to the SLVT recovery's 10 ps
floor, with the group's skews under 10 ps. The floor, not the tree, held
the slack, so r22t2 aimed repair at 20 ps and stopped the recovery at
25 ps: +23.3 ps at SS, hold +12.2 ps at FF. IR stayed over target with
the planned grid, 11.1 mV on VDD in r22t1 and 11.1 mV on VSS in r22t2, at
clock buffers beside the match vector SRAM and the estimate register
file, whose rails are fed from one side. r22t4 put a pair in every column,
in the widest gap that the stacks leave (the middle where none is wide
enough), which read 7.35 and 6.93 mV. Its first routing stopped on the
register file pin's short after one round of rerouting, and with three
rounds it routed clean. r22t3, with pairs only in the columns that have a
gap, was lost before the tree when the machine's disk filled.

======  ==============  ===========  ===========  ==============  ===========
trial   grid            setup SS     hold FF      IR VDD / VSS    1-track
                                                  (mV)            edges
======  ==============  ===========  ===========  ==============  ===========
r22t1   every 2nd col   +14.0        +11.7        11.1 / 10.9     12
r22t2   every 2nd col   +23.3        +12.2        9.9 / 11.1      7
r22t4   every column    +28.0        +11.7        7.35 / 6.93     10
r22     every column    +28.0        +11.7        7.35 / 6.93     10
======  ==============  ===========  ===========  ==============  ===========

r22's routed DEF is byte for byte r22t4's with the three routing rounds.

Size
----

``make size-by-unit`` on r22 and, with release 1.2's netlist, on r21:

=======================================  ========  ========
cells                                    r21       r22
=======================================  ========  ========
synthesized                              92,997    95,686
repair buffers                           10,608    11,640
hold buffers                             5,932     5,699
clock buffers                            1,463     1,708
routed, spares apart                     110,261   113,157
=======================================  ========  ========

Synthesis of the same logic, with REVISION's constants the only change
from 1.2.1's RTL, gave 2,689 more cells, 1,939 of them in the
interpolator. Repair for the 20 ps margin added 1,032 repair buffers, 994
of them in the interpolator. Hold buffers by cause, r21 then r22: SRAM
inputs 907 and 758, scan 792 and 835, register to register 4,123 and
3,939, input ports 110 and 167.

Not run or not met
------------------

- Routed cells: 113,157 with the spares apart, against the target of
  100,000, 2,896 more than r21.
- Global routing did not reach zero single-track edges.
- The figures on SRAM paths rest on typical-only views.
