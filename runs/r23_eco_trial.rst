r23eco: ECO trial on base-layer revision 5
==========================================

The trial ``flow/eco/trial_metal_1`` moves the metal revision of release
1.4's base layers from 0 to 1 by tie rewiring alone
(``eco_tie u_config_regs.u_metal_revision_0 1``), so that REVISION reads
0x4A530501. Its RTL change, ``METAL_REVISION`` 4'd0 to 4'd1 in
``rtl/sre_pkg.sv``, is ``rtl.patch``, written by
``flow/eco/make_revision.sh flow/eco/trial_metal_1 --metal 1`` for the
RTL of release 1.4 and applied by make to a copy of ``rtl/``. It is a
trial of the ECO stage on the new base, not a release.

What was run
------------

At commit 2c19978, in a fresh clone with an empty build folder, on r23's
routed base (``ECO_RELEASE`` set to r23's flow folder, which the stage
reads and never writes):

- ``make signoff-eco SIGNOFF_ARGS="-j 4 --record"``: it copied the RTL,
  applied the patch, synthesized the copy, copied r23's routed layout,
  applied the description, ran the flow's fill, final report and GDS
  steps in the variant ``eco``, and ran the sign-off command and then
  the checks of the patched layout. The sign-off command was killed by
  the machine's memory limit beside r23's own sign-off, after its first
  six checks had passed; the checks of the patched layout passed, 0 of
  10 failed.
- ``make signoff-eco SIGNOFF_ARGS="-j 3 --record"`` again in the same
  clone, which reused the patched layout and ran both steps: the sign-off
  command ended SIGNOFF PASS with 29 checks, and the checks of the patched
  layout failed 0 of 10 (69.8 minutes, beside r23's release run).
- ``make test-eco`` on the release copy of r23: 0 of 7 failed.
- ``make test-eco-checks`` on the patched layout: 8 caught and 1 missed
  at first. The missed case raised the hold margin of the new logic to
  40 ps and named ``u_config_regs.result_value[0]``'s D input, whose hold
  slack at FF is 44.7 ps on base 5. The test now raises the margin to
  200 ps, and the run again gave 9 caught, 0 missed.

The change
----------

From the stage's log::

  eco: released layout: slow setup 20.2 ps, hold 30.4 ps; fast setup 229.2 ps, hold 12.2 ps
  eco: u_config_regs.u_metal_revision_0.u_tie_high/H from u_config_regs._0800_ to u_config_regs.metal_revision[0]
  eco: u_config_regs.u_metal_revision_0.u_tie_low/L from u_config_regs.metal_revision[0] to u_config_regs._0800_
  eco: 2 cells reconnected, 2 nets to route: u_config_regs._0800_ u_config_regs.metal_revision[0]
  eco: patched layout: slow setup 20.2 ps, hold 30.4 ps; fast setup 229.2 ps, hold 12.2 ps
  eco: patched layout: 0 slew and 0 capacitance violations

The slacks in these lines are the flow's own, on its extraction. The list
of changes holds one line, the tie of ``u_config_regs.u_metal_revision_0``
at 1: no spare taken, no new net, no reconnected input.

Sign-off
--------

From the second run's log::

  PASS  equiv        6 of 6 items passed, 304 s
  PASS  frozen       5 of 5 items passed, 352 s
  PASS  slack        36 of 36 items passed, 1042 s
  PASS  ir           2 of 2 items passed, 2088 s
  PASS  drc          3 of 3 items passed, 3656 s
  PASS  mutants      2 of 2 items passed, 3750 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  eco-checks: 0 of 10 failed
  signoff-eco: 0 of 2 steps failed

``frozen`` compared the patched layout with the release copy of r23's
base: 0 changes in base layers, ports, pins, pin order and outline; cells
added 0, removed 0, resized 0, moved 0; nets rerouted 1. Equivalence
proved 22,418 registers, 166 outputs and 923 macro inputs equal to the
patched RTL copy's netlist. The patched layout's sign-off figures equal
r23's (setup +22.0 ps at SS, hold +11.6 ps at FF, 97.93 mW).

In the coverage check the REVISION bench on the patched RTL copy
printed::

  [0] revision: expecting 0x4a530501, seed 1, period 0.8417 ns
  [60477] summary: 76 responses checked, 61 of them REVISION and 0 ERROR_STATUS, 0 errors

The netlist that the ECO stage synthesized from the patched RTL copy has
93,493 cells against 92,962 in the base's netlist, 531 more, although
synthesis keeps the best of four seeds: a change of the RTL draws the
four builds anew (specification, Synthesis spread). Sign-off's
equivalence proves the patched layout equal to that netlist.

Checks of the patched layout
----------------------------

``make eco-checks``: 0 of 10 failed. ``check-eco-paths`` in each of the
six corner and mode runs::

  check_eco_paths: SS_func PASS eco_paths: no new timing path: the revision only moves metal revision bits to their other tie cells (u_config_regs.u_metal_revision_0=1), which are constants; no new net and no reconnected input to time

``check-mask-layers``::

  compare_gds_layers: 40 layers compared, 5 differ (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing), 0 of them outside metal and via

The clock check passed at SS and FF (vertical group skew 9.1 and 12.0
ps, port registers 16.0 and 11.7 ps off the mean), the scan shift
simulation 18 of 18 items and the reset simulation 5 of 5. The floorplan,
slot, spare, SLVT (12.20%) and clock gating checks passed.
