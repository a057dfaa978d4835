r12: power by part of the block
===============================

The block dissipates 118.35 mW at TT on the sustained workload in the
sign-off run of r12, the closing run at commit f78e57b (sign-off run of
2026-12-20/21). Nearly half of it is clock power, and the largest single
part is the clock edges of the seven SRAMs, which are clocked in every
cycle whether or not they are accessed. The tables below were generated
from that run's folder by ``scripts/power_table.py``, with::

  make power-table POWER_SIGNOFF_DIR=<r12 sign-off run folder>

Where the power goes
--------------------

The clock network takes 56.96 mW (48.1%). The SRAM clock pins take
28.75 mW of it, 3.19 mW on each of the nine pins, because the Liberty views
charge 1.345 pJ on both edges of every cycle. The register clock pins take
17.74 mW (an estimate, see Method): 10.74 mW on the 17,540 registers behind
the 226 clock gates and 7.00 mW on the 4,843 ungated registers, so an
ungated register costs 2.4 times as much clock power as a gated one. The
tree buffers and inverters take 10.17 mW, most of it switching power on
the tree's nets, and the clock gates 0.29 mW.

Logic takes 27.06 mW, of which repair buffers are 6.49 mW (5.26 mW of it
switching power on the nets they drive), and hold buffers 0.41 mW.
The registers' own power, without their clock pins, is 11.20 mW. The SRAMs
model only 1.14 mW beyond their clock pins (access and leakage), and the
22.00 mW that the limits assume for them is added on top as a fixed
figure. Leakage is 1.15 mW in all, 78% of it in the SRAMs, and the 13,350
SLVT cells leak as much as the 100,637 LVT cells.

What follows for release 1.1
----------------------------

A macro that is not accessed in a cycle needs no clock edge in that cycle.
Gating each SRAM clock with its own enable (``ce_in``, or ``ren_in`` and
``wen_in`` for the register files) would scale each clock term by the
enable's duty in the workload:

=============================================  ================  ===============  ==========
SRAM                                           Enabled cycles    Clock term now,  Saving
                                               per block (of     gated (mW)       (mW)
                                               96.82)
=============================================  ================  ===============  ==========
line buffer banks 0 to 3                       13.82, 9.96,      12.78, 1.76      11.02
                                               13.82, 15.74
match vector RAM                               2.25              3.19, 0.07       3.12
estimate register file, read and write         46.23, 46.23      6.39, 3.05       3.34
residual register file, read and write         30.82, 30.82      6.39, 2.03       4.36
**All nine clock pins**                                          28.75, 6.92      **21.83**
=============================================  ================  ===============  ==========

That is 18% of the block's power, far more than any other change in the
tables could give. The next largest part is the 4,843 ungated registers (2,283 of
them in the interpolator, 868 in the refiner, 758 in fusion and 582 in
the two skid buffers), whose 7.00 mW of clock pin power would fall with
their own enables. Note that a gate's enable must settle before the clock
edge at the gate, which stands ahead of the macro's clock feed buffer, so
the enable path has less time than the macro's own enable pin. The
savings rest on the abstract SRAM views and are estimates, and a new
sign-off run must measure them.

How the table was checked
-------------------------

The table adds up to the report's figures within 0.1 mW, and the script
fails otherwise. Its log on r12::

  power_table: clock trace: 1599 nets, 1372 buffers and inverters, 226 gates, 22383 registers, 9 macro clock pins
  power_table: clock cells: 10.460 mW against the report's clock_power_mw 10.460 mW
  power_table: registers: 28.939 mW against the report's sequential_power_mw 28.939 mW
  power_table: combinational cells: 27.057 mW against the report's combinational_power_mw 27.057 mW
  power_table: macros with the fixed power: 51.897 mW against the report's macro_power_mw 51.897 mW
  power_table: total: 118.353 mW against the report's power_mw 118.353 mW

The clock network was traced in the DEF from port ``clk``, and it matches
the cells that sign-off's power check grouped as clock cells exactly. No
instance was left unclassified. ``make test-power-table`` on the r12 run
folder caught all 11 bad inputs (a missing activity file or DEF, a cut or
short ``instances.tsv``, a cut activity file, an unparsed line in either,
a total 0.2 mW off the report, a clock cell missing from the run's clock
group, a clock net reaching a NAND gate, and a missing ``macro_mw``).

The register clock pin split is an estimate, as the Method section says.
On the 680 registers whose other pins never toggle, it comes to 102% of
their whole internal power, so it reads about 2% high, most likely because
it takes the run's clock_slew_ps (36.4 ps) for every register clock pin.
The activity comes from a run without cell delays, so glitch power is left
out of every row.

.. The sections below are generated by scripts/power_table.py from the r12
   sign-off run folder. Regenerate them rather than edit them.

Power by part
-------------

============================================  ======  =============  ==============  ============  ==========  =========
Part                                          Cells   Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
============================================  ======  =============  ==============  ============  ==========  =========
Clock tree buffers and inverters              1372    3.63           6.54            0.00          10.17       8.6
Clock gates                                   226     0.20           0.09            0.00          0.29        0.2
Register clock pins behind a gate (estimate)  17540   10.74          0.00            0.00          10.74       9.1
Register clock pins, ungated (estimate)       4843    7.00           0.00            0.00          7.00        5.9
SRAM clock pins                               9       28.75          0.00            0.00          28.75       24.3
**Clock network**                                                                                  **56.96**   **48.1**
Registers, rest of their power                22383   6.99           4.14            0.07          11.20       9.5
**Registers**                                                                                      **11.20**   **9.5**
Hold buffers                                  4130    0.28           0.12            0.00          0.41        0.3
Repair buffers                                10621   1.18           5.26            0.04          6.49        5.5
Port buffers                                  294     0.00           0.01            0.00          0.01        0.0
Scan enable buffers                           1200    0.00           0.00            0.00          0.01        0.0
Other combinational logic                     73761   6.73           13.29           0.13          20.15       17.0
Fillers, decaps and tap cells                 155877  0.00           0.00            0.00          0.00        0.0
**Combinational**                                                                                  **27.06**   **22.9**
SRAM access                                   7       0.05           0.20            0.00          0.24        0.2
SRAM leakage                                  7       0.00           0.00            0.90          0.90        0.8
SRAM fixed power ([power] macro_mw)           7                                                    22.00       18.6
**SRAMs**                                                                                          **23.14**   **19.6**
**Total**                                     269871  65.55          29.65           1.15          **118.35**  100.0
Sign-off report (power_mw)                                                                         118.35
============================================  ======  =============  ==============  ============  ==========  =========

SRAM clock and access
---------------------

=====================================  =========  ==========  ===========  ============  ======================  ======  ========================  =============================  ===========
Instance                               Clock pin  Clock (mW)  Access (mW)  Leakage (mW)  Clock cycles per block  Enable  Enabled cycles per block  Clock if gated by enable (mW)  Saving (mW)
=====================================  =========  ==========  ===========  ============  ======================  ======  ========================  =============================  ===========
u_line_buffer.g_bank[0].u_ram.u_macro  clk        3.19        0.01         0.13          96.82                   ce_in   13.82                     0.46                           2.74
u_line_buffer.g_bank[1].u_ram.u_macro  clk        3.19        0.01         0.13          96.82                   ce_in   9.96                      0.33                           2.87
u_line_buffer.g_bank[2].u_ram.u_macro  clk        3.19        0.01         0.13          96.82                   ce_in   13.82                     0.46                           2.74
u_line_buffer.g_bank[3].u_ram.u_macro  clk        3.19        0.02         0.13          96.82                   ce_in   15.74                     0.52                           2.68
u_match_array.u_vector_ram.u_macro     clk        3.19        0.00         0.13          96.82                   ce_in   2.25                      0.07                           3.12
u_refiner.u_estimate_ram.u_macro       wclk       3.19        0.16         0.13          96.82                   wen_in  46.23                     1.53                           1.67
u_refiner.u_estimate_ram.u_macro       rclk       3.19                                   96.82                   ren_in  46.23                     1.53                           1.67
u_refiner.u_residual_ram.u_macro       wclk       3.19        0.03         0.13          96.82                   wen_in  30.82                     1.02                           2.18
u_refiner.u_residual_ram.u_macro       rclk       3.19                                   96.82                   ren_in  30.82                     1.02                           2.18
**All SRAMs**                                     28.75       0.24         0.90                                                                    6.92                           21.83
=====================================  =========  ==========  ===========  ============  ======================  ======  ========================  =============================  ===========

Leakage by threshold voltage
----------------------------

=============================  ======  ============  =========
Threshold voltage              Cells   Leakage (mW)  Share (%)
=============================  ======  ============  =========
LVT                            100637  0.124         10.7
RVT                            0       0.000         0.0
SLVT                           13350   0.125         10.9
SRAM macros                    7       0.902         78.4
Fillers, decaps and tap cells  155877  0.000         0.0
**Total**                      269871  1.151         100.0
=============================  ======  ============  =========

Clock gating
------------

==========================================  ==============
Figure                                      Value
==========================================  ==============
Registers                                   22383
Registers behind a clock gate               17540 (78.4 %)
Clock gates, and of them driving registers  226, 226
Enable duty, weighted by registers          0.437
Enable duty, mean over gates                0.421
Register clock cycles per block, mean       54.09
==========================================  ==============

Ungated registers
-----------------

==================  =========  ===============
Instance            Registers  Clock pins (mW)
==================  =========  ===============
u_interpolator      2283       3.26
u_refiner           868        1.25
u_fusion            758        1.11
u_out_skid          331        0.48
u_stripe_control    257        0.37
u_in_skid           251        0.38
u_packet_decoder    37         0.06
u_match_array       34         0.05
u_config_regs       16         0.02
u_output_formatter  3          0.00
u_reset_sync        3          0.00
u_line_buffer       2          0.00
==================  =========  ===============

Clock gates with most registers
-------------------------------

=======================================  =========  ===========  ========================
Clock gate                               Registers  Enable duty  Enabled cycles per block
=======================================  =========  ===========  ========================
u_fusion.g_store[0].u_shift_gate.u_cell  560        0.119        11.56
u_fusion.g_store[1].u_shift_gate.u_cell  560        0.119        11.56
u_fusion.g_store[2].u_shift_gate.u_cell  560        0.119        11.56
u_fusion.g_row[0].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[1].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[2].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[3].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[4].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[5].u_gate.u_cell          240        0.179        17.34
u_fusion.g_row[6].u_gate.u_cell          240        0.179        17.34
=======================================  =========  ===========  ========================

Method
------

The register clock pin power is an estimate. It is the Liberty internal energy of each register's clock pin at a 36.4 ps slew (the run's clock_slew_ps), each condition weighted by the duties of its pins, times the pin's toggle rate. It is taken out of the registers' own power, so the total is unchanged. On the 680 registers whose other pins never toggle, the estimate is 102 % (median) of their whole internal power.

SRAM power rests on the abstract Liberty views, so it is an estimate. The clock term is the Liberty energy of each clock edge times the pin's toggle rate, and access is the rest of the macro's internal and switching power. The fixed power is the limits' assumption for static IR drop, which sign-off adds to the total. Cycles per block scale a pin's toggle rate, or its enable duty, to the 96.82 cycles of a block against the clock port's own toggle rate (1.1877 GHz in the workload).
