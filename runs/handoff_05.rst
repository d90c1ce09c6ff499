============================================================
Run record handoff_05: hand-off of the release 1.3 layouts
============================================================

``make handoff THREADS=8`` ran at commit ``0775c90`` in the build of run
record signoff_clean_05, after its own checks, from 20:03:58 for 4 min
36 s, and ended with 75 items passed and none failed. Both levels' sign-off
runs were found to hold (50 of 50 and 54 of 54 recorded inputs unchanged).
It wrote the top's three timing views from the release 1.3 ``9_eco``
database, one session a corner, and the hand-off netlists of both levels.
The bank's views are those of release 1.2, unchanged.

.. code-block:: text

   [nmc_top.collect]
   PASS signed_off               run verdict PASS, 54 of 54 recorded inputs unchanged
   [nmc_top.timing_slow_func]
   PASS report_checks            slow func: worst setup slack 30.7 ps, hold 37.8 ps (judged by sign-off, not here)
   [nmc_top.timing_typical_func]
   PASS report_checks            typical func: worst setup slack 143.4 ps, hold 28.6 ps (judged by sign-off, not here)
   handoff: 75 passed, 0 failed

The summaries list each figure with its limit and source and judge none
(run record handoff_04, section 3). As there, the typical and fast
parasitics are read back in the functional mode only, ``insertion.txt`` is
not read back, and the port-path reports of the timing sessions stay in
``build/handoff/results`` unread. The top's drop figures now rest on the
bump file of its present outline.

The clock tree paths of the top's three Liberty views were read afterwards
for the integration notes (rise values at an input transition of 0 ps,
earliest to latest): ``clk`` 437.1 to 510.3 ps at SS, 329.6 to 375.6 ps at
TT and 252.5 to 304.9 ps at FF; ``ring_clk`` 417.3 to 487.9, 301.9 to
378.7 and 233.0 to 312.8 ps. The bank's views give the same values as in
handoff_04 (``clk`` 267.6 to 309.4 ps at SS, 172.8 to 199.5 ps at FF), and
its ``clk`` to ``bc_valid`` arc reads 401.9 ps at SS and 237.0 ps at FF,
so the fast view holds fast delays. The top's abstract is 566.460 x
223.020 um and its pin table holds 4,089 rows (2,418 south, 524 north,
1,104 west, 43 east).
