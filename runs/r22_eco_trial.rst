r22eco: ECO trial on base-layer revision 4
==========================================

The trial ``flow/eco/trial_metal_1`` moves the metal revision of release
1.3's base layers from 0 to 1 by tie rewiring alone
(``eco_tie u_config_regs.u_metal_revision_0 1``), so that REVISION reads
0x4A530401. Its RTL change, ``METAL_REVISION`` 4'd0 to 4'd1 in
``rtl/sre_pkg.sv``, is ``rtl.patch``, written by
``flow/eco/make_revision.sh flow/eco/trial_metal_1 --metal 1`` and applied
by make to a copy of ``rtl/`` in ``build/eco/rtl``. It is a trial of the
ECO stage, its checks and the sign-off of a patched layout on the new
base, not a release.

What was run
------------

At commit 1d2f76c, in a fresh clone with an empty build folder and an
empty HOME:

- ``make signoff-eco SIGNOFF_ARGS="-j 6 --record"``: 58 minutes. It built
  the base layout from the checkout's RTL (synthesis to GDS), copied the
  RTL, applied the patch, synthesized the copy, copied the routed base
  layout, applied the description, ran the flow's fill, final report and
  GDS steps in the variant ``eco``, ran the sign-off command with
  ``signoff/jaluit_sre_eco_trial.toml`` and then the checks of the
  patched layout (``make eco-checks``). Both steps passed.
- ``make test-eco`` on the same base: 0 of 7 failed.
- ``make test-eco-checks`` on the patched layout: 9 caught, 0 missed.

The base layout of this build is r22's: sign-off of the patched layout
wrote the same figures to ``runs/signoff.csv`` as r22 did for the base
(setup +27.963 ps at SS, hold +11.742 ps at FF, 98.106 mW, cell area
17,855.2 um2, wire length 1.20722 m, 91,856 timed endpoints), and the
flow's log gives the same last hold repair as r22's (1,668 cells in one
round, +11.6 ps on the flow's extraction). The sha256 of its routed DEF
is ``b3eaa1b2f16b9f413ec595f1f2bd41adf147cb41b03ed5f50707a9eaba3d8e5d``;
r22's DEF had no checksum recorded, so the DEFs were not compared byte by
byte.

The change
----------

From the stage's log::

  eco: released layout: slow setup 25.0 ps, hold 30.2 ps; fast setup 217.6 ps, hold 11.6 ps
  eco: u_config_regs.u_metal_revision_0.u_tie_high/H from u_config_regs._0811_ to u_config_regs.metal_revision[0]
  eco: u_config_regs.u_metal_revision_0.u_tie_low/L from u_config_regs.metal_revision[0] to u_config_regs._0811_
  eco: 2 cells reconnected, 2 nets to route: u_config_regs._0811_ u_config_regs.metal_revision[0]
  eco: detailed routing took 1.5 s
  eco: patched layout: slow setup 25.0 ps, hold 30.2 ps; fast setup 217.6 ps, hold 11.6 ps
  eco: patched layout: 0 slew and 0 capacitance violations

The slacks in these lines are the flow's own, on its extraction. The list
of changes holds one line, the tie of ``u_config_regs.u_metal_revision_0``
at 1: no spare taken, no new net, no reconnected input.

Sign-off
--------

From the run's log::

  PASS  frozen       5 of 5 items passed, 304 s
  PASS  slack        36 of 36 items passed, 609 s
  PASS  bench        10 of 10 items passed, 984 s
  PASS  ir           2 of 2 items passed, 1504 s
  PASS  drc          3 of 3 items passed, 1980 s
  PASS  mutants      2 of 2 items passed, 2022 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS jaluit_sre_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff-eco: 0 of 2 steps failed

``frozen`` compared the patched layout with the release copy of the base:
0 changes in base layers, ports, pins, pin order and outline; cells
added 0, removed 0, resized 0, moved 0; nets rerouted 1. The goals of the
trial's configuration are the limits file's (power, throughput, die
area); the release's goals for setup, IR drop and hold are in
``signoff/jaluit_sre.toml`` only. The trial lists no ``[[fault]]``, and
``record`` wrote the figures, as a first run of a configuration must.

=====================  =================================================================
check                  result
=====================  =================================================================
equiv                  6 of 6 items: 22,418 registers and 166 outputs proved equal to the patched RTL copy's netlist
rtl                    6 of 6 items: proved equal to the patched RTL copy
coverage               3 of 3 items (lines 99.5%, branches 98.8% by the design's own bench)
slack                  36 of 36 items: setup +28.0 ps at SS, hold +11.7 ps at FF
power                  3 of 3 items: 98.106 mW
lvs                    7 of 7 items, SRAMs as black boxes
drc                    3 of 3 items
antenna                N/A: the kit has no antenna rules
=====================  =================================================================

The netlist that the ECO stage synthesizes from the patched RTL copy has
93,719 cells against 95,686 in the base's netlist; sign-off's
equivalence proved the patched layout equal to it. The cause of the
difference was not examined.

The REVISION bench
------------------

Sign-off runs the ``[[extra_bench]]`` entries in coverage and mutants. In
the coverage check the run ``test=revision,metal_revision=1`` on the
patched RTL copy printed::

  [0] revision: expecting 0x4a530401, seed 1, period 0.8417 ns
  [60477] summary: 76 responses checked, 61 of them REVISION and 0 ERROR_STATUS, 0 errors

and ``test=error_status`` 160 responses, 100 of them ERROR_STATUS, 0
errors.

Checks of the patched layout
----------------------------

``make eco-checks``: 0 of 10 failed. ``check-eco-paths`` in each of the
six corner and mode runs::

  check_eco_paths: SS_func PASS eco_paths: no new timing path: the revision only moves metal revision bits to their other tie cells (u_config_regs.u_metal_revision_0=1), which are constants; no new net and no reconnected input to time

``check-mask-layers``::

  compare_gds_layers: 40 layers compared, 5 differ (M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing), 0 of them outside metal and via

The clock check passed at SS and FF (vertical group skew 10.1 and
10.3 ps, port registers +15.8 and +7.8 ps off the mean), the scan shift
simulation 18 of 18 items, through 16 chains, and the reset simulation 5
of 5. The floorplan, slot, spare, SLVT (10.89%) and clock gating checks
passed.

``make test-eco`` on the release copy::

  eco test: PASS wrong_driver, stopped: Error: eco.tcl, 502 eco: u_config_regs.select_error/D is driven by u_config_regs._3474_ (INVxp33_ASAP7_75t_L), not by NAND2*
  eco test: PASS wrong_pin, stopped: Error: eco.tcl, 502 eco: u_config_regs._3474_/A carries u_config_regs._1852_, not pin u_config_regs.command_valid QN (u_config_regs._0770_)
  eco test: 0 of 7 failed

``make test-eco-checks`` on the patched layout::

  bad input rtl_checksum: PASS, caught: sha256sum: WARNING: 1 computed checksum did NOT match
  bad input rtl_patch: PASS, caught: 1 out of 1 hunk FAILED -- saving rejects to file rtl/sre_pkg.sv.rej
  bad input spares_unlisted: PASS, caught: check_spares: FAIL spare_outputs: 1 spare outputs drive a net that no revision lists {spare_0_0_INVx1_0 drives spare_0_0_patch}
  bad input spares_wrong_list: PASS, caught: check_spares: FAIL spares_taken: 0 of 1 listed spares found in the islands, 0 of them drive nothing 
  bad input paths_margin: PASS, caught: check_eco_paths: FF_func FAIL eco_hold: worst hold slack of the new logic 27.1 ps (at least 40.0), u_config_regs.error_status[0]$_SDFF_PP0_/QN to u_config_regs.
  bad input paths_empty_list: PASS, caught: check_eco_paths: FF_func FAIL eco_changes: build/eco/checks_bad/changes_empty.txt lists 0 new nets and 0 reconnected pins
  bad input paths_missing_net: PASS, caught: check_eco_paths: FF_func FAIL eco_objects: found 0 of 1 new nets and 0 of 0 inputs in the layout
  bad input mask_active: PASS, caught: compare_gds_layers: FAIL 11/0 Active drawing (base): differs, shapes of jaluit_sre
  bad input mask_moved: PASS, caught: compare_gds_layers: FAIL 1/0 well drawing (base): differs, instances of INVx3_ASAP7_75t_L in jaluit_sre
  bad inputs: 9 caught, 0 missed

Where the trial takes no spare and reconnects no input, the test plants
them: ``spare_driving`` of ``tests/checks/damage.tcl`` in a copy of the
patched DEF, and the D input of ``u_config_regs.result_value[0]`` in a
copy of the list (``ECO_MARGIN_PIN``, a name of base 4's netlist). The
description and the wrong_pin case name nets of base 4's netlist, so a
new synthesis of the base needs them written again.
