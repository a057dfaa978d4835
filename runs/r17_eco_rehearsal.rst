r17e: metal-only ECO rehearsals
===============================

These runs try the metal-only ECO stage (``make eco``) before release 1.2
is closed. r17e1 swaps like pins on release 1.1's layout, which has no
spare cells, to test the rerouting, the final steps and the frozen
configuration. r17e2 is the trial of ``tests/cases/eco_trial`` on an
integrated layout of release 1.2: the metal revision moves from 0 to 1 and
REVISION[4] becomes an access error flag, built from a spare flip-flop and
four spare gates.

What was run
------------

- r17e1, at b89f38c: ``make eco NUM_CORES=4
  ECO_CASE=tests/cases/eco_pin_swap`` on r14's build folder (a23d94b),
  then ``signoff run signoff/jaluit_sre_eco.toml --only
  frozen,equiv,structure,routing -j 4``. The checkout's RTL was release
  1.1's, so the ECO's netlist is r14's RTL synthesized again.
- r17e2, at df51887 (2c7dbf3 merged): ``make eco NUM_CORES=4`` on the
  integrated layout of 2c7dbf3, built at that commit with the routing stop
  lifted for the trial, then the same sign-off command.

No other sign-off check ran on either layout. Timing, power, IR drop, DRC
and LVS of the patched layouts are sign-off's to judge and were not run.
The slacks below are the layout tool's own, timed with both corners
loaded on its own extraction, before and after the change in one
session. That extraction reads the port clock branch faster than
sign-off's (runs/r15_hold_ports.rst), so its hold figures are
optimistic. The IR drops are the final report's own estimate, fed on
every strap, not sign-off's.

Results
-------

=================================  ==============  ==================
figure                             r17e1           r17e2
=================================  ==============  ==================
cells reconnected                  3               9
spare cells used                   none            5
nets routed by the ECO             6               16
nets rerouted (frozen)             6               15
cells added, removed, moved        0, 0, 0         0, 0, 0
router violations                  0               0
setup at SS, before / after (ps)   9.7 / 9.7       8.8 / 8.8
hold at FF, before / after (ps)    11.9 / 11.9     11.2 / 11.2
worst setup through new nets (ps)  none            174.4 at SS
worst hold through new nets (ps)   none            14.4 at FF
IR drop VDD / VSS (mV)             not read        79.8 / 77.9, both
frozen, equiv, structure, routing  PASS            PASS
layout checks (6)                  PASS            PASS
=================================  ==============  ==================

In r17e2 the stage took the nearest island to ``result_value[4]``::

  eco: spare_5_4_SDFHx1_0 (SDFHx1_ASAP7_75t_L) for eco_access_error, 13.8 um from u_config_regs.result_value[4]
  eco: spare_5_4_OAI21x1_0 (OAI21x1_ASAP7_75t_L) for eco_access_error_next, 0.5 um from eco_access_error
  eco: spare_5_4_NAND2x1_4 (NAND2x1_ASAP7_75t_L) for eco_error_or_vector, 12.5 um from u_config_regs.result_value[4]
  eco: spare_5_4_NAND2x1_2 (NAND2x1_ASAP7_75t_L) for eco_revision_flag_n, 12.9 um from u_config_regs.result_value[4]
  eco: spare_5_4_OA21x2_0 (OA21x2_ASAP7_75t_L) for eco_result_value_4, 12.0 um from u_config_regs.result_value[4]
  eco: stitching spare_5_4_SDFHx1_0 into the chain of scan_in[10] (1400 flip-flops) ahead of u_config_regs.frames_done[0]$_SDFF_PP0_, 25.5 um away

The nine reconnected cells are the two tie cells of metal revision bit 0,
the five spares, ``result_value[4]``, whose D pin moved, and
``frames_done[0]``, whose scan input moved. The worst hold path through
the new nets is the new scan path from the flag flip-flop to
``frames_done[0]``. Equivalence proved all 22,414 registers' next states
against the netlist of the patched RTL, the spare flip-flop standing for
``access_error_clear``. The final report's worst setup slack went from
8.80 to 8.79 ps and its hold slack stayed at 11.24 ps. The chains hold
1,400 or 1,401 flip-flops each, as before.

Step times of r17e2, at 4 threads:

=====================================  ========
step                                   time
=====================================  ========
synthesis of the patched RTL           9 s
loading the released layout            0.7 s
extraction and timing before           7.1 s
applying the description               0.9 s
global routing                         0.6 s
detailed routing                       3.3 s
extraction and timing after            5.7 s
fill                                   1.0 s
final report with extraction           12.1 s
GDS merge                              14.5 s
layout checks                          4.4 min
whole ``make eco``                     5.2 min
sign-off, four checks at ``-j 4``      9 min
=====================================  ========

r17e1's steps took about as long. Its sign-off took 14 minutes, most of it
in the routing check.

What failed on the way
----------------------

A first trial on a layout built from the merged branches left the flag
flip-flop off the scan chains. The floorplan check failed chain_members
and scan_enable, and the scan shift simulation failed members, because a
spare flip-flop that drives a net counts as a register of the design.
``eco_scan`` now stitches it into the shortest chain, which keeps the
chains within one flip-flop of each other. Earlier, a gate taken beside a
spare that the same ECO had just wired found no driver on its anchor net,
because the database names a net's driver only later. The stage now finds
the driver among the net's pins.

The netlist of 2c7dbf3 renamed both read multiplexer nets that the first
description named. The trial now builds the error or match vector read
from ``select_error`` and ``select_vector``, which keep their names, and
names only the address decode, ``u_config_regs._0867_``. A description
written for one netlist must be checked against the netlist of the layout
that it patches.

Synthesis of the patched RTL gave 93,997 cells against the release's
93,004. The equivalence check compares register by register, so the
difference does not reach the layout.
