Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete
cases through it by reading, and nothing was run. Every finding below was
fixed in the plan, and the specification carries the fix.

The covering runs are the bench runs of the verification plan and the flow
runs recorded in runs/. None of them has run yet, so every one is marked
planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A best match at dv = -1 or +1.75 made the fusion's matched patch tap
       line 4r-3 or 4r+7, outside the 9 lines that the schedule keeps, so
       the block read the next or a stale line and its output depended on
       the input timing.
     - serious
     - The matched patches clamp their vertical taps to window lines 4r-2 to
       4r+6, in the specification and the model.
     - bench run edge_match
     - planned
   * - R2
     - A 2160-line frame at full rate, a coefficient write, then the next
       ``in_sof``. The ``in_sof`` was taken while the last block rows were
       still in the datapath, so they ran with the next frame's settings,
       and a match-vector read between the frames returned a mix of two
       rows.
     - serious
     - After ``in_eof`` the decoder takes no beat until the frame's last
       block has left the refiner. A match-vector read inside a frame gets
       the error flag.
     - bench run config
     - planned
   * - R3
     - A flat block with input 500 and first estimate 520. With the residual
       taken as estimate minus input the estimate grew to 540, 580 and 660,
       and a residual upsampler clipped like a pixel filter zeroed every
       negative correction.
     - serious
     - The residual is the input minus the downsampled estimate. The
       residual filters are signed, round with an arithmetic shift, and
       saturate to signed 12 bits without a pixel clip.
     - bench run refine
     - planned
   * - R4
     - The unit estimates came to 49,500 cells after synthesis and about
       54,500 placed, above the planned 50,000, with hold buffers on every
       SRAM input. With whole-line release LANES = 6 needed 30,720 cycles per
       row against three line times (26,400), so LANES had no smaller step.
     - serious
     - Stripe control releases the oldest line beat by beat. LANES is set
       from the trial synthesis (8, with 12 as the alternative after case
       S2), and the hold and tree buffers are a row of the cell budget.
     - trial synthesis and placement record in runs/, bench runs paced and
       workload
     - planned
   * - R5
     - The synchronized reset is asserted at one edge, but a synchronously
       reset ``in_ready`` still holds 1 until the next, so a beat was taken
       while the logic was in reset. On release ``in_ready`` was still 0 in
       the first cycle out of reset.
     - serious
     - A three-stage synchronizer, with the port handshake registers reset
       from the second stage and the rest from the third. The interface
       specification gives the exact cycles.
     - bench runs reset_input and reset_output
     - planned
   * - R6
     - A phase written as (-4, 36, 36, -5), summing to 63, was rejected at
       ``in_sof`` but stayed in the shadow set, so a later valid strength
       change was rejected at every frame and the error count rose 60 times
       a second. A strength of 65 to 127 was not checked.
     - moderate
     - A rejected set reloads the shadow set from the active set and counts
       one error. A strength above 64 and a pass count of 0 are rejected
       the same way.
     - bench run reject
     - planned
   * - R7
     - A scan flip-flop at SS has a clock-to-QN of 77 to 100 ps and a setup
       of 20 to 30 ps, so a stage has about 650 ps of logic, not the planned
       700. Port registers on a mix of gated and ungated branches could miss
       the port skew bound of sign-off.
     - moderate
     - Stages are cut to about 640 ps of logic. The port registers are
       ungated and sit on one balanced branch of the tree.
     - trial synthesis and placement record in runs/ (worst paths at SS),
       port-register skew check at the first clock tree
     - planned
   * - R8
     - The bench bound of 128 cycles per block passed at 115 cycles while
       the schedule missed its slot deadline at 4K60 pacing, because a fast
       feed never exercises the pacing.
     - moderate
     - A paced run (one beat every 96 cycles, 8,800-cycle lines) asserts
       that ``in_ready`` is never low when a beat is offered inside a line.
     - bench run paced
     - planned

Second review
-------------

A second review of the corrected plan found three more cases. Their fixes
are in the interface specification (frames and malformed input), the
specification (choice of LANES) and the integration notes (stripes).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - Pixel beats with no frame open, such as the rest of a frame after a
       reset, had no defined handling, and a stray ``in_eof`` with no frame
       open could hang the input.
     - serious
     - With no frame open, a pixel beat without ``in_sof`` is dropped with
       its markers and counted as an input error.
     - bench runs reset_input and malformed
     - planned
   * - S2
     - At LANES = 6 a slot is 128 cycles, and the 242 slots of a block row
       carry 240 blocks, so the sustained rate is above 128 cycles per block
       before the row turn-around is counted.
     - serious
     - 6 is removed from the choices. LANES is 8, with 12 as the only
       alternative.
     - bench run workload, trial synthesis record in runs/
     - planned
   * - S3
     - The leftmost and rightmost stripes have no neighbour for their 16
       overlap columns, which the plan left undefined, so the search and
       the filters of the edge blocks read undefined pixels.
     - moderate
     - The distributor fills the missing columns with the picture's edge
       pixel repeated, and the block treats every stripe the same.
     - bench run heights
     - planned
