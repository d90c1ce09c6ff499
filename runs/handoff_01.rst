=============================================
Run record handoff_01: hand-off views, clean
=============================================

``make handoff THREADS=8 HANDOFF_JOBS=2`` ran in the build of the clean
sign-off (run record signoff_clean_01) at commit ``6851422``, after both
whole runs had passed. It wrote the top's three timing views (one session a
corner, from ``constraints/nmc_top/views.sdc`` without port drivers), the
hand-off netlists of both levels, the abstracts, pin tables and SDC copies,
and read every view back once. It took 9 min 35 s. Every one of the 61
read-back items passed.

The first cut of this target (on copies of earlier layouts) had read back
23 of 51 items. The fixes since then are the following:

- A driver on a net without a load, the unused CON output of a full adder
  (799 in the bank, 123 in the top), has no wire, so the extraction writes
  no parasitics for it. The read-back counts such drivers apart and fails
  on any loaded net without parasitics. A SPEF copy with the parasitics of
  one loaded net removed failed as it should.
- The timing sessions took the first slack of the report, which is that of
  the first path group, and not the worst. On the top that read +197.1 ps
  where the worst was a few ps. They now take the least slack of every
  group, and each test-mode session reads the corner's parasitics.
- The Liberty sessions spent about nine minutes matching the netlist's
  port list with one expression over the whole file; they now read the
  header line by line and take about one second.
- The top's SDC copies include the files that its mode SDCs source.

.. code-block:: text

   PASS signed_off    run verdict PASS, 49 of 49 recorded inputs unchanged                      (nmc_bank)
   PASS abstract      nmc_bank.lef: 1170 signal pins, 1170 shapes, 12 blocked layers, 0 pins under an obstruction
   PASS spef          nmc_bank_slow.spef: 32728 nets, 799 drivers without parasitics, 799 of them on nets without a load, 0 unannotated
   PASS report_checks slow func: worst setup slack 52.0 ps, hold 38.9 ps (judged by sign-off, not here)
   PASS signed_off    run verdict PASS, 54 of 54 recorded inputs unchanged                      (nmc_top)
   PASS gds           nmc_top.gds: top cell nmc_top, 408 cells, 53 layers drawn
   PASS abstract      nmc_top.lef: 4089 signal pins, 4089 shapes, 7 blocked layers, 0 pins under an obstruction
   PASS pin_table     nmc_top_pins.csv: 4089 rows, 0 off their pin, 0 ports missing, 0 twice
   PASS report_checks slow func: worst setup slack 4.0 ps, hold 20.8 ps (judged by sign-off, not here)
   PASS report_checks fast func: worst setup slack 203.3 ps, hold 5.6 ps (judged by sign-off, not here)
   PASS report_checks slow shift: worst setup slack 252.2 ps, hold 22.7 ps (judged by sign-off, not here)
   PASS liberty       nmc_top_slow.lib: 37 ports of the netlist in the model, 0 missing

The SPEF of each corner is the sign-off run's, so the read-back's slacks
equal the sign-off's. Not read back: ``insertion.txt`` and the sign-off's
SDC helper, which the SDCs source by its path.

1 Weaknesses
============

- With the parasitics of OpenROAD's own extraction instead of the
  sign-off's, the top's worst setup at SS read -3.2 ps on
  ``u_bank3/fill_addr[1]`` in a trial on the same layout, against +4.0 ps
  with the sign-off's. The top's margin on that path is smaller than the
  spread between the two extractions.
- ``make handoff`` does not yet collect the sign-off's timing and IR
  reports of both modes under ``build/handoff``; they stand in
  ``build/signoff/LEVEL/timing`` and ``build/signoff/LEVEL/ir``.
- In a copy of the build elsewhere every content stamp names the files by
  their place in ``build/``, so the views would be redone; such a copy is
  handed off with make's ``-o`` for each view.
