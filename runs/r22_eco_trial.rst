r22: ECO trial on base-layer revision 4 (draft)
===============================================

Draft: the figures below are those of the trial, measured on the trial
build t1 of base-layer revision 4. The closing figures are to be filled
in from the closing run, which rebuilds everything from a fresh clone.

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

In the clone ``/work/h_eco`` (build folder
``/var/cache/jaluit/h_eco_build``), with the root Makefile of the lead's
working tree, on the routed layout of the trial build t1
(``ECO_RELEASE=/var/cache/jaluit/t1_build/flow``, read only):

- ``make eco-layout ECO_RELEASE=...``: 45 s. It copied the RTL, applied
  the patch, synthesized the copy, copied t1's routed layout, floorplan
  and slot maps, applied the description and ran the flow's fill, final
  report and GDS steps in the variant ``eco``.
- ``make eco-checks ECO_RELEASE=...``, with the corner and mode runs of
  ``check-eco-paths`` in two groups of three to keep to four threads:
  0 of 10 checks failed (8.4 minutes), and 0 of 3 runs in the second
  group.
- ``make test-eco ECO_RELEASE=...``: 0 of 7 failed, 54 s.
- ``make test-eco-checks ECO_RELEASE=...``: 9 caught, 0 missed, 8.0
  minutes (a first run caught 7 and missed the two timing cases, which
  the tie-only list could not plant until ``check-eco-paths`` took a list
  with inputs but no new net; fixed in 716a816).
- ``signoff run signoff/jaluit_sre_eco_trial.toml --only
  frozen,equiv,rtl,design,bench --out build/so_eco_logic -j 3``: SIGNOFF
  PARTIAL with 5 of 5 checks passed, 6.1 minutes.
- ``signoff run signoff/jaluit_sre_eco_trial.toml --only timing,coverage
  --out build/so_eco_timing -j 3``: SIGNOFF PARTIAL with 9 of 9 checks
  passed, 28.1 minutes (a first attempt stopped when the machine's disk
  filled).
- ``signoff run signoff/jaluit_sre_eco_trial.toml --only layout --out
  build/so_eco_layout -j 1``: SIGNOFF PARTIAL with 6 of 6 checks
  passed and antenna N/A, 41.2 minutes; power 97.1 mW, wire length
  1.207 m, cell area 17,618 um2.
- ``tests/bench/run --extra jaluit_sre_revision_tb --rtl-copy
  build/eco/rtl``: the REVISION bench on the patched RTL copy.

The change
----------

From the stage's log::

  eco: released layout: slow setup 10.0 ps, hold 30.1 ps; fast setup 221.9 ps, hold 12.1 ps
  eco: u_config_regs.u_metal_revision_0.u_tie_high/H from u_config_regs._0811_ to u_config_regs.metal_revision[0]
  eco: u_config_regs.u_metal_revision_0.u_tie_low/L from u_config_regs.metal_revision[0] to u_config_regs._0811_
  eco: 2 cells reconnected, 2 nets to route: u_config_regs._0811_ u_config_regs.metal_revision[0]
  eco: detailed routing took 1.5 s
  eco: patched layout: slow setup 10.0 ps, hold 30.1 ps; fast setup 221.9 ps, hold 12.1 ps
  eco: patched layout: 0 slew and 0 capacitance violations

The list of changes holds one line,
``tie u_config_regs.u_metal_revision_0 1 u_config_regs.metal_revision[0]``:
no spare taken, no new net, no reconnected input.

Sign-off's frozen check against the release copy: 0 changes in base
layers, ports, pins, pin order and outline; cells added 0, removed 0,
resized 0, moved 0; nets rerouted 1.

=====================  =================================================================
check                  result
=====================  =================================================================
design                 14 of 14 items, 70 s
bench                  10 of 10 items (the locked bench's 7 runs), 100 s
equiv                  6 of 6 items: 22,418 registers and 166 outputs proved equal to the patched RTL copy's netlist, 211 s
frozen                 5 of 5 items, 305 s
rtl                    6 of 6 items: proved equal to the patched RTL copy, 350 s
coverage               3 of 3 items (lines 99.5%, branches 98.8% by the design's own bench)
corners                11 of 11 items
parasitics             3 of 3 items
slack                  36 of 36 items: setup slack 14.0 ps, hold slack 11.7 ps
clocks                 10 of 10 items
electrical             13 of 13 items
sdc                    20 of 20 items
constrained            19 of 19 items: 91,856 timed endpoints
exceptions             3 of 3 items
placement              4 of 4 items
grid                   7 of 7 items
power                  3 of 3 items: 97.129 mW
ir                     2 of 2 items
macros                 15 of 15 items
routing                6 of 6 items
antenna                N/A: the kit has no antenna rules
=====================  =================================================================

The REVISION bench
------------------

Sign-off runs the ``[[extra_bench]]`` entries in coverage and mutants
only. In the coverage check (``--only timing,coverage``, 3 of 3 items,
609 s) the run ``test=revision,metal_revision=1`` on the patched RTL copy
printed::

  [0] revision: expecting 0x4a530401, seed 1, period 0.8417 ns
  [60477] summary: 76 responses checked, 61 of them REVISION and 0 ERROR_STATUS, 0 errors
  BENCH PASS

and ``test=error_status`` 160 responses, 100 of them ERROR_STATUS, 0
errors. The bench was also run on its own on the patched RTL copy::

  test=revision,metal_revision=1 pass     2.8 s
  test=error_status            pass     4.2 s
  [0] revision: expecting 0x4a530401, seed 1, period 0.8417 ns
  [60477] summary: 76 responses checked, 61 of them REVISION and 0 ERROR_STATUS, 0 errors

This needs the bench's ``BASE_LAYER_REVISION`` at 8'd4; with 8'd3, as
committed at 600f273, it fails with ``expected ... 0x4a530301, got ...
0x4a530401``. On the unpatched RTL, ``+metal_revision=1`` fails, as it
must.

Checks of the patched layout
----------------------------

``check-eco-paths`` in each of the six corner and mode runs::

  check_eco_paths: SS_func PASS eco_paths: no new timing path: the revision only moves metal revision bits to their other tie cells (u_config_regs.u_metal_revision_0=1), which are constants; no new net and no reconnected input to time

``check-mask-layers``: 40 layers compared, 5 differ (M1, M2, V1, V2, M3),
0 of them outside metal and via. The clock check passed at SS and FF, the
scan shift simulation 18 of 18 items, the reset simulation (on the
patched RTL copy) 5 of 5.

``make test-eco`` on the release copy of t1::

  eco test: PASS wrong_driver, stopped: Error: eco.tcl, 502 eco: u_config_regs.select_error/D is driven by u_config_regs._3474_ (INVxp33_ASAP7_75t_L), not by NAND2*
  eco test: PASS wrong_pin, stopped: Error: eco.tcl, 502 eco: u_config_regs._3474_/A carries u_config_regs._1852_, not pin u_config_regs.command_valid QN (u_config_regs._0770_)
  eco test: 0 of 7 failed

``make test-eco-checks`` on the patched layout::

  bad input rtl_checksum: PASS, caught: sha256sum: WARNING: 1 computed checksum did NOT match
  bad input rtl_patch: PASS, caught: 1 out of 1 hunk FAILED -- saving rejects to file rtl/sre_pkg.sv.rej
  bad input spares_unlisted: PASS, caught: check_spares: FAIL spare_outputs: 1 spare outputs drive a net that no revision lists {spare_0_0_INVx1_0 drives spare_0_0_patch}
  bad input spares_wrong_list: PASS, caught: check_spares: FAIL spares_taken: 0 of 1 listed spares found in the islands, 0 of them drive nothing
  bad input paths_margin: PASS, caught: check_eco_paths: FF_func FAIL eco_hold: worst hold slack of the new logic 19.0 ps (at least 40.0), u_config_regs.error_status[0]$_SDFF_PP0_/QN to u_config_regs.[...]
  bad input paths_empty_list: PASS, caught: check_eco_paths: FF_func FAIL eco_changes: build/eco/checks_bad/changes_empty.txt lists 0 new nets and 0 reconnected pins
  bad input paths_missing_net: PASS, caught: check_eco_paths: FF_func FAIL eco_objects: found 0 of 1 new nets and 0 of 0 inputs in the layout
  bad input mask_active: PASS, caught: compare_gds_layers: FAIL 11/0 Active drawing (base): differs, shapes of jaluit_sre
  bad input mask_moved: PASS, caught: compare_gds_layers: FAIL 1/0 well drawing (base): differs, instances of INVx5_ASAP7_75t_L in jaluit_sre
  bad inputs: 9 caught, 0 missed

Where the trial takes no spare and reconnects no input, the test plants
them: ``spare_driving`` of ``tests/checks/damage.tcl`` in a copy of the
patched DEF, and the D input of ``u_config_regs.result_value[0]`` in a
copy of the list (``ECO_MARGIN_PIN``, a name of base 4's netlist).

To be filled in
---------------

- The closing run's figures from a fresh clone, with the base built in
  the clone (``make signoff-eco``), and the whole sign-off run of
  ``signoff/jaluit_sre_eco_trial.toml``, whose first run needs
  ``--record`` or fails ``record`` for want of figures in
  ``runs/signoff.csv``.
