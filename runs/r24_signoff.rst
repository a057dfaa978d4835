r24: release 1.5, base-layer revision 6
=======================================

r24 is the closing run of release 1.5 at commit 30ffeb3: one ``make
signoff SIGNOFF_ARGS="-j 6 --record"`` in a fresh clone with an empty
build folder, 50 minutes from synthesis to the last report, of which the
flow took 11 minutes to GDS. Sign-off ended SIGNOFF PASS with 30 checks
passed in both modes at SS, TT and FF (antenna, rebuilt, levels and
record not applicable, the record written). The project's layout checks
and simulations failed 0 of 7, the clock check 0 of 2 corners, and the
SRAM path and shift link reports nothing (all steps: 0 of 4 failed).
The clone was made at 2b826f7. A commit message earlier in the history
was reworded after the run, which renamed that commit 30ffeb3 with the
same tree (44fb7cd). 74d2de5, the commit of the CI dry run and the ECO
trial, came from abc1a23 in the same way (tree 0892cba), and 7478be3,
whose scripts wrote the views, came from ad4215d with the new names in
``runs/runs.csv``.

Why a new layout
----------------

Release 1.4's packet decoder kept ``line_long`` set after a long line
whose first extra beat also ended it (``in_eol`` or ``in_eof``), because
the set of the flag in that cycle overrode the clear of the line end. The
next long line then went uncounted in INPUT_ERRORS and ERROR_STATUS. The
decoder now sets the flag only on an extra beat that does not end the
line. The change reaches the netlist, so release 1.5 is a new base
layout, base-layer revision 6, and REVISION reads 0x4A530600. The error_status run of the
REVISION bench gained three steps of such lines, and it failed on the RTL
before the mend (``expected ... 0x00000001, got ... 0x00000000 (long line
ended at once)``, 10 errors) and passes after it.

Stripe control now stops the elaboration at any LANES other than 8,
because the fusion and refiner are built for the 96-cycle slot that 8
lanes give. That check adds no cell at 8. ``make test-lanes`` elaborates
the top at 12, which must be refused, and at 8. The flow and
constraints are release 1.4's.

Sign-off
--------

From the run's log::

  PASS  frozen       4 of 4 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 213 s
  PASS  bench        10 of 10 items passed, 252 s
  PASS  coverage     3 of 3 items passed, 326 s
  PASS  slack        36 of 36 items passed, 436 s
  PASS  ir           2 of 2 items passed, 1145 s
  PASS  drc          3 of 3 items passed, 1666 s
  PASS  mutants      2 of 2 items passed, 1674 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 92 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: antenna, rebuilt, levels, record
  checks: 0 of 7 failed
  check-clock: 0 of 2 corners failed
  report_shift_links: 8 items pass, 0 fail     (each of SS, TT and FF)
  signoff: 0 of 4 steps failed

``frozen`` compared r24 with ``signoff/frames/jaluit_sre_1.3.def``: 0
changes in ports, pins, pin order and outline. All three goals are met,
each with less margin than in r23:

=================================  ===============================  ===============================
figure                             r23 (release 1.4)                r24
=================================  ===============================  ===============================
setup, func, SS / TT / FF          +22.0 / +181.5 / +246.1 ps       +21.5 / +159.2 / +226.8 ps
hold, func, SS / TT / FF           +30.3 / +17.9 / +11.6 ps         +29.9 / +17.7 / +10.6 ps
setup, shift, SS / TT / FF         +372.0 / +387.5 / +394.9 ps      +372.4 / +387.5 / +394.8 ps
hold, shift, SS / TT / FF          +30.3 / +17.9 / +11.6 ps         +29.9 / +17.7 / +10.6 ps
power, TT                          97.93 mW                         97.80 mW
IR drop, VDD / VSS                 7.60 / 7.30 mV (1.09 / 1.04%)    9.02 / 10.11 mV (1.29 / 1.44%)
single-track edges, global route   5                                4
last hold repair, flow             +12.2 ps, 1,838 cells, 1 round   +10.5 ps, 2,035 cells, 1 round
synthesized cells                  92,962                           92,882
routed cells, spares apart         110,230                          110,691
repair / hold buffers              10,920 / 5,326                   11,936 / 6,490
SLVT share                         12.20%                           12.61%
line coverage / branch coverage    99.6 / 99.4%                     99.5 / 98.8%
=================================  ===============================  ===============================

The last hold repair gives its slack on the flow's extraction, and
sign-off's FF hold came out 0.1 ps above it. The netlist differs from
r23's only in the decoder and the REVISION constant, but synthesis and
placement draw anew, so every other figure moves by the draw.

Worst setup path at SS
~~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/SS/setup.rpt``, shortened::

  Startpoint: u_refiner.u_estimate_ram.u_macro
  Endpoint: u_refiner.add_write_data[34]$_DFF_P_
    0.2837 ^ u_refiner.u_estimate_ram.u_read_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
    0.6270 ^ u_refiner.u_estimate_ram.u_macro/rdata_out[33] (fakeregfile_128x64)
    0.6841 ^ u_refiner._15312_/CON (FAx1_ASAP7_75t_L)
    ...     (seven more full adders of the correction sum)
    1.1038 ^ u_refiner.add_write_data[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.1558 ^ u_refiner.add_write_data[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0250   clock uncertainty
     0.0277   clock reconvergence pessimism
    -0.0332   library setup time
    0.0215   slack (MET)

This is the estimate file's read data class, which set the margin on
r22's layout under the SRAM scales and was r23's second path (+22.5 ps).
The read clock gate hangs on ``clkbuf_4_6__f_clock_trunk_net_3``, and the
capturing register's clock passes four more buffers below it.

Worst hold path at FF
~~~~~~~~~~~~~~~~~~~~~

From ``timing/func/FF/hold.rpt``, shortened::

  Startpoint: u_packet_decoder.wr_data[24]$_DFF_P_
  Endpoint: u_line_buffer.g_bank[1].u_ram.u_macro
    0.1820 ^ u_packet_decoder.wr_data[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2183 ^ u_packet_decoder.wr_data[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.2282 v u_packet_decoder._0584_/Y (INVx4_ASAP7_75t_L)
    0.2598 v u_line_buffer.g_bank[1].u_ram.u_macro/wd_in[24] (fakeram_256x128)
    0.1960 ^ u_line_buffer.g_bank[1].u_ram.u_macro/clk (fakeram_256x128)
     0.0080   clock uncertainty
    -0.0168   clock reconvergence pessimism
     0.0620   library hold time
    0.0106   slack (MET)

The line-buffer write data class again, with the hold requirement of
62.0 ps (50 ps scaled by 1.24 at FF). The inverter that drives the bank's
write data drives three pins (32.4 fF), and no hold buffer sits on this
path.

SRAM path classes
~~~~~~~~~~~~~~~~~

``make signoff``'s fourth step on sign-off's parasitics, worst slack in
ps (estimates on typical-only views)::

  master               class         setup, SS   hold, FF
  fakeram_256x128      read_data        274.8      129.6
  fakeram_256x128      address           32.8       33.9
  fakeram_256x128      write_data       360.2       10.6
  fakeram_256x128      enables           38.6       27.9
  fakeram_256x64       read_data        423.4      132.9
  fakeram_256x64       address          190.5       23.6
  fakeram_256x64       write_data       157.2       15.1
  fakeram_256x64       enables           79.1       21.4
  fakeregfile_128x64   read_data         21.5       73.1
  fakeregfile_128x64   address          115.6       18.6
  fakeregfile_128x64   write_data       191.2       17.8
  fakeregfile_128x64   enables           95.4       17.8

Shift mode
~~~~~~~~~~

At each corner 22,409 of 22,409 scan links are timed for setup and hold,
check_setup finds 0 unconstrained endpoints, and ``scan_en`` is timed into
22,644 SE pins. The worst hold of a link through a gated flip-flop is
+12.6 ps at FF, into ``u_fusion.g_row[3].pixels[3]``.

IR drop
~~~~~~~

``make ir-regions`` on the run's IR output::

  ir_regions: VDD macros         22031 points, worst   9.0 mV (1.29%) at clkbuf_leaf_25_clock_trunk_net_3 (184.30, 120.15) um
  ir_regions: VSS macros         21856 points, worst  10.1 mV (1.44%) at clkbuf_leaf_25_clock_trunk_net_3 (184.30, 119.88) um
  ir_regions: VDD slot columns  165754 points, worst   6.6 mV (0.95%) at FILLER_338_3321 (181.66, 93.69) um
  ir_regions: VSS slot columns  165954 points, worst   6.3 mV (0.90%) at clkbuf_0_u_interpolator__09596_ (192.73, 70.20) um

The worst point of both rails moved from the estimate register file's
pins (r23) to a BUFx24 leaf buffer of the register tree, placed against
the west edge of the match vector SRAM (x 186.3 um), where the rails are
fed from one side only. Trial r22t2 of the sparser M5 grid peaked at
clock buffers in the same place (specification, Straps over the slot
columns). VSS is within the goal of 1.5% by 0.06 points. No run was made
to move that buffer, so the share of the drop that its placement causes
was not measured.

``r24_final.png`` is the routed layout, drawn as ``make final`` draws it
(``flow/scripts/picture.tcl``), and ``r24_congestion.png`` the 4
gcell edges that global routing left one track over, drawn by
``scripts/congestion_map.py`` from the router's last congestion report
(``congestion_final.rpt``) of r24t2, whose layout equals r24's. Detailed
routing cleared them.

Cells
~~~~~

From ``make size-by-unit`` on the routed DEF of r24t2, which equals
r24's: 110,691 routed cells with the spares apart, of them 11,936 repair
and 6,490 hold buffers (SRAM 1,049, scan 829, register to register 4,369,
input port 220, output port 23). The fusion took 2,666 hold buffers
(2,049 in r23), the interpolator 1,743 hold and 9,060 repair buffers
(1,522 and 8,116), and the SRAM pins 1,049 hold buffers (829). The target
of 100,000 routed cells stays missed.

23 of the hold buffers sit on output paths, where r23 had none. On
``out_valid`` two of them (``hold32173``, ``hold33461``) follow the
register's inverter ahead of the output buffer, and the views' early
model at SS gives ``out_valid`` 490.0 ps of clock-to-output against
r23's 430.2 ps. The output setup slack at SS is still +245.9 ps at worst
(``scan_out[6]``).

Release run and views
---------------------

``signoff run signoff/jaluit_sre.toml --release --out
build/signoff_release`` on the same layout, in the same clone, against
the record that r24 wrote (r24rel, 27 minutes)::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       4 of 4 items passed, 93 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 31 passed; not applicable: antenna, rebuilt, levels

``make views`` and ``make views-check`` wrote and checked the hand-off
views of r24 from a second clone at 7478be3 (``VIEWS_RESULTS`` on r24's
results, ``VIEWS_RUN=r24``) in 22 minutes::

  views_check: PASS supply_VDD_repeats: VDD straps on M9: 15, width 1.600 um, pitch 20.088 um, first centre 11.644 um from the west edge, against a die 301.320 um wide
  views_check: PASS supply_VSS_repeats: VSS straps on M9: 15, width 1.600 um, pitch 20.088 um, first centre 8.444 um from the west edge, against a die 301.320 um wide
  views_check: PASS sdc_func_read_back: read back at SS: setup slack 21.5 ps, hold slack 29.9 ps, 0 warnings [], 0 unconstrained endpoints
  views_check: PASS sdc_shift_read_back: read back at SS: setup slack 372.4 ps, hold slack 29.9 ps, 0 warnings [], 0 unconstrained endpoints
  views_check: 2823 passed, 0 failed

Every port arc of the six models (2,802) lies within 0.1 ps of flat
timing of the routed block. The supply pins stand where r23's stood.

Trials
------

=========  ==========================================  ==========  ========  =====
run        change                                      setup SS    hold FF   edges
=========  ==========================================  ==========  ========  =====
r24t1      RTL of 65d8d12 on the scripts of d3ee7b6    +21.5       +10.6     4
r24t2      RTL of 65d8d12 on the scripts of d7a8956    +21.5       +10.6     4
r24        30ffeb3, whole sign-off                     +21.5       +10.6     4
=========  ==========================================  ==========  ========  =====

Both trials ran ``make gds`` and sign-off's slack and electrical checks
alone. Their routed DEFs and r24's have the same sha256 (58885bae),
so the closing run started with its layout known to meet the goals.

Not run
-------

No flow setting was changed for this release, and no attempt was made to
restore r23's IR and hold margins. The LANES check elaborates in Verilator
only. Yosys's read_slang refused LANES = 12 with the same message in one
run by hand, and synthesis was not tried at 12.
