r11: SRAM clock arrival and hold buffers
========================================

In r10 the SRAM clocks arrived up to 31 ps after the mean register arrival
at SS, and the layout carried 4,733 hold buffers. This record measures the
clock by group and the hold buffers by stage, tries balancing the SRAM
clocks, and gives the reason the late clocks were kept.

Failing lines
-------------

The project's clock check on r10's extracted wires (``make check-clock``),
arrivals in ps::

  check_clock_tree: group              pins      least       most       skew     off mean
  SS  registers         22383      280.2      359.0       29.6        +16.1
  SS  macros                7      303.1      374.1       22.7        +30.8
  FF  registers         22383      168.7      217.2       22.0        +12.3
  FF  macros                7      181.0      228.2       20.5        +23.2

Cause
-----

Each SRAM clock pin hangs on a BUFx8 of its own, fed from the tree net
above the register leaf nearest to the pin. The four line-buffer banks
stand at the west edge, 10 to 67 um from that leaf, and a timing probe of
r10 at SS put them 24 to 30 ps after the mean register arrival (17 to 23 ps
at FF), and the other three macros 6 to 9 ps after it. The buffer's own
stage, from its input to the SRAM pin, took 48 to 55 ps at SS.

Most hold buffers are not at the SRAMs. In r10, 1,551 sit in front of
fusion data inputs, 553 and 483 in front of the fusion's and the
interpolator's scan inputs, and 331 in front of the input skid buffer, whose
port budget has a minimum input delay of 0 ps. The SRAM inputs had 0.66
buffers each on average after the tree (914 inputs), and their hold at FF
settled at 17 to 18 ps on the routed layout.

Attempt
-------

``post_cts.tcl`` measured each SRAM clock pin against the mean register
arrival after the macro buffers were hung, and fed a buffer one tree level
higher where it arrived more than half a level late (2161ec8). Trial t3
(power grid edges and this change, 6 threads) and the first closing run
(8 threads) gave:

====  ============================  ==============================
run   banks off the mean, SS,       register files off the mean
      estimated after the tree
====  ============================  ==============================
t3    +28 to +52, moved to +6 to    +15 to +16, not moved
      +13
c1    +47 to +91, moved to +41 to   +12 to +19, the residual file
      +47                           moved to -10 and -11
====  ============================  ==============================

On t3's routed layout the clock check gave, in ps:

======  =========  ======================  =====================  ====================
corner  group      least, most             skew                   off mean
======  =========  ======================  =====================  ====================
SS      registers  277.6, 360.4            36.0                   -18.1
SS      macros     292.6, 353.7            14.3                   +11.5
SS      ports      280.6, 351.4            20.9                   -12.2
FF      registers  168.9, 213.4            18.2                   -9.5
FF      macros     176.7, 214.4            11.4                   +9.7
FF      ports      170.3, 210.8            13.2                   -7.0
======  =========  ======================  =====================  ====================

with 1,966 hold buffers after the tree, 1,362 after global routing and 731
on the extracted layout (r10: 2,196, 1,648 and 883), and 0.51 buffers in
front of each SRAM input after the tree (r10: 0.66). In the first closing
run the feed one level up was still far from the banks, which stayed 41 to
47 ps late. Both runs ended global routing with more overflow than r10 (15
and 30 edges), and the first closing run stopped there
(runs/r11_routing.rst). The change was taken out again (57fc894).

Fix
---

The late bank clocks are kept, and the specification's clock tree section
derives their cost from the SRAM paths' slacks of r10. A late SRAM clock
moves slack from the write inputs to the reads, which have 350 to 430 ps
at SS, and adds to the 50 ps hold requirement of the inputs, which the hold
repair meets. It is not useful skew.

Before and after
----------------

Arrivals in ps, from the project's clock check on the extracted wires.
Hold buffers are counted as the flow's repair reports them, and in the
routed DEF for the total (121 more are inserted at the floorplan and 6 or 7
at placement, and repair removes some later).

=============================  ======================  ======================
figure                         r10 (84074ef)           closing run r12
=============================  ======================  ======================
insertion delay, mean, SS/FF   344.0 / 205.0           342.0 / 204.0
register skew, SS/FF           29.6 / 22.0             32.5 / 21.7
SRAMs off the mean, SS/FF      +30.8 / +23.2           +23.7 / +20.3
port registers off the mean,   -13.7 / +8.4            -12.3 / -7.9
SS/FF
hold buffers inserted after    2,196 / 1,648 / 883     2,030 / 1,320 / 773
the tree / global routing /
extracted layout
hold buffers in the layout     4,733                   4,130
=============================  ======================  ======================

The closing layout, with the r10 feed, has the SRAMs 20 to 24 ps after
the mean and 603 fewer hold buffers than r10, most of the difference on
the routed layout. Sign-off's clocks check passes, with a register skew of
30.5 ps and the port registers 8.7 ps from the mean.

Open
----

- The line-buffer banks arrive about 30 ps late. A balanced feed needs a
  tree branch of its own near the banks, which no run has tried.
- The fusion's hold buffers (about a third of the total) were not traced to
  their clock branches.
