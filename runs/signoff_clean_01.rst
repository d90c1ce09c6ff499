=====================================================
Run record signoff_clean_01: make signoff, clean
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone
with an empty ``build/``. The first invocation, at commit ``2d1baf8``,
synthesized both levels, laid out the bank, wrote its views and GDS, and
gave SIGNOFF PASS for ``nmc_bank``. It then stopped at the top's floorplan,
because the routing copy of the bank's abstract was a prerequisite only
when the bank's abstract existed as make read its rules, which it did not
in an empty build. Commit ``c15fb99`` names the bank's abstract, views and
insertion delays outright, and the second invocation continued in the same
build (``make signoff ... -o signoff-nmc_bank``, so as not to repeat the
bank's whole run). The layouts of both levels are identical, byte for byte
in their DEFs, to those of runs nmc_bank-13 and nmc_top_eco_02.

1 Stage times
=============

The stage times are given in the following table, from the files' times.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis of the bank
     - 8 s
   * - Bank layout, 1_floorplan to 8_final
     - 1 min 41 s
   * - Bank GDS and timing views
     - 1 min 27 s
   * - Bank whole sign-off run
     - 31 min
   * - Synthesis of the top
     - under 1 min
   * - Top layout, 1_floorplan to 9_eco
     - 3 min 5 s
   * - Top GDS
     - 1 min 18 s
   * - Top whole sign-off run
     - 60 min
   * - Own checks
     - 1 h 37 min, beside the bank's release run and the hand-off

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=19960 cell_area_um2=4398 power_mw=31.696 setup_slack_ns=0.053383 hold_slack_ns=0.012107
   SIGNOFF PASS nmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=1.2633e+05 cell_area_um2=4411.1 power_mw=149.89 setup_slack_ns=0.004035 hold_slack_ns=0.005612

``record`` is not applicable with ``--record``, which wrote the figures of
both levels to ``runs/signoff.csv``; they equal those of the earlier whole
runs. ``lock`` is not applicable outside the project's own folder.

The sign-off's slacks of the top per mode and corner are given in the
following table (ps). The bank's worst are +53.4 ps setup at SS and
+12.1 ps hold at FF in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, mbist
     - +4.0
     - +134.3
     - +203.1
     - +20.8
     - +13.3
     - +5.6
   * - shift
     - +252.2
     - +344.0
     - +363.7
     - +20.8
     - +13.3
     - +5.6

3 Own checks
============

Every own check ran after the whole runs, in the order of
``SIGNOFF_CHECKS``, with the sign-off's parasitics of both levels.

.. code-block:: text

   check-floorplan-nmc_bank  PASS utilization 54.0% (cells 4467 um2, macros 6320 um2, core 19960 um2), within 53 to 55%
                             PASS aspect 1.601 (111.672 x 178.740 um); PASS chains 8 of 546 to 547 flops, imbalance 0.2%
   check-floorplan-nmc_top   PASS channels 11.880 um, limit 12.0; PASS keepout empty; PASS chains 621 to 622 flops, 0.2%
   targets nmc_bank          PASS slvt_share 0.37%; PASS hold_area 7.72% (<10.0%)
   targets nmc_top           PASS slvt_share 8.16%, whole 2.03%; PASS hold_area 9.72% (<10.0%)
                             PASS skew_clk_SS 46.4ps, skew_clk_FF 52.6ps; ring_clk 59.2ps, 77.7ps
                             PASS skew_shift_clk_top_SS 42.3ps, FF 55.3ps; bank shift clocks 40.7ps, 17.6ps
                             targets nmc_top: 17 passed, 0 failed
   flat timing               PASS setup_wns_SS_func 19.5ps (capture, mbist alike); setup_wns_SS_shift 200.3ps
                             PASS hold_wns_FF_func 5.6ps (capture, mbist alike); hold_wns_FF_shift 5.7ps
                             flat timing: 64 passed, 0 failed
   scan-sim                  FIGURE scan_shift_cycles 5748; SCAN PASS
   ir-shift                  PASS ir_shift_nmc_bank_VSS 0.198 (0.500, worst of four); PASS ir_shift_nmc_top_VSS 0.270 (2.500)
   xcheck                    xcheck: pass (an unknown req_valid is caught)
   own checks: all passed

4 Not run or not judged
=======================

The release bars were not part of this run (run record release_01). The
scan shift simulation and the four-state check ran on the final netlists
of this build. The second invocation took 2 h 43 min in all.

With the sign-off's parasitics, the flat skew and flat timing differ by a
few ps from the figures of run nmc_top_eco_02, which used OpenROAD's
extraction of the top (clk skew 46.4 against 42.0 ps at SS, flat setup
+19.5 against +17.9 ps).
