Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it and had only the requirements and the plan. They worked concrete
cases through it by reading, and nothing was run. Every finding below was
fixed in the plan, and the specification carries the fix.

The covering runs are the bench runs of the verification plan and the flow
runs recorded in runs/. The state column gives the result at commit
41cadd8, where all seven bench runs pass in sign-off's bench check and the
mutants check, and the trial records r04 and r06 in runs/ give the layout
figures. R4 is closed by a corrected plan: the specification now plans
100,000 synthesized cells and gives the measured size by unit
(runs/r11_size.rst), and the closing run r12 (commit f78e57b) has 99,734.
R7 is met at placement, and the port-register skew is recorded with the
first clock tree (runs/r07_route.rst). On the routed block the clocks check
of the closing run r12 passed, which holds the port registers within 42 ps
of the mean clock arrival (runs/r12_signoff.rst).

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
     - bench runs workload and paced
     - passes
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
     - passes
   * - R3
     - A flat block with input 500 and first estimate 520. With the residual
       taken as estimate minus input the estimate grew to 540, 580 and 660,
       and a residual upsampler clipped like a pixel filter zeroed every
       negative correction.
     - serious
     - The residual is the input minus the downsampled estimate. The
       residual filters are signed, round with an arithmetic shift, and
       saturate to signed 12 bits without a pixel clip.
     - bench run config (frames 1 and 3)
     - passes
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
       workload, size by unit in runs/r11_size.rst
     - closed: the specification plans 100,000 synthesized cells; r12 has
       99,734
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
     - passes
   * - R6
     - A phase written as (-4, 36, 36, -5), summing to 63, was rejected at
       ``in_sof`` but stayed in the shadow set, so a later valid strength
       change was rejected at every frame and the error count rose 60 times
       a second. A strength of 65 to 127 was not checked.
     - moderate
     - A rejected set reloads the shadow set from the active set and counts
       one error. A strength above 64 and a pass count of 0 are rejected
       the same way.
     - bench run config
     - passes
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
     - passes at placement
   * - R8
     - The bench bound of 128 cycles per block passed at 115 cycles while
       the schedule missed its slot deadline at 4K60 pacing, because a fast
       feed never exercises the pacing.
     - moderate
     - A paced run (one beat every 96 cycles, 8,800-cycle lines) asserts
       that ``in_ready`` is never low when a beat is offered inside a line.
     - bench run paced
     - passes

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
     - bench runs reset_input and config
     - passes
   * - S2
     - At LANES = 6 a slot is 128 cycles, and the 242 slots of a block row
       carry 240 blocks, so the sustained rate is above 128 cycles per block
       before the row turn-around is counted.
     - serious
     - 6 is removed from the choices. LANES is 8, with 12 as the only
       alternative.
     - bench run workload, trial synthesis record in runs/
     - passes
   * - S3
     - The leftmost and rightmost stripes have no neighbour for their 16
       overlap columns, which the plan left undefined, so the search and
       the filters of the edge blocks read undefined pixels.
     - moderate
     - The distributor fills the missing columns with the picture's edge
       pixel repeated, and the block treats every stripe the same.
     - bench runs reset_input (leftmost stripe) and random (rightmost
       stripe)
     - passes

Review of the specification
---------------------------

The specification, the interface specification and the integration notes
were reviewed against the requirements alone, by working cases through
them. The ten cases below were found, and the documents carry each fix.
SP4 rests on the four-state reset simulation (``scripts/reset_xsim.tcl``),
which passes at commit 8bb583d. SP5 and SP9 rest on the closing sign-off
run on the routed block (runs/r12_signoff.rst, commit f78e57b). Its hold
check passed in both modes at SS, TT and FF. Its IR check ran with the
power of the sustained workload and passed at 1.70% on VDD and 1.60% on
VSS. The first whole run, r10, had failed it at 2.55% on VSS
(runs/r11_power_grid.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - SP1
     - With a compositor buffer of eight 8K lines, beat 3 of the blocks of
       row r+1 could be written only after the panel readout of row r had
       passed line 7. ``out_ready`` then stayed low for about 20,000 cycles
       of row r+1, ``in_ready`` fell inside line 4r+14 from about beat 42 on,
       and the late row also starved the panel.
     - serious
     - The compositor holds two block rows (16 8K lines, double-buffered).
       The integration notes derive the longest ``out_ready`` low time per
       block row that the block tolerates at 4K60.
     - bench run paced, with ``out_ready`` low for 10,000 cycles in each
       block row that starts while lines still arrive
     - passes
   * - SP2
     - Reset, COEF_P1 written as 0, then ``in_sof``. The set failed, so the
       active set was kept and the shadow set reloaded from it, but no
       document gave the active set's reset value, so neither the read of
       COEF_P1 nor the frame's output could be predicted.
     - moderate
     - Both sets hold the reset values of the register table after reset.
     - bench run config, whose first frame refuses its set and runs with
       the reset set
     - passes
   * - SP3
     - COEF_P1 written as 0, then ``rst_n`` held low with no further write.
       The bank's clock gate was enabled only by the write strobe, so no
       edge reached it in reset, and a read after reset returned 0 instead
       of 0xFE1036FC.
     - moderate
     - Design rule in the specification: a bank with a reset behind a
       clock gate has the reset term in the gate's enable.
     - bench run registers, which writes every configuration register,
       resets and reads them back; bench run reset_output reads STRENGTH
       back after a reset
     - passes
   * - SP4
     - In a four-state simulation after reset, ``out_valid`` was 0 but the
       four output markers were unknown, because they counted as datapath
       bits qualified by a valid bit.
     - moderate
     - The output markers are reset with the port handshake registers.
     - four-state reset simulation
     - passes
   * - SP5
     - Only a 340 ps port delay was given. Used as a single value it also
       sets the hold arrival, while the neighbour's clock-to-Q (about 27 ps
       at FF) against a port register clocked up to 42 ps late leaves a
       negative hold slack that no check would see.
     - moderate
     - None beyond stating it. The locked limits already give a minimum
       input and output delay of 0 ps from the mean clock arrival, which is
       stricter than the neighbour's clock-to-Q, and port hold is checked
       with it at SS and FF.
     - sign-off hold check at SS and FF on the routed block
     - passes
   * - SP6
     - The division was given 96 cycles, but the record is due 30 cycles
       after its scoring slot because the fusion reads it at slot cycle 40.
       A 40-cycle divider would hand the fusion the record of the row above.
     - minor
     - The specification bounds the division at about 20 cycles.
     - every bench run with more than one block row, compared with the
       model
     - passes
   * - SP7
     - A line of 83 beats without ``in_eol`` whose next beat carries
       ``in_sof``, and a 2,161-line frame whose line 2160 ends with
       ``in_eof``. The long-line and line-limit rules drop those beats, and
       no rule said whether their markers still act, so the counts,
       ``out_eof`` and the drain could differ.
     - minor
     - ``in_sof`` and ``in_eof`` act on every pixel beat, dropped ones
       included, with the counts in the interface specification.
     - model tests (``in_eof`` on an extra beat), the decoder's line-limit
       unit testbench (``in_eof`` on line 2169), and bench run config
       (``in_sof`` after a line of 83 beats)
     - passes
   * - SP8
     - With no frame open and ``out_ready`` held low, reads sent back to
       back. "Up to 4 reads can wait" did not say when a read stops
       waiting, so ``in_ready`` could fall after 6 or after 8 accepted
       beats, and whether writes stall too was open.
     - minor
     - A read waits until its response enters the output skid buffer, no
       configuration beat is taken while 4 wait, and the interface
       specification gives the 8 accepted beats of this case.
     - bench run registers (back-to-back reads with ``out_ready`` low)
     - passes
   * - SP9
     - The 2% IR limit had no supply, corner or cell power, so it could not
       be turned into millivolts or checked against the grid.
     - minor
     - The specification gives the corner and supply of the IR run and the
       limit in millivolts, and takes the cell power from the first power
       run.
     - sign-off IR check with the first power run, recorded in runs/
     - passes: 1.70% on VDD, 1.60% on VSS (r12)
   * - SP10
     - If the trial synthesis at LANES = 8 came out over the cell budget,
       no smaller LANES was allowed, although 7 lanes would meet the
       128-cycle bound.
     - minor
     - None. The visiting order gives each phase pair 48/LANES whole
       cycles, so LANES must divide 48, and 8 stays unless the trial
       synthesis is far from the planned size.
     - trial synthesis record in runs/
     - recorded

Review of release 1.0
---------------------

Release 1.0 was reviewed against its closing layout r12 and by a build of
``make signoff`` in a fresh clone of 8e8c8cd with an empty build folder.
The four findings below are covered by the closing run of release 1.1,
r14 (commit a23d94b, runs/r14_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - finding
     - severity
     - fix
     - covered by
     - state
   * - RL1
     - The worst setup path at SS in r12 (``u_interpolator.vertical_taps[1][31]``
       to ``g_vertical[8].u_filter.upper_sum[2]``, +10.0 ps in the flow's
       final report) parts from its capture clock at the second level of
       the tree, so about 235 ps of each clock path is unshared and takes
       the 5% derate both ways. Its data path passes a Booth select decode
       with fanouts of 8 and 15.
     - minor
     - None in release 1.1. It adds no register clock gate, so the register
       tree is built as before and a tap column and its filter do not share
       a branch down to the leaves. In r14 the worst path at SS is in the
       refiner (``u_refiner.step[29]`` to
       ``u_refiner.u_dh_filter.lower_carry``, +12.2 ps). Its clocks also
       part at the second level of the tree, with 163 and 138 ps unshared,
       and its data path passes a decode with a fanout of 40. Release 1.3
       gives the vertical taps and filters a clock branch of their own
       (RN2).
     - worst setup path at SS of r14, read in sign-off's report
       (runs/r14_signoff.rst); r22, where the vertical paths share their
       clocks down to ``clock_vertical_root`` (runs/r22_signoff.rst)
     - closed
   * - RL2
     - ``flow/scripts/fastroute.tcl`` said that it keeps a quarter of M2 for
       pin access, and set 0.20.
     - minor
     - The comment gives a fifth (71c59fe), the setting is unchanged.
     - reading of the file
     - closed
   * - RL3
     - The global routing stop lets single-track edges through, and r12 has
       21 of them.
     - minor
     - None that removes them. The cause found in the trials is a column
       boundary of the interpolator's shared columns meeting an M5 strap
       pair (runs/r13_trials.rst). The stop had been moved to an edge three
       tracks over (3582cea) after trial t5 routed clean from edges two
       tracks over. It stops on an edge two tracks over again, because the
       closing runs r10, r12 and r14 ended global routing one track over at
       most, and trial t1 left 644 router violations from an edge two tracks
       over. The stop test expects the stop on an edge two tracks over.
     - global routing of r14: 9 single-track edges at one column
       boundary, which pass the stop at two tracks; the stop test
       (``tests/checks/route_stops``), which fails on the three-track stop
       (runs/r15_hold_ports.rst); r18, which passed the two-track stop
       with 18 single-track edges after the M5 pairs at the column
       boundaries were taken out (runs/r16_column_straps.rst)
     - closed
   * - RL4
     - ``make signoff`` in a fresh clone with an empty build folder took
       121 minutes and reproduced r12 exactly. That must stay true.
     - minor
     - The closing run of release 1.1 is built the same way.
     - r14, from a fresh clone of a23d94b with an empty build folder, in
       68 minutes, with the same record as the earlier build r14a
     - passes

Review of release 1.1
---------------------

Release 1.1 was reviewed against its closing layout r14. The five findings
below are covered by the closing run of release 1.2, r18 (commit 084fe05,
runs/r18_signoff.rst), and by the runs that each row names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - finding
     - severity
     - fix
     - covered by
     - state
   * - RM1
     - The worst setup path at SS in r14 (+12.2 ps) runs from
       ``u_refiner.step[29]`` through an OR2x6 with a fanout of 40 and six
       full adders to ``u_refiner.u_dh_filter.lower_carry``. Its clocks
       part at the second level of the tree, and the launch flop is
       clocked 48 ps after the capture flop.
     - minor
     - The selects of the refiner's downsampling and residual muxes are
       decoded from the next step and registered, 27 flip-flops that each
       drive at most 10 mux bits (e258838). No shared clock branch was
       built, because the path left the worst paths.
     - r18: the refiner is not among the worst setup paths at SS, which is
       again an interpolator path (vertical tap to vertical filter, +10.8
       ps) whose clocks part at the second level, as RL1 describes
     - closed
   * - RM2
     - The worst hold path at FF in r14 (``in_data[83]`` to
       ``u_in_skid.out_data[83]``, +6.8 ps) stayed below the flow's 10 ps
       hold margin.
     - minor
     - The flow's own extraction read the path 10.4 ps better than
       sign-off's, so the last hold repair never saw it. The last repair
       now times the routed layout on parasitics extracted as sign-off
       extracts them (f23d794).
     - h1 on r14's routed layout, +10.7 ps at FF (runs/r15_hold_ports.rst);
       r18, +10.8 ps at FF, with an SRAM write data input worst
     - closed
   * - RM3
     - The port timing moved from 1.0 to 1.1 inside the same budgets
       (``in_valid`` 25.9 ps more setup, ``out_valid`` 26.9 ps later at
       SS), and the cause was not traced.
     - minor
     - Traced on a rebuild of r12: the port registers' clock moved by
       -5.0 to +2.5 ps, and the data paths moved (hold buffers and a
       deeper buffer tree ahead of ``in_valid``'s register, a second load
       on ``out_valid``'s register). The integration notes say what the
       SoC must time again on the views of 1.2, which now read sign-off's
       extraction.
     - r15p and the port tables of runs/r15_hold_ports.rst; views of r18
       and their check
     - closed
   * - RM4
     - The global routing stop was loosened twice, and r14 ends one track
       over at most.
     - minor
     - The stop is at two tracks again (b752e4c), and the M5 pairs next
       to the slot column boundaries, where the edges two and three tracks
       over of the first trial of 1.2 gathered, are out of the grid
       (60c0e20). The static drop on VDD rose from 7.4 to 12.2 mV.
     - r16t0 (35 edges, three tracks over) and r16s; r18 (18 edges, one
       track over, no router violation)
     - closed
   * - RM5
     - A gated SRAM keeps its read data in cycles without access, so the
       testbench no longer shows a stale read as unknown.
     - minor
     - The specification's SRAM reads table shows that no unit uses read
       data later than the cycle after its read. An extra bench repeats
       the seven runs with SRAM models that drive random read data after
       an idle cycle (a29e829), and fails on a copy of the match array
       that takes its record from the memory a cycle late (a10c796).
     - r18's coverage and mutant checks, in which every run of the extra
       bench passed; ``make test-idle-read-data``
     - closed

Review of release 1.2
---------------------

Release 1.2 was reviewed against its closing layout r18. The four findings
below are covered by the closing run of release 1.2.1, r21 (commit
da657d1, runs/r21_signoff.rst), and the two that a metal revision could
not fix by the closing run of release 1.3, r22 (commit 8cfea4a,
runs/r22_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - finding
     - severity
     - fix
     - covered by
     - state
   * - RN1
     - The static drop on VDD is 12.2 mV (1.74%), 1.8 mV under its limit,
       at the gaps where neighbouring core M5 pairs were taken out.
     - minor
     - Release 1.3's base layers put a core M5 pair in every slot column,
       in the widest gap that its register stacks leave (specification,
       Straps over the slot columns). The planned pair in every second
       column was tried first and left 11.1 mV on one rail (r22t1,
       r22t2).
     - r22's ir check: 7.35 mV (1.05%) on VDD, 6.93 mV (0.99%) on VSS,
       within the 1.5% goal
     - closed
   * - RN2
     - The worst setup path at SS is again an interpolator vertical tap
       (``vertical_taps[3][25]`` to
       ``g_vertical[18].u_filter.upper_carry[0]``, +10.8 ps). Its launch
       flop is clocked 44.6 ps after the capture flop, and the clocks part
       at the second level of the tree (RL1).
     - minor
     - Release 1.3 hangs the 869 vertical tap and vertical filter
       registers on a branch of their own, ``clock_vertical``, whose
       root stands at the filters' centre, so that their clocks part only
       below it (specification, Clock tree).
     - r22: the worst vertical path reads +28.9 ps with 34.2 ps of
       reconvergence pessimism returned, the group's skew is 10.1 ps at
       SS and 10.3 ps at FF (``make check-clock``), and setup at SS is
       +28.0 ps on a match lane path (runs/r22_signoff.rst)
     - closed
   * - RN3
     - The worst hold path at FF ends on a write data input of a
       line-buffer SRAM, whose 50 ps hold requirement comes from the
       typical-only view.
     - minor
     - The integration notes tell the SoC to time every SRAM input again
       with the real memory's fast-corner views (Caveats).
     - doc/integration.rst
     - closed
   * - RN4
     - The access error flag of the ECO trial had no bench of its own and
       rested on the proofs alone.
     - minor
     - Every function of release 1.2.1 has a bench: the error status run
       of the REVISION testbench, a unit testbench of the register for
       what no port sequence reaches, and 13 damaged copies of the new
       logic, all caught.
     - r21's bench, coverage and mutant checks; ``make
       test-error-status-bench``
     - closed

Review of release 1.3
---------------------

Release 1.3 was reviewed against its constraints, hand-off views and
integration notes, by reading alone. Each finding was first run on a
rebuild of r22's layout (the same routed DEF as r22 by its sha256)
and then fixed in release 1.4, whose closing run is r23 (commit 2c19978,
runs/r23_signoff.rst). The second finding proved partly wrong on that
run, as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 18 7

   * - id
     - finding
     - severity
     - fix
     - covered by
     - state
   * - RP1
     - The SRAM masters' delays were derated by 0.90 and 1.10 at every
       corner, while the kit's cells move 1.38 and 0.78 times between TT
       and SS or FF, and their 50 ps setup and hold requirements carried
       no margin. With scales from the kit, r22's layout missed setup at
       SS by 70.7 ps (estimate register file read data to
       ``add_write_data``) and hold at FF by 0.3 ps (line-buffer bank 3
       write data).
     - major
     - The constraints scale the SRAM delays and checks by corner from
       the kit's own cells (specification, SRAM corner scales), the flow
       times and repairs with the wider pair, and a read clock gate whose
       read data are short of slack is fed higher in the tree.
     - r23's slack check; ``make report-sram-paths`` in r23's
       ``make signoff``; ``make test-sram-paths``
     - closed
   * - RP2
     - The shift mode held scan_en at 1, so the registers behind clock
       gates were said to be unconstrained and scan_en's transitions
       untimed in sign-off.
     - major
     - Partly wrong, as the run on r22's layout showed: sign-off's own
       timing clocked every register in the shift mode (22,409 of 22,409
       scan links timed), because its Liberty passes the clock through a
       gate whose test enable is held. The project's own sessions with
       the kit's Liberty left 31,327 endpoints unconstrained, and
       scan_en was timed in neither mode. The shift mode now leaves
       scan_en free, and the views check fails on any unconstrained
       endpoint.
     - sign-off timing runs on r22's layout before and after the change;
       ``make report-shift-links`` at SS, TT and FF in r23's ``make
       signoff``; ``make test-shift-links``; the dated correction in
       runs/r02_scan_enable.rst
     - closed
   * - RP3
     - The timing models gave the late clock-to-output alone, so a hold
       check at the SoC on ``out_*`` was optimistic by the early-late
       difference.
     - major
     - An early and a late model per corner, each held to flat timing on
       every port arc by ``make views-check``, which fails on a swapped
       pair.
     - views of r23 and their check; ``make test-views``
     - closed
   * - RP4
     - The M9 supply pins stood at 20.48 um, and the 301.32 um die is no
       multiple of it, so one SoC M9 grid could not meet abutted
       instances.
     - minor
     - The M9 pitch is a fifteenth of the die width, 20.088 um, with the
       pairs centred (specification, Supply pins at the SoC), and the
       views check fails unless the pins repeat at the die width.
     - r23's ir check; views check of r23
     - closed
   * - RP5
     - Synthesis of unchanged logic gave 2,689 more cells than release
       1.2, and the ECO stage's synthesis of a tie change 1,967 fewer
       than its base.
     - minor
     - The cause is the draw of synthesis, not the logic (specification,
       Synthesis spread); synthesis now keeps the best of four seeds.
     - r23's size check and size report
     - closed
