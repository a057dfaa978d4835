r07: clock tree and routing
===========================

The flow now goes on from detailed placement through the clock tree, global
and detailed routing, the final DEF and the GDS, each stage rerun only when
its inputs change. The clock tree closes at placement estimates. Global
routing still leaves overflow in the bit-slice columns, so the flow as
committed stops before detailed routing. A trial that leaves that stop out
(r07f) routed every net with 27 violations left, and wrote a final DEF and a
GDS with all seven SRAMs as black boxes. Extraction refused that layout for
its two shorts, so there is no parasitics file, no extracted timing and no
sign-off run yet.

What was run
------------

Every run started from a clean export of its commit, with 8 threads. The
RTL is the same in all of them (last changed in dbcc558), so the netlist of
99,734 synthesized cells did not change between runs. The slot script
changed once, between r07c and r07d, so r07d's column figures are not a
clean comparison with the earlier runs.

====  =======  ==============================================================
run   commit   what changed
====  =======  ==============================================================
r07a  ed0486a  clock tree hooks, routing with the platform's layer settings
r07b  07671e7  estimate file in R0, less capacity held back on M3 to M7,
               stop after global routing on any overflow
r07c  07671e7  trial on r07b's clock tree with the overflow stop left out
               (``POST_GLOBAL_ROUTE_TCL`` empty)
r07d  41cadd8  estimate file back in MY, every macro shifted onto an M3
               track, overflow stop left out as in r07c, and the slot
               script of 7e9887e (each column sized by its own rows)
r07e  3c11511  column registers padded by a site on both sides, overflow
               stop left out; stopped in placement (padding check, 636
               registers abut another fixed cell)
r07f  99f1d72  padding only on the sides that no fixed cell abuts, overflow
               stop left out
====  =======  ==============================================================

r07d was also routed once more with a detailed-route time limit of 900 s.
The router ended after the same four rounds with the same 560 violations.

Clock tree
----------

The hook takes the nine SRAM clock pins off the clock, lays a trunk of three
buffers from the clk pin (150.7, 2.4 um) north to the centre of the datapath
columns (149.4, 67.4 um in r07d), and hangs the 587 ungated port registers
(both skid buffers, the reset synchronizer's first stages and the ungated
scan chain ends) on a branch of their own beside the last trunk buffer. The
tree builder then builds the tree from the clock port, keeping the trunk and
the branch root, with a skew bound of 20 ps. Twelve scan chain ends that sit
behind clock gates stay on their gates' branches. After the tree each SRAM
clock pin gets a buffer of its own next to the pin, fed from the net above
the nearest ungated register leaf.

::

  [INFO CTS-0901]  Latency 305.8 - 322.0 ps, skew 16.2 ps, largest slew at a register 39.4 ps
  post_cts: 914 SRAM inputs, 0.62 buffers in front of each on average, 6 at most

An earlier trial that connected the SRAM pins straight to the nearest leaf
clocked line-buffer bank 0 at 555 ps, 180 ps after the register mean, because
that leaf lay 82 um away. Building the tree on the trunk's end with
``-clk_nets`` left every net behind a clock gate without a tree (slews of
5.8 ns), so the tree is built from the port.

The project's clock check on r07d after global routing and on r07f after
detailed routing, with wires estimated from placement and clock wires on M5,
because no parasitics file exists:

====  ======  =================  ======  =========  ==================
run   corner  group              pins    skew (ps)  worst off the mean
====  ======  =================  ======  =========  ==================
r07d  SS      registers          22,383  43.0       +29.0 ps
r07d  SS      SRAM clock pins    7       41.1       +62.0 ps
r07d  SS      port registers     599     15.1       +9.3 ps
r07d  FF      registers          22,383  48.4       +28.9 ps
r07d  FF      SRAM clock pins    7       38.6       +53.0 ps
r07d  FF      port registers     599     29.0       -16.6 ps
r07f  SS      registers          22,383  37.0       +25.9 ps
r07f  SS      SRAM clock pins    7       44.6       +57.4 ps
r07f  SS      port registers     599     11.4       +8.2 ps
r07f  FF      registers          22,383  32.9       +23.7 ps
r07f  FF      SRAM clock pins    7       37.7       +44.8 ps
r07f  FF      port registers     599     14.0       +9.4 ps
====  ======  =================  ======  =========  ==================

In r07f the mean register arrival is 375.4 ps at SS and 228.4 ps at FF
(late). The check counts 599 port registers against the 587 on the port
branch, because it also finds the twelve gated scan chain ends. The port
registers stay inside the bound of 42.1 ps at both corners. The SRAMs are
clocked 45 to 62 ps after the register mean. No limit covers that, but it
costs hold margin at their inputs and should come down.

Setup and hold
--------------

Figures are the flow's own, at SS for setup and at SS and FF for hold, on
placement estimates after the clock tree and on global routes after the
global-route repair. None is extracted.

====  ===============  =============  ==============  ==========  ==========
run   after the tree   hold buffers   global route    TNS         hold
====  ===============  =============  ==============  ==========  ==========
r07a  +9.9 ps          11,529         -53.5 ps        -859.7 ps   +8.8 ps
r07b  +3.9 ps          4,844          +14.0 ps        0           +3.1 ps
r07d  -1.1 ps          13,967         -17.5 ps        -248.1 ps   +9.2 ps
r07f  -6.6 ps          14,805         -56.0 ps        -475.6 ps   +9.8 ps
====  ===============  =============  ==============  ==========  ==========

Most hold buffers sit on the scan links (scan input pins), which the flow
constraints time in both modes. The worst setup ends are in the
interpolator's vertical filters. Cell area grew from 23,935 um2 after the
tree, before its repair, to 25,690 um2 (59%) after the global-route repair
in r07d.

Routing
-------

====  ===================================  ==================  ===========
run   overflow after global routing        detailed routing    open nets
====  ===================================  ==================  ===========
r07a  10,170 tracks on 9,194 gcell edges   631 violations      2
r07b  1,350 tracks on 1,350 edges          not started         
r07c  as r07b                              823 violations      1
r07d  959 tracks on 959 edges              560 violations      2
r07f  743 tracks on 740 edges              27 violations       0
====  ===================================  ==================  ===========

Two causes were found. In r07a and r07c about 450 to 590 violations lay on M4
at the pins of the estimate register file, in MY and in R0 alike, while the
residual file beside it routed clean. The register files' M4 supply rails
begin 24 nm from the inner edge of their 24 nm pins, and only where an M3
track crossed a pin on its outer half did the router land its via without
breaking the end-of-line rules. Shifting each macro by less than an M3 pitch
(41cadd8) brought the estimate file's share down to about 40.

The rest is congestion in the datapath columns. Overflow and violations are
on M2, M4 and M6 beside the fixed register stacks of the slot columns
(x 100 to 200 um, y 20 to 100 um), where one flip-flop a row stands at the
same x over hundreds of rows. With no capacity held back on M4 to M7, 678
gcell edges still overflowed on r07b's clock tree database, and a placement
density of 0.56 in place of 0.60 gave 727 overflowing edges at placement
against 697, so neither the router settings nor the density
target reaches it. The router ends with::

  [WARNING DRT-9910] 560 violations are left after 4 rounds; this call does not close the route.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
  Error: detail_route.tcl, 79 Design has unrouted nets.

Padding the column registers (r07f) left the global overflow about where it
was, but it gave the router a way into the stacked registers' pins, and
detailed routing came down from 560 violations to 27 and routed every net.
The 27 are 20 end-of-line and spacing faults at the estimate file's pins, 2
shorts (nets net254 and net4858, also at those pins), 2 end-of-line faults
between two signal nets at (175.2, 81.8 um), and one spacing fault between
line-buffer banks 1 and 2. The M3 shift of 41cadd8 moved bank 2 by 22 nm
and left that gap between two macros that stand back to back. A later
commit keeps bank 2 against bank 1. Its macro placement was run alone and
puts bank 2 at 52.900 um, flush with bank 1, but no run has routed it yet. Extraction stopped on the shorts::

  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The final DEF was therefore written from the final database by hand
(``scripts/write_def.tcl``), and the GDS merge ran on it without errors, with
every SRAM cell empty as ``GDS_ALLOW_EMPTY`` allows. Setup at global route
was -56.0 ps (TNS -475.6 ps) with hold at +9.8 ps, and cell area 25,842 um2
(59%).

The pictures are ``r07_cts.png`` (r07d after the clock tree and global
routing, with the dense column band in the centre and unused room in the
east and south-west) and ``r07_final.png`` (r07f routed).

Open
----

- The flow as committed stops after global routing, because 740 gcell
  edges still overflow by one track each in the slot columns. The columns
  need more room between the stacked registers or a lower column density,
  or the design fewer cells. The area cuts under way in the RTL bear on this.
- Detailed routing leaves 27 violations with 2 shorts, at the estimate
  file's pins and between line-buffer banks 1 and 2, so extraction, the
  clock check on extracted wires and sign-off were not run. ``make signoff``
  exists and stops at the route stage.
- The SRAM clocks arrive 45 to 62 ps after the register mean.
- Setup at global route missed by 56.0 ps in r07f and 17.5 ps in r07d. These
  are estimates, and no extracted figure was reached.
- The ORFS stage metrics of the clock tree stage are taken before the
  project's repair, so the figures after the tree above come from the
  repair's own last row.
