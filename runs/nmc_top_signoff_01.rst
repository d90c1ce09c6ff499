===============================================
Run record nmc_top_signoff_01: partial sign-off
===============================================

The routed and filled top of run nmc_top_route_01 was given to the
sign-off's layout, timing, crossing and level groups
(``signoff run signoff/nmc_top.toml --only lock,placement,macros,grid,routing,levels,slack,electrical,crossings -j 8``).
A whole run of the top was started earlier but did not finish, so the
top's bench, gate simulation, equivalence, power, drop, DRC and LVS
verdicts at this level are not yet known. The run took 12 minutes.

The summary lines are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   OPEN  crossings    7 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  slack        69 of 73 items passed
           fail hold/shift/SS: -0.20226 ns, scan_in[5] to u_bank3/scan_in[5]
           fail hold/shift/TT: -0.16019 ns, scan_in[5] to u_bank3/scan_in[5]
           fail hold/shift/FF: -0.13744 ns, scan_in[6] to u_bank3/scan_in[6]
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed

Setup now passes in every mode with a worst slack of +6.7 ps, so the
pending row for setup into ``u_bank3/scan_in`` was removed. The slack
group failed only on that stale row and on shift hold into bank 3's scan
inputs, which stays pending: no top register lies between ``scan_in`` and
bank 3, and the 1 ns crossing bound into bank 3's ring_clk stages kept the
flow from adding delay there. The fix is a top register stage or a
lockup latch on ``scan_in`` ahead of bank 3, which is a change of the
scan architecture and is left open.

The crossings check found 12 scan links between clk and ring_clk stages
outside shift without a ``[[crossing]]`` entry, and takes the banks'
``ring_rst_n`` pins for non-flip-flops. Both stay pending.

The levels check passed on the bank's passing whole run (nmc_bank-09).
