r11: power grid and static IR drop
==================================

Sign-off's static IR drop failed on r10 at the residual register file in
the north-east corner. This record gives the cause, the grid change and
the drop before and after.

Failing lines
-------------

r10 (84074ef), ``signoff run``, check ``ir``::

  fail drop/VDD: 2.1699 % (at most 2), 15.2 mV at u_refiner.u_residual_ram.u_macro (294.98, 131.808)
  fail drop/VSS: 2.5511 % (at most 2), 17.9 mV at u_refiner.u_residual_ram.u_macro (294.98, 131.424)

Cause
-----

The M8 and M9 straps stood at a 21.6 um pitch from the west edge, so the
last M9 pair ended 10 um west of the east core edge, and the residual
register file stands flush with that edge. Each register file draws 9.4 mA
a rail in 8.36 x 33.6 um, 8.6 times the average current density of the
core. Sign-off's current file of r10 shows its current on an M8 strap over
that 10 um span (up to 4.2 mA in a segment) and then down one M7 strap at
x = 295.9 um. The specification's power grid section derives the drop of
such a span, 9 mV on M8 alone at the register file's density.

The estimate register file, under an M9 strap in the middle of the grid,
also dropped 13.9 mV on VDD and 14.2 mV on VSS, so the path inside the
macro grid (M4 rails, M5 straps, V5 cuts to M6) takes a large share too.
The specification's table puts about 5 mV of it inside the macro grid at
the 2.7 um M5 pitch.

Trials
------

The grid of the r10 routed database was rebuilt with each candidate and
solved statically on both rails with the router's own analysis, with the
instance power of r10's sign-off power check and sign-off's layer and cut
resistances, fed over the M9 pins. The solve is not sign-off's. On r10 it
read 18.4 mV on VDD where sign-off read 15.2 mV, and 18.1 mV on VSS where
sign-off read 17.9 mV.

======  ==================================================  ===========  ===========
grid    change                                              VDD worst,   VSS worst,
                                                            average      average
======  ==================================================  ===========  ===========
r10     M8/M9 at 21.6 um from the west and south edges      18.4, 2.5    18.1, 2.3
A       M9 at 20.48 um, M8 at 19.52 um, pairs at both       12.9, 2.2    10.7, 2.1
        edges
D       A, and M7 at 5.4 um                                 9.9, 1.5     8.7, 1.4
B2      A, and M5 at 1.35 um over every macro               9.1, 2.2     8.9, 2.1
B4      A, and M5 at 1.35 um over the register files only   9.1, 2.2     8.9, 2.1
======  ==================================================  ===========  ===========

Figures are in mV.

M7 at 5.4 um (D) would take 40% of a signal layer and was not pursued.
B4 went into trial t1 with the first M5 strap 0.4 um from the register
file pins, and detailed routing left an end-of-line fault and a short at
the estimate register file's pins, next to its supply rails. With the
strap 0.9 um inside, the closing run at c888d63 stopped after global
routing (runs/r11_routing.rst), so the register file grid was taken out
again (57fc894) and the grid of A went to the closing run.

Fix
---

``flow/scripts/pdn.tcl`` (3c6e8f3, 57fc894): M9 at 20.48 um and M8 at
19.52 um, 15 and 8 pairs that span the core, so that the outermost straps
stand within 3.6 um of every core edge. The last M9 pair (VSS at 290.82
to 292.42 um, VDD at 294.02 to 295.62 um) lies over the residual register
file. The pitches and the 1.6 um width are derived in the specification's
power grid section. M8 and M9 carry no signals, so the change leaves the
routing layers as they were.

Before and after
----------------

=============================  ===========================  ===========================
figure (sign-off, ir)          r10 (84074ef)                closing run r12
=============================  ===========================  ===========================
VDD worst node                 15.2 mV, 2.17%, residual     11.9 mV, 1.70%, estimate
                               register file                register file
VSS worst node                 17.9 mV, 2.55%, residual     11.2 mV, 1.60%, estimate
                               register file                register file
VDD average                    2.3 mV                       2.0 mV
VSS average                    not reported by r10's        1.9 mV
                               record
=============================  ===========================  ===========================

The residual register file, which failed in r10, now drops 10.1 mV on VDD
and 10.9 mV on VSS. The worst node on both rails is the estimate register
file, under the M9 pair at 270.34 to 275.14 um, where the path inside the
macro grid dominates.

Not run
-------

- ``signoff run --only ir`` was not run on its own. The closing layout went
  straight to the whole runs c3 and r12, whose ir checks gave the figures
  above (runs/r12_signoff.rst).

- The register file grid at 1.35 um was solved but never signed off, and
  its effect on routing was not isolated from the other changes of t1 and
  the first closing run.
- Current density is not judged (ASAP7 gives no limit), and the solve
  uses the SRAMs' typical-only power.
