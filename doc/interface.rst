Interface
=========

Jaluit-SRE is connected by two valid/ready streams on one clock. The input
stream carries the luma of one 992-pixel stripe and the configuration
packets. The output stream carries the upscaled stripe as 8x8 blocks and the
answers to register reads. Every port is synchronous to ``clk`` except
``rst_n``, which is asynchronous at the pin.

A beat is transferred at a rising edge of ``clk`` at which valid and ready
are both high. The source may change or withdraw a beat before it is taken.
Once ``out_valid`` is high, it, ``out_data`` and the output markers stay
unchanged until the beat is taken. Each stream has a two-entry skid buffer
at the port, so ``in_ready`` and ``out_valid`` are registered. ``in_ready``
is 0 only in reset and while both entries of the input skid buffer hold a
beat. Every output port is driven
directly by a flip-flop, and no combinational path runs from an input port
to an output port.

Ports
-----

===========  =========  =====  ====================================================
port         direction  width  function
===========  =========  =====  ====================================================
clk          in         1      clock, 1.188 GHz in functional mode
rst_n        in         1      reset, active low, asynchronous at the pin
in_valid     in         1      an input beat is offered
in_ready     out        1      the block takes the offered beat
in_data      in         120    12 pixels, or one register access when ``in_cfg`` is 1
in_sof       in         1      first beat of a frame
in_eol       in         1      last beat of a line
in_eof       in         1      last beat of a frame, asserted together with ``in_eol``
in_cfg       in         1      the beat is a configuration beat
out_valid    out        1      an output beat is offered
out_ready    in         1      the receiver takes the offered beat
out_data     out        160    16 output pixels, or one read response when ``out_cfg`` is 1
out_sof      out        1      first beat of a frame
out_eol      out        1      last beat of a block row
out_eof      out        1      last beat of a frame, asserted together with ``out_eol``
out_cfg      out        1      the beat is a read response
scan_en      in         1      scan shift enable, 0 in functional mode
scan_in      in         16     scan chain inputs
scan_out     out        16     scan chain outputs
===========  =========  =====  ====================================================

The markers are significant only on pixel beats. On a beat with ``in_cfg``
high, ``in_sof``, ``in_eol`` and ``in_eof`` are ignored. ``scan_en`` must be
0 in functional mode, and ``scan_out`` is tied to 0 in the RTL until the
chains are stitched.

Input stream
------------

A pixel is an unsigned 10-bit value. Pixel k of an input beat is
``in_data[10k+9:10k]``, and pixel 0 is the leftmost (lowest column). A line
has 992 pixels in 83 beats, so beat b carries columns 12b to 12b+11. The last
beat (beat 82) carries columns 984 to 991 in pixels 0 to 7, and its pixels 8
to 11 are ignored.

A frame has 1 to 2160 lines. Its height is taken from the markers, so the
block needs no height setting. The first beat of line 0 carries ``in_sof``,
the last beat of every line carries ``in_eol``, and the last beat of the
frame carries ``in_eof`` with ``in_eol``.

The stripe's columns 0 to 15 and 976 to 991 are context for the search and
the filters. Only columns 16 to 975 are upscaled.

Output stream
-------------

A frame of H input lines gives R = ceil(H/4) block rows of 240 blocks each.
Block (r, c) covers output rows 8r to 8r+7 and output columns 8c to 8c+7 of
the 1920-column output stripe, and is made from input lines 4r to 4r+3 and
stripe columns 16+4c to 19+4c. When H is not a multiple of 4, the last block
row repeats input line H-1 below the frame.

Blocks leave in raster order (block row by block row, c ascending), each as
four beats. Beat k (0 to 3) carries rows 2k and 2k+1 of the block:

=================================  ======================
bits                               pixel
=================================  ======================
out_data[10i+9:10i], i = 0 to 7    row 2k, column i
out_data[10i+9:10i], i = 8 to 15   row 2k+1, column i-8
=================================  ======================

``out_sof`` is set on beat 0 of block (0, 0). ``out_eol`` is set on beat 3 of
block 239 of every block row, and ``out_eof`` on beat 3 of block 239 of the
last block row, together with ``out_eol``. ``out_cfg`` is 0 on every pixel
beat.

Configuration packets
---------------------

A beat with ``in_cfg`` high is one register access. A write changes a
register and gets no response. A read gets exactly one response beat on the
output stream.

=======================  ===================
field                    bits of ``in_data``
=======================  ===================
address                  [9:0]
write (1) or read (0)    [10]
write data               [63:32]
=======================  ===================

All other bits of a configuration beat are ignored.

A response beat has ``out_cfg`` high and ``out_sof``, ``out_eol`` and
``out_eof`` low.

=======================  ==============================
field                    bits of ``out_data``
=======================  ==============================
address                  [9:0], the address of the read
error                    [10]
read data                [95:32]
=======================  ==============================

All other bits of a response are 0. A 32-bit register is returned in
[63:32] with [95:64] zero, and a match record fills [95:32]. A read that
fails returns the error bit set and read data 0.

Responses leave in the order of their reads, and only between output
blocks, never between beat 0 and beat 3 of one block. The time from a read
to its response is not fixed. A read waits from the
cycle in which the decoder takes it until its response enters the output
skid buffer, and up to 4 reads can wait. While 4 wait, the decoder takes no
configuration beat, a write included, and the input stream stalls behind
it. A write has no response, so it never counts as waiting.

For example, with no frame open, the output skid buffer empty and
``out_ready`` held low, the block accepts 8 reads sent back to back and
then holds ``in_ready`` low until ``out_ready`` rises. By then 4 reads
wait, 2 responses fill the output skid buffer and 2 beats fill the input
skid buffer.

Registers
---------

===============  ===================  ==========  ==========  ======================================================
address          name                 access      reset       content
===============  ===================  ==========  ==========  ======================================================
0x000 to 0x003   COEF_P0 to COEF_P3   read/write  see below   [31:0] interpolation taps of phase 0 to 3
0x004            DOWN_COEF            read/write  0x08181808  [31:0] downsampling taps
0x005            PASSES               read/write  2           [1:0] refinement passes, 1 to 3 valid
0x006            STRENGTH             read/write  32          [6:0] share of the matches, 0 to 64 valid
0x010            FRAMES_DONE          read only   0           [31:0] frames completed, wraps
0x011            INPUT_ERRORS         read only   0           [15:0] malformed input, saturating
0x012            CONFIG_ERRORS        read only   0           [15:0] rejected configuration sets, saturating
0x013            ACCESS_ERRORS        read only   0           [15:0] failed accesses, saturating
0x015            REVISION             read only   0x4A530600  [31:0] block code and layout revision, fixed in the layout
0x016            ERROR_STATUS         read/write  0           [2:0] errors since the last clear, a write of 1 clears a bit
0x100 to 0x1FF   MATCH_VECTOR[c]      read only   undefined   [63:0] match record of block c of the last block row
===============  ===================  ==========  ==========  ======================================================

A tap register holds four signed 8-bit taps: tap 0 (at x-1) in [7:0], tap 1
(at x) in [15:8], tap 2 (at x+1) in [23:16] and tap 3 (at x+2) in [31:24].
Phase p interpolates at x + p/4. In the narrower registers, the bits above
the field are ignored on a write and read as 0. The match record and the
use of every register are given in the specification.

The reset taps sum to 64 in every phase:

=========  ===================  ==========
register   taps 0 to 3          reset
=========  ===================  ==========
COEF_P0    0, 64, 0, 0          0x00004000
COEF_P1    -4, 54, 16, -2       0xFE1036FC
COEF_P2    -4, 36, 36, -4       0xFC2424FC
COEF_P3    -2, 16, 54, -4       0xFC3610FE
DOWN_COEF  8, 24, 24, 8         0x08181808
=========  ===================  ==========

Note that the window clamp of the matched patches (specification, Fusion)
changes a result only through tap 3 of phase 0, which reaches line 4r+7,
and tap 0 of phase 3, which reaches line 4r-3. With the reset taps it acts
only at the top of the window, because tap 3 of the reset phase 0 is zero.

Shadow and active sets
~~~~~~~~~~~~~~~~~~~~~~

Registers 0x000 to 0x006 form the shadow set, which a write changes in the
cycle in which the beat is taken, and which a read returns. The datapath
uses a second copy, the active set, which stays fixed for a whole frame.
After reset both sets hold the reset values of the register table.

When a pixel beat with ``in_sof`` opens a frame, the shadow set is checked
first. It passes when every interpolation phase and DOWN_COEF sum to 64,
PASSES is 1 to 3 and STRENGTH is 0 to 64. A set that passes is copied to the
active set. A set that fails is discarded as a whole. The active set is
then kept, the shadow set is reloaded from it, and CONFIG_ERRORS is
incremented once. The frame opened by that beat runs with the resulting active set.

Because the shadow set is reloaded on a failure, one bad write does not
block later valid writes. You must write a complete, consistent set before
the next ``in_sof``.

Revision
~~~~~~~~

REVISION tells you which block answers and which revision of its layout it
is. Its value is fixed in the layout, so a reset leaves it as it is, and
all four instances return the same value.

=======  ===================  ======  ==================================================================
bits     field                value   meaning
=======  ===================  ======  ==================================================================
[31:16]  block code           0x4A53  the Jaluit-SRE block
[15:8]   base-layer revision  6       revision of the base layers
[7:4]    reserved             0       read as 0
[3:0]    metal revision       0       revision made on metal and via layers alone within the base layers
=======  ===================  ======  ==================================================================

Releases 1.0 and 1.1 count as base-layer revisions 1 and 2. They have no
REVISION register, so there a read of 0x015 is answered with the error bit
set and data 0. A change on metal and via layers alone raises the metal
revision and keeps the base-layer revision. New base layers raise the
base-layer revision and start the metal revision again at 0.

Error status
~~~~~~~~~~~~

ERROR_STATUS tells you whether an error has happened since you last
cleared it, also once its counter has saturated. Each bit is set by every
event that its counter counts, and by every such event that comes while
the counter holds 0xFFFF and can't count.

======  ==============  ============================================
bit     name            set by
======  ==============  ============================================
[0]     input error     every case that increments INPUT_ERRORS
[1]     config error    every refused set that increments CONFIG_ERRORS
[2]     access error    every access that increments ACCESS_ERRORS
[31:3]  reserved        never, read as 0
======  ==============  ============================================

A write of 1 to a bit clears it, and a write of 0 leaves it, so you clear
exactly the bits that you have read as set by writing the value back.
Every reset clears all three bits. A read or a write of 0x016 is not an
access error. Releases 1.2 and earlier have no ERROR_STATUS, so there a
read of 0x016 is answered with the error bit set and data 0, and both a
read and a write of it count in ACCESS_ERRORS.

A read returns every event of the beats that the decoder took before it,
after every write taken before it, and no event of a later beat. The read
takes its value in the second cycle after the decoder takes it. The table
gives the outcome wherever an event, a clear and a read meet.

=====================================================  ===========================================================
case                                                   outcome
=====================================================  ===========================================================
event and clear of the same bit in one cycle           the bit is set, so no event is lost
beat with an error, then at once a write of 1          the bit is clear after the write, and a read after it returns 0
write of 1, then at once a beat with an error          the bit is set after the beat
event in the cycle in which a read takes its value     that read returns the bit as it was, the next read returns it set
write of 1, then at once a read                        the read returns the bit clear
=====================================================  ===========================================================

No beat sequence at the ports makes an event meet a clear of its bit in one
cycle. A write clears in the cycle after the decoder takes it. An input
error reaches the register in the cycle after its pixel beat is taken, or
after the frame end that counts it, when the decoder takes no beat. A
refused set reaches it in the second cycle after its ``in_sof`` beat, and
the decoder takes no beat in the cycle after an ``in_sof``. An access error
reaches it in the cycle after its own beat is taken, and the decoder takes
at most one beat a cycle. The set-over-clear rule is therefore met only
inside the block, and the register's unit test drives it directly.

Frames and malformed input
--------------------------

The packet decoder is in one of three states.

IDLE
    No frame is open. A pixel beat with ``in_sof`` opens a frame as beat 0 of
    line 0. A pixel beat without ``in_sof`` is dropped with its markers.

OPEN
    Beats fill lines 0, 1, 2 and so on. A frame ends with the beat that
    carries ``in_eof``, or with an ``in_sof`` as described below.

DRAIN
    The frame has ended. The decoder takes no beat of either kind until the
    frame's last block has left the refiner. FRAMES_DONE is then incremented
    and the state returns to IDLE. ``in_ready`` can stay high while the skid
    buffer has room, but the beats wait there.

Configuration beats are taken in IDLE and OPEN alike.

Malformed input never hangs the block and never splits a block. Each case
below increments INPUT_ERRORS once (saturating), and several cases on one
beat add up. A short line ended by ``in_eof`` without ``in_eol`` counts 2.

==========================================  ====================================================================
case                                        handling
==========================================  ====================================================================
pixel beat with no frame open               dropped, counted per beat
short line (fewer than 83 beats)            padded, every missing pixel takes pixel 11 of the line's last beat
long line (more than 83 beats)              beats from beat 83 on are dropped up to and including the beat with ``in_eol``, which ends the line; counted once, when the first extra beat is dropped
``in_eof`` without ``in_eol``               ends the line as ``in_eol`` would, and the frame
``in_sof`` on a pixel beat in OPEN          the current line, if it holds a beat, ends (and is padded and counted if short), the frame ends as at ``in_eof``, the decoder passes through DRAIN and then takes the beat once, as beat 0 of a new frame. When the line holds no beat, only the ``in_sof`` is counted, besides the height count of the frame that it ends.
line 2160 or later of a frame               dropped whole, with no short-line or long-line count, and ``in_eol`` on it ends nothing. Counted once per frame, at the first dropped beat.
frame height not a multiple of 4            counted at the end of the frame, and the last line is repeated
==========================================  ====================================================================

``in_sof`` and ``in_eof`` act on every pixel beat in OPEN, including the
beats that the long-line and the line-limit rules drop.

* A beat with ``in_sof`` is never dropped by those rules. It ends the frame
  as the table gives and opens the next one. A line of 83 beats that it
  ends is not short, and the beat is not counted as an extra beat.
* An extra beat of a long line that carries ``in_eof`` ends the line and the
  frame. A beat of line 2160 or later that carries ``in_eof`` ends the
  frame. Either also counts a missing ``in_eol`` when it carries no ``in_eol``.

For example, a line of 83 beats without ``in_eol``, followed by a beat with
``in_sof``, counts 1 for the ``in_sof``, besides the height count of the
frame that it ends. A frame of 2,161 complete lines ends at the ``in_eof``
of line 2160 with 2,160 lines and counts 1.

Access errors
~~~~~~~~~~~~~

Each of these increments ACCESS_ERRORS once (saturating):

* a read of an unmapped address (0x007 to 0x00F, 0x014, 0x017 to 0x0FF,
  0x200 to 0x3FF), answered with the error bit set and data 0,
* a write to a read-only or unmapped address, which is ignored and gets no
  response,
* a read of MATCH_VECTOR while a frame is open or draining, answered with the
  error bit set and data 0.

A read of MATCH_VECTOR in IDLE returns the memory word with the error bit
clear. For c of 240 or more, and for a word not written since the last
reset, the read data are undefined. The address and the error bit of that
response are defined.

Reset
-----

``rst_n`` passes through a three-stage synchronizer. The port handshake
registers (``in_ready``, ``out_valid`` and the skid-buffer valid bits) and
the output markers (``out_sof``, ``out_eol``, ``out_eof`` and ``out_cfg``)
are reset from the second stage, and every other register with a reset from
the third. Let A be the first rising edge of ``clk`` at which ``rst_n`` is
sampled low, and B the first edge after it at which ``rst_n`` is sampled
high again.

==================  ====================================================
edge                state after the edge
==================  ====================================================
A+2                 ``in_ready``, ``out_valid`` and the output markers are 0, and stay 0 while ``rst_n`` is low
A+3                 every other register holds its reset value
B+2                 ``in_ready`` is 1, and the logic is out of reset
==================  ====================================================

A beat offered in the cycle after edge B+2 is taken at edge B+3.
``out_valid`` stays 0 until there is output. No beat is transferred on
either stream while the logic behind the port is in reset. A reset pulse
must be sampled low on at least 3 edges.

Every beat taken up to edge A+2 and all output not yet transferred are
discarded, so a reset can cut an output block short. After reset the
registers hold the values in the register table, the decoder is in IDLE,
and no frame is open. The block has one clock domain and one reset, so a
reset always covers the whole block.

A reset in OPEN cuts the frame short. Block row r can have started only if
line 4r+6 was complete before the reset, so the pixel beats transferred
before the reset are a prefix of the beats of those rows. The last beat of
each such row carries ``out_eol``, and no beat carries ``out_eof``. A reset
in DRAIN leaves a prefix of the whole frame's output.

The synchronizer itself has no reset, so the state before the first reset
is undefined. Hold ``rst_n`` low for at least 4 cycles after power-up.

Throughput
----------

Two figures are specified, and the testbench checks both.

* With ``in_valid`` and ``out_ready`` held high, the mean time between
  output blocks over whole block rows is at most 128 cycles, the 4K60 block
  time. The slot schedule of the specification gives about 97 cycles at
  LANES = 8.
* At 4K60 pacing (one beat every 96 cycles, 83 beats and then 832 idle
  cycles per line, 8,800 cycles a line), ``in_ready`` is never low when
  any pixel beat is offered. This holds with ``out_ready`` high, and with
  ``out_ready`` low for no longer in each block row than the integration
  notes allow. During video, send a configuration beat only while at most
  3 of your reads are unanswered.

Beyond these two figures the rate of either stream is free.

Between frames the decoder waits for the drain. At 4K60 the vertical
blanking of 90 lines (792,000 cycles) covers it. The latency from input to
output is not fixed.

When requests meet
------------------

Requests reach the registers in the order of the input stream, one beat at
a time. A read returns the register as it stands after every earlier beat
has been handled, including the errors that those beats counted.

==========================================================  ======================================================================
situation                                                   outcome
==========================================================  ======================================================================
write, then read of the same register                       the read returns the new shadow value
configuration write inside a frame                          changes the shadow set only, and takes effect at the next ``in_sof``
write, then ``in_sof`` with a failing set                   the read after it returns the active value, which was reloaded
read of MATCH_VECTOR inside a frame                         error bit set, data 0, counted in ACCESS_ERRORS
read sent after ``in_eof``                                  waits with the input stream until the drain ends, and is then answered normally
configuration beat while 4 reads wait                       not taken, a write included, until a response enters the output skid buffer. The input stalls behind it.
responses and output blocks                                 responses leave between blocks, in request order, and where they fall among the blocks is free
input write and window read on one line-buffer bank         the read wins and the write waits a cycle; seen at the port only as ``in_ready`` low when the skid buffer fills
``in_sof`` inside a frame                                   the frame ends, counted, and the beat opens a new frame after the drain
beats during the drain                                      not taken, they wait in the skid buffer or behind ``in_ready`` low
``out_ready`` held low                                      at most 6 blocks wait between the fusion and the port, then no new block starts and the input stalls once the line buffer is full
==========================================================  ======================================================================

Pin order
---------

Every signal pin is on the south edge, and the other edges carry none. The
table lists the pins from west to east. A bus occupies consecutive
positions with its bits ascending from west to east, so ``0 to 15`` means bit
0 at the west end. The pin-order file of the layout is generated from this
table.

========  =========  =========
position  port       bits
========  =========  =========
1         scan_in    0 to 15
2         in_valid
3         in_ready
4         in_sof
5         in_eol
6         in_eof
7         in_cfg
8         in_data    0 to 119
9         clk
10        rst_n
11        scan_en
12        out_valid
13        out_ready
14        out_sof
15        out_eol
16        out_eof
17        out_cfg
18        out_data   0 to 159
19        scan_out   0 to 15
========  =========  =========
