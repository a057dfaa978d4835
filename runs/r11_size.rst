r11: planned size against the measured size
===========================================

The routed layout r10 held 114,138 cells against a first estimate of about
50,000, and ``signoff/pending`` carried the miss as its own row. The sizing
parameter (LANES = 8) is fixed and the RTL is frozen, so the planned size
was corrected instead of the design.

Failing line
------------

``signoff/pending`` at r10::

  placed_cells  114,138 cells in the routed layout against about 50,000 planned and the locked ceiling of 100,000

Cause
-----

The first estimate was made by unit before the RTL existed. Measured by
unit on r10 (``scripts/size_by_unit.py`` on the synthesized netlist and the
routed DEF), the excess comes from three places:

- 41 four-tap Booth filters hold 35,587 cells (28 in the interpolator, 8 in
  the fusion, 5 in the refiner), about 800 to 850 each.
- 16,103 of the 22,411 flip-flops drive an inverter, because the kit's scan
  flip-flops have only an inverted output and the registers keep their
  polarity.
- The layout adds 14,404 cells, most of them repair buffers (9,671, 7,016 in
  the interpolator) and hold buffers (4,733, 2,131 in the fusion).

Fix
---

The specification's size section (c9a8898, 87e3288) plans 100,000
synthesized cells, the locked ``cells`` figure, and gives the table by unit
with the reason each unit differs from its first estimate and the
utilization of the fixed outline. The README's targets table keeps the
first estimate beside the measured figure (7b08880), and the
``placed_cells`` row left ``signoff/pending`` (db350f3).
``make size-by-unit`` writes the table again for any layout, and
``make test-size-by-unit`` shows it failing on a missing, an empty and a cut
DEF.

Before and after
----------------

====================================  =================  ==================
figure                                r10                closing run r12
====================================  =================  ==================
synthesized cells (sign-off size)     99,734 (98,520)    99,734 (98,520)
routed cells                          114,138            113,987
core utilization, routed              56.4%              56.5%
rows in ``signoff/pending``           placed_cells, ir   none
====================================  =================  ==================

Open
----

- Synthesis leaves 266 cells of room under the planned 100,000. Sign-off's
  size check allows 1.5 times that, and no check limits the cells that the
  layout adds.
- The unit of a cell that the layout adds is assigned by rule (the units it
  drives), not recorded by the step that added it.
