r15 (draft): worst input hold path, port timing and the routing stop
====================================================================

Release 1.1 (r14, a23d94b) left three findings open: its worst hold path
at FF kept 6.8 ps, under the flow's repair margin of 10 ps, the port
timing moved between releases 1.0 and 1.1 for no traced reason, and the
global routing stop waited for an edge three tracks over. This record
traces each of them on the routed layouts of r12 and r14 and gives the
fix that followed.

What was run
------------

- Timing probes of r14's routed databases (``5_route.odb``, before the
  last hold repair, and ``6_final.odb``) in the layout tool with both
  corners loaded, as the flow's final stage times them, with the flow's
  own extraction and with sign-off's parasitics. The probe scripts were
  written for this record and are not part of the build.
- h1 (r15h in runs/runs.csv): the final stage with the change of f23d794, on
  a side branch from d265326, on a copy of
  r14's ``5_route.odb``, by ``make
  build/flow/results/asap7/jaluit_sre/base/6_final.def -o
  build/flow/results/asap7/jaluit_sre/base/5_route.odb NUM_CORES=4``,
  then ``signoff run signoff/jaluit_sre.toml --only slack --out
  build/signoff_hold -j 3`` on its DEF. It ended SIGNOFF PARTIAL with the
  slack check passed (36 of 36 items). No other sign-off check ran on h1.
- p1 (r15p): r12 rebuilt from ``git archive f78e57b`` with an empty build
  folder up to ``6_final.def`` at 4 threads (26 minutes). Its final stage
  printed r12's own line (``eco: 773 cells added, hold slack -5.4 ps to
  11.9 ps``), and flat timing of its ports on its SPEF gave r12's views
  check figures to 0.1 ps, so it stands in for r12's layout, which is no
  longer built.
- Flat timing of every stream port of r12 (p1), r14 and h1 at SS and FF,
  counted from the ``clk`` pin without derates or uncertainty, as the
  views check times eleven of them.
- The route stop test, and ``routed.tcl`` on r14's two congestion reports.

Worst hold path at FF
---------------------

Sign-off's ``timing/func/FF/hold.rpt`` of r14, shortened::

  Startpoint: in_data[83] (input port clocked by clk)
  Endpoint: u_in_skid.out_data[83]$_DFFE_PP_
                     0.0254    0.0047    0.1757 ^ u_interpolator.g_window_row[1].g_word[0].g_position[4].value[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      3    3.8857    0.0303    0.0197    0.1961 v input427/Y (HB1xp67_ASAP7_75t_L)
     3   23.1796    0.0246    0.0413    0.1523 ^ clkbuf_0_clock_ports/Y (BUFx8_ASAP7_75t_L)
                     0.0200    0.0018    0.2035 ^ u_in_skid.out_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                         0.0068   slack (MET)

The same path in the flow's final stage, timed on ``6_final.odb`` with
the constraints of ``6_1_fill.sdc`` and the flow's own extraction::

   u_match_array.u_merge.g_level[1].g_node[0].second_value[6]$_DFF_P_/CLK  177.77
   4.56   34.90   21.72  200.24 v input427/Y (HB1xp67_ASAP7_75t_L)
  22.19   24.26   34.77  146.72 ^ clkbuf_0_clock_ports/Y (BUFx8_ASAP7_75t_L)
          20.59    1.83  197.34 ^ u_in_skid.out_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          17.94   slack (MET)

Cause
~~~~~

The input's budget is launched on the early arrival of the reference
register and captured on the late arrival of the port register, and the
two share no clock path that sign-off credits. The path keeps only what
its data delay adds to that 27.8 ps gap, so every picosecond that the
flow misreads on either clock goes straight into its slack. Four things
differ between the flow's last repair and sign-off:

- Parasitics. The final stage extracted the routed layout with the layout
  tool's own engine and the platform's rules. It read the wire from
  ``clock_ports_root`` to ``clkbuf_0_clock_ports`` and the branch's stage
  6.6 ps faster at FF, so the port register was clocked 6.2 ps early, and
  it read the data path 3.2 ps slower. Sign-off extracts in OpenROAD with
  the same rules and the platform's via resistance. Timed in the flow's
  session on sign-off's SPEF, the path reads 7.52 ps.
- Reference register. The final stage reads ``6_1_fill.sdc``, which the
  tree step wrote with the register nearest the mean arrival as picked
  then, on placement estimates with SS and FF loaded together. Sign-off
  picks it afresh in a session of one corner. At FF on the routed wires
  the flow's register is clocked 1.1 ps after sign-off's, which is most
  of the remaining 0.7 ps.
- Corners. With sign-off's SPEF the flow's two-corner session times the
  capture clock (203.56 ps) and the data path as sign-off does, so the
  corner set matters only through the reference register.
- Constraints. ``6_1_fill.sdc`` holds the same budgets, derates and
  uncertainty as ``constraints/flow.sdc``. Reading ``flow.sdc`` again on
  the extracted wires picks ``u_out_skid.out_data[7]`` at 178.3 ps, the
  register nearest the mean at both corners together, and the path then
  reads 9.05 ps, further from sign-off than the tree step's pick.

The 4,716 hold endpoints at FF that both extractions put under 40 ps
agree within 1.7 ps (median 0.33 ps). The input paths differ, because
their capture clock runs down the port branch while the reference
register sits elsewhere in the tree. With sign-off's SPEF, six endpoints of r14's final
layout are under 10 ps, all in the input skid buffer. With the flow's
own extraction, none is.

Fix
~~~

The last hold repair (``flow/scripts/eco.tcl``) now times the routed
layout on parasitics extracted as sign-off extracts them. The Makefile
writes the routed database as DEF and extracts it
(``flow/scripts/extract.tcl``) before the final stage. On r14's final DEF
the script wrote a SPEF equal to sign-off's ``parasitics/FF.spef`` but for
its header lines, in 97 seconds at 4 threads. The stage stops
if that SPEF is missing or older than the routed database. Given a copy of
the SPEF dated before the routed database, the stage stopped::

  Error: final_report.tcl, 5 eco: build/guard/stale.spef is missing or older than build/guard/flow/results/asap7/jaluit_sre/base/5_route.odb

After the repair the changed nets are extracted by the flow's own engine,
so the printed slack after the repair is the flow's. The reference register is
left as the tree step picks it. Re-reading the constraints, the only
change to it that the two-corner session allows, was no closer.

======================================================  ===========  ===========  ===========
in_data[83] to u_in_skid.out_data[83], hold at FF       flow, own    flow, sign-  sign-off
                                                        extraction   off's SPEF
======================================================  ===========  ===========  ===========
r14, routed database before the last repair             17.95 ps     7.54 ps
r14, final layout                                       17.94 ps     7.52 ps      6.81 ps
h1, final layout after the repair on sign-off's SPEF    44.46 ps     33.89 ps     33.65 ps
======================================================  ===========  ===========  ===========

In h1 the repair found 69 endpoints under the margin where r14's found
54, and the path got an HB2xp67 at the pin and an HB1xp67 at the
register. Its final stage printed::

  eco: hold slack 0.1 ps, setup slack 18.9 ps on sign-off's extraction, margin 10 ps
  eco: 1909 cells added, hold slack 0.1 ps to 12.0 ps, setup slack 18.9 ps to 9.6 ps, after the repair on the flow's extraction

and sign-off's slack check::

  PASS  slack        36 of 36 items passed, 797 s
  figures: period_ns=0.8417 setup_slack_ns=0.010849 hold_slack_ns=0.010735

Before and after
~~~~~~~~~~~~~~~~

=============================================  ===================  ===================
figure                                         r14                  h1
=============================================  ===================  ===================
worst hold before the last repair, flow        -0.3 ps (own         0.1 ps (sign-off's
                                               extraction)          extraction)
endpoints under the margin at that point       54                   69
hold buffers of the last repair                1,538                1,909
routed cells                                   109,252              109,623
hold slack, func, SS / TT / FF (sign-off)      +20.4 / +16.2 /      +24.5 / +18.9 /
                                               +6.8 ps              +10.7 ps
setup slack, func, SS / TT / FF (sign-off)     +12.2 / +154.8 /     +10.8 / +158.0 /
                                               +222.7 ps            +223.1 ps
worst hold path at FF                          in_data[83] to       packet decoder to
                                               the input skid       line-buffer bank 2,
                                               buffer               SRAM input wd_in[1]
=============================================  ===================  ===================

The shift mode gives the same hold figures. h1's worst setup path at SS
runs from ``u_interpolator.source_active[2][0][0]`` to
``u_match_array.g_lane[3].u_lane.difference[8][3]``, where r14's was the
refiner path.

Port timing from release 1.0 to 1.1
-----------------------------------

The views check of r14 put ``in_valid`` at 25.9 ps more setup and
``out_valid`` at 26.9 ps more clock-to-output than r12 at SS. Flat
timing of p1 and r14, each on its own SPEF, splits the two paths:

=====================================  =========  =========  ==========================================
SS, ps                                 r12 (p1)   r14        what moved
=====================================  =========  =========  ==========================================
``in_valid`` setup                     68.7       94.6       data path +22.7 ps, capture clock 3.3 ps
                                                             earlier
``in_valid`` data path to the load     338.5      361.2      two hold buffers (42 ps) ahead of the
enables of the input skid buffer                             select, an AND2x6 with 41 loads and two
                                                             buffer stages (110 ps), two HB1xp67 at
                                                             the D pin (45 ps); r12 had one hold
                                                             buffer, one BUFx3 stage (61 ps) and
                                                             three HB2xp67 (102 ps)
``out_valid`` clock-to-output          453.6      480.5      launch clock +2.0 ps, clock-to-QN +19.2
                                                             ps, inverter +4.4 ps, output buffer
                                                             +1.3 ps
``out_valid`` register's QN load       2.3 fF     5.9 fF     a remapped gate of the output handshake
                                                             (OA22x2) 17 um away, and the register
                                                             5.8 um from its inverter (0.6 um in
                                                             r12)
=====================================  =========  =========  ==========================================

Over every stream port, the clock at the port register (late arrival,
no derates) moved -5.0 to +2.5 ps at SS (median -1.1 ps) and -9.7 to
-1.6 ps at FF (median -5.5 ps), while the port figures moved by far more
in both directions:

=========================  ===========================  ===========================
r14 against r12, ps        SS                           FF
=========================  ===========================  ===========================
``in_data`` setup          -78.3 to +27.4, median -7.5  -36.6 to +15.3, median +0.4
``in_data`` hold           -33.0 to +55.8, median +3.9  -23.6 to +23.5, median -2.4
``out_data`` clock to      -60.3 to +18.8, median       -33.7 to +4.4, median -10.2
output                     -11.6
=========================  ===========================  ===========================

No clock arrival or reference moved the ports. The reference register
does not enter the views, which count from ``clk``, and the port
registers' clock moved by a few picoseconds. The data paths moved,
because release 1.1 is a new netlist (93,782 cells against 99,734), a
new placement and new repairs, although the skid buffers' RTL is that of
release 1.0. ``in_valid`` and ``out_valid`` are two of the eleven ports
that the views check samples, and both happened to move by about 26 ps.

The fix of the hold repair moves the inputs again. h1 against r14, with
the outputs unchanged to 0.7 ps:

=========================  ===========================  ===========================
h1 against r14, ps         SS                           FF
=========================  ===========================  ===========================
``in_data`` setup          -0.2 to +69.7, median +33.5  -0.1 to +36.4, median +16.0
``in_data`` hold           -61.9 to +0.1, median -36.2  -33.0 to +0.1, median -19.1
=========================  ===========================  ===========================

90 of the 126 stream inputs moved by more than 1 ps. The hand-off SPEF and the
timing models are written from the flow's own extraction, and sign-off's
extraction of r14 puts the port registers' clock 5.3 to 8.0 ps later at
SS (5.5 to 7.9 ps at FF), so on sign-off's parasitics an input needs up
to 12.7 ps more hold and an output comes up to 7.8 ps later than the
views say.

Routing stop
------------

The stop before detailed routing had been moved from two tracks over to
three (3582cea) after trial t5 routed clean from three edges two tracks
over. It is back at two tracks (``flow/scripts/routed.tcl``). The closing
runs r10, r12 and r14 ended global routing one track over at most, and of
the two trials routed past an edge two tracks over, t1 left 644 router
violations. r14's reports pass the new stop::

  routed: 9 congested gcell edges left after routing the repaired netlist again, 1 tracks over at most
  routed: 9 gcell edges, 1 tracks over at most, are left to detailed routing

The stop test now expects the stop on ``two_tracks.rpt``. Run against the
three-track stop of 3582cea, it failed::

  route stops: FAIL two_tracks, passed where stopped was expected (see build/oldstop/work/two_tracks/stop.log)
  route stops: 1 failed

and against the new stop it passed all seven cases.

Not run or open
---------------

- h1 is a trial on r14's routed database, not a run of release 1.2. Only
  sign-off's slack check ran on it, so DRC, LVS, routing, clocks, power
  and IR drop are unchecked there. Its final stage's router left no
  violation.
- The 371 extra hold buffers count against the missed target of routed
  cells, and setup at SS fell from 12.2 to 10.8 ps in h1.
- The reference register stays as the tree step picks it, 1.1 ps at FF
  from sign-off's pick on r14, so the flow can still read an input path up
  to about 1 ps better than sign-off.
- The hand-off SPEF and models still come from the flow's own extraction,
  with the port clock 5 to 8 ps earlier than sign-off's extraction puts it.
- p1 ran no sign-off. Its figures are the flow's and flat timing's.
- The probe and port timing scripts are not part of the build, and no
  test holds the final stage to sign-off's extraction beyond the SPEF's
  presence and age.
- The new stop was not tried on a fresh global routing run. The 1.2
  layout, with its spare cells, has not been routed.
