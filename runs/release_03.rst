=========================================================
Run record release_03: release bars of both levels, 1.2
=========================================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran for each level on
the layouts of run record signoff_clean_04. The top's run used the build
of signoff_clean_04 at commit ``f1fabac``, with ``--out
build/signoff/nmc_top.release``, beside that build's last own checks, and
took 31 min. The bank's ran in the build of the stopped invocation at
commit ``bf2df7a``, whose bank is the same byte for byte, and took 16 min;
it had no ``--out`` and so overwrote that build's sign-off folder, which is
why that invocation was replaced. ``signoff/pending`` holds no row.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The gate-level BIST run and the scan shift simulation passed on the final
netlists in the same runs and in signoff_clean_04. At a release the
mutation check counts the design's own bench alone: the bank stands at 29
of 30 and 16 of 20, the top at 30 of 30 and 20 of 20.

The hand-off of release 1.2 comes from run handoff_04, in which
``make handoff`` ran on these layouts at commit ``e3d875b``. That commit
changes only the hand-off summary. Run handoff_03 is the hand-off of
release 1.1.
