r02: scan enable in the layout constraints
==========================================

The first placement of the whole design missed by 10.4 ps, and every
failing endpoint was the scan enable pin of a flip-flop. The layout
constraints leave ``scan_en`` free and gave it the stream budget of 340 ps
at the functional period, so its tree to 22,000 flip-flops had under half a
period. Sign-off times that port only in the shift mode, at 5 ns.

What was run
------------

Synthesis, floorplan and placement through detailed placement with commit
27dc300 (SLVT price 0.3), on the RTL of the working tree, in which the
fusion, interpolator and match array were not yet committed. The scan swap
ran. The slot script and the chain stitching were left out: the slot script
found no free site in a shared column, and the stitching stopped at an
inverter that timing-driven placement had put on ``scan_en``. Both were
fixed in their own scripts before r03.

Worst paths at SS
-----------------

::

  Endpoint                                                  Required  Actual   Slack
  u_refiner.g_uh_bank[0].g_row[2].values[36]$_DFF_P_/SE        742.2   752.6   -10.4
  u_refiner.g_uh_bank[0].g_row[1].values[48]$_DFF_P_/SE        742.2   752.6   -10.4
  u_fusion.g_blend[0].estimate[8]$_DFF_P_/D                    783.9   785.3    -1.4

The worst register-to-register path, in the fusion's blend, missed by
1.4 ps. Hold before the clock tree was -12.4 ps at the data inputs of the
match vector SRAM, whose 50 ps hold requirement comes from its typical-only
model, so that figure is an estimate.

Fix
---

The layout constraints give paths from ``scan_en`` five periods for setup
and keep their hold check at the launching edge (commit 549d62d). The shift
clock is 5 ns, more than five functional periods, and ``scan_en`` is
constant in the functional mode. The mode constraints that sign-off reads
are unchanged.

=================================  ===========  ===========
figure                             r02          r04b
=================================  ===========  ===========
worst setup slack                  -10.4 ps     +13.4 ps
total negative slack               -333.8 ps    0 ps
``scan_en`` among the worst ends   all          none
=================================  ===========  ===========

The RTL changed between the two runs, so the gain in the register paths is
not the constraint's alone.

Correction (2026-12-22)
-----------------------

The first paragraph says that sign-off times ``scan_en`` in the shift mode
at 5 ns. It did not. The shift constraints held ``scan_en`` at 1 by case
analysis and the functional ones at 0, so no mode timed a transition of
the port, and only the layout constraints above timed it. A timing run of
sign-off on r22's layout with those constraints (``--only timing``) timed
45,746 setup endpoints in the shift mode, among them the 22,409 SI pins,
22,366 D pins and the 235 clock gates' enables, and no SE pin.

From release 1.4 the shift mode leaves ``scan_en`` free. At the 5 ns
tester clock it times ``scan_en`` into the SE pins of the 22,409 chained
flip-flops and of the 235 clock gates, with the 340 ps input budget, as
well as every scan link and the capture paths. Sign-off's timing run on
r22's layout with these constraints timed 68,572 setup endpoints in the
shift mode, the 22,644 SE pins among them, and passed its slack,
constrained, exceptions and sdc checks. ``scan_en`` had +4027.1 ps of
setup at SS and +123.3 ps of hold at FF.
