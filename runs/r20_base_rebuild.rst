r20: rebuild of release 1.2
===========================

Release 1.2.1 patches release 1.2's routed layout, so its base must be
r18's layout exactly. r20 rebuilt release 1.2 in a fresh clone at 128cc35,
whose commits after 084fe05 change only documents, runs/ and the views
scripts, with an empty build folder, by ``make gds`` at 8 threads. It took
11 minutes 11 seconds from synthesis to GDS.

==================================  ===============================================  ==========
file                                r20 against r18                                  result
==================================  ===============================================  ==========
synthesized netlist                 byte for byte                                    equal
routed DEF (``6_final.def``)        sha256 0d7ec4f7...a101fd8421, 264,814            equal
                                    components, 120,753 nets, 1,346,788 vias
final netlist and SPEF              byte for byte                                    equal
flow's final report (6_finish.rpt)  byte for byte, worst slack 9.24 ps               equal
GDS                                 layer by layer, all 40 layers                    equal
==================================  ===============================================  ==========

The GDS files differ only in bytes of their header, and
``scripts/compare_gds_layers.py`` finds every layer of every cell and every
instance the same. A synthesis of release 1.2's RTL from a copy in another
folder gave the same netlist byte for byte, so the base that release
1.2.1's build restores in ``build/base/rtl`` synthesizes as r18's did.

The closing run of release 1.2.1, r21, rebuilt the base once more from the
restored RTL at da657d1, and ``make check-base`` found the same checksum
and counts (runs/r21_signoff.rst).

Not run
-------

A whole sign-off of r20 at 128cc35 was started twice and killed both
times by the machine's out-of-memory handler, once beside a partial
sign-off of the patched layout and once beside the faults check, after
these checks had passed: lock, placement, size, structure, design, grid,
crossings, equiv, lvs, bench, power and rtl. Its figures were therefore
not compared with r18's record, and the comparison rests on the files
above.
