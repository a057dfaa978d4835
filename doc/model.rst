Reference model
===============

The reference model, ``model/jaluit_sre.py``, takes the input beats of a
bench run and returns the pixel beats and read responses that the block must
produce. It implements the arithmetic of the specification and the frame,
error and register rules of the interface specification, and it knows
nothing of cycles. The RTL must match it bit for bit. The model needs Python
3 and NumPy.

How the model works
-------------------

The model reads the beats in order, as the packet decoder takes them. A beat
with reset_before starts a new segment with every register, counter and
decoder state at its reset value. Configuration beats act at once on the
shadow set or answer a read. Pixel beats build the lines of the open frame,
with the padding, dropping and counting rules of the interface
specification.

When a frame ends, the model runs the datapath over the whole frame with the
active set of that frame. For each block row it filters the 9 window lines
into one quarter-pixel plane, scores the 768 candidates of all 240 blocks at
once, picks the best two by (SAD, n), fuses, refines and packs the blocks
into beats. The records of the row are written to the match-vector memory,
so after the frame the memory holds the last block row. FRAMES_DONE is then
incremented, which is the end of the drain.

A read returns the register as it stands after all earlier beats, which is
what the hardware returns because every read of a status register is placed
in IDLE, after the drain. Responses are kept in their own list, apart from
the pixel beats, because where a response falls among the blocks is free.

Running it
----------

To compute the expected files of one input file::

   python3 model/jaluit_sre.py tests/cases/config.in --output build/model/config

This writes ``build/model/config.out`` and ``build/model/config.rsp``.
Without ``--output`` the files are written beside the input.

To regenerate all bench cases, or to check that the committed ones are up
to date::

   python3 model/make_cases.py
   python3 model/make_cases.py --check

The second command generates into a temporary folder, compares every file
with ``tests/cases/`` and exits 1 on any difference, missing or extra file.
Both print, for every run, its beat counts and its estimated cycle count,
and fail when a run's own assertions fail or when all runs together exceed
1,200,000 estimated cycles. On the project machine ``time python3
model/make_cases.py`` took 3.3 s for all twelve runs with their checks, and
each 16-line frame took about 0.5 s of it.

The model's own tests are run with ``python3 -m pytest tests/model``, which
needs pytest besides NumPy.

Programming interface
---------------------

The functions below work on NumPy integer arrays and can be called from
other scripts and tests.

==================================================  =============================================================
function                                            result
==================================================  =============================================================
``pixel_filter(taps, samples)``                     rounded, clamped 4-tap filter over the last axis
``residual_filter(taps, samples)``                  rounded, 12-bit saturated 4-tap filter over the last axis
``quarter_plane(frame, r, coef, window_clamp)``     quarter-pixel plane of block row r, S or Sw over the window
``row_sads(plane, source)``                         SAD of every candidate of every block, indexed [c, n]
``select_best_two(sads)``                           visiting indices n of the best and second candidate
``weights(s1, s2)``                                 w1 and w2
``search_block(frame, r, c, coef)``                 match of one block, and its 768 SADs
``fuse_row(plane, matches, strength, blocks)``      first estimates E0, indexed [c, u, v]
``downsample``, ``upsample``, ``refine``            the refiner steps and the whole pass loop
``process_row(frame, r, config, window_clamp)``     matches, E0 and output blocks of one block row
``pack_record``, ``unpack_record``                  the 64-bit match record
``Model().run(beats)``                              segments with their pixel beats and responses
==================================================  =============================================================

Case files
----------

The formats of ``NAME.in``, ``NAME.out`` and ``NAME.rsp`` are given in the
verification plan. The generator adds these rules:

* The count on the first line has 32 digits in ``NAME.in`` and 41 digits in
  ``NAME.out`` and ``NAME.rsp``, so bits [163:32] of that line are zero.
* segment_start is set on the first beat of every segment, the first segment
  included.
* Every segment has at least one pixel beat and one response, so each
  segment of the input has exactly one group of expected beats in both
  files. The generator fails otherwise.
* gap_before is set on the first beat of every line after the first in the
  paced run, where it stands for the 832 idle cycles of line blanking. The
  96-cycle beat spacing is applied by the testbench.
* Pixels 8 to 11 of beat 82 carry changing junk in every run. In the config
  and random runs, configuration beats carry junk in their ignored bits, and
  some carry ``in_sof``, ``in_eol`` or ``in_eof``.
* A response with data_dont_care set has its read data written as 0.

Picture content is made from seeded generators: a gradient, 60 rectangles
of random level, a slanted stripe pattern and noise, clamped to 0 to 1023.

Bench runs
----------

Each run's generator checks its own purpose on the model's results before it
writes the files. The beat counts and cycle estimates are listed in
``tests/cases/README.rst``.

============  ==========================================================  ====================================================
run           content                                                     asserted by the generator
============  ==========================================================  ====================================================
workload      one 16-line textured frame, reset configuration             status reads in IDLE only
paced         like edge_match, with gap_before on every new line          as edge_match
backpressure  one 8-line textured frame                                   status reads in IDLE only
reset_input   a 4-line frame, then a frame cut by reset in beat 40 of     292 beats dropped and counted after the reset
              line 2, its remaining 292 beats, and a fresh 4-line frame
reset_output  an 8-line frame with changed strength and phase 2, then     strength read back as 32 after the reset
              a reset before the in_sof of a fresh 4-line frame
config        reads of every register, unmapped reads, writes to          one in-frame read answered with the error bit;
              read-only and unmapped addresses, junk in ignored bits,     the second frame runs with passes 3, strength 40
              two 4-line frames with readback and a phase change          and the phase 2 written inside the first frame
              between them, a match-vector read inside the first frame
reject        five 4-line frames: phase 2 summing to 63 with a valid      active strengths 32, 64, 64, 64, 64, passes 2
              strength and down set, strength 64 alone, strength 65,      throughout, CONFIG_ERRORS 4
              passes 0, DOWN_COEF summing to 65
malformed     stray beats, a short and a long line, in_sof in mid-line,   heights 4, 3 and 2, INPUT_ERRORS 4, 13 and 19
              a one-beat line, short and long lines ended by in_eof
              without in_eol, heights 4, 3 and 2
heights       a 1-line frame of the leftmost stripe and a 7-line frame    1 and 2 block rows, out_eof on each frame's end
              of the rightmost stripe
edge_match    one 16-line frame whose rows 1 and 2 are rewritten so       best match dv4 -4, dh4 8 (row 1) and dv4 7,
              that every block equals its candidate at dv = -1, dh = 2    dh4 -12 (row 2) with SAD 0 on blocks 0, 137, 239;
              (row 1) or dv = +1.75, dh = -3 (row 2)                      blocks 0 and 137 change without the window clamp
refine        flat blocks of 500 in a brighter picture at 1 and 3         the largest residual of every flat block falls
              passes, then taps (127, -128, 127, -62) in phases 1 and     each pass to at most 2; both up-sampling stages
              3 on noise and a 0/1023 checkerboard at 2 passes            saturate, and the output differs from wide and
                                                                          from wrap-around arithmetic
random        frames of random height from 1 to 8 lines, 4 block rows     status reads in IDLE only
              in all, each after a random valid set, one short line,
              random reads
============  ==========================================================  ====================================================

Every run also checks that each status or match-vector read is answered in
IDLE, except the one read in the config run that is placed inside a frame on
purpose and must come back with the error bit.

The forced rows are made by a fixed-point iteration: the four lines of the
row are replaced by the candidate samples that the chosen offset reads,
until they no longer change. Row 2 is solved first because row 1's
candidates read line 8.

Notes on the cases
------------------

The interface specification settles the points that the rules first left
open: which block rows leave when a reset cuts a frame, the undefined
match-vector words, lines 2160 and later, and the markers on dropped beats.
The model and the cases follow it, and these notes add what concerns the
model and the bench alone.

Reset while a frame is open
   The expected output of the segment holds every block row that the
   interface specification allows to leave, and the testbench compares only
   a prefix, so rows that had not started are not missed.

Match-vector reads after reset
   The model keeps the memory through a reset and marks a word not written
   since the last reset as don't care, like words 240 to 255.

Lines 2160 and later
   No bench case reaches them, because a 2161-line frame is 540 block rows
   (about 12.7 million cycles). The model tests cover the dropping and its
   count.

Window clamp visibility
   With the reset taps the clamp at the bottom of the window does not show
   (interface specification, Registers), so edge_match and paced load phase
   0 with (-4, 56, 20, -8) and set STRENGTH to 64.

Residual saturation visibility
   The residual Src - D lies within 1023, so its sat12 never acts. A
   vertical up-sampling result beyond 2047 moves every estimate past the
   pixel clamp, so saturating it or not gives the same pixel. Only the
   horizontal stage's saturation reaches the output, through cancellation in
   the vertical filter. The refine run therefore checks that its output
   differs from both unsaturated and wrap-around arithmetic.

Counter saturation
   No bench case reaches 65,535 errors, which would take as many dropped
   beats. The model tests check the saturation of all three counters and
   the wrap of FRAMES_DONE.

Checks of the model
-------------------

``tests/model`` holds the model's tests. One compares the vectorized search,
fusion and refiner with a plain scalar transcription of the formulas, block
by block, at frame edges and with a non-reset coefficient set. The others
check the rounding and clamp examples, the tie rule and the exclusion, the
weights, the record layout, the window clamp, the refiner's convergence and
saturation, the decoder's padding and dropping rules, and the register
rules. Each test is paired with a deliberately wrong model (a changed
rounding constant, a missing clamp, a reversed tie rule and so on) and
must fail on it, so no test passes by accident.

The last run of ``python3 -m pytest tests/model`` on the project machine
gave 60 passed in 3.0 s: 29 checks and 31 wrong models.
