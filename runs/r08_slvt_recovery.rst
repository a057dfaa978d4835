r08: SLVT recovery and legality checks at placement
===================================================

The timing repair at the end of placement meets setup by resizing cells to
SLVT, and in the placement of 7e9887e it left 26.8% of the cells SLVT,
against the limit of 25%. Synthesis gives only 1.1%. A step after the
repair now swaps SLVT cells back to their LVT twins, those with the most
slack first, in bands of slack, and undoes and splits any band that takes
the worst slack below the lower of the repair's own figure and 10 ps. The
twins share a footprint, so the placement stays legal.

The same run is the first with the placement stage's own legality check:
every supply pin on its net, each supply grid connected, and each macro on
the manufacturing grid, inside the core and clear of the others. Its first
trial, on the placement of 41cadd8, found the supply pins of the scan input
buffers that chain stitching adds left off VDD and VSS. The stage now joins
the supplies before the check.

What was run
------------

Commit bed21fb, the whole of ``.ci/run`` in a fresh clone with an empty
HOME, which includes synthesis through detailed placement with every hook.
Timing is at SS for setup and SS and FF for hold, with ideal clocks before
the clock tree. The clock tree and routing were not run. The hold figure
lies on an SRAM data input and rests on its typical-only view, so it is an
estimate, left to the repair after the tree.

Results
-------

==============================  ===============================
figure                          bed21fb
==============================  ===============================
synthesized cells               99,734 (1.1% SLVT)
placed cells                    107,758
worst setup slack, no repair    -290.5 ps
after the setup repair          +20.8 ps
after the SLVT recovery         +10.0 ps, TNS 0
worst hold slack                -9.9 ps (estimate)
SLVT cells after the repair     29,421
swapped back to LVT             17,835
SLVT share                      10.75% (limit 25%)
die and core                    301.3 x 150.7 um and 297.0 x 146.3 um
utilization at the floorplan    53.8%
utilization after placement     55%
==============================  ===============================

::

  vt_recovery: 29421 SLVT cells, worst slack 20.8 ps, floor 10.0 ps
  vt_recovery: slack from 100 ps, 4169 of 4313 swapped to LVT, worst slack 11.0 ps
  vt_recovery: slack from 50 ps, 5574 of 9108 swapped to LVT, worst slack 10.0 ps
  placed: supplies connected, 7 macros legal
  check_slvt: PASS slvt_share: 10.75% of 107758 cells are SLVT, at most 25.0%

The CI steps took 31 minutes together, against an aim of 20:

==============  ========
step            seconds
==============  ========
signoff         358
model           171
flow            637
equivalence     85
early           405
checks          91
check-tests     100
==============  ========

``r08_place.png`` is the placement. The legality check's own bad-layout
test (``tests/checks/layout_legal/run.sh``) catches a cut supply pin and a
macro moved onto another, and passes the placement as built.

Open
----

The recovery runs only at placement. The repair after the clock tree can
add SLVT again, and no routed run has been measured since. The recovery
adds about five minutes to the placement stage.
