==========================================================
Run record nmc_top_signoff_03: whole run on the ECO stage
==========================================================

The top of ``nmc_top_eco_01`` (stage ``9_eco``, flow commit ``dbf357f``)
was given to a whole sign-off run
(``signoff run signoff/nmc_top.toml -j 8 --record``) after the bank's own
whole run ``nmc_bank-10`` had passed with the same bench. It gave SIGNOFF
PASS in 58 minutes, and its figures replace those of
``nmc_top_signoff_02`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 405 s
   PASS  slack        72 of 72 items passed, 521 s
   PASS  bench        21 of 21 items passed, 659 s
   PASS  lvs          7 of 7 items passed, 843 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  gatesim      24 of 24 items passed, 1604 s
   PASS  clocks       29 of 29 items passed, 2951 s
   PASS  constrained  33 of 33 items passed, 2970 s
   PASS  mutants      2 of 2 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 3488 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup, worst mode and corner       +13.2 ps (func, SS)
Hold, worst mode and corner        +4.6 ps (func, FF)
Shift setup and hold at SS         +175.0 ps and +26.9 ps
Port registers against the mean    16.3 ps at SS (limit 50 ps)
Power at the workload (TT)         150.1 mW, 138.5 mW of it in the banks and SRAMs
Static drop                        0.727% on VDD, 0.712% on VSS (limit 2.0%)
DRC and LVS                        0 markers; no short, no open, every port labelled
Mutants caught                     30 of 30 and 20 of 20
Line and branch coverage           100% and 100%
Cells, synthesis                   18,376 (the banks as blocks)
Utilisation                        67.5% with the banks
=================================  ===========================================

The project's own checks on the same layout are given in the following
table.

=========================================  ======================================================
Check                                      Result
=========================================  ======================================================
Scan shift simulation (``make scan-sim``)  passes, 8 chains of 2,805 to 2,810 flops, 5,748 cycles
Shift-mode drop (``make ir-shift``)        0.285% of 2.5% at the top, at most 0.174% of 0.5% in a bank
Flat skew (``make targets-nmc_top``)       clk 76.8 ps at SS and 97.0 ps at FF, shift clocks 50.1 ps or less
SLVT share and hold-buffer area            12.7% (2.7% over the design) and 7.7%
Flat timing (``make flat-timing``)         hold passes in every mode (+8.2 ps at FF); setup misses
                                           13.1 ps in func, capture and mbist on input port paths
=========================================  ======================================================

The flat setup miss comes from the port budgets' reference. Flat, the mean
clock arrival that they count from takes in the banks' 17,000 registers,
which sit later than the top's, so the input port paths into the request
and fill skid buffers lose that difference. Sign-off counts the top's
registers alone. The miss stands in ``signoff/pending`` as
``nmc_top_flat_setup``.
