r19: metal-only ECO trial on release 1.2
========================================

This trial applies the ECO case ``tests/cases/eco_trial`` to the routed
layout of release 1.2, r18, and signs the patched layout off. The case
moves the metal revision from 0 to 1 and makes REVISION[4] a flag that the
first access error after a reset sets. It is a trial: release 1.2 is built
from its own RTL, and the case's RTL change stays a test input.

What was run
------------

All in the clone of the closing run r18 at 084fe05, on its build folder:

- ``make eco`` at 8 threads, 5.5 minutes. It patched a copy of the RTL,
  synthesized it, applied ``eco.tcl`` to a copy of r18's ``6_final.odb``
  in an incremental routing session, rerouted the touched nets, ran the
  flow's fill, final report and GDS steps in the variant ``eco``, and then
  the floorplan, SLVT, clock gating, slot, scan shift and clock checks on
  the patched layout, which failed 0 of 6.
- r19a: ``make eco-signoff SIGNOFF_ARGS="-j 6 --out build/signoff_eco"``,
  the whole sign-off run of ``signoff/jaluit_sre_eco.toml``, 37 minutes.
  29 checks passed, ``frozen`` among them, and the run ended SIGNOFF FAIL
  on ``record`` alone, because ``runs/signoff.csv`` had no figures for the
  ECO configuration yet.
- r19: the same with ``--record``, which wrote the ECO configuration's
  figures and ended SIGNOFF PASS with 29 checks in 37 minutes::

    PASS  frozen       5 of 5 items passed, 275 s
    PASS  slack        36 of 36 items passed, 326 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jaluit_sre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change
----------

From the stage's log::

  eco: released layout: slow setup 9.2 ps, hold 31.0 ps; fast setup 221.0 ps, hold 9.4 ps
  eco: u_config_regs.u_metal_revision_0.u_tie_high/H from u_config_regs._0802_ to u_config_regs.metal_revision[0]
  eco: u_config_regs.u_metal_revision_0.u_tie_low/L from u_config_regs.metal_revision[0] to u_config_regs._0802_
  eco: spare_5_4_SDFHx1_0 (SDFHx1_ASAP7_75t_L) for eco_access_error, 9.1 um from u_config_regs.result_value[4]
  eco: spare_5_4_OAI21x1_0 (OAI21x1_ASAP7_75t_L) for eco_access_error_next, 0.5 um from eco_access_error
  eco: spare_5_4_NAND2x1_4 (NAND2x1_ASAP7_75t_L) for eco_error_or_vector, 7.8 um from u_config_regs.result_value[4]
  eco: spare_5_4_NAND2x1_2 (NAND2x1_ASAP7_75t_L) for eco_revision_flag_n, 8.2 um from u_config_regs.result_value[4]
  eco: spare_5_4_OA21x2_0 (OA21x2_ASAP7_75t_L) for eco_result_value_4, 7.3 um from u_config_regs.result_value[4]
  eco: stitching spare_5_4_SDFHx1_0 into the chain of scan_in[10] (1400 flip-flops) ahead of u_config_regs.frames_done[0]$_SDFF_PP0_, 25.0 um away
  eco: 9 cells reconnected, 16 nets to route
  eco: detailed routing took 2.4 s
  eco: patched layout: slow setup 9.2 ps, hold 31.0 ps; fast setup 221.0 ps, hold 9.0 ps

The two tie cells of metal revision bit 0 swapped their nets, and the flag
took a spare flip-flop and four spare gates from island ``spare_5_4``,
7 to 9 um from the read data register. The flip-flop joined scan chain
10, which now holds 1,401 flip-flops. Detailed routing of the 16 touched
nets began with 3 violations and ended with none.

Sign-off
--------

=====================================  ===================  ===================
figure (sign-off)                      r18 (release)        r19 (patched)
=====================================  ===================  ===================
cells added, removed, resized, moved                        0, 0, 0, 0
nets rerouted                                               15
base layers, ports, pins, pin order,                        unchanged
outline
setup slack, func, SS / TT / FF        +10.8 / +163.6 /     +10.8 / +164.0 /
                                       +226.5 ps            +226.9 ps
hold slack, func, SS / TT / FF         +30.7 / +18.4 /      +30.7 / +18.4 /
                                       +10.8 ps             +8.1 ps
power, TT, sustained workload          97.07 mW             97.07 mW
static IR drop, VDD / VSS              12.2 / 11.4 mV       12.2 / 11.4 mV
DRC; router violations                 0; 0                 0; 0
LVS                                    passes               passes
equivalence to the netlist of its RTL  proved               proved, 22,414
                                                            registers
=====================================  ===================  ===================

The worst hold path at FF of the patched layout is the new scan link from
the spare flip-flop to ``u_config_regs.frames_done[0]``, +8.1 ps, which
the stage left without a hold buffer because no repair follows an ECO. The
setup paths through the new nets keep 167.5 ps at SS on the stage's own
timing. The ``frozen`` check read 0 changes in each of base_layers, ports,
pins, pin_order and outline. The equivalence check proved the patched
layout equal to the resynthesized netlist of the patched RTL, with the
spare flip-flop matched to the new register ``access_error_clear``, and
the rtl check proved it equal to the patched RTL.

What failed or stays open
-------------------------

- r19a failed on ``record``, because the ECO configuration had never been
  recorded. r19 records it.
- The flag itself has no bench of its own: the locked cases read no
  REVISION, and the REVISION bench expects release 1.2's value, so on the
  patched RTL it would fail by design. The flag rests on the equivalence
  and rtl proofs against the patched RTL, which no simulation checked.
- The description names one net of r18's netlist (``u_config_regs._0867_``,
  the decode of address 0x015), so it holds for this layout alone.
- The new scan link keeps 8.1 ps of hold at FF, 2.7 ps less than the
  release's worst, and an ECO that needs more must take a spare buffer.
