==============================================
Run record nmc_bank-09: whole sign-off passes
==============================================

The final bank of run nmc_bank-06 was given to the whole sign-off again
(``signoff run signoff/nmc_bank.toml -j 8 --record``) after two fixes
outside the layout. The bench file list of ``designs/nmc_bank.json`` now
holds the spill SRAM wrapper, whose model the bench around the bank needs,
and the functional bench no longer checks the lockup latches, which held
only before the chains were stitched and failed the gate simulation of the
final netlist. The scan shift simulation checks the latches on the
stitched netlists instead (run scan_shift_01).

The run took 25 minutes and ended as follows.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS nmc_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The main figures, written to ``runs/signoff.csv``, are given in the
following table.

======================================  ==============
Figure                                  Value
======================================  ==============
Worst setup slack, every mode, SS       +36.6 ps
Worst hold slack, every mode, FF        +11.4 ps
Power at the workload                   31.8 mW
Synthesized cells                       24,363
Die and core area                       18,977 um2
======================================  ==============

The mutation check drew other mutants at this level than at the top. Eight
survived within the bars. Four write a free or reserved pending entry, or
read the SRAMs while idle, and change nothing at the ports. The reset value
of the bank's ``fill_ready`` is hidden by the top, which keeps its own
``fill_ready`` low in reset. The others are listed in the README as open
weaknesses of the bench.
