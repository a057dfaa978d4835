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
from the interface specification. Sign-off runs it with ``+test=revision
+metal_revision=0`` and ``+test=error_status`` as an extra bench, so both
count for coverage and mutants, but not in a release run. The sign-off of
the base layout alone runs ``+test=revision +metal_revision=0``. ``tests/bench/run --extra 2`` runs it outside
sign-off. A third run, ``+test=config_errors``, is left out of sign-off
(see CONFIG_ERRORS saturation below). The revision run expects base-layer
revision 5, the value of release 1.4, and takes about 60,000 cycles. It
reads REVISION

* in the first cycle after each of three resets (at power-up, with no frame
  open, and while the blocks of a frame leave). The read is offered from
  the falling edge after A+2 and must be taken at edge B+3, and neither port
  may move a beat in between,
* with no frame open, around two writes to REVISION and reads of its
  unmapped neighbours 0x014 and 0x017, with ACCESS_ERRORS read after them,
* between the beats of the last line of an 8-line frame, one beat every
  256 cycles, so that the reads meet the output of block row 0,
* as 8 reads sent with ``out_ready`` held low right after a reset, which
  the block must take before it holds ``in_ready`` low (the example of the
  interface specification).

Every response is compared in all 160 bits with its markers, and must fall
between output blocks. Reads in flight at a reset may be answered before
edge A+2 or not at all. The pixel beats of the whole frame are counted and
their frame markers checked. ``+metal_revision=N`` sets the expected metal
revision, which the run requires, and ``+seed=N`` the random output stalls (20% of cycles, up to 16
cycles long).

``make test-revision-bench`` (``tests/checks/revision/run.sh``) runs the
bench on the RTL and on five bad inputs, each of which it must fail:

==================  ===========================================================  ==========================
bad input           change                                                       reported
==================  ===========================================================  ==========================
expected_metal_1    ``+metal_revision=1`` against the RTL as it is               response for 0x015
metal_bit           RTL copy with ``METAL_REVISION`` 1, as in release 1.2.1      response for 0x015
base_layer          RTL copy with ``BASE_LAYER_REVISION`` 3, as in 1.2.1         response for 0x015
decode              RTL copy that decodes a read of 0x014 as REVISION            response for 0x014
write               RTL copy that takes a write to REVISION without an error     response for 0x013
==================  ===========================================================  ==========================

On the RTL of commit 669c0ef, ``make test-revision-bench`` ended with
``5 caught, 0 missed`` in 7.3 minutes, most of it in five builds.

ERROR_STATUS tests
~~~~~~~~~~~~~~~~~~

ERROR_STATUS is tested in two places. The REVISION testbench runs it with
``+test=error_status`` at the ports of the whole block, and a unit
testbench drives ``sre_config_regs`` alone for the cases that no port
sequence can reach. Sign-off runs the extra bench with both entries,
``+test=revision +metal_revision=0`` and ``+test=error_status``. The
revision run fails without the plusarg, and it fails on the RTL of
releases 1.2 to 1.4 whatever the plusarg says, because it expects
base-layer revision 6.

The error_status run computes every expected response itself. It follows
each beat that the block takes, in port order, and keeps the counters, the
shadow and active sets, the decoder state and the three status bits as the
interface specification gives them. It models the malformed cases that the
run sends (a pixel beat with no frame open, short and long lines,
``in_eof`` without ``in_eol`` and the frame height), and it stops with a
failure on an ``in_sof`` inside a frame, which it does not model. Every
pixel beat carries the address 0x016 with the write bit and ones in
[63:32], because the block decodes the address field of every beat and a
pixel beat must never clear a bit. Every read carries ones in its ignored
bits, so that a read that clears is seen. The run takes 253,327 cycles (5
to 7 s in the simulator), of which the two saturating floods take
131,000. The revision run takes 60,477.

=============================  ===================================================================  ==============================================================
step                           stimulus                                                             checks
=============================  ===================================================================  ==============================================================
power-up                       reset, with a read of 0x016 taken at B+3                             reads 0
reserved bits                  writes of 0xFFFFFFF8 and 0xFFFFFFFF with no bit set                  reads 0, and ACCESS_ERRORS stays 0
input error, access error      a pixel beat with no frame open, a write to FRAMES_DONE, reads of    each bit set alone. Writes of 0, of ones in [31:3] and of the
                               0x014 and 0x017                                                      other bits leave it, a write of 1 clears it
partial clear                  bits 0 and 2 set together                                            a clear of one bit, of 0x2 and of 0xFFFFFFFA leaves the others
at once                        for bits 0 and 2, on consecutive cycles: error then clear, clear     the outcomes of the table in the interface specification
                               then error, read then error, clear then read
input saturation               65,540 pixel beats with no frame open, one a cycle                   INPUT_ERRORS reads 0xFFFF, bit 0 is set again after a clear
access saturation              65,540 writes to FRAMES_DONE, one a cycle                            ACCESS_ERRORS reads 0xFFFF, bit 2 is set again after a clear
idle resets                    a reset with nothing offered, and resets with a read of 0x016, a     all bits and counters read 0, and the B+3 beat's error is set
                               pixel beat or a write to FRAMES_DONE taken at B+3
refused open                   a clear of bit 1, then at once an ``in_sof`` under STRENGTH 65,      bit 1 set alone, CONFIG_ERRORS 1, STRENGTH reloaded to 32,
                               then short lines and a match-record read, and a reset inside the     every bit clear after the reset
                               frame with all three bits set
refused open, then clear       an ``in_sof`` under PASSES 0 with bits 0 and 2 set, then at once a   reads 0x5, and 0 at B+3 of a reset inside the frame
                               clear of bit 1
frame                          an 8-line frame under STRENGTH 40 with a short line, a line of 86    a passing set sets no bit, every output beat arrives, and the
                               beats, match-record reads inside the frame, and a last line of 64    last beat's count of 2 sets bit 0
                               beats, one every 256 cycles, ended by ``in_eof`` alone, with reads
                               and clears between its beats while block row 0 leaves
long lines ended at once       after a reset, line 0 of 84 beats with ``in_eol`` on beat 83, a      INPUT_ERRORS 1 after line 0; after each later long line bit 0
                               clear of bit 0 and line 1 of 85 beats; the frame's last line of 84   is set again and INPUT_ERRORS counts it
                               beats ends with ``in_eof`` and ``in_eol`` on beat 83. Two more
                               frames open with a line of 85 beats after a clear of bit 0, and the
                               first of them ends on an 84-beat line with ``in_eof`` alone on beat
                               83
=============================  ===================================================================  ==============================================================

The testbench sees only the ports, but for the deposit of the
config_errors run below. For the at-once cases it checks that
each beat is taken at the port edge after the one before. That the decoder
takes them on consecutive cycles as well rests on the skid buffer being
empty beforehand, which the run ensures by waiting, and on the decoder
taking a beat in every cycle with no frame open.

CONFIG_ERRORS saturation
^^^^^^^^^^^^^^^^^^^^^^^^

CONFIG_ERRORS counts a refused set, and a set is checked only at a pixel
beat with ``in_sof`` that opens a frame. Each frame has at least one block
row, and the decoder takes no beat until its last block has left the
refiner, so a refused set costs about 23,600 cycles at the ports however
short the frame. Saturating the counter at the ports alone takes 65,535
such frames, about 1.55 billion cycles, or 11 to 13 hours at the 34,000
to 40,000 cycles a second that the simulator reaches on this bench.

The ``+test=config_errors`` run therefore deposits CONFIG_ERRORS at 0xFFFD
inside the block (``dut.u_config_regs.config_errors``) with no frame open,
after the power-up reset, and drives everything else at the ports. The
deposit is the only place where the bench reaches inside the design, so
it is compiled only with ``REVISION_TB_DEPOSIT`` defined. Sign-off's
benches must not reach inside the design, and sign-off's mutants check
runs the extra bench on a flattened netlist in which that name does not
exist, so the run is not among sign-off's entries. Run it with

::

   tests/bench/run --extra jaluit_sre_revision_tb --define REVISION_TB_DEPOSIT \
     --add-run +test=config_errors config_errors

``+config_start=H`` (hexadecimal) moves the deposit, and
``+config_start=0`` leaves it out and counts every refused set at the ports,
which needs no define but takes the 11 to 13 hours above. Every refused frame is a
single pixel beat with ``in_sof``, ``in_eol`` and ``in_eof`` (a short line
and a height of 1, so bit 0 is set as well), after a write of one of four
failing sets in turn (STRENGTH 65, PASSES 0, phase 2 summing to 63,
DOWN_COEF summing to 65).

=================================  ==================================================================  ================================================================
step                               stimulus                                                            checks
=================================  ==================================================================  ================================================================
power-up                           reset, with a read of CONFIG_ERRORS taken at B+3                    reads 0
deposit                            CONFIG_ERRORS set to 0xFFFD inside the block                        reads 0xFFFD, and ERROR_STATUS 0
count                              a clear of every bit, a failing set and a refused frame, twice      CONFIG_ERRORS reads 0xFFFE, then 0xFFFF, ERROR_STATUS 0x3 after
                                                                                                       each, and the failing register reloaded
saturated                          the same on the saturated counter, then clears of bit 1 and bit 0   CONFIG_ERRORS 0xFFFF, ERROR_STATUS 0x3, then 0x1 with the count
                                                                                                       kept, then 0
saturated, clear then open         a clear of bit 1, then at once a refused ``in_sof``                 bit 1 set, CONFIG_ERRORS 0xFFFF, PASSES reloaded
saturated, open then clear         a refused ``in_sof`` of an 83-beat line, then at once a clear of    bit 1 clear after the clear and after the frame's end, which sets
                                   bit 1                                                               bit 0 alone
saturated, passing open            a frame under STRENGTH 40                                           ERROR_STATUS 0x1, CONFIG_ERRORS 0xFFFF, STRENGTH 40
reset                              an access error, then a reset with a read of CONFIG_ERRORS at B+3   every counter and bit 0, STRENGTH 32
=================================  ==================================================================  ================================================================

Every frame's 960 output beats are counted and their frame markers
checked. The run takes 142,345 cycles, six frames of about 23,600, and
3.6 to 4.2 s in the simulator (``tests/bench/run`` as above and
``make test-error-status-bench``, on commit 669c0ef).

Unit testbench
^^^^^^^^^^^^^^

``tests/units/run_config_regs.sh`` (``make test-config-regs``) builds
``tests/units/config_regs_tb.sv`` with ``sre_config_regs`` and its clock
gates and tie cells, and runs it in under 10 s. ``--rtl-copy DIR`` takes an
RTL file from DIR where DIR holds one, and ``--build DIR`` moves the
build from ``build/units/config_regs``. A write clears in the cycle after
its take, and ``input_error_add`` acts in the cycle in which it is high.
The reload of a refused set follows ``frame_open`` by one cycle, which the
testbench takes from the RTL because the ports do not give it. In every
cycle without a take, the testbench offers a write of all ones to 0x016,
which must change nothing.

=================================  ====================================================================
test                               what it drives and checks
=================================  ====================================================================
input error meets its clear        ``input_error_add`` one cycle before, in and after the cycle of the
                                   clear reads back 0, 1 and 1. A count of 2 sets the bit.
config error meets its clear       ``frame_open`` under a refused set, placed the same way, reads
                                   back 0, 2 and 2. CONFIG_ERRORS counts 3 and STRENGTH is reloaded.
access error beside its clear      an access error followed at once by its clear, and the reverse
read meets an event                an event in the cycle in which a read takes its value is left to
                                   the next read, and a clear followed at once by a read reads 0
saturated CONFIG_ERRORS            65,540 refused opens, then bit 1 is set again after a clear, also
                                   when the open meets the clear
reset clears the bits              all three bits set, then a reset
=================================  ====================================================================

An access error can't meet its own clear in one cycle, even at unit
level, because the error and the clear are both decoded from the one
command in the command stage. The testbench prints this, and tests only
the two orders on consecutive cycles.

Damaged RTL
^^^^^^^^^^^

``make test-error-status-bench`` (``tests/checks/error_status/run.sh``)
runs both testbenches on the RTL as it is, where both must pass, and then
on one damaged copy of ``sre_config_regs`` for each row below. The
top-level testbench is built with ``REVISION_TB_DEPOSIT`` and runs the
config_errors run after sign-off's two entries. A copy is
caught when one testbench fails with the message in the last column. It
is part of ``ci-bench-tests``, and it took 30 minutes with
``ERROR_STATUS_JOBS=1`` (one build at a time), most of it in 18 builds of
the top-level testbench.

===================  ============================================================  ===========================================
copy                 change                                                        caught by
===================  ============================================================  ===========================================
clear_any_write      a write to 0x016 clears all three bits                        response for 0x016
clear_on_read        the clear ignores the write bit, so a read clears             response for 0x016
clear_without_take   the clear ignores the take                                    response for 0x016
saturated_no_set     a bit is set only while its counter is below 0xFFFF           unit, refused open on a saturated counter
no_reset             the reset leaves the bits                                     response for 0x016
read_access_error    a read of 0x016 is an access error                            response for 0x016, error bit
write_access_error   a write of 0x016 is an access error                           response for 0x013
bits_swapped         the read returns bits 0 and 2 swapped                         response for 0x016
clear_over_set       a clear wins over a set in the same cycle                     unit, input error meeting its clear
reserved_bits        bit 3 reads 1                                                 response for 0x016
answered_at_017      0x017 is decoded as ERROR_STATUS                              response for 0x017, error bit
count_of_one         a count of 2 leaves bit 0 clear                               response for 0x016
every_open           every frame open sets bit 1, under a passing set too          response for 0x016
===================  ============================================================  ===========================================

The last four copies fail the saturation of CONFIG_ERRORS, and are judged
on the message of the config_errors run alone, which is the only port run
that reaches a saturated CONFIG_ERRORS:

=========================  ======================================================  =====================================================
copy                       change                                                  caught by
=========================  ======================================================  =====================================================
config_saturated_no_set    bit 1 is set only while CONFIG_ERRORS is below 0xFFFF   config_errors run, response for 0x016
config_wraps               CONFIG_ERRORS wraps from 0xFFFF to 0                    config_errors run, response for 0x012
config_stops_short         CONFIG_ERRORS saturates at 0xFFFE                       config_errors run, response for 0x012
config_saturated_no_clear  a write of 1 keeps bit 1 while CONFIG_ERRORS is 0xFFFF  config_errors run, response for 0x016
=========================  ======================================================  =====================================================

The last run, ``ERROR_STATUS_JOBS=1 make test-error-status-bench`` on the
RTL of commit 669c0ef, ended with ``17 caught, 0 missed``. The top-level
testbench caught 16 copies (the error_status run 12, the config_errors run
14, the revision run 1) and the unit testbench 14. Only clear_over_set was
left to the unit testbench alone, as the interface specification expects.
The unit testbench catches the four copies of the saturated CONFIG_ERRORS
too: the config_errors run catches them at the ports as well, but none of
them is caught at the ports alone.

Not run
^^^^^^^

The extra bench runs on the RTL only, because sign-off builds it only
inside its coverage and mutants checks. No port sequence makes an event
meet the clear of its bit in one cycle, so set-over-clear is checked only
by the unit testbench. CONFIG_ERRORS is saturated at the ports only by the
config_errors run, from a deposit at 0xFFFD, because 65,535 frames are far
too long for a bench run, and that run is not part of sign-off. The
counting from 0 to 0xFFFD is left to the unit testbench. The error_status run does
not model the line limit or an ``in_sof`` inside a frame, so it sends
neither. It also sends no frame whose height is not a multiple of 4, so
the status bit is not checked at the ports for the line limit, an
``in_sof`` inside a frame or a height count in sign-off. The config_errors
run, outside sign-off, sends frames of height 1, which count their height.

Coverage
~~~~~~~~

The sign-off coverage check at commit 7286d09 found 1,201 of 1,206 lines
and 492 of 497 branches reached by the seven runs. The points left are not
reached by any of those runs. Since release 1.2.1 the ERROR_STATUS run of
the REVISION testbench saturates INPUT_ERRORS and ACCESS_ERRORS, and the
closing run's coverage figures include it; CONFIG_ERRORS saturates only in
the unit testbench and in the config_errors run, neither of which
sign-off runs.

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

On every landing, CI runs the testbench through sign-off with its coverage
and mutants checks, the flow through global placement, sign-off's early checks on the placed design, and an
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
LANES elaboration               the top is refused at LANES = 12 with stripe control's message and elaborates at 8 (``make test-lanes``, in CI)
==============================  ================================================================

The block is one level, so there is no flat timing across a hierarchy to
check. Small unit testbenches check single modules, such as the Booth
multiplier and the skid buffer, before they are used in the top.
