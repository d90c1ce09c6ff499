=========================================================
Run record release_02: release bars of both levels, 1.1
=========================================================

``signoff run signoff/LEVEL.toml --release -j 8`` ran for each level at
commit ``a2ce1f6``, in the build of signoff_clean_02 with the top of run
nmc_top_eco_04, with ``--out build/signoff/LEVEL.release``. The top's run
went beside its own checks and took 32 min; the bank's went beside the
hand-off and took 15 min. ``signoff/pending`` holds no row.

.. code-block:: text

   SIGNOFF PASS nmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The BIST run passes on the netlists of both levels in the sign-off's
gate-level simulation, on the synthesized and on the final netlist, from
four initial states of the registers:

.. code-block:: text

   nmc_bank  final/test=mbist  passes from seed1, seed2, seed3, ones
   nmc_top   final/test=mbist  passes from seed1, seed2, seed3, ones

At a release the mutation check counts the design's own bench alone. The
bank stands at 29 of 30 and 16 of 20 there (the bars are 85% and 70%),
since the bank testbench is an extra bench; the top at 30 of 30 and 20 of
20. The scan shift simulation of the final netlists passed on the same
layouts (run record nmc_top_eco_04, 5,748 cycles).
