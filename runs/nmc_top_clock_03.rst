==================================================================
Run record nmc_top_clock_03: bank branches balanced at SS and FF
==================================================================

Flat timing of the hierarchy missed setup by 13.1 ps on input port paths
(run nmc_top_signoff_03), because the banks' registers were clocked about
45 ps after the top's at SS and 60 ps at FF, and the flat mean arrival that
the port budgets count from is mostly the banks'. The clock stage had aimed
each bank branch at the top's mean register arrival less the bank's own
insertion delay, at SS alone and on the placement estimate, which put the
top's registers some 38 ps later than the routed layout. Three attempts
rebuilt the top on the bank at 54% (runs nmc_bank-11 and nmc_bank-12), each
from the floorplan (``make final-nmc_top THREADS=8``, about seven minutes),
and each was judged by ``make targets-nmc_top`` and ``make flat-timing``.

1 Attempts
==========

Attempt A balanced the banks at the middle of SS and FF. The top's
registers got delay buffers behind their multiplexer until the latest bank
was no later than the top, then each earlier bank got delay buffers in its
branch. The clock stage estimated arrivals from the kit's extraction rules,
so that the estimate followed extraction (501 ps against 497 ps extracted
for the top's mean, where the plain estimate gave 516 ps). The spill SRAMs
joined the register tree with no lead, and the ECO stage lost their delay
buffers. Flat timing passed in every mode, but the hold cells grew to 10.6%
of the top's cell area, most of it in the cone of ``fill_data``, whose
registers came 11 to 15 ps after the top's mean.

.. code-block:: text

   PASS setup_wns_SS_func          2.3ps                  >=0ps
   PASS hold_wns_FF_func           7.7ps                  >=0ps
   PASS skew_clk_SS                70.6ps                 <=100.0ps
   PASS skew_clk_FF                79.4ps                 <=100.0ps
   FAIL hold_area          10.59%           <10.0%
   range_top              498.8 to 547.9, mean 518.4
   range_u_bank0          533.8 to 565.4, mean 552.7
   ports_fill_data        529.2 to 533.0, 1024 registers

Attempt B added a 20 ps bound on the tree's skew (the tree builder spends
skew on data paths unless bounded), to bring the port registers of each
interface together. The route stage's estimate then missed setup by 5.1 ps
and the hold cells rose to 13.5% of the top's cell area.

Attempt C kept the balancing of attempt A, corrected each bank's offset by
the difference that attempt A measured between the clock stage's estimate
and flat timing (39 ps at SS, 26 ps at FF), and let the repairs use the
flow's own estimates. On the rebuilt bank of run nmc_bank-12, whose
insertion delay fell from 318 to 290 ps at SS, the banks came out 55 ps
before the top at SS, flat clk skew rose to 154.5 ps, the hold cells to
11.7%, and the route stage's estimate missed setup by 4.5 ps on
``fill_data`` paths that carry 314 ps of hold cells.

2 Results
=========

The attempts are compared in the following table. Setup and hold are flat
timing's worst at SS and FF, skew the flat spread of clk, and the hold
share that of the top's own cell area.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat setup (ps)
     - Flat hold (ps)
     - clk skew SS / FF (ps)
     - Hold cells
   * - nmc_top_signoff_03 (before)
     - -13.1
     - +8.2
     - 76.8 / 97.0
     - 7.7%
   * - A, balanced at SS and FF
     - +2.3
     - +7.7
     - 70.6 / 79.4
     - 10.6%
   * - B, as A with the skew bound
     - not run
     - not run
     - not run
     - 13.5%
   * - C, as A with the measured correction
     - not run
     - not run
     - 154.5 / not run
     - 11.7%

3 Outcome
=========

None of the three met flat setup and the hold-cell share together, and the
clock stage's estimate of the bank offsets moved by 40 to 90 ps with the
bank's own rebuild, so no correction carried from one run to the next. The
clock stage therefore stays as in nmc_top_signoff_03, and the flat setup
miss stays in ``signoff/pending`` with its cause. A balance that holds
would be measured on the routed top with the sign-off's parasitics and
trimmed in the ECO stage, and the port registers of ``fill_data`` need a
branch of their own to come before the mean. Neither was tried.
