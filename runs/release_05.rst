=========================================================
Run record release_05: release bars of release 1.4
=========================================================

``signoff run signoff/NAME.toml --release -j 8`` ran for each of the
three configurations in the build of run record spill_eco_02, after its
own checks and the hand-off of run record handoff_06, one after the other
and each with its own ``--out`` (``build/signoff/NAME.release``). The
layouts of that build are identical to those of the clean build of run
record signoff_clean_06 (section 3 there). ``signoff/pending`` holds no
row.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL nmc_top (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults
           error run: files.gds: there is no file build/nmc_top/nmc_top.gds
   SIGNOFF PASS nmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS nmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first run of ``nmc_top`` failed because this build had made the ECO
top's GDS but never the release 1.3 top's, which only its DRC and LVS
read. ``make gds-nmc_top`` then wrote it (SHA-256 ``7c36cb83ab76...``, the
same as in the clean build), and the run was repeated after the ECO's with
the same ``--out`` and passed. The runs took 16, 27 and 39 min, and the
repeated one 33 min, beside the clean build's own checks. At a release the mutation and coverage checks count the design's
own bench alone: the bank stands at 29 of 30 and 16 of 20 mutants, the
release 1.3 top at 30 of 30 and 20 of 20, and the ECO top at 30 of 30 and
20 of 20 with 253 of 254 branches (the spill BIST's drain select, which
only the four new runs take).
