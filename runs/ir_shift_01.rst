===================================================
Run record ir_shift_01: static drop in scan shift
===================================================

The static drop of both levels was computed in the shift mode, with the
activity of the hierarchy's shift simulation
(``build/scan/activity/nmc_top_shift.vcd``). Every bank place and the top
passed on both supply nets. The run is repeated with ``make -j4 ir-shift``
(``ir-shift-nmc_bank``, then ``ir-shift-nmc_top``), which writes the logs,
power reports, source points and voltage files to ``build/ir_shift``. The
four bank places take about 5 minutes side by side, and the top about 8.

1 Method
========

The check runs ``scripts/ir_shift.tcl`` in OpenROAD on the DEF of each level,
with the TT libraries (0.7 V) and ``constraints/LEVEL/shift.sdc``. Each
instance's power from ``report_power`` is scaled by 1.25 and given to the
drop analysis as that instance's power, and the drop is read from the worst
instance pin in the voltage file of each net.

The specification's 3% at 1.25 times the power is 2.4% at the power itself,
split into 2.0% for the top and 0.4% for a bank. Since the current here is
scaled by 1.25, the limits are scaled by the same factor, to 2.5% and 0.5%.
Each log also gives the drop divided by 1.25 against 2.0% and 0.4%, which
yields the same verdict.

The sources of each level are given in the following table.

=========  =====================================  ========================================
Level      Sources                                Points
=========  =====================================  ========================================
nmc_bank   its own M6 supply pins                 every 0.54 um along each pin, pin width
nmc_top    ``flow/nmc_top/bumps.toml`` on M9      320 VDD and 310 VSS, 1.6 um each
=========  =====================================  ========================================

M8 and M9 were given 8.4 and 8.9 mohm per square. The top's banks have no
power view, so each bank place draws the power of its own bank run
(``build/ir_shift/nmc_bank.u_bankN.power``), and the top run fails without
them. The SRAMs are not accessed in shift, so every SRAM pin was given zero
activity and they draw leakage alone.

2 Activity
==========

The first bank run read the VCD with ``read_vcd`` alone. Only 1,170 of
129,313 pins were annotated, all of them bank ports, because the VCD holds
the nets of each scope and ``read_vcd`` matches names to pins. The other
pins took the tool's propagated defaults, and the SRAMs, whose clock pins
took the activity of the shift clock, added 2.69 mW of internal power.

.. code-block:: none

   Annotated 1170 pin activities.
   vcd          1170
   unannotated 128143

The script now counts the toggles and the high time of every net of the
scope over the window (200 shift cycles, 1,000 ns) and sets them on all pins
of that net. The bank u_bank0 before and after the change is compared in the
following table.

==========================  ====================  ====================
Figure                      ``read_vcd`` alone    Nets counted
==========================  ====================  ====================
Pins annotated              1,170 (0.9%)          129,313 (100%)
Cell power                  1.04 mW               3.83 mW
SRAM power                  3.33 mW               0.64 mW (leakage)
Total                       4.37 mW               4.48 mW
==========================  ====================  ====================

The mean toggle rate of the bank's nets is 0.38 per cycle, as the shift
simulation reported. A share of annotated pins under 50% now fails the
check.

3 Layouts
=========

The layouts used are given in the following table. The bank's final DEF is
the same file as the routed DEF that the shift simulation was run on. The
top's routed DEF is newer than the clock tree DEF that the simulation was
run on. The parasitics of both levels were extracted.

=========  ================================  ================  ============  ==============
Level      DEF                               Stage             SHA-256       Simulated on
=========  ================================  ================  ============  ==============
nmc_bank   ``build/nmc_bank/8_final.def``    final             60ae94855e21  60ae94855e21
nmc_top    ``build/nmc_top/7_route.def``     detailed routing  251ef4730eae  c95f0eede045
=========  ================================  ================  ============  ==============

Of the nets of the top's scope in the VCD, 32,367 were found in the routed
layout and 2,445 were not, and 97.4% of the top's pins were annotated. The
rest took propagated activity.

The top was routed during this run, so it was checked on three layouts, as
given in the following table. The figures of sections 4 and 5 are those of
the last. A further run read a routed DEF that the router replaced a minute
later, and it was dropped.

============  ============  ==================  ==============  =========  ======  ======
Stage         SHA-256       Parasitics          Pins annotated  Power      VDD     VSS
============  ============  ==================  ==============  =========  ======  ======
``6_cts``     0cf189e24c8f  placement estimate  91.6%           23.982 mW  0.314%  0.331%
``7_route``   e34c3571b9dc  extracted           88.1%           23.029 mW  0.275%  0.294%
``7_route``   251ef4730eae  extracted           97.4%           22.822 mW  0.273%  0.285%
============  ============  ==================  ==============  =========  ======  ======

The drops in this table are at 1.25 times the power.

4 Power
=======

The shift power of each level at TT is given in the following table, before
the factor of 1.25.

==========  =========  ============  ==========  =========  =======================
Level       Cells      SRAM leakage  Banks       Total      Scaled by 1.25
==========  =========  ============  ==========  =========  =======================
u_bank0     3.834 mW   0.644 mW      none        4.479 mW   5.599 mW
u_bank1     3.826 mW   0.644 mW      none        4.471 mW   5.588 mW
u_bank2     3.824 mW   0.644 mW      none        4.469 mW   5.586 mW
u_bank3     3.852 mW   0.644 mW      none        4.496 mW   5.620 mW
nmc_top     4.392 mW   0.516 mW      17.914 mW   22.822 mW  28.527 mW
==========  =========  ============  ==========  =========  =======================

5 Drop
======

The drop of each net is given in the following table, as a share of 0.7 V,
with the place of its worst pin in um.

=========  =====  ===============  =======  ================  ===========================================
Level      Net    Drop at 1.25x    Limit    At shift power    Worst pin
=========  =====  ===============  =======  ================  ===========================================
u_bank0    VDD    0.141%           0.50%    0.113%            ``clkbuf_leaf_3__04950_`` (43, 155)
u_bank0    VSS    0.135%           0.50%    0.108%            ``PHY_EDGE_ROW_623_2_Right_1083`` (90, 168)
u_bank1    VDD    0.148%           0.50%    0.119%            ``_25205_`` (20, 0.3)
u_bank1    VSS    0.136%           0.50%    0.108%            ``clkbuf_leaf_19__04955_`` (74, 171)
u_bank2    VDD    0.174%           0.50%    0.139%            ``_25205_`` (20, 0.3)
u_bank2    VSS    0.136%           0.50%    0.108%            ``clkbuf_leaf_19__04955_`` (74, 171)
u_bank3    VDD    0.141%           0.50%    0.113%            ``clkbuf_leaf_3__04950_`` (43, 155)
u_bank3    VSS    0.136%           0.50%    0.109%            ``clkbuf_leaf_19__04955_`` (74, 171)
nmc_top    VDD    0.273%           2.50%    0.219%            ``clkbuf_leaf_8__05191_`` (312, 214)
nmc_top    VSS    0.285%           2.50%    0.228%            ``clkbuf_leaf_5__05192_`` (289, 213)
=========  =====  ===============  =======  ================  ===========================================

.. code-block:: none

   PASS ir_shift_nmc_bank_VDD      0.174      0.500
   PASS ir_shift_nmc_top_VDD       0.273      2.500
   PASS ir_shift_nmc_top_VSS       0.285      2.500

The worst VDD pin of u_bank1 and u_bank2 lies in the bank's first row, on
the south edge of its core.

6 Self-test
===========

``make ir-shift-selftest`` runs the bank check on the bad inputs of
``tests/cases/ir_shift/cases.txt`` and passes only if each run exits with
1 and prints the expected line. The cases are given in the following table.

=============  ==============================================  ==========================================
Case           Input                                           Line expected and seen
=============  ==============================================  ==========================================
missing_vcd    a VCD that does not exist                       ``FAIL read missing.vcd:missing``
missing_bumps  a source file that does not exist               ``FAIL read missing.toml:missing``
ports_only     a VCD with the bank's ports alone               ``FAIL ir_shift_nmc_bank_activity 1.0%``
wrong_scope    scope ``nmc_scan_tb/dut/u_bank7``               ``FAIL activity scope:no_nets``
no_sources     a source file with every point removed          ``FAIL ir_shift_nmc_bank_VDD sources:none``
tiny_limit     a limit of 0.001%                               ``FAIL ir_shift_nmc_bank_VSS 0.135``
=============  ==============================================  ==========================================

All six cases failed as expected.

7 Estimates and items not checked
=================================

- The top's activity comes from the netlist of an earlier clock tree
  stage. A net of the same name may have been rebuffered since, and 2.6% of
  the top's pins had no activity from the VCD. The routed DEF was written
  again after this check (b0d3a638cc24). The top must be checked again once
  its layout is final and the shift simulation has been repeated on it.
- Each bank draws its power in the top as one figure, which the analysis
  spreads over the bank's supply pins, not as the bank's own current map.
  The two drops are only added by hand: 0.29% and 0.17% at 1.25 times the
  power are well under 3%.
- The bank's sources are points along its M6 pins, not the vias of the
  top's M7 straps. On u_bank2, points every 0.27 um gave the same drop,
  and one point every 10.8 um (the pitch of the top's M7 pairs) gave 0.197%
  on VDD and 0.156% on VSS, still well under 0.5%.
- The activity is zero-delay, so glitches are missing, and it is the mean
  over 200 cycles, not the worst cycle.
- The SRAMs were taken as idle. Only the TT corner was analysed, and the
  sign-off's own resistances of M8 and M9 were not used.
- The L and SL cells were simulated with R models, as in the shift
  simulation.
