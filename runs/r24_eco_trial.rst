r24eco: ECO trial on base-layer revision 6
==========================================

The trial ``flow/eco/trial_metal_1`` moves the metal revision of release
1.5's base layers from 0 to 1 by tie rewiring alone
(``eco_tie u_config_regs.u_metal_revision_0 1``), so that REVISION reads
0x4A530601. Its RTL change, ``METAL_REVISION`` 4'd0 to 4'd1 in
``rtl/sre_pkg.sv``, is ``rtl.patch``, written by
``flow/eco/make_revision.sh flow/eco/trial_metal_1 --metal 1`` for the
RTL of release 1.5 and applied by make to a copy of ``rtl/``. It is a
trial of the ECO stage on the new base, not a release.

What was run
------------

At commit 74d2de5, whose RTL and scripts equal 30ffeb3's, in a fresh
clone with an empty build folder, on r24's routed base (``ECO_RELEASE``
set to r24's flow folder, which the stage reads and never writes):

- ``make eco-layout``: it copied the RTL, applied the patch, synthesized
  the copy, copied r24's routed layout, applied the description and ran
  the flow's fill, final report and GDS steps in the variant ``eco``.
- ``make test-eco`` on the release copy of r24: 0 of 7 failed. The
  wrong_pin case names ``u_config_regs._1720_``, the net of base 6's
  netlist, and stopped with ``u_config_regs._3411_/A carries
  u_config_regs._1720_``.
- ``make signoff-eco SIGNOFF_ARGS="-j 6 --record"``, which reused the
  patched layout and ran both steps after r24's release run had ended
  (31 minutes).
- ``make test-eco-checks`` on the patched layout, beside that sign-off:
  9 caught, 0 missed (6 minutes).

The change
----------

From the stage's log::

  eco: released layout: slow setup 18.0 ps, hold 29.1 ps; fast setup 224.7 ps, hold 10.5 ps
  eco: u_config_regs.u_metal_revision_0.u_tie_high/H from u_config_regs._1069_ to u_config_regs.metal_revision[0]
  eco: u_config_regs.u_metal_revision_0.u_tie_low/L from u_config_regs.metal_revision[0] to u_config_regs._1069_
  eco: 2 cells reconnected, 2 nets to route: u_config_regs._1069_ u_config_regs.metal_revision[0]
  eco: patched layout: slow setup 18.0 ps, hold 29.1 ps; fast setup 224.7 ps, hold 10.5 ps
  eco: patched layout: 0 slew and 0 capacitance violations

The slacks in these lines are the flow's own, on its extraction. No
spare was taken, and no net or reconnected input was added.

Sign-off
--------

From the run's log::

  PASS  frozen       5 of 5 items passed, 199 s
  PASS  equiv        6 of 6 items passed, 278 s
  PASS  slack        36 of 36 items passed, 460 s
  PASS  ir           2 of 2 items passed, 960 s
  PASS  drc          3 of 3 items passed, 1538 s
  PASS  mutants      2 of 2 items passed, 1574 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  eco-checks: 0 of 10 failed
  signoff-eco: 0 of 2 steps failed

``frozen`` compared the patched layout with the release copy of r24's
base: 0 changes in base layers, ports, pins, pin order and outline; cells
added 0, removed 0, resized 0, moved 0; nets rerouted 1. Equivalence
proved 22,418 registers, 166 outputs and 923 macro inputs equal to the
patched RTL copy's netlist. The patched layout's sign-off slacks and
power equal r24's (setup +21.5 ps at SS, hold +10.6 ps at FF, 97.8 mW).

The REVISION bench on the patched RTL copy printed::

  [0] revision: expecting 0x4a530601, seed 1, period 0.8417 ns
  [60477] summary: 76 responses checked, 61 of them REVISION and 0 ERROR_STATUS, 0 errors

The netlist that the ECO stage synthesized from the patched RTL copy has
92,870 cells by sign-off's size check, against 92,882 in the base's
netlist. Synthesis kept seed 0 of the four, as for the base.

Checks of the patched layout
----------------------------

``make eco-checks``: 0 of 10 failed. ``check-eco-paths`` in each of the
six corner and mode runs::

  check_eco_paths: SS_func PASS eco_paths: no new timing path: the revision only moves metal revision bits to their other tie cells (u_config_regs.u_metal_revision_0=1), which are constants; no new net and no reconnected input to time

``check-mask-layers``::

  compare_gds_layers: 40 layers compared, 5 differ (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing), 0 of them outside metal and via

The clock check passed at SS and FF (vertical group skew 9.2 and 8.9 ps,
port registers 18.9 and 12.9 ps off the mean), the scan shift simulation
18 of 18 items and the reset simulation 5 of 5. The floorplan, slot,
spare, SLVT (12.61%) and clock gating checks passed.

Not run
-------

The trial takes no spare and adds no timing path, so the spare cells of
base 6 and the timing of new logic on this base are exercised only by
the bad inputs of ``make test-eco-checks``.
