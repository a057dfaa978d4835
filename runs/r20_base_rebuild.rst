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

Sign-off of the rebuild
-----------------------

A whole ``signoff run signoff/jaluit_sre.toml -j 6`` of r20 at 128cc35,
alone on the machine, took 40.7 minutes and ended::

  PASS  faults       4 of 4 items passed, 125 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jaluit_sre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check compared the figures with r18's in ``runs/signoff.csv``
at that commit. Of the 84 figures of its report, 83 equal r18's exactly,
setup +10.794 ps at SS, hold +10.833 ps at FF, 97.072 mW and 12.2 mV
among them. The other is the wall time of the RTL simulation (8.9 s in
r18, 13.6 s in r20). An earlier attempt beside a partial sign-off of the
patched layout ran out of memory, and a second one ended but its folder
was emptied by this run before its report was read.
