===================================================
Run record nmc_bank-10: whole sign-off, new bench
===================================================

The bench gained planted SRAM faults in the mbist run, a scan hold check
before reset, and sharper ring, reset, credit and ECC runs (commit
``19b2160``), so the unchanged final bank of run nmc_bank-06 was given to
the whole sign-off again (``signoff run signoff/nmc_bank.toml -j 8
--record``). It gave SIGNOFF PASS in 33 minutes.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 645 s
   PASS  slack        72 of 72 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1185 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  constrained  33 of 33 items passed, 1958 s
   SIGNOFF PASS nmc_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The layout figures equal those of nmc_bank-09 (setup +36.6 ps at SS, hold
+11.4 ps at FF, 31.8 mW, drop 0.293% of 0.4%). The mutation check, which
draws the same mutants, now catches 29 of 30 and 16 of 20 (26 and 16
before). The survivors are the table's read enable held high, which only
BIST could expose and BIST starts only with the table empty, the lane
valid bits held high in the node write enable, which write an entry that
holds no state until it is allocated, and the reset value of the bank's
``fill_ready``, which only the top's fill distributor reads, itself in
reset then. The bench reaches the bank through the top's ports, so none
of them shows there.
