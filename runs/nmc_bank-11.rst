==============================================
Run record nmc_bank-11: outline at 54%, OPEN
==============================================

The locked limits now give the bank a die-area goal of 19,560 to
20,360 um2, which 54% utilization of the routed cells and SRAMs sets. The
bank was laid out again at 111.672 x 178.740 um (2,068 sites by 662 rows,
19,960 um2, aspect 1.60), with the check-bit SRAM moved to the middle of
the wider spine and kept 10 um below the north edge. The layout stages
took just over a minute with 8 threads. The whole sign-off
(``signoff run signoff/nmc_bank.toml -j 4``) took 43 minutes and failed on
four checks.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 73 s
   PASS  slack        72 of 72 items passed, 1453 s
   FAIL  ir           1 of 2 items passed, 1458 s
           fail drop/VDD: 0.42129 % (at most 0.4), 2.95 mV at _25209_ (19.791, 0.27)
   FAIL  goals        2 of 3 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row
   FAIL  record       16 of 19 items passed, 0 s
           fail die_area_um2: 19960, recorded as 18978 (within 380)
   figures: ... die_area_um2=19960 cell_area_um2=4359.5 power_mw=31.694
            setup_slack_ns=0.023015 hold_slack_ns=0.00292

The routed bank fills 53.9% of its core (floorplan check on ``8_final``),
inside the goal, so the pending row for the die area goes. The record
check fails only on figures that the new outline moves.

The design check failed on a bench change that was still in progress,
which bound checks into the bank's instances. The sign-off allows the
bench no reach inside the design, and that change did not land.

The drop on VDD rose from 0.293% to 0.421%, at the same place as before:
the first row of the spine's bottom-left corner, beside the west SRAM
column. The column's halo ends at x = 18.72 um, and the first regular M5
strap east of it stands at 22.6 um, so that corner is fed over 3.9 um of
M2 rail, while the east edge has a strap at 92.8 um, just clear of its
halo. Run nmc_bank-12 adds a strap pair at x = 19.0 um, and the south and
north pin slots start clear of it.

Hold came out at +2.9 ps, against +11.4 ps in nmc_bank-10, and setup at
+23.0 ps. Since hold inside a bank reads some 4 to 6 ps worse in flat
timing than alone, the bank's hold margin in the flow goes from 10 to
15 ps.

The run's figures are given in the following table.

========================  ==================  ==================
Figure                    nmc_bank-10         nmc_bank-11
========================  ==================  ==================
Outline (um)              108.972 x 174.150   111.672 x 178.740
Die area (um2)            18,978              19,960
Routed utilization        56.8%               53.9%
Setup at SS (ps)          +36.6               +23.0
Hold (ps)                 +11.4               +2.9
Power (mW)                31.8                31.7
Drop on VDD               0.293%              0.421%
========================  ==================  ==================
