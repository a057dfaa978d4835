Integration
===========

The SoC carries four Jaluit-SRE instances side by side, one for each
vertical quarter of the 4K picture. Instance q (0 to 3) upscales picture
columns 960q to 960q+959 and is fed a 992-pixel stripe, picture columns
960q-16 to 960q+975, which holds its own 960 columns and 16 of each
neighbour. The stripe distributor sends every line of that stripe on the
instance's input stream, and the compositor takes the instance's blocks
from its output stream.

Stripes
-------

The distributor always sends 992 pixels a line. The leftmost and rightmost
stripes have no neighbour on their outer side, so the distributor fills the
missing 16 columns with the picture's edge pixel repeated (column 0 for
instance 0, column 3839 for instance 3). The block treats every stripe the
same and has no setting for its position.

Configuration packets reach each instance on its own input stream, so the
four instances are configured separately. A coefficient change for the
whole picture is written to all four before the same ``in_sof``, and takes
effect in all four at that frame.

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
cycles in total in each block row before ``in_ready`` can fall inside a
line. Block row r starts when line 4r+6 is complete, and beat b of line
4r+10 arrives 27,328 + 96b cycles later (four lines of 8,800 cycles, less
the 82 beat times of line 4r+6). That beat replaces beat b of line 4r-2,
whose last reader, block min(3b+1, 239), is fused in the slot that ends
288b + 384 cycles after the row starts, or 23,232 cycles for block 239.
The difference, 26,944 - 192b up to b = 79, is smallest at b = 79 and 80
with 11,776 cycles. Once the 6-block credit is used up, every cycle of
``out_ready`` low delays these blocks by a cycle. Less the refiner's tail
after the fusion slot, about 11,000 cycles remain.

Pins and abutment
-----------------

The block fills the slot beside the compositor. Its outline is a 2:1
rectangle, derived in the specification and fixed at RTL freeze. Every
signal pin is on the south long edge, where the distributor and the
compositor abut, in the order of the pin-order table of the interface
specification. The input stream takes the west half, ``clk``, ``rst_n`` and
``scan_en`` the centre and the output stream the east half, with the scan
inputs and outputs at the two ends. Buses ascend from west to east, and the
abutting blocks must use the same bit order. The west, north and east edges
face the frame-buffer fabric and carry no signal.

Port timing
-----------

Both streams are budgeted at 340 ps outside the block, counted from the mean
clock arrival at the port registers. An input reaches the pin at most 340 ps
after the clock edge, and an output must reach the pin 340 ps before the
next edge. This holds for the ready signals as well as for valid, data and
markers, and the rest of the period is the block's port budget, derived in
the specification. The block is timed with a BUFx2_ASAP7_75t_L driving each
input and 5 fF on each output. Inside the block, the port registers sit on
one balanced, ungated branch of the clock tree, so the budget holds for
every bit of a bus.

The minimum input and output delay is 0 ps from the same mean arrival, so
an input may change at the clock edge itself and an output need not hold
after it. That is stricter than the neighbours' clock-to-Q, and the block's
port hold is checked with it at SS and FF.

Clock and reset
---------------

The block has one clock, ``clk`` at 1.188 GHz, which the distributor and
the compositor share. No asynchronous or divided clock crosses the
boundary, and the stripe's 148.5 MHz pixel clock does not reach the block.

``rst_n`` is asynchronous at the pin and enters a three-stage
synchronizer, so the SoC can drive it from any source. Its cycles at the
ports are given in the interface specification. If one instance is reset
alone, its stripe loses the frame in progress while the other three go on,
so the compositor must discard that frame, or the SoC must reset the four
instances together.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with ``scan_en`` selecting shift. The chains shift at 200 MHz (5.0 ns).
The chains are built from ASAP7 SDFH flip-flops, whose output is QN, so
every stage inverts, and the test patterns must allow for the length of
each chain. ``scan_en`` must be held at 0 in functional mode.

Power
-----

The SoC brings power on M8 and M9, and the block's M9 straps are its power
pins. The block uses M1 to M7 for signals and leaves M8 and M9 to the SoC.

Static IR drop is shared out between the levels, because the drop of the
SoC's grid up to the block's pins adds to the drop inside the block. The
block's share is 2% of the supply on each rail, from its M9 pins to the
cells and macros, with the macro powers of the specification. The SoC's
grid must keep the drop up to the block's pins within the SoC's total
budget less that 2%.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/views/``. They are taken from the results of the checkout's
own routed run, and ``make views VIEWS_RESULTS=FOLDER`` takes them from
another run's results folder, which is only read. Each build also writes
``manifest.txt`` with the results folder, the checkout, the parasitics
that the timing models used and the size of every view, so you can tell
which run a set of views comes from.

=====================  ==========================================================
file                   content
=====================  ==========================================================
``jaluit_sre.gds``     the routed block merged with the cell layouts, copied from the run
``jaluit_sre.lef``     abstract: outline, signal pins on M5 at the south edge, VDD and VSS as the M9 straps of the grid, obstructions
``jaluit_sre_SS.lib``  timing model at SS, 0.63 V, 100 C
``jaluit_sre_FF.lib``  timing model at FF, 0.77 V, 0 C
``jaluit_sre_TT.lib``  timing model at TT, 0.70 V, 25 C
``jaluit_sre.v``       flat Verilog netlist of the routed block, without fill, decap and tap cells
``jaluit_sre.spef``    parasitics extracted from the routed block, copied from the run
``jaluit_sre.sdc``     constraints of the functional mode as plain SDC
``slot_map.tsv``       the slot of every bit-slice register, written by ``flow/scripts/slots.tcl``
=====================  ==========================================================

The abstract covers every layer that the block uses, M1 to M9 and the
threshold-voltage layers, with one obstruction, and cuts each pin out of
it with one track of clearance all round, so the SoC's router can reach
the pins from outside the block. M8 stays covered, because the block's own
M8 straps run there. The SoC connects its M9 supply straps to the block's
M9 pins. The kit has no antenna rules, so the abstract carries no antenna
values.

Each timing model is written in a session that loads only its own
corner's libraries. With several corners loaded, a model takes the slow
corner's clock-to-output at the fast corner, which hides hold misses at
the SoC. The models are written from ``constraints/func.sdc`` with the
``set_driving_cell`` line left out, because the writer counts a driving
cell into every arc, so you must time the inputs with the SoC's own
drivers. The clock pin carries the block's clock insertion delay at that
corner, which the SoC's clock tree must allow for. ``scan_en`` is held at
0, so no scan path is in the models. The cell area is the area of the
outline, and VDD and VSS are supply pins. The SRAMs have only a typical
view, which every corner uses with the derating of the constraints.

The timing models and the SDC use the run's SPEF where the run has one.
Where the run extracted no parasitics, the wires are estimated from the
placement, ``manifest.txt`` says so, no SPEF is handed off, and every
figure that you take from those models is an estimate.

The SDC is the functional mode as the timing tool reads it, with
``set_driving_cell`` kept. Its port delays count from the clock pin of one
port register, chosen at SS as the one nearest the mean clock arrival and
named in the file, where ``constraints/func.sdc`` leaves that choice to the
sign-off helper.

The views do not include:

- SRAM layouts. The platform draws none, so each SRAM is an empty cell in
  the GDS, and a GDS of the SoC must take the SRAMs from elsewhere.
- The scan shift mode. Its constraints are ``constraints/shift.sdc``, and
  no timing model is written for it.
- A netlist with supply connections for LVS, and power models.

Every view is written beside its final name and moved there only once it
is complete and checked against the layout (ports, pins, instance count,
outline and a read-back of each timing model). The build stops on a
missing DEF, a corner whose libraries leave a cell of the layout without a
model, or an empty view, and ``make test-views`` shows it failing on a
run without its DEF and on a corner without its sequential cells.

The README states which of these views have passed sign-off.
