============================================================
Run record handoff_06: hand-off of release 1.4
============================================================

``make handoff THREADS=8`` ran at commit ``30e75a5`` in the build of run
record spill_eco_02, after ``make own-checks-eco`` and the bank's targets,
and ended with 75 items passed and none failed. With ``HANDOFF_RELEASE``
at its default of 1.4 it took the top from the ECO database
(``nmc_top_eco/2_repair``), its sign-off run, flat timing and shift drop,
and the bank as released. Both sign-off runs were found to hold (50 of 50
and 55 of 55 recorded inputs unchanged). The top's three timing views
were written from the ECO database, one session a corner.

.. code-block:: text

   # Hand-off of release 1.4, nmc_bank and nmc_top, written by make handoff (scripts/handoff_collect.py record)
   # The top is nmc_top_eco/2_repair, signed off in signoff/nmc_top_eco.
   [nmc_top.collect]
   PASS signed_off               run verdict PASS, 55 of 55 recorded inputs unchanged
   PASS gds                      nmc_top.gds: top cell nmc_top, 438 cells, 53 layers drawn
   [nmc_top.timing_slow_func]
   PASS report_checks            slow func: worst setup slack 29.2 ps, hold 38.1 ps (judged by sign-off, not here)
   [nmc_top.timing_fast_func]
   PASS report_checks            fast func: worst setup slack 200.6 ps, hold 15.6 ps (judged by sign-off, not here)
   handoff: 75 passed, 0 failed

The views hold the same names as in release 1.3, and the abstract and pin
table (4,089 pins) are unchanged, since the ECO kept the ports, pins and
outline. The mean clock insertion of the top's registers in the slow view
is 489.0 ps on ``clk`` and 455.8 ps on ``ring_clk``. As in run record
handoff_05, the typical and fast parasitics are read back in the
functional mode only, ``insertion.txt`` is not read back, and the
summaries judge no figure. The bank's shift drop is quoted from the ECO
top's shift activity (``build/ir_shift_eco``), with the bank's worst place
at 0.196%.

This hand-off ran in the build of this session, not in a clean checkout.
