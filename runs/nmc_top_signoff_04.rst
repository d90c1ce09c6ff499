========================================================
Run record nmc_top_signoff_04: top at the new bank, FAIL
========================================================

The top was rebuilt from its floorplan around the bank of nmc_bank-13
(``make final-nmc_top THREADS=8``, about seven minutes), with the clock
stage and ECO stage of nmc_top_signoff_03, after the attempts of
nmc_top_clock_03. The outline follows the bank: 566.460 x 223.020 um, bank
pitch 123.552 um and channels of 11.880 um. The whole sign-off ran with
``make signoff-nmc_top THREADS=8 SIGNOFF_FLAGS=--record``, which first
repeated the bank's whole run (SIGNOFF PASS again, 26 minutes). The top's
run took 60 minutes and failed on one endpoint.

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 542 s
     fail setup/func/SS: -0.004254 ns (at least 0), u_bank3/scan_out[2] to
          u_bank2/scan_in[2]; 1 of 12587 endpoints miss
     (capture and mbist alike)
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 2890 s
   PASS  drc          3 of 3 items passed, 3484 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL nmc_top (not signed off): 28 passed; failed: slack

The miss is the scan link from bank 3's lockup latch, launched on the
falling edge of clk, to bank 2's scan input on the next rising edge, half
a cycle. Bank 3's branch has no delay buffer and bank 2's has one, so bank
3 is clocked 60 ps after bank 2 and the half cycle comes 4.3 ps short. In
func, capture and mbist ``scan_en`` is held low and no flop takes its scan
input, so the path carries no data there, but the timing of these modes
still checks it. Either the bank branches are matched (the flat skew miss
has the same cause) or the link gets an exception with a proof that
``scan_en`` deselects it. Neither was done in this run.

Own checks on this layout gave the following results.

.. code-block:: text

   FAIL setup_wns_SS_func          -44.5ps                >=0ps
   FAIL hold_wns_FF_func           -7.7ps                 >=0ps
   FAIL skew_clk_SS                119.1ps                <=100.0ps
   FAIL skew_clk_FF                107.1ps                <=100.0ps
   FAIL skew_shift_clk_top_SS      146.0ps                <=100.0ps
   PASS hold_area          9.69%            <10.0%
   PASS slvt_share_whole   2.03%            <=32.0%
   floorplan check nmc_top: 8 passed, 0 failed

The top's registers are clocked at 391 to 427 ps at SS and the banks' at
462 to 510 ps. Flat timing ran with the bank's sign-off parasitics and the
top's own extraction, before the top's sign-off parasitics existed.

The figures of the top before and after the rebuild are given in the
following table.

========================  ===================  ===================
Figure                    nmc_top_signoff_03   nmc_top_signoff_04
========================  ===================  ===================
Outline (um)              555.984 x 218.430    566.460 x 223.020
Setup at SS (ps)          +13.2                -4.3 (scan link)
Hold (ps)                 +4.6                 +3.9
Power (mW)                150.1                149.9
Drop on VDD               0.727%               0.736%
Mutants caught            30/30, 20/20         30/30, 20/20
Coverage                  100%, 100%           100%, 100%
Flat setup (ps)           -13.1                -44.5
Flat clk skew SS/FF (ps)  76.8 / 97.0          119.1 / 107.1
Hold cells                7.7%                 9.7%
========================  ===================  ===================

The scan shift simulation, the shift-mode drop and the four-state check
were not run on this layout.
