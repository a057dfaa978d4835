Trials for release 1.1
======================

Six trial layouts (t1 to t6, r13t1 to r13t6 in runs/runs.csv) judged the
power and size changes of release 1.1 at the clock tree and at global
routing before the closing run. Each
ran ``make gds`` at 8 threads in a worktree of its own, with its own build
folder, and stopped where the table says. None of them ran sign-off, so
their figures are the flow's own at SS on estimated wires, and no power
figure comes from them. Hold buffers are the counts that the repairs
printed (RSZ-0032), and cells exclude taps and end caps.

========  ==========================================  ==========  ==========  =====================  ==============================
trial     content                                     tree hold   cells at    global routing         end
                                                      buffers     global rt.  edges over (worst)
========  ==========================================  ==========  ==========  =====================  ==============================
r12       release 1.0, f78e57b                        2,030       113,214     21 (1 track)           routed, 0 violations
t1        SRAM clock gates on 8e8c8cd                 2,096       not read    19 (2 tracks)          stopped; past the stop, 644
                                                                                                     router violations
t3        71c59fe: gates, stored polarity in the      3,855       109,520     24 (2 tracks)          stopped at global routing
          interpolator and fusion, scan reorder
t4        t3 with timing-driven placement keeping     3,753       109,782     108 (3 tracks)         stopped at global routing
          none of its repair buffers
t5        ea669b0 with the fusion rows true and a     2,307       109,127     32 (2 tracks)          past the stop: 0 violations,
          stack phase trial in the slots                                                         GDS, 110,385 cells
t6        t5's placement with the SRAM gates fed      1,835       not run     not run                clock tree only
          higher where late
========  ==========================================  ==========  ==========  =====================  ==============================

t2 was stopped during placement once t3 held more of the changes.

SRAM clock gates
----------------

t1 put a clock gate in front of each of the nine SRAM clock pins and hung
each gate where release 1.0 had hung a macro clock buffer. The tree and
its repairs ran through, so the flow handles the gates. Global routing
left one edge two tracks over, and detailed routing, run past the stop in
the trial's worktree, left 644 violations, about 300 of them at the pins
of the estimate register file and the rest in the interpolator's shared
columns. No later trial showed violations at the register file pins, and
t5 routed clean, so this is taken as one of the router's unconverged runs
and not a fault of the gates.

Fed beside the nearest leaf, the gates clocked the macros late. In t5 at
FF the line-buffer banks were 32 to 40 ps and the other macros 16 to 19 ps
after the mean register arrival of 210 ps, where release 1.0's buffers had
been 17 to 23 ps and within 9 ps. Each SRAM input needs 50 ps of hold, so
t5 had 1.61 buffers in front of each SRAM input against 0.81 in r12. t6
timed each gate after hanging it and fed a gate more than 10 ps late from
one tree level higher, up to three times. On t5's placement the macro
clocks came to -26 to +10 ps at SS, the buffers in front of the SRAM inputs
to 0.76 an input, and the tree step's hold buffers to 1,835 against 2,307.

Stored polarity and hold
------------------------

t3 held the interpolator's and the fusion's stored polarity (synthesis
92,406 cells against 99,567 in t1). The tree step inserted 3,855 hold
buffers against 2,030 in r12. By the register that each buffer feeds, the
fusion's window rows took 1,426 (33 in r12), the interpolator's horizontal
planes 575 (none in r12) and the fusion's patch stores 238 (68). Each of
these moves is now a bare flip-flop to flip-flop wire, whose hold slack is
the clock-to-output delay less the skew and derate of the unshared clock
path, and the repair keeps 10 ps of margin. The window rows sit behind
eight gates of their own, and their 1,426 buffers nearly equal the 1,476
inverters that their polarity saved, so afbe614 keeps them true. In t5 the
planes took 25 hold buffers and the stores 230, so both stay inverted.

The scan reorder of 968304b took the hold buffers at scan inputs from 647
to 374 in the tree step of r12's own placement, in a run outside these
trials. In t3 the scan inputs of the fusion took 137 and those of the
interpolator 62 (248 and 189 in r12).

Placement repair
----------------

The timing-driven global placement keeps the buffers of its repair
passes. In r12 these were 7,391 cells, the largest share that the layout
adds. t4 kept none of them (``GPL_KEEP_OVERFLOW = 0``): global placement
ended with 91,122 cells against t3's 99,487, but the repairs after it
inserted 2,608 and 5,913 buffers against 185 and 1,924, and by global
routing t4 had 109,782 cells against t3's 109,520, with 108 edges over.
The setting was left out.

Global routing
--------------

Every trial that reached global routing ended with edges over at the
column boundaries of the interpolator's shared columns. In t5, 20 of the
32 edges lay in the gcells at x = 131.67 um, where the boundary between
columns shared5 and shared6 (131.54 um) meets the M5 strap pair at
132.06 um and its via stacks down to the rails. The M5 pitch of 5.4 um and
the column width of 4.32 um put a strap within 0.54 um of every fifth
boundary. t5 also tried a stack phase in the slot script that put the
boundary stacks of neighbouring columns on the same rows (it did so for
all 177 rows), and the overflow was no better, so it was dropped. Run
past the stop, t5's detailed routing left no violation, which is why the
stop now waits for an edge three tracks over (3582cea).

What stays open
---------------

- No trial reached zero overflow, and the cause named above is not
  removed.
- The trials did not run sign-off, so their slacks are the flow's and no
  power was measured. The closing run measures both.
