r12: closing sign-off of the routed block
=========================================

This run takes the block from a fresh clone with an empty build folder
through synthesis, layout and GDS to the whole sign-off run, the project's
checks and the clock check, at one commit. It carries the closure changes
of the r11 records: M8 and M9 straps that span the core
(runs/r11_power_grid.rst), the crossing entry of scan shift dropped
(runs/r11_crossings.rst) and the routing stop that leaves single-track
edges to detailed routing (runs/r11_routing.rst).

What was run
------------

Two runs were made on this layout:

- c3, at 7c45be9, with ``make signoff SIGNOFF_ARGS="-j 6 --record"``. It
  ended SIGNOFF FAIL on ``ir`` alone.
- r12, at f78e57b. Its first ``make signoff``, with ``--record --release``,
  built the layout and GDS, and its sign-off command stopped at once,
  because a run that writes the record cannot also compare with it. The
  same command with ``--record`` alone then ran in that clone, where every
  stage was up to date. It ended SIGNOFF PASS.

Each run began in a fresh clone with an empty build folder, and every
layout stage used 8 threads. c3 passed every check but ``ir``: both rails
were within 2%, and the check failed because ``signoff/pending`` still held
the r10 row, which no longer matched a failure. f78e57b empties
``signoff/pending`` and changes nothing else that a stage or a check
reads, the views' makefile and the documents aside. Its GDS, DEF and SPEF are byte for
byte those of c3. c3's clone had no locked limits beside it (lock N/A), and
r12's had, so its lock check compared them and passed. The r12 sign-off command took 91 minutes, part of it
beside a CI dry run, the views and a release run that was stopped to free
memory.

==========================  ==========  ===========
stage (c3)                  time        peak memory
==========================  ==========  ===========
synthesis                   0:20        0.4 GB
floorplan                   0:16        1.0 GB
global placement            0:45        1.4 GB
detailed placement and
SLVT recovery               7:50        1.6 GB
clock tree and repair       0:53        2.3 GB
global routing and repair   0:46        2.1 GB
detailed routing            1:26        2.6 GB
final: hold repair, SLVT
recovery, extraction        8:03        2.5 GB
GDS merge                   0:29        1.0 GB
sign-off command, -j 6      76:00
==========================  ==========  ===========

Layout
------

::

  [INFO CTS-0901]  Latency 319.6 - 334.5 ps, skew 14.8 ps, largest slew at a register 39.7 ps, wire 46562 um
  scan_reorder: 16 chains follow their clock leaves, links between two leaves 18375 before and 1415 after
  routed: 21 gcell edges one track over are left to detailed routing
  detail_routed: 0 violations left by detailed routing
  eco: 773 cells added, hold slack -5.4 ps to 11.9 ps, setup slack 10.5 ps to 10.5 ps
  vt_recovery: slack from 35 ps, 3039 of 8494 swapped to LVT, worst slack 10.0 ps

================================  ===================================
figure                            r12
================================  ===================================
cells in the routed layout        113,987 (99,734 from synthesis)
hold buffers                      4,130 (2,030 after the tree, 1,320
                                  after global routing, 773 on the
                                  extracted layout)
SLVT share                        11.71%
cell and macro area               24,408 um2, 56.5% of the core
global routing                    21 edges one track over, none two
die                               301.32 x 150.66 um
================================  ===================================

Sign-off
--------

================================  ===================================
figure (sign-off)                 r12
================================  ===================================
setup slack, func, SS / TT / FF   +13.3 / +181.7 / +248.3 ps
hold slack, func, SS / TT / FF    +31.1 / +19.2 / +9.9 ps
setup slack, shift, SS            +372.7 ps
clock skew; port registers        30.5 ps; 8.7 ps
clock latency, SS                 315.0 ps
power, TT, sustained workload     118.4 mW (51.9 mW in the SRAMs)
static IR drop, VDD / VSS         11.9 mV, 1.70% / 11.2 mV, 1.60%
DRC; router violations            0; 0
LVS                               passes (SRAMs as LEF black boxes)
equivalence, gate simulation      pass
bench, coverage, mutants          96.82 cycles per block; 99.6% of
                                  lines, 99.0% of branches; 100%
faults                            3 of 3 caught
================================  ===================================

The last lines of c3::

  FAIL  ir           2 of 3 items passed, 2979 s
          fail pending/*: nothing fails under the pending row jaluit_sre:ir: remove the row
  SIGNOFF FAIL jaluit_sre (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, record

and of r12::

  PASS  ir           2 of 2 items passed, 4048 s
  PASS  faults       3 of 3 items passed, 313 s
  SIGNOFF PASS jaluit_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release run
-----------

After r12, ``signoff run signoff/jaluit_sre.toml -j 8 --release --out
build/signoff_release`` ran in r12's clone on the same layout, with
``runs/signoff.csv`` holding r12's record and ``signoff/pending`` empty. It
took 62 minutes and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       3 of 3 items passed, 277 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A first release run, started beside r12, was stopped after 14 minutes
because the two runs together came within 8 GB of the machine's memory.

Project checks
--------------

The project's checks ran on the routed DEF in the same ``make signoff``
and all passed: floorplan, pins and routing layers (65 items), SLVT share
(11.71%), clock gating, slots (12,387 of 12,387 registers in place), the
four-state reset simulation and the scan shift through all 16 chains
(22,383 flip-flops). The clock check on the extracted wires gave, in ps::

  check_clock_tree: SS: period 841.7 ps, mean register arrival 342.0 ps late, 292.2 ps early
  check_clock_tree: registers         22383      277.8      358.4       32.5        +16.4
  check_clock_tree: macros                7      301.8      365.7       17.0        +23.7
  check_clock_tree: ports               594      280.6      349.0       19.3        -12.3
  check_clock_tree: FF: period 841.7 ps, mean register arrival 204.0 ps late, 176.3 ps early
  check_clock_tree: registers         22383      167.4      215.4       21.7        +11.4
  check_clock_tree: macros                7      182.7      224.2       14.5        +20.3
  check_clock_tree: ports               594      168.9      208.5       12.4         -7.9

Hand-off views
--------------

``make views`` and ``make views-check`` ran on this layout. In c3's clone
the check first failed 63 of 64 on a manifest that its own timing sessions
had removed (fixed in 7fe6ded); ``make views`` wrote it again, and the
check then passed 64 of 64. In r12's clone, at a commit with the fix,
the views took 8 minutes and their check 9 minutes beside the sign-off run,
and the check passed 64 of 64 at once. Its timing and constraints tables
equal those of c3's clone.

Not run or open
---------------

- Global routing leaves 21 single-track edges, which the flow's stop now
  allows (runs/r11_routing.rst).
- The line-buffer SRAM clocks arrive 20 to 24 ps after the mean register
  arrival (runs/r11_clock_hold.rst).
- Every figure on an SRAM path rests on the SRAMs' typical-only views, and
  LVS takes the SRAMs as black boxes.
- The pictures ``r12_place.png`` and ``r12_final.png`` were drawn in c3's
  clone, whose layout is the same, by the picture rules of ``make place``
  and ``make final``; ``make signoff`` does not draw them.
