r11: timing margins after the closure changes
=============================================

The closure changes had to keep setup and hold positive in both modes at
SS, TT and FF without a looser constraint or a new exception. The
constraints and the timing entries of the sign-off configuration are the
same as in r10 (``git diff 84074ef`` shows no change under
``constraints/``), and sign-off still counts 4 exceptions on 4 endpoints,
with the longest ``set_max_delay`` at 0.42 ns.

Slack from sign-off's slack check, in ps, in the closing layout r12 (the
same DEF and SPEF in the runs at 7c45be9 and f78e57b):

=================  =================  =================
mode, corner       setup r10 / r12    hold r10 / r12
=================  =================  =================
func, SS           +9.5 / +13.3       +30.4 / +31.1
func, TT           +154.1 / +181.7    +18.1 / +19.2
func, FF           +224.7 / +248.3    +12.2 / +9.9
shift, SS          +372.5 / +372.7    +30.4 / +31.1
shift, TT          not recorded /     not recorded /
                   +387.7             +19.2
shift, FF          not recorded /     not recorded /
                   +395.0             +9.9
=================  =================  =================

Setup at SS gained 3.8 ps and hold at FF lost 2.3 ps. The flow's hold
repair on the extracted layout starts from -5.4 ps and leaves 11.9 ps at
its own extraction, with a margin of 10 ps, and sign-off reads 9.9 ps.

Open
----

- Hold at FF keeps 9.9 ps. The flow repairs to 10 ps on its own extraction,
  so a later layout change can leave sign-off a few picoseconds below it.
- Setup at SS keeps 13.3 ps, under 2% of the period.
