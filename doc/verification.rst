Verification
============

Jaluit-SRE is verified against a bit-exact reference model by a
self-checking top-level testbench. The model and the testbench are written
from the specification and the interface specification, not from the RTL,
and the RTL must match the model beat for beat. The results are recorded in
runs/ and in the README, and this plan quotes none.

Reference model
---------------

``model/jaluit_sre.py`` implements the arithmetic of the specification and
the frame, error and register rules of the interface specification. It
takes a stream of input beats with its resets and returns the expected
output beats and read responses. It models what is visible at the ports and
nothing of the schedule, so it has no notion of cycles.

``model/make_cases.py`` writes one set of files for each bench run into
``tests/cases/``, and those files are committed together with it. Each file
begins with a line holding its number of entries, followed by one entry per
line in hexadecimal.

===========  ======  ===============================================================
file         digits  fields
===========  ======  ===============================================================
NAME.in      32      [119:0] data, [120] eof, [121] eol, [122] sof, [123] cfg,
                     [124] reset_before, [125] gap_before, other bits 0
NAME.out     41      [159:0] pixel beat, [160] eof, [161] eol, [162] sof,
                     [163] segment_start
NAME.rsp     41      [159:0] response beat, [160] data_dont_care, [163] segment_start
===========  ======  ===============================================================

Before a beat with reset_before set, the testbench pulls ``rst_n`` low for
6 cycles and waits 4 more. Before a beat with gap_before set, it leaves
``in_valid`` low for the pacing gap. A response with data_dont_care set is
compared only in bits [10:0], which is how a read of a match-vector word
that was never written is checked.

The stream between two resets is a segment. Output received before a reset
must match a prefix of its segment's expected beats, and after the reset the
comparison restarts at the first beat of the next segment.

Testbench runs
--------------

The testbench runs once for each plusarg below, in this order. Sign-off
adds ``+period_ns=0.8417``. Each run finishes in a few seconds. Besides the
comparison with the model, every run fails on a failing RTL assertion.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - covers
   * - workload
     - One 16-line frame (4 block rows) of textured content, fed as fast as
       ``in_ready`` allows, with ``out_ready`` held high. Prints
       ``FIGURE cycles_per_block`` followed by the mean number of cycles
       between output blocks over whole block rows, which sign-off holds
       to the bound of 128.
     - sustained throughput, activity for power, R4, S2, SP6
   * - paced
     - One 16-line frame at 4K60 pacing (one beat every 96 cycles, 83 beats
       and 832 idle cycles a line). Asserts that ``in_ready`` is never low
       when a beat is offered inside a line.
     - R8, R4
   * - backpressure
     - One 8-line frame with random ``out_ready`` and random gaps in
       ``in_valid``.
     - output stalls
   * - reset_input
     - Reset in mid-line while the input streams. The stream then goes on
       mid-frame without ``in_sof`` (dropped and counted), followed by a
       fresh frame. A beat is offered in the first cycle after reset, and
       no transfer may take place while the logic is in reset.
     - R5, S1
   * - reset_output
     - Reset while output blocks leave under back-pressure, then a fresh
       frame.
     - R5
   * - config
     - Back-to-back frames with a coefficient change and a match-vector
       readback between them, reads of every register, a match-vector read
       inside a frame (error) and unmapped accesses.
     - R2
   * - reject
     - A coefficient set with a phase summing to 63, then a valid strength
       change alone, strengths 64 and 65, and a pass count of 0.
     - R6, SP2
   * - malformed
     - Short and long lines, ``in_sof`` inside a frame, ``in_eof`` without
       ``in_eol``, pixel beats with no frame open, and a frame height that
       is not a multiple of 4.
     - malformed input, S1
   * - heights
     - Frames of 1 and 7 lines, and the leftmost and rightmost stripes with
       their overlap columns filled with the edge pixel.
     - frame heights, S3
   * - edge_match
     - Content that forces the best match to dv = -1 and to dv = +1.75, on
       block 0 and on a later block.
     - R1
   * - refine
     - A flat block that converges to the input over 1 to 3 passes, and taps
       (127, -128, 127, -62) on a residual alternating between +1023 and
       -1023, which reaches the saturation.
     - R3
   * - random
     - Random configuration, content, ``in_valid`` and ``out_ready``.
     - general

Planned cases
~~~~~~~~~~~~~

These cases cover fixes of the design review and are not in the testbench
yet:

* a variant of the paced run with ``out_ready`` held low for 10,000 cycles
  once in every block row, below the tolerance of the integration notes,
  and the same check on ``in_ready`` (SP1),
* every configuration register written with a value other than its reset
  value, then a reset, then every register read back (SP3),
* with no frame open and ``out_ready`` held low, reads sent back to back,
  which must be accepted exactly 8 times before ``in_ready`` stays low and
  then answered in order (SP8),
* a line of 83 beats without ``in_eol`` followed by a beat with ``in_sof``,
  in the malformed run (SP7).

The line-limit cases of SP7 stay with the model tests and the decoder's
unit testbench, because a frame of more than 2,160 lines is far too long
for a bench run.

Assertions
----------

Two properties of the architecture cannot be seen at the ports, so the RTL
asserts them and a failing assertion fails the run:

* in ``sre_match_lane``, the best-two registers take each scored candidate
  in the cycle after its SAD is valid (the single-cycle compare-and-select
  loop),
* in ``sre_refiner``, a refinement pass writes an estimate word back at most
  16 cycles after reading it.

A multicycle or false path inside the clock would also need an assertion or
a proof. The plan has none.

Sign-off
--------

The sign-off configuration ``signoff/jaluit_sre.toml`` runs the testbench
on the RTL and on the netlists, the mutants, the coverage, equivalence of
the netlist with the RTL, and the timing, layout and power checks against
the locked limits. Mutants are run from the first landing whose testbench
passes, and coverage from RTL freeze on. A surviving mutant gets a better
test, and the design is never changed to remove one.

On every landing, CI runs the testbench through sign-off, the flow through
global placement, sign-off's early checks on the placed design, and an
equivalence check of the last netlist of that flow against the RTL.

Own checks
----------

Project scripts cover what sign-off does not measure. Each of them must be
seen to fail once on a bad input before it is trusted, and a check that
cannot run fails.

==============================  ================================================================
check                           what it holds
==============================  ================================================================
scan shift simulation           a pattern shifts through every one of the 16 chains, inverting at each stage
four-state reset simulation     no control output (``in_ready``, ``out_valid`` or an output marker) is unknown after reset
SLVT share                      at most 25% of cells are SLVT
floorplan and pins              utilization, outline, keep-outs, pin sides and order, macro orientation, chains and routing layers against the specification
slot placement                  every scripted register is in its planned slot in the routed database
clock skew                      port-register skew and insertion delay at the clock tree
clock gating                    the gated share of flip-flops (reported)
==============================  ================================================================

The block is one level, so there is no flat timing across a hierarchy to
check. Small unit testbenches check single modules, such as the Booth
multiplier and the skid buffer, before they are used in the top.
