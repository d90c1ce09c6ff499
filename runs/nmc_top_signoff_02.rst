===========================================
Run record nmc_top_signoff_02: whole run
===========================================

The routed top of run 06 in ``nmc_top_route_02`` was given to a whole
sign-off run (``signoff run signoff/nmc_top.toml -j 8 --record``), with
the bench of commit ``19b2160``. It gave SIGNOFF PASS in 68 minutes, most
of them in the mutation, timing-audit and DRC checks. The figures went to
``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    13 of 13 items passed, 405 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  slack        72 of 72 items passed, 519 s
   PASS  power        4 of 4 items passed, 715 s
   PASS  lvs          7 of 7 items passed, 813 s
   PASS  bench        21 of 21 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1319 s
   PASS  gatesim      24 of 24 items passed, 1728 s
   PASS  mutants      2 of 2 items passed, 3426 s
   PASS  clocks       29 of 29 items passed, 3479 s
   PASS  constrained  33 of 33 items passed, 3508 s
   PASS  drc          3 of 3 items passed, 4049 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup, worst mode and corner       +10.8 ps (func, SS)
Hold, worst mode and corner        +3.4 ps (func, FF)
Shift setup and hold at SS         +175.0 ps and +26.9 ps
Port registers against the mean    43.2 ps at SS (limit 50 ps)
Power at the workload (TT)         150.1 mW, 138.5 mW of it in the banks and SRAMs
Static drop                        0.727% on VDD, 0.712% on VSS (limit 2.0%)
DRC and LVS                        0 markers; no short, no open, every port labelled
Mutants caught                     30 of 30 and 20 of 20
Line and branch coverage           100% and 100%
Cells, synthesis                   18,376 (the banks as blocks)
Utilisation                        67.5% with the banks
=================================  ===========================================

The levels check accepted the bank's whole run ``nmc_bank-09`` for this GDS
and RTL. The kit has no antenna rules, so that check has nothing to judge.

The project's own checks were run on the same layout. The scan shift
simulation passes through all eight chains (2,805 to 2,810 flops each,
5,748 shift cycles) with the staggered clocks, and the shift-mode drop is
0.285% of 2.5% at the top and at most 0.174% of 0.5% in a bank, at 1.25
times the shift power. The SLVT share is 3.5% at the top (0.9% over the
whole design) and hold buffers take 7.7% of the top's cell area. Two
checks miss. Flat skew of clk is 123.5 ps at SS and 104.5 ps at FF, and of
``shift_clk_top`` 110.3 ps at SS, against 100 ps, all from the spill SRAMs'
50 ps lead (``nmc_top_route_02``). Flat setup in func, capture and mbist
misses by 17.7 ps on input port paths into the request skid buffers: flat,
the mean clock arrival that the port budgets count from takes in the banks'
17,000 registers, which sit later than the top's, while
sign-off counts the top's registers alone. Flat hold passes in every mode
(+8.2 ps at FF), and hold inside each bank is +11.4 ps at FF.
