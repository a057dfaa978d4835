r06: setup repair at placement, with the slots
==============================================

The flow's placement stage sizes and buffers for slew and load but repairs
setup only after the clock tree, so every placed figure up to r05 was taken
before any timing repair. With the bit-slice slots fixed, that left the
interpolator's filters hundreds of picoseconds short (r04a, r05). A setup
repair at the end of detailed placement, with ideal clocks, and a second
legalization now close the placed design with the slots in place.

What was run
------------

Commit c622d00, from a clean export of the repository, through detailed
placement with every hook: scan swap, bit-slice slots (37 columns, 13,703
registers) and chain stitching. The slot region had been sized by the area
of the lane and interpolator cells in commit 3efb05f. Timing is at SS for
setup and at SS and FF for hold, before the clock tree. A trial of the clock
tree stage on the r05 placement (not recorded as a run) showed the
constraints read again after the tree, with port budgets counted from a
register at the mean arrival, and its repair ending at -1.1 ps.

Results
-------

==========================  =============  =============
figure                      before repair  after repair
==========================  =============  =============
worst setup slack           -107.7 ps      +21.8 ps
total negative slack        -2,410.5 ps    0 ps
violating endpoints         121            0
worst hold slack                           -10.0 ps
placed cells                               115,326
SLVT share                                 17.1%
==========================  =============  =============

The figures before repair are the repair's own first row, which takes wires
a little worse than the report after it. The worst paths left after repair
are in the interpolator and the refiner, all meeting:

::

  Startpoint                                                    Endpoint
  u_interpolator.g_vertical[4].u_filter.product_stage[3][5]     u_interpolator.g_vertical[4].u_filter.result[1]   +21.8
  u_refiner.u_uh_filter.taps_held[0]                            u_refiner.u_uh_filter.product_held[0][18]
  u_refiner.g_uv[0].u_filter.taps_held[5]                       u_refiner.g_uv[0].u_filter.product_held[0][19]

Hold is left to the repair after the tree. Its worst ends are the data
inputs of the residual register file, whose 50 ps requirement comes from a
typical-only model, so the hold figure is an estimate.

Cells per unit after this run
-----------------------------

========================  ===========  ========
unit                      synthesized  placed
========================  ===========  ========
u_interpolator            52,974       48,574
u_fusion                  21,193       20,305
u_match_array             14,918       13,457
u_refiner                 12,943       12,516
u_config_regs             2,931        2,889
u_stripe_control          1,317        1,279
u_out_skid, u_in_skid     2,092        2,073
u_packet_decoder          653          644
u_line_buffer             663          680
u_output_formatter        180          178
u_reset_sync              6            6
outside the units         21           12,725
total                     109,891      115,326
========================  ===========  ========

The cells outside the units are the buffers that placement and repair
added. The outline follows the netlist at 54%: a core of 305.64 x 150.66 um
in a die of 309.96 x 154.98 um. The picture is ``r06_place.png``.

Checks, and what was not checked
--------------------------------

The project's placement checks (``make check-place``: floorplan and scan,
SLVT share, clock gating, slots) passed on this placement, and so did the
early sign-off run on its DEF (lock, taps, exceptions, constrained ends and
constraints in both modes, ending SIGNOFF PARTIAL). No clock tree,
hold repair, routing or sign-off timing belongs to this run. The size stays
more than twice the planned 50,000 cells and above the locked ceiling of
100,000.
