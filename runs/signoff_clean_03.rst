===============================================================
Run record signoff_clean_03: make signoff, clean, release 1.1
===============================================================

``make signoff THREADS=8`` ran once in a fresh clone at commit
``5705848`` (the layouts of release 1.1, commit ``a2ce1f6``) with an empty
``build/``. It laid out both levels, ran both whole sign-off runs in turn
and then every own check. Its final DEFs of both levels are identical,
byte for byte, to those of runs nmc_bank-13 and nmc_top_eco_04.

1 Stage times
=============

The stage times are given in the following table, from the files' times
and the run log.

=================================================  ===============
Step                                               Time
=================================================  ===============
Synthesis, bank layout, views and GDS              1 min 15 s
Bank whole run                                     17 min
Top layout through ``9_eco`` and GDS               under 2 min
Top whole run                                      30 min
Own checks                                         about 40 min
Whole invocation                                   90 min 15 s
=================================================  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4398 power_mw=31.696 setup_slack_ns=0.053383 hold_slack_ns=0.012107
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4417.8 power_mw=149.9 setup_slack_ns=0.004004 hold_slack_ns=0.009401

``lock`` is not applicable outside the project's own folder. The
``record`` check compared every figure with ``runs/signoff.csv`` and
passed at both levels.

3 Own checks
============

.. code-block:: text

   check-floorplan-nmc_bank  PASS utilization 54.0%, aspect 1.601, chains of 546 to 547 flops
   check-floorplan-nmc_top   PASS channels 11.880 um, keep-out empty, chains of 621 to 622 flops
   targets nmc_bank          PASS slvt_share 0.37%; PASS hold_area 7.72% (<10.0%)
   targets nmc_top           PASS slvt_share 8.13%; PASS hold_area 9.86% (<10.0%)
                             PASS skew_clk_SS 46.4ps; PASS skew_clk_FF 52.6ps; 17 passed, 0 failed
   flat timing               PASS setup_wns_SS_func 18.8ps; PASS hold_wns_FF_func 9.4ps; hold_wns_FF_shift 9.5ps
                             flat timing: 64 passed, 0 failed
   scan-sim                  FIGURE scan_shift_cycles 5748; SCAN PASS
   ir-shift                  PASS ir_shift_nmc_bank_VSS 0.198 (0.500, worst of four); PASS ir_shift_nmc_top_VSS 0.270 (2.500)
   xcheck                    xcheck: pass (an unknown req_valid is caught)
   own checks: all passed

Every own check ran after the whole runs, with the sign-off's parasitics
of both levels. ``make signoff`` exited with 0.

4 Not run
=========

The release bars and the hand-off were not part of this run; they ran on
the same layouts in the build of signoff_clean_02 (run records release_02
and handoff_03).
