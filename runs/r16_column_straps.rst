r16: M5 straps taken off the slot column boundaries
====================================================

The layout of release 1.2 at 2c7dbf3 stopped after global routing with 35
gcell edges over capacity, the worst three tracks over. Most of them lay
at one slot column boundary that an M5 pair of the core grid stands beside.
This record follows the removal of those pairs and the run that checked
it.

What was run
------------

- t0: the trial of 2c7dbf3 in another build folder, to global routing,
  where the stop ended it. Its reports and logs were read, not rerun.
- t1 (r16t1 in runs/runs.csv): t0's layout routed past the stop, with the
  stop lifted in the working tree for this trial only, to GDS. Detailed
  routing left no violation. Sign-off's slack, electrical and clocks
  checks passed on it (setup +6.4 ps at SS, hold +10.9 ps at FF), and the
  views built from it passed ``make views-check`` 64 of 64.
- s1 (r16s in runs/runs.csv): ``make route`` and then ``make final`` at 8
  threads in an empty build folder, from a side branch that carried the
  change of 60c0e20 on the tree of 2c7dbf3, but for the wording of one
  comment in ``flow/scripts/column_straps.tcl``. The
  synthesized netlist is the same file as t0's (equal SHA-256).
- ``column_straps.tcl`` on t0's floorplan database with two columns files
  written for the purpose. One with no boundary that two columns share
  stopped with FLW-0941. One with a boundary at every pair took out 54
  pairs, and the connectivity check stopped on VDD (PSM-0069).
- The power grid connectivity of s1's routed database, in the layout tool.
- The flow's own static drop analysis of s1's and r14's final layouts at
  SS, as the final stage runs it, again with a voltage file per cell
  terminal, to find where the drop lies.
- ``signoff run signoff/jaluit_sre.toml --only power,ir --out
  build/signoff_ir -j 8`` on s1's final DEF. It ended SIGNOFF PARTIAL with
  both checks passed, and no other sign-off check ran, so s1's slacks are
  the flow's.

Cause
-----

t0's router report, at the worst edge::

  routed: 35 congested gcell edges left after routing the repaired netlist again, 3 tracks over at most
  violation type: Horizontal congestion
  	comment: capacity:21 usage:24 congestion:3
  	bbox = (131.6700, 57.5700) - (132.2400, 58.1400) on Layer -

27 of the 35 edges lie in the gcells at x = 131.67 to 132.24 um, between
y 39.9 and 73.5 um. The boundary between columns shared5 and shared6 is at
131.54 um, and the VSS strap of the M5 pair starts at 132.00 um, with the
VDD strap 0.192 um east of it. The pair drops a stack of V2, V3 and V4
onto every rail of its net, so M2 and M3 lose tracks in exactly the gcells
where the two register stacks of the boundary already block M2.

Fix
---

After the slot columns are set, ``flow/scripts/column_straps.tcl`` reads the
boundaries from the slot columns file and takes out each core M5 pair
within 0.6 um of a boundary that two columns share, with its vias from V2
to V5, over the core's height. The outer edges of the slot region are left
alone, because only one stack stands there. s1's floorplan log::

  column_straps: 110 M5 straps in the core grid
  column_straps: pair at x 132.000 to 132.312 um, y 2.14 to 148.52 um, boundary at 131.540 um
  column_straps: 9 pairs taken out with their vias, 20061 shapes, 92 M5 straps left
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The pairs at x 126.60, 148.20 and 169.80 um stand beside those at 132.00,
153.60 and 175.20 um, so the rails there are fed 16.2 um apart. The
specification (Power grid) estimates the drop that this adds.

Results
-------

s1's router report::

  routed: 18 congested gcell edges left after routing the repaired netlist again, 1 tracks over at most
  routed: 18 gcell edges, 1 tracks over at most, are left to detailed routing
  detail_routed: 0 violations left by detailed routing

Of the 18 edges, 14 lie at x 138.51 to 140.79 um, at the boundary between
shared7 and shared8 (140.18 um), 2.2 um from the nearest pair, and 2 at
x 142.50 um. These are the register stacks' own overflow (runs/r11_routing.rst),
which no strap takes part in. The other two are at (185.82, 106.02) and
(202.35, 110.01) um.

==================================================  ==============  ==============
figure                                              t0              s1
==================================================  ==============  ==============
M5 straps of the core grid (with the SRAM grids)    110 (180)       92 (162)
setup after the tree and its repair                 +15.6 ps        +15.9 ps
hold buffers of the tree step                       1,878           2,035
edges over after the repairs, first route           41              23
edges over at the stop (1, 2, 3 tracks)             35 (29, 5, 1)   18 (18, 0, 0)
setup at global routing                             +6.4 ps         +8.3 ps
hold at global routing                              +9.8 ps         +2.1 ps
detailed routing                                    not started     0 violations
hold before the final repair (sign-off extraction)  not run         +0.5 ps
setup, hold after it (the flow's extraction)        not run         +9.2, +9.4 ps
==================================================  ==============  ==============

The flow's drop analysis at SS, on its own power estimate, against r14's
final layout (t0 has none):

==================================================  ==============  ==============
figure                                              r14             s1
==================================================  ==============  ==============
power in the analysis                               417 mW          409 mW
worst drop on VDD                                   67.4 mV         149 mV
worst drop on VSS                                   65.2 mV         142 mV
mean drop on VDD over the slot region               17.5 mV         25.6 mV
mean drop on VDD outside it                         5.6 mV          5.6 mV
==================================================  ==============  ==============

s1's worst VDD terminal is at x 170.8 um, y 24.0 um, in the 16.2 um gap
between the pairs at 164.40 and 180.60 um. r14's worst is near it, at
x 168.8 um, y 27.8 um.

Sign-off's ir check, at TT on the workload's power (97.07 mW in s1)::

  PASS  ir           2 of 2 items passed, 667 s
  drop/VDD  1.737 % (at most 2), 12.2 mV at clkbuf_3_3__f_clock_trunk_net_3 (173.502, 55.35)
  drop/VSS  1.634 % (at most 2), 11.4 mV at clkbuf_leaf_12_clock_trunk_net_3 (151.038, 67.5)

r14 read 7.36 mV (1.05%) on VDD and 6.90 mV (0.99%) on VSS, at the
estimate register file. Both worst points of s1 lie in the gaps left by
the couples at 169.80 and 175.20 um and at 148.20 and 153.60 um.

The final stage's hold repair added 1,823 cells and routed them with no
violation. The setup and hold before and after it are read on sign-off's
extraction and on the flow's own, as the final stage prints them.

What failed or stays open
-------------------------

- Global routing still leaves 18 edges one track over, so zero overflow
  is not reached.
- Hold on s1's global routes is 2.1 ps, at the inputs of line-buffer bank
  3 (from ``u_packet_decoder.wr_data[15]``), under the 10 ps margin that
  the repair before it reached. t0 had 9.8 ps there. The cause was not
  traced.
- The grid without the nine pairs more than doubles the flow's worst drop
  on both rails, and sign-off's drop rises from 7.36 to 12.2 mV on VDD,
  within the 14 mV limit by 1.8 mV. The specification's estimate at the
  average current density (2.9 mV) understates it, because the slot region
  draws far more than the average. A grid whose pairs stand between the
  boundaries, or fewer pairs taken out with no two neighbours among them,
  was not tried.
- Sign-off's power and ir checks ran alone, so the power figure rests on
  the abstract SRAM views and is an estimate, as in every run.
