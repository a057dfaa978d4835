Integration
===========

The SoC carries four Jaluit-SRE instances side by side, one for each
vertical quarter of the 4K picture. Instance q (0 to 3) upscales picture
columns 960q to 960q+959 and is fed a 992-pixel stripe, picture columns
960q-16 to 960q+975, which holds its own 960 columns and 16 of each
neighbour. The stripe distributor sends every line of that stripe on the
instance's input stream, and the compositor takes the instance's blocks
from its output stream. These notes tell you how to place the four
instances, connect and time them, and which figures of the hand-off views
are measured and which are estimates.

Figures marked r22 come from the routed layout r22 (commit 8cfea4a), the
closing run of release 1.3, figures marked r21 from the patched layout
r21 (commit da657d1), the closing run of release 1.2.1, and figures
marked r18 from the routed layout r18 (commit 084fe05), the closing run
of release 1.2. Each names the check that gave it, which is the views
check (``make views-check``), sign-off's report or the project's clock
check (``make check-clock``), the last two from one ``make signoff``.
Every release keeps release 1.0's outline, pins, pin order, ports, clock
and port budgets, so the placement and connection rules of release 1.0
(layout r12, commit f78e57b) still hold. Release 1.1 gates the SRAM
clocks and stores some registers inverted, and the SoC sees the second of
these only through scan (see Scan). Release 1.2 adds the REVISION
register, spare cells in the base layers and the metal-only ECO stage.
Release 1.2.1 is metal revision 1 of release 1.2 and adds the
ERROR_STATUS register (see Revision and error status registers and
Metal-only ECO). Release 1.3 is a new base layout of the same function,
with a denser power grid over the slot columns and a clock branch of its
own for the interpolator's vertical taps and filters (see What changed
for the SoC in release 1.3).

Placement
---------

Each instance is one hard macro, ``jaluit_sre``, with an outline of
301.32 x 150.66 um (2:1, fixed at RTL freeze). Place it in the slot beside
the compositor with its south edge abutting the distributor and the
compositor, in orientation R0. A mirrored instance would reverse the bit
order of its buses against its neighbours.

Every signal pin is on the south edge, on M5, 0.024 um wide and 0.084 um
deep. The order from west to east is the pin-order table of the interface
specification, and ``flow/pin_order.txt`` lists it one bit a line as the
layout uses it:

================  =================================  =================================
part of the edge  pins                               from west to east
================  =================================  =================================
west end          ``scan_in[0]`` to ``[15]``         bit 0 first
west half         input stream                       ``in_valid``, ``in_ready``, ``in_sof``, ``in_eol``, ``in_eof``, ``in_cfg``, ``in_data[0]`` to ``[119]``
centre            ``clk``, ``rst_n``, ``scan_en``    ``clk`` at the middle of the edge
east half         output stream                      ``out_valid``, ``out_ready``, ``out_sof``, ``out_eol``, ``out_eof``, ``out_cfg``, ``out_data[0]`` to ``[159]``
east end          ``scan_out[0]`` to ``[15]``        bit 0 first
================  =================================  =================================

The pins are spread evenly on each side of ``clk``, about 1.02 um apart in
the west half and 0.79 um in the east half. Take the exact places from the
abstract, not from this table. The abutting blocks must use the same bit
order, so that the stream buses run straight across the boundary.

The west, north and east edges face the frame-buffer fabric and carry no
signal pin. The block's only pins there are its M9 supply straps, which run
the full height of the block (see Power).

Stripes
-------

The distributor always sends 992 pixels a line. The leftmost and rightmost
stripes have no neighbour on their outer side, so the distributor fills the
missing 16 columns with the picture's edge pixel repeated (column 0 for
instance 0, column 3839 for instance 3). The 16 columns on each inner side
overlap the neighbour's own columns, so every inner picture column is sent
to two instances.

The block treats every stripe the same and has no setting for its position,
so no register differs between the four instances. Configuration packets
reach each instance on its own input stream, so the four instances are
configured separately. A coefficient change for the whole picture is
written to all four before the same ``in_sof``, and takes effect in all
four at that frame. The counters (FRAMES_DONE and the error counters) and
MATCH_VECTOR are read from each instance on its own output stream.

Output assembly
---------------

Each instance sends 8x8 blocks in raster order, four beats a block. Block
(r, c) of instance q covers 8K lines 8r to 8r+7 and 8K columns 1920q+8c to
1920q+8c+7. The compositor writes each beat (two output lines of eight
pixels) into a buffer that holds two block rows, 16 8K lines in two halves
of eight. A block row is complete when all four instances have sent their
beat with ``out_eol``, and its eight lines can then be read out to the
panel from one half while the next block row is written into the other.
``out_eof`` marks the last block row of the frame.

One half alone is not enough. The readout of row r can start only after
the last block of the row has arrived, and it takes about as long as a
block row. Until it has read line 7 out, beat 3 of the first block of row
r+1 has nowhere to go, so ``out_ready`` would stay low for most of that
readout, longer than the block tolerates.

Read responses (``out_cfg`` high) fall between blocks, and the compositor
must pass them to the SoC's control path instead of the picture. The
interface specification gives the formats and the order rules.

Output stalls
~~~~~~~~~~~~~

At 4K60 pacing the block tolerates ``out_ready`` low for about 11,000
cycles in total between the end of line 4r+6 and the end of line 4r+10,
for each block row r, before ``in_ready`` can fall inside a line. Block
row r starts when line 4r+6 is complete, and beat b of line
4r+10 arrives 27,328 + 96b cycles later (four lines of 8,800 cycles, less
the 82 beat times of line 4r+6). That beat replaces beat b of line 4r-2,
whose last reader, block min(3b+1, 239), is fused in the slot that ends
288b + 384 cycles after the row starts, or 23,232 cycles for block 239.
The difference, 26,944 - 192b up to b = 79, is smallest at b = 79 and 80
with 11,776 cycles. Once the 6-block credit is used up, every cycle of
``out_ready`` low delays these blocks by a cycle. Less the refiner's tail
after the fusion slot, about 11,000 cycles remain.

Clock and reset
---------------

The block has one clock, ``clk`` at 1.188 GHz (841.7 ps), which the
distributor and the compositor share. No asynchronous or divided clock
crosses the boundary, and the stripe's 148.5 MHz pixel clock does not reach
the block. The block's own tree starts at the ``clk`` pin, so the SoC's
tree must deliver ``clk`` to each instance early by the block's insertion
delay, or the port budgets below do not hold.

===============================================  ==============  ==============
clock pins by group (r24)                        SS              FF
===============================================  ==============  ==============
mean register arrival, late / early              354.1 / 302.9   211.7 / 183.1
registers (22,499), least to most                286.6 to 370.9  172.5 to 223.5
registers, skew / worst from the mean            36.7 / -19.8    26.3 / -14.6
port registers (599), least to most              291.2 to 365.9  174.0 to 217.7
port registers, skew / worst from the mean       30.7 / -18.9    18.9 / -12.9
SRAM clock pins (7), least to most               250.5 to 362.3  148.1 to 213.8
SRAM clock pins, skew / worst from the mean      74.8 / -66.6    44.2 / -42.1
vertical taps and filters (869), skew            9.2             8.9
===============================================  ==============  ==============

All figures are in ps from the ``clk`` pin, with the 5% derates, from the
project's clock check on r24's extracted wires (``make check-clock``, run
by ``make signoff``), which passed at both corners with the port registers
inside their bound of 42.1 ps and the vertical group inside 20 ps. The
registers include the 90 spare flip-flops. The SRAM clock pins spread
further than the registers, because the clock tree step feeds some SRAM
clock gates higher in the tree (specification, SRAM corner scales).
Sign-off's clocks check, which takes its own mean, measured on
r24 a mean clock arrival of 326.6 ps at SS, 243.7 ps at TT and 197.0 ps
at FF, a skew of 32.8 ps, port registers within 11.0 ps of the mean and
a largest clock slew of 37.1 ps at TT. The timing models carry the
insertion delay in their arcs, so you can balance against them directly.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.1 each SRAM clock pin is driven by a clock gate of its own
in the SRAM wrapper, nine gates for the nine clock pins of the seven
macros. The gate is enabled by the access (the chip enable of a 256x128 or
256x64 macro, the read or the write enable of a register file port), so a
macro is clocked only in cycles that access it. Like the block's other
clock gates, every SRAM gate is held open while ``scan_en`` is 1. Nothing
of this is seen at the ports: the pins, the constraints and the port
budgets are those of release 1.0, and the port registers keep their
ungated branch.

Each gate is placed on the register tree where release 1.0 had a clock
buffer for the SRAM pin, and a gate whose macro was clocked late is fed
from one tree level higher. The clock check above gives the macros'
arrivals against the register mean. On r18 the macro furthest from the
mean is clocked 20.7 ps before it at SS and 16.8 ps after it at FF, where
r12's buffers clocked the macros up to 23.7 ps (SS) and 20.3 ps (FF) after
it. Like every SRAM figure these are estimates (see Caveats).

Port timing
~~~~~~~~~~~

Both streams are budgeted at 340 ps outside the block, counted from the
mean clock arrival at the port registers. An input reaches the pin at most
340 ps after the clock edge, and an output must reach the pin 340 ps before
the next edge. This holds for the ready signals as well as for valid, data
and markers, and the rest of the period is the block's port budget, derived
in the specification. The block is timed with a BUFx2_ASAP7_75t_L driving
each input and 5 fF on each output. Inside the block, the port registers sit
on one balanced, ungated branch of the clock tree, so the budget holds for
every bit of a bus.

The minimum input and output delay is 0 ps from the same mean arrival, so
an input may change at the clock edge itself and an output need not hold
after it. That is stricter than the neighbours' clock-to-Q, and the block's
port hold is checked with it at SS and FF.

Reset
~~~~~

``rst_n`` is asynchronous at the pin and enters a three-stage
synchronizer, so the SoC can drive it from any source. It is bounded at
420 ps from the pin to the first stage, and has no hold check. Hold it low
for at least 4 cycles after power-up, and for at least 3 edges for any
later reset. With B the first edge at which ``rst_n`` is sampled high
again, ``in_ready`` rises after edge B+2, and the first beat can be taken
at edge B+3. The interface specification gives the other cycles.

If one instance is reset alone, its stripe loses the frame in progress
while the other three go on, so the compositor must discard that frame, or
the SoC must reset the four instances together.

Power
-----

The SoC brings power on M8 and M9, and the block's M9 straps are its supply
pins. The block uses M1 to M7 for signals and its own M8 straps under the
M9 pins, so your M8 must not cross the block. M9 is the top routing layer,
so your M9 straps over the block are the block's pins themselves: draw them
on the block's straps, 1.6 um wide, and run them on across the SoC.

Since release 1.4 the M9 pitch is a fifteenth of the die width, 20.088 um,
so the pins repeat exactly at the block's width. With the four instances
side by side at steps of 301.32 um, one SoC M9 grid meets them all: VSS
straps centred at x = X + 8.444 + 20.088 k um and VDD straps 3.2 um east
of them, where X is the west edge of the first instance. Up to release 1.3
the pitch was 20.48 um, and a grid drawn for one instance missed the pins
of the next.

The grid is built by ``flow/scripts/pdn.tcl``. M8 and M9 carry pairs of
1.6 um straps, VSS first and VDD 3.2 um north or east of it. The M8 pitch
is chosen so that the outermost pairs stand near the core's south and
north edges (2.16 um inside the outline). ``make views-check`` prints the
M9 pins from the abstract (the lines ``VDD straps on M9`` and ``VSS straps
on M9``) and fails unless their pitch repeats at the die width. The
abstract covers M8 with its obstruction, so the M8 straps below are read
from the run's routed DEF.

======  =====  ======  =========  ======================
layer   net    straps  pitch      centres, um
======  =====  ======  =========  ======================
M9 pin  VSS    15      20.088 um  x = 8.444 to 289.676
M9 pin  VDD    15      20.088 um  x = 11.644 to 292.876
M8      VSS    8       19.52 um   y = 4.61 to 141.25
M8      VDD    8       19.52 um   y = 7.81 to 144.45
======  =====  ======  =========  ======================

The centres are counted from the outline's south-west corner. Every strap
is 1.6 um wide, and the M9 pins run from y = 2.151 to 148.509 um. The west
VSS pin starts 5.48 um inside the core and the east VDD pin ends 5.48 um
inside it, over the residual register file at the east edge. The M8
straps end 1.65 um inside the core's south edge and 3.25 um inside its
north edge, as in every release since 1.0. Inside the block, a core M5
pair stands in every slot column, as in release 1.3.

The block draws 98.11 mW at TT on the testbench's sustained workload
(r22, sign-off's power check), against 97.07 mW in r18, 96.15 mW in r14
and 118.35 mW in r12. The split below is r18's. Of it, 29.96 mW is in the SRAMs: 22.0 mW is the fixed power that the
specification assumes for the seven macros, 6.92 mW is their clock pins
and 1.04 mW their access and leakage (r18's power table, ``make
power-table``). The
gated SRAM clocks account for most of the fall, because the clock pins
drew 28.75 mW in r12. The SRAM share rests on the assumed macro powers and
the SRAMs' abstract views, and is an estimate.

Static IR drop is shared out between the levels, because the drop of the
SoC's grid up to the block's pins adds to the drop inside the block. The
block's share is 2% of the supply on each rail (14 mV at TT), from its M9
pins to the cells and macros. Sign-off's IR check solves the block alone
at TT on the sustained workload, with ideal supplies on the 15 M9 pins of
each rail, and gave these drops for r24:

====  ================  ====================================================================
rail  worst drop        place (um)
====  ================  ====================================================================
VDD   9.02 mV, 1.29%    clock leaf buffer west of the match vector SRAM, (184.302, 120.150)
VSS   10.11 mV, 1.44%   the same buffer, (184.302, 119.880)
====  ================  ====================================================================

Both rails are within the block's share, and within the 1.5% that the
block's sign-off sets itself. The drops rest on the assumed macro powers,
so they are estimates. Your grid's drop up to the block's pins adds to
them, so it must stay within the SoC's total budget less the block's 2%.

Scan
----

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, with
``scan_en`` selecting shift. They shift at 200 MHz (5.0 ns) on ``clk``.
Every flip-flop is an ASAP7 SDFH, whose output is QN, so every stage
inverts.

===============  ============  ===========================================
chains           flip-flops    ``scan_out`` against ``scan_in`` (r22)
===============  ============  ===========================================
0 to 8           1,401 each    inverted, 1,401 shift cycles later
9 to 15          1,400 each    not inverted, 1,400 shift cycles later
===============  ============  ===========================================

The lengths and inversions come from the project's scan shift simulation
of r22's netlist (run by ``make signoff``), which shifted a pattern
through all 16 chains and found every one of the 22,409 flip-flops on them.
In release 1.2.1 (r21) chains 0 to 3 and 10 to 14 held 1,401 flip-flops
and the others 1,400, because metal revision 1 stitched its five
flip-flops into chains 10 to 14. Release 1.3 has those flip-flops in its
RTL and stitches them with the rest, so test patterns of release 1.2.1 do
not fit release 1.3. The 90 spare flip-flops are on no chain. The chains keep their ports and flip-flops
from one layout to the next, but the order within a chain follows the
clock tree, so the test patterns must be written from the netlist of the
layout that you integrate.

From release 1.1 some registers store the complement of the value that the
RTL gives them, and the RTL inverts them again where they are read, so no
port sees a difference. The specification lists them, with the bits
concerned, under Stored polarity. Through scan the difference is seen. An
unload shows those bits inverted against the RTL's signals, and a pattern
that loads a state through the chains must load their complement. Take
the polarity of each flip-flop from the netlist, not from the RTL, when
you load or read state through scan.

``scan_en`` is 0 in functional mode. The shift mode leaves it free, so
its paths to the SE pins of the 22,409 chained flip-flops and to the test
enables of the 235 clock gates are timed at the 5.0 ns shift clock, with
the 340 ps input budget, together with every scan link and the capture
paths. The layout's own constraints give the same paths five functional
periods (4.2 ns) for setup and a hold check at the launching edge. Change
``scan_en`` only while the clock runs at the shift rate, and at least one
shift period before the next capture or shift edge. Time the shift view
as it stands. If you hold ``scan_en`` at 1, a timer that reads the kit's
Liberty passes no rising edge through the clock gates and leaves every
register behind them untimed.

Hand-off views
--------------

``make views`` writes the views of the routed block. By default they come
from the checkout's own routed run, which make rebuilds first where its
inputs changed. To write them from another run's results without touching
that run, give its folder and its name in runs/runs.csv::

    make -j4 views VIEWS_RESULTS=/path/to/results VIEWS_RUN=r18 \
      VIEWS_DIR=/path/to/views VIEWS_WORK=/path/to/views_work

Each session runs on one thread, so ``-j4`` uses four. On r18 the views
and their check took 21 minutes together, at ``-j1`` beside a sign-off
run. ``manifest.txt`` names the run, the commit of its
layout, the results folder and the scripts' commit, says how the
parasitics were extracted, and gives the size and sha256 of
each view and of the run files that the views were read from.

===========================  =============================================================
file                         content
===========================  =============================================================
``jaluit_sre.gds``           the routed block merged with the cell layouts, copied from the run
``jaluit_sre.lef``           abstract: outline, signal pins on M5 at the south edge, VDD and VSS as the M9 straps, obstructions
``jaluit_sre_SS_late.lib``   late timing model at SS, 0.63 V, 100 C
``jaluit_sre_SS_early.lib``  early timing model at SS
``jaluit_sre_TT_late.lib``   late timing model at TT, 0.70 V, 25 C
``jaluit_sre_TT_early.lib``  early timing model at TT
``jaluit_sre_FF_late.lib``   late timing model at FF, 0.77 V, 0 C
``jaluit_sre_FF_early.lib``  early timing model at FF
``jaluit_sre.v``             the flat netlist that the parasitics were extracted from, without physical cells
``jaluit_sre.spef``          parasitics of the routed block, extracted as sign-off extracts them
``jaluit_sre_lvs.v``         the same netlist with every tap, fill and decap cell and the VDD and VSS connections, for LVS
``physical_cells.tsv``       the physical cells in the LVS netlist, by cell, kind and count
``jaluit_sre_func.sdc``      constraints of the functional mode
``jaluit_sre_shift.sdc``     constraints of the scan shift mode
``slot_map.tsv``             column, slot and row of every scripted register in the routed layout
``slot_scripts/``            the slot rules and the scripts that place the registers and write the map
===========================  =============================================================

The abstract covers every layer that the block uses, M1 to M9 and the
threshold-voltage layers, with one obstruction, and cuts each pin out of
it with one track of clearance all round, so your router can reach the
pins from outside the block. The kit has no antenna rules, so the abstract
carries no antenna values.

Netlists
~~~~~~~~

``jaluit_sre.v`` is the run's final netlist, the one that the SPEF was
extracted from. The build checks it against the routed DEF (the same
logic cells and macros under the same names) and against the SPEF (every
net with two or more pins has parasitics, and every connection in the SPEF
is one of the netlist's), and stops on any difference.

``jaluit_sre_lvs.v`` holds every instance of the layout with its supply
pins. For r18 that is 112,338 logic cells and macros, the same instances as
``jaluit_sre.v`` with the 2,070 spare cells among them, and 152,476
physical cells: 5,150 taps (TAPCELL), 66,206 fill cells (FILLER,
FILLERxp5) and 81,120 decaps (DECAPx1 to DECAPx10), in LVT and SLVT (views
build, ``physical_cells.tsv``). The SRAMs are black
boxes in it, as in the GDS, because the platform draws no SRAM layout and
the kit gives no SRAM netlist. You must take the SRAM layouts and their
LVS netlists from the memory provider, and a GDS of the SoC must take
them from there.

Constraints
~~~~~~~~~~~

Each constraints view is ``constraints/func.sdc`` or
``constraints/shift.sdc`` with every file that it sources inlined, so it
names no file outside the views. The block's budgets, driving cell, load,
derates and exceptions are kept, each with its reason. Where the
constraints ask the sign-off helper for the register nearest the mean
clock arrival, the view names that register's clock pin, chosen at SS on
the run's extracted wires. The names are the block's own, so read the view
in the block's scope when you time the block flat inside the SoC.

Timing models
~~~~~~~~~~~~~

Each corner has a pair of timing models of the cell ``jaluit_sre``, with
the same pins, arcs and table axes. The late model gives every output the
clock-to-output of its longest path from ``clk``, and the early model that
of its shortest path. Both give every input the same two checks: the setup
of its longest path to a register and the hold of its shortest path, each
the largest over the registers that the input reaches and over rise and
fall. Releases 1.3 and earlier handed off one model a corner
(``jaluit_sre_SS.lib`` and so on), which held the late clock-to-output
alone.

Read the pair of a corner as its max and min library, so that your timer
takes setup from the late model and hold from the early one. In OpenSTA
that is ``read_liberty -max jaluit_sre_FF_late.lib`` and ``read_liberty
-min jaluit_sre_FF_early.lib``, with ``-corner`` where you define several
corners. A trial with the FF pair of r22 in OpenSTA, with propagated
clocks and 5 fF on ``out_valid``, took 299.9 ps from the early model into
the hold check of a register behind ``out_valid``, 314.7 ps from the late
one into its setup check, and the hold of ``in_valid`` from the early
model.

==============================  ===========================  ================================================
check at the SoC                model                        figures that it takes
==============================  ===========================  ================================================
setup at SS                     ``jaluit_sre_SS_late.lib``   late clock-to-output of every output, setup of every input
hold at FF                      ``jaluit_sre_FF_early.lib``  early clock-to-output of every output, hold of every input
setup and hold at TT, FF, SS    the pair of that corner      as above, late for setup, early for hold
==============================  ===========================  ================================================

Sign-off times the block in both modes at SS, TT and FF, so time the
ports at all three corners, each with its own pair. A model read alone
serves only its own check. The late model alone makes an output's hold
check optimistic by the early-late difference (40.7 ps on ``out_valid`` at
SS and 14.3 ps at FF on r22), and the early model alone makes its setup
check optimistic by the same amount. The input checks are the same in
both models, so neither is optimistic on an input.

The models are written one corner to a session, on the run's SPEF, which
``flow/scripts/extract.tcl`` extracts as sign-off does. With several
corners loaded, a model takes the slow corner's clock-to-output at the
fast corner, which hides hold misses at the SoC. OpenROAD's
``write_timing_model`` writes the late model. It gives each output the
clock-to-output of its longest path alone, while its input checks already
take the longest path for setup and the shortest for hold. The early model
is the late one with each clock-to-output table moved by the difference
between the latest and earliest arrival at the output, for rise and fall
apart, timed in the same session. The build stops where the writer's table
differs by more than 1 ps from the session's own late arrival, or where an
output has a delay arc other than from ``clk``.

The models are written from the functional view with ``clk`` left out of
``set_driving_cell``, because the model writer counts the clock port's
driving cell into every arc, and your clock tree drives that pin. The
other inputs keep the BUFx2_ASAP7_75t_L of the budget. The outputs' 5 fF
load is left out as well, because the writer times each clock-to-output
arc with that load and then adds the load of its table on top. On r10 that
put 37 ps too much on ``out_valid`` at SS, whose pin is driven by a small
buffer. Each output arc is a table over the load that your wires and pins
put on the pin. The writer takes the block's wire on an output as a lumped
load on its driver, so each table also gets the delay that a load takes
through that wire's resistance, in proportion to the load, from flat
timing with no load and with 5 fF. On r22 that adds up to 7.5 ps at SS,
8.5 ps at TT and 9.1 ps at FF (``scan_out[1]``, at 5 fF), and the models
of release 1.3 lacked it. ``scan_en`` is held at 0, so no scan path is in
the models. The cell area is the area of the outline, and VDD and VSS are
supply pins. The setup and hold figures are single values, taken at the
input slew of the budget's driver.

``rst_n`` has a setup arc only, which is the first synchronizer stage's
own check. The constraints bound ``rst_n`` with a maximum delay of 420 ps
from the pin, without clock latency, and drop its hold check. A setup arc
can't carry that bound, so time ``rst_n`` as the asynchronous input that it
is, with the constraints view.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models carry the block's own cells and wires at the corner's
libraries and none of the constraints' variation. The model writer sets
every ``set_timing_derate`` of the constraints aside, so neither the 5%
early and late derates on the block's cells and nets nor the derates on
the SRAMs' arcs are in any figure. The clock uncertainty of the
constraints (25 ps for setup, 8 ps for hold) is not in them either, and
every figure counts from the edge at the ``clk`` pin. Add both on your
side:

- Apply your own clock uncertainty to ``clk`` at the block's pin, as at
  any register of the SoC.
- Derate the models' clock-to-output arcs as cells of your own, 0.95
  early and 1.05 late for the block's own derates. A derate on the cell
  scales the whole arc, clock tree and data path together, as the block's
  derates do, so the derated figures equal flat timing with the derates
  (the columns with OCV below, within 0.03%).
- A derate does not reproduce the block's variation on an input check,
  because the check is the difference of a data path and a clock path, and
  scaling a negative setup makes it smaller. Keep a margin on the inputs
  instead, at least the difference between the columns with and without
  OCV below: on the six inputs of the table up to 34.9 ps of setup and
  24.4 ps of hold at SS, 25.6 and 18.2 ps at TT, and 20.5 and 14.6 ps at
  FF. The other inputs were not timed with the derates.

With ideal clocks, OpenSTA takes the block's clock insertion delay (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk``) off
the clock-to-output arcs and the input checks, as a tree that your flow
balances to the block would. The figures here are those of propagated
clocks. Where the models and flat timing of the block inside the SoC (its
netlist, SPEF and constraints view) differ, flat timing is the reference.

Slot map
~~~~~~~~

``slot_map.tsv`` gives, for every pipeline register of the match lanes and
the interpolator, its RTL name, its column (``lane0`` to ``lane7``, and
``shared0`` to ``shared26`` for the interpolator's shared registers), its
slot in the column, its row counted from the core's south edge, its place,
orientation and cell. ``make slot-map`` writes it from the routed DEF: it
finds the registers by their RTL names with the rules of
``flow/slot_plan.tcl``, numbers the slots as ``flow/scripts/slots.tcl``
does when it places them, and stops if any register is not fixed at its
planned place or lies outside its column. The rules match names, not
netlist instances, so the same command serves any later netlist.

Check against the layout
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` (with the same settings as ``make views``) holds the
views to the layout and prints a table. It compares the abstract's size
and pins with the DEF and with ``flow/pin_order.txt``, and its supply pins
with the DEF's M9 straps. For each corner it times the routed block flat
on its SPEF, one corner to a session, and compares every port arc of both
models with it: the setup and hold of every input with its longest and
shortest path, the late clock-to-output of every output with its longest
path and the early one with its shortest, at 5 fF and at 5 fF plus the
pin's capacitance. An arc without a timed path, or a timed path without
an arc, fails. A model figure may differ from flat timing by 2 ps or 1%,
whichever is more, and the check fails beyond that. It prints each pass
of the ports named in ``VIEWS_CHECK_INPUTS`` and ``VIEWS_CHECK_OUTPUTS``,
with their flat figures with the constraints' derates beside them, and for
the other ports only the largest difference of each figure. It also reads
each constraints view
back on the block at SS, and fails on any warning, such as a name that
matches nothing, and on an unconstrained endpoint in either mode.
``make test-views`` shows the check failing on a
model moved by 20 ps, on an early FF model that is the early SS one, on
the early and late FF models exchanged, on two swapped pins in the
abstract, on a constraints view that sources a file, on a shift view read
back with an unconstrained endpoint, on a netlist that
lacks a cell and on an output table that leaves out the block's own wire
or counts it twice, and the build failing on a run without its DEF and on
a corner without its sequential cells.

The views of r24's layout (commit 30ffeb3), written and checked by the
scripts of commit 7478be3, passed all 2,823 checks: 2,802 arcs of the six
models at the three corners, each within 0.1 ps of flat timing, and the
abstract, supply pins, manifest, library names and constraints views. The
figures of the ports of the table, in ps, with clock-to-output at 5 fF:

======  =================  ===========  ==========  ================  ===============
corner  output             early        late        early, with OCV   late, with OCV
======  =================  ===========  ==========  ================  ===============
SS      ``out_valid``      490.0        515.4       465.5             541.2
SS      ``in_ready``       441.1        468.7       419.1             492.2
SS      ``out_eol``        449.2        478.8       426.7             502.7
SS      ``out_data[0]``    486.9        512.7       462.5             538.3
SS      ``out_data[159]``  454.1        486.6       431.4             511.0
TT      ``out_valid``      356.5        372.4       338.7             391.0
TT      ``in_ready``       329.4        345.4       313.0             362.7
TT      ``out_eol``        327.9        344.9       311.5             362.1
TT      ``out_data[0]``    354.5        370.5       336.8             389.0
TT      ``out_data[159]``  335.2        351.2       318.5             368.8
FF      ``out_valid``      280.1        290.8       266.1             305.3
FF      ``in_ready``       264.7        274.8       251.5             288.6
FF      ``out_eol``        257.8        268.1       244.9             281.5
FF      ``out_data[0]``    278.5        289.3       264.6             303.8
FF      ``out_data[159]``  265.9        275.0       252.6             288.7
======  =================  ===========  ==========  ================  ===============

======  =================  ===========  ==========  ================  ===============
corner  input              setup        hold        setup, with OCV   hold, with OCV
======  =================  ===========  ==========  ================  ===============
SS      ``in_valid``       57.6         166.5       90.0              190.1
SS      ``in_sof``         -96.1        196.2       -71.2             218.4
SS      ``in_cfg``         -96.1        186.7       -71.3             209.3
SS      ``in_data[0]``     -93.6        193.5       -68.8             215.6
SS      ``in_data[119]``   -99.5        165.0       -75.1             188.7
SS      ``out_ready``      71.3         190.8       104.0             213.5
TT      ``in_valid``       21.3         135.9       44.8              153.6
TT      ``in_sof``         -89.7        159.3       -71.4             175.8
TT      ``in_cfg``         -89.7        150.8       -71.5             167.5
TT      ``in_data[0]``     -88.6        157.1       -70.4             173.6
TT      ``in_data[119]``   -86.2        132.9       -68.0             150.5
TT      ``out_ready``      38.6         147.5       62.5              164.1
FF      ``in_valid``       6.4          119.7       25.1              133.8
FF      ``in_sof``         -83.1        137.3       -68.5             150.5
FF      ``in_cfg``         -83.1        129.5       -68.6             142.8
FF      ``in_data[0]``     -82.1        135.2       -67.6             148.3
FF      ``in_data[119]``   -76.9        114.9       -62.4             128.9
FF      ``out_ready``      24.4         121.3       43.5              134.5
======  =================  ===========  ==========  ================  ===============

The views of r22's layout, rebuilt from commit 6033983, passed all 2,821
checks of the scripts of release 1.4 before the check of the supply pins'
repeat was added. With the scripts of release 1.3 that layout passed 64 of 64 checks,
which compared eleven ports with the late models alone. Compared on every
port arc, those late models and the early models made the same way missed
flat timing on 53 ``scan_out`` and 18 ``out_data`` arcs by up to 9.1 ps
(``scan_out[1]`` at FF, early), all earlier than flat timing, because
they lacked the delay through the output wire. The models are now built
with it.

The check on the views of r18 (commit 084fe05), written by the scripts of
1a801eb from the same layout, gave the figures below, in ps, beside the
models of r14 (release 1.1). Setup and hold are the time before and after
the edge at ``clk``, and clock-to-output is taken at the budget's 5 fF.
The flat figures leave out the derates, as the models do, and the column
with OCV has them. The last column is the early clock-to-output of flat
timing, without derates, which the models do not carry.

======  ================  ===============  =========  =========  ======  =========  ===========
corner  pin               figure           model 1.1  model 1.2  flat    flat, OCV  flat, early
======  ================  ===============  =========  =========  ======  =========  ===========
SS      ``in_valid``      setup            94.6       68.9       68.9    101.0
SS      ``in_valid``      hold             182.6      193.4      193.4   214.6
SS      ``in_data[0]``    setup            -85.4      -95.3      -95.3   -71.3
SS      ``in_data[0]``    hold             166.7      156.6      156.6   179.7
SS      ``out_valid``     clock-to-output  480.2      486.0      486.4   510.7      457.6
SS      ``in_ready``      clock-to-output  458.8      477.1      477.4   501.3      447.1
TT      ``in_valid``      setup            58.2       33.9       33.9    57.5
TT      ``in_valid``      hold             144.3      153.1      153.1   168.8
TT      ``out_valid``     clock-to-output  345.6      352.4      352.8   370.4      336.4
TT      ``in_ready``      clock-to-output  333.7      346.1      346.4   363.8      330.4
FF      ``in_valid``      setup            41.9       18.6       18.6    37.1
FF      ``in_valid``      hold             122.1      129.7      129.7   142.2
FF      ``out_valid``     clock-to-output  267.7      276.0      276.4   290.2      266.2
FF      ``in_ready``      clock-to-output  262.5      271.6      272.0   285.6      262.6
======  ================  ===============  =========  =========  ======  =========  ===========

Every setup and hold figure of the seven inputs checked agrees within
0.1 ps at all three corners, and every clock-to-output arc of the five
outputs within 0.5 ps. The abstract (329 pins, the 327 signal pins in the
order of ``flow/pin_order.txt``), the supply pins and both constraints
views pass. Read back at SS, the functional view gives a setup slack of
10.8 ps and a hold slack of 30.7 ps, and the shift view 370.4 ps and
30.7 ps. All 64 checks pass on r18.

From 1.1 to 1.2, ``in_valid`` needs 25.7 ps less setup at SS and 10.8 ps
more hold, and ``out_valid`` comes 5.8 ps later. Part of each move is the
extraction, since the models of 1.2 read sign-off's and those of 1.1 the
flow's own (see below), and part is the new layout.

Against r12 the pins moved inside the same port budgets. At SS
``in_valid`` needs 25.9 ps more setup and ``in_data[0]`` 27.4 ps more, and
``out_valid`` comes 26.9 ps later. The clock did not move them. Flat
timing of both layouts, each on its own parasitics, puts the clock at
every port register within -5.0 and +2.5 ps of r12's at SS (-9.7 to
-1.6 ps at FF). The data paths moved, because release 1.1 has a new
netlist, placement and repair. The ``out_valid`` register also drives a
gate of the output handshake 17 um away, which slows its clock-to-output
by 19.2 ps, and ``in_valid`` reaches the load enables of the input skid
buffer through two hold buffers and a deeper buffer tree. Every port
moved by its own amount, in both directions (runs/r15_hold_ports.rst,
flat timing without derates from the ``clk`` pin):

=========================  ===========================  ===========================
r14 against r12, ps        SS                           FF
=========================  ===========================  ===========================
``in_data`` setup          -78.3 to +27.4, median -7.5  -36.6 to +15.3, median +0.4
``in_data`` hold           -33.0 to +55.8, median +3.9  -23.6 to +23.5, median -2.4
``out_data`` clock to      -60.3 to +18.8, median       -33.7 to +4.4, median -10.2
output                     -11.6
=========================  ===========================  ===========================

Sign-off's slack check holds every port path to its budget, and passed.
If your SoC timing was closed on the views of release 1.0, time it again
on these.

What to time again on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the pins, pin order, port budgets and clock of release
1.1, but its layout is new. Time every port path again on its views: the
setup and hold of every input and the clock-to-output of every output, at
SS, TT and FF. The views check compares eleven ports, and only the model
against flat timing of the same layout, so it does not tell you how far a
port moved since your last closure. Expect moves of the size that the
table above gives, and two more:

- The last hold repair of release 1.2 reads sign-off's extraction, so it
  adds delay to input paths that the flow took as safe before. Tried on
  r14's routed layout (h1 in runs/r15_hold_ports.rst), it changed 90 of
  the 126 stream inputs. The setup of ``in_data`` grew by up to 69.7 ps at
  SS (median 33.5 ps), the hold that it needs fell by up to 61.9 ps, and
  the outputs stayed within 0.7 ps.
- From release 1.2 on, the SPEF and the timing models come from the same
  extraction as sign-off's (``flow/scripts/extract.tcl`` run on the routed
  DEF). The flow's own extraction, which the views of 1.0 and 1.1 used,
  puts the port registers' clock 5.3 to 8.0 ps earlier at SS and 5.5 to
  7.9 ps earlier at FF on r14, so an input of the 1.1 views shows up to
  12.7 ps more hold margin, and an output up to 7.8 ps less delay, than
  sign-off's timing gives.

The clock at the port registers moved by a few picoseconds from 1.0 to
1.1, so a clock tree balanced to the views of 1.1 needs only the clock
table of 1.2 checked against it.

Each output table is indexed by your load alone. The block's own wire on
the output (1.1 fF on ``in_ready`` and under 1 fF on the other outputs
checked, in the SPEF of r14) is inside the table, and every output pin has
a capacitance of 0, so a timing tool gives the same delay whether or not
it adds an output pin's capacitance to the load. Add nothing for the
block's own wire. The check looks each arc up at 5 fF and at 5 fF plus
the pin's capacitance, and fails a model that leaves the wire out or
counts it twice.

What changed for the SoC in release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 keeps every cell, pin, port and the outline of release
1.2, and changes metal and via layers M1 to M7 and V1 to V6 only. The
views of r21 against those of r18, both written by the same scripts and
compared file by file:

=========================  ==========================================================================
view                       change
=========================  ==========================================================================
GDS                        metal and via layers M1 to M7 and V1 to V6 (release notes, Mask layers)
netlist, LVS netlist       the new connections of 36 spares and 48 reconnected cells, no cell added
SPEF                       the rerouted nets
Liberty, SS / TT / FF      up to 4.2 / 2.9 / 1.9 ps on an arc, 27 / 19 / 10 table values over 0.5 ps,
                           most on ``in_data[48]`` and ``in_data[55]``, whose nets the router moved
abstract LEF               pins unchanged; the obstructions reach y 148.908 um where they reached
                           148.787 um, because a rerouted wire reaches further north
constraints views          the same budgets and clock arrival, another reference register of the
                           same arrival
slot map, slot scripts     unchanged
=========================  ==========================================================================

Time the ports again on the views of 1.2.1, and rewrite the test patterns
for the scan chains 10 to 14, which are one flip-flop longer (see Scan).
Software that uses ERROR_STATUS must read REVISION first (see Revision and
error status registers).

What changed for the SoC in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a new base layout, base-layer revision 6 with metal
revision 0, with REVISION at 0x4A530600. Its RTL differs from release
1.4's in the packet decoder, which now counts every long line once in
INPUT_ERRORS and ERROR_STATUS, also after a long line ended by its first
extra beat, and in a check that refuses any LANES other than 8. The
outline, signal ports, signal pin shapes and pin order equal release
1.4's, and sign-off's frozen check holds r24 to the frame of r22
(``signoff/frames/jaluit_sre_1.3.def``) with 0 changes in ports, pins,
pin order and outline. Every other part of the layout is new, so every
mask layer changes and the SoC takes a full mask set for the block.

=========================  ==========================================================================
view                       change against release 1.4 (r23)
=========================  ==========================================================================
GDS                        every layer: new cells, placement and wiring
abstract LEF               unchanged size, signal pins and supply pins
netlist, LVS netlist       a new netlist, other cell and net names
SPEF                       new
Liberty                    the same early and late models per corner, new figures on every port
constraints views          unchanged
slot map, slot scripts     the same slot scripts and columns
=========================  ==========================================================================

Time every port again at SS, TT and FF on the models of 1.5. The
clock-to-output of ``out_valid`` and ``out_data`` rose by up to 60 ps at
SS (``out_valid`` from 430.2 to 490.0 ps, early model), because the last
hold repair of r24 put 23 hold buffers on output paths, where release 1.4
had none. Every output keeps at least +245.9 ps of setup slack at SS
within the 340 ps budget (sign-off). The scan
chains keep their ports and lengths, but the order within each chain
follows the new clock tree, so the test patterns must be written from the
netlist of 1.5. Software sees REVISION at 0x4A530600 and reads
ERROR_STATUS as on release 1.4. Software that counted long lines from
INPUT_ERRORS on release 1.4 and earlier saw too few after a long line
ended by its first extra beat.

What changed for the SoC in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a new base layout, base-layer revision 5 with metal
revision 0, built from the RTL of release 1.3 with REVISION at
0x4A530500. The outline, signal ports, signal pin shapes and pin order
equal release 1.3's: sign-off's frozen check holds r23 to a frame of
r22's routed DEF (``signoff/frames/jaluit_sre_1.3.def``) with 0 changes
in ports, pins, pin order and outline. Every other part of the layout is
new, so every mask layer changes and the SoC takes a full mask set for
the block.

=========================  ==========================================================================
view                       change against release 1.3 (r22)
=========================  ==========================================================================
GDS                        every layer: new cells, placement, grid and wiring
abstract LEF               size and the 327 signal pins unchanged; the 15 VDD and 15 VSS M9 pins
                           move to a 20.088 um pitch, centred on the die (Power)
netlist, LVS netlist       a new netlist of the same function, other cell and net names
SPEF                       new
Liberty                    a pair of models per corner, ``jaluit_sre_<corner>_early.lib`` and
                           ``jaluit_sre_<corner>_late.lib``, in place of ``jaluit_sre_<corner>.lib``
                           (Timing models); new figures on every port
constraints views          the SRAM scales by corner, chosen by ``sdc_corner`` (Caveats); the
                           shift mode leaves ``scan_en`` free, so the shift view times every register
                           and ``scan_en`` itself at the 5 ns tester clock
slot map, slot scripts     the same slot scripts and columns
=========================  ==========================================================================

Read the early model of a corner for hold and the late one for setup, and
time every port again at SS, TT and FF; the late models of release 1.3
left out the delay of the block's output wires, up to 9.1 ps. Draw your
M9 grid on the new supply pins. Your shift-mode constraints must time
``scan_en`` as an input at the tester clock, and no longer hold it at 1.
The scan chains keep their ports and lengths, but the order within each
chain follows the new clock tree, so the test patterns must be written
from the netlist of 1.4. Software sees REVISION at 0x4A530500 and reads
ERROR_STATUS as on release 1.3.

What changed for the SoC in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a new base layout, base-layer revision 4 with metal
revision 0, built from the RTL of release 1.2.1 with REVISION at
0x4A530400. The outline, ports, pin shapes and pin order equal release
1.2.1's: sign-off's frozen check holds r22 to a frame of r21's routed DEF
(``signoff/frames/jaluit_sre_1.2.1.def``, written by
``scripts/write_pin_frame.py``) with 0 changes in ports, pins, pin order
and outline. Every other part of the layout is new, so every mask layer
changes and the SoC takes a full mask set for the block.

=========================  ==========================================================================
view                       change against release 1.2.1 (r21)
=========================  ==========================================================================
GDS                        every layer: new cells, placement, grid and wiring
abstract LEF               size and the 329 pins unchanged; the obstruction of each layer reaches
                           y 149.164 um where it reached 148.908 um
netlist, LVS netlist       a new netlist of the same function, other cell and net names
SPEF                       new
Liberty, SS / TT / FF      new figures on every port, from a new layout (table below)
constraints views          the same budgets and clock
slot map, slot scripts     the same slot scripts; the columns are 4.48 um wide where they were
                           4.32 um, and the region ends at x 269.29 um where it ended at 261.57 um
=========================  ==========================================================================

``make compare-views`` compares the timing models of two views folders
table value by table value. Against r21's views it gives the largest
change of each port group, in ps, new minus old, at SS, TT and FF. A
higher setup or hold figure is a tighter requirement at your registers,
and a higher delay a later output:

=====================  ==================  ====================  ====================  ====================
ports                  figure              SS                    TT                    FF
=====================  ==================  ====================  ====================  ====================
``clk``                clock tree          +27.4                 +7.6                  +5.9
``in_data``            setup / hold        -64.5 / +67.2         -48.7 / +51.1         -40.3 / +41.7
``in_valid``           setup / hold        -16.1 / -16.5         -13.0 / -9.5          -12.1 / -6.7
``in_sof``             setup / hold        -37.3 / +11.4         -33.6 / +17.0         -32.1 / +20.6
``in_eol``             setup / hold        +20.1 / +6.8          +6.1 / +11.3          -1.4 / +13.7
``in_eof``             setup / hold        +9.0 / -13.9          -2.1 / +2.5           -6.9 / +5.2
``in_cfg``             setup / hold        +3.2 / +14.4          -6.4 / +17.1          -10.3 / +17.6
``out_ready``          setup / hold        -29.8 / +25.5         -14.1 / +20.8         -12.6 / +16.9
``rst_n``              setup               -21.1                 -15.1                 -10.9
``scan_in``            setup / hold        -95.2 / +99.9         -69.4 / +69.2         -51.2 / +53.4
``out_data``           delay / transition  +133.8 / -293.5       +87.5 / -188.5        +61.6 / -133.2
``out_valid``          delay / transition  +68.0 / +2.4          +48.1 / +1.4          +36.7 / +0.9
``out_sof``            delay / transition  +36.5 / +0.8          +25.9 / +0.5          +19.3 / +0.3
``out_eol``            delay / transition  +27.9 / +2.0          +20.7 / +1.3          +16.0 / +0.9
``out_eof``            delay / transition  +18.4 / +2.6          +13.2 / +1.6          +10.0 / +1.1
``out_cfg``            delay / transition  +16.4 / -0.5          +11.8 / -0.3          +8.5 / -0.2
``in_ready``           delay / transition  +31.9 / -2.1          +24.9 / -1.4          +21.0 / -1.0
``scan_out``           delay / transition  +129.5 / -290.3       +81.7 / -186.2        +54.4 / -131.4
=====================  ==================  ====================  ====================  ====================

The largest output changes come from the top of the load axis (23 and
92 fF) on 26 ``out_data`` and 2 ``scan_out`` bits whose output cell
changed size, so that their tables have another load axis. On the outputs
whose axis is unchanged, the largest change of ``out_data`` at SS is
-128.7 ps of delay on ``out_data[36]`` at 0.36 fF. Every figure stays
within the port budgets, which sign-off checks on r22. Time every port
again on the views of 1.3, at SS, TT and FF, and balance your clock tree
to the new clock arrival.

The scan chains keep their ports, but chains 4 to 8 are one flip-flop
longer and chains 10 to 14 one shorter than in release 1.2.1, and the
order within each chain follows the new clock tree (see Scan), so the test
patterns must be written from the netlist of 1.3. Software sees REVISION at 0x4A530400 and reads
ERROR_STATUS as on release 1.2.1 (see below). The SRAM figures still rest
on the typical-only views: time every SRAM input again with the real
memory's fast-corner views (Caveats).

Revision and error status registers
-----------------------------------

REVISION (0x015, interface specification) tells your software which
layout each of the four instances carries. Read it once after reset. All
four instances of one release return the same value.

===============================================  ==============  =====================================================
layout                                           REVISION        read of 0x015
===============================================  ==============  =====================================================
release 1.0 and 1.1                              none            error bit set, data 0
release 1.2 (r18)                                0x4A530300      block code 0x4A53, base layers 3, metal revision 0
release 1.2.1 (r21)                              0x4A530301      block code 0x4A53, base layers 3, metal revision 1
release 1.3 (r22)                                0x4A530400      block code 0x4A53, base layers 4, metal revision 0
release 1.4 (r23)                                0x4A530500      block code 0x4A53, base layers 5, metal revision 0
release 1.5 (r24)                                0x4A530600      block code 0x4A53, base layers 6, metal revision 0
===============================================  ==============  =====================================================

Each metal revision bit is the output of one of two tie cells in
``u_config_regs.u_metal_revision_0`` to ``_3``, so a metal-only ECO
changes it by moving the bit's net to the other cell. Your software should
compare the block code and the base-layer revision, and treat a higher
metal revision as a correction of the same base layers.

From release 1.2.1 on, ERROR_STATUS (0x016) tells your software whether an
input, configuration or access error has happened since it last looked,
also once the error counters have saturated, without a reset that would
cut the frame in progress. Poll it on each instance during video, and
send a configuration beat only while at most 3 of your reads are
unanswered, so that the input stream never stalls behind a read:

1. Read REVISION once. Use ERROR_STATUS only where it reads 0x4A530301 or
   a higher metal revision of base layers 3, or any value with base layers
   4 or higher (0x4A530400 and up). On release 1.2 and earlier a read of
   0x016 is answered with the error bit set and counts in ACCESS_ERRORS.
2. Read ERROR_STATUS. A bit set means that at least one error of that kind
   came since the last clear, however many.
3. Read the counters of the kinds that are set, if you want the counts.
   A counter at 0xFFFF has saturated and no longer counts.
4. Write the value that you read back to 0x016. That clears exactly the
   bits that you saw, and a bit that an error sets between your read and
   your write stays set for your next poll.

A read and a write of 0x016 count no access error. The read is answered
in order with the other reads of the instance, and the write has no
response, as every write.

Metal-only ECO
--------------

Once the base layers of a release are fixed, a correction can still be
made on the metal and via layers alone. The block keeps spare cells in its
base layers for that, and each bit of the metal revision in REVISION[3:0]
is a net on one of two tie cells, so that the software can read which
metal revision an instance carries. ``make eco`` applies such a
correction to the routed layout of a release and writes a patched layout
in which every cell, tap and fill cell stands where it stood. Release
1.2.1 was made this way, as metal revision 1 of release 1.2; releases
1.3, 1.4 and 1.5 are new base-layer revisions, built from their RTL
directly, and the stage has so far been tried on them alone.

A metal revision is a folder under ``flow/eco``, which holds the ECO
description ``eco.tcl``, the change to the frozen base's RTL as
``rtl.patch`` and the checksums of the RTL that the patch was made for as
``base_rtl.sha256``. The frozen design's RTL and scripts stay as they are:
the base layout is built from the checkout's RTL, and ``make eco`` copies
that RTL to ``build/eco/rtl``, stops unless it matches
``base_rtl.sha256``, applies the patch to the copy with no fuzz, writes
``build/eco/design.json`` naming the copy and synthesizes it. It then
applies the description to a copy of the checkout's routed base layout,
or of another build's with ``ECO_RELEASE=FOLDER`` (the flow folder that
holds ``results/asap7/jaluit_sre/base``). ``ECO_REVISION`` names the
folder, ``flow/eco/trial_metal_1`` unless told another: a trial on
base-layer revision 6 that moves the metal revision to 1 by tie rewiring
alone, so that REVISION reads 0x4A530601. ``make signoff-eco`` builds the
patched layout, signs it off with its own configuration,
``signoff/jaluit_sre_eco_trial.toml`` for the trial, and runs ``make
eco-checks``; every step runs, and any failure fails. That configuration
has the release's limits and common settings, takes the patched RTL copy
as its design and its netlist as ``files.synth``, which sign-off proves
the patched layout equal to, runs the REVISION bench at metal revision 1,
and has a ``[frozen]`` table that starts from the release copy's DEF and
keeps the base layers, ports, pins, pin order and outline.

==============================================  ================================================================
command                                         change in the layout
==============================================  ================================================================
``eco_tie WRAPPER VALUE``                       moves the bit of a metal revision wrapper to its tie-high (1) or tie-low (0) cell
``eco_gate NET KIND ANCHOR PINS``               drives the new net NET from the free spare of KIND (a cell name pattern) nearest to ANCHOR, and connects its input PINS
``eco_move INSTANCE PIN SOURCE``                moves an input pin onto another net
``eco_expect INSTANCE PIN SOURCE``              stops unless the pin carries the source's net
``eco_swap INSTANCE PIN PIN``                   swaps the nets of two like input pins
``eco_scan NET [-in KIND] [-out KIND]``         stitches the spare flip-flop that drives NET into the shortest scan chain, with a spare of KIND on the link into it or out of it
==============================================  ================================================================

A source is a new net (a name that begins with ``eco_``), ``{pin INSTANCE
PIN}`` or ``{net NAME}``. Followed by ``copy`` or ``inverse``, it stands
for the leaf of that net's buffer and inverter tree, with the same value
or its complement, that lies nearest the cell that takes it, where the
tree has one with a driver of whole drive strength. An instance is a cell
or register by its RTL name (``u_config_regs.result_value[4]``), or
``{driver INSTANCE PIN KIND}``, the cell that drives a pin, which must be
of KIND. A gate of the netlist is reached that way from a named cell, so
the description names no synthesized net. A description still holds for
the netlist of its base release alone, because the stage stops wherever a
driver is of another kind or a pin carries another net than expected.

The stage copies the base's ``6_final.odb``, ``6_final.sdc``,
``6_final.def``, ``6_final.gds``, floorplan and slot maps into
``build/eco/flow/results/asap7/jaluit_sre/eco/`` and never writes into the
base's folder. It applies the description inside an incremental global
routing session, removes the wires of every net whose pins changed and
routes those nets again, and stops on any violation that the router
leaves or any cell that it adds. The flow's own fill, final report and
GDS steps then follow in the variant ``eco``, without the release's hold
repair and SLVT recovery, which would place and swap cells. The stage
writes the spares that it took, its new nets, its reconnected pins and
the metal revision bits that it moved to another tie cell to
``build/eco/flow/reports/asap7/jaluit_sre/eco/5_eco_changes.txt``. No
repair follows the ECO, so a path that misses must be mended in the
description, with spare buffers for hold. ``make eco-checks`` then runs
the layout checks and simulations on the patched layout, the spare check
with the list of taken spares, ``make check-eco-paths``, which times every
path through a new net or into a reconnected pin on sign-off's extraction
in both modes at SS, TT and FF with the flow's 10 ps hold margin at FF
(for a revision that only moves tie bits it passes with the words "no new
timing path", since the ties are constants, and it fails on a list that
names nothing), the reset simulation on the patched RTL copy, and
``make check-mask-layers``, which compares the patched GDS with the base
GDS layer by layer and fails on any layer other than metal and via.

The procedure for a metal revision of the frozen base:

1. Change a copy of the RTL in a way that the spares left can build,
   raise ``METAL_REVISION``, and test the change with the testbench and
   its own test. Commit the changed RTL on a branch of its own, never on
   the release's ``rtl/``.
2. Make a folder ``flow/eco/revision_N`` with
   ``flow/eco/make_revision.sh flow/eco/revision_N --from COMMIT`` (or
   ``--metal N`` for a change of the metal revision alone), which writes
   ``rtl.patch`` and ``base_rtl.sha256`` against the checkout's
   ``rtl/``, and write ``eco.tcl`` with the commands above.
3. Give the revision a sign-off configuration of its own, as
   ``signoff/jaluit_sre_eco_trial.toml`` is for the trial, and run
   ``make signoff-eco ECO_REVISION=flow/eco/revision_N
   SIGNOFF_ECO_CONFIG=signoff/NAME.toml``.

``make test-eco`` shows the stage stopping, before it routes, on a
register that the layout lacks, a synthesized net that it lacks, a driver
of another kind than expected, a pin that carries another net than
expected, a new net without a driver, a spare kind that no island holds
and a source of an unknown form. ``make test-eco-checks`` shows the
checks of the patched layout, and the copy of the patched RTL, failing on
bad inputs.

Caveats
-------

- The SRAMs have views at typical only. Release 1.3's constraints scaled
  the SRAMs' delays by 0.90 and 1.10 at every corner and left their 50 ps
  setup and hold requirements as the views give them, so the checks at the
  SRAM pins carried no margin for the corner. Its worst hold path at FF
  ends on a write data input of a line-buffer SRAM
  (``u_packet_decoder.wr_data[2]`` to ``wd_in[2]`` of bank 3, +11.7 ps in
  r22 against the plain 50 ps). From release 1.4 the constraints scale the
  SRAMs' delays and their setup and hold requirements by corner, from the
  kit's own cells (specification, SRAM corner scales): read data up to
  340 ps after the clock at SS, 91 ps of setup at SS and 62 ps of hold at
  FF, where r22's layout has -0.3 ps on the same pin. These scales are
  estimates as well. Time the SRAM pins of all seven macros (read data,
  write data, address and enables) with the real memory's views at your
  own corners. The input paths lie inside the macro, so a miss there needs
  hold buffers in a base-layer revision, or spare buffers in a metal
  revision where the islands nearby have them left.
- From release 1.4 the constraints views choose the SRAM scales by the Tcl
  variable ``sdc_corner`` (SS, TT or FF), which you set before you read
  them. A view read without it stops with an error.
- Every figure on an SRAM path rests on the SRAMs' typical-only views and
  is an estimate. That covers the SRAMs' arcs in the timing models, the
  SRAMs' clock pins in the clock table, the SRAM share of the power, and
  the IR drop at the macros, which rests on the specification's assumed
  macro powers.
- LVS of r18 (sign-off's LVS check) passes with the SRAMs as black
  boxes. Nothing inside an SRAM, nor its pins' connection to its layout,
  has been checked, and LVS of the SoC must check them with the provider's
  views.
- The timing models carry no on-chip variation and no clock uncertainty
  (Timing models, What the models leave out). Flat timing of the block
  inside the SoC, with its netlist, SPEF and constraints view, is the
  reference where the two differ.
- The constraints views and the models of release 1.2.1 were written by
  the scripts at 6dbbdb7 from r21's layout (commit da657d1). Its sign-off
  ended SIGNOFF PASS with 30 checks passed (runs/r21_signoff.rst).
