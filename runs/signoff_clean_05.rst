=============================================================
Run record signoff_clean_05: make signoff, clean, release 1.3
=============================================================

``make signoff THREADS=8`` ran in a fresh clone at commit ``0775c90`` with
an empty ``build/``. Its final DEFs are identical, byte for byte, to those
of a first clean invocation at commit ``7a10401`` (section 4), and the
bank's GDS, DEF and timing views to those of release 1.2. ``make`` exited
with 0 after 111 min 45 s.

1 Stage times
=============

The stage times are given in the following table, from the run log.

=================================================  ===============
Step                                               Time
=================================================  ===============
Synthesis, bank layout, views and GDS              about 2 min
Bank whole run                                     about 18 min
Top layout through ``8_final``                     about 3 min
Flat arrivals for the clk trim                     about 7 min
Top ECO stage and GDS                              about 2 min
Top whole run                                      about 40 min
Own checks                                         about 40 min
Whole invocation                                   111 min 45 s
=================================================  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4398 power_mw=31.696 setup_slack_ns=0.053383 hold_slack_ns=0.012107
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=4305.3 power_mw=149.79 setup_slack_ns=0.030397 hold_slack_ns=0.015566

The clk trim read the banks from the bank's sign-off parasitics and took
3 buffers, and the ECO stage ended with 402.0 um2 of hold cells:

.. code-block:: text

   clock trim: 3 buffers, +15.8 ps SS -14.3 ps FF
   clock trim: 3 buffers behind u_clk_mux, top less banks 32.8 ps SS, -2.0 ps FF
   eco: round 1, 827 endpoints under 19 ps of hold
   eco: hold cells 402.0 um2 after the routed edits

3 Own checks
============

.. code-block:: text

   floorplan check nmc_bank: 7 passed, 0 failed; nmc_top: 8 passed, 0 failed (top segments 621 to 622 flops)
   targets nmc_bank          PASS slvt_share 0.37%; PASS hold_area 7.72% (<10.0%)
   targets nmc_top           PASS slvt_share 8.87%, whole 2.10%; PASS hold_area 9.60% (<10.0%)
                             PASS skew_clk_SS 48.8ps; skew_clk_FF 55.7ps; skew_ring_clk_FF 83.5ps
                             targets nmc_top: 17 passed, 0 failed
   flat timing               PASS setup_wns_SS_func 23.0ps; setup_wns_SS_shift 212.5ps
                             PASS hold_wns_SS_func 31.6ps; hold_wns_FF_func 12.1ps; hold_wns_FF_shift 12.1ps
                             flat timing: 64 passed, 0 failed
   scan-sim                  chains of 2,805 to 2,810 flops; FIGURE scan_shift_cycles 5748; SCAN PASS
   ir-shift                  PASS ir_shift_nmc_bank_VSS 0.196 (0.500, worst of four); PASS ir_shift_nmc_top 0.255 (2.500)
   xcheck                    xcheck: pass (an unknown req_valid is caught)
   scan-link-proof           every bank and top scan_in reaches only scan inputs or a bank scan_in
   bumps-check-nmc_top       PASS bumps_file flow/nmc_top/bumps.toml is the one that the floorplan gives
   own checks: all passed

The new check ``bumps-check-nmc_top`` writes the bump file again from the
floorplan and compares it with ``flow/nmc_top/bumps.toml``. On the file of
release 1.2 it failed, as it should:

.. code-block:: text

   < # 11 x 4 bumps of 20 um at a 50 um pitch, first at (27.992, 34.215) um
   > # 11 x 4 bumps of 20 um at a 50 um pitch, first at (33.230, 36.510) um
   FAIL bumps_file flow/nmc_top/bumps.toml differs from the floorplan's, make bumps-nmc_top writes it

4 First invocation
==================

A first ``make signoff`` from a clean clone at commit ``7a10401`` made the
same layouts and gave SIGNOFF PASS for the bank and SIGNOFF FAIL for the
top on the ``record`` check alone, since ``runs/signoff.csv`` still held
the figures of release 1.2:

.. code-block:: text

   FAIL  record       18 of 19 items passed
         cell_area_um2 4305.3, recorded as 4413.7 (within 88.3)
   SIGNOFF FAIL nmc_top (not signed off): 28 passed; failed: record

A whole run of the top with ``--record`` on those layouts gave SIGNOFF PASS
and renewed the file (commit ``bcafe0c``), and the own checks then passed
in the same build. This run repeated everything from an empty build at the
commit that holds the renewed figures.

5 Not run here
==============

Local CI ran at commit ``18103cd`` (8 of 8 steps passed, about 12 min);
the later commits change documents, run records and ``runs/signoff.csv``
only.
