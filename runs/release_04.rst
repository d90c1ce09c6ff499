=========================================================
Run record release_04: release bars of both levels, 1.3
=========================================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran for each level in
the build of run record signoff_clean_05 at commit ``0775c90``, one after
the other and each with its own ``--out`` (``build/signoff/LEVEL.release``),
beside that build's own checks and hand-off, which run no whole sign-off.
``signoff/pending`` holds no row.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's run took 17 min 39 s, the top's 37 min 7 s. At a release the mutation check
counts the design's own bench alone: the bank stands at 29 of 30 and 16 of
20, the top at 30 of 30 and 20 of 20. The hand-off of release 1.3 is run
handoff_05.
