==================================================
Run record nmc_bank-12: west edge strap, drop only
==================================================

Run nmc_bank-11 dropped 0.421% on VDD in the spine's bottom-left corner.
The west column's halo ends at x = 18.72 um and cuts the M2 rails there,
so the nearest regular M5 strap that reaches them stands at 22.6 um. A
strap pair at x = 19.0 um was added, the south and north pin slots were
started clear of it, and the bank's hold margin went from 10 to 15 ps. The
drop and slack groups of the sign-off were run on the result
(``signoff run signoff/nmc_bank.toml --only ir,slack``).

.. code-block:: text

   PASS  slack        72 of 72 items passed, 558 s
   FAIL  ir           1 of 2 items passed, 690 s
           fail drop/VDD: 0.44886 % (at most 0.4), 3.14 mV at rebuffer1014 (92.232, 81.81)
   figures: period_ns=1 setup_slack_ns=0.055645 hold_slack_ns=0.004324

The west corner was cured, and the worst drop moved to the spine's east
edge. Only 21 nodes, all in the row at y = 81.81 um between x = 90.5 and
92.9 um, were over the limit, and the voltage along that row falls
steadily east of the strap at 87.4 um. The strap at 92.8 um stands at the
east column's halo and reaches few of the rails, so the east edge gets a
strap pair of its own at x = 90.1 um as well (run nmc_bank-13).

Hold at FF was +4.3 ps, so the margin of 15 ps alone did not lift it; with
both edge straps it came out at +12.1 ps (nmc_bank-13).
