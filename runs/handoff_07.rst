==============================================
Run record handoff_07: hand-off of release 1.5
==============================================

``make handoff THREADS=8`` ran at commit ``3994cf9`` in the working build
of run record signoff_clean_07, after its whole sign-off runs and own
checks, and ended with 75 items passed and none failed. It took the bank's
``8_final`` and the top's ``9_eco`` databases, which are byte for byte
those that the fresh clone of that record built. Both sign-off runs were
found to hold (50 of 50 and 54 of 54 recorded inputs unchanged), and the
top's three timing views were written one session a corner.

.. code-block:: text

   # Hand-off of release 1.5, nmc_bank and nmc_top, written by make handoff (scripts/handoff_collect.py record)
   # The top is nmc_top/9_eco, signed off in signoff/nmc_top.
   PASS signed_off               run verdict PASS, 54 of 54 recorded inputs unchanged
   PASS gds                      nmc_top.gds: top cell nmc_top, 419 cells, 53 layers drawn
   handoff: 75 passed, 0 failed

Before the hand-off, make redid the flat arrivals of the routed top,
because the flat timing script is one of their inputs (commit
``9372993``). The arrivals came out the same, and the top's ``9_eco``
database was not redone (DEF digest 1c79dc833311 before and after). As in
earlier hand-offs, the typical and fast parasitics are read back in the
functional mode only and the summaries judge no figure. This hand-off ran
in the working build, not in a clean checkout.
