r10: first whole sign-off of the routed block
=============================================

The layout now goes from RTL to GDS without a stop: global routing
converges to a few single-track edges, detailed routing leaves no
violation, and the final stage repairs hold and swaps SLVT cells back on
the extracted layout (r09). This run is the first whole
``signoff run signoff/jaluit_sre.toml`` on that layout, in both modes
(``func`` and ``shift``) at SS, TT and FF, recorded in runs/signoff.csv.

What was run
------------

``make signoff SIGNOFF_ARGS="-j 4 --record"`` at commit 84074ef. The
layout stages up to detailed placement ran in this checkout at 9e13f8d,
whose layout files are the same, and the stages from the clock tree on
ran at 756a258 plus the final-stage change of c50bb6c; no flow file
differs from 84074ef. Every stage used 8 threads.

==========================  ==========  ===========
stage                       time        peak memory
==========================  ==========  ===========
synthesis (netlist reused)  0:02        0.4 GB
floorplan                   0:12        1.0 GB
global placement            0:42        1.4 GB
detailed placement and
SLVT recovery               9:19        1.7 GB
clock tree and repair       1:31        2.2 GB
global routing and repair   1:02        2.0 GB
detailed routing            1:58        2.7 GB
final: hold repair, SLVT
recovery, extraction        10:54       2.5 GB
GDS merge                   0:36        1.0 GB
==========================  ==========  ===========

Layout
------

::

  [INFO CTS-0901]  Latency 323.0 - 337.2 ps, skew 14.3 ps, largest slew at a register 39.9 ps, wire 47362 um
  scan_reorder: 16 chains follow their clock leaves, links between two leaves 18449 before and 1525 after
  routed: 8 congested gcell edges left after routing the repaired netlist again, 1 tracks over at most
  detail_routed: 0 violations left by detailed routing
  eco: 883 cells added, hold slack 8.2 ps to 12.1 ps, setup slack 10.3 ps to 10.3 ps
  vt_recovery: slack from 35 ps, 2759 of 8036 swapped to LVT, worst slack 10.0 ps

================================  ===================================
figure                            r10
================================  ===================================
cells in the routed layout        114,138 (99,734 from synthesis)
hold buffers                      4,733 (2,196 after the tree, 1,648
                                  after global routing, 883 on the
                                  extracted layout)
SLVT share                        10.86% (25.6% before the final
                                  recovery)
cell area                         24,507 um2, 56% of the core
setup at SS, flow extraction      +10.0 ps, TNS 0
die                               301.32 x 150.66 um
================================  ===================================

Sign-off
--------

The run took 109 minutes with 4 cores and ended::

  SIGNOFF FAIL jaluit_sre (not signed off): 26 passed; failed: crossings, ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =================================
figure (sign-off)                      r10
=====================================  =================================
setup slack, func, SS / TT / FF        +9.5 / +154.1 / +224.7 ps
hold slack, func, SS / TT / FF         +30.4 / +18.1 / +12.2 ps
setup slack, shift, SS                 +372.5 ps
clock skew; port registers             28.6 ps; 8.4 ps
power, TT, sustained workload          118.5 mW (51.9 mW in the SRAMs)
static IR drop, VDD / VSS              2.17% / 2.55% (limit 2%)
DRC; router violations                 0; 0
LVS                                    passes (SRAMs as LEF black boxes)
equivalence, rtl, gate simulation      pass
bench, coverage, mutants               96.82 cycles per block; 99.6% of
                                       lines, 99.0% of branches; 100%
=====================================  =================================

The crossings check failed on the reset entry for the shift mode, which
sign-off does not search, so the entry matched nothing. It was dropped
(9541b2d), and ``--only crossings`` on the same layout then passed. The
IR drop fails at one VDD node and ten VSS nodes, all at the residual
register file and the cells beside it in the north-east corner::

  fail drop/VDD: 2.1699 % (at most 2), 15.2 mV at u_refiner.u_residual_ram.u_macro (294.98, 131.808)
  fail drop/VSS: 2.5511 % (at most 2), 17.9 mV at u_refiner.u_residual_ram.u_macro (294.98, 131.424)

The file stands flush with the east edge, and the last M8 and M9 straps
lie at about 283 and 286 um, so the nearest block supply pins are 9 to 12
um west of it. The average drop is 2.3 mV.

The project's checks ran on the routed DEF from the same ``make signoff``,
and all passed: floorplan, pins and routing layers (65 items), SLVT share
(10.86%), clock gating, slots (12,387 of 12,387 registers in place), the
four-state reset simulation and the scan shift through all 16 chains
(22,383 flip-flops). The clock check on the extracted wires gave::

  check_clock_tree: registers         22383      280.2      359.0       29.6        +16.1
  check_clock_tree: macros                7      303.1      374.1       22.7        +30.8
  check_clock_tree: ports               594      283.7      350.3       20.0        -13.7

at SS, with the port registers within 13.7 ps of the mean against the
bound of 42.1 ps.

``make views`` then wrote every hand-off view from this layout with its
extracted parasitics: the abstract LEF (329 pins), the netlist, the
functional SDC, Liberty models at SS, FF and TT (469 arcs each), the SPEF
and the GDS. It took 15 minutes.

Open
----

- Static IR drop is 2.55% on VSS and 2.17% on VDD at the residual register
  file in the north-east corner. The grid needs supply straps nearer the
  east edge; no run has tried that.
- The SRAM clocks arrive up to 31 ps after the mean register arrival.
- The design holds 114,138 cells against about 50,000 planned.
- The pictures are ``r10_place.png`` and ``r10_final.png``, drawn from the
  same layout stages at 9e13f8d, before the final stage's SLVT recovery,
  which changes no shape that they show.
