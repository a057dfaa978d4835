Jaluit-SRE specification
========================

Jaluit-SRE upscales one vertical stripe of a 4K luma picture to twice its
width and height. Four copies sit side by side in the television SoC, one
per vertical quarter, and together they turn 4K60 input into the 8K60 panel
picture. Each copy receives a 992-pixel stripe, its own 960 columns and 16
columns of each neighbour. It matches every 4x4 input block against
quarter-pixel shifted patches of its surroundings, builds an 8x8 block that
blends a plain 2x interpolation with the two best matches, and then corrects
that estimate against the input with one to three back-projection passes.

The block runs on one clock, ``clk``, at 1.188 GHz, eight times the stripe's
148.5 MHz pixel clock. It is hardened as one flat level, ``jaluit_sre``, on
ASAP7 with seven SRAM macros and about 100,000 standard cells after
synthesis (see `Size`_). One flat level keeps the bit-slice columns of the
match lanes and the interpolator in a single floorplan, and its size is
well within what the flow and sign-off handle. The ports, registers and
reset cycles are given in the interface specification (``interface.rst``).

Data flow
---------

Pixel beats enter at the west end of the south edge. The packet decoder
splits them from the configuration beats, and the line buffer stores the
last 12 lines of the stripe. For every 4x4 block, stripe control reads a
window of 9 lines by 36 pixels onto one 120-bit window read bus. The
interpolator turns the window into quarter-pixel candidate samples, and
LANES match lanes score one candidate each per cycle and keep their best
two. A merge picks the block's best two and writes them as a match record.
The fusion reads the window again with the record, builds the first 8x8
estimate, and the refiner corrects it. The output formatter sends the block,
and the answers to register reads, out at the east end of the south edge.

The top module has one parameter, ``LANES``, which must be 8 (see `Choice
of LANES`_). The RTL refuses to elaborate at any other value.

.. list-table::
   :header-rows: 1
   :widths: 18 28 30 14 10

   * - unit
     - instances (modules)
     - function
     - memories
     - first estimate
   * - packet decoder and stripe control
     - ``u_packet_decoder``, ``u_stripe_control``, ``u_config_regs``
       (``sre_packet_decoder``, ``sre_stripe_control``, ``sre_config_regs``)
     - splits pixel beats from packets, counts beats, lines and block rows,
       runs the slot schedule and the line-buffer release, holds the shadow
       and active registers
     - none
     - 3,000
   * - window line buffer
     - ``u_line_buffer`` (``sre_line_buffer``)
     - writes input beats, serves the window read bus
     - 4 x fakeram_256x128
     - 2,000
   * - sub-pixel interpolator
     - ``u_interpolator`` (``sre_interpolator``)
     - builds the candidate samples of LANES lanes per cycle
     - none
     - 18,000
   * - match array
     - ``u_match_array``, ``u_match_array.g_lane[L].u_lane``
       (``sre_match_array``, ``sre_match_lane``)
     - SAD of one 4x4 candidate per lane per cycle, best two per lane, merge
       and weights per block
     - 1 x fakeram_256x64
     - 15,000
   * - fusion
     - ``u_fusion`` (``sre_fusion``)
     - 2x interpolation of the block, blended with the matched patches
     - none
     - 5,000
   * - back-projection refiner
     - ``u_refiner`` (``sre_refiner``)
     - downsampling, residual, upsampling and correction, 1 to 3 passes
     - 2 x fakeregfile_128x64
     - 5,000
   * - output formatter
     - ``u_output_formatter`` (``sre_output_formatter``)
     - blocks and read responses to 160-bit beats
     - none
     - 1,500
   * - ports and wrappers
     - ``u_in_skid``, ``u_out_skid``, ``u_reset_sync`` and the wrappers
       ``sre_ram_256x128``, ``sre_ram_256x64``, ``sre_regfile_128x64``,
       ``sre_clock_gate``, ``sre_reset_sync``
     - skid buffers, macro wrappers, clock gates and the reset synchronizer
     -
     -
   * - added in layout
     -
     - scan, clock tree, repair and hold buffers
     -
     - 5,000

The first estimates are for LANES = 8 and add up to 49,500 cells after
synthesis and 54,500 placed. Synthesis gave about twice that, and the
planned size is now 100,000 synthesized cells, measured by unit in
`Size`_.

Every module is in ``rtl/``, one module per file, and SRAMs, clock gates and
the synchronizer are used only through their wrappers.

Arithmetic
----------

The reference model implements exactly the rules of this section, and the
RTL must match it bit for bit.

Notation
~~~~~~~~

P(y, x) is the input pixel of line y and stripe column x (0 to 991), after
the padding of short lines. The line is clamped to the frame, so y is
replaced by clamp(y, 0, H-1) for a frame of H lines. Every sum below is
exact and signed, and every right shift is arithmetic. The coefficients are
those of the active set, with c[p][t] the interpolation tap t (0 to 3) of
phase p (0 to 3) and d[t] the downsampling taps. ::

   clip(v)  = min(max(v, 0), 1023)
   sat12(v) = min(max(v, -2048), 2047)

A sample at quarter-pixel position (Y, X), with Y = 4*yb + q and
X = 4*xb + p (q and p in 0 to 3), is the vertical filter of horizontal
filter outputs. Each stage rounds and clips, and the vertical stage reads
clipped horizontal results::

   Hs(y, xb, p) = clip((sum_t c[p][t] * P(y, xb-1+t) + 32) >> 6)
   S(Y, X)      = clip((sum_t c[q][t] * Hs(yb-1+t, xb, p) + 32) >> 6)

The filter products are 10-bit pixels times signed 8-bit taps, and in the
refiner 12-bit residuals times signed 8-bit taps. The multipliers may recode
the tap in radix-4 Booth form, with the sign-select encoder and selector of
"Well-Structured Modified Booth Multiplier and Its Application to
Reconfigurable MAC Design", Section 3.1, and the two's complementation of
its Section 3.2, which removes the extra partial-product row. The form of
the multiplier does not change any result.

Search
~~~~~~

Block (r, c), with r = 0 to R-1 and c = 0 to 239, has the source pixels
Src(i, j) = P(4r+i, 16+4c+j), i and j = 0 to 3. A candidate offset is given
in quarter pixels as dv4 = 4*iv + q and dh4 = 4*ih + p, with iv = -1 to 1,
ih = -8 to 7 and q, p = 0 to 3. That covers dv from -1 to +1.75 and dh from
-8 to +7.75 pixels, 768 candidates in all. ::

   candidate(i, j) = S(4*(4r+i+iv) + q, 4*(16+4c+j+ih) + p)
   SAD             = sum_ij |candidate(i, j) - Src(i, j)|      (14 bits)

Candidates are visited in the order of the index::

   n = 48*(4p + q) + 16*(iv+1) + (ih+8)

The 16 phase pairs (4p + q) run in turn, with the horizontal phase outer,
so one horizontal result serves four vertical phases. Within a pair, cycle
k (0 to 48/LANES - 1) gives lane l the offset o = LANES*k + l, where
o = 16*(iv+1) + (ih+8).

A candidate within one pixel of the block (``|dv| < 1`` and ``|dh| < 1``) is scored
but never chosen, because it matches the block to itself. These are the 49
candidates with (iv = 0, or iv = -1 and q > 0) and (ih = 0, or ih = -1 and
p > 0).

The best two are the two eligible candidates with the smallest (SAD, n) in
lexicographic order, best first, so a tie goes to the earlier candidate. A
lane receives its candidates in increasing n and replaces on a strictly
smaller SAD, and the merge compares (SAD, n). The weights come from
s1 = SAD of the best and s2 = SAD of the second::

   w1 = 32                                     if s1 + s2 = 0
   w1 = (64*s2 + ((s1+s2) >> 1)) / (s1 + s2)   otherwise (integer division)
   w2 = 64 - w1

w1 lies in 32 to 64. The match record is one 64-bit word:

=========  ================================
bits       field
=========  ================================
[13:0]     s1
[27:14]    s2
[33:28]    dh4 of the best, signed
[37:34]    dv4 of the best, signed
[43:38]    dh4 of the second, signed
[47:44]    dv4 of the second, signed
[54:48]    w1
[61:55]    w2
[63:62]    0
=========  ================================

Fusion
~~~~~~

Output sample (u, v), u and v = 0 to 7, of block (r, c) lies at the
quarter-pixel position (Y0(u), X0(v)). Output rows 2i and 2i+1 lie a
quarter pixel above and below input line 4r+i (phase 3 of the line above
and phase 1 of line 4r+i), and the same holds for columns::

   Y0(u) = 16r + 2u - 1
   X0(v) = 64 + 16c + 2v - 1

The interpolation patch is I(u, v) = S(Y0(u), X0(v)). The matched patch of
the best (k = 1) and of the second (k = 2) is::

   Mk(u, v) = Sw(Y0(u) + dv4_k, X0(v) + dh4_k)

Sw is S with every vertical tap line y replaced by clamp(y, 4r-2, 4r+6)
before the frame clamp, so a match at dv = -1 or +1.75 repeats the window's
edge line instead of reaching lines 4r-3 or 4r+7. With the active STRENGTH
as strength, the first estimate is::

   m      = (w1*M1 + w2*M2 + 32) >> 6
   E0     = (I*(64 - strength) + m*strength + 32) >> 6

Both stay in 0 to 1023, so no clip is needed.

Refiner
~~~~~~~

The estimate E starts as E0 and goes through as many passes as the active
PASSES register gives. The output
block is E after the last pass. One pass is::

   ec(x) = clamp(x, 0, 7)
   rc(x) = clamp(x, 0, 3)

   Dh(u, j) = clip((sum_t d[t] * E(u, ec(2j-1+t)) + 32) >> 6)      u = 0..7, j = 0..3
   D(i, j)  = clip((sum_t d[t] * Dh(ec(2i-1+t), j) + 32) >> 6)     i, j = 0..3
   Rz(i, j) = sat12(Src(i, j) - D(i, j))

   Uh(i, 2j)   = sat12((sum_t c[3][t] * Rz(i, rc(j-2+t)) + 32) >> 6)
   Uh(i, 2j+1) = sat12((sum_t c[1][t] * Rz(i, rc(j-1+t)) + 32) >> 6)
   U(2i, v)    = sat12((sum_t c[3][t] * Uh(rc(i-2+t), v) + 32) >> 6)
   U(2i+1, v)  = sat12((sum_t c[1][t] * Uh(rc(i-1+t), v) + 32) >> 6)

   E(u, v) = clip(E(u, v) + U(u, v))

The residual is the input minus the downsampled estimate, so a flat block
converges to the input. The residual filters are signed and are not clipped
to pixel range. Only sat12 limits them.

Edges
~~~~~

* Lines above line 0 and below line H-1 repeat the edge line. This also
  fills the last block row of a frame whose height is not a multiple of 4.
* The matched patches of the fusion clamp their vertical taps to window
  lines 4r-2 to 4r+6, as given above. The search and the interpolation patch
  never reach beyond those lines.
* No column clamp is needed. The filter taps reach stripe columns 6 to 985,
  inside the overlap.
* In the refiner, samples outside the 8x8 tile and the 4x4 residual repeat
  the tile's edge (ec and rc).

Units
-----

Line buffer
~~~~~~~~~~~

The line buffer holds 12 lines in four single-port banks, banked by line.
Line l is stored in slot s = l mod 12, in bank s mod 4, at word
83*(s div 4) + b for beat b. A word is one input beat, 120 bits of a 128-bit
word, so a bank holds three lines in 249 of its 256 words.

Block row r reads lines 4r-2 to 4r+6, 9 of the 12 slots. Stripe control
reads, for each block, 27 words (9 lines of 3 words) from the first word
b0, once for the search and once for the fusion::

   b0 = floor((4c + 7) / 12)   search window of block c
   b0 = floor((4c + 6) / 12)   fusion window of block c

The window read bus is registered at the line buffer and again at the entry
of each reader, so the data appear on the bus 2 cycles after the read is
issued. It fans out to every lane and the interpolator, and is the main
wiring risk of the block.

A read and an input write that meet on one bank in one cycle are resolved
in favour of the read, and the write waits a cycle. The input skid buffer
absorbs the wait.

Lines 4r+7 to 4r+9 go into the three slots that block row r does not read.
Line 4r+10 takes the slot of line 4r-2 beat by beat. Beat b of line 4r+10 is
written only after the last window read of beat b of line 4r-2 has been
issued, which is the fusion fetch of block 3b+1 of row r. In general a word
is never overwritten before its last window read, and until then the write
waits and ``in_ready`` falls when the skid buffer is full.

Interpolator
~~~~~~~~~~~~

The interpolator produces LANES candidates of 16 samples per cycle from the
window registers. At LANES = 8 that needs about 26 four-tap filter outputs
per cycle, because horizontal results are shared over the four vertical
phases of a pair and vertical results over the three integer rows (iv).
Its registers that feed lane L are grouped as ``u_interpolator.g_column[L]``.
The window and plane registers that all lanes share are grouped apart.

Match array
~~~~~~~~~~~

Each lane scores one candidate per cycle against its copy of the source
block in a SAD pipeline and keeps its running best two. The compare and
select of the best two is a single-cycle loop, in which the best-two
registers take each scored candidate in the cycle after its SAD is valid.
The loop is kept free of other logic and is not retimed, and an assertion
in ``sre_match_lane`` checks it.

When a block ends, a merge reduces the LANES pairs to the block's best two,
the weights are computed, and the record of block c is written to the match
vector memory at address c within 30 cycles after the end of its scoring
slot. The memory holds one block row in 240 of its 256 words. The fusion
reads records at slot cycle 40 or later, and readback reads them only while
no frame is open or draining.

The scoring pipeline (vertical filter, SAD tree, best two and merge) takes
about 10 cycles after the slot ends, so the division of the weights has at
most about 20 cycles before the record is due. A serial divider over the 7
quotient bits fits, and no divider sits in a one-cycle path.

Fusion and refiner
~~~~~~~~~~~~~~~~~~

The fusion fetches its pixels over the window read bus, reads the match
record and computes E0. The refiner keeps a ring of 8 tiles in each register
file. A tile is one block, 16 words of four 16-bit samples. The estimate
file holds E and the residual file holds U of the current pass.

The passes are streamed. The fusion's words feed the first downsampler as
they are written, and each pass's corrected words feed the next pass's
downsampler, so each pass reads the estimate once. A pass reads a word only
after the previous pass has written it, and from the read of an estimate
word to its write-back a pass takes at most 16 cycles. An assertion in
``sre_refiner`` checks that bound. At three passes, one block costs the
estimate file 64 writes (16 from the fusion and 48 from the passes) and 64
reads (48 by the passes and 16 by the output formatter), and the residual
file 48 of each.

Configuration and control
~~~~~~~~~~~~~~~~~~~~~~~~~

The packet decoder, its frame states and error counting, the registers and
the shadow and active sets are specified in the interface specification.
Configuration beats share the input stream with pixel beats. After
``in_eof`` the decoder takes no beat until the frame's last block has left
the refiner, so the copy at the next ``in_sof`` and every readback between
frames see the finished frame.

REVISION (0x015) lets the SoC's software tell which layout each of the four
instances carries. Its block code and base-layer revision are constants of
the read multiplexer, because they change only with new base layers. Each
of the four metal revision bits comes from its own ``sre_metal_bit``
instance in ``u_config_regs``, which holds a tie-high and a tie-low cell of
the kit. The bit's net is driven by one of them and read by the read
multiplexer, and the other cell drives nothing. A metal-only ECO flips the
bit by moving the net from one cell's output to the other's, on metal and
via layers alone. A constant written in RTL would be folded into the
multiplexer and leave no net to move, so the wrapper instantiates both
cells. Synthesis keeps both cells and the net without buffers, and the
layout marks them dont_touch right after synthesis, so that the tie fanout
repair, the timing repairs and the scan stitching leave them as they are. The
bits take their values from ``METAL_REVISION`` in ``sre_pkg``, so the RTL of
an ECO sets the new value there, and its netlist is the one that the patched
layout is compared with.

=====  ================================================  ================================================  =================================
bit    tie-high cell                                     tie-low cell                                      bit net, driven in release 1.2 by
=====  ================================================  ================================================  =================================
0      ``u_config_regs.u_metal_revision_0.u_tie_high``   ``u_config_regs.u_metal_revision_0.u_tie_low``    ``u_config_regs.metal_revision[0]``, tie-low
1      ``u_config_regs.u_metal_revision_1.u_tie_high``   ``u_config_regs.u_metal_revision_1.u_tie_low``    ``u_config_regs.metal_revision[1]``, tie-low
2      ``u_config_regs.u_metal_revision_2.u_tie_high``   ``u_config_regs.u_metal_revision_2.u_tie_low``    ``u_config_regs.metal_revision[2]``, tie-low
3      ``u_config_regs.u_metal_revision_3.u_tie_high``   ``u_config_regs.u_metal_revision_3.u_tie_low``    ``u_config_regs.metal_revision[3]``, tie-low
=====  ================================================  ================================================  =================================

SRAM reads
~~~~~~~~~~

Each of the seven SRAMs registers its read data at the clock edge that ends
the access cycle n, in which the wrapper's enable is high, and the data are
valid in cycle n+1. The table gives, for each reader, the register that
takes the data and the cycle at whose end it does so.

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - memory (instances)
     - reader (register and its enable)
     - cycle of use
   * - line-buffer banks (``u_line_buffer.g_bank[0..3].u_ram``)
     - window bus register of the line buffer (``win_data``, enabled by
       ``macro_valid``, the read delayed one cycle, from bank
       ``macro_bank``)
     - n+1
   * - match vector memory (``u_match_array.u_vector_ram``)
     - read register of the match array (``read_data``, enabled by
       ``read_pending``)
     - n+1
   * - estimate file (``u_refiner.u_estimate_ram``)
     - correction of a pass (``add_write_data``, loaded in every cycle)
     - n+1
   * - estimate file (``u_refiner.u_estimate_ram``)
     - output beats (``g_beat_word[q].pixels``, enabled by ``out_capture``)
     - n+1
   * - residual file (``u_refiner.u_residual_ram``)
     - correction of a pass (``add_write_data``, loaded in every cycle)
     - n+1

No unit uses SRAM read data later than the cycle after its read, so none
relies on a gated SRAM holding its outputs until the next access. The fusion
and the readback path take a match record from the match array's read
register, not from the memory, in cycle n+2 (``RECORD_TAKE`` in the fusion,
``result_valid`` in the configuration registers). That register changes
only with the next read, and a read in cycle n+1 reloads it at the same
edge at which they sample it, so they still take the old record. The
correction register ``add_write_data`` also loads in cycles without a read,
but its word is used only when ``add_write_valid`` is set, two cycles after
a read of both files.

Slot schedule and throughput
----------------------------

Stripe control runs the datapath in slots of T = 768/LANES cycles, 96 at
LANES = 8. While a slot runs, ``slot_cycle`` counts 0 to T-1, and
``slot_start`` pulses in cycle 0. A block row runs slots 0 to 241 in order:

==============================================  ==========  ===================
work                                            slots k     window bus cycles
==============================================  ==========  ===================
fetch the search window of block k              0 to 239    32 to 58
score block k-1 (interpolator and lanes)        1 to 240    none
fetch the fusion window of block k-2, fuse it   2 to 241    0 to 26
==============================================  ==========  ===================

Scoring runs from the start of its slot and may continue past the slot's
end. Block row r starts when line 4r+6 is complete, or the frame has ended,
and row r-1 has run its slot 241. Between slots no slot runs and
``slot_cycle`` stays 0. A slot starts only while fewer than 6 blocks have
been handed to the fusion and not yet fully sent to the output skid buffer.

At the stripe's pixel clock a line of 1100 pixel periods takes 8,800 cycles,
and 4K60 allows 128 cycles for a 4x4 block (16 pixels at 8 cycles). A block
row of 242 slots takes 242 x 96 = 23,232 cycles plus the turn-around to the
next row, in which the refiner finishes block 239 and the last beats of line
4r+10 are written. The sustained rate is therefore about 97 cycles per
block, against the bound of 128. At 4K60 pacing every block that reads a
beat of line 4r-2 has left long before line 4r+10 brings the beat that
replaces it, so the input never waits inside a line. That slack is also the
longest output stall that the block tolerates, and the integration notes
derive it. The two figures that the testbench checks are given in the
interface specification.

Choice of LANES
~~~~~~~~~~~~~~~

LANES must divide the 48 integer offsets of a phase pair, and the
requirements accept 6 to 12, which leaves 6, 8 and 12. A smaller fallback
such as 7 is excluded, because the visiting order gives each phase pair
48/LANES whole cycles, so a trial synthesis above the planned size keeps
LANES at 8 unless it is far off. At 6 the slot is 128 cycles, the 4K60 block
time itself. The 242 slots of a row then carry 240 blocks in 30,976 cycles,
129 cycles per block before any turn-around, so the sustained bound of 128
would be missed. 6 is therefore dropped. At 12 (T = 64) the estimate file
would be read and written in every cycle of a slot at three passes, which
leaves no spare cycle in the refiner. LANES is 8. The fusion and refiner
are built for its slot of 96 cycles, and stripe control stops the
elaboration with an error at any other value.

Clocks, modes and reset
-----------------------

There is one clock and no asynchronous clock.

=======  ========  ==========  ============================================
mode     period    scan_en     use
=======  ========  ==========  ============================================
func     841.7 ps  0 (case)    functional operation, 1.188 GHz
shift    5.0 ns    free        scan shift and capture, 200 MHz
=======  ========  ==========  ============================================

``rst_n`` passes through ``sre_reset_sync``, three flip-flops in series
without reset, whose second stage resets the port handshake registers and
whose third stage resets the rest. Every reset in the block is synchronous,
because the ASAP7 scan flip-flops have no asynchronous reset. Datapath
registers whose contents are qualified by a valid bit have no reset. The
output markers (``out_sof``, ``out_eol``, ``out_eof`` and ``out_cfg``) are
the exception. They are reset with the port handshake registers, so that no
control output is unknown after reset. SRAM contents are undefined after
reset and are never read before they are written, except by a read of
MATCH_VECTOR. The exact cycles are given in the interface specification.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop is a scan flip-flop (ASAP7 SDFH, whose output is QN), so the
chains invert. They are stitched into 16 chains, balanced within one
flip-flop, after global placement. Once the clock tree is built, each chain
keeps its flip-flops and ports but is put in the order of its clock leaves,
so that only the links between two leaves see the tree's skew and need hold
buffers. The chain grows from both ends one leaf at a time. The next leaf
is the one that costs least from the flop at that end: the distance in
microns, 5 for each clock cell that the two clock paths do not share, and
4 for each picosecond by which the capturing leaf is clocked later. A link
across two clock gates sees the derated delay of both gated branches, and
that, not the real skew, is what its hold buffers mostly fight. A flop with
under 30 ps of setup slack pays five times the distance, so that long links
start from flops with slack. The scan ports exist in the RTL with
``scan_out`` tied to 0 until stitching. The synchronizer's flip-flops are in
the chains, and no chain ends on its first stage, whose output must reach
nothing but the second stage and the next scan input.

Every register bank with a load enable is clocked through
``sre_clock_gate``, an ASAP7 integrated clock gate with its scan enable on
``scan_en``. This covers the lanes, the interpolator planes, the fusion and
refiner datapaths and the configuration registers. Pipeline registers that
load in every cycle can stay ungated. The port registers (skid buffers and
output registers) are never gated. A project script reports the gated share
of flip-flops.

Each SRAM clock pin has a clock gate of its own in the SRAM wrapper,
enabled by the access: the chip enable of a single-port SRAM, and the read
or write enable of a register file port. The SRAM views charge 1.345 pJ on
every clock edge whatever the chip enable, as much as an access, and in r12
the nine ungated SRAM clock pins took 28.75 mW, a quarter of the block's
power, while the macros were enabled in only 2 to 48% of the cycles
(line-buffer banks 10 to 16%, match vector SRAM 2%, register file ports 32
to 48%; runs/r12_power.rst). The gate's enable is the same signal as the
chip enable, so the macro sees exactly the accesses that it saw before. A
read data output then holds its last value in an idle cycle, where the
behavioural model drove it unknown, so the testbench no longer shows a read
of stale data as an unknown. No reader relies on the held value (see `SRAM
reads`_). In r14 the nine pins take 6.92 mW (see
`Power`_).

The enable must settle before the clock edge at the gate, which stands
ahead of the macro's clock pin, and the gate's own setup time is about 53
ps at SS. Sign-off times the enable against the gate's clock with the
derates, as a clock gating check of the functional mode. A timing run on
r14's extracted wires with the SS libraries alone gave the nine enables
between 51.6 ps (match vector SRAM) and 483.3 ps of setup slack, and the
line-buffer banks 56.4 to 82.6 ps.

A register bank that has a reset and sits behind a clock gate must have the
reset term in the gate's enable. Every reset is synchronous, so without that
term no clock edge reaches the bank while the reset is asserted, and the
bank keeps its old value through the reset.

The shift mode leaves ``scan_en`` free and times the block at the 5.0 ns
tester clock. Every scan link (the SI pin of each of the 22,409 chained
flip-flops) is then timed for setup and hold, as are the capture paths and
``scan_en`` itself into the SE pins of the flip-flops and the test enables
of the 235 clock gates, with the 340 ps input budget. ``scan_en`` is not
held at 1, because the kit's Liberty gives the clock gate's rising clock
arc a condition that this constant turns off. A timer that reads that
Liberty then clocks none of the 17,540 gated flip-flops, and on r22's
layout it timed 4,778 of the 22,409 links. Sign-off reads a copy of the
Liberty without that condition and timed the gated links in release 1.3
too, but no mode of release 1.3 timed a transition of ``scan_en``.
``make report-shift-links SHIFT_CORNER=SS`` (or TT, FF) times the links on
a routed layout and fails on an untimed link or an unconstrained endpoint.
On r22's layout with sign-off's parasitics it gave the figures below, in
ps.

======  ===========  ==========  ======================  ========================
corner  shift setup  shift hold  worst hold, gated link  ``scan_en`` setup, hold
======  ===========  ==========  ======================  ========================
SS      +371.7       +29.8       +32.1                   +4027.1, +197.6
TT      +386.6       +17.8       +20.6                   +4177.5, +152.8
FF      +393.9       +11.7       +12.7                   +4257.4, +123.3
======  ===========  ==========  ======================  ========================

On r24, the layout of release 1.5, the same report in ``make signoff``
timed 22,409 of 22,409 links at every corner with 0 unconstrained
endpoints:

======  ===========  ==========  ======================  ========================
corner  shift setup  shift hold  worst hold, gated link  ``scan_en`` setup, hold
======  ===========  ==========  ======================  ========================
SS      +372.4       +29.9       +29.9                   +3897.0, +204.9
TT      +387.5       +17.7       +19.9                   +4107.2, +152.6
FF      +394.8       +10.6       +12.6                   +4202.9, +121.1
======  ===========  ==========  ======================  ========================

A gated link is one whose launching or capturing flip-flop is clocked
through a clock gate. At FF the worst of them ends at
``u_fusion.g_row[3].pixels[3]``, and the 423 links between two gates have
at least +15.8 ps. The worst shift setup slack is the bound on ``rst_n``,
not a scan link.

Stored polarity
~~~~~~~~~~~~~~~

Every flip-flop of the kit has only the inverted output QN, and synthesis
keeps each register at the polarity that the RTL gives it. A register that
stores its value true therefore drives an inverter. In the shift chains of
the interpolator, the fusion and the refiner, every second stage stores its
value inverted, so that it takes the QN of the stage before it directly.
Registers whose readers are better served by the complement, such as the
active configuration set and the refiner's output beats, store every bit
inverted. The registers below hold the complement of the value that they
carry, in the bits given, and the RTL inverts them again where they are
read, so no port sees a change. A scan unload or a waveform of the netlist
shows these bits inverted against the RTL's signals (``ring``,
``next_plane``, ``store``, ``uh_rows``, ``active_value`` and so on). Only
``u_config_regs.active`` has a reset, and it loads the inverted reset
values, so the active set still reads the reset values after a reset.

A bare move from one flip-flop to the next has no inverter to delay it, so
its hold slack is the clock-to-output delay less the skew and the derate of
the clock paths that the two flip-flops do not share. The fusion's window
rows, each behind a gate of its own, stored every second row inverted in
trial layout t3 (commit 71c59fe), and the tree step put 1,426 hold buffers on their moves
against 33, almost as many cells as the 1,476 inverters saved. They keep
their values true. The horizontal planes of the interpolator move within
one gate's branch and took 575 hold buffers for 1,710 inverters saved, so
they stay inverted. The refiner's upsampling rows move bare within each
row's gate (336 bits) and take the filter result bare from the ungated
clock (48 bits). Its history (130 bits) and held half word (24 bits) move
bare on the ungated clock. The merge tree, the configuration set and the
output beats have logic between their flip-flops.

The other registers with output inverters keep their values true, for the
reasons below. Each figure comes from synthesizing the change and counting
the unit's cells and output inverters.

- Interpolator column stages (760 bits), the fusion's filter samples (320)
  and the first four window ring positions (360): the Booth selectors of
  the pixel filters read both the value and its complement, so one
  inverter stays at either polarity. Storing the column stages inverted
  by column raised the current plane's inverters from 287 to 469.
- Interpolator source flags (160 bits) and band samples: the eight lanes
  want opposite polarities on different bits. All inverted gave 666
  inverters and alternate bits 635 to 715, against 160 kept true.
- Vertical plane depths: the band's multiplexers read depths of both
  parities, so 376 inverters stay.
- Fusion hold rows (interpolated, matched and estimate rows): inverted,
  the fusion grew from 15,681 to 15,826 cells.
- Match lanes: the control pipeline (``partial`` and its steps) saves 142
  lane cells inverted, but makes 176 bare moves between the lanes' stage
  gates, the case that cost the fusion's window rows their saving. The
  best scores are the lanes' output ports and would need new names, and
  ``sad`` is read by name by the search unit testbench. ``difference`` and
  ``partial[2]`` raised the lane's inverters (262 to 632, 91 to 184).
- Merge tree first values: the compares read them both ways.
- Refiner ``g_rz_row`` and ``source_stage``: 82 fewer inverters, no fewer
  cells.
- Skid buffers: port registers, left as they are.

=================================================================  ===========================================================
register                                                           bits stored inverted
=================================================================  ===========================================================
``u_interpolator.g_window_row[y].g_word[w].g_position[i].value``   all, at even positions i
``u_interpolator.g_window_row[y].g_staging[j].value``              all
``u_interpolator.g_source_row[i].g_sample[j].value``               all
``u_interpolator.g_plane_row[y].g_plane_column[x].next_value``     all, at even columns x
``u_interpolator.g_plane_row[y].g_plane_column[x].current_value``  all, at odd columns x
``u_interpolator.g_vertical_column[x].g_depth[d].value``           all, at odd depths d
``u_interpolator.g_column[l].g_band.sample``                       all
``u_interpolator.g_column[l].g_band.g_spill.spill``                all
``u_fusion.g_store[p].bottom``                                     all
``u_fusion.g_store[p].upper``                                      rows 1, 3 and 5 (bits 80 to 159, 240 to 319 and 400 to 479)
``u_refiner.dh_history``                                           even entries (bits 0 to 9, 20 to 29 and so on to 129)
``u_refiner.g_uh_row[i].values``                                   bits 12 to 23, 36 to 47, 60 to 71 and 84 to 95
``u_refiner.spare_row``                                            bits 0 to 11, 24 to 35, 48 to 59 and 72 to 83
``u_refiner.uv_first_half``                                        all
``u_refiner.g_beat_word[q].pixels``                                all
``u_match_array.u_merge.g_level[v].g_node[n].second_value``        all, at even levels v
``u_config_regs.command_value``                                    all
``u_config_regs.active``                                           all
``u_config_regs.result_value``                                     all
=================================================================  ===========================================================

Timing budget
-------------

=============================================  ==========================================
item                                           value
=============================================  ==========================================
period, func                                   841.7 ps
uncertainty, setup and hold                    25 ps and 8 ps
on-chip variation                              5% early and late on cells and nets, SRAMs by corner (`SRAM corner scales`_)
setup corner                                   SS, 0.63 V, 100 C, maximum RC
hold corners                                   SS and FF
scan flip-flop at SS                           clock to QN 77 to 100 ps, setup 20 to 30 ps
input and output delay, both streams           340 ps maximum, 0 ps minimum
SRAM clock to read data                        218 ps in the typical view, up to 340 ps at SS
=============================================  ==========================================

A register-to-register stage keeps 841.7 - 25 - 100 - 30 = 686.7 ps after
the uncertainty and the worst flip-flop. The 5% late derate on the data path
and the derates on the unshared clock branches take about 45 ps more, so
long operators are pipelined to about 640 ps of logic per stage at SS. The
trial placement must come within 5% of the period before the RTL is frozen.

A port path keeps 841.7 - 340 - 25, about 476 ps, from the pin to the first
register or from the clock to the pin. The minimum delay counts from the
same mean clock arrival, so port hold is checked as if the neighbour's
flip-flop switched at the clock edge itself. That is stricter than its real
clock-to-Q, and the port hold check runs at SS and FF with the other hold
checks. The SRAM read data arrive up to 340 ps after the clock at SS with
the corner scales below. Every input of the macros has a setup and a hold
requirement of 50 ps in their views, which the scales raise to 91 ps of
setup at SS and 62 ps of hold at FF. The hold buffers are part of the cell
budget and need room at the pins. The flow repairs hold on estimated
wires after the clock tree and after global routing, and once more on the
extracted wires of the routed layout, because the estimates put some SRAM
inputs 30 ps better than extraction does (runs/r09_route_convergence.rst).

Input hold is the tightest hold check. An input is launched on the early
arrival of the budget's reference register and captured on the late
arrival of the port register, and sign-off credits no clock path that the
two share. At FF in r14 they were 27.8 ps apart (175.7 and 203.5 ps), so
with the 8 ps uncertainty and about 7 ps of hold time an input path needs
about 43 ps of delay, and a misread of either clock goes straight into its
slack. The last hold repair therefore times the routed layout on
parasitics extracted as sign-off extracts them, with the platform's rules
and via resistance. The flow's own extraction read the port branch's clock
6.2 ps early at FF and left r14's worst input path at 6.8 ps in sign-off,
where the repair saw 17.9 ps. The reference register is the one that the
tree step picks with both corners loaded, where sign-off picks one at each
corner, and on r14 the two differ by 1.1 ps at FF (runs/r15_hold_ports.rst).

SRAM corner scales
~~~~~~~~~~~~~~~~~~

The three SRAM masters have a typical view only, with 218 ps from the clock
to read data and a setup and a hold requirement of 50 ps on every input.
Their figures at SS and FF are estimated from the kit's own standard cells
in LVT, the Vt of the block's registers. Each cell stands for a part of an
SRAM's periphery that sets one of these figures, and is read from the
kit's NLDM tables at 20 ps input slew and at a load on the tables' own
grid, so that nothing rests on interpolation.

==================  ===========================================  =======  ======  ======  ======  =====  =====
figure              cell and arc                                 load     SS ps   TT ps   FF ps   SS/TT  FF/TT
==================  ===========================================  =======  ======  ======  ======  =====  =====
clocked output      ``DFFHQNx1`` CLK to QN                       2.88 fF  70.91   50.08   37.38   1.416  0.746
decoder             ``NAND2xp5`` A to Y                          2.88 fF  29.99   21.76   16.56   1.379  0.761
decoder             ``INVx1`` A to Y                             2.88 fF  21.60   16.41   12.70   1.316  0.774
read data driver    ``BUFx2`` A to Y                             5.76 fF  35.37   25.92   19.90   1.365  0.768
input latch setup   ``DFFHQNx1`` D setup to CLK rising           20 ps    6.96    4.25    2.54    1.639  0.597
input latch hold    ``DFFHQNx1`` D hold to CLK rising            20 ps    8.45    6.00    6.74    1.410  1.125
==================  ===========================================  =======  ======  ======  ======  =====  =====

The flip-flop's clock to output stands for the clocked sense and output
latch of the read path, the NAND2 and the inverter for the address
decoder, and the buffer for the driver of the read data pins. The
flip-flop's own setup and hold stand for the latches at the macro's
inputs. Each figure is the mean of its rise and fall tables, and the
checks are taken with 20 ps on both the data and the clock pin.

Each scale is the kit's ratio to TT with 10% on top, and never comes
closer to 1 than the 10% that sign-off asks of a view that exists only at
typical:

* The late delay scale is the larger of 1.10 and 1.10 times the largest
  delay ratio, and the early one the smaller of 0.90 and 0.90 times the
  smallest.
* A setup or hold requirement is a difference of delays inside the macro
  plus its latch's own check, so it takes the larger of the largest delay
  ratio and the flip-flop's ratio for that check, with 10% on top, and at
  least 1.10. A requirement is never scaled down at any corner.

======  =====  =====  =====  =====  ================  =========  ========
corner  late   early  setup  hold   read data ps      setup ps   hold ps
======  =====  =====  =====  =====  ================  =========  ========
SS      1.56   0.90   1.81   1.56   196.2 to 340.1    90.5       78.0
TT      1.10   0.90   1.10   1.10   196.2 to 239.8    55.0       55.0
FF      1.10   0.67   1.10   1.24   146.1 to 239.8    55.0       62.0
======  =====  =====  =====  =====  ================  =========  ========

The flip-flop's setup and hold are a few picoseconds, so their ratios are
coarse. They still set two scales: setup at SS, where the flip-flop's
setup grows by 1.64, and hold at FF, where the flip-flop's hold grows from
6.00 to 6.74 ps while its delays shrink. Note that OpenSTA multiplies a
setup requirement by the late check derate and a hold requirement by the
early one, so the constraints give the hold scale as the early
``-cell_check`` derate, above 1. An early check derate of 0.90 would lower
the hold requirement to 45 ps. The constraints choose the scales by the
corner that sign-off or the reading script names. The layout flow times SS
and FF in one session and takes the late delay and setup scales of SS and
the early delay and hold scales of FF. A hold path into a macro takes
about twice as long at SS as at FF (sign-off's cells take 1.94 times as
long), against a hold requirement only 1.26 times larger, so the flow's
hold repair at FF also covers SS. On r22 the worst hold into a macro is
+21.7 ps at SS and -0.3 ps at FF.

``scripts/sram_derates.py`` reads the kit's libraries and prints both
tables and the constraints' lines, and ``make test-sram-paths`` fails when
``constraints/common.sdc`` holds other scales than it prints. Every SRAM
figure here and in the timing of the SRAM paths is an estimate that rests
on the typical-only views, and the SoC must time the SRAM pins with the
real memory's views at its own corners.

The table gives the worst slack of each SRAM path class on r22's layout
(rebuilt from 6033983), with 1.3's constraints and with the scales. It
comes from ``make report-sram-paths`` on the parasitics of a sign-off
timing run of that layout with these constraints, setup at SS and hold at
FF.

==================  ============  ===========  ==========  ===========  ==========
master              class         SS setup,    SS setup,   FF hold,     FF hold,
                                  1.3 (ps)     scaled      1.3 (ps)     scaled
==================  ============  ===========  ==========  ===========  ==========
fakeram_256x128     read data     397.5        297.2       176.4        126.3
fakeram_256x128     address       141.0        100.5       29.9         17.9
fakeram_256x128     write data    423.0        382.5       11.7         -0.3
fakeram_256x128     enables       75.7         75.7        27.7         15.7
fakeram_256x64      read data     537.0        436.7       150.4        100.3
fakeram_256x64      address       136.3        95.8        24.3         12.3
fakeram_256x64      write data    304.5        264.0       17.1         5.1
fakeram_256x64      enables       62.9         22.4        18.3         6.3
fakeregfile_128x64  read data     29.6         -70.7       168.5        118.3
fakeregfile_128x64  address       229.0        188.5       16.7         4.7
fakeregfile_128x64  write data    247.2        206.7       15.4         3.4
fakeregfile_128x64  enables       149.2        149.2       21.2         9.2
==================  ============  ===========  ==========  ===========  ==========

Enables count the chip, write and read enables and the enables of the
macros' clock gates. The read of the estimate file into the correction
register ``add_write_data`` goes through the correction adder (see `SRAM
reads`_), so the longer read at SS leaves it 70.7 ps short. Every other
class keeps positive setup at SS, and the hold of the line-buffer write
data (``u_packet_decoder.wr_data[2]`` to ``wd_in[2]`` of bank 3) misses by
0.3 ps at FF, where six classes fall below the 10 ps hold target.

Sign-off's timing of the same layout with these constraints (``signoff
run --only timing``) fails setup at SS on 36 endpoints, the five worst of
which all end at ``add_write_data``, and hold at FF on the write data pin
above alone (run r22sram). Release 1.4 closes both in the layout, with no
change of the RTL. The flow times and repairs with the scales, and the
clock tree step feeds an SRAM's read clock gate up to four levels higher
in the tree while its read data are short of setup slack and its inputs
are not, and while its read data keep 60 ps of hold slack
(``flow/scripts/post_cts.tcl``). In r23 the estimate file's read gate is
fed one level higher and the residual file's two, and the worst read data
path reads +22.5 ps at SS, while the line-buffer write data keep +11.6 ps
of hold at FF. In r24, release 1.5's layout with the same scripts, the
same two classes read +21.5 ps and +10.6 ps. The first column is r22's
record.

==========================  =========================  =========================  =========================  =========================
functional mode (ps)        r22, 1.3's constraints     r22's layout, scaled       r23, scaled                r24, scaled
==========================  =========================  =========================  =========================  =========================
setup slack, SS / TT / FF   +28.0 / +162.4 / +227.9    -70.7 / +162.4 / +227.9    +22.0 / +181.5 / +246.1    +21.5 / +159.2 / +226.8
hold slack, SS / TT / FF    +29.8 / +17.8 / +11.7      +21.7 / +17.8 / -0.3       +30.3 / +17.9 / +11.6      +29.9 / +17.7 / +10.6
==========================  =========================  =========================  =========================  =========================

Floorplan
---------

The outline is a 2:1 rectangle at 54% starting utilization, counting cells,
taps and macros over the core. It is derived here from planning figures and
is fixed at RTL freeze.

=============================================  ==========================================
item                                           area
=============================================  ==========================================
4 x fakeram_256x128, 16.72 x 84 um             5,617.9 um2
1 x fakeram_256x64, 16.72 x 42 um              702.2 um2
2 x fakeregfile_128x64, 8.36 x 33.6 um         561.8 um2
macros                                         6,882 um2
50,000 cells at about 0.14 um2                 7,000 um2
core at 54%                                    about 25,700 um2, 227 x 113 um
=============================================  ==========================================

The cell figures are the plan's. The 54,500 placed cells of the unit
estimates would give about 26,900 um2 (232 x 116 um) instead. Up to
release 1.0 the floorplan script derived the outline from the synthesized
netlist, and for the netlist of 99,734 cells it gave a die of 301.32 x
150.66 um (45,397 um2) with a core of 297.00 x 146.34 um at 53.8%
(runs/r10_signoff.rst).

The RTL was frozen as of commit 84074ef, the commit of the first whole
sign-off run r10, and the outline above was fixed with it. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. Release 1.1 changed the RTL for power
(the SRAM clock gates and the stored polarity), and its smaller netlist
shrank the derived outline (run r13). The outline is therefore set in
``flow/config.mk`` from commit a23d94b (``DIE_AREA`` and ``CORE_AREA``),
and the floorplan script reports the utilization that the netlist gives
in that core. The SoC holds the outline, so it does not follow the
netlist again. The floorplan check holds the die and core to the fixed
outline and the utilization at the floorplan to at most 55%. Up to release
1.3 it also failed below 53%, which the fixed outline cannot hold when
synthesis gives fewer cells: the first trial of release 1.4 (r23t1) gave
52.97% with 94,088 synthesized cells.

Data flows from west to east, and every signal pin is on the south edge.
The input stream takes the west half of the edge, the output stream the
east half, and ``clk``, ``rst_n`` and ``scan_en`` the centre, with
``scan_in`` at the west end and ``scan_out`` at the east end. The order is
the pin-order table of the interface specification.

* The four line-buffer banks stand flush with the north edge in the west
  third, in two mirrored pairs whose pin edges face a shared channel. They
  are 84 um tall against a core of 146 um in the trial outline, so the
  packet decoder, stripe control and window read mux sit in a strip of
  about 62 um below them, next to the input pins.
* The interpolator columns and the LANES lane columns fill the centre from
  north to south, and the window bus enters them from the west.
* The match vector memory stands at the north edge east of the lanes, and
  the two refiner register files at the north edge above the refiner.
* The fusion, refiner and output formatter fill the east third, with the
  output registers near the output pins.

Macros are flush with the north edge so that no thin row forms above them.
Each has a keep-out, and their pin channels leave room for the hold
buffers. No signal pin is on the west, north or east edge.

Bit-slice placement
~~~~~~~~~~~~~~~~~~~

A project script places every pipeline register of lane L
(``u_match_array.g_lane[L].u_lane``) and every interpolator register that
feeds it (``u_interpolator.g_column[L]``) in column L. The interpolator's
shared window and plane registers take columns of their own west of the
lanes. Bits are in pin order along each column. The script maps slots from
RTL register names, so it reruns unchanged after any netlist change, and it
fixes the registers before global placement. A check confirms every
scripted register in its slot in the routed database, and the slot map is
delivered with the script.

The columns and the logic between their registers are sized at 45% of the
region's area as synthesized, because the clock tree, buffering and repair
add about a third. Where the region is wider than the band between the
line-buffer banks and the match vector memory, it starts at the band's west
edge and runs east below the memory. A column's registers stand in two or
more stacks at its outer edges, each with a flip-flop in every second row,
and the stacks take turns in the rows. A stack of flip-flops in adjacent
rows blocks M2 across its whole height.

Spare cells
-----------

The base layers hold spare cells, so that a correction found after they are
fixed can be made on the metal and via layers alone. The spares stand in 45
islands of 46 cells, 2,070 cells in all, on a grid of 9 columns by 5 rows
over the core. Every spare input is tied low, no spare output drives a net,
and the cells are fixed where they are placed, so every later step of the
flow leaves them in place. The figures of the plan are kept in
``flow/spare_plan.tcl``, which the placement script and the check both read.

Mix
~~~

An island holds the functions that small corrections need, each in the cell
that the synthesized netlist uses most for that function. The netlist column
counts the LVT cells of r14's synthesized netlist.

===========  ==========  =====  ===================  ==========================
cell         per island  block  synthesized netlist  use
===========  ==========  =====  ===================  ==========================
SDFHx1       2           90     22,172 (DFFHQNx1)    flip-flop
INVx1        6           270    17,521               inverter
BUFx2        4           180    1,114                buffer
NAND2x1      6           270    1,433
NOR2x1       6           270    763
AOI21x1      4           180    610
OAI21x1      4           180    664
AOI22x1      2           90     486
OAI22x1      2           90     466
AO21x1       2           90     3,651
OA21x2       2           90     2,788
XOR2x2       2           90     1,403
XNOR2x2      2           90     754
TIELOx1      1           45     12                   ties every spare input low
TIEHIx1      1           45     2                    spare, output free
total        46          2,070
===========  ==========  =====  ===================  ==========================

The two most used logic cells of the netlist, AO32x1 (12,563) and the full
adder FAx1 (9,716), build the datapath arithmetic and are not spared. The
tie-high cell is there for an input that a correction must hold at 1.

Islands
~~~~~~~

The grid divides the core of 297.00 x 146.34 um into cells of 33.00 x
29.27 um and centres an island in each, so the furthest point of a grid
cell lies 22.1 um from the centre. An island's centre keeps 6 um from every
macro, so that the SRAM pin edges keep their room for the input buffers.
Where a grid centre falls on a macro or nearer to it, the island moves to
the nearest point on a row that keeps that distance. Eleven islands move, into
the channels between the line-buffer banks, below the banks and beside the
match vector SRAM.

``flow/scripts/spares.tcl`` runs at the end of global placement, after the
scan chains are stitched. It finds the rows, the macros and the slot
registers by query and puts each cell on the free site nearest to its
island's centre. Taps and end caps are avoided, a site is kept free on each
side of every slot register as the slot columns need, and the rows stop at
the macros' halos, so no spare stands on a macro, a halo or a slot. Island
``spare_C_R`` is in grid column C, counted from the west, and row R,
counted from the south, both from 0. Its cells are named ``spare_C_R_CELL_N``
and its tie net ``spare_C_R_low``. The logic spares, the ties and the tie
nets are marked dont_touch, so that repair and the tree builder leave them.

Every standard cell must lie within 25 um of an island, measured in a
straight line from the centre of the cell to the nearest point of the
island's outline (the bounding box of its cells). The script measures that
distance at 1 um steps along every row and stops the flow above 25 um, so
the cells that later steps add are covered too.

The spares must take 1% to 2% of the standard-cell area, which is the area
of every standard cell of the layout, spares included and taps, end caps and
fill aside. An island takes 4.96 um2 and the 45 islands 223.1 um2. The share
falls as the repairs after placement add cells.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop must be clocked like the registers that it will exchange
data with, or a correction can't use it. Its CLK is therefore connected to
the net of the ``clk`` port before the tree is built. The clock tree script
moves it with every other register onto the end of the trunk, and the tree
builder clocks and balances it on the ungated tree. The spare flip-flops are
not marked dont_touch, because the tree builder stops on a register that may
not be touched. They are the scan flip-flop that every register of the
block becomes (SDFHx1).

D, SE and SI are tied low and QN is left open. The chains are stitched
before the spares exist, so no spare joins a chain, and the scan reorder
moves only flip-flops that are in a chain already. The scan checks leave out
a flip-flop that has a spare's name and drives nothing, so a register of the
design can't hide among the spares. A correction that uses a spare
flip-flop can put it into a nearby chain on metal alone, by taking SE to
the scan enable net and one chain link through SI and QN.

The spare flip-flops have no reset pin, and no register of the block has
one, since every reset is synchronous. A corrected register with a reset
takes the logic reset of ``u_reset_sync`` (its third stage) through a spare
gate in front of D, as synthesis builds the resets of the design.

The 90 clock pins add to the 22,383 of release 1.1. At r14's 17.73 mW for
the register clock pins and 10.11 mW for the tree buffers (see `Power`_),
they draw about 0.11 mW at TT. That is an estimate from r14's figures, not a
measurement on a layout with spares, against the 3.85 mW that r14 leaves
under the 100 mW target.

Check
~~~~~

``make check-spares`` reads a DEF, the placed one unless ``CHECK_DEF`` names
another, and fails when any of the items below fails. CI runs it on the
placed layout with the other checks, and ``make signoff`` on the routed one.
``make test-checks`` shows it failing on a layout with an island removed
and on one in which a spare output drives a net, and sign-off's faults check
plants the first of these in a copy of the routed layout.

=================  ===========================================================
item               rule
=================  ===========================================================
spare_islands      one island at every place of the grid, each with exactly the mix above
spare_count        the spares by cell, 45 times the count of an island
spare_area         1% to 2% of the standard-cell area
spare_reach        every other standard cell within 25 um of an island
spares_taken       every spare that the revision's list of changes names (``CHECK_SPARES_CHANGES``) drives a net that something reads
spare_inputs       every spare input, but the flip-flops' CLK and the taken spares', on its island's tie-low net, which drives nothing else
spare_outputs      no spare output but the tie-low cell's and the taken spares' on a net
spare_clocks       every spare flip-flop clocked from ``clk`` through the ungated tree
spare_fixed        every spare fixed
spare_clearance    no spare on a macro, its halo or a site beside a slot register
=================  ===========================================================

In the closing run of release 1.2, r18, every item passed on the routed
DEF: the 2,070 spares in the planned mix, 223.1 of 17,639.6 um2 of
standard cells (1.26%), and every standard cell within 20.2 um of an
island.

A layout built with the spares of 3957fa7 on the tree of release 1.1, with the netlist of r14, passed every
item on its placed and its routed DEF, and the project's other layout checks
and simulations passed on both. On the routed layout, sign-off's placement,
structure, equiv and clocks checks passed, with the 90 spare flip-flops among
the 22,473 register clock pins of the tree. The other sign-off checks were
not run on it.

===========================================  ==============  ==============
figure (3957fa7 on 1.1)                      placed          routed
===========================================  ==============  ==============
spare cells                                  2,070           2,070
standard-cell area, spares included          16,704.2 um2    17,481.7 um2
spare share                                  1.34%           1.28%
furthest standard cell from an island        20.2 um         20.1 um
===========================================  ==============  ==============

With the spares, global routing and the flow's own timing were no worse
than r14's. The slacks below are the flow's estimates, on the global routes
and on its own extraction, and not sign-off's timing, which was not run on
that layout.

==============================================  ===========  ===========
figure                                          r14          3957fa7 on 1.1
==============================================  ===========  ===========
setup after the tree and its repair             +3.2 ps      +15.2 ps
hold buffers of the tree step                   2,105        1,889
global routing, edges over and most tracks      9, 1         5, 1
setup at the final stage                        +9.7 ps      +10.0 ps
hold after the routed repair                    +11.9 ps     +11.8 ps
repair buffers in the routed layout             10,805       10,574
hold buffers in the routed layout               5,252        5,067
routed cells, spares apart                      109,252      108,634
==============================================  ===========  ===========

Metal revision 1
----------------

Release 1.2.1 is metal revision 1 of release 1.2's base layers. It adds
ERROR_STATUS (interface specification) and raises the metal revision in
REVISION to 1, and it is made from spare cells and tie rewiring alone. Its
build, at commit da657d1, restored release 1.2's RTL, built that layout,
held the routed DEF to r18's checksum and then applied
``flow/eco/revision_1/eco.tcl``. Release 1.3 builds its base layers from
its own RTL, so the revision's files stay at release 1.2.1's commits and
are no longer in the tree.

The description builds the RTL of release 1.2.1 from these spares:

================================  ==========================================  ===============================
function                          spares                                      inputs
================================  ==========================================  ===============================
decode of 0x016, a cycle early    5 NOR2, 3 NAND2, 1 OA21                     the command stage's input bits
``command_other``                 SDFH, free-running, holds the decode        the decode
                                  inverted
no access error at 0x016          AO21, onto the two ~command_valid inputs    ``command_other``'s QN,
                                  of the error paths                          ~command_valid
write of 1 to 0x016               NOR2, AO21                                  command_valid, command_write,
                                                                              ``command_other``'s QN
``select_status``                 SDFH, free-running                          ``command_other``'s QN
each ERROR_STATUS bit             SDFH, AOI21 (kept unless cleared), OA21     its counter's clock enable,
                                  (set, kept, cleared in reset)               the write, its value bit,
                                                                              logic_rst_n
read of each bit                  OA21 into ``result_value``                  ``select_status``'s QN, the bit
scan links of the 5 flip-flops    10 BUF, one on each link                    the chain
================================  ==========================================  ===============================

The decode of 0x016 runs from the command stage's input, a cycle ahead of
the address register, into a free-running flip-flop. Decoded from the
address register, as the other addresses are, it made the access error
counter's clock enable 97 ps late at SS in a trial (r21t2), because that enable
already holds the block's longest decode and is checked against the clock
gate's early clock. The registered decode reaches the two error paths
through one AO21 and leaves their timing as it was. It equals a decode of
the address register in every cycle in which ``command_valid`` is set,
and ``select_status`` equals a decode of ``select_address`` in every cycle
in which ``select_valid`` is set, so the block behaves as the interface
specification states. The RTL of release 1.2.1 carries the same two
registers, so the RTL and the patched layout hold the same registers.

Each status bit is clocked every cycle, because the spare flip-flops hang
on the ungated tree. A set wins over a clear in the same cycle. The five
new flip-flops join the shortest scan chains, one each, with a spare
buffer on the link into each and on the link out of it, because the
flow's hold repair does not run after an ECO. Every path through the new
logic must keep the flow's hold margin of 10 ps at FF on sign-off's
extraction, which ``make check-eco-paths`` checks in both modes at SS, TT
and FF.

Spares after metal revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table comes from the spare check of the closing run of release 1.2.1,
which reads the ECO's list of taken spares and writes what each island has
left. The next metal revision takes its spares from what is left.

.. include:: generated/spares_revision_1.rst

Spares of base-layer revision 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.3 to 1.5 place the spare islands of release 1.2 again on
their own base layers, 45 islands on a 9 x 5 grid with 2,070 cells. In
r24 they take 1.26% of the standard-cell area (223.1 of 17,652.7 um2),
every standard cell lies within 20.2 um of an island and so of a spare of
each kind, the 90 spare flip-flops are on no chain and are clocked from
the ungated tree, and every spare input is tied (spare check of r24). The
table comes from that check. The next metal revision of these base
layers takes its spares from it.

.. include:: generated/spares_base_6.rst

Size
----

The figures below are those of the closing run of release 1.2, r18 at
commit 084fe05 with LANES = 8, taken from the synthesized netlist and the
routed DEF that sign-off judged in that run. ``make size-by-unit`` writes
them again from ``build/`` into ``build/checks/size_by_unit.txt``, and
``SIZE_DEF`` points it at another layout stage.

Two size targets apply. The planned size is 100,000 synthesized cells, the
``cells`` figure of the sign-off limits, which replaces the first estimate
of about 50,000 placed cells. Sign-off's size check counts the synthesized
netlist, buffers and ties aside, and fails it above 1.5 times the planned
size. Release 1.1 also aims at no more than 100,000 cells in the routed
layout, taps and end caps aside, which no check of sign-off measures. From
release 1.2 the layout also holds the 2,070 spare cells (see `Spare
cells`_). The report counts them in a row of their own and gives the
routed total with the spares apart, which is the figure that the layout
target judges. r18 has 92,997 synthesized cells, within the plan, and
112,331 routed cells, 110,261 with the spares apart, which misses the
layout target (see `Layout target`_). Release 1.1 (r14) had 93,782 and
109,252.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 8 8 8 7 7 7 8 9

   * - unit
     - first estimate
     - synthesized
     - flip-flops
     - output inverters
     - repair buffers
     - hold buffers
     - clock buffers
     - spare cells
     - other changes
     - routed
   * - packet decoder, stripe control, registers
     - 3,000
     - 4,641
     - 1,381
     - 417
     - 230
     - 210
     - 86
     - 0
     - -106
     - 5,061
   * - window line buffer
     - 2,000
     - 669
     - 158
     - 158
     - 93
     - 277
     - 7
     - 0
     - 23
     - 1,069
   * - sub-pixel interpolator
     - 18,000
     - 43,385
     - 10,031
     - 2,735
     - 7,787
     - 1,612
     - 593
     - 0
     - -438
     - 52,939
   * - match array
     - 15,000
     - 14,781
     - 2,908
     - 1,582
     - 854
     - 202
     - 148
     - 0
     - -1,053
     - 14,932
   * - fusion
     - 5,000
     - 17,582
     - 5,484
     - 2,640
     - 1,005
     - 2,279
     - 326
     - 0
     - -111
     - 21,081
   * - back-projection refiner
     - 5,000
     - 9,656
     - 1,882
     - 592
     - 361
     - 582
     - 145
     - 0
     - 139
     - 10,883
   * - output formatter
     - 1,500
     - 186
     - 3
     - 3
     - 22
     - 10
     - 0
     - 0
     - 83
     - 301
   * - port skid buffers, reset synchronizer
     -
     - 2,075
     - 585
     - 585
     - 111
     - 758
     - 30
     - 0
     - 308
     - 3,282
   * - top level
     -
     - 22
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - -22
     - 1
   * - shared by several units
     - 5,000
     - 0
     - 0
     - 0
     - 145
     - 2
     - 127
     - 0
     - 438
     - 712
   * - spare cells
     -
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,070
     - 0
     - 2,070
   * - total
     - 54,500
     - 92,997
     - 22,432
     - 8,712
     - 10,608
     - 5,932
     - 1,463
     - 2,070
     - -739
     - 112,331
   * - total, spares apart
     - 54,500
     - 92,997
     - 22,432
     - 8,712
     - 10,608
     - 5,932
     - 1,463
     - 0
     - -739
     - 110,261

The first estimate of 5,000 cells added in layout stands in the shared row.
An output inverter is an inverter driven by a flip-flop. Repair buffers are
the buffers and inverters that timing and slew repair insert (named
``rebuffer`` and ``load_slew``), and clock buffers include the trunk, the
port branch and the SRAM clock gates' feeds. The other changes are the scan
enable tree and the chain buffers (1,201), the port buffers (294), gates
that timing repair rebuilt (4,591) and tie cells (308), less the 7,133
synthesized cells that the layout removed, 28 constant flip-flops among
them. A cell that the layout adds is counted in the unit whose cells it
drives, directly or through other added cells, or in the unit that drives
it when it drives only ports. The clock trunk and the upper levels of the
scan enable tree serve several units.

The units differ from their first estimates for these reasons, all read
from r14's netlist of release 1.1, whose units differ from r18's by less
than 2%:

* Every flip-flop is a QN-only cell (DFFHQN, swapped for its scan twin SDFH,
  also QN-only). Synthesis keeps each register at the polarity that the RTL
  gives it, and a register stored true drives an inverter. With the stored
  polarity of release 1.1 (see `Stored polarity`_), 8,764 of the 22,411
  flip-flops drive one, against 16,103 in r12.
* A pixel filter (``sre_pixel_filter``: four Booth products of 10 x 8 bits,
  a full-adder tree and 39 registers) takes 797 to 833 cells on average by
  group, counting every cell whose paths all end at registers of that one
  filter, and 823 to 871 when the cells shared within a group are shared
  out. The residual filters of the refiner take 1,411 to 1,578 cells each.
* The interpolator has 28 pixel filters, 9 on the window rows and 19
  vertical, with 23,480 cells. Its 10,031 flip-flops are mainly the window
  (1,980 and 360 staging bits), two plane sets of 1,710 bits each (current
  and next), the vertical depths (1,060) and the column stages (760). The
  first estimate allowed about 690 cells for each of its 26 filter outputs,
  registers included. The interpolator also takes 8,213 of the 10,805
  repair buffers.
* The fusion has 8 pixel filters with 6,942 cells and 5,484 flip-flops,
  mainly the row registers (1,920 bits) and the stores of horizontal
  results, one for each of the three patches (1,920 bits). It also takes
  2,378 of the 5,252 hold buffers, on the data inputs of its row and store
  registers.
* The refiner has five filters with 6,534 cells and 1,861 flip-flops.
* The packet decoder, stripe control and configuration registers have 1,381
  flip-flops. The largest registers among them are the configuration
  queue (300 bits) and the shadow and active sets (224 bits each).
* The match array is within its estimate. A lane has 1,549 to 1,560 cells,
  12,440 for the eight, and the merge, divider and record take 2,381.
* The line buffer (669) and the output formatter (180) are smaller than
  estimated. The output register is in the output skid buffer, and the two
  skid buffers and the reset synchronizer (2,073 cells) have no estimate of
  their own.
* The layout adds 15,470 cells net against the 5,000 estimated, most of
  them repair and hold buffers.

Synthesis spread
~~~~~~~~~~~~~~~~

The synthesized size of one RTL is not fixed. Synthesis meets the gates in
an order that any change of the RTL draws anew, and from the mapping of
the adders on that order decides how the full adders of the sums are covered
with cells. In some draws the pixel filters meet the clock with LVT full
adders, and in others they take SLVT full adders, XOR and majority gates,
about 2,000 cells more. Either way the estimate meets the 842 ps clock by
only 0 to 7 ps. At seeds 0 and 3 on 8cfea4a's RTL the intermediate
netlists up to the mapping of the adders were the same byte for byte, and
only those from there on differed. Before mapping, the bit-level design of the base and of the ECO
stage had the same 193,217 AND nodes (193,263 for release 1.2).

This draw caused both differences of release 1.3. The RTL changes from
release 1.2 add 5 registers to the configuration registers (23 cells more
in that unit at seed 0), and the ECO trial's patch only moves a metal
revision bit to its other tie cell. The constraints, the synthesis script and its options are the same
in all three runs. The ECO stage reads the same script and constraints as
the base, and the folder of its RTL copy makes no difference, since
8cfea4a's RTL read from ``build/eco/rtl`` gave the base's netlist byte for
byte. The
table gives cells with the SRAMs aside, as ``make size-by-unit`` counts
them, at seed 0, which was the only seed before this change.

==========================  ======  ============  ======  =============  =====  ========
synthesis                    cells  interpolator  fusion  full adders     SLVT  estimate
                                                          LVT / SLVT            slack
==========================  ======  ============  ======  =============  =====  ========
release 1.2, at 084fe05     92,997        43,385  17,582  9,712 / 291    1,089  +7 ps
release 1.3, at 8cfea4a     95,686        45,324  18,185  8,485 / 1,043  1,845  +2 ps
ECO stage, at 6033983       93,719        43,860  17,777  9,532 / 409    1,379  +1 ps
==========================  ======  ============  ======  =============  =====  ========

Against 084fe05, 8cfea4a's netlist has 1,227 fewer LVT full adders and 589
fewer AO22 gates, and 752 more SLVT full adders, 652 more XOR, 476 more
majority gates and 864 more inverters. Of the interpolator's 1,939 extra
cells, 1,016 lie in the cones that end only on one of its 28 pixel filters
(610 in the nine window filters and 406 in the 19 vertical ones), and 657
are shared by two register groups. The fusion takes 603 more.

Seeds 1 to 6 on the same inputs show the spread. On 8cfea4a's RTL they
gave 93,411 to 93,811 cells. On 084fe05's RTL they gave 93,586 to 95,257,
and on the ECO trial's patched RTL 93,258 to 95,962. So release 1.2's
92,997 and release 1.3's 95,686 are both draws of the same logic, and
neither the RTL change nor the timing target needs the extra cells.

From a4373ee, synthesis builds seeds 0 to 3 and keeps the
build that rates best by its estimate of the layout. This gives 92,997
cells for 084fe05's RTL, 93,450 for 8cfea4a's and 93,401 for the ECO trial,
and 93,354 to 93,450 on 8cfea4a's RTL for four groups of four seeds. A
change of the RTL still draws all four builds anew, so an ECO stage's
netlist can still differ from its base's by up to about 100 cells. A
layout built with this synthesis on r22's scripts (trial r23s, ``make final``)
tests the smaller netlist. Sign-off's
slack check gave setup +28.0 ps at SS and hold +10.4 ps at FF, against
+28.0 and +11.7 ps for r22, and its equiv and rtl checks proved the layout
equal to the RTL. The rest of sign-off did not run on that layout.

=======================  =======  =================
cells                        r22  trial r23s       
=======================  =======  =================
synthesized               95,686             93,450
repair buffers            11,640             11,722
hold buffers               5,699              6,018
clock buffers              1,708              1,578
routed, spares apart     113,157            110,679
=======================  =======  =================

Layout target
~~~~~~~~~~~~~

Release 1.5 misses the target with 110,691 routed cells, spares apart
(r24), 461 more than release 1.4. No attempt was made in this release,
whose netlist differs from 1.4's in the decoder's long-line flag and the
REVISION constant. Synthesis gave 92,882 cells, and the layout added
11,936 repair buffers (1,016 more), 6,490 hold buffers (1,164 more, of
them 1,049 in front of SRAM pins), 1,394 clock buffers and 2,380 rebuilt
gates (``make size-by-unit`` on the layout of r24, runs/r24_signoff.rst).
The best figure of a release stays release 1.1's 109,252.

Release 1.4 misses the target with 110,230 routed cells, spares apart
(r23), 2,927 fewer than release 1.3. Its attempt was the best-of-four
synthesis, which gave 92,962 cells where release 1.3 had 95,686. The
layout then added 10,920 repair buffers (720 fewer), 5,326 hold buffers
(373 fewer, of them 829 in front of SRAM pins, 71 more under the SRAM
scales, and 789 on scan links), 1,544 clock buffers and 5,875 rebuilt
gates (``make size-by-unit`` on r23, runs/r23_signoff.rst). The SRAM
scales show in the 71 more hold buffers in front of SRAM pins. The shift
mode changes no cell, since the flow already timed the shift links with
scan_en free. The
gap of 10,230 is of the same size as in every release since 1.1, and the
three attempts of release 1.1 below stand, with their cause.

Release 1.3 misses the target with 113,157 routed cells, spares apart
(r22), 2,896 more than release 1.2.1. Its attempt was the vertical clock
branch and the denser grid, and neither removed cells. Synthesis of
nearly the same logic (ERROR_STATUS and REVISION's constants are the only
changes in the RTL) gave 95,686 cells where release 1.2's netlist had
92,997, 1,939 of the difference in the interpolator. That difference is a
draw of synthesis, not of the logic (see `Synthesis spread`_). Repair for the 20 ps setup margin added
1,032 repair buffers (11,640 in all, 994 more in the interpolator), the
clock buffers rose by 245 with the new branch, and the hold buffers fell
by 233 to 5,699. ``make size-by-unit`` gives the hold and repair buffers
by cause and unit (runs/r22_signoff.rst).

Release 1.2.1 keeps release 1.2's cells, since a metal revision adds,
removes and resizes none, so it misses the target with the same 110,261
routed cells, spares apart (r21), and no attempt against it was possible.
Its 36 taken spares count among the 2,070 spares.

Release 1.2 misses the target of 100,000 routed cells by 10,261, with
110,261 routed cells and the 2,070 spares apart (r18). Against release 1.1
the synthesized netlist is 785 cells smaller, and the layout adds 17,264
cells where r14's added 15,470. The gates that timing repair rebuilt rose
from 2,994 to 4,591 and the hold buffers from 5,252 to 5,932, while the
repair buffers fell from 10,805 to 10,608. The last hold repair now times
the routed layout on sign-off's extraction and added 1,823 buffers where
r14's added 1,538, and the tree step and global routing added 2,035 and
2,060 against 2,105 and 1,598. No new attempt against the target was made
in release 1.2, so the three attempts of release 1.1 below stand, with
their cause.

Release 1.1 missed the target of 100,000 routed cells by 9,252. The
synthesized netlist leaves 6,218 cells for the layout, and the repairs
alone add 16,057. Three changes were tried against it, each judged at
global routing or on the routed layout (runs/r13_trials.rst,
runs/r14_signoff.rst):

* Stored polarity took the synthesized netlist from 99,734 to 93,782 cells
  and the output inverters from 16,103 to 8,764. It is in release 1.1, and
  the routed cells fell from 113,987 to 109,252. It also turned shift
  stages that had an inverter between their flip-flops into bare moves,
  which need hold buffers at FF.
* Timing-driven placement without its kept repair buffers
  (``GPL_KEEP_OVERFLOW = 0``, trial t4) ended global placement 8,365
  cells lower, but the repairs after it put back more, and t4 reached
  global routing with 262 more cells than with them and 108 edges over.
  It was left out.
* The hold buffers of the SRAM inputs, the fusion's data inputs and the
  scan links were traced to their clock branches. Feeding a late SRAM
  clock gate higher in the tree halved the buffers in front of the SRAM
  inputs, and the scan links follow the clock leaves, but the bare moves
  of the stored polarity added more than these removed: 5,252 hold buffers
  in r14 against 4,130 in r12.

The largest share left is the 8,213 repair buffers of the interpolator.
Traced back on r14's routed netlist to the first cell that is not a
repair buffer, 5,011 of the block's 10,805 repair buffers lead back to
interpolator registers and 2,995 to interpolator logic, 727 of these to
full adders. The register trees that take most are these:

======================================================  ==========  ==========  ==========
register (r14)                                          flip-flops  loads each  buffers
======================================================  ==========  ==========  ==========
``g_vertical[*].column_stage``                          760         12.8        1,554
``g_window_row[*].g_word[*].g_position[*].value``       1,980       4.3         629
``vertical_taps``                                       128         14.6        601
``g_plane_row[*].g_plane_column[*].next_value``         1,710       2.9         398
``g_source_row[*].g_sample[*].value``                   160         2.0         312
``entry_data``                                          120         14.3        281
======================================================  ==========  ==========  ==========

The source samples have two loads each and still take two buffers each,
so those buffers serve wire length and not fanout. The trace was a script run once on r14's netlist, and
it is not part of the build.

The outline is fixed with the die of 301.32 x 150.66 um and the core of
297.00 x 146.34 um, 1.69 times the core of about 25,700 um2 that the first
estimate gave. Utilization counts cells, taps and macros over the core:

=============================================  ============  ===========
item (r18)                                     area um2      utilization
=============================================  ============  ===========
core, 297.00 x 146.34 um                       43,463.0
seven macros                                   6,882.0
5,150 taps and end caps                        150.2
synthesized cells, flip-flops as scan twins    about 16,038  53.08%
routed cells, spares included                  17,639.6      56.76%
=============================================  ============  ===========

The routed figure is the one that sign-off reports, and the floorplan
figure the project's floorplan check. In r14 the two were 53.15% and
55.86%, and in r12 53.7% and 56.4%.

Power
-----

The block must draw at most 100 mW at TT on the sustained workload of the
testbench. The figure is sign-off's power check on the routed layout, with
the activity of the bench's sustained run, and it includes the 22 mW that
the sign-off limits assume for the seven SRAMs (``macro_mw``), which their
abstract views do not model. ``make power-table`` splits the check's
figures by part with ``scripts/power_table.py`` and fails unless the parts
add up to the check's totals within 0.1 mW.

Release 1.0 (r12) drew 118.35 mW, release 1.1 (r14) 96.15 mW and release
1.2 (r18) draws 97.07 mW:

=============================================  ============  ============  ============
part (mW)                                      r12           r14           r18
=============================================  ============  ============  ============
clock tree buffers and inverters               10.17         10.11         10.35
clock gates                                    0.29          0.33          0.34
register clock pins (estimate)                 17.74         17.73         18.04
SRAM clock pins                                28.75         6.92          6.92
**clock network**                              **56.96**     **35.08**     **35.64**
registers, rest of their power                 11.20         12.05         12.01
hold buffers                                   0.41          0.49          0.67
repair buffers                                 6.49          7.34          7.13
other combinational logic                      20.16         18.15         18.59
**combinational logic**                        **27.06**     **25.98**     **26.39**
SRAM access and leakage                        1.14          1.03          1.04
SRAM fixed power (``macro_mw``)                22.00         22.00         22.00
**SRAMs**                                      **23.14**     **23.03**     **23.04**
**total**                                      **118.35**    **96.15**     **97.07**
leakage, cells and macros                      1.15          1.14          1.15
=============================================  ============  ============  ============

Release 1.2 adds 0.92 mW. The 90 spare flip-flops and the refiner's 27
select registers add clock pins (0.31 mW with the tree's share), the last
hold repair on sign-off's extraction adds hold buffers (0.18 mW), and the
other logic moved with the new netlist (0.43 mW).

The register clock pins are an estimate, split from the registers' own
power by the Liberty energy of the clock pin (runs/r12_power.rst, Method).
The SRAM rows rest on the abstract views and the assumed fixed power, and
are estimates.

The changes of release 1.1, by the part that they move:

* SRAM clocks. The views charge every clock edge as much as an access, and
  in r12 the macros were enabled in only 2 to 48% of the cycles. A clock
  gate in front of each of the nine SRAM clock pins, enabled by the access
  (see `Scan and clock gating`_), took the SRAM clock pins from 28.75 to
  6.92 mW, exactly the figure that the enables' duty in r12 predicted. That
  is 21.83 mW of the 22.20 mW saved. The nine gates take the place of the
  SRAM clock buffers, and the tree's own power is unchanged.
* Register clock gating. 17,540 of the 22,383 flip-flops (78.4%) sit
  behind 226 clock gates in both releases, with an enable duty of 0.437
  weighted by registers. Release 1.1 adds no register gate. The 4,843
  ungated registers (2,283 of them in the interpolator) take about 7.0 mW
  in their clock pins, and a gate on the banks among them that hold on
  most cycles is the next saving open to a later release.
* Stored polarity. The interpolator, the fusion, the refiner, the merge
  tree and the configuration registers store part of their registers
  inverted (see `Stored polarity`_), which removed 7,339 of the 16,103
  output inverters. The other combinational logic fell by 2.01 mW, and
  the registers' own power rose by 0.85 mW, because the flip-flops now
  drive the logic directly.
* Hold buffers. The buffers of the fusion's data inputs and of the scan
  links were traced to their clock branches, and the scan links now follow
  the clock tree more closely (see `Scan and clock gating`_). Bare moves
  between flip-flops that the stored polarity created need more hold
  buffers, so r14 has 5,252 against r12's 4,130, and they take
  0.49 mW against 0.41 mW. Repair buffers rose from 6.49 to 7.34 mW.
* Leakage. The final stage swaps SLVT cells back to LVT, most slack first,
  and keeps each swap that holds the worst setup slack. The 12,407 SLVT
  cells left (11.36% of the cells) leak 0.116 mW and the 96,845 LVT cells
  0.122 mW, so no Vt change can save more than about 0.1 mW at TT. The
  SRAMs take 0.90 mW of the 1.14 mW of leakage.

Power grid
----------

The grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps
that carry the SoC's power. M8 runs east to west and M9 north to south, in
pairs of 1.6 um straps (VSS, then VDD 3.2 um east or north of it). The M9
straps are the block's power pins. Over each macro, M5 straps cross its M4
supply pins. Signals route on M2 to M7 only.

Static IR drop must stay within 2% of the supply on each rail. Sign-off
runs the static analysis at the typical corner (TT, 0.7 V), where 2% is
14 mV, with the activity of the sustained workload of the testbench, and
feeds each rail over its M9 pins. The pitches and widths below are derived
from the rail current of the first whole sign-off run (r10), 118.5 mW or
169 mA a rail, with the sheet resistance of 0.40 ohm a square on M7 to M9
and 11.8 ohm a cut on V4 and V5 that sign-off uses.

=============================================  ==========================================
load                                           current density
=============================================  ==========================================
core average, 169 mA over 297.0 x 146.34 um    3.9 A/mm2
fakeram_256x128, 4.8 mA                        3.4 A/mm2
fakeram_256x64, 4.8 mA                         6.8 A/mm2
fakeregfile_128x64, 9.4 mA                     33 A/mm2, 8.6 times the average
=============================================  ==========================================

An M8 strap of width w at pitch p8 carries the current of a strip p8 tall
to the nearest M9 straps, which stand at pitch p9. Midway between two M9
straps its drop is J p8 p9^2 R / (8 w), where J is the current density and
R the sheet resistance. Beyond the last M9 strap, a length L fed from one
side drops J p8 L^2 R / (2 w). L must therefore stay well under p9 / 2,
and a macro of high density at an edge needs a pair over it.

* At w = 1.6 um, p8 = 19.52 um and p9 = 20.48 um, the mid-pitch drop is
  1.0 mV at the average density.
* In r10, at a pitch of 21.6 um from the west edge, the residual register
  file stood at the east edge 10 um beyond the last M9 strap. At its
  density that span drops 9 mV on M8 alone, about half of the 17.9 mV that
  sign-off read there.
* Up to release 1.3 the pitches were taken from the core: 15 pairs of M9
  across the 297.0 um width and 8 pairs of M8 across the 146.34 um height,
  with the outermost straps within 3.6 um of every core edge. M8 keeps
  that pitch. M9 is set from the die since release 1.4 (see `Supply pins
  at the SoC`_), and its east pair still lies over the residual register
  file.

Supply pins at the SoC
~~~~~~~~~~~~~~~~~~~~~~

The M9 straps are the block's supply pins, and M9 is the kit's top routing
layer, so the SoC's M9 straps over the block are the block's own pins. The
four instances stand side by side at the die width of 301.32 um. Up to
release 1.3 the M9 pitch was 20.48 um, and 301.32 um is no multiple of
it, so one SoC M9 grid could meet the pins of one instance only.

Two designs were weighed. Ending the block's grid at M7, with M7 straps as
pins, lets SoC straps of any pitch cross them, but the SoC's M8 would then
carry the whole current across the block from straps that the block does
not place, and the block's share of the IR drop could not be signed off
with the block alone. Release 1.4 therefore keeps the block's M8 and M9
and sets the M9 pitch to a fifteenth of the die width, 20.088 um, with the
15 pairs centred on the die. The first VSS strap is centred 8.444 um from
the west edge of the outline and the last VDD strap 8.444 um from the east
edge, so the pattern repeats exactly at the die width. The SoC's M9 grid
must have VSS straps 1.6 um wide centred at x = X + 8.444 + 20.088 k um
and VDD straps at 3.2 um further east, where X is the west edge of any
instance placed at a multiple of 301.32 um from the first. The script
stops if the die width is not 15 pitches on the 1 nm grid.

The east pair now ends 5.48 um inside the core, where it ended 2.34 um
inside, and the west pair starts 5.48 um inside. The static drop of the
first trial of release 1.4, r23t1 (this grid with release 1.3's
constraints), was 7.59 mV (1.08%) on VDD
and 7.29 mV (1.04%) on VSS, against 7.35 and 6.93 mV in r22, within the
1.5% per rail that the release sets itself.

Inside a macro grid, the current of a macro leaves its M4 rails through the
V4 cuts under each M5 strap, runs along the straps, and reaches the core's
M6 straps (5.4 um pitch) at crossings of two V5 cuts each.

=============================================  ==========  ==========
register file path, 9.4 mA a rail              M5 at 2.7   M5 at 1.35
=============================================  ==========  ==========
M5 straps a rail over the 8.36 um width        3           6
current in each strap                          3.1 mA      1.6 mA
V5 cuts a rail                                 36          72
drop in the V5 cuts                            3.1 mV      1.5 mV
drop along M5 between crossings                1.3 mV      0.7 mV
drop along the M4 rails                        0.7 mV      0.4 mV
=============================================  ==========  ==========

At the 2.7 um pitch of the SRAM grid the register file's path inside the
macro grid takes about 5 mV, and at 1.35 um about 2.6 mV. The denser grid
was left out: with straps 0.4 um from the pin edge the router left faults
at the pins, and the closing trial with the first strap 0.9 um inside
stopped after global routing (runs/r11_power_grid.rst). With the edge pairs
alone, a static solve of the r10 layout with its sign-off instance power
gives 12.9 mV on VDD and 10.7 mV on VSS, against 18.4 and 18.1 mV on the
r10 grid, so every macro keeps M5 at 2.7 um. Sign-off of the closing run
r12 reads 11.9 mV (1.70%) on VDD and 11.2 mV (1.60%) on VSS, both at the
estimate register file (runs/r11_power_grid.rst). With the lower power of
release 1.1 and the same grid, r14 reads 7.36 mV (1.05%) on VDD and
6.90 mV (0.99%) on VSS at the same place.

Straps over the slot columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot columns fill the rows from the south edge to the north edge, and
each column holds its registers in two or three stacks, each a flop wide
(see `Bit-slice placement`_). A stack blocks M2 in every row. Where two
columns meet, the east stack of one and the west stack of the other stand
side by side, and an M5 pair with its via stacks from M2 to M5 beside them
left the gcells there over capacity in global routing. Release 1.2 kept
the 5.4 um pitch and took the 9 pairs that fell within 0.6 um of a
boundary out of the grid, which left the rails fed 16.2 um apart at the
worst gaps and the drop on VDD 1.8 mV under its limit (r18).

Base-layer revision 4 sets the pairs over the slot region from the
columns themselves. The slots are placed before the grid is built
(``flow/scripts/registers.tcl`` runs ahead of ``flow/scripts/pdn.tcl``),
so the grid script reads the columns and their placed stacks and gives
each column one pair, in the widest gap that its stacks leave, with at
least 0.3 um to each stack. A column of three stacks, or one whose stacks
a tap moves, may leave no such gap, and its pair then stands in the middle
of the column over a stack. No pair stands beside a stack at a boundary.
Outside the slot region the pairs keep the 5.4 um pitch, and none stands
within 1.08 um of the region's edge.

The planned grid, one pair in the middle of every second column, was
tried first. Its feeds stand 9.0 um apart over the 4.48 um columns and
11.9 um over the wider ones, and sign-off's analysis of trial r22t2 read
9.9 mV (1.42%) on VDD and 11.1 mV (1.58%) on VSS, at clock buffers beside
the match vector SRAM and the estimate register file, whose rails are fed
from one side only. A pair in every column cut the drop to 7.35 mV
(1.05%) on VDD and 6.93 mV (0.99%) on VSS in trial r22t4, where the worst
point of both rails is inside the estimate register file, as in release
1.1. Global routing left 7 single-track edges with the planned grid and
10 with a pair in every column, all at column boundaries in the
interpolator's densest columns (x 140 to 151 um), against 18 in release
1.2 (runs/r22_signoff.rst).

The drop below M6 follows from the spacing s of the feeds along a rail. A
rail (M1 and M2 in parallel, 27.9 ohm/um with the platform's RC settings)
carries the current of a strip 0.54 um tall and drops J 0.54 s^2 R / 8
midway between feeds. A feed takes the rail's current from halfway to the
feeds on either side, through one stack of V2, V3 and V4 (20.2 ohm), and
then along the strap to its V5 crossings with M6 (5.9 ohm, 5.4 um apart).
The platform gives M5 19.3 ohm/um at its 0.024 um width, which makes
3.86 ohm/um for the 0.12 um strap. At the core's average density of
3.9 A/mm2:

=============================  ==========  ==========  ==========
drop (mV)                      s = 5.4 um  10.8 um     16.2 um
=============================  ==========  ==========  ==========
rail, midway between feeds     0.21        0.86        1.93
via stack to M5                0.23        0.34        0.46
M5 between M6 crossings        0.30        0.44        0.59
V5 crossing                    0.67        1.01        1.34
**below M6**                   **1.41**    **2.65**    **4.32**
=============================  ==========  ==========  ==========

The slot region draws well above the core's average current, so these
figures only rank the spacings. Sign-off's drop by region, before and
after, is in the release notes (release 1.3, IR drop by region).

Clock tree
----------

The clock enters at the south centre and runs north on a trunk to the
centre of the datapath columns before it branches. The SRAM clock pins hang
on the register tree, not on a tree of their own, so macros and registers
are clocked together. The port registers sit on one balanced, ungated
branch, because sign-off holds them within 5% of the period (42 ps) or
30 ps of the mean clock arrival, and a gated branch is balanced only
coarsely.

The interpolator's 128 vertical tap registers and the 741 registers of
its vertical filters hang on a third branch of their own, whose root
buffer (``clock_vertical_root``) is a sibling of the port branch's root
below the trunk's last buffer and stands at the centre of the vertical
filters. The taps feed the filters, and on the core tree the two parted at
its second level. In releases 1.2 and 1.2.1 the worst setup path at SS ran
from a tap clocked 44.6 ps after the filter register that captured it
(``u_interpolator.vertical_taps[3][25]`` to
``u_interpolator.g_vertical[18].u_filter.upper_carry[0]``, +10.8 ps in
r18). Below one root the tree builder's skew bound of 20 ps holds between
them, and the project's clock check holds the group to 20 ps at SS and FF.
The tree builder balances the branch against the core tree and the port
branch, whose registers sign-off holds within 30 ps of the mean arrival.

Each SRAM clock gate is taken off the clock before the tree is built. After
the tree, it is moved next to the pin that it drives, sized up to ICGx4
(the smallest gate is too weak for the 25 fF macro pin), and fed from the
tree above the register leaf nearest to the pin, where release 1.0 had a
clock buffer of its own for each pin. The gate is slower than a leaf
buffer, and the line-buffer banks stand up to 70 um from their leaf, so
fed there the macros were clocked 16 to 40 ps after the mean register
arrival at FF (trial t5), and each SRAM input, which needs 50 ps of hold,
paid for it in hold buffers. The tree step therefore times each macro
clock at SS and feeds a gate that is more than 10 ps late from one tree
level higher, up to three times. In trial t6 this left the macro clocks
between 26 ps early and 10 ps late at SS, and the buffers in front of the
SRAM inputs fell from 1.40 to 0.76 an input. An early macro clock costs
only setup slack at the SRAM inputs, which have 70 ps or more, and gives
the read data more time. In the closing run r18 the project's clock check
on the extracted wires gives these arrivals, in ps, with r14's beside them:

=============================================  ==============  ==============  ==============  ==============
clock pins                                     r14, SS         r14, FF         r18, SS         r18, FF
=============================================  ==============  ==============  ==============  ==============
mean register arrival, late                    344.6           205.1           344.4           206.5
registers, least to most                       279.0 to 361.2  168.7 to 222.8  278.6 to 362.8  168.4 to 224.9
port registers (600), least to most            281.4 to 351.9  171.5 to 209.5  282.3 to 355.2  173.5 to 213.0
SRAM clock pins (7), least to most             278.4 to 357.3  164.2 to 210.5  282.0 to 360.2  171.4 to 223.3
SRAM clock pin furthest from the mean          -22.9           -16.8           -20.7           +16.8
=============================================  ==============  ==============  ==============  ==============

r14 has 22,383 registers and r18 22,494, the 90 spare flip-flops among
them. In r12 the macros were up to 23.7 ps (SS) and 20.3 ps (FF) after the
mean. The tree step puts 0.57 buffers in front of each SRAM input in r14
and 0.81 in r18.

Threshold voltages
------------------

LVT cells are unrestricted, and SLVT cells may be at most 25% of cells for
the television's leakage budget. LVT is named first in synthesis, so the
flip-flops and clock buffers are LVT, and SLVT serves the repair of critical
paths. A project script counts the share, which is 10.89% in r22, 11.01% in r18 (11.36%
in r14).

Release 1.2 targets
-------------------

Release 1.2 keeps the outline, clock, ports, pin order, port budgets and
every function of release 1.1, and adds the spare cells (`Spare cells`_),
the REVISION register (interface specification) and the metal-only ECO
stage (integration notes). Every target that release 1.1 meets must still
be met.

=============================================  =============================================  ===========================
target                                         bar                                            judged by
=============================================  =============================================  ===========================
setup and hold slack                           not negative in both modes at SS, TT and FF    sign-off, slack
static IR drop                                 within 2% of the supply on each rail           sign-off, ir
power at TT on the sustained workload          at most 100 mW                                 sign-off, goals
sustained throughput                           96.82 cycles per block (at most 128)           sign-off, bench
testbench, coverage, mutants                   every run passes, bars of the limits file      sign-off
equivalence and gate simulation                proved and passing                             sign-off, equiv, rtl, gatesim
bit-slice slots, pins, scan                    every register in its slot, pin order, all     project checks
                                               16 chains shifting
SLVT share                                     at most 25% of cells                           project check
DRC, LVS, router                               no violation                                   sign-off, drc, lvs, routing
global routing                                 no edge two tracks over                        flow stop after global
                                                                                              routing
spare cells                                    1% to 2% of the standard-cell area, every      project check
                                               cell within 25 um of an island, plan's mix
REVISION                                       0x4A530300, metal bits on tie wrappers         REVISION bench, netlist
ECO trial                                      passes sign-off with base layers frozen,       ECO sign-off configuration
                                               or each miss listed with its figure and cause
routed cells, spares apart                     at most 100,000 (missed in 1.1 with 109,252)   size table by unit
=============================================  =============================================  ===========================

A target that three different, well-founded attempts have missed stays
listed with its best figure and cause, in signoff/pending for a sign-off
figure and in the README's open items for one of the project's own.

Release 1.2.1 targets
---------------------

Release 1.2.1 keeps the base layers of release 1.2 (r18), its outline,
clock, ports, pin order, port budgets and every function, and adds
ERROR_STATUS on metal and via layers alone (`Metal revision 1`_). Every
target of release 1.2 must still be met, and these are added:

=============================================  =============================================  ===========================
target                                         bar                                            judged by
=============================================  =============================================  ===========================
base layers                                    the rebuilt base equals r18's routed DEF       ``make check-base``
frozen                                         0 changes in base layers, ports, pins, pin     sign-off, frozen
                                               order and outline against the rebuilt base
mask layers                                    only metal and via layers differ from the      ``make check-mask-layers``
                                               base GDS
new logic                                      setup not negative, hold at least 10 ps at     ``make check-eco-paths``
                                               FF, on sign-off's extraction
ERROR_STATUS and REVISION                      0x4A530301, the register as the interface      REVISION testbench, unit
                                               specification gives it, mutants caught         testbench, mutant test
spare cells                                    taken spares drive logic, the others tied      project check
                                               and free
routed cells, spares apart                     at most 100,000 (missed in 1.1 and 1.2)        size table by unit
=============================================  =============================================  ===========================

Release 1.5 targets
-------------------

Release 1.5 is base-layer revision 6 with metal revision 0, a new full
mask set that the SoC can take in place of release 1.4, with REVISION at
0x4A530600. It keeps the outline, clock, signal ports, signal pin shapes,
pin order and port budgets of release 1.4, and its function but for the
count of long lines. Every target of release 1.4 must still be met, and
these are added:

=============================================  =============================================  ===========================
target                                         bar                                            judged by
=============================================  =============================================  ===========================
long lines                                     each long line counted once in INPUT_ERRORS    REVISION testbench,
                                               and ERROR_STATUS, also after a long line       error_status run
                                               ended by its first extra beat
LANES                                          the RTL elaborates at 8 and refuses any other  ``make test-lanes``
                                               value
pins and outline                               equal to release 1.3's                         sign-off, frozen, against
                                                                                              the frame of r22
=============================================  =============================================  ===========================

r24 meets all of them (runs/r24_signoff.rst).

Release 1.4 targets
-------------------

Release 1.4 is base-layer revision 5 with metal revision 0, a new full
mask set that the SoC can take in place of release 1.3, with REVISION at
0x4A530500. It keeps the function, outline, clock, signal ports, signal
pin shapes, pin order and port budgets of release 1.3. Every target of
release 1.3 must still be met, now under the SRAM corner scales and the
shift mode with ``scan_en`` free, and these are added:

=============================================  =============================================  ===========================
target                                         bar                                            judged by
=============================================  =============================================  ===========================
SRAM timing                                    delays and checks scaled by corner             sign-off slack;
                                               (`SRAM corner scales`_)                        ``make report-sram-paths``
shift mode                                     every register and scan link timed at SS, TT   sign-off slack;
                                               and FF, ``scan_en`` timed, 0 unconstrained     ``make report-shift-links``
                                               endpoints
timing models                                  early and late per corner, each within the     ``make views-check``
                                               views check's tolerance of flat timing
supply pins                                    M9 pins repeat at the die width                ``make views-check``
pins and outline                               equal to release 1.3's                         sign-off, frozen, against
                                                                                              the frame of r22
=============================================  =============================================  ===========================

r23 meets all of them (runs/r23_signoff.rst).

Release 1.3 targets
-------------------

Release 1.3 is base-layer revision 4 with metal revision 0, a new full
mask set that the SoC can take in place of release 1.2.1. It keeps the
outline, clock, ports, pin order, port budgets and every function of
release 1.2.1, with REVISION at 0x4A530400. Every target that release
1.2.1 meets must still be met, and these are added:

=============================================  =============================================  ===========================
target                                         bar                                            judged by
=============================================  =============================================  ===========================
static IR drop                                 at most 1.5% of the supply on each rail        sign-off, goals
                                               (10.5 mV)
setup slack at SS                              at least +20 ps in the functional mode         sign-off, goals
hold slack at FF                               at least +10 ps                                sign-off, goals
skew within the vertical tap and filter        at most 20 ps at SS and FF                     ``make check-clock``
group
last hold repair                               ends at +10 ps or more at FF on the flow's     flow log
                                               extraction
global routing                                 at most 18 single-track gcell edges, aim 0,    flow stop after global
                                               and no edge two tracks over                    routing
pins and outline                               equal to release 1.2.1's                       sign-off, frozen, against
                                                                                              the frame of r21
spare cells                                    as release 1.2, table by kind and island       project check
ECO trial                                      metal revision 1 by tie rewiring passes the    ECO trial configuration
                                               ECO sign-off with base layers, ports, pins,
                                               pin order and outline at 0 changes
routed cells, spares apart                     at most 100,000 (missed since release 1.1)     size table by unit
=============================================  =============================================  ===========================

The goals in ``signoff/jaluit_sre.toml`` hold the first three to
sign-off's own figures (``ir_drop_pct``, ``setup_slack_func_SS_ns`` and
``hold_slack_func_FF_ns``). The flow aims at the setup target with margin:
timing repair after the tree and after global routing aims at 20 ps, and
on the routed layout the last hold repair keeps 25 ps of setup and the
SLVT recovery stops at 25 ps on the flow's extraction, which reads a few
picoseconds apart from sign-off's. Release 1.2.1's SLVT recovery stopped
at 10 ps, and that floor, not the clock tree, held the slack of r22t1 to
+14.0 ps on sign-off.

References
----------

L.-R. Wang, M.-H. Tu, S.-J. Jou and C.-L. Lee, "Well-Structured Modified
Booth Multiplier and Its Application to Reconfigurable MAC Design", IEICE
Transactions on Electronics, vol. E94-C, no. 6, 2011.
