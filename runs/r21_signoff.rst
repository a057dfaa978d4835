r21: closing run of release 1.2.1
=================================

Release 1.2.1 is metal revision 1 of release 1.2. The closing run r21 is
one ``make signoff SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone at
da657d1 with an empty build folder. It restored release 1.2's RTL from the
revision's patch, built the base layout from it, held the routed DEF to
r18's, synthesized the RTL of 1.2.1, applied ``flow/eco/revision_1/eco.tcl``
to the base, signed the patched layout off and ran the project's checks on
it. The whole took 58.7 minutes and ended with 0 of 3 steps failed.

Base layers
-----------

``make check-base`` on the rebuilt routed DEF::

  check_base: PASS components: 264814
  check_base: PASS nets: 120753
  check_base: PASS special_nets: 2
  check_base: PASS vias: 1346788
  check_base: PASS def_sha256: 0d7ec4f780cbca5181a90903c9a2c42e51fa2e35634c1f0651466a9101fd8421
  check_base: 0 of 5 figures differ from release 1.2

The checksum is that of r18's routed DEF (runs/r20_base_rebuild.rst).

The description
---------------

The description was tried on r20, the rebuild of release 1.2, in four
steps, each judged on the flow's own timing after the ECO stage:

======  ==========================================================  ==================  ==============
trial   change                                                      setup SS (flow)     result
======  ==========================================================  ==================  ==============
r21t1   0x016 decoded from the address register, sources taken      -704.2 ps           a fractional
        from the nearest leaf of each bit's tree                                        inverter drove
                                                                                        a long wire
r21t2   the decode into the ~command_valid inputs of the error      -97.3 ps            clock enable of
        paths, sources of whole drive strength only; a                                  the access
        restructured decode then read -81.0 ps                                          counter, then
                                                                                        of the vector
                                                                                        SRAM
r21t3   the decode a cycle early, from the command stage's input,   +9.1 ps             hold 3.5 ps on
        into a free-running spare flip-flop                                             a link into a
                                                                                        new flip-flop,
                                                                                        then 12 slew
                                                                                        violations
r21t4   a buffer on both links of each new flip-flop, and no        +9.1 ps, 0 slew     kept (586cf05)
        fractional inverter as a source                             violations
======  ==========================================================  ==================  ==============

The error paths decode the address register through twelve levels into
the clock gate of the access error counter and, through ~read_error, the
clock gate of the match vector SRAM. Both gates are checked against the
gate's early clock, so any gate added after that decode cost its delay.
The decode a cycle early reaches those paths through one AO21 from a
flip-flop and costs them nothing.

From the stage's log in r21::

  eco: released layout: slow setup 9.2 ps, hold 31.0 ps; fast setup 221.0 ps, hold 9.4 ps
  eco: stitching spare_5_4_SDFHx1_0 into the chain of scan_in[10] (1400 flip-flops) ahead of u_config_regs.frames_done[0]$_SDFF_PP0_, 25.0 um away
  eco: spare_5_4_BUFx2_0 (BUFx2_ASAP7_75t_L) buffers the scan link eco_command_status_scan_in
  eco: 48 cells reconnected, 79 nets to route
  eco: detailed routing took 11.7 s
  eco: patched layout: slow setup 9.1 ps, hold 31.0 ps; fast setup 221.0 ps, hold 9.4 ps
  eco: patched layout: 0 slew and 0 capacitance violations

The ECO took 36 spares (21 gates, 5 flip-flops and 10 buffers, see the
specification's table by island), reconnected 48 cells and routed 79
nets, and added, removed, resized or moved no cell. The router moved
more wires than those nets: sign-off's frozen check counts 429 nets
rerouted. The five flip-flops joined scan chains 10 to 14.

Sign-off
--------

The sign-off command ended::

  PASS  frozen       5 of 5 items passed, 395 s
  PASS  slack        36 of 36 items passed, 441 s
  PASS  ir           2 of 2 items passed, 1717 s
  PASS  drc          3 of 3 items passed, 2053 s
  PASS  mutants      2 of 2 items passed, 2090 s
  PASS  faults       4 of 4 items passed, 113 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: antenna, rebuilt, levels, record

Frozen read 0 changes in base layers, ports, pins, pin order and outline
against the rebuilt base. The faults check planted its four faults in the
patched layout, and the spare check that catches the removed island ran
with the revision's list of taken spares.

=======================================  ====================  ====================
figure (sign-off)                        r18 (base)            r21 (patched)
=======================================  ====================  ====================
setup slack, func, SS / TT / FF          +10.8 / +163.6 /      +10.8 / +163.2 /
                                         +226.5 ps             +226.8 ps
hold slack, func, SS / TT / FF           +30.7 / +18.4 /       +30.7 / +18.4 /
                                         +10.8 ps              +10.9 ps
setup slack, shift, SS                   +370.4 ps             +370.4 ps
power, TT, sustained workload            97.07 mW              97.08 mW
static IR drop, VDD                      12.2 mV, 1.737%       12.2 mV, 1.737%
static IR drop, VSS                      11.4 mV, 1.634%       11.4 mV, 1.634%
clock skew; port registers               32.5 ps; 11.0 ps      32.5 ps; 10.9 ps
registers                                22,432                22,437
synthesized cells (sign-off's count)     92,997                92,859
placed cells                             112,331               112,331
wire length                              1,211,966 um          1,213,550 um
vias                                     1,274,926             1,275,854
coverage, lines / branches               99.6% / 99.0%         99.6% / 99.4%
mutants, all / control                   100% / 100%           100% / 100%
DRC; router violations                   0; 0                  0; 0
=======================================  ====================  ====================

The synthesized count is that of each release's own RTL, so it fell with
the RTL of 1.2.1, while the layout kept every cell of r18. The IR drop
reads the same at the same two points, at (173.5, 55.4) um on VDD and
(151.0, 67.5) um on VSS. The uncovered branch that remains in the
configuration registers is the saturated CONFIG_ERRORS, which only the unit
testbench reaches.

Worst setup path at SS, the interpolator's vertical tap. The launch and
capture clocks share the trunk and ``clkbuf_1_1__f``, part at the second
level (``clkbuf_3_5__f`` and ``clkbuf_3_3__f``), and the launch flop is
clocked 44.6 ps after the capture flop::

  0.3427 ^ u_interpolator.vertical_taps[3][25]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  0.4172 ^ u_interpolator.vertical_taps[3][25]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
  1.0860   data arrival time
  1.1398 ^ u_interpolator.g_vertical[18].u_filter.upper_carry[0]$_DFF_P_/CLK
  1.0968   library setup time
  0.0108   slack (MET)

Worst hold path at FF, a write data input of a line-buffer SRAM with the
50 ps hold of its typical-only view::

  0.1790 ^ u_packet_decoder.wr_data[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  0.2365 v u_packet_decoder._0660_/Y (INVx4_ASAP7_75t_L)
  0.2807 v u_line_buffer.g_bank[1].u_ram.u_macro/wd_in[98] (fakeram_256x128)
  0.2244 ^ u_line_buffer.g_bank[1].u_ram.u_macro/clk (fakeram_256x128)
  0.0500    0.2699   library hold time
  0.0109   slack (MET)

New logic
---------

``make check-eco-paths`` timed every path through the 36 new nets and
into the 87 reconnected inputs on sign-off's extraction, one session a
corner and mode:

=========  ================  ================  ================
mode       SS                TT                FF
=========  ================  ================  ================
func       setup +157.5,     setup +363.0,     setup +471.3,
           hold +38.3 ps     hold +22.2 ps     hold +15.1 ps
shift      setup +4,439.7,   setup +4,604.5,   setup +4,697.2,
           hold +97.2 ps     hold +66.6 ps     hold +45.3 ps
=========  ================  ================  ================

The worst setup path through the new logic at SS runs from the command
address register through the existing decode and the access counter's
clock enable into the set of status bit 2::

  336.2 ^ u_config_regs.command_address[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  898.4 ^ u_config_regs._3229_/Y (INVx1_ASAP7_75t_L)
  944.4 ^ spare_5_4_OA21x2_0/Y (OA21x2_ASAP7_75t_L)
  944.5 ^ spare_5_4_SDFHx1_1/D (SDFHx1_ASAP7_75t_L)
  1102.1   data required time
  157.5   slack (MET)

The worst hold path at FF is the scan link into the flip-flop of
``select_status``, through its spare buffer. The trial of release 1.2
left its new link at +8.1 ps without one::

  172.3 ^ u_config_regs.config_errors[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  208.5 v u_config_regs.config_errors[8]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  222.7 v spare_6_4_BUFx2_0/Y (BUFx2_ASAP7_75t_L)
  222.7 v spare_6_4_SDFHx1_0/SI (SDFHx1_ASAP7_75t_L)
  207.6   data required time
  15.1   slack (MET)

Project checks
--------------

``make eco-checks`` on the patched layout failed 0 of 10: floorplan and
pins, SLVT share (11.01%), clock gating, slots, spares, the four-state
reset simulation, the scan shift simulation (22,409 of 22,409 flip-flops
on the 16 chains, 1,400 or 1,401 each), the clock check at SS and FF, the
new paths and the mask layers. The spare check::

  check_spares: PASS spares_taken: 36 of 36 listed spares found in the islands, 0 of them drive nothing
  check_spares: PASS spare_inputs: 4421 spare inputs, 0 not on their island's tie-low net
  check_spares: PASS spare_outputs: 0 spare outputs drive a net that no revision lists

The layer comparison of the patched GDS with the rebuilt base GDS::

  compare_gds_layers: 40 layers compared, 13 differ (M1 drawing, M2 drawing, V1 drawing, V2 drawing,
  M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing,
  M7 drawing), 0 of them outside metal and via

M1 differs through the landings of the new V1 vias, which the via cells
draw, and V7, M8 and M9 are unchanged.

============================  =====================  =====================
scan chain lengths            r18                    r21
============================  =====================  =====================
chains 0 to 3                 1,401                  1,401
chains 4 to 9                 1,400                  1,400
chains 10 to 14               1,400                  1,401
chain 15                      1,400                  1,400
============================  =====================  =====================

The size report on the patched DEF counts 110,261 routed cells with the
2,070 spares apart, as in r18, against the target of 100,000.

The layout is in ``r21_final.png``. ``r21_taken_spares.png`` draws only
the configuration registers' cells and the 36 taken spares, without
wires, on the macros.

Release run
-----------

r21rel: ``signoff run signoff/jaluit_sre.toml --release -j 6`` in r21's
clone, on the same layout, against the figures that r21 recorded, took
37.1 minutes::

  PASS  frozen       5 of 5 items passed, 314 s
  PASS  faults       4 of 4 items passed, 128 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 31 passed; not applicable: antenna, rebuilt, levels

Views
-----

``make views VIEWS_RESULTS=<r21's ECO results> VIEWS_RUN=r21`` wrote the
hand-off views of the patched layout in 12.7 minutes, and ``make
views-check`` held them to the layout in 9.2 minutes: 64 passed, 0 failed.
Against the views of r18 the models moved by at most 4.2 ps at SS, on
``in_data[48]`` (integration notes, What changed for the SoC in release
1.2.1). Some of the checked arcs::

  views_check: PASS model/SS/in_valid/setup: model 68.8 ps, flat 68.8 ps, difference -0.0 within 2.0
  views_check: PASS model/SS/out_valid/late: model 486.0 ps at 5 fF and 486.0 ps with the pin's own 0.00 fF added, flat 486.4 ps, difference -0.4 within 4.9
  views_check: PASS model/FF/in_valid/hold: model 129.7 ps, flat 129.7 ps, difference -0.0 within 2.0
  views_check: 64 passed, 0 failed

Tests on bad inputs
-------------------

These ran in the working checkout on the layouts of r20 and r21t4, whose
base and description equal r21's, and on the RTL of r21:

==================================  ================================================  ==========
target                              bad inputs                                        result
==================================  ================================================  ==========
``make test-eco``                   register, synthesized net and spare kind that     7 of 7
                                    the layout lacks, driver of another kind, pin     stopped
                                    with another net, undriven new net, unknown
                                    source form
``make test-eco-checks``            moved base cell, damaged base RTL checksum,       7 of 7
                                    spares without and with a false list, a 40 ps     caught
                                    hold margin, a missing net, an Active box in
                                    the GDS
``make test-error-status-bench``    13 damaged copies of the new logic                13 of 13
                                                                                      caught
``make test-revision-bench``        wrong metal revision expected, 3 damaged copies   4 of 4
                                                                                      caught
==================================  ================================================  ==========

The stage stopped on the missing net with::

  eco: no net for the source net u_config_regs._99999_

Not run or not checked
----------------------

- The base configuration (``signoff/jaluit_sre_base.toml``) has no
  recorded figures of its own, so a whole run of it would fail its record
  check; the rebuilt base was signed off with release 1.2's own
  configuration at 128cc35 (runs/r20_base_rebuild.rst).
- The SRAM figures rest on typical-only views, and LVS takes the SRAMs as
  black boxes, as in every release.
