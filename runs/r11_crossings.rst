r11: reset crossing entry in scan shift
=======================================

Sign-off's crossings check failed in r10 on a second crossing entry for
the reset, which named the scan shift mode.

Failing line
------------

r10 (84074ef)::

  FAIL  crossings
        note: mode shift only shifts scan chains, and was not searched

Besides the synchronizer entry of ``func``, ``rst_n`` had an entry of
scheme ``other`` for ``shift``. Sign-off does not search a mode that only
shifts the chains, so that entry matched nothing and the check failed on
it.

Fix
---

The ``shift`` entry was dropped (9541b2d), and the configuration's comment
gives the reason: the tester holds ``rst_n`` high while the chains shift. ``--only crossings`` on
the r10 layout then passed. The whole run of the closing layout shows it.

Before and after
----------------

=====================================  ==============  ==============
figure                                 r10             closing run r12
=====================================  ==============  ==============
crossings check                        fail (1 entry   pass, 3 of 3
                                       matches         items
                                       nothing)
=====================================  ==============  ==============
