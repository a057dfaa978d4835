Release notes
=============

Release 1.0
-----------

Release 1.0 of Jaluit-SRE is the layout and views of the closing run r12
at commit f78e57b, with the documents that record it. It hands the block to
chip integration as one hardened macro of 301.32 x 150.66 um on ASAP7 at
1.188 GHz, for the four instances of the television SoC. The RTL is frozen
as of commit 84074ef.

The layout of the release is the closing run r12 at commit f78e57b, built
from a fresh clone with an empty build folder through synthesis, layout,
GDS and the whole sign-off run. The hand-off views were written from that
layout by ``make views`` in the same clone, and ``make views-check`` held
them to it. r12 ended SIGNOFF PASS with 29 checks passed and
``signoff/pending`` empty, so the block is signed off. The release run,
``signoff run --release`` on the same layout, compared its figures with
r12's record and ended SIGNOFF PASS with 30 checks passed
(runs/r12_signoff.rst).

Targets
~~~~~~~

Figures are from r12 (f78e57b) unless the row says otherwise.

=============================================  ===================================  =========================================
target                                         specification                        r12
=============================================  ===================================  =========================================
sustained throughput                           at most 128 cycles per block         96.82
setup at SS, extracted, 5% OCV                 met                                  +13.3 ps
hold at SS, TT and FF                          met                                  +31.1, +19.2 and +9.9 ps
port registers against the mean arrival        within 42 ps                         8.7 ps
static IR drop on each rail, TT                at most 2% (14 mV)                   1.70% on VDD, 1.60% on VSS
power, TT, sustained workload                  recorded                             118.4 mW, 51.9 mW of it in the SRAMs
synthesized cells                              planned 100,000                      99,734 (98,520 in sign-off's count)
routed cells                                   no limit                             113,987
SLVT share                                     at most 25%                          11.71%
die                                            at most 45,400 um2, 2:1              301.32 x 150.66 um (45,397 um2)
DRC, router violations                         none                                 0, 0
LVS                                            passes                               passes, SRAMs as black boxes
equivalence of the routed netlist to the RTL   proved                               proved
coverage                                       90% of lines and branches            99.6% and 99.0%
mutants                                        26 of 30 and 14 of 20 caught         100%
=============================================  ===================================  =========================================

Closed since r10
~~~~~~~~~~~~~~~~

- Static IR drop: the M8 and M9 straps now span the core with a pair near
  each edge, and the drop fell from 2.55% to 1.70% (runs/r11_power_grid.rst).
- Crossings: the reset entry of scan shift, which sign-off does not
  search, was dropped, and the check passes in the whole run
  (runs/r11_crossings.rst).
- Size: the specification plans 100,000 synthesized cells and gives the
  measured size by unit, with the first estimate kept beside it
  (runs/r11_size.rst).
- Hand-off views: constraints of both modes, an LVS netlist, the slot map
  with its script, a manifest with checksums, and a check of every view
  against the layout, in doc/integration.rst.
- Sign-off faults: a slot register moved, two pins swapped and a scan link
  cut are each caught by the project's checks.

Open
~~~~

- Global routing leaves 21 gcell edges one track over in the
  interpolator's shared columns. Detailed routing clears them, and the
  flow's stop allows them (runs/r11_routing.rst).
- The line-buffer SRAM clocks arrive 20 to 24 ps after the mean register
  arrival (runs/r11_clock_hold.rst).
- Hold at FF keeps 9.9 ps, below the flow's own repair margin of 10 ps.

Not run
~~~~~~~

- The SRAMs have only typical views and no layout. Every figure on an SRAM
  path is an estimate, and LVS takes the SRAMs as black boxes.
- No timing of the four instances at the SoC level has been run. The views
  check compares each timing model with flat timing of the block alone.
- Current density is not judged, because the kit gives no limit.
