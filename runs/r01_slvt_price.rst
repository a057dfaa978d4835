r01: SLVT price in synthesis
============================

The first synthesis of the whole design took 41% of its cells in SLVT,
against the specification's limit of 25%. Synthesis mixes LVT and SLVT
freely and weighs leakage by a price on the leakier twin of each cell, so
the price was raised until the share fell under the limit.

What was run
------------

Synthesis alone, with the scripts and constraints of commit 486a86d, on the RTL as it stood
in the working tree. The fusion, interpolator and match array were not yet
committed, so the RTL of this run has no commit of its own. Each run read
the same sources within a few minutes. Nothing was placed.

Results
-------

==========  =======  ============  ==================  ==========
run         price    cells         SLVT share          clock miss
==========  =======  ============  ==================  ==========
r01a        0.04     126,926       40.9%               163 ps
r01b        0.3      126,779       23.1%               62 ps
(trial)     1.0      133,172       13.3%               96 ps
==========  =======  ============  ==================  ==========

The clock miss is the synthesis estimate of the layout, not a timing of a
placed design. At 0.3 the netlist kept under a quarter SLVT and missed by
less than at the default price, while 1.0 grew the design by 5%.

Decision
--------

The synthesis script prices SLVT at 0.3 (commit 27dc300). The share after
placement, where repair may swap cells to SLVT, is measured on each placed
run: 14.9% in r02, 5.7% in r04b and 11.1% in r04a.

Not checked
-----------

The share was counted over all standard cells, taps and fill excluded. The
project's SLVT check was not run on these netlists.
