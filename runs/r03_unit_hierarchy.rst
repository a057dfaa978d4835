r03: adders of the shared filter and the synthesis hierarchy
============================================================

With every module kept in synthesis, the placed design missed by 63.9 ps
without slots. The worst paths all ended in the final sum of the pixel
filter, which synthesis had built as a ripple of fifteen full adders.

What was run
------------

Commit bbf0f6a, RTL and scripts committed, from synthesis through detailed
placement, twice: r03a with every hook (scan swap, slots, chain stitching)
and r03b with the scan swap and the stitching but without the slot script,
to tell the slots' share of the miss from the rest. r03c is synthesis alone
of the same RTL with the hierarchy setting that commit 20d1e79 later made
the rule. r03c was not placed.

Worst path of r03b at SS
------------------------

::

  u_interpolator.g_vertical[2].u_filter.near_sum[1]$_DFF_P_/QN    81.1
  u_interpolator.g_vertical[2].u_filter._1419_/CON (FAx1)        240.2
  ... thirteen more FAx1 carry stages ...
  u_interpolator.g_vertical[2].u_filter._1434_/SN (FAx1)         777.3
  u_interpolator.g_vertical[2].u_filter.result[1]$_DFF_P_/D      857.8
                                                        slack    -63.9

Cause
-----

Synthesis kept every module and built a module that has many places, such
as the pixel filter, once for all of them, with a guessed share of the
period at its ports. The estimate then missed by 66 ps on the path from
``u_interpolator.vertical_row`` into the vertical filters, and the rest of
the filter was sized for the relaxed clock. The fix keeps only the units and
the match lanes, each built in place with the timing of the whole design,
so that cell names still carry the unit's path for the per-unit counts and
the slot map.

======  ================================  ===============  =========  ==============
run     hierarchy                         placed WNS       cells      estimate
======  ================================  ===============  =========  ==============
r03a    every module, slots               -151.4 ps        115,699    -66 ps
r03b    every module, no slots            -63.9 ps         115,699    -66 ps
r03c    units and lanes in place          not placed       113,691    +2 ps
======  ================================  ===============  =========  ==============

In r03a the worst path ran from ``u_stripe_control.next_index[2]`` to
``u_stripe_control.run_cycle[1]`` (-151.4 ps, with 200 ps slews on nets
pulled across the slot columns), followed by the vertical filters of the
interpolator (-133.6 ps). The slots are taken up in r04.

Not checked
-----------

The TNS and hold figures in the runs table come from the same reports. Hold
is before the clock tree, at SRAM inputs whose requirement comes from a
typical-only model, so it is an estimate.
