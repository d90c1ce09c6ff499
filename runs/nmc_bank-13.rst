===================================================
Run record nmc_bank-13: whole sign-off at 54%, PASS
===================================================

The bank at 111.672 x 178.740 um got a second strap pair at the spine's
east edge (x = 90.1 um, after run nmc_bank-12), so that both ends of the
spine meet an M5 strap within 0.3 um of the SRAM halos. The layout stages,
views and GDS were rebuilt (``make pnr-nmc_bank views-nmc_bank gds-nmc_bank
THREADS=8``, about four minutes), and the whole sign-off ran with
``make signoff-nmc_bank THREADS=8 SIGNOFF_FLAGS=--record``. It gave SIGNOFF
PASS in 26 minutes, and its figures replace the bank's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 545 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  constrained  33 of 33 items passed, 1540 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS nmc_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The drop is 0.287% on VDD at a clock buffer by the east column (92.394,
83.43) and 0.260% on VSS, against 0.4%. The die area of 19,960 um2 lies
inside the goal, and the floorplan check reads 53.9% utilization of the
routed cells and SRAMs. The mutation check catches 29 of 30 and 16 of 20,
with the same survivors as nmc_bank-10.

The figures of the bank at its two outlines are given in the following
table.

========================  ===================  ===================
Figure                    nmc_bank-10          nmc_bank-13
========================  ===================  ===================
Outline (um)              108.972 x 174.150    111.672 x 178.740
Die area (um2)            18,978               19,960
Routed utilization        56.8%                53.9%
Cell area (um2)           4,395                4,398
Setup at SS (ps)          +36.6                +53.4
Hold (ps)                 +11.4                +12.1
Power (mW)                31.8                 31.7
Drop on VDD               0.293%               0.287%
Mutants caught            29/30, 16/20         29/30, 16/20
========================  ===================  ===================

A change to the bench that bound checks into the bank's instances caught
two of the survivors (the reset value of ``fill_ready`` and the lane valid
bit held high in the node write enable) in a trial of the mutation check
alone. The sign-off's design check refuses a bench that reaches inside the
design (run nmc_bank-11), so it did not land, and the survivors stay open.
