r04: trial synthesis and placement at LANES = 8
===============================================

This is the trial that the plan asks for before RTL freeze: the whole
design at LANES = 8, synthesized, counted per unit, placed with scan
flip-flops, clock gates, 5% derates, 10% on the SRAMs and the clock
uncertainty, and timed at SS. The design has 113,747 cells after synthesis
and 115,842 after placement, more than twice the planned 50,000, and LANES
stays at 8.

What was run
------------

Commit 5b20f95, RTL and scripts committed, from synthesis through detailed
placement, twice:

- r04a with every hook: scan swap, bit-slice slots and chain stitching.
- r04b with the scan swap and the chain stitching, without the slot script.

Both runs time the placed design before the clock tree, with ideal clocks
and wire estimates from placement, at the SS corner for setup and at SS and
FF for hold. No clock tree, routing or timing repair beyond the flow's
placement stage was run, and sign-off's own timing was not run. Hold before
the clock tree and every path into or out of an SRAM rest on the SRAMs'
typical-only models, so those figures are estimates.

Cells per unit
--------------

Counted by the unit instance at the start of each cell name, taps and end
caps left out. The placed column is r04b.

===========================================  ========  ===========  ========
unit                                         plan      synthesized  placed
===========================================  ========  ===========  ========
packet decoder, stripe control, registers    3,000     4,893        4,874
window line buffer                           2,000     665          685
sub-pixel interpolator                       18,000    53,182       51,806
match array, 8 lanes and merge               15,000    14,902       13,960
fusion                                       5,000     25,131       24,962
back-projection refiner                      5,000     12,705       12,777
output formatter                             1,500     181          179
port skid buffers and reset synchronizer                2,068        2,058
outside the units (repair and port buffers)  5,000     20           4,541
total                                        54,500    113,747      115,842
===========================================  ========  ===========  ========

Each match lane has 1,538 to 1,558 cells after synthesis. The interpolator
is three times its budget and the fusion five times, and together they hold
two thirds of the design. The locked ceiling of 100,000 cells is exceeded
by the placed count.

Choice of LANES
---------------

LANES stays at 8. The lanes and their merge are within their budget, so the
excess does not come from N. Going to 12 would add four lanes and four
interpolator columns, over 6,000 cells for the lanes alone, and take the
design further from 50,000. 6 is excluded because it cannot meet 128 cycles
per block. The size must come down in the interpolator, the fusion and the
refiner.

Outline
-------

The floorplan script derives the outline from the synthesized netlist, and
it is to be fixed at RTL freeze. For this netlist:

============================================  =============
item                                          area um2
============================================  =============
113,747 cells                                 16,369.8
24,674 flip-flops grown to their scan twins   1,798.7
seven SRAMs                                   6,882.0
about 8,430 taps and end caps                 245.8
total                                         25,296.3
core at 54%                                   46,845
============================================  =============

A 2:1 die with 2.16 um margins and an even number of 0.27 um rows gives a
core of 307.80 x 151.74 um (562 rows, 54.16%) in a die of 312.12 x 156.06
um. The placed design reported 54% utilization.

The four line-buffer banks stand at the north edge from the west corner,
banks 0 and 1 and banks 2 and 3 as mirrored pairs around 17.28 um pin
channels (x 2.2 to 103.6 um). The match vector SRAM stands at x 193.0 um,
east of the slot columns, pins facing west, and the two refiner register
files stand in the north-east corner around their own channel. In r04 the
macros lay 36 nm above the core's north edge, because the placement snapped
them up to the M4 track grid; the macro script now rounds down and refuses
a macro outside the core. Every row had a tap, and the early sign-off run
on r04b passed the tap rule for all 115,842 cells.

Placement timing at SS
----------------------

=========================  ============  ============
figure                     r04a slots    r04b
=========================  ============  ============
worst setup slack          -1,719.9 ps   +13.4 ps
total negative slack       -59,189.7 ps  0 ps
worst hold slack           -15.0 ps      -15.2 ps
SLVT share                 11.1%         5.7%
=========================  ============  ============

Without the slots the design meets the target of -42 ps with 13.4 ps to
spare. Its worst path runs from
``u_fusion.g_filter[4].u_filter.product_stage[1][4]`` to
``u_fusion.g_filter[4].u_filter.result[9]``. Hold misses are at the data
inputs of the match vector SRAM and the residual register file, which need
50 ps, and are left to the repair after the clock tree.

With the slots it misses by 1.7 ns. The worst ends, by register:

=============================================================  ===========
endpoint registers                                             worst slack
=============================================================  ===========
``u_interpolator.g_vertical[*].u_filter.result``               -1,719.9 ps
``u_interpolator.g_window_row[*].u_filter.result``             -498.5 ps
``u_interpolator.g_vertical[*].u_filter.product_stage``        -82.3 ps
``u_interpolator.g_window_row[*].u_filter.product_stage``      -58.5 ps
``u_refiner.g_uv[*].u_filter.product_held``                    -26.9 ps
=============================================================  ===========

The worst path runs from
``u_interpolator.g_vertical[9].u_filter.product_stage[3][4]`` to
``u_interpolator.g_vertical[9].u_filter.result[9]``. Both registers are in
slot column ``shared9`` at x 133.1 um, 6.5 um apart, but the adder between
them carries 16 fF nets with slews of 300 to 460 ps::

  u_interpolator._072954_/CON (FAx1_ASAP7_75t_L)   16.6 fF  434.7  212.1  1740.9 ^
  u_interpolator._072955_/CON (FAx1_ASAP7_75t_L)   16.9 fF  346.0  201.1  1968.6 v
  u_interpolator._072957_/CON (FAx1_ASAP7_75t_L)   16.5 fF  459.0  279.1  2275.3 ^

The slot script fixed 13,673 registers in 28 columns (lanes at x 167 to
189 um, shared columns at x 106 to 165 um, y 18 to 128 um) with a column
pitch of 3.06 um, of which the registers take 1.5 um. The logic between the
registers of one filter does not fit in the gaps, so placement puts it
outside the block of columns, and each stage of the filter crosses that
distance twice. The block of columns needs room for its logic, for example
by a wider pitch or fewer registers to a column, before the slot placement
can meet the target.

Pictures
--------

``r04_place.png`` is r04b and ``r04_place_slots.png`` r04a, the dense block
in the centre being the slot columns.

Not checked
-----------

The early sign-off run on r04b failed its constraint check on ports that no
port limit covers: the scan ports in the functional mode, the clock and
reset drivers, and the streams in the shift mode. It passed the lock, tap,
exception and constrained checks. Routing congestion, the clock tree, hold
repair and sign-off timing were not run.
