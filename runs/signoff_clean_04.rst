=============================================================
Run record signoff_clean_04: make signoff, clean, release 1.2
=============================================================

``make signoff THREADS=8`` ran once in a fresh clone at commit ``f1fabac``
(the top of run nmc_top_eco_05) with an empty ``build/``. Its final DEFs
are identical, byte for byte, to those of runs nmc_bank-13 and
nmc_top_eco_05. ``make`` exited with 0 after 91 min 30 s.

An earlier invocation at commit ``bf2df7a`` gave SIGNOFF PASS at both
levels but was stopped in its own checks: a release run of the bank,
started beside it without ``--out``, rewrote the bank's sign-off
parasitics while the top's shift skew session read them (``FAIL read
SS.spef:unparsed``). It does not count; this run replaced it, with
nothing else running beside it until its whole runs had ended.

1 Stage times
=============

The stage times are given in the following table, from the files' times
and the run log.

=================================================  ===============
Step                                               Time
=================================================  ===============
Synthesis, bank layout, views and GDS              1 min
Bank whole run                                     17 min
Top layout through ``9_eco`` and GDS               under 3 min
Top whole run                                      36 min
Own checks                                         about 35 min
Whole invocation                                   91 min 30 s
=================================================  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4398 power_mw=31.696 setup_slack_ns=0.053383 hold_slack_ns=0.012107
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4413.7 power_mw=149.89 setup_slack_ns=0.024427 hold_slack_ns=0.009404

The ``record`` check compared every figure with ``runs/signoff.csv`` and
passed at both levels.

3 Own checks
============

.. code-block:: text

   floorplan check nmc_bank: 7 passed, 0 failed; nmc_top: 8 passed, 0 failed
   targets nmc_bank          PASS slvt_share 0.37%; PASS hold_area 7.72% (<10.0%)
   targets nmc_top           PASS slvt_share 8.16%; PASS hold_area 9.77% (<10.0%)
                             PASS skew_clk_SS 46.4ps; skew_clk_FF 52.6ps; skew_ring_clk_FF 77.4ps
                             targets nmc_top: 17 passed, 0 failed
   flat timing               PASS setup_wns_SS_func 23.6ps; setup_wns_SS_shift 200.0ps
                             PASS hold_wns_SS_func 19.9ps; hold_wns_FF_func 9.4ps; hold_wns_FF_shift 9.5ps
                             flat timing: 64 passed, 0 failed
   scan-sim                  FIGURE scan_shift_cycles 5748; SCAN PASS
   ir-shift                  PASS ir_shift_nmc_bank_VSS 0.198 (0.500, worst of four); PASS ir_shift_nmc_top_VSS 0.274 (2.500)
   xcheck                    xcheck: pass (an unknown req_valid is caught)
   scan-link-proof           PASS read:nmc_bank, read:nmc_top, 8 bank and 8 top scan_in, 4 bank scan_en
   own checks: all passed

Every own check ran after the whole runs, with the sign-off's parasitics
of both levels. Flat setup reads 4.2 ps lower than with the layouts' own
extraction in run nmc_top_eco_05 (+27.8 ps).

4 Not run
=========

``make handoff`` was not run on these layouts; its last run is that of
release 1.1 (run record handoff_03). Local CI was not run for this commit.
