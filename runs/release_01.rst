================================================
Run record release_01: release bars, both levels
================================================

``signoff run signoff/LEVEL.toml --release`` ran for each level at commit
``6851422`` in the build of the clean sign-off (run record signoff_clean_01), after
``make signoff`` and beside its own checks, with ``--out
build/signoff/LEVEL.release``. The release bars fail any open item;
``signoff/pending`` holds no row.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The bank's run took 43 min 44 s and the top's 69 min 23 s, longer than the
whole runs of the clean sign-off because the own checks and the hand-off
ran beside them. Their figures equal those of the clean sign-off, and the
``record`` check compared them with ``runs/signoff.csv`` and passed.

The BIST run passes on the released netlists of both levels in the
sign-off's gate-level simulation, from four initial states of the
registers:

.. code-block:: text

   nmc_bank  final/test=mbist  pass  passes from seed1, seed2, seed3, ones
   nmc_top   final/test=mbist  pass  passes from seed1, seed2, seed3, ones

The scan shift simulation of the final netlists passed in the clean
sign-off's own checks (run record signoff_clean_01).

``lock`` is not applicable in the clone, which lies outside the project's
own folder. ``signoff lock`` in the working tree gave ``LOCK PASS``
(0 of 2 locked files missing or changed).
