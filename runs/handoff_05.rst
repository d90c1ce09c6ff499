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
