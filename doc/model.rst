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
510,000 estimated cycles. On the project machine ``time python3
model/make_cases.py`` took 3.7 s for all seven runs with their checks.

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
* Every segment has at least one response, and at least one pixel beat
  unless the run has none at all, so each segment of the input has exactly
  one group of expected beats in every file that is not empty. The
  generator fails otherwise.
* out_eof is set exactly on the last beat of every frame that ends, which
  the generator checks for every run.
* hold_output is set on the first beat after a reset, and at least 9 reads
  follow it back to back, so the block must refuse one of them.
* gap_before is set on the first beat of every line after the first in the
  paced run, where it stands for the 832 idle cycles of line blanking. The
  96-cycle beat spacing is applied by the testbench.
* Pixels 8 to 11 of beat 82 carry changing junk in every run. In the
  registers and random runs, configuration beats carry junk in their
  ignored bits, and in the registers run some carry ``in_sof``, ``in_eol``
  or ``in_eof``.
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
workload      one 12-line frame whose rows 0 and 2 are rewritten so that  best match dv4 7, dh4 -12 (row 0) and dv4 -4,
              every block equals its candidate at dv = +1.75, dh = -3     dh4 8 (row 2) with SAD 0 on blocks 0, 137, 239;
              (row 0) or dv = -1, dh = 2 (row 2)                          blocks 0 and 137 change without the window clamp
paced         like workload in 15 lines, with gap_before on every new     as workload
              line
reset_input   a frame cut by reset in beat 40 of line 7, its remaining    block row 0 of the cut frame may leave; 209 beats
              209 beats, and a fresh 1-line frame of noise in the         dropped and counted after the reset; the 1-line
              leftmost stripe, with taps 0 of -100, -10 and -38 in        frame gives 1 block row and 1 more error, and at
              phases 0, 1 and 3                                           least 10 of its blocks match at phase 0 with ih 4
                                                                          to 7
reset_output  a 4-line frame with changed strength and phase 2, then a    strength read back as 32 after the reset
              reset before the in_sof of a fresh 4-line frame
registers     reads of every register, unmapped reads, writes to          no pixel beat; every configuration register is
              read-only and unmapped addresses, every configuration       written away from its reset value and reads back
              register written with junk in ignored bits and markers,     its reset value after the reset
              a reset, then 12 reads from a hold_output beat
config        frame 1 with phase 2 summing to 63 and flat blocks,         active strengths 32, 64, 64, 64, 64, 64, passes 2,
              readback, frame 2 with strength 64 alone, the               2, 3, 3, 3, 3, CONFIG_ERRORS 0, 1, 1, 1, 4, the
              match-vector read and a phase 2 write inside it, its row    refused sets read back from inside frames 4 and
              rewritten to match at dv4 1, dh4 -22, frame 3 with taps     5; one in-frame read answered with the error bit;
              (127, -128, 127, -62) in phases 1 and 3 at 3 passes on      at least 20 blocks of frame 2 match at dv4 1,
              noise and a 0/1023 checkerboard, frames 4 to 6 refusing     dh4 -22 with SAD 0; heights 4, 4, 4, 4, 3, 2 and
              strength 65, passes 0 and DOWN_COEF summing to 65, with     INPUT_ERRORS 4, 4, 17; the largest residual of
              malformed lines and in_sof after 83 beats                   every flat block falls each pass to at most 2;
                                                                          both up-sampling stages saturate in frame 3, and
                                                                          its output differs from wide and from
                                                                          wrap-around arithmetic
random        frames of random height from 1 to 8 lines, 2 block rows     each frame runs its own set, the first at 1 pass
              in all, each after a random valid set, the last of the
              rightmost stripe, one short line, random reads
============  ==========================================================  ====================================================

Every run also checks that each status or match-vector read is answered in
IDLE, except the one read in the config run that is placed inside a frame on
purpose and must come back with the error bit. Every run reads all 240
match records back after its last frame.

The forced rows are made by a fixed-point iteration: the four lines of the
row are replaced by the candidate samples that the chosen offset reads,
until they no longer change. Row 0's candidates read lines 0 to 6 and row
2's read lines 6 to 11, so each row is solved alone and line 6, which
belongs to row 1, is left as it is. Frame 2 of the config run is forced the
same way, but its lines settle close to vertically flat, where phase 0 of
the reset taps gives the same samples as phase 1 and wins the tie, so only
part of its blocks keep the forced offset.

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
   (interface specification, Registers), so workload and paced load phase
   0 with (-4, 56, 20, -8) and set STRENGTH to 64. The clamp at the bottom
   shows only where line 4r+7 lies inside the frame, which is why the
   dv = +1.75 row is row 0 and not the last row of these short frames.

Residual saturation visibility
   The residual Src - D lies within 1023, so its sat12 never acts. A
   vertical up-sampling result beyond 2047 moves every estimate past the
   pixel clamp, so saturating it or not gives the same pixel. Only the
   horizontal stage's saturation reaches the output, through cancellation in
   the vertical filter. The config run therefore checks that the output of
   its frame 3 differs from both unsaturated and wrap-around arithmetic.

Coefficient values
   An error in a filter of the interpolator shows only where it changes the
   best two candidates of a block. The reset taps and the random sets never
   use some digits of its Booth multipliers, so the reset_input run loads
   tap 0 values of -100, -10 and -38, which take the last digit -2 and the
   digit +2 in the second and third place, and frame 2 of the config run
   matches at vertical phase 1, whose tap 3 of -2 is the digit -2 in the
   lowest place.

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
