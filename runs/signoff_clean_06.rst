=============================================================
Run record signoff_clean_06: make signoff, clean, release 1.4
=============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone at
commit ``eafd3f0`` with an empty ``build/``, from 02:35:28. It built the
release 1.3 bank and top, the patched sources, their synthesis and the
release 1.4 ECO top, ran the whole sign-off of ``nmc_bank``, ``nmc_top``
and ``nmc_top_eco`` in turn with the release bars, and then every own
check of both releases. ``make`` exited with 0 at 05:51:26, after
3 h 16 min, with 349 PASS lines and no FAIL line in its log.

1 Stage times
=============

The stage times are given in the following table, from the file times of
the build.

=================================================  ===============
Step                                               Ends at
=================================================  ===============
Bank synthesis and layout                          02:36:16
Bank whole run, release bars                       02:53:40
Top layout, ECO stage and GDS of release 1.3       about 03:00
Top whole run, release bars                        03:38:45
Patched synthesis, ECO stages and GDS              03:41:33
ECO top whole run, release bars                    04:18:05
Own checks of release 1.3, then of release 1.4     05:51:26
=================================================  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS nmc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

At the release bars the mutation and coverage checks count the design's
own bench alone. The bank stands at 29 of 30 and 16 of 20 mutants, the
release 1.3 top at 30 of 30 and 20 of 20 with 100% of lines and
branches, and the ECO top at 30 of 30 and 20 of 20 with 100% of lines and
253 of 254 branches. The branch left is the spill BIST's drain select in
``nmc_top_bist.sv`` (line 103 of the patched copy), which only the four
new runs take.

The ECO top's frozen check gave 147 cells added, 12 removed, none
resized or moved and 718 nets rerouted.

3 Same layouts whatever was built first
=======================================

In this build the release 1.3 top was laid out after the bank's whole run
had written its parasitics. In the build of run record spill_eco_02 it was
laid out before any sign-off run. The outputs of the two builds are
compared in the following table by their SHA-256 digests (first twelve
digits).

==========================================  ==============  ==============
File                                        spill_eco_02    this run
==========================================  ==============  ==============
``nmc_bank/8_final.def``                    80f648dfbdb0    80f648dfbdb0
``nmc_bank/nmc_bank.gds``                   0040a4ab26e8    0040a4ab26e8
``nmc_bank/nmc_bank_slow.lib``              51635e93a758    51635e93a758
``nmc_top/arrivals/arrivals.txt``           3db091dc4be5    3db091dc4be5
``nmc_top/9_eco.def``                       2a2e7a9e47a0    2a2e7a9e47a0
``nmc_top_eco/patch.tcl``                   069e9eae053d    069e9eae053d
``nmc_top_eco/2_repair.def``                6cb81b74ab60    6cb81b74ab60
``nmc_top_eco/nmc_top.gds``                 5687f1d26261    5687f1d26261
==========================================  ==============  ==============

Both builds took 3 clk trim buffers, and the release 1.3 top's sign-off
figures equal those of run record signoff_clean_05 to the last digit
(cell area 4,305.28 um2, setup +30.397 ps, hold +15.566 ps, wire length
525,684 um, power 149.79 mW). The release's own DEFs kept no digest, so
this is the closest check of the release 1.3 layouts; the digests above
now stand for them.

4 Own checks
============

Every own check passed for both releases, as the following excerpt of
the log gives, release 1.3 first.

.. code-block:: text

   floorplan check nmc_bank: 7 passed, 0 failed; nmc_top: 8 passed, 0 failed
   PASS  chains       8 top segments of 621/622/621/622/621/622/621/622 flops, imbalance 0.2%, 4972 SDFH cells
   PASS hold_area 9.60%; PASS slvt_share 8.87%; skew clk 48.8 / 55.7 ps, ring_clk 65.1 / 83.5 ps
   flat timing: 64 passed, 0 failed (setup +23.0 ps at SS, hold +12.1 ps at FF)
   SCAN PASS; shift drop 0.255%; xcheck: pass; bumps_file PASS
   own checks: all passed

   floorplan check nmc_top: 8 passed, 0 failed
   PASS  chains       8 top segments of 621/623/621/623/621/622/621/622 flops, imbalance 0.3%, 4974 SDFH cells
   PASS hold_area 9.58%; PASS slvt_share 8.91%; skew clk 49.1 / 56.8 ps, ring_clk 64.6 / 83.2 ps
   flat timing: 64 passed, 0 failed (setup +23.3 ps at SS, hold +12.1 ps at FF)
   SCAN PASS; shift drop 0.255%; xcheck: pass
   equivalence of the ECO top with the patched synthesis: exit 0
   spill_bist, spill_hash, spill_start, spill_reset, mbist, workload, reset_clk, reset_ring: pass on nmc_top.v
   own checks of the ECO top: all passed

The hand-off was not run in this build. It ran in the build of run record
spill_eco_02 (run record handoff_06), whose layouts section 3 shows to be
the same.
