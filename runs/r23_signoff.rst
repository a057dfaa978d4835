r23: release 1.4, base-layer revision 5
=======================================

r23 is the closing run of release 1.4 at commit 2c19978: one ``make
signoff SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone with an empty
build folder, 70.5 minutes from synthesis to the last report. The
flow took 15 minutes to GDS. Sign-off ended SIGNOFF PASS with 30 checks
passed in both modes at SS, TT and FF (antenna, rebuilt, levels and record
not applicable, the record written), and the project's layout checks and
simulations failed 0 of 7, the clock check 0 of 2 corners, and the
SRAM path and shift link reports nothing (all steps: 0 of 4 failed). Two earlier starts of the closing
run were stopped by hand and are not records: the one at 5743e73 once
trial r23t4 showed the reset crossing unlisted in the shift mode, and the
one at 1e2fc17 once the shift link report stopped without a corner on
r23t4's layout. The trials
before it are described below, and the ECO trial on r23's base in
r23_eco_trial.rst.

Sign-off
--------

From the run's log::

  PASS  frozen       4 of 4 items passed, 264 s
  PASS  crossings    6 of 6 items passed, 523 s
  PASS  slack        36 of 36 items passed, 578 s
  PASS  sdc          20 of 20 items passed, 1221 s
  PASS  ir           2 of 2 items passed, 1881 s
  PASS  drc          3 of 3 items passed, 2109 s
  PASS  mutants      2 of 2 items passed, 2155 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 120 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: antenna, rebuilt, levels, record
  checks: 0 of 7 failed
  check-clock: 0 of 2 corners failed
  report_shift_links: 8 items pass, 0 fail     (each of SS, TT and FF)
  signoff: 0 of 4 steps failed

``frozen`` compared r23 with ``signoff/frames/jaluit_sre_1.3.def``, the
die, rows, pins and port cells of r22: 0 changes in ports, pins, pin order
and outline. The frozen pins are the signal pins; the supply pins moved
with the M9 pitch. The goals hold setup at SS to +20 ps, IR drop to 1.5%
and hold at FF to +10 ps, beside the limits file's power and throughput.
Every slack in the functional mode is timed with the SRAM corner scales
of the specification, and the shift mode leaves ``scan_en`` free.

=================================  ===============================  ===============================
figure                             r22 (release 1.3)                r23
=================================  ===============================  ===============================
setup, func, SS / TT / FF          +28.0 / +162.4 / +227.9 ps       +22.0 / +181.5 / +246.1 ps
hold, func, SS / TT / FF           +29.8 / +17.8 / +11.7 ps         +30.3 / +17.9 / +11.6 ps
setup, shift, SS / TT / FF         +371.7 / +386.6 / +393.9 ps      +372.0 / +387.5 / +394.9 ps
hold, shift, SS / TT / FF          +29.8 / +17.8 / +11.7 ps         +30.3 / +17.9 / +11.6 ps
power, TT                          98.11 mW                         97.93 mW
IR drop, VDD / VSS                 7.35 / 6.93 mV (1.05 / 0.99%)    7.60 / 7.30 mV (1.09 / 1.04%)
single-track edges, global route   10                               5
last hold repair, flow             +11.6 ps, 1,668 cells            +12.2 ps, 1,838 cells, 1 round
synthesized cells                  95,686                           92,962
=================================  ===============================  ===============================

r22's slacks are under release 1.3's constraints. On the same layout with
release 1.4's SRAM scales, sign-off's timing gave -70.7 ps of setup at SS
and -0.3 ps of hold at FF (run r22sram), so r23's figures are not lower
margins but stricter checks met.

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_interpolator.g_window_row[5].g_word[0].g_position[3].value[4]$_DFF_P_
  Endpoint: u_interpolator.g_window_row[5].u_filter.upper_carry[1]$_DFF_P_
    0.2682 ^ u_interpolator.g_window_row[5].g_word[0].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    0.3456 ^ u_interpolator.g_window_row[5].g_word[0].g_position[3].value[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4133 v ...value[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.6627 ^ u_interpolator._72479_/CON (FAx1_ASAP7_75t_SL)
    ...     (eight more full adders of the window filter's sum)
    1.0750 ^ u_interpolator.g_window_row[5].u_filter.upper_carry[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1362 ^ ...upper_carry[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0250   clock uncertainty
     0.0193   clock reconvergence pessimism
    -0.0335   library setup time
    0.0220   slack (MET)

The path is a window filter's carry, launched behind the window word's
clock gate and captured on the ungated tree. Launch and capture clocks
part below ``clkbuf_1_1_0_clock_trunk_net_3``, and the launch clock
passes the gate and a branch of its own. The refiner's read data path, which set the
margin under the SRAM scales on r22's layout, is now at +22.5 ps (below).

Worst hold path at FF
~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, shortened::

  Startpoint: u_packet_decoder.wr_data[6]$_DFF_P_
  Endpoint: u_line_buffer.g_bank[3].u_ram.u_macro
    0.1744 ^ u_packet_decoder.wr_data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2094 v u_packet_decoder.wr_data[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2217 ^ u_packet_decoder._0491_/Y (INVx4_ASAP7_75t_L)
    0.2648 ^ hold27575/Y (BUFx2_ASAP7_75t_L)
    0.2672 ^ u_line_buffer.g_bank[3].u_ram.u_macro/wd_in[6] (fakeram_256x128)
    0.1972 ^ u_line_buffer.g_bank[3].u_ram.u_macro/clk (fakeram_256x128)
    0.0080   clock uncertainty
    0.0620   library hold time
    0.0116   slack (MET)

The hold requirement of the macro's write data is 62.0 ps, the view's
50 ps scaled by the FF hold scale of 1.24. The path is the same class as
r22's worst hold path, on the next bit.

SRAM path classes
~~~~~~~~~~~~~~~~~

From ``make report-sram-paths`` in the same run, on sign-off's
parasitics (estimates on typical-only views), worst slack in ps:

==================  ===========  ==========  ==========
master              class        setup, SS   hold, FF
==================  ===========  ==========  ==========
fakeram_256x128     read data    +270.6      +124.9
fakeram_256x128     address      +122.8      +19.7
fakeram_256x128     write data   +378.5      +11.6
fakeram_256x128     enables      +79.4       +18.9
fakeram_256x64      read data    +438.7      +106.7
fakeram_256x64      address      +182.9      +20.6
fakeram_256x64      write data   +145.9      +17.0
fakeram_256x64      enables      +78.6       +17.3
fakeregfile_128x64  read data    +22.5       +94.7
fakeregfile_128x64  address      +142.1      +16.7
fakeregfile_128x64  write data   +145.0      +16.0
fakeregfile_128x64  enables      +169.4      +15.7
==================  ===========  ==========  ==========

The same report on r22's layout gave -70.7 ps for the register files'
read data at SS and -0.3 ps for the line-buffer write data at FF under
these scales (run r22sram; release notes, SRAM path classes).

The worst path of each class, from the same report (start, end and
slack in ps; the full paths are in the report's log)::

  read data, setup SS   u_refiner.u_estimate_ram.u_macro         -> u_refiner.add_write_data[24]            +22.5
  address, setup SS     u_packet_decoder.wr_slot[3]              -> u_line_buffer.g_bank[0].u_ram.u_macro   +122.8
  write data, setup SS  u_refiner.entry_source[4]                -> u_refiner.u_estimate_ram.u_macro        +145.0
  enables, setup SS     u_config_regs.command_address[0]         -> u_match_array.u_vector_ram.u_macro      +78.6
  read data, hold FF    u_refiner.u_estimate_ram.u_macro         -> u_refiner.add_write_data[63]            +94.7
  address, hold FF      u_refiner.step[4]                        -> u_refiner.u_residual_ram.u_macro        +16.7
  write data, hold FF   u_packet_decoder.wr_data[6]              -> u_line_buffer.g_bank[3].u_ram.u_macro   +11.6
  enables, hold FF      u_refiner.add_write_valid                -> u_refiner.u_estimate_ram.u_macro        +15.7

The worst read data path at SS, shortened::

  Startpoint: u_refiner.u_estimate_ram.u_macro
  Endpoint: u_refiner.add_write_data[24]$_DFF_P_
     287.0 ^ u_refiner.u_estimate_ram.u_read_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
     290.8 ^ u_refiner.u_estimate_ram.u_macro/rclk (fakeregfile_128x64)
     630.9 ^ u_refiner.u_estimate_ram.u_macro/rdata_out[16] (fakeregfile_128x64)
     ...     (the correction adder and the clip)
    1095.2 ^ u_refiner.add_write_data[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1137.7 ^ u_refiner.add_write_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -25.0   clock uncertainty
     -25.1   library setup time
      22.5   slack (MET)

The read takes 340.1 ps, the typical view's 218 ps scaled by 1.56. The
macro's read clock arrives at 290.8 ps, 5.2 ps before the capture flop's
(296.0 ps). On r22's layout it came 51.7 ps after the capture flop's
(358.2 against 306.5 ps, run r22sram).

The estimate register file's read clock gate was fed one level higher and
the residual register file's two levels higher in the flow's clock tree
step::

  post_cts: u_refiner.u_residual_ram.u_read_gate.u_cell fed 2 levels higher for its read data, setup slack +1.9 to +66.0 ps, inputs +143.2 ps, read hold +98.8 ps
  post_cts: u_refiner.u_estimate_ram.u_read_gate.u_cell fed 1 levels higher for its read data, setup slack +27.7 to +60.2 ps, inputs +62.6 ps, read hold +56.6 ps

The slacks in these lines are the flow's, at placement, before timing
repair. The estimate file's gate stopped after one level because its read
data kept less than 60 ps of hold slack.

Shift mode
~~~~~~~~~~

From ``make report-shift-links`` at FF in the same run::

  report_shift_links: FF: 22409 scan flip-flops, 90 spare flip-flops left out, 235 clock gates, 7 macros
  report_shift_links: FF: 17540 flip-flops behind clock gates, 4869 on the ungated tree
  report_shift_links: FF: class       links  setup (ps)   hold (ps)
  report_shift_links: FF: ungated      4790      4495.3        12.2
  report_shift_links: FF: one_gated     167      4498.3        16.3
  report_shift_links: FF: same_gate   17057      4843.7        12.8
  report_shift_links: FF: two_gates     395      4840.9        15.3
  report_shift_links: PASS unconstrained: 0 unconstrained endpoints by check_setup and 0 untimed inputs in the shift mode
  report_shift_links: PASS scan_links: 22409 of 22409 scan links timed, 22409 scan flip-flops
  report_shift_links: PASS scan_enable: scan_en timed into 22644 SE pins, setup 4264.1 ps, hold 105.1 ps

At SS and TT the worst hold of a link through a gated flip-flop is 33.1
and 20.0 ps, at ``u_config_regs.active[131]``. The link classes count
each link by the gates of its launching and capturing flip-flops.

The worst hold of a link through a gated flip-flop, shortened::

  Startpoint: u_fusion.g_row[3].pixels[86]$_DFF_P_
  Endpoint: u_fusion.g_row[3].pixels[156]$_DFF_P_
    135.3 ^ u_fusion.g_row[3].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    177.9 ^ u_fusion.g_row[3].pixels[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    207.5 v u_fusion.g_row[3].pixels[86]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    207.6 v u_fusion.g_row[3].pixels[156]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    (capture through the same gate, 12.8 ps of slack)

Both flip-flops of the link hang behind the same gate of fusion row 3, so
the link has no clock skew across a gate boundary.

IR drop and congestion
~~~~~~~~~~~~~~~~~~~~~~

From sign-off's ir check::

  drop/VDD  1.0853 % (at most 2), 7.6 mV at u_refiner.u_estimate_ram.u_macro (269.356, 131.808)
  drop/VSS  1.0426 % (at most 2), 7.3 mV at u_refiner.u_estimate_ram.u_macro (269.356, 131.424)

The worst point of both rails is at the estimate register file's pins,
as in r22 (7.35 and 6.93 mV). The east M9 pair now ends 5.48 um inside
the core, where it ended 2.34 um inside, and the drop rose by 0.25 and
0.37 mV.

Global routing left 5 gcell edges one track over and none two over
(``r23_congestion.png``, by ``scripts/congestion_map.py`` from the
router's report), and detailed routing cleared them. The last hold repair
ran one round::

  eco: hold slack -6.6 ps, setup slack 32.5 ps on sign-off's extraction, margin 10 ps
  eco: round 1, 1838 cells added in all, hold slack 12.2 ps, setup slack 20.2 ps on the flow's extraction

Cells and buffers
~~~~~~~~~~~~~~~~~

From ``make size-by-unit`` on r23's routed DEF, against r22:

=========================================  ==============  ==============
figure                                     r22             r23
=========================================  ==============  ==============
synthesized cells                          95,686          92,962
routed cells, spares apart                 113,157         110,230
repair buffers                             11,640          10,920
hold buffers                               5,699           5,326
hold: in port / SRAM / scan / reg to reg   167 / 758 /     144 / 829 /
                                           835 / 3,939     789 / 3,564
clock buffers                              1,708           1,544
rebuilt gates                              4,701           5,875
=========================================  ==============  ==============

By unit, the interpolator took 8,116 repair and 1,522 hold buffers (8,781
and 1,415 in r22), the fusion 1,053 and 2,049 (939 and 2,097), and the
refiner 431 and 572 (437 and 491); the refiner's 403 SRAM hold buffers
(356 in r22) are the largest share of the SRAM scales' cost.

Release run and views
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jaluit_sre.toml --release`` on the same layout, in
the same clone, against the record that r23 wrote (r23rel, 64.4 minutes
beside the ECO trial's sign-off)::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 127 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 31 passed; not applicable: antenna, rebuilt, levels

``make views`` wrote the hand-off views of r23 from a second clone at
2c19978 (``VIEWS_RESULTS`` on r23's results, ``VIEWS_RUN=r23``), and
``make views-check`` passed 2,823 of 2,823 checks in 12.5 minutes::

  views_check: PASS supply_VDD_repeats: VDD straps on M9: 15, width 1.600 um, pitch 20.088 um, first centre 11.644 um from the west edge, against a die 301.320 um wide
  views_check: PASS supply_VSS_repeats: VSS straps on M9: 15, width 1.600 um, pitch 20.088 um, first centre 8.444 um from the west edge, against a die 301.320 um wide
  views_check: PASS sdc_func_read_back: read back at SS: setup slack 22.0 ps, hold slack 30.3 ps, 0 warnings [], 0 unconstrained endpoints
  views_check: PASS sdc_shift_read_back: read back at SS: setup slack 372.0 ps, hold slack 30.3 ps, 0 warnings [], 0 unconstrained endpoints
  views_check: 2823 passed, 0 failed

Every port arc of the six models (2,802: 182 clock-to-output, 142 hold
and 143 setup arcs per model) lies within 0.1 ps of flat timing of the
routed block. ``out_valid``'s clock-to-output at 5 fF reads 430.2 and
455.9 ps at SS, 315.3 and 329.6 ps at TT, and 248.4 and 257.3 ps at FF,
early and late.

Runs on r22's layout
--------------------

Each finding of the review of release 1.3 was first run on r22's layout.
``make gds`` at 6033983 (r22x) rebuilt it in 12 minutes, and its routed
DEF had the sha256 of the ECO trial's base of release 1.3 (b3eaa1b2...),
that is r22's layout.

- r22sram: sign-off's timing (``--only timing``) with the SRAM corner
  scales of 1b84f14 failed on slack alone: -70.7 ps of setup at SS on the
  estimate file's read data into ``add_write_data`` (36 endpoints) and
  -0.3 ps of hold at FF on line-buffer bank 3's write data. Its sdc check
  passed 20 of 20 items with the scales.
- r22shift: sign-off's timing with the shift mode of 4e9f4b5 passed 8 of
  8 checks. Sign-off had timed 22,409 of 22,409 scan links with
  release 1.3's shift mode too, since its Liberty passes the clock
  through a gate whose test enable is held at 1; OpenSTA sessions with
  the kit's Liberty timed 4,778 and left 31,327 endpoints unconstrained,
  and no mode timed scan_en. With the new mode, scan_en is timed into
  22,644 SE pins (+4027.1 ps setup at SS, +123.3 ps hold at FF) and the
  worst hold of a link through a gated flip-flop is +12.7 ps at FF.
- The views of r22x written by the scripts of release 1.4 passed 2,821
  of 2,821 checks. Compared on every port arc, release 1.3's late models
  had missed flat timing on 53 ``scan_out`` and 18 ``out_data`` arcs by
  up to 9.1 ps, for want of the output wire's delay.

Trials
------

========  =========  ==============================================================  =========  =========  ======
run       commit     change                                                          setup SS   hold FF    edges
========  =========  ==============================================================  =========  =========  ======
r23s      -          best-of-four synthesis (93,450 cells) with 1.3's scripts        +28.0      +10.4      -
r23t1     17097a6    M9 at 20.088 um, REVISION 0x4A530500, 1.3's constraints         +28.0      +12.3      14
r23t2     288afa5    SRAM corner scales in the flow and in sign-off                  +20.0      +12.4      3
r23t3     c87ad24    read clock gates fed higher where read data are short           +22.0      +11.6      5
r23t4     5743e73    whole sign-off on the layout of 39d2181, equal to r23t3's       +22.0      +11.6      5
========  =========  ==============================================================  =========  =========  ======

r23t1 ran the whole sign-off and failed on faults alone: the floorplan
check, which the planted faults run clean first, failed its utilization
item at 52.97% against 54% +- 1, with 94,088 synthesized cells in the
fixed outline. The check now holds the outline to the one fixed at RTL
freeze and the utilization to at most 55%. Its IR drop, 7.59 and 7.29 mV,
was the first figure of the new M9 pitch.

r23t2 met the +20 ps goal by 0.04 ps: the flow repaired the register
files' read data paths, which r22sram had shown 70.7 ps short, but the
residual file's read data into ``add_write_data[25]`` stayed the worst
path. r23t3 fed the refiner's read clock gates higher in the
tree, and the worst path at SS moved to the interpolator at +22.0 ps.
Synthesis gave 92,962 cells in r23t2 and r23t3 with one seed, and the
best of four in r23t4 chose the same netlist, so r23t3 and r23t4 have the
same routed DEF (sha256 bfb2e682...), as r23 has.

r23t4 ran the whole sign-off at 5743e73 and failed on crossings and
record. Sign-off now searches the shift mode, where ``scan_en`` is free,
and found the reset synchronizer's crossing unlisted there; 1e2fc17 lists
it for the shift mode. ``record`` had the figures of r22 to compare.
The shift link report on r23t4's layout stopped at FF because it named
no corner to the constraints, which 2c19978 fixed.

Not run
-------

- Flat timing of the models in a SoC netlist, and any SoC timing.
- The SRAM path report at TT, and SRAM hold at SS in the flow, which
  times with FF's early scale at both corners (sign-off times SS itself).
