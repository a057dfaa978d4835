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
                     [124] reset_before, [125] gap_before, [126] hold_output,
                     other bits 0
NAME.out     41      [159:0] pixel beat, [160] eof, [161] eol, [162] sof,
                     [163] segment_start
NAME.rsp     41      [159:0] response beat, [160] data_dont_care, [163] segment_start
===========  ======  ===============================================================

Before a beat with reset_before set, the testbench waits until every
response of the segment has left, then pulls ``rst_n`` low for 6 cycles and
waits 4 more. Before a beat with gap_before set, it leaves ``in_valid`` low
for the pacing gap. From a beat with hold_output set, it holds ``out_ready``
low and offers the following reads back to back. Once ``in_ready`` has
stayed low for 256 cycles it checks that exactly 8 beats were taken (the
example of the interface specification) and releases ``out_ready``. A
response with data_dont_care set is compared only in bits [10:0], which is
how a read of a match-vector word that was never written is checked.

The stream between two resets is a segment. Output received before a reset
must match a prefix of its segment's expected beats, and after the reset the
comparison restarts at the first beat of the next segment.

Testbench runs
--------------

The testbench runs once for each plusarg below, in this order. Sign-off
adds ``+period_ns=0.8417``. Besides the comparison with the model, every run
fails on a failing RTL assertion. A frame holds at least one block row of
about 23,500 cycles, however few its lines, so each frame serves several
checks. All runs together must stay well under the 40 s budget of the
sign-off testbench check, and the generator fails when its cycle estimate
for all runs exceeds 510,000. After the last frame of every run that has
frames, all 240 match records are read back, because a search error that
the fusion hides still shows in a record.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - covers
   * - workload
     - One 12-line frame (3 block rows), fed as fast as ``in_ready`` allows,
       with ``out_ready`` held high. Block rows 0 and 2 are rewritten so that
       the best match of every block lies at dv = +1.75 (row 0) and
       dv = -1 (row 2), with COEF_P0 and STRENGTH set so that the window
       clamp of the matched patches changes the output. Prints
       ``FIGURE cycles_per_block`` followed by the mean number of cycles
       between output blocks over whole block rows, which sign-off holds to
       the bound of 128.
     - sustained throughput, activity for power, R1, R4, S2, SP6
   * - paced
     - One 15-line frame with forced rows like the workload's, at 4K60
       pacing (one beat every 96 cycles, 83 beats and 832 idle cycles a
       line). Line 12 is the first to take the line-buffer slot of an
       earlier line, and lines 13 and 14 take slots that block row 1
       releases while it runs. In every block row that starts while pixel
       beats still arrive, ``out_ready`` is held low for 10,000 cycles
       after the row's first beat, below the 11,000 cycles that the
       integration notes allow. Asserts that ``in_ready`` is never low when
       a beat is offered inside a line.
     - R8, R4, R1, SP1
   * - reset_input
     - Reset at beat 40 of line 7 of a frame fed at full rate, just after
       block row 0 can start. The rest of that frame follows without
       ``in_sof`` (dropped and counted), then a 1-line frame of noise in
       the leftmost stripe, with its overlap columns filled with the edge
       pixel, under taps 0 of -100, -10 and -38 in phases 0, 1 and 3. A
       single line has no vertical detail, so the best matches fall at
       phase 0 and spread over the horizontal offsets. A beat is offered in
       the first cycle after reset, and no transfer may take place while
       the logic is in reset.
     - R5, S1, S3, frame heights
   * - reset_output
     - Reset while the blocks of a 4-line frame leave under back-pressure,
       then a fresh frame and a read of STRENGTH, which must be back at its
       reset value.
     - R5, SP3
   * - registers
     - No frame. Reads of every register at reset, unmapped reads, writes to
       read-only and unmapped addresses, and a write of every configuration
       register with a value other than its reset value, with ignored bits
       set and markers on the configuration beats. Each register is read
       back, then a reset follows with no further write, and every register
       is read again as the first reads after the reset, with ``out_ready``
       held low (hold_output).
     - SP3, SP8, access errors
   * - config
     - Six frames at full rate. Frame 1 refuses a set whose phase 2 sums to
       63 (a strength and a down-sampling set written with it) and runs with
       the reset set on a picture with flat blocks of 500, which converge to
       the input. A match-vector readback follows. Frame 2 takes a valid
       strength change alone, with a match-vector read inside it (error)
       and a write of COEF_P2, on a picture whose blocks match at
       dv = +0.25, dh = -5.5. Frame 3 runs taps (127, -128, 127, -62) in
       phases 1 and 3 at 3 passes on noise and a checkerboard, which drives
       the residual up-sampling into saturation. Frames 4 to 6 refuse
       strength 65, a pass count of 0 and DOWN_COEF summing to 65. Frames 3
       to 6 carry malformed lines: short, long and one-beat lines, the
       first line of frame 4 a single beat with ``in_sof`` and ``in_eol``,
       ``in_sof`` in mid-line, ``in_sof`` after a line of 83 beats without
       ``in_eol``, ``in_eof`` without ``in_eol`` on a short and on a long
       line, and heights of 3 and 2. Pixel beats with no frame open come
       first.
     - R2, R3, R6, SP2, SP7, malformed input, S1
   * - random
     - Frames of random height, 2 block rows in all, each after a random
       valid set (the first at 1 pass), the last of the rightmost stripe,
       with one short line and random reads. ``in_valid`` has random gaps
       (30% of beats) and ``out_ready`` random stalls (20% of cycles, up to
       32 cycles long).
     - output stalls, S3, general

The line-limit cases of SP7 stay with the model tests and the decoder's
unit testbench, because a frame of more than 2,160 lines is far too long
for a bench run. The stall of the paced run can be changed with
``+row_stall=N`` (cycles, 0 for none) to probe the tolerance.

Idle SRAM read data
~~~~~~~~~~~~~~~~~~~

Every SRAM clock is gated by the access, so the SRAM models keep their read
data through idle cycles, and a reader that took the data later than the
cycle after its read would still pass the runs above. The sign-off
configuration therefore builds the testbench a second time, as an extra
bench, with ``RANDOM_IDLE_READ_DATA`` defined. Each model in ``views/`` then
instantiates ``idle_read_data`` (``tests/bench/idle_read_data.v``), which
drives random read data from a quarter period after the first clock edge
that the gated macro misses until its next access. Without the define the
models are the release models. All seven runs are repeated with these
models and must pass, which holds the rule of the specification that no
unit uses SRAM read data later than the cycle after its read (see its
section SRAM reads).

Note that sign-off builds an extra bench only inside its coverage and
mutants checks, where every run must pass with no mutant on, and leaves it
out at a release. You can run it alone with ``tests/bench/run --extra 1``.
Its bad-input test, ``make test-idle-read-data``, runs it on the RTL as it
is, where all seven runs must pass, and on a copy of the match array in
which the fusion takes its match record straight from the memory, in the
second cycle after the read. The workload run must then fail on a pixel
beat. With the release models the same copy passes all seven runs, so the
testbench alone does not see that fault.

REVISION bench
~~~~~~~~~~~~~~

No locked case reads 0x015, so the REVISION register has a testbench of its
own, ``jaluit_sre_revision_tb`` in ``tests/bench/revision_tb.sv``, written
from the interface specification. Sign-off runs it with ``+test=revision`` as
an extra bench, so it counts for coverage and mutants, but not in a release
run. ``tests/bench/run --extra 2`` runs it outside
sign-off. The run takes about 60,000 cycles, and it reads REVISION

* in the first cycle after each of three resets (at power-up, with no frame
  open, and while the blocks of a frame leave). The read is offered from
  the falling edge after A+2 and must be taken at edge B+3, and neither port
  may move a beat in between,
* with no frame open, around two writes to REVISION and reads of its
  unmapped neighbours 0x014 and 0x016, with ACCESS_ERRORS read after them,
* between the beats of the last line of an 8-line frame, one beat every
  256 cycles, so that the reads meet the output of block row 0,
* as 8 reads sent with ``out_ready`` held low right after a reset, which
  the block must take before it holds ``in_ready`` low (the example of the
  interface specification).

Every response is compared in all 160 bits with its markers, and must fall
between output blocks. Reads in flight at a reset may be answered before
edge A+2 or not at all. The pixel beats of the whole frame are counted and
their frame markers checked. ``+metal_revision=N`` sets the expected metal
revision, and ``+seed=N`` the random output stalls (20% of cycles, up to 16
cycles long).

``make test-revision-bench`` (``tests/checks/revision/run.sh``) runs the
bench on the RTL and on four bad inputs, each of which it must fail:

==================  ===========================================================  ==========================
bad input           change                                                       reported
==================  ===========================================================  ==========================
expected_metal_1    ``+metal_revision=1`` against the RTL as it is               response for 0x015
metal_bit           RTL copy with ``METAL_REVISION`` 1, as an ECO would set it   response for 0x015
decode              RTL copy that decodes a read of 0x014 as REVISION            response for 0x014
write               RTL copy that takes a write to REVISION without an error     response for 0x013
==================  ===========================================================  ==========================

Coverage
~~~~~~~~

The sign-off coverage check at commit 7286d09 found 1,201 of 1,206 lines
and 492 of 497 branches reached by the seven runs. The points left are not
reached by any bench run:

==============================================  ================================================================
point                                           reason
==============================================  ================================================================
saturation of INPUT_ERRORS, CONFIG_ERRORS and   needs 65,535 counted errors; the model tests check the saturation
ACCESS_ERRORS (``sre_config_regs``)
line 2160 and later (``sre_packet_decoder``)    needs a frame of 540 block rows; the decoder's unit testbench covers it
excluded first candidate (``sre_match_lane``)   the first candidate that a lane scores for a block has dv = -1 and
                                                phase 0, which is never excluded, so no input reaches the branch
==============================================  ================================================================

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
